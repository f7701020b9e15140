module rdd_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_q;
  logic release_q;
  logic sync_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      release_q <= meta_q;
    end
  end

  generate
    if (SYNC_ASSERT) begin : g_sync_assert
      logic assert_q;

      // no reset on this stage, so that its output also asserts on a clock edge
      always_ff @(posedge clk) begin
        assert_q <= release_q;
      end

      assign sync_n = assert_q;
    end else begin : g_async_assert
      assign sync_n = release_q;
    end
  endgenerate

  // scan shift takes the reset from the pin, so that shifting never resets a chain
  assign rst_out_n = test_mode ? rst_in_n : sync_n;

endmodule
