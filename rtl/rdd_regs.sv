module rdd_regs #(
  parameter int BOUNDARIES_PER_WORD = 4
) (
  input  logic              clk_cfg,
  input  logic              rst_n,

  input  logic              cfg_awvalid,
  output logic              cfg_awready,
  input  logic [7:0]        cfg_awaddr,
  input  logic              cfg_wvalid,
  output logic              cfg_wready,
  input  logic [31:0]       cfg_wdata,
  input  logic [3:0]        cfg_wstrb,
  output logic              cfg_bvalid,
  input  logic              cfg_bready,
  output logic [1:0]        cfg_bresp,
  input  logic              cfg_arvalid,
  output logic              cfg_arready,
  input  logic [7:0]        cfg_araddr,
  output logic              cfg_rvalid,
  input  logic              cfg_rready,
  output logic [31:0]       cfg_rdata,
  output logic [1:0]        cfg_rresp,
  output logic              cfg_irq,

  input  logic              core_reset_n,
  input  logic              acq_reset_n,
  input  logic              pix_reset_n,

  output logic              cfg_run,
  output logic              cfg_roll,
  output logic [15:0]       roll_width,
  output logic [5:0]        raw_base,
  input  logic              core_running,

  output logic [1:0]        cmd_channel,
  output logic [47:0]       cmd_start,
  output logic [47:0]       cmd_step,
  output logic [11:0]       cmd_columns,
  output logic              cmd_go_toggle,
  output logic              cmd_abort_toggle,
  output logic              cfg_in_reset,
  output logic              acq_starting,

  input  logic              rdo_active,
  input  logic [11:0]       rdo_columns,
  input  logic              rdo_aborted,
  input  logic              rdo_refused,
  input  logic              rdo_done_toggle,
  input  logic              rdo_refused_toggle,

  input  logic [3:0][20:0]  pub_words,
  input  logic [3:0][10:0]  pub_fine,
  input  logic [3:0][6:0]   pub_l1,
  input  logic [3:0][2:0]   pub_l2,
  input  logic [15:0]       roll_overruns,
  input  logic              roll_overrun_event,
  input  logic              index_error,
  output logic              overrun_clear_toggle
);

  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] EVENTS = 6'h02;
  localparam logic [5:0] IRQ_ENABLE = 6'h03;
  localparam logic [5:0] ROLL_WIDTH = 6'h04;
  localparam logic [5:0] RAW_BASE = 6'h05;
  localparam logic [5:0] CMD_CHANNEL = 6'h06;
  localparam logic [5:0] CMD_COLUMNS = 6'h07;
  localparam logic [5:0] CMD_START_FRAC = 6'h08;
  localparam logic [5:0] CMD_START_INT = 6'h09;
  localparam logic [5:0] CMD_STEP_FRAC = 6'h0a;
  localparam logic [5:0] CMD_STEP_INT = 6'h0b;
  localparam logic [5:0] CMD_GO = 6'h0c;
  localparam logic [5:0] READOUT_STATUS = 6'h0d;
  localparam logic [5:0] ROLL_OVERRUNS = 6'h0e;
  localparam logic [5:0] WORD_COUNT = 6'h10;
  localparam logic [5:0] BLOCK_COUNT = 6'h14;
  localparam logic [5:0] ID = 6'h18;

  localparam int RUNNING_BIT = 0;
  localparam int READOUT_DONE = 0;
  localparam int CMD_REFUSED = 1;
  localparam int ROLL_OVERRUN = 2;
  localparam int RESET_ENDED = 3;
  localparam int INDEX_ERROR = 4;
  localparam int RECORD_FULL = 5;

  // resets of the other domains
  logic core_alive;
  logic acq_alive;
  logic pix_alive;

  rdd_sync #(
    .WIDTH(3)
  ) u_reset_sync (
    .clk(clk_cfg),
    .rst_n(rst_n),
    .d({pix_reset_n, acq_reset_n, core_reset_n}),
    .q({pix_alive, acq_alive, core_alive})
  );

  // write channel
  logic       aw_held_q;
  logic [5:0] write_reg;
  logic       w_held_q;
  logic [31:0] w_data_q;
  logic [3:0] w_strb_q;
  logic       aw_take;
  logic       w_take;
  logic       write_fire;
  logic       aw_held_next;
  logic       w_held_next;

  assign aw_take = cfg_awvalid && cfg_awready;
  assign w_take = cfg_wvalid && cfg_wready;
  assign write_fire = aw_held_q && w_held_q && (!cfg_bvalid || cfg_bready);
  assign aw_held_next = aw_take || (aw_held_q && !write_fire);
  assign w_held_next = w_take || (w_held_q && !write_fire);

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      aw_held_q <= 1'b0;
      write_reg <= '0;
      w_held_q <= 1'b0;
      w_data_q <= '0;
      w_strb_q <= '0;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_bvalid <= 1'b0;
    end else begin
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      if (aw_take) begin
        write_reg <= cfg_awaddr[7:2];
      end
      if (w_take) begin
        w_data_q <= cfg_wdata;
        w_strb_q <= cfg_wstrb;
      end
      cfg_awready <= !aw_held_next;
      cfg_wready <= !w_held_next;
      cfg_bvalid <= write_fire || (cfg_bvalid && !cfg_bready);
    end
  end

  assign cfg_bresp = 2'b00;

  logic [31:0] write_mask;

  assign write_mask = {{8{w_strb_q[3]}}, {8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};

  // read channel
  logic       ar_held_q;
  logic [5:0] read_reg;
  logic       ar_take;
  logic       read_fire;
  logic       ar_held_next;
  logic [31:0] read_value;

  assign ar_take = cfg_arvalid && cfg_arready;
  assign read_fire = ar_held_q && (!cfg_rvalid || cfg_rready);
  assign ar_held_next = ar_take || (ar_held_q && !read_fire);

  // registers
  logic        run_q;
  logic        roll_q;
  logic [5:0]  events_q;
  logic [5:0]  irq_enable_q;
  logic [15:0] roll_width_q;
  logic [5:0]  raw_base_q;
  logic [1:0]  cmd_channel_q;
  logic [11:0] cmd_columns_q;
  logic [15:0] start_frac_q;
  logic [31:0] start_int_q;
  logic [15:0] step_frac_q;
  logic [31:0] step_int_q;
  logic        go_toggle_q;
  logic        abort_toggle_q;
  logic        clear_toggle_q;
  logic        starting_q;

  // observed inputs, tracked from the first cycle after reset
  logic [3:0]  settle_q;
  logic        settled;
  logic        core_alive_q;
  logic        acq_alive_q;
  logic        pix_alive_q;
  logic [3:0]  done_seen_q;
  logic [3:0]  refused_seen_q;
  logic [3:0]  full_seen_q;

  logic        running;
  logic        core_reset_seen;
  logic        acq_reset_seen;
  logic        pix_reset_seen;
  logic [3:0]  record_full;
  logic [5:0]  event_set;

  logic        write_ctrl;
  logic        run_next;
  logic        roll_next;
  logic [31:0] write_old;
  logic [31:0] write_value;

  assign running = run_q && core_running;
  assign settled = settle_q[3];
  assign core_reset_seen = core_alive_q && !core_alive;
  assign acq_reset_seen = acq_alive_q && !acq_alive;
  assign pix_reset_seen = pix_alive_q && !pix_alive;

  assign record_full = {pub_words[3][20], pub_words[2][20], pub_words[1][20], pub_words[0][20]};

  // the readout toggles are compared four stages late, after the synchronized clk_core
  // reset has had time to mask the change that the reset itself makes
  always_comb begin
    event_set = '0;
    if (settled) begin
      event_set[READOUT_DONE] = (done_seen_q[3] != done_seen_q[2]) && core_alive && core_alive_q;
      event_set[CMD_REFUSED] = (refused_seen_q[3] != refused_seen_q[2]) && core_alive && core_alive_q;
      event_set[RESET_ENDED] = run_q && (core_reset_seen || acq_reset_seen);
      event_set[RECORD_FULL] = |(record_full & ~full_seen_q);
    end
    event_set[ROLL_OVERRUN] = roll_overrun_event;
    event_set[INDEX_ERROR] = index_error;
  end

  assign write_ctrl = write_fire && (write_reg == CTRL);

  // byte strobes merge the written bytes into the old value
  always_comb begin
    write_old = '0;
    case (write_reg)
      CTRL: write_old[1:0] = {roll_q, run_q};
      IRQ_ENABLE: write_old[5:0] = irq_enable_q;
      ROLL_WIDTH: write_old[15:0] = roll_width_q;
      RAW_BASE: write_old[27:22] = raw_base_q;
      CMD_CHANNEL: write_old[1:0] = cmd_channel_q;
      CMD_COLUMNS: write_old[11:0] = cmd_columns_q;
      CMD_START_FRAC: write_old[15:0] = start_frac_q;
      CMD_START_INT: write_old = start_int_q;
      CMD_STEP_FRAC: write_old[15:0] = step_frac_q;
      CMD_STEP_INT: write_old = step_int_q;
      default: write_old = '0;
    endcase
  end

  assign write_value = (write_old & ~write_mask) | (w_data_q & write_mask);

  // a reset of clk_core or clk_acq ends the record
  always_comb begin
    run_next = write_ctrl ? write_value[0] : run_q;
    roll_next = write_ctrl ? write_value[1] : roll_q;
    if (!core_alive || !acq_alive) begin
      run_next = 1'b0;
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      roll_q <= 1'b0;
      events_q <= '0;
      irq_enable_q <= '0;
      roll_width_q <= 16'd2;
      raw_base_q <= '0;
      cmd_channel_q <= '0;
      cmd_columns_q <= '0;
      start_frac_q <= '0;
      start_int_q <= '0;
      step_frac_q <= '0;
      step_int_q <= 32'd1;
      go_toggle_q <= 1'b0;
      abort_toggle_q <= 1'b0;
      clear_toggle_q <= 1'b0;
      starting_q <= 1'b0;
      cfg_irq <= 1'b0;
    end else begin
      run_q <= run_next;
      roll_q <= roll_next;
      starting_q <= run_next && !core_running;

      if ((run_next != run_q) || (roll_next && !roll_q) || acq_reset_seen || pix_reset_seen
          || (write_fire && (write_reg == CMD_GO) && w_strb_q[0] && w_data_q[1])) begin
        abort_toggle_q <= !abort_toggle_q;
      end
      if (write_fire && (write_reg == CMD_GO) && w_strb_q[0] && w_data_q[0]) begin
        go_toggle_q <= !go_toggle_q;
      end
      if (write_fire && (write_reg == ROLL_OVERRUNS)) begin
        clear_toggle_q <= !clear_toggle_q;
      end

      if (write_fire && (write_reg == EVENTS)) begin
        events_q <= (events_q & ~(w_data_q[5:0] & write_mask[5:0])) | event_set;
      end else begin
        events_q <= events_q | event_set;
      end

      if (write_fire) begin
        case (write_reg)
          IRQ_ENABLE: irq_enable_q <= write_value[5:0];
          ROLL_WIDTH: begin
            // clk_acq takes the width without a synchronizer, so it may change only while stopped
            if (!run_q) begin
              roll_width_q <= (write_value[15:1] == 15'd0) ? 16'd2 : write_value[15:0];
            end
          end
          RAW_BASE: raw_base_q <= write_value[27:22];
          CMD_CHANNEL: cmd_channel_q <= write_value[1:0];
          CMD_COLUMNS: cmd_columns_q <= write_value[11:0];
          CMD_START_FRAC: start_frac_q <= write_value[15:0];
          CMD_START_INT: start_int_q <= write_value;
          CMD_STEP_FRAC: step_frac_q <= write_value[15:0];
          CMD_STEP_INT: step_int_q <= write_value;
          default: begin
          end
        endcase
      end

      cfg_irq <= |(events_q & irq_enable_q);
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
      core_alive_q <= 1'b0;
      acq_alive_q <= 1'b0;
      pix_alive_q <= 1'b0;
      done_seen_q <= '0;
      refused_seen_q <= '0;
      full_seen_q <= '0;
    end else begin
      settle_q <= {settle_q[2:0], 1'b1};
      core_alive_q <= core_alive;
      acq_alive_q <= acq_alive;
      pix_alive_q <= pix_alive;
      done_seen_q <= {done_seen_q[2:0], rdo_done_toggle};
      refused_seen_q <= {refused_seen_q[2:0], rdo_refused_toggle};
      full_seen_q <= record_full;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (read_reg)
      CTRL: read_value[1:0] = {roll_q, run_q};
      STATUS: begin
        read_value[RUNNING_BIT] = running;
        read_value[1] = run_q && !core_running;
        read_value[2] = rdo_active;
        read_value[3] = roll_q && running;
        read_value[7:4] = record_full;
      end
      EVENTS: read_value[5:0] = events_q;
      IRQ_ENABLE: read_value[5:0] = irq_enable_q;
      ROLL_WIDTH: read_value[15:0] = roll_width_q;
      RAW_BASE: read_value[27:22] = raw_base_q;
      CMD_CHANNEL: read_value[1:0] = cmd_channel_q;
      CMD_COLUMNS: read_value[11:0] = cmd_columns_q;
      CMD_START_FRAC: read_value[15:0] = start_frac_q;
      CMD_START_INT: read_value = start_int_q;
      CMD_STEP_FRAC: read_value[15:0] = step_frac_q;
      CMD_STEP_INT: read_value = step_int_q;
      READOUT_STATUS: read_value = {13'd0, rdo_refused, rdo_aborted, rdo_active, 4'd0, rdo_columns};
      ROLL_OVERRUNS: read_value[15:0] = roll_overruns;
      WORD_COUNT, WORD_COUNT + 6'd1, WORD_COUNT + 6'd2, WORD_COUNT + 6'd3: begin
        read_value[20:0] = pub_words[read_reg[1:0]];
      end
      BLOCK_COUNT, BLOCK_COUNT + 6'd1, BLOCK_COUNT + 6'd2, BLOCK_COUNT + 6'd3: begin
        read_value[10:0] = pub_fine[read_reg[1:0]];
        read_value[22:16] = pub_l1[read_reg[1:0]];
        read_value[26:24] = pub_l2[read_reg[1:0]];
      end
      ID: read_value = {16'h5244, 12'd0, 4'(BOUNDARIES_PER_WORD)};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      ar_held_q <= 1'b0;
      read_reg <= '0;
      cfg_arready <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      ar_held_q <= ar_held_next;
      if (ar_take) begin
        read_reg <= cfg_araddr[7:2];
      end
      cfg_arready <= !ar_held_next;
      cfg_rvalid <= read_fire || (cfg_rvalid && !cfg_rready);
      if (read_fire) begin
        cfg_rdata <= read_value;
      end
    end
  end

  assign cfg_rresp = 2'b00;

  // outputs
  assign cfg_run = run_q;
  assign cfg_roll = roll_q;
  assign roll_width = roll_width_q;
  assign raw_base = raw_base_q;
  assign cmd_channel = cmd_channel_q;
  assign cmd_columns = cmd_columns_q;
  assign cmd_start = {start_int_q, start_frac_q};
  assign cmd_step = {step_int_q, step_frac_q};
  assign cmd_go_toggle = go_toggle_q;
  assign cmd_abort_toggle = abort_toggle_q;
  assign overrun_clear_toggle = clear_toggle_q;
  assign acq_starting = starting_q;
  assign cfg_in_reset = !rst_n;

endmodule
