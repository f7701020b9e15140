module tipton_rdd #(
  parameter int BOUNDARIES_PER_WORD = 4,
  parameter int SCAN_CHAINS = 8
) (
  // acquisition tap
  input  logic                   clk_acq,
  input  logic                   acq_valid,
  input  logic [1:0]             acq_channel,
  input  logic [127:0]           acq_data,

  // read request
  output logic                   rd_req_valid,
  input  logic                   rd_req_ready,
  output logic [27:0]            rd_req_addr,
  output logic [5:0]             rd_req_tag,

  // read data
  input  logic                   rd_rsp_valid,
  output logic                   rd_rsp_ready,
  input  logic [5:0]             rd_rsp_tag,
  input  logic [127:0]           rd_rsp_data,
  input  logic                   clk_core,

  // column output
  output logic                   col_valid,
  input  logic                   col_ready,
  output logic [36:0]            col_data,
  input  logic                   clk_pix,

  // configuration
  input  logic                   clk_cfg,
  input  logic                   cfg_awvalid,
  output logic                   cfg_awready,
  input  logic [7:0]             cfg_awaddr,
  input  logic                   cfg_wvalid,
  output logic                   cfg_wready,
  input  logic [31:0]            cfg_wdata,
  input  logic [3:0]             cfg_wstrb,
  output logic                   cfg_bvalid,
  input  logic                   cfg_bready,
  output logic [1:0]             cfg_bresp,
  input  logic                   cfg_arvalid,
  output logic                   cfg_arready,
  input  logic [7:0]             cfg_araddr,
  output logic                   cfg_rvalid,
  input  logic                   cfg_rready,
  output logic [31:0]            cfg_rdata,
  output logic [1:0]             cfg_rresp,
  output logic                   cfg_irq,

  // resets and test
  input  logic                   rst_core_n,
  input  logic                   rst_cfg_n,
  input  logic                   rst_acq_n,
  input  logic                   rst_pix_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int B = BOUNDARIES_PER_WORD;

  // resets
  logic rst_core_sync_n;
  logic rst_acq_core_n;
  logic rst_pix_core_n;
  logic rst_acq_sync_n;
  logic rst_core_acq_n;
  logic rst_pix_sync_n;
  logic rst_core_pix_n;
  logic rst_cfg_sync_n;
  logic rst_entry_core_n;
  logic rst_output_core_n;
  logic rst_entry_acq_n;
  logic rst_output_pix_n;

  rdd_reset_sync u_reset_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_sync_n)
  );

  rdd_reset_sync u_reset_acq_core (
    .clk(clk_core),
    .rst_in_n(rst_acq_n),
    .test_mode(test_mode),
    .rst_out_n(rst_acq_core_n)
  );

  rdd_reset_sync u_reset_pix_core (
    .clk(clk_core),
    .rst_in_n(rst_pix_n),
    .test_mode(test_mode),
    .rst_out_n(rst_pix_core_n)
  );

  rdd_reset_sync u_reset_acq (
    .clk(clk_acq),
    .rst_in_n(rst_acq_n),
    .test_mode(test_mode),
    .rst_out_n(rst_acq_sync_n)
  );

  rdd_reset_sync u_reset_core_acq (
    .clk(clk_acq),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_acq_n)
  );

  rdd_reset_sync u_reset_pix (
    .clk(clk_pix),
    .rst_in_n(rst_pix_n),
    .test_mode(test_mode),
    .rst_out_n(rst_pix_sync_n)
  );

  rdd_reset_sync u_reset_core_pix (
    .clk(clk_pix),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_pix_n)
  );

  rdd_reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_reset_cfg (
    .clk(clk_cfg),
    .rst_in_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(rst_cfg_sync_n)
  );

  // both sides of each FIFO are cleared by a reset of either of its clocks, combined
  // after the synchronizers so that each raw reset feeds synchronizers only
  assign rst_entry_core_n = rst_core_sync_n & rst_acq_core_n;
  assign rst_output_core_n = rst_core_sync_n & rst_pix_core_n;
  assign rst_entry_acq_n = rst_acq_sync_n & rst_core_acq_n;
  assign rst_output_pix_n = rst_pix_sync_n & rst_core_pix_n;

  // register fields and status
  logic              cfg_run;
  logic              cfg_roll;
  logic [15:0]       roll_width;
  logic [5:0]        raw_base;
  logic              core_running;
  logic [1:0]        cmd_channel;
  logic [47:0]       cmd_start;
  logic [47:0]       cmd_step;
  logic [11:0]       cmd_columns;
  logic              cmd_go_toggle;
  logic              cmd_abort_toggle;
  logic              cfg_in_reset;
  logic              acq_starting;
  logic              rdo_active;
  logic [11:0]       rdo_columns;
  logic              rdo_aborted;
  logic              rdo_refused;
  logic              rdo_done_toggle;
  logic              rdo_refused_toggle;
  logic [3:0][20:0]  pub_words;
  logic [3:0][10:0]  pub_fine;
  logic [3:0][6:0]   pub_l1;
  logic [3:0][2:0]   pub_l2;
  logic [15:0]       roll_overruns;
  logic              roll_overrun_event;
  logic              index_error;
  logic              overrun_clear_toggle;

  // clocks and regional gates
  logic gclk_acq;
  logic gclk_pyramid;
  logic gclk_zoom;
  logic gclk_output;
  logic acq_en;
  logic pyramid_en;
  logic zoom_en;
  logic acq_on;
  logic acq_running_core;
  logic entry_fifo_not_empty;
  logic pyr_busy;
  logic pyr_read_pending;
  logic zoom_active;
  logic zoom_ending;
  logic out_room;
  logic out_pending;
  logic roll_core;

  rdd_clock_control u_clock_control (
    .clk_core(clk_core),
    .clk_acq(clk_acq),
    .rst_n(rst_core_sync_n),
    .test_mode(test_mode),
    .acq_on(acq_on),
    .acq_running_core(acq_running_core),
    .entry_fifo_not_empty(entry_fifo_not_empty),
    .pyr_busy(pyr_busy),
    .pyr_read_pending(pyr_read_pending),
    .zoom_active(zoom_active),
    .zoom_ending(zoom_ending),
    .out_room(out_room),
    .out_pending(out_pending),
    .cfg_roll(cfg_roll),
    .roll_core(roll_core),
    .acq_en(acq_en),
    .pyramid_en(pyramid_en),
    .zoom_en(zoom_en),
    .gclk_acq(gclk_acq),
    .gclk_pyramid(gclk_pyramid),
    .gclk_zoom(gclk_zoom),
    .gclk_output(gclk_output)
  );

  // registers
  rdd_regs #(
    .BOUNDARIES_PER_WORD(B)
  ) u_regs (
    .clk_cfg(clk_cfg),
    .rst_n(rst_cfg_sync_n),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_irq(cfg_irq),
    .core_reset_n(rst_core_sync_n),
    .acq_reset_n(rst_entry_core_n),
    .pix_reset_n(rst_output_core_n),
    .cfg_run(cfg_run),
    .cfg_roll(cfg_roll),
    .roll_width(roll_width),
    .raw_base(raw_base),
    .core_running(core_running),
    .cmd_channel(cmd_channel),
    .cmd_start(cmd_start),
    .cmd_step(cmd_step),
    .cmd_columns(cmd_columns),
    .cmd_go_toggle(cmd_go_toggle),
    .cmd_abort_toggle(cmd_abort_toggle),
    .cfg_in_reset(cfg_in_reset),
    .acq_starting(acq_starting),
    .rdo_active(rdo_active),
    .rdo_columns(rdo_columns),
    .rdo_aborted(rdo_aborted),
    .rdo_refused(rdo_refused),
    .rdo_done_toggle(rdo_done_toggle),
    .rdo_refused_toggle(rdo_refused_toggle),
    .pub_words(pub_words),
    .pub_fine(pub_fine),
    .pub_l1(pub_l1),
    .pub_l2(pub_l2),
    .roll_overruns(roll_overruns),
    .roll_overrun_event(roll_overrun_event),
    .index_error(index_error),
    .overrun_clear_toggle(overrun_clear_toggle)
  );

  // acquisition
  logic             acq_ready;
  logic             entry_write;
  logic [80:0]      entry_write_data;
  logic [3:0][20:0] word_count_gray;

  rdd_acq_reducer u_acq_reducer (
    .clk_acq(clk_acq),
    .clk_reduce(gclk_acq),
    .rst_n(rst_acq_sync_n),
    .acq_valid(acq_valid),
    .acq_channel(acq_channel),
    .acq_data(acq_data),
    .cfg_run(cfg_run),
    .cfg_roll(cfg_roll),
    .roll_width(roll_width),
    .acq_en(acq_en),
    .acq_on(acq_on),
    .acq_ready(acq_ready),
    .entry_valid(entry_write),
    .entry_data(entry_write_data),
    .word_count_gray(word_count_gray)
  );

  logic        entry_ready;
  logic [80:0] entry_data;

  rdd_async_fifo #(
    .DEPTH(8),
    .WIDTH(81),
    .WRITES(1)
  ) u_entry_fifo (
    .wr_clk(clk_acq),
    .wr_store_clk(gclk_acq),
    .wr_rst_n(rst_entry_acq_n),
    .wr_valid(entry_write),
    .wr_data(entry_write_data),
    .wr_free(),
    .wr_pending(),
    .rd_clk(clk_core),
    .rd_rst_n(rst_entry_core_n),
    .rd_valid(entry_fifo_not_empty),
    .rd_ready(entry_ready),
    .rd_data(entry_data)
  );

  // pyramid
  logic        wr_fine_valid;
  logic        wr_fine_hi;
  logic [8:0]  wr_fine_addr;
  logic [1:0]  wr_fine_lane;
  logic [15:0] wr_fine_minmax;
  logic [15:0] wr_fine_mean;
  logic        wr_coarse_valid;
  logic [6:0]  wr_coarse_addr;
  logic [1:0]  wr_coarse_lane;
  logic [15:0] wr_coarse_minmax;
  logic [11:0] wr_coarse_mean;
  logic        roll_valid;
  logic [36:0] roll_data;

  rdd_pyramid_writer u_pyramid_writer (
    .clk_core(clk_core),
    .clk_pyramid(gclk_pyramid),
    .rst_n(rst_entry_core_n),
    .cfg_run(cfg_run),
    .acq_on(acq_on),
    .acq_ready(acq_ready),
    .word_count_gray(word_count_gray),
    .pyramid_en(pyramid_en),
    .acq_running_core(acq_running_core),
    .pyr_busy(pyr_busy),
    .core_running(core_running),
    .entry_valid(entry_fifo_not_empty),
    .entry_ready(entry_ready),
    .entry_data(entry_data),
    .wr_fine_valid(wr_fine_valid),
    .wr_fine_hi(wr_fine_hi),
    .wr_fine_addr(wr_fine_addr),
    .wr_fine_lane(wr_fine_lane),
    .wr_fine_minmax(wr_fine_minmax),
    .wr_fine_mean(wr_fine_mean),
    .wr_coarse_valid(wr_coarse_valid),
    .wr_coarse_addr(wr_coarse_addr),
    .wr_coarse_lane(wr_coarse_lane),
    .wr_coarse_minmax(wr_coarse_minmax),
    .wr_coarse_mean(wr_coarse_mean),
    .roll_valid(roll_valid),
    .roll_data(roll_data),
    .pub_words(pub_words),
    .pub_fine(pub_fine),
    .pub_l1(pub_l1),
    .pub_l2(pub_l2),
    .index_error(index_error)
  );

  logic        pyr_rd_valid;
  logic        pyr_rd_ready;
  logic [1:0]  pyr_rd_level;
  logic [1:0]  pyr_rd_channel;
  logic [9:0]  pyr_rd_index;
  logic        pyr_rsp_valid;
  logic [7:0]  pyr_rsp_min;
  logic [7:0]  pyr_rsp_max;
  logic [15:0] pyr_rsp_mean;

  rdd_pyramid_bank u_pyramid_bank (
    .clk_core(clk_core),
    .clk_pyramid(gclk_pyramid),
    .rst_n(rst_core_sync_n),
    .pyramid_en(pyramid_en),
    .wr_fine_valid(wr_fine_valid),
    .wr_fine_hi(wr_fine_hi),
    .wr_fine_addr(wr_fine_addr),
    .wr_fine_lane(wr_fine_lane),
    .wr_fine_minmax(wr_fine_minmax),
    .wr_fine_mean(wr_fine_mean),
    .wr_coarse_valid(wr_coarse_valid),
    .wr_coarse_addr(wr_coarse_addr),
    .wr_coarse_lane(wr_coarse_lane),
    .wr_coarse_minmax(wr_coarse_minmax),
    .wr_coarse_mean(wr_coarse_mean),
    .pyr_rd_valid(pyr_rd_valid),
    .pyr_rd_ready(pyr_rd_ready),
    .pyr_rd_level(pyr_rd_level),
    .pyr_rd_channel(pyr_rd_channel),
    .pyr_rd_index(pyr_rd_index),
    .read_pending(pyr_read_pending),
    .pyr_rsp_valid(pyr_rsp_valid),
    .pyr_rsp_min(pyr_rsp_min),
    .pyr_rsp_max(pyr_rsp_max),
    .pyr_rsp_mean(pyr_rsp_mean)
  );

  // readout
  localparam int COUNT_BITS = $clog2(B + 1);

  logic                  rdo_start;
  logic                  rdo_run;
  logic [1:0]            snap_channel;
  logic [39:0]           snap_start;
  logic [39:0]           snap_step;
  logic [11:0]           snap_columns;
  logic [20:0]           snap_words;
  logic [10:0]           snap_fine;
  logic [6:0]            snap_level1;
  logic [2:0]            snap_level2;
  logic [5:0]            snap_raw_base;
  logic [32:0]           recip_narrow;
  logic [32:0]           recip_wide;
  logic [16:0]           recip_small_narrow;
  logic [16:0]           recip_small_wide;
  logic                  map_ready;
  logic                  map_empty;
  logic                  rd_req_fire;
  logic                  rd_rsp_fire;
  logic                  pyr_inflight;
  logic [B-1:0]          rec_valid;
  logic                  rec_ready;
  logic                  rec_final;
  logic                  item_valid;
  logic                  item_pyramid;
  logic [1:0]            item_level;
  logic                  item_new_word;
  logic [3:0]            item_first;
  logic [3:0]            item_last;
  logic [COUNT_BITS-1:0] item_count;
  logic [B-1:0][3:0]     item_end;
  logic [B-1:0]          item_wide;
  logic                  item_final;
  logic                  item_take;
  logic                  entry_valid;
  logic [7:0]            entry_min;
  logic [7:0]            entry_max;
  logic [15:0]           entry_mean;
  logic                  entry_take;
  logic                  word_take;
  logic                  word_valid;
  logic [127:0]          word_data;
  logic [B-1:0][36:0]    rec_data;

  rdd_readout_control #(
    .BOUNDARIES_PER_WORD(B)
  ) u_readout_control (
    .clk_core(clk_core),
    .clk_zoom(gclk_zoom),
    .rst_n(rst_core_sync_n),
    .acq_reset_n(rst_entry_core_n),
    .pix_reset_n(rst_output_core_n),
    .zoom_en(zoom_en),
    .cmd_channel(cmd_channel),
    .cmd_start(cmd_start),
    .cmd_step(cmd_step),
    .cmd_columns(cmd_columns),
    .cmd_go_toggle(cmd_go_toggle),
    .cmd_abort_toggle(cmd_abort_toggle),
    .cfg_roll(cfg_roll),
    .cfg_in_reset(cfg_in_reset),
    .acq_starting(acq_starting),
    .raw_base(raw_base),
    .pub_words(pub_words),
    .pub_fine(pub_fine),
    .pub_l1(pub_l1),
    .pub_l2(pub_l2),
    .rdo_active(rdo_active),
    .rdo_columns(rdo_columns),
    .rdo_aborted(rdo_aborted),
    .rdo_refused(rdo_refused),
    .rdo_done_toggle(rdo_done_toggle),
    .rdo_refused_toggle(rdo_refused_toggle),
    .zoom_active(zoom_active),
    .zoom_ending(zoom_ending),
    .rdo_start(rdo_start),
    .rdo_run(rdo_run),
    .snap_channel(snap_channel),
    .snap_start(snap_start),
    .snap_step(snap_step),
    .snap_columns(snap_columns),
    .snap_words(snap_words),
    .snap_fine(snap_fine),
    .snap_level1(snap_level1),
    .snap_level2(snap_level2),
    .snap_raw_base(snap_raw_base),
    .recip_narrow(recip_narrow),
    .recip_wide(recip_wide),
    .recip_small_narrow(recip_small_narrow),
    .recip_small_wide(recip_small_wide),
    .map_ready(map_ready),
    .map_empty(map_empty),
    .rd_req_valid(rd_req_valid),
    .rd_req_fire(rd_req_fire),
    .rd_rsp_fire(rd_rsp_fire),
    .pyr_inflight(pyr_inflight),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_final(rec_final)
  );

  rdd_zoom_mapper #(
    .BOUNDARIES_PER_WORD(B)
  ) u_zoom_mapper (
    .clk_core(clk_core),
    .clk_zoom(gclk_zoom),
    .rst_n(rst_core_sync_n),
    .zoom_en(zoom_en),
    .rdo_start(rdo_start),
    .rdo_run(rdo_run),
    .snap_channel(snap_channel),
    .snap_start(snap_start),
    .snap_step(snap_step),
    .snap_columns(snap_columns),
    .snap_words(snap_words),
    .snap_fine(snap_fine),
    .snap_level1(snap_level1),
    .snap_level2(snap_level2),
    .snap_raw_base(snap_raw_base),
    .rd_req_valid(rd_req_valid),
    .rd_req_ready(rd_req_ready),
    .rd_req_addr(rd_req_addr),
    .rd_req_tag(rd_req_tag),
    .pyr_rd_valid(pyr_rd_valid),
    .pyr_rd_ready(pyr_rd_ready),
    .pyr_rd_level(pyr_rd_level),
    .pyr_rd_channel(pyr_rd_channel),
    .pyr_rd_index(pyr_rd_index),
    .pyr_rsp_valid(pyr_rsp_valid),
    .pyr_rsp_min(pyr_rsp_min),
    .pyr_rsp_max(pyr_rsp_max),
    .pyr_rsp_mean(pyr_rsp_mean),
    .item_valid(item_valid),
    .item_pyramid(item_pyramid),
    .item_level(item_level),
    .item_new_word(item_new_word),
    .item_first(item_first),
    .item_last(item_last),
    .item_count(item_count),
    .item_end(item_end),
    .item_wide(item_wide),
    .item_final(item_final),
    .item_take(item_take),
    .entry_valid(entry_valid),
    .entry_min(entry_min),
    .entry_max(entry_max),
    .entry_mean(entry_mean),
    .entry_take(entry_take),
    .word_take(word_take),
    .map_ready(map_ready),
    .map_empty(map_empty),
    .rd_req_fire(rd_req_fire),
    .pyr_inflight(pyr_inflight)
  );

  rdd_reorder_buffer u_reorder_buffer (
    .clk_core(clk_core),
    .clk_zoom(gclk_zoom),
    .rst_n(rst_core_sync_n),
    .zoom_en(zoom_en),
    .rdo_start(rdo_start),
    .rdo_run(rdo_run),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_ready(rd_rsp_ready),
    .rd_rsp_tag(rd_rsp_tag),
    .rd_rsp_data(rd_rsp_data),
    .rd_rsp_fire(rd_rsp_fire),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_take(word_take)
  );

  rdd_column_reducer #(
    .BOUNDARIES_PER_WORD(B)
  ) u_column_reducer (
    .clk_zoom(gclk_zoom),
    .rst_n(rst_core_sync_n),
    .zoom_en(zoom_en),
    .rdo_start(rdo_start),
    .rdo_run(rdo_run),
    .snap_channel(snap_channel),
    .recip_narrow(recip_narrow),
    .recip_wide(recip_wide),
    .recip_small_narrow(recip_small_narrow),
    .recip_small_wide(recip_small_wide),
    .item_valid(item_valid),
    .item_pyramid(item_pyramid),
    .item_level(item_level),
    .item_new_word(item_new_word),
    .item_first(item_first),
    .item_last(item_last),
    .item_count(item_count),
    .item_end(item_end),
    .item_wide(item_wide),
    .item_final(item_final),
    .item_take(item_take),
    .entry_valid(entry_valid),
    .entry_min(entry_min),
    .entry_max(entry_max),
    .entry_mean(entry_mean),
    .entry_take(entry_take),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_take(word_take),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_final(rec_final),
    .rec_ready(rec_ready)
  );

  // output
  rdd_output #(
    .BOUNDARIES_PER_WORD(B)
  ) u_output (
    .clk_core(clk_core),
    .clk_output(gclk_output),
    .clk_pix(clk_pix),
    .rst_n(rst_core_sync_n),
    .rst_fifo_core_n(rst_output_core_n),
    .rst_fifo_pix_n(rst_output_pix_n),
    .rst_pix_n(rst_pix_sync_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .out_room(out_room),
    .out_pending(out_pending),
    .roll_core(roll_core),
    .roll_valid(roll_valid),
    .roll_data(roll_data),
    .overrun_clear_toggle(overrun_clear_toggle),
    .cfg_in_reset(cfg_in_reset),
    .roll_overruns(roll_overruns),
    .roll_overrun_event(roll_overrun_event),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_data(col_data)
  );

  // scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
