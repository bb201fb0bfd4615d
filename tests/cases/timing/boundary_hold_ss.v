// A slice whose clock passes six RVT delay cells, fed by a spine path that
// carries nine SLVT delay cells and meets hold at FF. RVT slows more than
// SLVT from FF to SS, so at SS the slice's clock falls further behind the
// data, and hold across the boundary fails there alone.
module ss_hold_slice (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire clk_1, clk_2, clk_3, clk_4, clk_5, clk_late, captured;

  HB4xp67_ASAP7_75t_R u_clock_1 (.A(clk), .Y(clk_1));
  HB4xp67_ASAP7_75t_R u_clock_2 (.A(clk_1), .Y(clk_2));
  HB4xp67_ASAP7_75t_R u_clock_3 (.A(clk_2), .Y(clk_3));
  HB4xp67_ASAP7_75t_R u_clock_4 (.A(clk_3), .Y(clk_4));
  HB4xp67_ASAP7_75t_R u_clock_5 (.A(clk_4), .Y(clk_5));
  HB4xp67_ASAP7_75t_R u_clock_6 (.A(clk_5), .Y(clk_late));
  DFFHQNx1_ASAP7_75t_R u_capture (.D(din), .CLK(clk_late), .QN(captured));
  BUFx2_ASAP7_75t_R u_out (.A(captured), .Y(dout));
endmodule

module ss_hold_pool (clk, in_data, eg_data);
  input clk;
  input in_data;
  output [1:0] eg_data;
  wire launch, delayed_1, delayed_2, delayed_3, delayed_4, delayed_5, delayed_6, delayed_7, delayed_8, slice_data, slice0_dout, slice1_dout;

  DFFHQNx1_ASAP7_75t_R u_launch (.D(in_data), .CLK(clk), .QN(launch));
  HB4xp67_ASAP7_75t_SL u_delay_1 (.A(launch), .Y(delayed_1));
  HB4xp67_ASAP7_75t_SL u_delay_2 (.A(delayed_1), .Y(delayed_2));
  HB4xp67_ASAP7_75t_SL u_delay_3 (.A(delayed_2), .Y(delayed_3));
  HB4xp67_ASAP7_75t_SL u_delay_4 (.A(delayed_3), .Y(delayed_4));
  HB4xp67_ASAP7_75t_SL u_delay_5 (.A(delayed_4), .Y(delayed_5));
  HB4xp67_ASAP7_75t_SL u_delay_6 (.A(delayed_5), .Y(delayed_6));
  HB4xp67_ASAP7_75t_SL u_delay_7 (.A(delayed_6), .Y(delayed_7));
  HB4xp67_ASAP7_75t_SL u_delay_8 (.A(delayed_7), .Y(delayed_8));
  HB4xp67_ASAP7_75t_SL u_delay_9 (.A(delayed_8), .Y(slice_data));
  ss_hold_slice u_slice0 (.clk(clk), .din(slice_data), .dout(slice0_dout));
  ss_hold_slice u_slice1 (.clk(clk), .din(slice_data), .dout(slice1_dout));
  DFFHQNx1_ASAP7_75t_L u_egress_0 (.D(slice0_dout), .CLK(clk), .QN(eg_data[0]));
  DFFHQNx1_ASAP7_75t_L u_egress_1 (.D(slice1_dout), .CLK(clk), .QN(eg_data[1]));
endmodule
