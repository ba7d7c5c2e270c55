// Release 1.1's correlator against release 1.2's, on the same clock, reset, loads and window
//
// After a load taken out of reset, and until the next reset, the two sample registers hold the
// same values, and release 1.2's holds zero from position SAMPLES - 2 * (FULL - shifts_left) up,
// so it is all zero once its clock has stopped. Before the first such load the two registers
// may differ. Registers start from any value, and reset and loads come at any clk_h edge.
module sample_lemma (
    input wire         clk_h,
    input wire         rst_h_n,
    input wire         load,
    input wire [511:0] window,
    input wire [15:0]  template_pair
);

    localparam LAGS = `PROOF_LAGS;
    localparam SAMPLES = 64 + LAGS / 2;
    localparam FULL = (SAMPLES + 1) / 2;

    // loaded since reset
    reg loaded = 1'b0;

    always @(posedge clk_h) begin
        loaded <= rst_h_n & (loaded | load);
    end

    wire [4:0]         pair_index_a;
    wire               pair_enable_a;
    wire [22*LAGS-1:0] correlation_a;
    wire               done_a;
    wire [4:0]         pair_index_b;
    wire               pair_enable_b;
    wire [22*LAGS-1:0] correlation_b;
    wire               done_b;

    `RELEASE #(
        .LAGS (LAGS)
    ) u_release (
        .clk_h         (clk_h),
        .rst_h_n       (rst_h_n),
        .load          (load),
        .window        (window),
        .template_pair (template_pair),
        .pair_index    (pair_index_a),
        .pair_enable   (pair_enable_a),
        .correlation   (correlation_a),
        .done          (done_a)
    );

    marne_lane_correlator #(
        .LAGS (LAGS)
    ) u_gated (
        .clk_h         (clk_h),
        .rst_h_n       (rst_h_n),
        .scan_en       (1'b0),
        .load          (load),
        .window        (window),
        .template_pair (template_pair),
        .pair_index    (pair_index_b),
        .pair_enable   (pair_enable_b),
        .correlation   (correlation_b),
        .done          (done_b)
    );

    // the invariant
    always @* begin
        if (loaded) begin
            assert (u_release.samples == u_gated.samples);
            assert (u_gated.shifts_left <= FULL);
        end
    end

    genvar position;
    generate
        for (position = 0; position < SAMPLES; position = position + 1) begin : g_zero
            always @* begin
                if (loaded && position + 2 * (FULL - u_gated.shifts_left) >= SAMPLES)
                    assert (u_gated.samples[8*position +: 8] == 8'd0);
            end
        end
    endgenerate

endmodule
