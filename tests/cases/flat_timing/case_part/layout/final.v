// ============================================================================
// final.v
// Partition netlist of the flat timing test case
// ============================================================================
module case_part (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_leaf;
  wire n1;
  wire n2;
  wire n3;
  wire q_int;

  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk_leaf), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L stage0 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L stage1 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk_leaf), .D(n3), .QN(q_int));
  BUFx2_ASAP7_75t_L port_buffer (.A(q_int), .Y(q));
endmodule
