// Gearbox against a changed copy, on the same inputs, from a start of zeros
module proof_lane_gearbox (
    input wire        clk_h,
    input wire        rst_h_n,
    input wire [31:0] beat0_data,
    input wire        beat0_valid,
    input wire [31:0] beat1_data,
    input wire        beat1_valid,
    input wire        beat1_start,
    input wire [31:0] beat2_data,
    input wire        beat2_valid,
    input wire        beat2_start
);

    wire        record_start_a;
    wire        record_dropped_a;
    wire        rec_valid_a;
    wire [63:0] rec_data_a;
    wire        rec_last_a;
    wire        rec_bad_a;
    wire        record_start_b;
    wire        record_dropped_b;
    wire        rec_valid_b;
    wire [63:0] rec_data_b;
    wire        rec_last_b;
    wire        rec_bad_b;

    marne_lane_gearbox u_original (
        .clk_h          (clk_h),
        .rst_h_n        (rst_h_n),
        .beat0_data     (beat0_data),
        .beat0_valid    (beat0_valid),
        .beat1_data     (beat1_data),
        .beat1_valid    (beat1_valid),
        .beat1_start    (beat1_start),
        .beat2_data     (beat2_data),
        .beat2_valid    (beat2_valid),
        .beat2_start    (beat2_start),
        .record_start   (record_start_a),
        .record_dropped (record_dropped_a),
        .rec_valid      (rec_valid_a),
        .rec_data       (rec_data_a),
        .rec_last       (rec_last_a),
        .rec_bad        (rec_bad_a)
    );

    `CHANGED u_changed (
        .clk_h          (clk_h),
        .rst_h_n        (rst_h_n),
        .beat0_data     (beat0_data),
        .beat0_valid    (beat0_valid),
        .beat1_data     (beat1_data),
        .beat1_valid    (beat1_valid),
        .beat1_start    (beat1_start),
        .beat2_data     (beat2_data),
        .beat2_valid    (beat2_valid),
        .beat2_start    (beat2_start),
        .record_start   (record_start_b),
        .record_dropped (record_dropped_b),
        .rec_valid      (rec_valid_b),
        .rec_data       (rec_data_b),
        .rec_last       (rec_last_b),
        .rec_bad        (rec_bad_b)
    );

    // Every output the rest of the lane reads, in every cycle
    always @* begin
        assert (record_start_a == record_start_b);
        assert (record_dropped_a == record_dropped_b);
        assert (rec_valid_a == rec_valid_b);
        assert (rec_data_a == rec_data_b);
        assert (rec_last_a == rec_last_b);
        assert (rec_bad_a == rec_bad_b);
    end

endmodule
