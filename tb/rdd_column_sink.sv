module rdd_column_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        col_valid,
  output logic        col_ready,
  input  logic [36:0] col_data
);
  import rdd_bench_pkg::*;
  import rdd_model_pkg::*;

  int          reset_edges = 0;
  logic        reset_reported = 0;
  logic        held_valid = 0;
  logic [36:0] held_data = '0;
  int          burst_left = 0;

  initial col_ready = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges > 0 && col_valid && !reset_reported) begin
        fail("col_valid high during rst_pix_n");
        reset_reported <= 1'b1;
      end
      held_valid <= 1'b0;
    end else begin
      reset_edges <= 0;
      reset_reported <= 1'b0;
      if (held_valid && (!col_valid || col_data != held_data))
        fail("column record withdrawn or changed before it was accepted");
      held_valid <= col_valid && !col_ready;
      held_data <= col_data;
      if (col_valid && !col_ready)
        sink_stalled++;
      if (col_valid && col_ready) begin
        received.push_back(record_t'(col_data));
        received_cycle.push_back(core_cycle);
      end
    end

    // ready patterns
    case (sink_mode)
      READY_HIGH: col_ready <= 1'b1;
      READY_LOW: col_ready <= 1'b0;
      READY_RANDOM: col_ready <= ($urandom_range(99) < sink_ready_percent);
      default: begin
        if (burst_left == 0) begin
          col_ready <= !col_ready;
          burst_left <= int'($urandom_range(col_ready ? sink_low_longest : sink_high_longest, 1)) - 1;
        end else begin
          burst_left <= burst_left - 1;
        end
      end
    endcase
  end

endmodule
