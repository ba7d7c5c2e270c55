module marne_lane(clk_s, din, dout, scan_en, scan_in);
  input clk_s;
  input din;
  output dout;
  input scan_en;
  input scan_in;
  wire _0_;
  wire _1_;
  INVx1_ASAP7_75t_R _2_ (
    .A(din),
    .Y(_0_)
  );
  DFFHQNx1_ASAP7_75t_R \u_a.q$_DFF_P_  (
    .CLK(clk_s),
    .D(_0_),
    .QN(_1_)
  );
  assign dout = _1_;
endmodule
