// =====================================================================
// scan_unbalanced.v
// Two scan chains of unequal length, one without lockup
// =====================================================================
module scan_unbalanced (core_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire d;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;

  SDFHx1_ASAP7_75t_R first_0 (.CLK(core_clk), .D(d), .QN(q0), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R first_1 (.CLK(core_clk), .D(d), .QN(q1), .SE(scan_en), .SI(q0));
  SDFHx1_ASAP7_75t_R first_2 (.CLK(core_clk), .D(d), .QN(q2), .SE(scan_en), .SI(q1));
  DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(core_clk), .D(q2), .Q(scan_out[0]));
  SDFHx1_ASAP7_75t_R second_0 (.CLK(core_clk), .D(d), .QN(q3), .SE(scan_en), .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_R second_1 (.CLK(core_clk), .D(d), .QN(q4), .SE(scan_en), .SI(q3));
  BUFx2_ASAP7_75t_R output_1 (.A(q4), .Y(scan_out[1]));
  TIELOx1_ASAP7_75t_R tie_0 (.L(d));
endmodule
