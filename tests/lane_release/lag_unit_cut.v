// Lag unit cut out for the proof: it shows its clear, and its two samples while the template
// pair is not zero, since a zero pair gives zero products whatever the samples hold
module marne_lane_lag_unit (
    input  wire        clk_h,
    input  wire [7:0]  window_low,
    input  wire [7:0]  window_high,
    input  wire [15:0] template_pair,
    input  wire        clear,
    output wire [21:0] correlation
);

    assign correlation = {clear, 5'd0, (template_pair == 16'd0) ? 16'd0 : {window_high, window_low}};

endmodule
