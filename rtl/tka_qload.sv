module tka_qload
  import tka_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                qry_valid,
  output logic                qry_ready,
  input  logic [255:0]        qry_data,
  input  logic [SLOT_W-1:0]   qry_slot,
  input  logic                qry_last,

  input  logic                enable,
  input  logic [SHARDS_W-1:0] cfg_shards,
  input  logic [DIST_W-1:0]   cfg_step,
  input  logic [39:0]         cfg_vec_base,
  output logic                config_taken,
  output logic [SHARDS_W-1:0] copy_shards,
  output logic [DIST_W-1:0]   copy_step,
  output logic [39:0]         copy_vec_base,

  input  logic [SLOTS-1:0]    slot_quiet,
  input  logic [SLOTS-1:0]    slot_active,
  input  logic                res_last,
  input  logic [SLOT_W-1:0]   res_last_slot,

  output logic                wr,
  output logic [7:0]          wr_addr,
  output logic [255:0]        wr_data,
  input  logic                wr_grant,
  input  logic                init_room,

  output logic                init_valid,
  output logic [SLOT_W-1:0]   init_slot,

  input  logic                err_clear,
  output logic                err_load
);

  // holding register
  logic              hold_valid;
  logic [255:0]      hold_data;
  logic [SLOT_W-1:0] hold_slot;
  logic              hold_last;
  logic              ready_q;
  logic              accept;
  logic              leave;

  assign qry_ready = ready_q && rst_n;
  assign accept = qry_valid && ready_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_data <= qry_data;
      hold_slot <= qry_slot;
      hold_last <= qry_last;
    end
  end

  // registered ready, high only while the register is empty. a first beat
  // is taken only while a configuration copy is in force, and the copy is
  // never retaken while a query is partly loaded, so every query runs on
  // the copy that was in force when its first beat was accepted
  logic       starts_open;
  logic [2:0] beat_next;
  logic       first_next;

  assign starts_open = enable && config_taken;
  assign first_next = (beat_next == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      hold_valid <= accept || (hold_valid && !leave);
      ready_q <= (hold_valid ? leave : !accept) && (!first_next || starts_open);
    end
  end

  // slot state
  // idle is registered to keep the 64-way lookup off the grant path. the lag
  // is safe because the next first beat reaches the holding register two
  // cycles after the previous one left at the earliest, when busy shows.
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] idle;
  logic             take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= '0;
    end else begin
      idle <= ~busy & slot_quiet & ~slot_active;
    end
  end

  // position in the query
  // beats past the fourth leave without a write and only set the error
  logic [2:0]        beat;
  logic [SLOT_W-1:0] load_slot;
  logic              first_beat;
  logic              extra_beat;
  logic              slot_open;
  logic [SLOT_W-1:0] beat_slot;
  logic              load_error;

  assign first_beat = (beat == 3'd0);
  assign extra_beat = (beat == 3'd4);
  assign beat_slot = first_beat ? hold_slot : load_slot;
  assign slot_open = idle[hold_slot];

  assign wr = hold_valid && !extra_beat && (!first_beat || slot_open) && (!hold_last || init_room);
  assign wr_addr = {beat_slot, beat[1:0]};
  assign wr_data = hold_data;
  assign leave = hold_valid && ((extra_beat && (!hold_last || init_room)) || (wr && wr_grant));

  assign init_valid = leave && hold_last;
  assign init_slot = beat_slot;

  assign load_error = leave && (extra_beat || (hold_last && (beat != 3'd3)));

  always_comb begin
    beat_next = beat;
    if (leave) begin
      if (hold_last) begin
        beat_next = 3'd0;
      end else if (!extra_beat) begin
        beat_next = beat + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else begin
      beat <= beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (leave && first_beat) begin
      load_slot <= hold_slot;
    end
  end

  // busy from the first beat until the last result record is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (leave && first_beat && (hold_slot == SLOT_W'(s))) begin
          busy[s] <= 1'b1;
        end else if (res_last && (res_last_slot == SLOT_W'(s))) begin
          busy[s] <= 1'b0;
        end
      end
    end
  end

  // configuration copy
  // cfg_* cross from hclk without synchronizers and are loaded only under
  // take. an AHB reset clears them in the hclk edge that clears ENABLE, up to
  // four clk cycles before the synchronized enable falls, so a copy is put
  // in force only once the enable has stayed high for four cycles after it
  // (design review case S6).
  logic       copied;
  logic [2:0] settle;

  assign take = enable && !copied && (&idle) && !hold_valid && first_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copied <= 1'b0;
      settle <= '0;
      config_taken <= 1'b0;
      copy_shards <= '0;
      copy_step <= '0;
      copy_vec_base <= '0;
    end else begin
      copied <= enable && (copied || take);
      if (!enable || !copied) begin
        settle <= '0;
      end else if (settle != 3'd4) begin
        settle <= settle + 3'd1;
      end
      config_taken <= enable && copied && (settle == 3'd4);
      if (take) begin
        copy_shards <= cfg_shards;
        copy_step <= cfg_step;
        copy_vec_base <= cfg_vec_base;
      end
    end
  end

  // sticky error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_load <= 1'b0;
    end else begin
      err_load <= load_error || (err_load && !err_clear);
    end
  end

endmodule
