// One correlator lag: two registered products and a 22-bit accumulator
module marne_lane_lag_unit (
    input  wire        clk_h,
    input  wire [7:0]  window_low,
    input  wire [7:0]  window_high,
    input  wire [15:0] template_pair,
    input  wire        clear,
    output reg  [21:0] correlation
);

    reg signed [15:0] product_low;
    reg signed [15:0] product_high;

    // products
    always @(posedge clk_h) begin
        product_low <= $signed(window_low) * $signed(template_pair[7:0]);
        product_high <= $signed(window_high) * $signed(template_pair[15:8]);
    end

    // accumulate
    wire [21:0] previous = clear ? 22'd0 : correlation;
    wire [21:0] low_extended = {{6{product_low[15]}}, product_low};
    wire [21:0] high_extended = {{6{product_high[15]}}, product_high};

    always @(posedge clk_h) begin
        correlation <= previous + low_extended + high_extended;
    end

endmodule
