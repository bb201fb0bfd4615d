// Reset synchronizer with asynchronous assertion, two-flop release and a clean copy one edge later.
module cwa_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic stop_n,      // low while this domain's clock is held stopped
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_n
);

  logic [1:0] sync_q;
  logic       clean_q;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n)
      sync_q <= 2'b00;
    else
      sync_q <= {sync_q[0], 1'b1};
  end

  // Changes only on clock edges, except that it is cleared while the clock
  // is held stopped: the AXI clock stops while both resets are low, and the
  // copy would otherwise let the AXI registers run at the first edge after
  // the release.
  always_ff @(posedge clk or negedge stop_n) begin
    if (!stop_n)
      clean_q <= 1'b0;
    else
      clean_q <= sync_q[1];
  end

  // Test mode bypass
  assign rst_async_n = test_mode ? rst_pin_n : sync_q[1];
  assign rst_n       = test_mode ? rst_pin_n : clean_q;

endmodule
