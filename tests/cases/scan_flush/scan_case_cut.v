// ============================================================================
// scan_case_cut.v
// The scan flush case with chain 1 cut at its buffer
// ============================================================================
module scan_case (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire gated_clk;
  wire buffered_clk;
  wire [9:0] q;
  wire [9:0] d;
  wire link_buffered;
  wire link_inverted;

  // Clock: a buffer for chains 0 and 1, a gate held off in function for chain 2
  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(buffered_clk));
  ICGx1_ASAP7_75t_L clock_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));

  // Functional data between the flops
  NAND2xp5_ASAP7_75t_L logic0 (.A(q[9]), .B(rst_n), .Y(d[0]));
  INVx1_ASAP7_75t_L logic1 (.A(q[0]), .Y(d[1]));
  NOR2xp33_ASAP7_75t_L logic2 (.A(q[1]), .B(q[4]), .Y(d[2]));
  INVx1_ASAP7_75t_L logic3 (.A(q[2]), .Y(d[3]));
  NAND2xp5_ASAP7_75t_L logic4 (.A(q[3]), .B(q[7]), .Y(d[4]));
  INVx1_ASAP7_75t_L logic5 (.A(q[4]), .Y(d[5]));
  INVx1_ASAP7_75t_L logic6 (.A(q[5]), .Y(d[6]));
  INVx1_ASAP7_75t_L logic7 (.A(q[6]), .Y(d[7]));
  INVx1_ASAP7_75t_L logic8 (.A(q[7]), .Y(d[8]));
  INVx1_ASAP7_75t_L logic9 (.A(q[8]), .Y(d[9]));

  // Chain 0: three flops
  SDFHx1_ASAP7_75t_L flop0 (.CLK(buffered_clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
  SDFHx1_ASAP7_75t_L flop1 (.CLK(buffered_clk), .D(d[1]), .SE(scan_en), .SI(q[0]), .QN(q[1]));
  SDFHx1_ASAP7_75t_L flop2 (.CLK(buffered_clk), .D(d[2]), .SE(scan_en), .SI(q[1]), .QN(q[2]));

  // Chain 1: two flops with a repair buffer between them
  SDFHx1_ASAP7_75t_L flop3 (.CLK(buffered_clk), .D(d[3]), .SE(scan_en), .SI(scan_in[1]), .QN(q[3]));
  BUFx2_ASAP7_75t_L hold0 (.A(1'b0), .Y(link_buffered));
  SDFHx1_ASAP7_75t_L flop4 (.CLK(buffered_clk), .D(d[4]), .SE(scan_en), .SI(link_buffered), .QN(q[4]));

  // Chain 2: four flops behind the clock gate
  SDFHx1_ASAP7_75t_L flop5 (.CLK(gated_clk), .D(d[5]), .SE(scan_en), .SI(scan_in[2]), .QN(q[5]));
  SDFHx1_ASAP7_75t_L flop6 (.CLK(gated_clk), .D(d[6]), .SE(scan_en), .SI(q[5]), .QN(q[6]));
  SDFHx1_ASAP7_75t_L flop7 (.CLK(gated_clk), .D(d[7]), .SE(scan_en), .SI(q[6]), .QN(q[7]));
  SDFHx1_ASAP7_75t_L flop8 (.CLK(gated_clk), .D(d[8]), .SE(scan_en), .SI(q[7]), .QN(q[8]));

  // Chain 3: one flop and an inverter to the port
  SDFHx1_ASAP7_75t_L flop9 (.CLK(clk), .D(d[9]), .SE(scan_en), .SI(scan_in[3]), .QN(q[9]));
  INVx1_ASAP7_75t_L port3 (.A(q[9]), .Y(link_inverted));

  assign scan_out[0] = q[2];
  assign scan_out[1] = q[4];
  assign scan_out[2] = q[8];
  assign scan_out[3] = link_inverted;
endmodule
