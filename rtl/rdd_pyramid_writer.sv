module rdd_pyramid_writer (
  input  logic              clk_core,
  input  logic              clk_pyramid,
  input  logic              rst_n,

  input  logic              cfg_run,
  input  logic              acq_on,
  input  logic              acq_ready,
  input  logic [3:0][20:0]  word_count_gray,

  input  logic              pyramid_en,
  output logic              acq_running_core,
  output logic              pyr_busy,
  output logic              core_running,

  input  logic              entry_valid,
  output logic              entry_ready,
  input  logic [80:0]       entry_data,

  output logic              wr_fine_valid,
  output logic              wr_fine_hi,
  output logic [8:0]        wr_fine_addr,
  output logic [1:0]        wr_fine_lane,
  output logic [15:0]       wr_fine_minmax,
  output logic [15:0]       wr_fine_mean,
  output logic              wr_coarse_valid,
  output logic [6:0]        wr_coarse_addr,
  output logic [1:0]        wr_coarse_lane,
  output logic [15:0]       wr_coarse_minmax,
  output logic [11:0]       wr_coarse_mean,

  output logic              roll_valid,
  output logic [36:0]       roll_data,

  output logic [3:0][20:0]  pub_words,
  output logic [3:0][10:0]  pub_fine,
  output logic [3:0][6:0]   pub_l1,
  output logic [3:0][2:0]   pub_l2,
  output logic              index_error
);

  typedef enum logic [2:0] {
    EMPTY,
    CLEAR,
    WAIT_DROP,
    WAIT_READY,
    RUNNING,
    STOPPED
  } record_state_t;

  // acquisition flags from clk_acq
  logic acq_on_sync;
  logic acq_ready_sync;

  rdd_sync #(
    .WIDTH(2)
  ) u_acq_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .d({acq_ready, acq_on}),
    .q({acq_ready_sync, acq_on_sync})
  );

  // record state, ungated
  record_state_t state_q;
  record_state_t state_next;
  logic          run_q;
  logic [1:0]    linger_q;
  logic          active;

  always_comb begin
    state_next = state_q;
    if (cfg_run && !run_q) begin
      state_next = CLEAR;
    end else begin
      case (state_q)
        CLEAR: begin
          if (cfg_run) begin
            state_next = WAIT_DROP;
          end else begin
            state_next = EMPTY;
          end
        end
        WAIT_DROP: begin
          if (!cfg_run) begin
            state_next = EMPTY;
          end else if (!acq_ready_sync) begin
            state_next = WAIT_READY;
          end
        end
        WAIT_READY: begin
          if (!cfg_run) begin
            state_next = EMPTY;
          end else if (acq_ready_sync) begin
            state_next = RUNNING;
          end
        end
        RUNNING: begin
          if (!cfg_run) begin
            state_next = STOPPED;
          end
        end
        default: begin
          state_next = state_q;
        end
      endcase
    end
  end

  assign active = (state_next != EMPTY) && (state_next != STOPPED);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= EMPTY;
      run_q <= 1'b0;
      linger_q <= '0;
      acq_running_core <= 1'b0;
      core_running <= 1'b0;
    end else begin
      state_q <= state_next;
      run_q <= cfg_run;
      linger_q <= acq_on_sync ? 2'd3 : linger_q - 2'(linger_q != 0);
      acq_running_core <= active || acq_on_sync || (linger_q != 0);
      core_running <= state_next == RUNNING;
    end
  end

  logic clear;
  logic publish;

  assign clear = state_q == CLEAR;
  assign publish = (state_q == RUNNING) || (state_q == STOPPED);

  // published word counts
  logic [3:0][20:0] word_count_sync;

  rdd_sync #(
    .WIDTH(84)
  ) u_word_count_sync (
    .clk(clk_pyramid),
    .rst_n(rst_n),
    .d(word_count_gray),
    .q(word_count_sync)
  );

  function automatic logic [20:0] from_gray(input logic [20:0] gray);
    logic [20:0] value;
    for (int i = 0; i < 21; i++) begin
      value[i] = ^(gray >> i);
    end
    return value;
  endfunction

  always_ff @(posedge clk_pyramid or negedge rst_n) begin
    if (!rst_n) begin
      pub_words <= '0;
    end else if (publish) begin
      for (int c = 0; c < 4; c++) begin
        pub_words[c] <= from_gray(word_count_sync[c]);
      end
    end else begin
      pub_words <= '0;
    end
  end

  // entry input register
  logic        in_valid_q;
  logic [80:0] in_data_q;

  assign entry_ready = pyramid_en;

  always_ff @(posedge clk_pyramid or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q <= '0;
    end else begin
      in_valid_q <= entry_valid && publish;
      in_data_q <= entry_data;
    end
  end

  logic        in_pyramid;
  logic        in_roll;
  logic [9:0]  in_index;
  logic [7:0]  in_min;
  logic [7:0]  in_max;
  logic [15:0] in_mean;
  logic [1:0]  in_channel;

  assign in_pyramid = in_data_q[80];
  assign in_roll = in_data_q[79];
  assign in_index = in_data_q[78:69];
  assign in_min = in_data_q[68:61];
  assign in_max = in_data_q[60:53];
  assign in_mean = in_data_q[52:37];
  assign in_channel = in_data_q[36:35];

  // roll entries pass straight on, and none follows a stop
  assign roll_valid = in_valid_q && in_roll && pyramid_en && (state_q == RUNNING);
  assign roll_data = in_data_q[36:0];

  // index check
  logic [3:0][10:0] fine_count_q;
  logic [10:0]      expected;
  logic             index_ok;
  logic             take;
  logic             mismatch;

  assign expected = fine_count_q[in_channel];
  assign index_ok = (in_index == expected[9:0]) && !expected[10];
  assign take = in_valid_q && in_pyramid && index_ok;
  assign mismatch = in_valid_q && in_pyramid && !index_ok;

  // level accumulation
  // The entry's channel selects its accumulators into held copies, and the
  // entry merges with them a cycle later. Entries of one channel are at least
  // 1,024 clk_acq cycles apart, so a held copy never misses a write.
  logic [3:0]       merge_q;
  logic             merge_l1_last_q;
  logic             merge_l2_last_q;
  logic [7:0]       held_l1_min_q;
  logic [7:0]       held_l1_max_q;
  logic [19:0]      held_l1_sum_q;
  logic [7:0]       held_l2_min_q;
  logic [7:0]       held_l2_max_q;
  logic [23:0]      held_l2_sum_q;
  logic [3:0][7:0]  l1_min_q;
  logic [3:0][7:0]  l1_max_q;
  logic [3:0][19:0] l1_sum_q;
  logic [3:0][7:0]  l2_min_q;
  logic [3:0][7:0]  l2_max_q;
  logic [3:0][23:0] l2_sum_q;
  logic [7:0]       merge_min;
  logic [7:0]       merge_max;
  logic [15:0]      merge_mean;
  logic [7:0]       l1_min;
  logic [7:0]       l1_max;
  logic [19:0]      l1_sum;
  logic [7:0]       l2_min;
  logic [7:0]       l2_max;
  logic [23:0]      l2_sum;

  always_ff @(posedge clk_pyramid or negedge rst_n) begin
    if (!rst_n) begin
      merge_q <= '0;
      merge_l1_last_q <= 1'b0;
      merge_l2_last_q <= 1'b0;
      held_l1_min_q <= '0;
      held_l1_max_q <= '0;
      held_l1_sum_q <= '0;
      held_l2_min_q <= '0;
      held_l2_max_q <= '0;
      held_l2_sum_q <= '0;
    end else begin
      merge_q <= (take && !clear) ? (4'b0001 << in_channel) : 4'b0000;
      merge_l1_last_q <= in_index[3:0] == 4'hf;
      merge_l2_last_q <= in_index[7:0] == 8'hff;
      held_l1_min_q <= l1_min_q[in_channel];
      held_l1_max_q <= l1_max_q[in_channel];
      held_l1_sum_q <= l1_sum_q[in_channel];
      held_l2_min_q <= l2_min_q[in_channel];
      held_l2_max_q <= l2_max_q[in_channel];
      held_l2_sum_q <= l2_sum_q[in_channel];
    end
  end

  assign merge_min = wr_fine_minmax[7:0];
  assign merge_max = wr_fine_minmax[15:8];
  assign merge_mean = wr_fine_mean;
  assign l1_min = (merge_min < held_l1_min_q) ? merge_min : held_l1_min_q;
  assign l1_max = (merge_max > held_l1_max_q) ? merge_max : held_l1_max_q;
  assign l1_sum = held_l1_sum_q + 20'(merge_mean);
  assign l2_min = (merge_min < held_l2_min_q) ? merge_min : held_l2_min_q;
  assign l2_max = (merge_max > held_l2_max_q) ? merge_max : held_l2_max_q;
  assign l2_sum = held_l2_sum_q + 24'(merge_mean);

  // a completed block stays in its accumulator until the coarse macros take it, which
  // is long before the next entry of its channel
  logic [3:0] l1_pending_q;
  logic [3:0] l2_pending_q;
  logic [3:0][5:0] l1_index_q;
  logic [3:0][1:0] l2_index_q;
  logic [7:0] coarse_request;
  logic [7:0] coarse_grant;
  logic       coarse_any;
  logic [1:0] grant_lane;
  logic       grant_l2;
  logic [11:0] grant_l1_mean;
  logic [11:0] grant_l2_mean;

  assign grant_l1_mean = 12'(l1_sum_q[grant_lane] >> 8);
  assign grant_l2_mean = 12'(l2_sum_q[grant_lane] >> 12);

  assign coarse_request = {l2_pending_q, l1_pending_q};
  assign coarse_any = |coarse_request;
  assign coarse_grant = coarse_request & ~(coarse_request - 1'b1);

  always_comb begin
    grant_lane = '0;
    grant_l2 = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (coarse_grant[i]) begin
        grant_lane = 2'(i % 4);
        grant_l2 = i >= 4;
      end
    end
  end

  always_ff @(posedge clk_pyramid or negedge rst_n) begin
    if (!rst_n) begin
      fine_count_q <= '0;
      l1_min_q <= '1;
      l1_max_q <= '0;
      l1_sum_q <= '0;
      l2_min_q <= '1;
      l2_max_q <= '0;
      l2_sum_q <= '0;
      l1_pending_q <= '0;
      l1_index_q <= '0;
      l2_pending_q <= '0;
      l2_index_q <= '0;
    end else if (clear) begin
      fine_count_q <= '0;
      l1_min_q <= '1;
      l1_max_q <= '0;
      l1_sum_q <= '0;
      l2_min_q <= '1;
      l2_max_q <= '0;
      l2_sum_q <= '0;
      l1_pending_q <= '0;
      l2_pending_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (coarse_grant[c]) begin
          l1_pending_q[c] <= 1'b0;
          l1_min_q[c] <= '1;
          l1_max_q[c] <= '0;
          l1_sum_q[c] <= '0;
        end
        if (coarse_grant[4 + c]) begin
          l2_pending_q[c] <= 1'b0;
          l2_min_q[c] <= '1;
          l2_max_q[c] <= '0;
          l2_sum_q[c] <= '0;
        end
        if (merge_q[c]) begin
          fine_count_q[c] <= fine_count_q[c] + 1'b1;
          l1_min_q[c] <= l1_min;
          l1_max_q[c] <= l1_max;
          l1_sum_q[c] <= l1_sum;
          l2_min_q[c] <= l2_min;
          l2_max_q[c] <= l2_max;
          l2_sum_q[c] <= l2_sum;
          if (merge_l1_last_q) begin
            l1_pending_q[c] <= 1'b1;
            l1_index_q[c] <= {wr_fine_hi, wr_fine_addr[8:4]};
          end
          if (merge_l2_last_q) begin
            l2_pending_q[c] <= 1'b1;
            l2_index_q[c] <= {wr_fine_hi, wr_fine_addr[8]};
          end
        end
      end
    end
  end

  // write requests, then publication once the bank has taken them
  logic       fine_pub_q;
  logic [1:0] fine_pub_lane_q;
  logic       coarse_pub_q;
  logic       coarse_pub_l2_q;
  logic [1:0] coarse_pub_lane_q;
  logic       mismatch_q;
  logic       mismatch_hold_q;

  always_ff @(posedge clk_pyramid or negedge rst_n) begin
    if (!rst_n) begin
      wr_fine_valid <= 1'b0;
      wr_fine_hi <= 1'b0;
      wr_fine_addr <= '0;
      wr_fine_lane <= '0;
      wr_fine_minmax <= '0;
      wr_fine_mean <= '0;
      wr_coarse_valid <= 1'b0;
      wr_coarse_addr <= '0;
      wr_coarse_lane <= '0;
      wr_coarse_minmax <= '0;
      wr_coarse_mean <= '0;
      fine_pub_q <= 1'b0;
      fine_pub_lane_q <= '0;
      coarse_pub_q <= 1'b0;
      coarse_pub_l2_q <= 1'b0;
      coarse_pub_lane_q <= '0;
      pub_fine <= '0;
      pub_l1 <= '0;
      pub_l2 <= '0;
      mismatch_q <= 1'b0;
      mismatch_hold_q <= 1'b0;
    end else begin
      wr_fine_valid <= take && !clear;
      wr_fine_hi <= in_index[9];
      wr_fine_addr <= in_index[8:0];
      wr_fine_lane <= in_channel;
      wr_fine_minmax <= {in_max, in_min};
      wr_fine_mean <= in_mean;

      wr_coarse_valid <= coarse_any && !clear;
      wr_coarse_lane <= grant_lane;
      wr_coarse_addr <= grant_l2 ? {5'b10000, l2_index_q[grant_lane]} : {1'b0, l1_index_q[grant_lane]};
      wr_coarse_minmax <= grant_l2 ? {l2_max_q[grant_lane], l2_min_q[grant_lane]} : {l1_max_q[grant_lane], l1_min_q[grant_lane]};
      wr_coarse_mean <= grant_l2 ? grant_l2_mean : grant_l1_mean;

      fine_pub_q <= wr_fine_valid && !clear;
      fine_pub_lane_q <= wr_fine_lane;
      coarse_pub_q <= wr_coarse_valid && !clear;
      coarse_pub_l2_q <= wr_coarse_addr[6];
      coarse_pub_lane_q <= wr_coarse_lane;

      if (clear) begin
        pub_fine <= '0;
        pub_l1 <= '0;
        pub_l2 <= '0;
      end else begin
        if (fine_pub_q) begin
          pub_fine[fine_pub_lane_q] <= pub_fine[fine_pub_lane_q] + 1'b1;
        end
        if (coarse_pub_q && coarse_pub_l2_q) begin
          pub_l2[coarse_pub_lane_q] <= pub_l2[coarse_pub_lane_q] + 1'b1;
        end
        if (coarse_pub_q && !coarse_pub_l2_q) begin
          pub_l1[coarse_pub_lane_q] <= pub_l1[coarse_pub_lane_q] + 1'b1;
        end
      end

      // the event is held for two cycles so that clk_cfg sees it
      mismatch_q <= mismatch;
      mismatch_hold_q <= mismatch_q;
    end
  end

  assign index_error = mismatch_q || mismatch_hold_q;

  // gate enable term, ungated
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pyr_busy <= 1'b0;
    end else begin
      pyr_busy <= in_valid_q || wr_fine_valid || wr_coarse_valid || fine_pub_q || coarse_pub_q
                  || coarse_any || mismatch_q || mismatch_hold_q;
    end
  end

endmodule
