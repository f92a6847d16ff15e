module tka_bound_bcast
  import tka_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [DIST_W-1:0]   step,
  input  logic                upd_valid,
  input  logic [SLOT_W-1:0]   upd_slot,
  input  logic [DIST_W-1:0]   upd_bound,
  input  logic                upd_complete,
  input  logic                init_valid,
  input  logic [SLOT_W-1:0]   init_slot,
  output logic                bnd_valid,
  input  logic                bnd_ready,
  output logic [63:0]         bnd_data,
  output logic [SLOTS-1:0]    slot_quiet,
  output logic [31:0]         cnt_bounds
);

  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        index = 3'(bit_index);
      end
    end
    return index;
  endfunction

  function automatic logic [SLOT_W-1:0] first_one(input logic [SLOTS-1:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_first [8];
    logic [2:0] group;
    for (int group_index = 0; group_index < 8; group_index++) begin
      group_any[group_index] = |bits[8*group_index +: 8];
      group_first[group_index] = first_of_eight(bits[8*group_index +: 8]);
    end
    group = first_of_eight(group_any);
    return {group, group_first[group]};
  endfunction

  // last sent bound, or the bound waiting to be sent
  logic [SLOTS-1:0][DIST_W-1:0] last_bound;
  logic [SLOTS-1:0]             pending;

  // output register
  logic              out_valid;
  logic [SLOT_W-1:0] out_slot;
  logic [DIST_W-1:0] out_bound;

  assign bnd_valid = out_valid && rst_n;
  assign bnd_data = {42'b0, out_slot, out_bound};

  // update
  logic              bound_update;
  logic [DIST_W-1:0] last_sent;
  logic              improved;
  logic              store;

  // A stored bound is written into its slot one cycle later, from
  // registers, so that each slot's write enable is a decode of registered
  // signals that a clock gate can take. The enable of the direct write,
  // which waits for the compare below, reached the gates too late, and the
  // 1,024 bound bits ran without a gate on every clock. Reads in the cycle
  // between take the waiting bound through a bypass, so every slot reads
  // as if it had been written at once.
  logic              wr_valid;
  logic [SLOT_W-1:0] wr_slot;
  logic [DIST_W-1:0] wr_bound;

  function automatic logic [DIST_W-1:0] slot_bound(
    input logic [SLOTS-1:0][DIST_W-1:0] table_bounds,
    input logic                         wait_valid,
    input logic [SLOT_W-1:0]            wait_slot,
    input logic [DIST_W-1:0]            wait_bound,
    input logic [SLOT_W-1:0]            slot
  );
    return (wait_valid && (wait_slot == slot)) ? wait_bound : table_bounds[slot];
  endfunction

  assign bound_update = upd_valid && !upd_complete;
  assign last_sent = slot_bound(last_bound, wr_valid, wr_slot, wr_bound, upd_slot);
  assign improved = (upd_bound < last_sent) && ((last_sent - upd_bound) >= step);
  assign store = bound_update && (pending[upd_slot] || improved);

  // round-robin pick, passing over a slot that completes in this cycle
  logic [SLOTS-1:0]  request;
  logic [SLOTS-1:0]  request_upper;
  logic [SLOT_W-1:0] next_first;
  logic [SLOT_W-1:0] pick;
  logic [DIST_W-1:0] pick_bound;
  logic              load;

  assign request = pending & ~({SLOTS{upd_valid && upd_complete}} & (SLOTS'(1) << upd_slot));
  assign request_upper = request & ({SLOTS{1'b1}} << next_first);
  assign pick = (request_upper != '0) ? first_one(request_upper) : first_one(request);
  assign load = (request != '0) && (!out_valid || bnd_ready);

  // an update to the picked slot in the same cycle goes out with it
  assign pick_bound = (store && (upd_slot == pick)) ? upd_bound
                    : slot_bound(last_bound, wr_valid, wr_slot, wr_bound, pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      next_first <= '0;
    end else if (load) begin
      out_valid <= 1'b1;
      next_first <= pick + 1'b1;
    end else if (bnd_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_slot <= pick;
      out_bound <= pick_bound;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      if (store) begin
        pending[upd_slot] <= 1'b1;
      end
      if (upd_valid && upd_complete) begin
        pending[upd_slot] <= 1'b0;
      end
      if (load) begin
        pending[pick] <= 1'b0;
      end
      if (init_valid) begin
        pending[init_slot] <= 1'b0;
      end
    end
  end

  // An initialisation of the same slot in the same cycle wins over the
  // store, as it did when both wrote at once. Like the table, the waiting
  // write has no reset, so a store in the cycle that reset starts is still
  // written.
  always_ff @(posedge clk) begin
    wr_valid <= store && !(init_valid && (init_slot == upd_slot));
    wr_slot <= upd_slot;
    wr_bound <= upd_bound;
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      last_bound[wr_slot] <= wr_bound;
    end
    if (init_valid) begin
      last_bound[init_slot] <= DIST_EMPTY;
    end
  end

  assign slot_quiet = ~pending & ~({SLOTS{out_valid}} & (SLOTS'(1) << out_slot));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_bounds <= '0;
    end else begin
      if (bnd_valid && bnd_ready) begin
        cnt_bounds <= cnt_bounds + 1'b1;
      end
    end
  end

endmodule
