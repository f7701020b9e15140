module rdd_acq_reducer (
  input  logic              clk_acq,
  input  logic              clk_reduce,
  input  logic              rst_n,

  input  logic              acq_valid,
  input  logic [1:0]        acq_channel,
  input  logic [127:0]      acq_data,

  input  logic              cfg_run,
  input  logic              cfg_roll,
  input  logic [15:0]       roll_width,

  input  logic              acq_en,
  output logic              acq_on,
  output logic              acq_ready,

  output logic              entry_valid,
  output logic [80:0]       entry_data,
  output logic [3:0][20:0]  word_count_gray
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN
  } acq_state_t;

  localparam int SETUP_STEPS = 31;

  // settings crossing from clk_cfg
  logic run_sync;
  logic roll_sync;

  rdd_sync #(
    .WIDTH(2)
  ) u_cfg_sync (
    .clk(clk_acq),
    .rst_n(rst_n),
    .d({cfg_roll, cfg_run}),
    .q({roll_sync, run_sync})
  );

  // acquisition control, ungated
  acq_state_t state_q;
  logic [4:0] step_q;
  logic [3:0] drain_q;
  logic       setup_start;
  logic       divide_step;
  logic       triple_step;

  always_ff @(posedge clk_acq or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      step_q <= '0;
      drain_q <= '0;
      acq_on <= 1'b0;
      acq_ready <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (run_sync) begin
            state_q <= SETUP;
            step_q <= '0;
          end
        end
        SETUP: begin
          if (!run_sync) begin
            state_q <= IDLE;
          end else if (step_q == 5'(SETUP_STEPS)) begin
            state_q <= RUN;
          end else if (acq_en) begin
            step_q <= step_q + 1'b1;
          end
        end
        default: begin
          if (!run_sync) begin
            state_q <= IDLE;
          end
        end
      endcase

      // the pipeline drains for a few cycles after the stop
      if (state_q == RUN) begin
        drain_q <= 4'd8;
      end else if (drain_q != 0) begin
        drain_q <= drain_q - 1'b1;
      end

      acq_on <= run_sync || (state_q != IDLE) || (drain_q != 0);
      acq_ready <= (state_q == RUN) && run_sync;
    end
  end

  assign setup_start = (state_q == SETUP) && (step_q == 5'd0) && acq_en;
  assign divide_step = (state_q == SETUP) && (step_q != 5'd0) && (step_q < 5'(SETUP_STEPS - 1));
  assign triple_step = (state_q == SETUP) && (step_q == 5'(SETUP_STEPS - 1));

  // roll width and reciprocal
  logic [15:0] width_q;
  logic [15:0] roll_last_q;
  logic [28:0] dividend_q;
  logic [15:0] remainder_q;
  logic [27:0] reciprocal_q;
  logic [29:0] triple_q;
  logic [16:0] remainder_shift;
  logic        quotient_bit;

  assign remainder_shift = {remainder_q, dividend_q[28]};
  assign quotient_bit = remainder_shift >= {1'b0, width_q};

  // Rr = ceil(2^28 / W), as the floor of (2^28 + W - 1) / W
  always_ff @(posedge clk_reduce or negedge rst_n) begin
    if (!rst_n) begin
      width_q <= 16'd2;
      roll_last_q <= 16'd1;
      dividend_q <= '0;
      remainder_q <= '0;
      reciprocal_q <= '0;
      triple_q <= '0;
    end else if (setup_start) begin
      width_q <= roll_width;
      roll_last_q <= roll_width - 1'b1;
      dividend_q <= 29'h1000_0000 + 29'(roll_width) - 1'b1;
      remainder_q <= '0;
      reciprocal_q <= '0;
    end else if (divide_step) begin
      dividend_q <= {dividend_q[27:0], 1'b0};
      remainder_q <= quotient_bit ? 16'(remainder_shift - {1'b0, width_q}) : remainder_shift[15:0];
      reciprocal_q <= {reciprocal_q[26:0], quotient_bit};
    end else if (triple_step) begin
      triple_q <= 30'(reciprocal_q) + {1'b0, reciprocal_q, 1'b0};
    end
  end

  // port registers
  logic         port_valid_q;
  logic [1:0]   port_channel_q;
  logic [127:0] port_data_q;

  always_ff @(posedge clk_reduce or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_channel_q <= '0;
      port_data_q <= '0;
    end else begin
      port_valid_q <= acq_valid;
      port_channel_q <= acq_channel;
      port_data_q <= acq_data;
    end
  end

  // lane tree, sixteen lanes to four
  logic             tree_valid_q;
  logic [1:0]       tree_channel_q;
  logic [3:0][7:0]  tree_min_q;
  logic [3:0][7:0]  tree_max_q;
  logic [3:0][9:0]  tree_sum_q;
  logic [3:0][7:0]  group_min;
  logic [3:0][7:0]  group_max;
  logic [3:0][9:0]  group_sum;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [7:0] sample0;
      logic [7:0] sample1;
      logic [7:0] sample2;
      logic [7:0] sample3;
      logic [7:0] min01;
      logic [7:0] min23;
      logic [7:0] max01;
      logic [7:0] max23;
      sample0 = port_data_q[32*group +: 8];
      sample1 = port_data_q[32*group+8 +: 8];
      sample2 = port_data_q[32*group+16 +: 8];
      sample3 = port_data_q[32*group+24 +: 8];
      min01 = (sample1 < sample0) ? sample1 : sample0;
      min23 = (sample3 < sample2) ? sample3 : sample2;
      max01 = (sample1 > sample0) ? sample1 : sample0;
      max23 = (sample3 > sample2) ? sample3 : sample2;
      group_min[group] = (min23 < min01) ? min23 : min01;
      group_max[group] = (max23 > max01) ? max23 : max01;
      group_sum[group] = 10'(sample0) + 10'(sample1) + 10'(sample2) + 10'(sample3);
    end
  end

  always_ff @(posedge clk_reduce or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid_q <= 1'b0;
      tree_channel_q <= '0;
      tree_min_q <= '0;
      tree_max_q <= '0;
      tree_sum_q <= '0;
    end else begin
      tree_valid_q <= port_valid_q && (state_q == RUN);
      tree_channel_q <= port_channel_q;
      tree_min_q <= group_min;
      tree_max_q <= group_max;
      tree_sum_q <= group_sum;
    end
  end

  // lane tree, four to one
  logic        word_valid_q;
  logic [1:0]  word_channel_q;
  logic [7:0]  word_min_q;
  logic [7:0]  word_max_q;
  logic [11:0] word_sum_q;
  logic [7:0]  min01;
  logic [7:0]  min23;
  logic [7:0]  max01;
  logic [7:0]  max23;

  assign min01 = (tree_min_q[1] < tree_min_q[0]) ? tree_min_q[1] : tree_min_q[0];
  assign min23 = (tree_min_q[3] < tree_min_q[2]) ? tree_min_q[3] : tree_min_q[2];
  assign max01 = (tree_max_q[1] > tree_max_q[0]) ? tree_max_q[1] : tree_max_q[0];
  assign max23 = (tree_max_q[3] > tree_max_q[2]) ? tree_max_q[3] : tree_max_q[2];

  always_ff @(posedge clk_reduce or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_channel_q <= '0;
      word_min_q <= '0;
      word_max_q <= '0;
      word_sum_q <= '0;
    end else begin
      word_valid_q <= tree_valid_q && !setup_start;
      word_channel_q <= tree_channel_q;
      word_min_q <= (min23 < min01) ? min23 : min01;
      word_max_q <= (max23 > max01) ? max23 : max01;
      word_sum_q <= 12'(tree_sum_q[0]) + 12'(tree_sum_q[1]) + 12'(tree_sum_q[2]) + 12'(tree_sum_q[3]);
    end
  end

  // word sum times the roll reciprocal, two bits of the sum at a time with 3 Rr
  // prepared during the start, in two halves
  function automatic logic [29:0] multiple(input logic [1:0] digit, input logic [27:0] single,
                                           input logic [29:0] triple);
    case (digit)
      2'd1: return 30'(single);
      2'd2: return {1'b0, single, 1'b0};
      2'd3: return triple;
      default: return '0;
    endcase
  endfunction

  logic        partial_valid_q;
  logic [1:0]  partial_channel_q;
  logic [7:0]  partial_min_q;
  logic [7:0]  partial_max_q;
  logic [11:0] partial_sum_q;
  logic [33:0] partial_low_q;
  logic [33:0] partial_high_q;
  logic [33:0] low;
  logic [33:0] high;

  assign low = 34'(multiple(word_sum_q[1:0], reciprocal_q, triple_q))
               + {2'b00, multiple(word_sum_q[3:2], reciprocal_q, triple_q), 2'b00}
               + {multiple(word_sum_q[5:4], reciprocal_q, triple_q), 4'b0000};
  assign high = 34'(multiple(word_sum_q[7:6], reciprocal_q, triple_q))
                + {2'b00, multiple(word_sum_q[9:8], reciprocal_q, triple_q), 2'b00}
                + {multiple(word_sum_q[11:10], reciprocal_q, triple_q), 4'b0000};

  always_ff @(posedge clk_reduce or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
      partial_channel_q <= '0;
      partial_min_q <= '0;
      partial_max_q <= '0;
      partial_sum_q <= '0;
      partial_low_q <= '0;
      partial_high_q <= '0;
    end else begin
      partial_valid_q <= word_valid_q && !setup_start;
      partial_channel_q <= word_channel_q;
      partial_min_q <= word_min_q;
      partial_max_q <= word_max_q;
      partial_sum_q <= word_sum_q;
      partial_low_q <= low;
      partial_high_q <= high;
    end
  end

  logic        scaled_valid_q;
  logic [1:0]  scaled_channel_q;
  logic [7:0]  scaled_min_q;
  logic [7:0]  scaled_max_q;
  logic [11:0] scaled_sum_q;
  logic [39:0] scaled_product_q;

  always_ff @(posedge clk_reduce or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid_q <= 1'b0;
      scaled_channel_q <= '0;
      scaled_min_q <= '0;
      scaled_max_q <= '0;
      scaled_sum_q <= '0;
      scaled_product_q <= '0;
    end else begin
      scaled_valid_q <= partial_valid_q && !setup_start;
      scaled_channel_q <= partial_channel_q;
      scaled_min_q <= partial_min_q;
      scaled_max_q <= partial_max_q;
      scaled_sum_q <= partial_sum_q;
      scaled_product_q <= 40'(partial_low_q) + {partial_high_q, 6'd0};
    end
  end

  // per-channel accumulation
  typedef struct packed {
    logic [20:0] count;
    logic [7:0]  fine_min;
    logic [7:0]  fine_max;
    logic [21:0] fine_sum;
    logic [15:0] roll_count;
    logic [10:0] roll_column;
    logic [7:0]  roll_min;
    logic [7:0]  roll_max;
    logic [39:0] roll_product;
  } channel_state_t;

  // count, fine min, max and sum, roll count, column, min, max and product
  localparam channel_state_t CLEARED = {21'd0, 8'hff, 8'h00, 22'd0, 16'd0, 11'd0, 8'hff, 8'h00, 40'd0};

  // the state of the word's channel is selected a cycle ahead, so that no channel
  // multiplexer sits in the accumulation loop
  channel_state_t [3:0] channel_q;
  channel_state_t       current_q;
  channel_state_t       updated;

  logic [1:0]  channel;
  logic        fine_full;
  logic        fine_last;
  logic        roll_last;
  logic [7:0]  fine_min;
  logic [7:0]  fine_max;
  logic [21:0] fine_sum;
  logic [7:0]  roll_min;
  logic [7:0]  roll_max;
  logic [39:0] roll_product;

  assign channel = scaled_channel_q;
  assign fine_full = current_q.count[20];
  assign fine_last = (current_q.count[9:0] == 10'h3ff) && !fine_full;
  assign roll_last = current_q.roll_count == roll_last_q;
  assign fine_min = (scaled_min_q < current_q.fine_min) ? scaled_min_q : current_q.fine_min;
  assign fine_max = (scaled_max_q > current_q.fine_max) ? scaled_max_q : current_q.fine_max;
  assign fine_sum = current_q.fine_sum + 22'(scaled_sum_q);
  assign roll_min = (scaled_min_q < current_q.roll_min) ? scaled_min_q : current_q.roll_min;
  assign roll_max = (scaled_max_q > current_q.roll_max) ? scaled_max_q : current_q.roll_max;
  assign roll_product = current_q.roll_product + scaled_product_q;

  always_comb begin
    updated = current_q;
    updated.count = fine_full ? current_q.count : current_q.count + 1'b1;

    if (fine_last) begin
      updated.fine_min = '1;
      updated.fine_max = '0;
      updated.fine_sum = '0;
    end else if (!fine_full) begin
      updated.fine_min = fine_min;
      updated.fine_max = fine_max;
      updated.fine_sum = fine_sum;
    end

    if (roll_last) begin
      updated.roll_count = '0;
      updated.roll_column = current_q.roll_column + 1'b1;
      updated.roll_min = '1;
      updated.roll_max = '0;
      updated.roll_product = '0;
    end else begin
      updated.roll_count = current_q.roll_count + 1'b1;
      updated.roll_min = roll_min;
      updated.roll_max = roll_max;
      updated.roll_product = roll_product;
    end
  end

  always_ff @(posedge clk_reduce or negedge rst_n) begin
    if (!rst_n) begin
      channel_q <= {4{CLEARED}};
      current_q <= CLEARED;
      word_count_gray <= '0;
    end else if (setup_start) begin
      channel_q <= {4{CLEARED}};
      current_q <= CLEARED;
      word_count_gray <= '0;
    end else begin
      if (scaled_valid_q) begin
        channel_q[channel] <= updated;
        word_count_gray[channel] <= updated.count ^ (updated.count >> 1);
      end

      if (scaled_valid_q && (channel == partial_channel_q)) begin
        current_q <= updated;
      end else begin
        current_q <= channel_q[partial_channel_q];
      end
    end
  end

  // entry register
  logic       pyramid_valid_q;
  logic       roll_valid_q;
  logic [9:0] index_q;
  logic [7:0] entry_min_q;
  logic [7:0] entry_max_q;
  logic [15:0] entry_mean_q;
  logic [1:0] entry_channel_q;
  logic [10:0] entry_column_q;
  logic [7:0] column_mean_q;
  logic [7:0] column_max_q;
  logic [7:0] column_min_q;

  always_ff @(posedge clk_reduce or negedge rst_n) begin
    if (!rst_n) begin
      pyramid_valid_q <= 1'b0;
      roll_valid_q <= 1'b0;
      index_q <= '0;
      entry_min_q <= '0;
      entry_max_q <= '0;
      entry_mean_q <= '0;
      entry_channel_q <= '0;
      entry_column_q <= '0;
      column_mean_q <= '0;
      column_max_q <= '0;
      column_min_q <= '0;
    end else begin
      pyramid_valid_q <= scaled_valid_q && fine_last && !setup_start;
      roll_valid_q <= scaled_valid_q && roll_last && roll_sync && !setup_start;
      index_q <= current_q.count[19:10];
      entry_min_q <= fine_min;
      entry_max_q <= fine_max;
      entry_mean_q <= fine_sum[21:6];
      entry_channel_q <= channel;
      entry_column_q <= current_q.roll_column;
      column_mean_q <= roll_product[39:32];
      column_max_q <= roll_max;
      column_min_q <= roll_min;
    end
  end

  assign entry_valid = (pyramid_valid_q || roll_valid_q) && acq_en;
  assign entry_data = {pyramid_valid_q, roll_valid_q, index_q, entry_min_q, entry_max_q, entry_mean_q,
                       entry_channel_q, entry_column_q, column_mean_q, column_max_q, column_min_q};

endmodule
