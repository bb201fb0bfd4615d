// A register chain whose links carry hold cells: repair_timing's hold12 and
// hold13, and the ECO's eco_hold_1 to eco_hold_5. Together they take 12.7% of
// the standard-cell area, repair_timing's alone 3.6%.
module hold_share_eco (clk, enable, din, dout);
  input clk;
  input enable;
  input din;
  output dout;
  wire [7:0] stage;
  wire [7:0] gated;
  wire [7:1] delayed;

  DFFHQNx1_ASAP7_75t_R u_stage_0 (.D(din), .CLK(clk), .QN(stage[0]));
  DFFHQNx1_ASAP7_75t_R u_stage_1 (.D(delayed[1]), .CLK(clk), .QN(stage[1]));
  DFFHQNx1_ASAP7_75t_R u_stage_2 (.D(delayed[2]), .CLK(clk), .QN(stage[2]));
  DFFHQNx1_ASAP7_75t_R u_stage_3 (.D(delayed[3]), .CLK(clk), .QN(stage[3]));
  DFFHQNx1_ASAP7_75t_R u_stage_4 (.D(delayed[4]), .CLK(clk), .QN(stage[4]));
  DFFHQNx1_ASAP7_75t_R u_stage_5 (.D(delayed[5]), .CLK(clk), .QN(stage[5]));
  DFFHQNx1_ASAP7_75t_R u_stage_6 (.D(delayed[6]), .CLK(clk), .QN(stage[6]));
  DFFHQNx1_ASAP7_75t_R u_stage_7 (.D(delayed[7]), .CLK(clk), .QN(stage[7]));

  NAND2xp5_ASAP7_75t_R u_gate_0 (.A(stage[0]), .B(enable), .Y(gated[0]));
  NAND2xp5_ASAP7_75t_R u_gate_1 (.A(stage[1]), .B(enable), .Y(gated[1]));
  NAND2xp5_ASAP7_75t_R u_gate_2 (.A(stage[2]), .B(enable), .Y(gated[2]));
  NAND2xp5_ASAP7_75t_R u_gate_3 (.A(stage[3]), .B(enable), .Y(gated[3]));
  NAND2xp5_ASAP7_75t_R u_gate_4 (.A(stage[4]), .B(enable), .Y(gated[4]));
  NAND2xp5_ASAP7_75t_R u_gate_5 (.A(stage[5]), .B(enable), .Y(gated[5]));
  NAND2xp5_ASAP7_75t_R u_gate_6 (.A(stage[6]), .B(enable), .Y(gated[6]));
  NAND2xp5_ASAP7_75t_R u_gate_7 (.A(stage[7]), .B(enable), .Y(gated[7]));
  assign dout = gated[7];

  HB1xp67_ASAP7_75t_R hold12 (.A(gated[0]), .Y(delayed[1]));
  HB1xp67_ASAP7_75t_R hold13 (.A(gated[1]), .Y(delayed[2]));
  HB1xp67_ASAP7_75t_R eco_hold_1 (.A(gated[2]), .Y(delayed[3]));
  HB1xp67_ASAP7_75t_R eco_hold_2 (.A(gated[3]), .Y(delayed[4]));
  HB1xp67_ASAP7_75t_R eco_hold_3 (.A(gated[4]), .Y(delayed[5]));
  HB1xp67_ASAP7_75t_R eco_hold_4 (.A(gated[5]), .Y(delayed[6]));
  HB1xp67_ASAP7_75t_R eco_hold_5 (.A(gated[6]), .Y(delayed[7]));
endmodule
