module tka_cand_queue
  import tka_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] push_count,
  input  op_t        push_ops [5],
  output logic [4:0] free,
  output logic       head_valid,
  output op_t        head,
  input  logic       pop
);

  localparam int DEPTH = 16;
  localparam int PUSHES = 5;

  op_t        entries [DEPTH];
  logic [3:0] read_ptr;
  logic [3:0] write_ptr;
  logic [4:0] free_next;

  assign free_next = free - 5'(push_count) + 5'(pop);
  assign head = entries[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      free <= 5'(DEPTH);
      head_valid <= 1'b0;
    end else begin
      read_ptr <= read_ptr + 4'(pop);
      write_ptr <= write_ptr + 4'(push_count);
      free <= free_next;
      head_valid <= free_next != 5'(DEPTH);
    end
  end

  // pushes padded to eight, so that every offset selects a defined word
  op_t push_table [8];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      push_table[index] = '0;
    end
    for (int index = 0; index < PUSHES; index++) begin
      push_table[index] = push_ops[index];
    end
  end

  // an entry takes the push at its distance from the write pointer
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [3:0] offset;
    assign offset = 4'(entry) - write_ptr;
    always_ff @(posedge clk) begin
      if (offset < 4'(push_count)) begin
        entries[entry] <= push_table[offset[2:0]];
      end
    end
  end

  push_within_free : assert property (@(posedge clk) disable iff (!rst_n) 5'(push_count) <= free);
  push_at_most_five : assert property (@(posedge clk) disable iff (!rst_n) push_count <= 3'(PUSHES));
  pop_only_valid : assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid);

endmodule
