// clock_gate wrapper onto the kit's integrated clock gate
(* techmap_celltype = "clock_gate" *)
module clock_gate_to_icg (clk, enable, test_enable, gated_clk);
  input clk;
  input enable;
  input test_enable;
  output gated_clk;

  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
endmodule
