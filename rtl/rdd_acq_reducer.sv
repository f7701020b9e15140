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
  acq_state_t state_next;
  logic [4:0] step_q;
  logic [4:0] step_next;
  logic [3:0] drain_q;
  logic       running_q;
  logic       setup_start_q;
  logic       divide_step_q;
  logic       triple_step_q;
  logic [7:0] clear_q;

  // Steps count without acq_en, which is high throughout SETUP because acq_on
  // follows the state.
  always_comb begin
    state_next = state_q;
    step_next = step_q;
    case (state_q)
      IDLE: begin
        if (run_sync) begin
          state_next = SETUP;
          step_next = '0;
        end
      end
      SETUP: begin
        if (!run_sync) begin
          state_next = IDLE;
        end else if (step_q == 5'(SETUP_STEPS)) begin
          state_next = RUN;
        end else begin
          step_next = step_q + 1'b1;
        end
      end
      default: begin
        if (!run_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // Setup steps are decoded from the next state, so that the wide loads of each
  // step hang on a flop. After the first step the fine and roll halves of the
  // channel states are cleared one a cycle.
  always_ff @(posedge clk_acq or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      step_q <= '0;
      drain_q <= '0;
      running_q <= 1'b0;
      setup_start_q <= 1'b0;
      divide_step_q <= 1'b0;
      triple_step_q <= 1'b0;
      clear_q <= '0;
      acq_on <= 1'b0;
      acq_ready <= 1'b0;
    end else begin
      state_q <= state_next;
      step_q <= step_next;
      running_q <= state_next == RUN;
      setup_start_q <= (state_next == SETUP) && (step_next == 5'd0);
      divide_step_q <= (state_next == SETUP) && (step_next != 5'd0) && (step_next < 5'(SETUP_STEPS - 1));
      triple_step_q <= (state_next == SETUP) && (step_next == 5'(SETUP_STEPS - 1));
      clear_q <= {clear_q[6:0], setup_start_q};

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

  // roll width and reciprocal
  logic [15:0] width_q;
  logic [15:0] roll_last_q;
  logic [15:0] roll_before_last_q;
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
      roll_before_last_q <= 16'd0;
      dividend_q <= '0;
      remainder_q <= '0;
      reciprocal_q <= '0;
      triple_q <= '0;
    end else if (setup_start_q) begin
      width_q <= roll_width;
      roll_last_q <= roll_width - 1'b1;
      dividend_q <= 29'h1000_0000 + 29'(roll_width) - 1'b1;
      remainder_q <= '0;
      reciprocal_q <= '0;
    end else if (divide_step_q) begin
      dividend_q <= {dividend_q[27:0], 1'b0};
      remainder_q <= quotient_bit ? 16'(remainder_shift - {1'b0, width_q}) : remainder_shift[15:0];
      reciprocal_q <= {reciprocal_q[26:0], quotient_bit};
    end else if (triple_step_q) begin
      roll_before_last_q <= roll_last_q - 1'b1;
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
      tree_valid_q <= port_valid_q && running_q;
      tree_channel_q <= port_channel_q;
      tree_min_q <= group_min;
      tree_max_q <= group_max;
      tree_sum_q <= group_sum;
    end
  end

  // lane tree, four to one
  logic            word_valid_q;
  logic [1:0]      word_channel_q;
  logic [7:0]      word_min_q;
  logic [7:0]      word_max_q;
  logic [11:0]     word_sum_q;
  logic [5:0][2:0] digit_q;
  logic [11:0]     word_sum;
  logic [7:0]      min01;
  logic [7:0]  min23;
  logic [7:0]  max01;
  logic [7:0]  max23;

  assign min01 = (tree_min_q[1] < tree_min_q[0]) ? tree_min_q[1] : tree_min_q[0];
  assign min23 = (tree_min_q[3] < tree_min_q[2]) ? tree_min_q[3] : tree_min_q[2];
  assign max01 = (tree_max_q[1] > tree_max_q[0]) ? tree_max_q[1] : tree_max_q[0];
  assign max23 = (tree_max_q[3] > tree_max_q[2]) ? tree_max_q[3] : tree_max_q[2];
  assign word_sum = 12'(tree_sum_q[0]) + 12'(tree_sum_q[1]) + 12'(tree_sum_q[2]) + 12'(tree_sum_q[3]);

  // the sum's base-4 digits, one-hot for the multiples 1, 2 and 3 Rr, as they drive whole words
  always_ff @(posedge clk_reduce or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_channel_q <= '0;
      word_min_q <= '0;
      word_max_q <= '0;
      word_sum_q <= '0;
      digit_q <= '0;
    end else begin
      word_valid_q <= tree_valid_q && !setup_start_q;
      word_channel_q <= tree_channel_q;
      word_min_q <= (min23 < min01) ? min23 : min01;
      word_max_q <= (max23 > max01) ? max23 : max01;
      word_sum_q <= word_sum;
      for (int digit = 0; digit < 6; digit++) begin
        digit_q[digit] <= {word_sum[2*digit +: 2] == 2'd3, word_sum[2*digit +: 2] == 2'd2, word_sum[2*digit +: 2] == 2'd1};
      end
    end
  end

  // word sum times the roll reciprocal, two bits of the sum at a time with 3 Rr
  // prepared during the start, left as a sum and a carry vector
  function automatic logic [39:0] multiple(input logic [2:0] digit, input logic [27:0] single,
                                           input logic [29:0] triple);
    logic [29:0] value;
    value = ({30{digit[0]}} & 30'(single)) | ({30{digit[1]}} & {1'b0, single, 1'b0}) | ({30{digit[2]}} & triple);
    return 40'(value);
  endfunction

  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    logic [39:0] sum;
    logic [39:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), 1'b0};
    return {carry, sum};
  endfunction

  logic [5:0][39:0] multiples;
  logic [39:0]      first_sum;
  logic [39:0]      first_carry;
  logic [39:0]      second_sum;
  logic [39:0]      second_carry;
  logic [39:0]      third_sum;
  logic [39:0]      third_carry;
  logic [39:0]      product_sum;
  logic [39:0]      product_carry;

  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      multiples[digit] = multiple(digit_q[digit], reciprocal_q, triple_q) << (2 * digit);
    end
    {first_carry, first_sum} = compress(multiples[0], multiples[1], multiples[2]);
    {second_carry, second_sum} = compress(multiples[3], multiples[4], multiples[5]);
    {third_carry, third_sum} = compress(first_sum, first_carry, second_sum);
    {product_carry, product_sum} = compress(third_sum, third_carry, second_carry);
  end

  // The channel of the word in the partial stage and of the word behind it are
  // registered one-hot, because they select and write whole channel states. The
  // fine and roll halves of each channel state have their own write flops, which
  // also carry the clears of the setup.
  logic        partial_valid_q;
  logic [1:0]  partial_channel_q;
  logic [7:0]  partial_min_q;
  logic [7:0]  partial_max_q;
  logic [11:0] partial_sum_q;
  logic [39:0] product_sum_q;
  logic [39:0] product_carry_q;
  logic [3:0]  update;
  logic [7:0]  clear_next;
  logic [3:0]  fine_write_q;
  logic [3:0]  roll_write_q;
  logic [3:0]  fine_hold_q;
  logic [3:0]  roll_hold_q;
  logic [3:0]  select_q;
  logic        forward_q;

  assign update = (word_valid_q && !setup_start_q) ? (4'b0001 << word_channel_q) : 4'b0000;
  assign clear_next = {clear_q[6:0], setup_start_q};

  always_ff @(posedge clk_reduce or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
      partial_channel_q <= '0;
      partial_min_q <= '0;
      partial_max_q <= '0;
      partial_sum_q <= '0;
      product_sum_q <= '0;
      product_carry_q <= '0;
      fine_write_q <= '0;
      roll_write_q <= '0;
      fine_hold_q <= '1;
      roll_hold_q <= '1;
      select_q <= 4'b0001;
      forward_q <= 1'b0;
    end else begin
      partial_valid_q <= word_valid_q && !setup_start_q;
      partial_channel_q <= word_channel_q;
      partial_min_q <= word_min_q;
      partial_max_q <= word_max_q;
      partial_sum_q <= word_sum_q;
      product_sum_q <= product_sum;
      product_carry_q <= product_carry;
      for (int c = 0; c < 4; c++) begin
        fine_write_q[c] <= update[c] || clear_next[2*c];
        roll_write_q[c] <= update[c] || clear_next[2*c+1];
        fine_hold_q[c] <= !(update[c] || clear_next[2*c]);
        roll_hold_q[c] <= !(update[c] || clear_next[2*c+1]);
      end
      select_q <= 4'b0001 << tree_channel_q;
      forward_q <= word_valid_q && !setup_start_q && (word_channel_q == tree_channel_q);
    end
  end

  // per-channel accumulation
  // Sums are kept in pieces with the carries between them held back a word, so
  // that no long carry chain sits in the accumulation loop. A held carry of the
  // roll product is two bits of weight one. The roll product is 40 bits in pieces
  // of 14, 13 and 13, the fine sum 22 bits in pieces of 6, 6 and 10. The flags say that the next
  // word of the channel closes a fine entry or a roll column.
  typedef struct packed {
    logic [20:0] count;
    logic        last;
    logic [7:0]  min;
    logic [7:0]  max;
    logic [9:0]  high;
    logic        high_carry;
    logic [5:0]  middle;
    logic        middle_carry;
    logic [5:0]  low;
  } fine_state_t;

  typedef struct packed {
    logic        last;
    logic [15:0] count;
    logic [10:0] column;
    logic [7:0]  min;
    logic [7:0]  max;
    logic [12:0] high;
    logic [1:0]  high_carry;
    logic [12:0] middle;
    logic [1:0]  middle_carry;
    logic [13:0] low;
  } roll_state_t;

  typedef struct packed {
    fine_state_t fine;
    roll_state_t roll;
  } channel_state_t;

  // count, flag, min, max and sum; flag, count, column, min, max and product
  localparam fine_state_t FINE_CLEARED = {21'd0, 1'b0, 8'hff, 8'h00, 24'd0};
  localparam roll_state_t ROLL_CLEARED = {1'b0, 16'd0, 11'd0, 8'hff, 8'h00, 44'd0};

  // The sums of each half are written through the inverted copy of its write flop,
  // which halves the load on each. The copy is kept inverted so that synthesis
  // does not merge it back into the write flop.
  localparam channel_state_t SUM_FIELDS = {{38'd0, 24'hffffff}, {44'd0, 44'hfffffffffff}};

  channel_state_t [3:0] channel_q;
  channel_state_t [3:0] channel_write;
  channel_state_t [3:0] channel_next;
  channel_state_t       current_q;
  channel_state_t       selected;
  channel_state_t       merged;
  channel_state_t       updated;

  logic        fine_full;
  logic [6:0]  fine_low_sum;
  logic [6:0]  fine_middle_sum;
  logic [15:0] roll_low_sum;
  logic [14:0] roll_middle_sum;
  logic [12:0] roll_high_sum;

  always_comb begin
    selected = '0;
    for (int c = 0; c < 4; c++) begin
      selected = selected | (channel_q[c] & {$bits(channel_state_t){select_q[c]}});
    end
  end

  assign fine_full = current_q.fine.count[20];
  assign fine_low_sum = 7'(current_q.fine.low) + 7'(partial_sum_q[5:0]);
  assign fine_middle_sum = 7'(current_q.fine.middle) + 7'(partial_sum_q[11:6]) + 7'(current_q.fine.middle_carry);
  assign roll_low_sum = 16'(current_q.roll.low) + 16'(product_sum_q[13:0]) + 16'(product_carry_q[13:0]);
  assign roll_middle_sum = 15'(current_q.roll.middle) + 15'(product_sum_q[26:14]) + 15'(product_carry_q[26:14])
                           + 15'(current_q.roll.middle_carry[0]) + 15'(current_q.roll.middle_carry[1]);
  assign roll_high_sum = current_q.roll.high + product_sum_q[39:27] + product_carry_q[39:27]
                         + 13'(current_q.roll.high_carry[0]) + 13'(current_q.roll.high_carry[1]);

  // the channel state with the word added, before a closed entry or column restarts
  always_comb begin
    merged = current_q;
    merged.fine.min = (partial_min_q < current_q.fine.min) ? partial_min_q : current_q.fine.min;
    merged.fine.max = (partial_max_q > current_q.fine.max) ? partial_max_q : current_q.fine.max;
    merged.fine.high = current_q.fine.high + 10'(current_q.fine.high_carry);
    merged.fine.high_carry = fine_middle_sum[6];
    merged.fine.middle = fine_middle_sum[5:0];
    merged.fine.middle_carry = fine_low_sum[6];
    merged.fine.low = fine_low_sum[5:0];
    merged.roll.min = (partial_min_q < current_q.roll.min) ? partial_min_q : current_q.roll.min;
    merged.roll.max = (partial_max_q > current_q.roll.max) ? partial_max_q : current_q.roll.max;
    merged.roll.high = roll_high_sum;
    merged.roll.high_carry = {roll_middle_sum[14], |roll_middle_sum[14:13]};
    merged.roll.middle = roll_middle_sum[12:0];
    merged.roll.middle_carry = {roll_low_sum[15], |roll_low_sum[15:14]};
    merged.roll.low = roll_low_sum[13:0];
  end

  always_comb begin
    updated = merged;

    if (!fine_full) begin
      updated.fine.count[9:0] = current_q.fine.count[9:0] + 1'b1;
    end
    if (current_q.fine.last) begin
      updated.fine.count[20:10] = current_q.fine.count[20:10] + 1'b1;
    end
    updated.fine.last = !fine_full && (current_q.fine.count[9:0] == 10'h3fe);

    if (current_q.fine.last) begin
      updated.fine.min = '1;
      updated.fine.max = '0;
      updated.fine.high = '0;
      updated.fine.high_carry = '0;
      updated.fine.middle = '0;
      updated.fine.middle_carry = '0;
      updated.fine.low = '0;
    end else if (fine_full) begin
      updated.fine.min = current_q.fine.min;
      updated.fine.max = current_q.fine.max;
      updated.fine.high = current_q.fine.high;
      updated.fine.high_carry = current_q.fine.high_carry;
      updated.fine.middle = current_q.fine.middle;
      updated.fine.middle_carry = current_q.fine.middle_carry;
      updated.fine.low = current_q.fine.low;
    end

    if (current_q.roll.last) begin
      updated.roll = ROLL_CLEARED;
      updated.roll.column = current_q.roll.column + 1'b1;
    end else begin
      updated.roll.last = current_q.roll.count == roll_before_last_q;
      updated.roll.count = current_q.roll.count + 1'b1;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel_next[c] = {clear_q[2*c] ? FINE_CLEARED : updated.fine, clear_q[2*c+1] ? ROLL_CLEARED : updated.roll};
      channel_write[c] = ({{$bits(fine_state_t){fine_write_q[c]}}, {$bits(roll_state_t){roll_write_q[c]}}} & ~SUM_FIELDS)
                         | ({{$bits(fine_state_t){!fine_hold_q[c]}}, {$bits(roll_state_t){!roll_hold_q[c]}}} & SUM_FIELDS);
    end
  end

  always_ff @(posedge clk_reduce or negedge rst_n) begin
    if (!rst_n) begin
      channel_q <= {4{FINE_CLEARED, ROLL_CLEARED}};
      current_q <= {FINE_CLEARED, ROLL_CLEARED};
      word_count_gray <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        channel_q[c] <= (channel_next[c] & channel_write[c]) | (channel_q[c] & ~channel_write[c]);
        if (!fine_hold_q[c]) begin
          word_count_gray[c] <= clear_q[2*c] ? 21'd0 : updated.fine.count ^ (updated.fine.count >> 1);
        end
      end

      if (forward_q) begin
        current_q <= updated;
      end else begin
        current_q <= selected;
      end
    end
  end

  // closing entry and column, then the entry register, where the held carries
  // are added in
  typedef struct packed {
    logic [9:0]  index;
    logic [7:0]  fine_min;
    logic [7:0]  fine_max;
    logic [9:0]  fine_high;
    logic        fine_high_carry;
    logic [5:0]  fine_middle;
    logic        fine_middle_carry;
    logic [10:0] roll_column;
    logic [7:0]  roll_min;
    logic [7:0]  roll_max;
    logic [12:0] roll_high;
    logic [1:0]  roll_high_carry;
    logic        roll_middle_overflow;
  } closing_t;

  logic       closing_pyramid_q;
  logic       closing_roll_q;
  logic [1:0] closing_channel_q;
  closing_t   closing_q;
  logic       middle_overflow;

  // a held carry has its upper bit set only with the lower one
  assign middle_overflow = (&merged.roll.middle[12:1])
                           && (merged.roll.middle[0] ? merged.roll.middle_carry[0] : merged.roll.middle_carry[1]);

  always_ff @(posedge clk_reduce or negedge rst_n) begin
    if (!rst_n) begin
      closing_pyramid_q <= 1'b0;
      closing_roll_q <= 1'b0;
      closing_channel_q <= '0;
      closing_q <= '0;
    end else begin
      closing_pyramid_q <= partial_valid_q && current_q.fine.last && !setup_start_q;
      closing_roll_q <= partial_valid_q && current_q.roll.last && roll_sync && !setup_start_q;
      closing_channel_q <= partial_channel_q;
      closing_q.index <= current_q.fine.count[19:10];
      closing_q.fine_min <= merged.fine.min;
      closing_q.fine_max <= merged.fine.max;
      closing_q.fine_high <= merged.fine.high;
      closing_q.fine_high_carry <= merged.fine.high_carry;
      closing_q.fine_middle <= merged.fine.middle;
      closing_q.fine_middle_carry <= merged.fine.middle_carry;
      closing_q.roll_column <= current_q.roll.column;
      closing_q.roll_min <= merged.roll.min;
      closing_q.roll_max <= merged.roll.max;
      closing_q.roll_high <= merged.roll.high;
      closing_q.roll_high_carry <= merged.roll.high_carry;
      closing_q.roll_middle_overflow <= middle_overflow;
    end
  end

  logic        pyramid_valid_q;
  logic        roll_valid_q;
  logic [9:0]  index_q;
  logic [7:0]  entry_min_q;
  logic [7:0]  entry_max_q;
  logic [15:0] entry_mean_q;
  logic [1:0]  entry_channel_q;
  logic [10:0] entry_column_q;
  logic [7:0]  column_mean_q;
  logic [7:0]  column_max_q;
  logic [7:0]  column_min_q;
  logic [12:0] roll_top;

  assign roll_top = closing_q.roll_high + 13'(closing_q.roll_high_carry[0]) + 13'(closing_q.roll_high_carry[1])
                    + 13'(closing_q.roll_middle_overflow);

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
      pyramid_valid_q <= closing_pyramid_q;
      roll_valid_q <= closing_roll_q;
      index_q <= closing_q.index;
      entry_min_q <= closing_q.fine_min;
      entry_max_q <= closing_q.fine_max;
      entry_mean_q <= {closing_q.fine_high, closing_q.fine_middle} + 16'(closing_q.fine_middle_carry)
                      + {9'd0, closing_q.fine_high_carry, 6'd0};
      entry_channel_q <= closing_channel_q;
      entry_column_q <= closing_q.roll_column;
      column_mean_q <= 8'(roll_top >> 5);
      column_max_q <= closing_q.roll_max;
      column_min_q <= closing_q.roll_min;
    end
  end

  assign entry_valid = (pyramid_valid_q || roll_valid_q) && acq_en;
  assign entry_data = {pyramid_valid_q, roll_valid_q, index_q, entry_min_q, entry_max_q, entry_mean_q,
                       entry_channel_q, entry_column_q, column_mean_q, column_max_q, column_min_q};

endmodule
