module tka_vid_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         eng_rd,
  input  logic [7:0]   eng_rd_addr,
  input  logic         eng_rd_half,
  output logic [127:0] eng_rd_data,
  input  logic         eng_wr,
  input  logic [7:0]   eng_wr_addr,
  input  logic         eng_wr_half,
  input  logic [127:0] eng_wr_data,
  output logic         bubble,
  input  logic         rr_rd,
  input  logic [7:0]   rr_rd_addr,
  input  logic         rr_rd_half,
  output logic         rr_rd_grant,
  output logic         rr_rd_valid,
  output logic [127:0] rr_rd_data
);

  localparam int WAIT_LIMIT = 8;

  // engine first, re-rank reads take a half the engine leaves free
  logic [1:0]   engine_uses;
  logic [1:0]   ce;
  logic [1:0]   we;
  logic [7:0]   addr [2];
  logic [127:0] rdata [2];

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign engine_uses[half] = (eng_rd && (eng_rd_half == half)) || (eng_wr && (eng_wr_half == half));
    assign ce[half] = engine_uses[half] || (rr_rd_grant && (rr_rd_half == half));
    assign we[half] = eng_wr && (eng_wr_half == half);
    assign addr[half] = !engine_uses[half] ? rr_rd_addr : eng_wr ? eng_wr_addr : eng_rd_addr;
  end

  assign rr_rd_grant = rr_rd && !engine_uses[rr_rd_half];

  tka_sram_256x128 u_mem0 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (eng_wr_data),
    .rdata (rdata[0])
  );

  tka_sram_256x128 u_mem1 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (eng_wr_data),
    .rdata (rdata[1])
  );

  // read data, one cycle after the read
  logic eng_half_read;
  logic rr_half_read;

  always_ff @(posedge clk) begin
    eng_half_read <= eng_rd_half;
    rr_half_read <= rr_rd_half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_rd_valid <= 1'b0;
    end else begin
      rr_rd_valid <= rr_rd_grant;
    end
  end

  assign eng_rd_data = rdata[eng_half_read];
  assign rr_rd_data = rdata[rr_half_read];

  // a read refused for eight cycles stops the engine until it is granted
  logic [3:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n || !rr_rd || rr_rd_grant) begin
      wait_count <= '0;
    end else if (wait_count != 4'(WAIT_LIMIT)) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  assign bubble = wait_count == 4'(WAIT_LIMIT);

  engine_one_access : assert property (@(posedge clk) disable iff (!rst_n) !(eng_rd && eng_wr));

endmodule
