module tka_ingress
  import tka_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cand_valid,
  output logic                cand_ready,
  input  logic [255:0]        cand_data,
  input  logic                init_valid,
  input  logic [SLOT_W-1:0]   init_slot,
  input  logic [SHARDS_W-1:0] init_shards,
  input  logic                upd_valid,
  input  logic [SLOT_W-1:0]   upd_slot,
  input  logic [DIST_W-1:0]   upd_bound,
  input  logic                upd_complete,
  output logic                staged_valid,
  output logic [SLOT_W-1:0]   staged_slot,
  output logic [DIST_W-1:0]   staged_bound,
  output logic                staged_complete,
  input  logic [4:0]          queue_free,
  output logic                init_room,
  output logic [2:0]          queue_push_count,
  output op_t                 queue_push_ops [5],
  output logic [SLOTS-1:0]    slot_active,
  input  logic                err_clear,
  output logic                err_inactive,
  output logic [31:0]         cnt_records,
  output logic [31:0]         cnt_filtered,
  output logic [31:0]         cnt_inactive
);

  localparam int RECORDS = 4;
  localparam int RECORD_W = 64;
  localparam int RECORD_USED_W = 62;
  localparam int ITEMS = RECORDS + 1;

  // beat register
  logic                                  ready;
  logic                                  accepted;
  logic                                  beat_valid;
  logic [RECORDS-1:0][RECORD_USED_W-1:0] beat;

  assign cand_ready = ready && rst_n;
  assign accepted = cand_valid && cand_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      for (int lane = 0; lane < RECORDS; lane++) begin
        beat[lane] <= cand_data[RECORD_W*lane +: RECORD_USED_W];
      end
    end
  end

  // slot state
  logic [SLOTS-1:0][DIST_W-1:0] bound_table;
  logic [SLOTS-1:0]             active;

  assign slot_active = active;

  // filter
  logic [RECORDS-1:0] has_cand;
  logic [RECORDS-1:0] has_done;
  logic [RECORDS-1:0] present;
  logic [RECORDS-1:0] slot_on;
  logic [RECORDS-1:0] cand_pass;
  logic [RECORDS-1:0] keep;
  logic [RECORDS-1:0] received_cand;
  logic [RECORDS-1:0] dropped_inactive;
  logic [RECORDS-1:0] dropped_filter;
  op_t                record_op [RECORDS];

  for (genvar lane = 0; lane < RECORDS; lane++) begin : g_lane
    logic [VID_W-1:0]   vid;
    logic [DIST_W-1:0]  distance;
    logic [SLOT_W-1:0]  slot;
    logic [SHARD_W-1:0] shard;
    logic [1:0]         kind;

    assign vid = beat[lane][31:0];
    assign distance = beat[lane][47:32];
    assign slot = beat[lane][53:48];
    assign shard = beat[lane][59:54];
    assign kind = beat[lane][61:60];

    assign has_cand[lane] = (kind == KIND_CAND) || (kind == KIND_BOTH);
    assign has_done[lane] = (kind == KIND_DONE) || (kind == KIND_BOTH);
    assign present[lane] = beat_valid && (kind != KIND_EMPTY);
    assign received_cand[lane] = beat_valid && has_cand[lane];
    assign slot_on[lane] = active[slot];
    assign cand_pass[lane] = has_cand[lane] && (distance < bound_table[slot]);
    assign keep[lane] = present[lane] && slot_on[lane] && (has_done[lane] || cand_pass[lane]);
    assign dropped_inactive[lane] = present[lane] && !slot_on[lane];
    assign dropped_filter[lane] = present[lane] && slot_on[lane] && has_cand[lane] && !cand_pass[lane];

    assign record_op[lane].init = 1'b0;
    assign record_op[lane].cand = cand_pass[lane];
    assign record_op[lane].done = has_done[lane];
    assign record_op[lane].shards = '0;
    assign record_op[lane].shard = shard;
    assign record_op[lane].slot = slot;
    assign record_op[lane].distance = distance;
    assign record_op[lane].vid = vid;
  end

  // pack the init and the survivors, in that order
  op_t              item_op [ITEMS];
  logic [ITEMS-1:0] item_valid;
  logic [2:0]       item_position [ITEMS];

  assign item_op[0] = '{
    init: 1'b1,
    cand: 1'b0,
    done: 1'b0,
    shards: init_shards,
    shard: '0,
    slot: init_slot,
    distance: '0,
    vid: '0
  };
  assign item_valid[0] = init_valid;

  for (genvar lane = 0; lane < RECORDS; lane++) begin : g_item
    assign item_op[lane + 1] = record_op[lane];
    assign item_valid[lane + 1] = keep[lane];
  end

  always_comb begin
    item_position[0] = '0;
    for (int item = 1; item < ITEMS; item++) begin
      item_position[item] = item_position[item - 1] + 3'(item_valid[item - 1]);
    end
    queue_push_count = item_position[ITEMS - 1] + 3'(item_valid[ITEMS - 1]);
  end

  always_comb begin
    for (int place = 0; place < ITEMS; place++) begin
      queue_push_ops[place] = '0;
      for (int item = place; item < ITEMS; item++) begin
        if (item_valid[item] && (item_position[item] == 3'(place))) begin
          queue_push_ops[place] = item_op[item];
        end
      end
    end
  end

  // queue room for the beat in the filter, a beat taken now and an init
  // in each of those cycles and the one after. The last init is counted
  // too, because an init is never held back and must find a free entry.
  logic [4:0] free_after;
  logic [4:0] room_needed;

  assign free_after = queue_free - 5'(queue_push_count);
  assign room_needed = 5'(ITEMS + 2) + (accepted ? 5'(RECORDS) : 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= free_after >= room_needed;
    end
  end

  // an init waits in the loader until the queue can take it beside the
  // records of a beat already accepted, since nothing else holds inits back
  logic init_room_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_room_q <= 1'b0;
    end else begin
      init_room_q <= free_after >= 5'(1 + (accepted ? RECORDS : 0));
    end
  end

  assign init_room = init_room_q;

  // bound updates, two stages around the corner
  logic              relay_valid;
  logic [SLOT_W-1:0] relay_slot;
  logic [DIST_W-1:0] relay_bound;
  logic              relay_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_valid <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      relay_valid <= upd_valid;
      staged_valid <= relay_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      relay_slot <= upd_slot;
      relay_bound <= upd_bound;
      relay_complete <= upd_complete;
    end
    if (relay_valid) begin
      staged_slot <= relay_slot;
      staged_bound <= relay_bound;
      staged_complete <= relay_complete;
    end
  end

  // table writes, where an init wins over an update to the same slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      if (staged_valid && staged_complete) begin
        active[staged_slot] <= 1'b0;
      end
      if (init_valid) begin
        active[init_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (staged_valid && !staged_complete) begin
      bound_table[staged_slot] <= staged_bound;
    end
    if (init_valid) begin
      bound_table[init_slot] <= DIST_EMPTY;
    end
  end

  // counters and error flag
  logic [2:0] records_seen;
  logic [2:0] records_filtered;
  logic [2:0] records_inactive;

  always_comb begin
    records_seen = '0;
    records_filtered = '0;
    records_inactive = '0;
    for (int lane = 0; lane < RECORDS; lane++) begin
      records_seen = records_seen + 3'(received_cand[lane]);
      records_filtered = records_filtered + 3'(dropped_filter[lane]);
      records_inactive = records_inactive + 3'(dropped_inactive[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_records <= '0;
      cnt_filtered <= '0;
      cnt_inactive <= '0;
      err_inactive <= 1'b0;
    end else begin
      if (records_seen != '0) begin
        cnt_records <= cnt_records + 32'(records_seen);
      end
      if (records_filtered != '0) begin
        cnt_filtered <= cnt_filtered + 32'(records_filtered);
      end
      if (records_inactive != '0) begin
        cnt_inactive <= cnt_inactive + 32'(records_inactive);
      end
      err_inactive <= (err_inactive && !err_clear) || (records_inactive != '0);
    end
  end

endmodule
