module tka_cdc_handshake
  import tka_pkg::*;
(
  input  logic                 src_clk,
  input  logic                 src_rst_n,
  input  logic                 src_peer_rst_n,
  input  logic                 src_start,
  input  logic [4:0]           src_index,
  input  logic                 src_write,
  input  logic [ERR_FLAGS-1:0] src_clear,
  output logic                 src_done,
  output logic [31:0]          src_rdata,

  input  logic                 dst_clk,
  input  logic                 dst_rst_n,
  output logic                 dst_req,
  output logic [4:0]           dst_index,
  output logic                 dst_write,
  output logic [ERR_FLAGS-1:0] dst_clear,
  input  logic [31:0]          dst_word
);

  logic                 src_req;
  logic                 src_pending;
  logic [1:0]           src_settled;
  logic                 src_ack_synced;
  logic [4:0]           src_index_held;
  logic                 src_write_held;
  logic [ERR_FLAGS-1:0] src_clear_held;
  logic                 peer_known;
  logic                 peer_in_reset;
  logic                 src_idle;
  logic                 src_wanted;
  logic                 dst_req_synced;
  logic                 dst_ack;
  logic [31:0]          dst_word_held;

  // source side

  // the peer reset comes through a synchronizer that reads as reset for two
  // cycles after this side leaves its own reset, so it is believed only after that
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_settled <= '0;
    end else begin
      src_settled <= {src_settled[0], 1'b1};
    end
  end

  assign peer_known = src_settled[1];
  assign peer_in_reset = peer_known && !src_peer_rst_n;
  assign src_idle = !src_req && !src_pending;
  assign src_wanted = src_pending || (src_start && src_idle);

  // held fields have no reset, so that a reset of this side cannot change
  // them while the other side samples them
  always_ff @(posedge src_clk) begin
    if (src_start && src_idle) begin
      src_index_held <= src_index;
      src_write_held <= src_write;
      src_clear_held <= src_clear;
    end
  end

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_req <= 1'b0;
      src_pending <= 1'b0;
      src_done <= 1'b0;
      src_rdata <= '0;
    end else begin
      src_done <= 1'b0;

      // request once the last acknowledge has fallen
      if (src_wanted) begin
        if (peer_in_reset) begin
          src_pending <= 1'b0;
          src_done <= 1'b1;
          src_rdata <= '0;
        end else if (peer_known && !src_ack_synced) begin
          src_pending <= 1'b0;
          src_req <= 1'b1;
        end else begin
          src_pending <= 1'b1;
        end
      end

      // acknowledge, or abandon on a peer reset
      if (src_req) begin
        if (peer_in_reset) begin
          src_req <= 1'b0;
          src_done <= 1'b1;
          src_rdata <= '0;
        end else if (src_ack_synced) begin
          src_req <= 1'b0;
          src_done <= 1'b1;
          src_rdata <= dst_word_held;
        end
      end
    end
  end

  tka_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_ack),
    .q     (src_ack_synced)
  );

  // destination side

  tka_sync #(.WIDTH(1)) u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_req),
    .q     (dst_req_synced)
  );

  assign dst_req = dst_rst_n && dst_req_synced && !dst_ack;
  assign dst_index = dst_req ? src_index_held : '0;
  assign dst_write = dst_req && src_write_held;
  assign dst_clear = dst_req ? src_clear_held : '0;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_ack <= 1'b0;
    end else if (dst_req) begin
      dst_ack <= 1'b1;
    end else if (!dst_req_synced) begin
      dst_ack <= 1'b0;
    end
  end

  // held word, without reset for the same reason
  always_ff @(posedge dst_clk) begin
    if (dst_req) begin
      dst_word_held <= dst_word;
    end
  end

endmodule
