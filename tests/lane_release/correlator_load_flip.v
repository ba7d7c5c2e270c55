// Cross-correlator whose sample count loads with the bits of LOAD_FLIP inverted
//
// The shift register holds LAGS/2 zero samples followed by the 64 window samples, and zeros
// shift in at the top, so position u + 2c holds W[u + 2c - LAGS/2] after c steps. Lag unit u
// multiplies positions u and u + 1 by template samples 2c and 2c + 1, which gives
// C(u - LAGS/2) after the 32 steps. The results stay in the accumulators until the next load,
// because the template pair is zero outside a correlation.
module marne_lane_correlator_load_flip #(
    parameter LAGS = 16
) (
    input  wire               clk_h,
    input  wire               rst_h_n,
    input  wire               scan_en,
    input  wire               load,
    input  wire [511:0]       window,
    input  wire [15:0]        template_pair,
    output reg  [4:0]         pair_index,
    output wire               pair_enable,
    output wire [22*LAGS-1:0] correlation,
    output reg                done
);

    localparam SAMPLES = 64 + LAGS / 2;

    wire [8*SAMPLES-1:0] samples;
    reg                  active;
    reg                  first_step;
    reg                  first_product;
    reg                  last_product;

    // step sequence
    assign pair_enable = load | (active & (pair_index != 5'd0));

    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            active <= 1'b0;
            pair_index <= 5'd0;
            first_step <= 1'b0;
            first_product <= 1'b0;
            last_product <= 1'b0;
            done <= 1'b0;
        end else begin
            if (load)
                active <= 1'b1;
            else if (pair_index == 5'd0)
                active <= 1'b0;
            if (pair_enable)
                pair_index <= pair_index + 5'd1;
            first_step <= load;
            first_product <= first_step;
            last_product <= active & (pair_index == 5'd0);
            done <= last_product;
        end
    end

    // window shift register
    // Zeros shift in at the top, two positions a step, so (SAMPLES + 1) / 2 steps after a load
    // every sample is zero and stays so until the next load. The register's clock stops until then.
    reg  [5:0] shifts_left;
    wire       sample_clk;

    always @(posedge clk_h) begin
        if (!rst_h_n)
            shifts_left <= 6'd0;
        else if (load)
            shifts_left <= ((SAMPLES + 1) / 2) ^ `LOAD_FLIP;
        else if (shifts_left != 6'd0)
            shifts_left <= shifts_left - 6'd1;
    end

    marne_clock_gate u_sample_gate (
        .clk         (clk_h),
        .enable      (load | (shifts_left != 6'd0)),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    genvar position;
    generate
        for (position = 0; position < SAMPLES; position = position + 1) begin : g_sample
            wire [7:0] loaded;
            wire [7:0] shifted;
            reg  [7:0] sample;

            if (position < LAGS / 2) begin : g_low
                assign loaded = 8'd0;
            end else begin : g_window
                assign loaded = window[8*(position-LAGS/2) +: 8];
            end

            if (position + 2 < SAMPLES) begin : g_shift
                assign shifted = samples[8*(position+2) +: 8];
            end else begin : g_top
                assign shifted = 8'd0;
            end

            always @(posedge sample_clk) begin
                sample <= load ? loaded : shifted;
            end

            assign samples[8*position +: 8] = sample;
        end
    endgenerate

    // lag units
    genvar lag;
    generate
        for (lag = 0; lag < LAGS; lag = lag + 1) begin : g_lag
            marne_lane_lag_unit u_lag (
                .clk_h         (clk_h),
                .window_low    (samples[8*lag +: 8]),
                .window_high   (samples[8*(lag+1) +: 8]),
                .template_pair (template_pair),
                .clear         (first_product),
                .correlation   (correlation[22*lag +: 22])
            );
        end
    endgenerate

endmodule
