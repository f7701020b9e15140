module rdd_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [24:0] divisor,
  output logic [32:0] reciprocal,
  output logic [16:0] reciprocal_small,
  output logic        ready
);

  // ceil(2^32 / n) is floor((2^32 - 1) / n) + 1, so the dividend is all ones
  logic [24:0] divisor_q;
  logic [24:0] remainder_q;
  logic [5:0]  count_q;
  logic        busy_q;
  logic        carry_q;
  logic [25:0] shifted;
  logic [25:0] difference;

  // the trial subtraction selects its upper half by the borrow of the lower half
  logic [13:0] lower_difference;
  logic [12:0] upper_plain;
  logic [12:0] upper_borrow;

  assign shifted = {remainder_q, 1'b1};
  assign lower_difference = {1'b0, shifted[12:0]} - {1'b0, divisor_q[12:0]};
  assign upper_plain = shifted[25:13] - {1'b0, divisor_q[24:13]};
  assign upper_borrow = shifted[25:13] - {1'b0, divisor_q[24:13]} - 13'd1;
  assign difference = {lower_difference[13] ? upper_borrow : upper_plain, lower_difference[12:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_q <= '0;
      remainder_q <= '0;
      count_q <= '0;
      busy_q <= 1'b0;
      carry_q <= 1'b0;
      ready <= 1'b0;
      reciprocal <= '0;
    end else if (start) begin
      divisor_q <= divisor;
      remainder_q <= '0;
      count_q <= '0;
      busy_q <= 1'b1;
      ready <= 1'b0;
      reciprocal <= '0;
    end else if (busy_q) begin
      count_q <= count_q + 1'b1;
      if (count_q < 6'd32) begin
        if (!difference[25]) begin
          remainder_q <= difference[24:0];
          reciprocal <= {reciprocal[31:0], 1'b1};
        end else begin
          remainder_q <= shifted[24:0];
          reciprocal <= {reciprocal[31:0], 1'b0};
        end
      end else if (count_q == 6'd32) begin
        // the final increment runs over three cycles, eleven bits at a time
        {carry_q, reciprocal[10:0]} <= {1'b0, reciprocal[10:0]} + 12'd1;
      end else if (count_q == 6'd33) begin
        {carry_q, reciprocal[21:11]} <= {1'b0, reciprocal[21:11]} + 12'(carry_q);
      end else if (count_q == 6'd34) begin
        reciprocal[32:22] <= reciprocal[32:22] + 11'(carry_q);
      end else begin
        busy_q <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // ceil(2^16 / n) equals ceil(ceil(2^32 / n) / 2^16)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal_small <= '0;
    end else if (busy_q && (count_q == 6'd35)) begin
      reciprocal_small <= reciprocal[32:16] + 17'(reciprocal[15:0] != 16'd0);
    end
  end

endmodule
