// Stitched lane whose spare flop is clocked by clk_h, where a spare takes its clock from its tie cell (failing case)
module marne_lane (clk_s, clk_h, scan_en, scan_in, scan_out);
 input clk_s;
 input clk_h;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 wire spare_00_tie_lo;
 wire n0_0, n0_1, n1_0, n1_1, n2_0, n2_1, n3_0, n3_1;

 SDFHx1_ASAP7_75t_R f0_0 (.CLK(clk_h), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(n0_0));
 SDFHx1_ASAP7_75t_R f0_1 (.CLK(clk_h), .D(1'b0), .SE(scan_en), .SI(n0_0), .QN(n0_1));
 SDFHx1_ASAP7_75t_R f0_2 (.CLK(clk_h), .D(1'b0), .SE(scan_en), .SI(n0_1), .QN(scan_out[0]));

 SDFHx1_ASAP7_75t_R f1_0 (.CLK(clk_h), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(n1_0));
 SDFHx1_ASAP7_75t_R f1_1 (.CLK(clk_h), .D(1'b0), .SE(scan_en), .SI(n1_0), .QN(n1_1));
 SDFHx1_ASAP7_75t_R f1_2 (.CLK(clk_h), .D(1'b0), .SE(scan_en), .SI(n1_1), .QN(scan_out[1]));

 SDFHx1_ASAP7_75t_R f2_0 (.CLK(clk_h), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(n2_0));
 BUFx2_ASAP7_75t_R b2_0 (.A(n2_0), .Y(n2_1));
 SDFHx1_ASAP7_75t_R f2_1 (.CLK(clk_h), .D(1'b0), .SE(scan_en), .SI(n2_1), .QN(scan_out[2]));

 SDFHx1_ASAP7_75t_R f3_0 (.CLK(clk_s), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(n3_0));
 INVx2_ASAP7_75t_R i3_0 (.A(n3_0), .Y(n3_1));
 SDFHx1_ASAP7_75t_R f3_1 (.CLK(clk_s), .D(1'b0), .SE(scan_en), .SI(n3_1), .QN(scan_out[3]));
 TIELOx1_ASAP7_75t_R spare_00_tie (.L(spare_00_tie_lo));
 DFFHQNx1_ASAP7_75t_R spare_00_flop (.CLK(clk_h), .D(spare_00_tie_lo), .QN());
endmodule
