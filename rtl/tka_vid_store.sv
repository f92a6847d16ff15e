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
  localparam int COPIES = 4;

  // copies of the last four words written
  // every engine write also goes to a copy, so the macros stay current and a
  // copy is never written back. an engine read that finds its word in a copy
  // leaves the macro to the re-rank, which keeps survivor reads off the
  // insertions while they stay in one macro within four words.
  logic [COPIES-1:0] copy_valid;
  logic              copy_half [COPIES];
  logic [7:0]        copy_addr [COPIES];
  logic [127:0]      copy_data [COPIES];
  logic [COPIES-1:0] rd_match;
  logic [COPIES-1:0] wr_match;
  logic              rd_hit;

  for (genvar entry = 0; entry < COPIES; entry++) begin : g_match
    assign rd_match[entry] = copy_valid[entry] && (copy_half[entry] == eng_rd_half) && (copy_addr[entry] == eng_rd_addr);
    assign wr_match[entry] = copy_valid[entry] && (copy_half[entry] == eng_wr_half) && (copy_addr[entry] == eng_wr_addr);
  end

  assign rd_hit = eng_rd && (rd_match != '0);

  // least recently written copy first out
  // order[0] is the copy written last and order[COPIES-1] the next to be
  // replaced
  logic [1:0] order [COPIES];
  logic [1:0] written;
  logic [1:0] written_rank;

  always_comb begin
    written = order[COPIES-1];
    written_rank = 2'(COPIES - 1);
    for (int rank = 0; rank < COPIES; rank++) begin
      if (wr_match[order[rank]]) begin
        written = order[rank];
        written_rank = 2'(rank);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= '0;
      for (int rank = 0; rank < COPIES; rank++) begin
        order[rank] <= 2'(rank);
      end
    end else if (eng_wr) begin
      copy_valid[written] <= 1'b1;
      order[0] <= written;
      for (int rank = 1; rank < COPIES; rank++) begin
        if (rank <= written_rank) begin
          order[rank] <= order[rank - 1];
        end
      end
    end
  end

  for (genvar entry = 0; entry < COPIES; entry++) begin : g_copy
    always_ff @(posedge clk) begin
      if (eng_wr && (written == entry)) begin
        copy_half[entry] <= eng_wr_half;
        copy_addr[entry] <= eng_wr_addr;
        copy_data[entry] <= eng_wr_data;
      end
    end
  end

  // engine first, re-rank reads take a macro the engine leaves free
  logic [1:0]   engine_uses;
  logic [1:0]   ce;
  logic [1:0]   we;
  logic [7:0]   addr [2];
  logic [127:0] rdata [2];

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign engine_uses[half] = (eng_rd && !rd_hit && (eng_rd_half == half)) || (eng_wr && (eng_wr_half == half));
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
  logic              eng_half_read;
  logic              rr_half_read;
  logic [COPIES-1:0] copy_read;
  logic [127:0]      copy_word;

  always_ff @(posedge clk) begin
    eng_half_read <= eng_rd_half;
    rr_half_read <= rr_rd_half;
    copy_read <= rd_hit ? rd_match : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_rd_valid <= 1'b0;
    end else begin
      rr_rd_valid <= rr_rd_grant;
    end
  end

  always_comb begin
    copy_word = '0;
    for (int entry = 0; entry < COPIES; entry++) begin
      copy_word = copy_word | ({128{copy_read[entry]}} & copy_data[entry]);
    end
  end

  assign eng_rd_data = (copy_read != '0) ? copy_word : rdata[eng_half_read];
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
