// ============================================================================
// final.v
// Top netlist of the flat timing test case, two partition copies
// ============================================================================
module case_top (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire clk_trunk;
  wire clk_top;
  wire a0;
  wire a1;
  wire a2;
  wire dout_int;

  BUFx4_ASAP7_75t_L trunk (.A(clk), .Y(clk_trunk));
  BUFx4_ASAP7_75t_L branch (.A(clk_trunk), .Y(clk_top));
  DFFHQNx1_ASAP7_75t_L entry (.CLK(clk_top), .D(din), .QN(a0));
  case_part u_part0 (.clk(clk_trunk), .d(a0), .q(a1));
  case_part u_part1 (.clk(clk_trunk), .d(a1), .q(a2));
  DFFHQNx1_ASAP7_75t_L exit (.CLK(clk_top), .D(a2), .QN(dout_int));
  BUFx2_ASAP7_75t_L port_buffer (.A(dout_int), .Y(dout));
endmodule
