module rdd_readout_control #(
  parameter int BOUNDARIES_PER_WORD = 4
) (
  input  logic                                 clk_core,
  input  logic                                 clk_zoom,
  input  logic                                 rst_n,
  input  logic                                 acq_reset_n,
  input  logic                                 pix_reset_n,
  input  logic                                 zoom_en,

  input  logic [1:0]                           cmd_channel,
  input  logic [47:0]                          cmd_start,
  input  logic [47:0]                          cmd_step,
  input  logic [11:0]                          cmd_columns,
  input  logic                                 cmd_go_toggle,
  input  logic                                 cmd_abort_toggle,
  input  logic                                 cfg_roll,
  input  logic                                 cfg_in_reset,
  input  logic                                 acq_starting,
  input  logic [5:0]                           raw_base,
  input  logic [3:0][20:0]                     pub_words,
  input  logic [3:0][10:0]                     pub_fine,
  input  logic [3:0][6:0]                      pub_l1,
  input  logic [3:0][2:0]                      pub_l2,

  output logic                                 rdo_active,
  output logic [11:0]                          rdo_columns,
  output logic                                 rdo_aborted,
  output logic                                 rdo_refused,
  output logic                                 rdo_done_toggle,
  output logic                                 rdo_refused_toggle,
  output logic                                 zoom_active,
  output logic                                 zoom_ending,

  output logic                                 rdo_start,
  output logic                                 rdo_run,
  output logic [1:0]                           snap_channel,
  output logic [39:0]                          snap_start,
  output logic [39:0]                          snap_step,
  output logic [11:0]                          snap_columns,
  output logic [20:0]                          snap_words,
  output logic [10:0]                          snap_fine,
  output logic [6:0]                           snap_level1,
  output logic [2:0]                           snap_level2,
  output logic [5:0]                           snap_raw_base,
  output logic [32:0]                          recip_narrow,
  output logic [32:0]                          recip_wide,
  output logic [16:0]                          recip_small_narrow,
  output logic [16:0]                          recip_small_wide,

  input  logic                                 map_ready,
  input  logic                                 map_empty,
  input  logic                                 rd_req_valid,
  input  logic                                 rd_req_fire,
  input  logic                                 rd_rsp_fire,
  input  logic                                 pyr_inflight,
  input  logic [BOUNDARIES_PER_WORD-1:0]       rec_valid,
  input  logic                                 rec_ready,
  input  logic                                 rec_final
);

  localparam int B = BOUNDARIES_PER_WORD;

  typedef enum logic [1:0] {
    IDLE,
    STARTING,
    RUNNING,
    ENDING
  } state_t;

  state_t      state_q;
  logic        primed_q;
  logic        go_seen_q;
  logic        abort_seen_q;
  logic        aborting_q;
  logic [6:0]  outstanding_q;
  logic        snapshot_load_q;
  logic        divide_start_q;

  // command checks
  logic go;
  logic abort;
  logic refuse;
  logic recip_ready;

  // the clk_cfg toggles outlive a clk_core reset, so their first value after it is taken, not obeyed
  assign go = primed_q && (cmd_go_toggle != go_seen_q) && !cfg_in_reset;
  assign abort = (primed_q && (cmd_abort_toggle != abort_seen_q)) || cfg_in_reset || !acq_reset_n || !pix_reset_n;
  assign refuse = cfg_roll || acq_starting || (state_q != IDLE) || !acq_reset_n || !pix_reset_n
                  || (cmd_columns == 12'd0) || (cmd_columns > 12'd2048)
                  || (cmd_step[47:16] == 32'd0) || (cmd_step[47:40] != 8'd0)
                  || (cmd_start[47:40] != 8'd0);

  // records written and the normal end
  logic       last_written;

  assign last_written = (|rec_valid) && rec_ready && rec_final;

  // the hub answers every request, so the readout may only stop once nothing is in flight
  logic quiet;

  assign quiet = (outstanding_q == 7'd0) && !rd_req_valid && !pyr_inflight;

  state_t state_next;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (go && !refuse) begin
          state_next = STARTING;
        end
      end
      STARTING: begin
        if (abort) begin
          state_next = ENDING;
        end else if (recip_ready && map_ready && !rdo_start) begin
          state_next = RUNNING;
        end
      end
      RUNNING: begin
        if (abort || last_written || map_empty) begin
          state_next = ENDING;
        end
      end
      ENDING: begin
        if (quiet) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      primed_q <= 1'b0;
      go_seen_q <= 1'b0;
      abort_seen_q <= 1'b0;
      aborting_q <= 1'b0;
      outstanding_q <= '0;
      zoom_active <= 1'b0;
      zoom_ending <= 1'b0;
      rdo_start <= 1'b0;
      snapshot_load_q <= 1'b0;
      divide_start_q <= 1'b0;
      rdo_run <= 1'b0;
      rdo_aborted <= 1'b0;
      rdo_refused <= 1'b0;
      rdo_done_toggle <= 1'b0;
      rdo_refused_toggle <= 1'b0;
    end else begin
      state_q <= state_next;
      primed_q <= 1'b1;
      go_seen_q <= cmd_go_toggle;
      abort_seen_q <= cmd_abort_toggle;
      outstanding_q <= outstanding_q + 7'(rd_req_fire) - 7'(rd_rsp_fire);

      // the zoom gate runs regardless of output room while starting and ending
      zoom_active <= (state_next != IDLE);
      zoom_ending <= (state_next == STARTING) || (state_next == ENDING);
      rdo_run <= (state_next == RUNNING);

      // held until the zoom region has taken it
      if ((state_q == IDLE) && (state_next == STARTING)) begin
        rdo_start <= 1'b1;
      end else if (zoom_en) begin
        rdo_start <= 1'b0;
      end

      // The zoom gate always opens in the cycle after acceptance, so single-cycle copies of the
      // start load the snapshot and, a cycle later, start the dividers from it. They keep the
      // snapshot and divider loads off the start net that every zoom module uses.
      snapshot_load_q <= (state_q == IDLE) && (state_next == STARTING);
      divide_start_q <= snapshot_load_q;

      if (go && refuse) begin
        rdo_refused <= 1'b1;
        rdo_refused_toggle <= !rdo_refused_toggle;
      end

      if ((state_q == IDLE) && (state_next == STARTING)) begin
        rdo_refused <= 1'b0;
        rdo_aborted <= 1'b0;
        aborting_q <= 1'b0;
      end

      if ((state_q == STARTING) && abort) begin
        aborting_q <= 1'b1;
      end

      if ((state_q == RUNNING) && abort && !last_written && !map_empty) begin
        aborting_q <= 1'b1;
      end

      if ((state_q == ENDING) && quiet) begin
        rdo_aborted <= aborting_q;
        rdo_done_toggle <= !rdo_done_toggle;
      end
    end
  end

  // records are written only while the zoom region runs, so they are counted behind its gate
  // record lanes fill from 0 up, so the highest valid lane selects a count added in advance
  logic [B:1][11:0] columns_plus;

  always_comb begin
    for (int count = 1; count <= B; count++) begin
      columns_plus[count] = rdo_columns + 12'(count);
    end
  end

  always_ff @(posedge clk_zoom or negedge rst_n) begin
    if (!rst_n) begin
      rdo_columns <= '0;
    end else if (rdo_start) begin
      rdo_columns <= '0;
    end else if (rec_ready) begin
      for (int lane = 0; lane < B; lane++) begin
        if (rec_valid[lane]) begin
          rdo_columns <= columns_plus[lane+1];
        end
      end
    end
  end

  // snapshot, taken by the first zoom edge after acceptance
  always_ff @(posedge clk_zoom or negedge rst_n) begin
    if (!rst_n) begin
      snap_channel <= '0;
      snap_start <= '0;
      snap_step <= '0;
      snap_columns <= '0;
      snap_words <= '0;
      snap_fine <= '0;
      snap_level1 <= '0;
      snap_level2 <= '0;
      snap_raw_base <= '0;
    end else if (snapshot_load_q) begin
      snap_channel <= cmd_channel;
      snap_start <= cmd_start[39:0];
      snap_step <= cmd_step[39:0];
      snap_columns <= cmd_columns;
      snap_words <= pub_words[cmd_channel];
      snap_fine <= pub_fine[cmd_channel];
      snap_level1 <= pub_l1[cmd_channel];
      snap_level2 <= pub_l2[cmd_channel];
      snap_raw_base <= raw_base;
    end
  end

  // reciprocals of the two column widths
  logic [24:0] width_narrow;
  logic [24:0] width_wide;
  logic        narrow_ready;
  logic        wide_ready;

  assign width_narrow = {1'b0, snap_step[39:16]};
  assign width_wide = width_narrow + 25'd1;

  rdd_reciprocal u_recip_narrow (
    .clk(clk_zoom),
    .rst_n(rst_n),
    .start(divide_start_q),
    .divisor(width_narrow),
    .reciprocal(recip_narrow),
    .reciprocal_small(recip_small_narrow),
    .ready(narrow_ready)
  );

  rdd_reciprocal u_recip_wide (
    .clk(clk_zoom),
    .rst_n(rst_n),
    .start(divide_start_q),
    .divisor(width_wide),
    .reciprocal(recip_wide),
    .reciprocal_small(recip_small_wide),
    .ready(wide_ready)
  );

  // the dividers still show the last readout's result in the cycle before they start
  assign recip_ready = narrow_ready && wide_ready && !divide_start_q;
  assign rdo_active = zoom_active;

endmodule
