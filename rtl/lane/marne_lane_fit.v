// Three-point fit around the correlation peak and the estimate output
//
// With cm, c0 and cp the correlations at the peak lag and its two neighbours, num = cp - cm and
// den = 2 (2 c0 - cm - cp), and the fraction is (q + 1) / 2 with q = floor(32 |num| / den),
// signed as num. A restoring divider finds the five bits of q in five clk_h steps. A peak on an
// end lag, or a zero denominator, gives no fraction.
module marne_lane_fit #(
    parameter LAGS = 16
) (
    input  wire               clk_h,
    input  wire               rst_h_n,
    input  wire [22*LAGS-1:0] correlation,
    input  wire [4:0]         peak_index,
    input  wire [21:0]        peak_value,
    input  wire               peak_valid,
    input  wire               window_invalid,
    output reg                est_valid,
    output reg  [8:0]         est_offset,
    output reg  [1:0]         est_flags
);

    localparam integer LAST_LAG = LAGS - 1;
    localparam integer HALF = LAGS / 2;

    wire [22*LAGS-1:0] left_terms;
    wire [22*LAGS-1:0] right_terms;
    reg  [21:0]        left;
    reg  [21:0]        right;
    integer            lag;

    reg [21:0] left_held;
    reg [21:0] right_held;
    reg [21:0] center_held;
    reg [4:0]  index_held;
    reg        end_held;

    reg [22:0] difference;
    reg [22:0] neighbour_sum;
    reg [21:0] center;
    reg [4:0]  fit_index;
    reg        fit_end;

    reg [23:0] divisor;
    reg [22:0] remainder;
    reg [4:0]  quotient;
    reg        negative;
    reg        flat;
    reg [4:0]  lag_index;
    reg        end_lag;

    reg [7:0]  stage;

    // neighbour select
    genvar term;
    generate
        for (term = 0; term < LAGS; term = term + 1) begin : g_term
            localparam [4:0] PEAK_ABOVE = term + 1;

            assign left_terms[22*term +: 22] = {22{peak_index == PEAK_ABOVE}} & correlation[22*term +: 22];

            if (term == 0) begin : g_first
                assign right_terms[21:0] = 22'd0;
            end else begin : g_next
                localparam [4:0] PEAK_BELOW = term - 1;

                assign right_terms[22*term +: 22] = {22{peak_index == PEAK_BELOW}} & correlation[22*term +: 22];
            end
        end
    endgenerate

    always @(*) begin
        left = 22'd0;
        right = 22'd0;
        for (lag = 0; lag < LAGS; lag = lag + 1) begin
            left = left | left_terms[22*lag +: 22];
            right = right | right_terms[22*lag +: 22];
        end
    end

    // neighbour registers
    always @(posedge clk_h) begin
        left_held <= left;
        right_held <= right;
        center_held <= peak_value;
        index_held <= peak_index;
        end_held <= (peak_index == 5'd0) | (peak_index == LAST_LAG[4:0]);
    end

    wire [22:0] left_extended = {left_held[21], left_held};
    wire [22:0] right_extended = {right_held[21], right_held};

    // numerator and neighbour sum
    always @(posedge clk_h) begin
        difference <= right_extended - left_extended;
        neighbour_sum <= left_extended + right_extended;
        center <= center_held;
        fit_index <= index_held;
        fit_end <= end_held;
    end

    // denominator and magnitude
    wire [23:0] denominator = {center, 2'b00} - {neighbour_sum, 1'b0};
    wire [22:0] magnitude = difference[22] ? 23'd0 - difference : difference;

    always @(posedge clk_h) begin
        divisor <= denominator;
        flat <= denominator == 24'd0;
        negative <= difference[22];
        lag_index <= fit_index;
        end_lag <= fit_end;
    end

    // restoring divider
    wire [23:0] doubled = {remainder, 1'b0};
    wire        fits = doubled >= divisor;
    wire [22:0] reduced = doubled[22:0] - divisor[22:0];

    always @(posedge clk_h) begin
        if (stage[1])
            remainder <= magnitude;
        else if (fits)
            remainder <= reduced;
        else
            remainder <= doubled[22:0];
        quotient <= {quotient[3:0], fits};
    end

    always @(posedge clk_h) begin
        if (!rst_h_n)
            stage <= 8'd0;
        else
            stage <= {stage[6:0], peak_valid};
    end

    // offset in 1/16 sample
    wire [3:0] rounded = quotient[4:1] + {3'd0, quotient[0]};
    wire [8:0] magnitude_fraction = {5'd0, rounded};
    wire [8:0] fraction = (flat | end_lag) ? 9'd0 : negative ? 9'd0 - magnitude_fraction : magnitude_fraction;
    wire [4:0] lag_signed = lag_index - HALF[4:0];
    wire [8:0] offset = {lag_signed, 4'b0000} + fraction;

    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            est_valid <= 1'b0;
            est_flags <= 2'b00;
        end else begin
            est_valid <= stage[7];
            if (stage[7])
                est_flags <= {window_invalid, end_lag};
        end
    end

    always @(posedge clk_h) begin
        if (stage[7])
            est_offset <= offset;
    end

endmodule
