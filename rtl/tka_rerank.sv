module tka_rerank
  import tka_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [39:0]        vec_base,

  input  logic               cmp_valid,
  input  logic [SLOT_W-1:0]  cmp_slot,
  input  logic [FILL_W-1:0]  cmp_fill,

  output logic               id_rd,
  output logic [7:0]         id_rd_addr,
  output logic               id_rd_half,
  input  logic               id_rd_grant,
  input  logic               id_rd_valid,
  input  logic [127:0]       id_rd_data,

  output logic [3:0]         axi_arid,
  output logic [39:0]        axi_araddr,
  output logic [7:0]         axi_arlen,
  output logic [2:0]         axi_arsize,
  output logic [1:0]         axi_arburst,
  output logic               axi_arlock,
  output logic [3:0]         axi_arcache,
  output logic [2:0]         axi_arprot,
  output logic               axi_arvalid,
  input  logic               axi_arready,
  input  logic [255:0]       axi_rdata,
  // rid, rlast and rresp[0] carry nothing the controller needs
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]         axi_rid,
  input  logic [1:0]         axi_rresp,
  input  logic               axi_rlast,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               axi_rvalid,
  output logic               axi_rready,

  output logic               qv_rd,
  output logic [7:0]         qv_rd_addr,
  input  logic [255:0]       qv_rd_data,
  input  logic               qv_hold,

  output logic               dot_valid,
  input  logic               dot_ready,
  output logic [255:0]       dot_vector,
  output logic [255:0]       dot_query,
  output logic               dot_first,
  output logic               dot_last,
  output logic               dot_keep,
  output logic               dot_query_last,
  output logic [VID_W-1:0]   dot_vid,
  output logic [SLOT_W-1:0]  dot_slot,

  input  logic               err_clear,
  output logic               err_read,
  output logic [31:0]        cnt_read_errors
);

  localparam int JOBS = SLOTS;
  localparam int WORDS = 2;

  // job queue
  // a slot completes at most once per load, and 64 entries cannot overflow
  logic [SLOT_W-1:0] job_slot_mem [JOBS];
  logic [FILL_W-1:0] job_fill_mem [JOBS];
  logic [5:0]        job_wptr;
  logic [5:0]        job_rptr;
  logic [6:0]        job_count;
  logic              job_pop;

  always_ff @(posedge clk) begin
    if (cmp_valid) begin
      job_slot_mem[job_wptr] <= cmp_slot;
      job_fill_mem[job_wptr] <= cmp_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_wptr <= '0;
      job_rptr <= '0;
      job_count <= '0;
    end else begin
      if (cmp_valid) begin
        job_wptr <= job_wptr + 6'd1;
      end
      if (job_pop) begin
        job_rptr <= job_rptr + 6'd1;
      end
      job_count <= job_count + 7'(cmp_valid) - 7'(job_pop);
    end
  end

  // survivor ID reads
  // one word read is in flight at a time. a job with no survivor writes a
  // token into the word queue behind the words read before it.
  logic              job_valid;
  logic [SLOT_W-1:0] job_slot;
  logic [FILL_W-1:0] job_fill;
  logic [2:0]        job_word;
  logic [2:0]        job_last_word;
  logic              job_empty;
  logic              job_done;
  logic              id_pending;
  logic [SLOT_W-1:0] pend_slot;
  logic [1:0]        pend_last_lane;
  logic              pend_last_word;
  logic              word_room;
  logic              token_write;
  logic              id_taken;
  logic [4:0]        fill_less_one;

  assign fill_less_one = 5'(job_fill - FILL_W'(1));
  assign job_empty = (job_fill == '0);
  assign job_last_word = fill_less_one[4:2];

  assign id_rd = job_valid && !job_empty && !id_pending && word_room;
  assign id_rd_addr = {job_slot, job_word[2:1]};
  assign id_rd_half = id_macro(job_slot, job_word[0]);
  assign id_taken = id_rd && id_rd_grant;
  assign token_write = job_valid && job_empty && !id_pending && word_room;

  assign job_done = token_write || (id_taken && (job_word == job_last_word));
  assign job_pop = (job_count != '0) && (!job_valid || job_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      id_pending <= 1'b0;
    end else begin
      if (job_pop) begin
        job_valid <= 1'b1;
      end else if (job_done) begin
        job_valid <= 1'b0;
      end
      if (id_taken) begin
        id_pending <= 1'b1;
      end else if (id_rd_valid) begin
        id_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      job_slot <= job_slot_mem[job_rptr];
      job_fill <= job_fill_mem[job_rptr];
      job_word <= '0;
    end else if (id_taken) begin
      job_word <= job_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (id_taken) begin
      pend_slot <= job_slot;
      pend_last_word <= (job_word == job_last_word);
      pend_last_lane <= (job_word == job_last_word) ? fill_less_one[1:0] : 2'd3;
    end
  end

  // word queue
  logic [127:0]      word_data [WORDS];
  logic [SLOT_W-1:0] word_slot [WORDS];
  logic [1:0]        word_last_lane [WORDS];
  logic              word_last_word [WORDS];
  logic              word_token [WORDS];
  logic              word_wptr;
  logic              word_rptr;
  logic [1:0]        word_count;
  logic              word_push;
  logic              word_pop;

  assign word_room = (word_count != 2'(WORDS));
  assign word_push = id_rd_valid || token_write;

  always_ff @(posedge clk) begin
    if (id_rd_valid) begin
      word_data[word_wptr] <= id_rd_data;
      word_slot[word_wptr] <= pend_slot;
      word_last_lane[word_wptr] <= pend_last_lane;
      word_last_word[word_wptr] <= pend_last_word;
      word_token[word_wptr] <= 1'b0;
    end else if (token_write) begin
      word_slot[word_wptr] <= job_slot;
      word_last_lane[word_wptr] <= 2'd0;
      word_last_word[word_wptr] <= 1'b1;
      word_token[word_wptr] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_wptr <= 1'b0;
      word_rptr <= 1'b0;
      word_count <= '0;
    end else begin
      if (word_push) begin
        word_wptr <= !word_wptr;
      end
      if (word_pop) begin
        word_rptr <= !word_rptr;
      end
      word_count <= word_count + 2'(word_push) - 2'(word_pop);
    end
  end

  // read requests
  // the address register loads only while arvalid is low, which allows one
  // request every other cycle. that is enough at four or eight cycles per
  // survivor and leaves arready driving only the valid flip-flop.
  localparam int TRACK = MAX_READS;

  logic [VID_W-1:0]  track_vid [TRACK];
  logic [SLOT_W-1:0] track_slot [TRACK];
  logic              track_last [TRACK];
  logic              track_token [TRACK];
  logic [4:0]        track_wptr;
  logic [4:0]        track_rptr;
  logic [5:0]        track_count;
  logic              track_room;
  logic              track_push;
  logic              track_pop;

  logic              head_valid;
  logic              head_token;
  logic [1:0]        lane;
  logic              lane_last;
  logic [VID_W-1:0]  head_vid;
  logic              ar_load;
  logic              token_push;
  logic              arvalid_q;
  logic [39:0]       araddr_q;

  assign track_room = (track_count != 6'(TRACK));
  assign head_valid = (word_count != '0);
  assign head_token = word_token[word_rptr];
  assign head_vid = word_data[word_rptr][32*lane +: 32];
  assign lane_last = (lane == word_last_lane[word_rptr]);

  assign ar_load = head_valid && !head_token && !arvalid_q && track_room;
  assign token_push = head_valid && head_token && track_room;
  assign track_push = ar_load || token_push;
  assign word_pop = token_push || (ar_load && lane_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= '0;
      arvalid_q <= 1'b0;
    end else begin
      if (ar_load) begin
        lane <= lane_last ? 2'd0 : lane + 2'd1;
      end
      arvalid_q <= arvalid_q ? !axi_arready : ar_load;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      araddr_q <= vec_base + {1'b0, head_vid, 7'd0};
    end
  end

  assign axi_arvalid = arvalid_q && rst_n;
  assign axi_araddr = araddr_q;
  assign axi_arid = 4'd0;
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0010;
  assign axi_arprot = 3'b010;

  // reads in flight, in issue order
  always_ff @(posedge clk) begin
    if (track_push) begin
      track_vid[track_wptr] <= head_token ? '0 : head_vid;
      track_slot[track_wptr] <= word_slot[word_rptr];
      track_last[track_wptr] <= word_last_word[word_rptr] && (head_token || lane_last);
      track_token[track_wptr] <= head_token;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_wptr <= '0;
      track_rptr <= '0;
      track_count <= '0;
    end else begin
      if (track_push) begin
        track_wptr <= track_wptr + 5'd1;
      end
      if (track_pop) begin
        track_rptr <= track_rptr + 5'd1;
      end
      track_count <= track_count + 6'(track_push) - 6'(track_pop);
    end
  end

  // read data skid
  logic [255:0] skid_data [2];
  logic         skid_error [2];
  logic         skid_wptr;
  logic         skid_rptr;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_push;
  logic         skid_pop;
  logic         rready_q;
  logic         ready_after_push;
  logic         ready_without_push;
  logic         hold_gap;

  assign skid_push = axi_rvalid && rready_q;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  // rvalid comes late from the port, so the next rready is formed for both
  // of its values and rvalid only picks one at the last gate
  assign ready_after_push = (skid_count + 2'd1 - 2'(skid_pop) != 2'd2) && !qv_hold;
  assign ready_without_push = (skid_count - 2'(skid_pop) != 2'd2) && !qv_hold;

  // while rready is high the entry at the write pointer is free. it takes
  // rdata in every such cycle and only the pointer waits for rvalid, which
  // keeps the late rvalid off 257 enables.
  always_ff @(posedge clk) begin
    if (rready_q) begin
      skid_data[skid_wptr] <= axi_rdata;
      skid_error[skid_wptr] <= axi_rresp[1];
    end
  end

  // hold in cycle t: axi_rready is low and no beat moves on in t+1, which
  // leaves the query-vector store free for the waiting load write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_wptr <= 1'b0;
      skid_rptr <= 1'b0;
      skid_count <= '0;
      rready_q <= 1'b0;
      hold_gap <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_wptr <= !skid_wptr;
      end
      if (skid_pop) begin
        skid_rptr <= !skid_rptr;
      end
      skid_count <= skid_count_next;
      rready_q <= skid_push ? ready_after_push : ready_without_push;
      hold_gap <= qv_hold;
    end
  end

  assign axi_rready = rready_q && rst_n;

  // beat to the dot-product array
  // the query row is read as the beat enters the output register, and macro
  // data and beat reach the array in the same cycle
  logic              track_valid;
  logic              track_head_token;
  logic [1:0]        beat;
  logic              read_failed;
  logic              error_seen;
  logic              out_free;
  logic              move_beat;
  logic              move_token;
  logic              read_error;

  assign track_valid = (track_count != '0);
  assign track_head_token = track_token[track_rptr];
  assign out_free = !dot_valid || dot_ready;
  assign move_token = out_free && track_valid && track_head_token;
  assign move_beat = out_free && track_valid && !track_head_token && (skid_count != '0) && !hold_gap;
  assign skid_pop = move_beat;
  assign track_pop = move_token || (move_beat && (beat == 2'd3));
  assign read_failed = error_seen || skid_error[skid_rptr];
  assign read_error = move_beat && (beat == 2'd3) && read_failed;

  assign qv_rd = move_beat;
  assign qv_rd_addr = {track_slot[track_rptr], beat};
  assign dot_query = qv_rd_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      error_seen <= 1'b0;
      dot_valid <= 1'b0;
    end else begin
      if (move_beat) begin
        beat <= beat + 2'd1;
        error_seen <= (beat != 2'd3) && read_failed;
      end
      dot_valid <= move_beat || move_token || (dot_valid && !dot_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (move_beat) begin
      dot_vector <= skid_data[skid_rptr];
    end
    if (move_beat || move_token) begin
      dot_first <= move_token || (beat == 2'd0);
      dot_last <= move_token || (beat == 2'd3);
      dot_keep <= move_beat && !read_failed;
      dot_query_last <= track_last[track_rptr] && (move_token || (beat == 2'd3));
      dot_vid <= track_vid[track_rptr];
      dot_slot <= track_slot[track_rptr];
    end
  end

  // read errors, counted a cycle late
  logic read_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_read <= 1'b0;
      read_error_q <= 1'b0;
      cnt_read_errors <= '0;
    end else begin
      err_read <= read_error || (err_read && !err_clear);
      read_error_q <= read_error;
      if (read_error_q) begin
        cnt_read_errors <= cnt_read_errors + 32'd1;
      end
    end
  end

endmodule
