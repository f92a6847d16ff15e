module tka_sorter
  import tka_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [SCORE_W-1:0] in_score,
  input  logic               in_keep,
  input  logic               in_query_last,
  input  logic [VID_W-1:0]   in_vid,
  input  logic [SLOT_W-1:0]  in_slot,

  output logic               res_valid,
  input  logic               res_ready,
  output logic [63:0]        res_data,

  output logic               last_done,
  output logic [SLOT_W-1:0]  last_slot,
  output logic [31:0]        cnt_queries
);

  localparam int BEST = 16;

  // input register, compares start from flip-flops
  logic                      held_valid;
  logic signed [SCORE_W-1:0] held_score;
  logic                      held_keep;
  logic                      held_query_last;
  logic [VID_W-1:0]          held_vid;
  logic [SLOT_W-1:0]         held_slot;
  logic                      take;

  // filling buffer, kept in order, best first
  logic signed [SCORE_W-1:0] fill_score [BEST];
  logic [VID_W-1:0]          fill_vid [BEST];
  logic [4:0]                fill_count;
  logic [SLOT_W-1:0]         fill_slot;
  logic                      fill_complete;
  logic [BEST-1:0]           better;
  logic                      accept;
  logic                      insert;

  // draining buffer
  logic [SCORE_W-1:0]        drain_score [BEST];
  logic [VID_W-1:0]          drain_vid [BEST];
  logic [4:0]                drain_count;
  logic [SLOT_W-1:0]         drain_slot;
  logic [3:0]                drain_index;
  logic                      drain_busy;
  logic                      copy;

  assign accept = held_valid && !fill_complete;
  assign insert = accept && held_keep;
  assign copy = fill_complete && !drain_busy;
  assign in_ready = !held_valid || !fill_complete;
  assign take = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= take || (held_valid && fill_complete);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_score <= $signed(in_score);
      held_keep <= in_keep;
      held_query_last <= in_query_last;
      held_vid <= in_vid;
      held_slot <= in_slot;
    end
  end

  // insertion
  // better is monotonic over the sorted entries. each entry takes its upper
  // neighbour, the new score or its own value.
  always_comb begin
    for (int i = 0; i < BEST; i++) begin
      better[i] = (5'(i) >= fill_count)
               || (held_score > fill_score[i])
               || ((held_score == fill_score[i]) && (held_vid < fill_vid[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      if (better[0]) begin
        fill_score[0] <= held_score;
        fill_vid[0] <= held_vid;
      end
      for (int i = 1; i < BEST; i++) begin
        if (better[i - 1]) begin
          fill_score[i] <= fill_score[i - 1];
          fill_vid[i] <= fill_vid[i - 1];
        end else if (better[i]) begin
          fill_score[i] <= held_score;
          fill_vid[i] <= held_vid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fill_slot <= held_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
      fill_complete <= 1'b0;
    end else if (copy) begin
      fill_count <= '0;
      fill_complete <= 1'b0;
    end else begin
      if (insert && (fill_count != 5'(BEST))) begin
        fill_count <= fill_count + 5'd1;
      end
      if (accept && held_query_last) begin
        fill_complete <= 1'b1;
      end
    end
  end

  // hand over to the draining buffer
  always_ff @(posedge clk) begin
    if (copy) begin
      for (int i = 0; i < BEST; i++) begin
        drain_score[i] <= fill_score[i];
        drain_vid[i] <= fill_vid[i];
      end
      drain_count <= fill_count;
      drain_slot <= fill_slot;
    end
  end

  // result records
  logic        res_valid_q;
  logic [62:0] res_q;
  logic        emit;
  logic        emit_last;
  logic        emit_empty;

  assign emit = drain_busy && (!res_valid_q || res_ready);
  assign emit_empty = (drain_count == 5'd0);
  assign emit_last = emit_empty || (5'(drain_index) == (drain_count - 5'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_index <= '0;
    end else if (copy) begin
      drain_busy <= 1'b1;
      drain_index <= '0;
    end else if (emit) begin
      drain_busy <= !emit_last;
      drain_index <= drain_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      res_q[31:0] <= emit_empty ? '0 : drain_vid[drain_index];
      res_q[54:32] <= emit_empty ? '0 : drain_score[drain_index];
      res_q[60:55] <= drain_slot;
      res_q[61] <= emit_empty;
      res_q[62] <= emit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= emit || (res_valid_q && !res_ready);
    end
  end

  assign res_valid = res_valid_q && rst_n;
  assign res_data = {1'b0, res_q};

  // query done
  assign last_done = res_valid && res_ready && res_q[62];
  assign last_slot = res_q[60:55];

  // counted a cycle late to keep res_ready off the carry chain
  logic counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 1'b0;
      cnt_queries <= '0;
    end else begin
      counted <= last_done;
      if (counted) begin
        cnt_queries <= cnt_queries + 32'd1;
      end
    end
  end

endmodule
