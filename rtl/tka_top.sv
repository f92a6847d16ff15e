module tka_top
  import tka_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // shard ingress
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [255:0] cand_data,

  // bound updates
  output logic         bnd_valid,
  input  logic         bnd_ready,
  output logic [63:0]  bnd_data,

  // query load
  input  logic         qry_valid,
  output logic         qry_ready,
  input  logic [255:0] qry_data,
  input  logic [5:0]   qry_slot,
  input  logic         qry_last,

  // results
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // vector read master
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // register slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ahb_rst_n;

  tka_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  tka_reset_sync u_ahb_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (ahb_rst_n)
  );

  // configuration, hclk side
  logic                cfg_enable;
  logic [SHARDS_W-1:0] cfg_shards;
  logic [DIST_W-1:0]   cfg_step;
  logic [39:0]         cfg_vec_base;

  // configuration copy, clk side
  logic                enable_sync;
  logic                config_taken;
  logic [SHARDS_W-1:0] copy_shards;
  logic [DIST_W-1:0]   copy_step;
  logic [39:0]         copy_vec_base;

  tka_sync #(.WIDTH(1)) u_enable_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cfg_enable),
    .q     (enable_sync)
  );

  // status toward hclk
  logic                 config_taken_hclk;
  logic                 enable_seen_hclk;
  logic [ERR_FLAGS-1:0] err_flags;
  logic [ERR_FLAGS-1:0] err_flags_hclk;
  logic                 core_rst_n_hclk;

  tka_sync #(.WIDTH(2 + ERR_FLAGS)) u_status_sync (
    .clk   (hclk),
    .rst_n (ahb_rst_n),
    .d     ({config_taken, enable_sync, err_flags}),
    .q     ({config_taken_hclk, enable_seen_hclk, err_flags_hclk})
  );

  tka_sync #(.WIDTH(1)) u_core_reset_seen (
    .clk   (hclk),
    .rst_n (ahb_rst_n),
    .d     (core_rst_n),
    .q     (core_rst_n_hclk)
  );

  // status word transfer
  logic                 hs_start;
  logic [4:0]           hs_index;
  logic                 hs_write;
  logic [ERR_FLAGS-1:0] hs_clear;
  logic                 hs_done;
  logic [31:0]          hs_rdata;
  logic                 core_req;
  logic [4:0]           core_index;
  logic                 core_write;
  logic [ERR_FLAGS-1:0] core_clear;
  logic [31:0]          core_word;
  logic [ERR_FLAGS-1:0] err_clear;

  tka_cdc_handshake u_status_xfer (
    .src_clk       (hclk),
    .src_rst_n     (ahb_rst_n),
    .src_peer_rst_n(core_rst_n_hclk),
    .src_start     (hs_start),
    .src_index     (hs_index),
    .src_write     (hs_write),
    .src_clear     (hs_clear),
    .src_done      (hs_done),
    .src_rdata     (hs_rdata),
    .dst_clk       (clk),
    .dst_rst_n     (core_rst_n),
    .dst_req       (core_req),
    .dst_index     (core_index),
    .dst_write     (core_write),
    .dst_clear     (core_clear),
    .dst_word      (core_word)
  );

  assign err_clear = (core_req && core_write) ? core_clear : '0;

  tka_regs u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .rst_n            (ahb_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .irq              (irq),
    .cfg_enable       (cfg_enable),
    .cfg_shards       (cfg_shards),
    .cfg_step         (cfg_step),
    .cfg_vec_base     (cfg_vec_base),
    .enable_seen      (enable_seen_hclk),
    .config_taken     (config_taken_hclk),
    .err_flags        (err_flags_hclk),
    .hs_start         (hs_start),
    .hs_index         (hs_index),
    .hs_write         (hs_write),
    .hs_clear         (hs_clear),
    .hs_done          (hs_done),
    .hs_rdata         (hs_rdata)
  );

  // candidate path
  logic                slot_init;
  logic [SLOT_W-1:0]   slot_init_slot;
  logic [4:0]          queue_free;
  logic                init_room;
  logic [2:0]          queue_push_count;
  op_t                 queue_push_ops [5];
  logic                queue_head_valid;
  op_t                 queue_head;
  logic                queue_pop;
  logic                upd_valid;
  logic [SLOT_W-1:0]   upd_slot;
  logic [DIST_W-1:0]   upd_bound;
  logic                upd_complete;
  logic                bcast_upd_valid;
  logic [SLOT_W-1:0]   bcast_upd_slot;
  logic [DIST_W-1:0]   bcast_upd_bound;
  logic                bcast_upd_complete;
  logic [SLOTS-1:0]    slot_active;
  logic [31:0]         cnt_records;
  logic [31:0]         cnt_filtered;
  logic [31:0]         cnt_inactive;

  tka_ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_data        (cand_data),
    .init_valid       (slot_init),
    .init_slot        (slot_init_slot),
    .init_shards      (copy_shards),
    .upd_valid        (upd_valid),
    .upd_slot         (upd_slot),
    .upd_bound        (upd_bound),
    .upd_complete     (upd_complete),
    .staged_valid     (bcast_upd_valid),
    .staged_slot      (bcast_upd_slot),
    .staged_bound     (bcast_upd_bound),
    .staged_complete  (bcast_upd_complete),
    .queue_free       (queue_free),
    .init_room        (init_room),
    .queue_push_count (queue_push_count),
    .queue_push_ops   (queue_push_ops),
    .slot_active      (slot_active),
    .err_clear        (err_clear[ERR_INACTIVE]),
    .err_inactive     (err_flags[ERR_INACTIVE]),
    .cnt_records      (cnt_records),
    .cnt_filtered     (cnt_filtered),
    .cnt_inactive     (cnt_inactive)
  );

  tka_cand_queue u_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push_count (queue_push_count),
    .push_ops   (queue_push_ops),
    .free       (queue_free),
    .head_valid (queue_head_valid),
    .head       (queue_head),
    .pop        (queue_pop)
  );

  // insertion engine and vector ID store
  logic                eng_id_rd;
  logic [7:0]          eng_id_rd_addr;
  logic                eng_id_rd_half;
  logic [127:0]        eng_id_rd_data;
  logic                eng_id_wr;
  logic [7:0]          eng_id_wr_addr;
  logic                eng_id_wr_half;
  logic [127:0]        eng_id_wr_data;
  logic                id_bubble;
  logic                rr_id_rd;
  logic [7:0]          rr_id_rd_addr;
  logic                rr_id_rd_half;
  logic                rr_id_rd_grant;
  logic                rr_id_rd_valid;
  logic [127:0]        rr_id_rd_data;
  logic                cmp_valid;
  logic [SLOT_W-1:0]   cmp_slot;
  logic [FILL_W-1:0]   cmp_fill;
  logic [31:0]         cnt_inserted;
  logic [31:0]         cnt_late;
  logic [31:0]         cnt_done_errors;

  tka_insert u_insert (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .op_valid       (queue_head_valid),
    .op             (queue_head),
    .op_pop         (queue_pop),
    .bubble         (id_bubble),
    .id_rd          (eng_id_rd),
    .id_rd_addr     (eng_id_rd_addr),
    .id_rd_half     (eng_id_rd_half),
    .id_rd_data     (eng_id_rd_data),
    .id_wr          (eng_id_wr),
    .id_wr_addr     (eng_id_wr_addr),
    .id_wr_half     (eng_id_wr_half),
    .id_wr_data     (eng_id_wr_data),
    .upd_valid      (upd_valid),
    .upd_slot       (upd_slot),
    .upd_bound      (upd_bound),
    .upd_complete   (upd_complete),
    .cmp_valid      (cmp_valid),
    .cmp_slot       (cmp_slot),
    .cmp_fill       (cmp_fill),
    .err_clear      (err_clear[ERR_DONE]),
    .err_done       (err_flags[ERR_DONE]),
    .cnt_inserted   (cnt_inserted),
    .cnt_late       (cnt_late),
    .cnt_done_errors(cnt_done_errors)
  );

  tka_vid_store u_vid (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .eng_rd       (eng_id_rd),
    .eng_rd_addr  (eng_id_rd_addr),
    .eng_rd_half  (eng_id_rd_half),
    .eng_rd_data  (eng_id_rd_data),
    .eng_wr       (eng_id_wr),
    .eng_wr_addr  (eng_id_wr_addr),
    .eng_wr_half  (eng_id_wr_half),
    .eng_wr_data  (eng_id_wr_data),
    .bubble       (id_bubble),
    .rr_rd        (rr_id_rd),
    .rr_rd_addr   (rr_id_rd_addr),
    .rr_rd_half   (rr_id_rd_half),
    .rr_rd_grant  (rr_id_rd_grant),
    .rr_rd_valid  (rr_id_rd_valid),
    .rr_rd_data   (rr_id_rd_data)
  );

  // bound broadcast
  logic [SLOTS-1:0] slot_quiet;
  logic [31:0]      cnt_bounds;

  tka_bound_bcast u_bcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .step         (copy_step),
    .upd_valid    (bcast_upd_valid),
    .upd_slot     (bcast_upd_slot),
    .upd_bound    (bcast_upd_bound),
    .upd_complete (bcast_upd_complete),
    .init_valid   (slot_init),
    .init_slot    (slot_init_slot),
    .bnd_valid    (bnd_valid),
    .bnd_ready    (bnd_ready),
    .bnd_data     (bnd_data),
    .slot_quiet   (slot_quiet),
    .cnt_bounds   (cnt_bounds)
  );

  // query load and configuration copy
  logic                qv_wr;
  logic [7:0]          qv_wr_addr;
  logic [255:0]        qv_wr_data;
  logic                qv_wr_grant;
  logic                res_last;
  logic [SLOT_W-1:0]   res_last_slot;

  tka_qload u_qload (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .qry_valid      (qry_valid),
    .qry_ready      (qry_ready),
    .qry_data       (qry_data),
    .qry_slot       (qry_slot),
    .qry_last       (qry_last),
    .enable         (enable_sync),
    .cfg_shards     (cfg_shards),
    .cfg_step       (cfg_step),
    .cfg_vec_base   (cfg_vec_base),
    .config_taken   (config_taken),
    .copy_shards    (copy_shards),
    .copy_step      (copy_step),
    .copy_vec_base  (copy_vec_base),
    .slot_quiet     (slot_quiet),
    .slot_active    (slot_active),
    .res_last       (res_last),
    .res_last_slot  (res_last_slot),
    .wr             (qv_wr),
    .wr_addr        (qv_wr_addr),
    .wr_data        (qv_wr_data),
    .wr_grant       (qv_wr_grant),
    .init_room      (init_room),
    .init_valid     (slot_init),
    .init_slot      (slot_init_slot),
    .err_clear      (err_clear[ERR_LOAD]),
    .err_load       (err_flags[ERR_LOAD])
  );

  // re-rank
  logic         qv_rd;
  logic [7:0]   qv_rd_addr;
  logic [255:0] qv_rd_data;
  logic         qv_hold;
  logic         dot_valid;
  logic         dot_ready;
  logic [255:0] dot_vector;
  logic [255:0] dot_query;
  logic         dot_first;
  logic         dot_last;
  logic         dot_keep;
  logic         dot_query_last;
  logic [VID_W-1:0]  dot_vid;
  logic [SLOT_W-1:0] dot_slot;
  logic         score_valid;
  logic         score_ready;
  logic [SCORE_W-1:0] score;
  logic         score_keep;
  logic         score_query_last;
  logic [VID_W-1:0]  score_vid;
  logic [SLOT_W-1:0] score_slot;
  logic [31:0]  cnt_read_errors;
  logic [31:0]  cnt_queries;

  tka_qvec_store u_qvec (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .wr       (qv_wr),
    .wr_addr  (qv_wr_addr),
    .wr_data  (qv_wr_data),
    .wr_grant (qv_wr_grant),
    .rd       (qv_rd),
    .rd_addr  (qv_rd_addr),
    .rd_data  (qv_rd_data),
    .hold     (qv_hold)
  );

  tka_rerank u_rerank (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .vec_base       (copy_vec_base),
    .cmp_valid      (cmp_valid),
    .cmp_slot       (cmp_slot),
    .cmp_fill       (cmp_fill),
    .id_rd          (rr_id_rd),
    .id_rd_addr     (rr_id_rd_addr),
    .id_rd_half     (rr_id_rd_half),
    .id_rd_grant    (rr_id_rd_grant),
    .id_rd_valid    (rr_id_rd_valid),
    .id_rd_data     (rr_id_rd_data),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arlock     (axi_arlock),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .qv_rd          (qv_rd),
    .qv_rd_addr     (qv_rd_addr),
    .qv_rd_data     (qv_rd_data),
    .qv_hold        (qv_hold),
    .dot_valid      (dot_valid),
    .dot_ready      (dot_ready),
    .dot_vector     (dot_vector),
    .dot_query      (dot_query),
    .dot_first      (dot_first),
    .dot_last       (dot_last),
    .dot_keep       (dot_keep),
    .dot_query_last (dot_query_last),
    .dot_vid        (dot_vid),
    .dot_slot       (dot_slot),
    .err_clear      (err_clear[ERR_READ]),
    .err_read       (err_flags[ERR_READ]),
    .cnt_read_errors(cnt_read_errors)
  );

  tka_dot #(.LANES(LANES)) u_dot (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (dot_valid),
    .in_ready       (dot_ready),
    .in_vector      (dot_vector),
    .in_query       (dot_query),
    .in_first       (dot_first),
    .in_last        (dot_last),
    .in_keep        (dot_keep),
    .in_query_last  (dot_query_last),
    .in_vid         (dot_vid),
    .in_slot        (dot_slot),
    .out_valid      (score_valid),
    .out_ready      (score_ready),
    .out_score      (score),
    .out_keep       (score_keep),
    .out_query_last (score_query_last),
    .out_vid        (score_vid),
    .out_slot       (score_slot)
  );

  tka_sorter u_sorter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (score_valid),
    .in_ready       (score_ready),
    .in_score       (score),
    .in_keep        (score_keep),
    .in_query_last  (score_query_last),
    .in_vid         (score_vid),
    .in_slot        (score_slot),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .last_done      (res_last),
    .last_slot      (res_last_slot),
    .cnt_queries    (cnt_queries)
  );

  // status words
  always_comb begin
    case (32'(core_index))
      STAT_RECORDS:     core_word = cnt_records;
      STAT_FILTERED:    core_word = cnt_filtered;
      STAT_INACTIVE:    core_word = cnt_inactive;
      STAT_LATE:        core_word = cnt_late;
      STAT_INSERTED:    core_word = cnt_inserted;
      STAT_DONE_ERRORS: core_word = cnt_done_errors;
      STAT_BOUNDS:      core_word = cnt_bounds;
      STAT_QUERIES:     core_word = cnt_queries;
      STAT_READ_ERRORS: core_word = cnt_read_errors;
      STAT_ACTIVE_LO:   core_word = slot_active[31:0];
      STAT_ACTIVE_HI:   core_word = slot_active[63:32];
      default:          core_word = '0;
    endcase
  end

endmodule
