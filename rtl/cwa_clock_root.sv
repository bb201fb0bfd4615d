// Clock and reset root of the pool: AXI clock divider, slice clock gates and reset synchronizers.
module cwa_clock_root
  import cwa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              axi_rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic              axi_clk_sync,
  input  logic [SLICES-1:0] slice_clk_en,
  output logic              axi_clk,
  output logic              core_rst_n,
  output logic              core_rst_async_n,
  output logic              axi_rst_n_sync,
  output logic              axi_rst_async_n,
  output logic [SLICES-1:0] slice_clk
);

  // AXI CLOCK
  // The divider stops only while both resets are low, so that either domain can be reset
  // alone while the other keeps its clock. Its release is synchronized to clk.
  logic divider_pin_n;
  logic divider_rst_n;

  assign divider_pin_n = rst_n | axi_rst_n;

  cwa_reset_sync u_divider_reset (
    .clk         (clk),
    .rst_pin_n   (divider_pin_n),
    .stop_n      (1'b1),
    .test_mode   (test_mode),
    .rst_async_n (divider_rst_n),
    .rst_n       ()
  );

  cwa_clock_divider u_axi_divider (
    .clk        (clk),
    .rst_n      (divider_rst_n),
    .test_mode  (test_mode),
    .phase_sync (axi_clk_sync),
    .clk_out    (axi_clk)
  );

  // RESETS
  cwa_reset_sync u_core_reset (
    .clk         (clk),
    .rst_pin_n   (rst_n),
    .stop_n      (1'b1),
    .test_mode   (test_mode),
    .rst_async_n (core_rst_async_n),
    .rst_n       (core_rst_n)
  );

  cwa_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .rst_pin_n   (axi_rst_n),
    .stop_n      (divider_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (axi_rst_async_n),
    .rst_n       (axi_rst_n_sync)
  );

  // SLICE CLOCK GATES
  // Each enable is registered beside its gate. The gates and these flops are clocked at the
  // root, ahead of the spine's tree, so the enable would otherwise have the spine's insertion
  // delay less than a cycle to cross the spine. Set at once by a core reset, so that every
  // slice sees its reset on a running clock.
  logic [SLICES-1:0] slice_enable_q;
  logic [SLICES-1:0] slice_gate_enable;

  always_ff @(posedge clk or negedge core_rst_async_n) begin
    if (!core_rst_async_n)
      slice_enable_q <= '1;
    else
      slice_enable_q <= slice_clk_en;
  end

  assign slice_gate_enable = slice_enable_q | {SLICES{test_mode}};

  for (genvar k = 0; k < SLICES; k++) begin : g_slice_gate
    cwa_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_gate_enable[k]),
      .scan_enable (scan_en),
      .gated_clk   (slice_clk[k])
    );
  end

endmodule
