// eco_base.v -- base netlist whose ready register was renamed
module pbuf (core_clk, scan_en, ready_in, eligible);
  input core_clk;
  input scan_en;
  input ready_in;
  output eligible;
  wire ready_n;
  SDFHx1_ASAP7_75t_R \queue_table.ready_kept[0]_reg  (.CLK(core_clk), .D(ready_in), .QN(ready_n), .SE(scan_en), .SI(1'b0));
  INVx1_ASAP7_75t_R _1_ (.A(ready_n), .Y(eligible));
endmodule
