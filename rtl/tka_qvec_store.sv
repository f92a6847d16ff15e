module tka_qvec_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,
  output logic         wr_grant,
  input  logic         rd,
  input  logic [7:0]   rd_addr,
  output logic [255:0] rd_data,
  output logic         hold
);

  // port arbitration, lane reads first
  logic       ce;
  logic [7:0] addr;

  assign wr_grant = wr && !rd;
  assign ce = rd || wr;
  assign addr = rd ? rd_addr : wr_addr;

  // elements 0 to 15 and 16 to 31 of a beat
  tka_sram_256x128 u_mem0 (
    .clk   (clk),
    .ce    (ce),
    .we    (wr_grant),
    .addr  (addr),
    .wdata (wr_data[127:0]),
    .rdata (rd_data[127:0])
  );

  tka_sram_256x128 u_mem1 (
    .clk   (clk),
    .ce    (ce),
    .we    (wr_grant),
    .addr  (addr),
    .wdata (wr_data[255:128]),
    .rdata (rd_data[255:128])
  );

  // write starvation guard
  // a write refused in 8 cycles running raises hold in the next cycle (t). the
  // re-rank controller then keeps axi_rready low and issues no lane read in
  // t+1, where the write is granted. its skid neither gains nor loses a beat.
  logic [3:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      hold <= 1'b0;
    end else begin
      hold <= wr && rd && (wait_count == 4'd7);
      if (wr && rd) begin
        wait_count <= wait_count + 4'd1;
      end else begin
        wait_count <= '0;
      end
    end
  end

endmodule
