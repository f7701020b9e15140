module rdd_column_walker #(
  parameter int BOUNDARIES_PER_WORD = 4
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          clear,
  input  logic                                          load,
  input  logic                                          run,

  input  logic [39:0]                                   start_position,
  input  logic [BOUNDARIES_PER_WORD:1][43:0]            step_multiple,
  input  logic                                          step_odd,
  input  logic [11:0]                                   columns,
  input  logic [24:0]                                   sample_limit,
  input  logic [10:0]                                   fine_published,
  input  logic [6:0]                                    level1_published,
  input  logic [2:0]                                    level2_published,
  input  logic [1:0]                                    level_narrow,
  input  logic [1:0]                                    level_wide,

  input  logic                                          take,
  output logic                                          pass_valid,
  output logic                                          pass_pyramid,
  output logic [1:0]                                    pass_level,
  output logic [9:0]                                    pass_block,
  output logic [19:0]                                   pass_word,
  output logic                                          pass_new_word,
  output logic [3:0]                                    pass_first,
  output logic [3:0]                                    pass_last,
  output logic [$clog2(BOUNDARIES_PER_WORD+1)-1:0]      pass_count,
  output logic [BOUNDARIES_PER_WORD-1:0][3:0]           pass_end,
  output logic [BOUNDARIES_PER_WORD-1:0]                pass_wide,
  output logic                                          pass_final,
  output logic                                          finished,
  output logic                                          empty
);

  localparam int B = BOUNDARIES_PER_WORD;
  localparam int COUNT_BITS = $clog2(B + 1);

  // position is the next sample to cover, and candidate j is the 28.16 end of the open column plus j steps
  logic [24:0]      position_q;
  logic [B:0][43:0] candidate_q;
  logic [11:0]      column_q;
  logic             start_odd_q;
  logic             same_word_q;
  logic [1:0]       setup_q;

  // carry select on the upper half keeps the 44-bit sum within the cycle
  function automatic logic [43:0] position_sum(input logic [43:0] left, input logic [43:0] right);
    logic [22:0] lower;
    logic [21:0] upper;
    logic [21:0] upper_carry;
    lower = {1'b0, left[21:0]} + {1'b0, right[21:0]};
    upper = left[43:22] + right[43:22];
    upper_carry = left[43:22] + right[43:22] + 22'd1;
    return {lower[22] ? upper_carry : upper, lower[21:0]};
  endfunction

  // the next B candidates are added while the present ones are compared
  logic [2*B:0][43:0] extended;
  logic [B:0][27:0]   end_sample;
  logic [B:0]         deliverable;
  logic [B:0]         in_word;
  logic [24:0]        word_end;

  always_comb begin
    for (int index = 0; index <= B; index++) begin
      extended[index] = candidate_q[index];
    end
    for (int index = 1; index <= B; index++) begin
      extended[B+index] = position_sum(candidate_q[B], step_multiple[index]);
    end
    word_end = {position_q[24:4] + 21'd1, 4'd0};
    for (int index = 0; index <= B; index++) begin
      end_sample[index] = 28'(candidate_q[index] >> 16);
      deliverable[index] = (end_sample[index] <= {3'd0, sample_limit})
                           && (({1'b0, column_q} + 13'(index + 1)) <= {1'b0, columns});
      in_word[index] = end_sample[index] <= {3'd0, word_end};
    end
  end

  // column ends inside this word, B at most a pass
  logic [COUNT_BITS-1:0] ends;
  logic                  more;
  logic                  raw_final;
  logic [B-1:0][3:0]     end_lane;
  logic [B-1:0]          end_wide;
  logic [3:0]            raw_last;

  always_comb begin
    ends = '0;
    for (int index = 0; index < B; index++) begin
      if (deliverable[index] && in_word[index]) begin
        ends = COUNT_BITS'(index + 1);
      end
    end
    more = (ends == COUNT_BITS'(B)) && deliverable[B] && in_word[B];
    raw_final = !deliverable[ends];
    for (int index = 0; index < B; index++) begin
      end_lane[index] = 4'(end_sample[index]) - 4'd1;
    end
    end_wide[0] = end_sample[0][0] ^ start_odd_q ^ step_odd;
    for (int index = 1; index < B; index++) begin
      end_wide[index] = 1'(end_sample[index]) ^ 1'(end_sample[index-1]) ^ step_odd;
    end
    raw_last = 4'd15;
    if (more) begin
      raw_last = end_lane[B-1];
    end else if (raw_final) begin
      raw_last = end_lane[ends-COUNT_BITS'(1)];
    end
  end

  // coarsest published block that starts here and fits the open column
  logic [1:0]  level_open;
  logic        fine_fits;
  logic        level1_fits;
  logic        level2_fits;
  logic [1:0]  block_level;
  logic [24:0] block_next;
  logic [9:0]  block_index;
  logic        block_closes;

  always_comb begin
    level_open = end_wide[0] ? level_wide : level_narrow;
    fine_fits = (level_open >= 2'd1) && (position_q[13:0] == 14'd0)
                && ({3'd0, position_q[24:14]} + 14'd1 <= end_sample[0][27:14])
                && (position_q[24:14] < fine_published);
    level1_fits = (level_open >= 2'd2) && (position_q[17:0] == 18'd0)
                  && ({3'd0, position_q[24:18]} + 10'd1 <= end_sample[0][27:18])
                  && (position_q[24:18] < level1_published);
    level2_fits = (level_open == 2'd3) && (position_q[21:0] == 22'd0)
                  && ({3'd0, position_q[24:22]} + 6'd1 <= end_sample[0][27:22])
                  && (position_q[24:22] < level2_published);
    block_level = 2'd0;
    block_next = position_q + 25'h0004000;
    block_index = position_q[23:14];
    if (level2_fits) begin
      block_level = 2'd3;
      block_next = position_q + 25'h0400000;
      block_index = {8'd0, position_q[23:22]};
    end else if (level1_fits) begin
      block_level = 2'd2;
      block_next = position_q + 25'h0040000;
      block_index = {4'd0, position_q[23:18]};
    end else if (fine_fits) begin
      block_level = 2'd1;
    end
    block_closes = {3'd0, block_next} == end_sample[0];
  end

  // next pass
  logic                  advance;
  logic [COUNT_BITS-1:0] shift;
  logic [B:0][43:0]      candidate_next;

  assign advance = run && !finished && (setup_q == 2'd0) && (!pass_valid || take);

  always_comb begin
    shift = '0;
    if (setup_q == 2'd2) begin
      shift = COUNT_BITS'(B);
    end else if (setup_q == 2'd1) begin
      shift = COUNT_BITS'(1);
    end else if (advance && deliverable[0]) begin
      shift = (block_level != 2'd0) ? COUNT_BITS'(block_closes) : ends;
    end
    for (int index = 0; index <= B; index++) begin
      candidate_next[index] = extended[index + int'(shift)];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
      candidate_q <= '0;
      column_q <= '0;
      start_odd_q <= 1'b0;
      same_word_q <= 1'b0;
      setup_q <= '0;
      finished <= 1'b1;
      empty <= 1'b0;
      pass_valid <= 1'b0;
      pass_pyramid <= 1'b0;
      pass_level <= '0;
      pass_block <= '0;
      pass_word <= '0;
      pass_new_word <= 1'b0;
      pass_first <= '0;
      pass_last <= '0;
      pass_count <= '0;
      pass_end <= '0;
      pass_wide <= '0;
      pass_final <= 1'b0;
    end else if (clear) begin
      setup_q <= '0;
      finished <= 1'b1;
      empty <= 1'b0;
      pass_valid <= 1'b0;
    end else if (load) begin
      // two setup shifts turn the start into the ends of columns 0 to B
      position_q <= {1'b0, start_position[39:16]};
      candidate_q[B] <= {4'd0, start_position};
      column_q <= '0;
      start_odd_q <= start_position[16];
      same_word_q <= 1'b0;
      setup_q <= 2'd2;
      finished <= 1'b0;
    end else if (setup_q != 2'd0) begin
      candidate_q <= candidate_next;
      setup_q <= setup_q - 2'd1;
    end else if (advance) begin
      candidate_q <= candidate_next;
      if (!deliverable[0]) begin
        // only the first column can fail here, which makes the readout empty
        finished <= 1'b1;
        empty <= 1'b1;
        pass_valid <= 1'b0;
      end else if (block_level != 2'd0) begin
        pass_valid <= 1'b1;
        pass_pyramid <= 1'b1;
        pass_level <= block_level;
        pass_block <= block_index;
        pass_new_word <= 1'b0;
        pass_first <= 4'd0;
        pass_last <= 4'd1;
        pass_count <= COUNT_BITS'(block_closes);
        pass_end <= {B{4'd1}};
        pass_wide <= B'(end_wide[0]);
        pass_final <= block_closes && !deliverable[1];
        finished <= block_closes && !deliverable[1];
        position_q <= block_next;
        if (block_closes) begin
          column_q <= column_q + 12'd1;
          start_odd_q <= end_sample[0][0];
        end
      end else begin
        pass_valid <= 1'b1;
        pass_pyramid <= 1'b0;
        pass_level <= 2'd0;
        pass_word <= position_q[23:4];
        pass_new_word <= !same_word_q;
        pass_first <= position_q[3:0];
        pass_last <= raw_last;
        pass_count <= ends;
        pass_end <= end_lane;
        pass_wide <= end_wide;
        pass_final <= raw_final;
        finished <= raw_final;
        same_word_q <= more;
        position_q <= more ? end_sample[B-1][24:0] : word_end;
        column_q <= column_q + 12'(ends);
        if (ends != '0) begin
          start_odd_q <= 1'(end_sample[ends-COUNT_BITS'(1)]);
        end
      end
    end else if (take) begin
      pass_valid <= 1'b0;
    end
  end

endmodule
