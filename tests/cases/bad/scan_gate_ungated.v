// =====================================================================
// scan_gate_ungated.v
// One scan chain whose output gate is enabled by scan_en, not by
// test_mode
// =====================================================================
module scan_gate_ungated (core_clk, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire d;
  wire q0;
  wire q1;
  wire l0;
  wire en;

  SDFHx1_ASAP7_75t_R first_0 (.CLK(core_clk), .D(d), .QN(q0), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R first_1 (.CLK(core_clk), .D(d), .QN(q1), .SE(scan_en), .SI(q0));
  DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(core_clk), .D(q1), .Q(l0));
  BUFx2_ASAP7_75t_R enable_0 (.A(scan_en), .Y(en));
  AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(l0), .B(en), .Y(scan_out[0]));
  TIELOx1_ASAP7_75t_R tie_0 (.L(d));
endmodule
