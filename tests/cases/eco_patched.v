// eco_patched.v -- patched netlist that masks the ready register
module pbuf (core_clk, scan_en, ready_in, eligible);
  input core_clk;
  input scan_en;
  input ready_in;
  output eligible;
  wire ready_n;
  wire crowded_n;
  wire \pair_selector.half_ready[0] ;
  SDFHx1_ASAP7_75t_R \queue_table.ready_half[0]_reg  (.CLK(core_clk), .D(ready_in), .QN(ready_n), .SE(scan_en), .SI(1'b0));
  SDFHx1_ASAP7_75t_R \pair_selector.overflow_crowded_reg  (.CLK(core_clk), .D(ready_in), .QN(crowded_n), .SE(scan_en), .SI(1'b0));
  NOR2x1_ASAP7_75t_R _1_ (.A(ready_n), .B(crowded_n), .Y(\pair_selector.half_ready[0] ));
  BUFx2_ASAP7_75t_R _2_ (.A(\pair_selector.half_ready[0] ), .Y(eligible));
endmodule
