// ============================================================================
// final.v
// Flat timing test case with a late clock branch to one partition copy
// ============================================================================
module case_skew (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire clk_trunk;
  wire clk_top;
  wire [7:0] clk_late;
  wire a0;
  wire a1;
  wire a2;
  wire dout_int;

  BUFx4_ASAP7_75t_L trunk (.A(clk), .Y(clk_trunk));
  BUFx4_ASAP7_75t_L branch (.A(clk_trunk), .Y(clk_top));
  BUFx2_ASAP7_75t_L late0 (.A(clk_trunk), .Y(clk_late[0]));
  BUFx2_ASAP7_75t_L late1 (.A(clk_late[0]), .Y(clk_late[1]));
  BUFx2_ASAP7_75t_L late2 (.A(clk_late[1]), .Y(clk_late[2]));
  BUFx2_ASAP7_75t_L late3 (.A(clk_late[2]), .Y(clk_late[3]));
  BUFx2_ASAP7_75t_L late4 (.A(clk_late[3]), .Y(clk_late[4]));
  BUFx2_ASAP7_75t_L late5 (.A(clk_late[4]), .Y(clk_late[5]));
  BUFx2_ASAP7_75t_L late6 (.A(clk_late[5]), .Y(clk_late[6]));
  BUFx2_ASAP7_75t_L late7 (.A(clk_late[6]), .Y(clk_late[7]));
  DFFHQNx1_ASAP7_75t_L entry (.CLK(clk_top), .D(din), .QN(a0));
  case_part u_part0 (.clk(clk_trunk), .d(a0), .q(a1));
  case_part u_part1 (.clk(clk_late[7]), .d(a1), .q(a2));
  DFFHQNx1_ASAP7_75t_L exit (.CLK(clk_top), .D(a2), .QN(dout_int));
  BUFx2_ASAP7_75t_L port_buffer (.A(dout_int), .Y(dout));
endmodule
