module tka_dot
  import tka_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [255:0]       in_vector,
  input  logic [255:0]       in_query,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_keep,
  input  logic               in_query_last,
  input  logic [VID_W-1:0]   in_vid,
  input  logic [SLOT_W-1:0]  in_slot,

  output logic               out_valid,
  input  logic               out_ready,
  output logic [SCORE_W-1:0] out_score,
  output logic               out_keep,
  output logic               out_query_last,
  output logic [VID_W-1:0]   out_vid,
  output logic [SLOT_W-1:0]  out_slot
);

  // a beat splits into whole lane groups only at 16 or 32 lanes. any other
  // value names a module that does not exist and stops elaboration.
  if ((LANES != 16) && (LANES != 32)) begin : g_lanes_illegal
    tka_dot_lanes_must_be_16_or_32 u_lanes_illegal ();
  end

  localparam int PASSES = BEAT_BYTES / LANES;
  localparam int GROUPS = LANES / 4;
  localparam int BLOCKS = LANES / 16;
  localparam int DEPTH = 4;

  // score queue pointers
  logic [2:0] meta_wptr;
  logic [2:0] score_wptr;
  logic [2:0] rptr;
  logic       room;
  logic       pop;

  assign room = ((meta_wptr - rptr) != 3'(DEPTH));
  assign pop = out_valid && out_ready;

  // beat intake
  // in_query comes straight from the query-vector macro and holds only in the
  // first cycle a beat is offered. it is sampled then, and a beat that waits,
  // or the second pass at 16 lanes, works from the copy.
  logic seen;
  logic pass;
  logic first_cycle;
  logic transfer;
  logic start;

  assign first_cycle = in_valid && !seen;
  assign in_ready = (PASSES == 1) ? room : pass;
  assign transfer = in_valid && in_ready;
  assign start = (PASSES == 1) ? transfer : (pass || (in_valid && room));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else begin
      seen <= in_valid && !transfer;
    end
  end

  // operands
  logic [7:0] op_vector [LANES];
  logic [7:0] op_query [LANES];
  logic       s0_valid;
  logic       s0_first;
  logic       s0_last;

  if (PASSES == 1) begin : g_one_pass
    assign pass = 1'b0;

    always_ff @(posedge clk) begin
      if (first_cycle) begin
        for (int i = 0; i < LANES; i++) begin
          op_vector[i] <= in_vector[8*i +: 8];
          op_query[i] <= in_query[8*i +: 8];
        end
      end
    end
  end else begin : g_two_pass
    logic [127:0] query_high;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass <= 1'b0;
      end else begin
        pass <= !pass && in_valid && room;
      end
    end

    always_ff @(posedge clk) begin
      if (first_cycle) begin
        query_high <= in_query[255:128];
      end
    end

    always_ff @(posedge clk) begin
      if (pass) begin
        for (int i = 0; i < LANES; i++) begin
          op_vector[i] <= in_vector[128 + 8*i +: 8];
          op_query[i] <= query_high[8*i +: 8];
        end
      end else if (first_cycle) begin
        for (int i = 0; i < LANES; i++) begin
          op_vector[i] <= in_vector[8*i +: 8];
          op_query[i] <= in_query[8*i +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    s0_first <= in_first && !pass;
    s0_last <= in_last && (pass || (PASSES == 1));
  end

  // products
  logic signed [15:0] product [LANES];
  logic               s1_valid;
  logic               s1_first;
  logic               s1_last;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      product[i] <= $signed(op_vector[i]) * $signed(op_query[i]);
    end
    s1_first <= s0_first;
    s1_last <= s0_last;
  end

  // adder tree, two levels of four per stage
  logic signed [17:0] group_sum [GROUPS];
  logic signed [19:0] block_sum [BLOCKS];
  logic               s2_valid;
  logic               s2_first;
  logic               s2_last;
  logic               s3_valid;
  logic               s3_first;
  logic               s3_last;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] <= 18'(product[4*g]) + 18'(product[4*g + 1]) + 18'(product[4*g + 2]) + 18'(product[4*g + 3]);
    end
    s2_first <= s1_first;
    s2_last <= s1_last;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BLOCKS; b++) begin
      block_sum[b] <= 20'(group_sum[4*b]) + 20'(group_sum[4*b + 1]) + 20'(group_sum[4*b + 2]) + 20'(group_sum[4*b + 3]);
    end
    s3_first <= s2_first;
    s3_last <= s2_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // accumulator
  logic signed [SCORE_W-1:0] pass_sum;
  logic signed [SCORE_W-1:0] accumulator;
  logic signed [SCORE_W-1:0] running;

  always_comb begin
    pass_sum = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      pass_sum = pass_sum + SCORE_W'(block_sum[b]);
    end
  end

  assign running = s3_first ? pass_sum : (accumulator + pass_sum);

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      accumulator <= running;
    end
  end

  // score queue
  // a survivor's tags are queued when its last beat is taken and its score
  // joins them from the tree. room counts tags, and the queue cannot overflow.
  logic [SCORE_W-1:0] queue_score [DEPTH];
  logic               queue_keep [DEPTH];
  logic               queue_query_last [DEPTH];
  logic [VID_W-1:0]   queue_vid [DEPTH];
  logic [SLOT_W-1:0]  queue_slot [DEPTH];

  always_ff @(posedge clk) begin
    if (transfer && in_last) begin
      queue_keep[meta_wptr[1:0]] <= in_keep;
      queue_query_last[meta_wptr[1:0]] <= in_query_last;
      queue_vid[meta_wptr[1:0]] <= in_vid;
      queue_slot[meta_wptr[1:0]] <= in_slot;
    end
    if (s3_valid && s3_last) begin
      queue_score[score_wptr[1:0]] <= running;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_wptr <= '0;
      score_wptr <= '0;
      rptr <= '0;
    end else begin
      if (transfer && in_last) begin
        meta_wptr <= meta_wptr + 3'd1;
      end
      if (s3_valid && s3_last) begin
        score_wptr <= score_wptr + 3'd1;
      end
      if (pop) begin
        rptr <= rptr + 3'd1;
      end
    end
  end

  assign out_valid = (score_wptr != rptr);
  assign out_score = queue_score[rptr[1:0]];
  assign out_keep = queue_keep[rptr[1:0]];
  assign out_query_last = queue_query_last[rptr[1:0]];
  assign out_vid = queue_vid[rptr[1:0]];
  assign out_slot = queue_slot[rptr[1:0]];

endmodule
