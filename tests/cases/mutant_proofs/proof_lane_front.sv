// Lane front end (input stage, gearbox, arm and load control) against one with a changed input
// stage, on the same inputs, from a start of zeros
//
// The window, template, correlator, peak search and fit read only slot_enable, beat1_data, load
// and load_invalid from the front end, so equal front-end outputs give equal lane ports. clk_h is
// clk_s divided by 2, as the top's divider makes it, in either phase.
module proof_lane_front (
    input wire        clk_s,
    input wire        rst_s_n,
    input wire        rst_h_n,
    input wire [31:0] dig_data,
    input wire        dig_valid,
    input wire        dig_trig,
    input wire        ctl_arm
);

    // clk_h from clk_s
    (* anyconst *) reg h_phase;
    reg divider;

    always @(posedge clk_s) begin
        divider <= !divider;
    end

    wire clk_h = divider ^ h_phase;

    // original
    wire [31:0] beat0_data_a;
    wire        beat0_valid_a;
    wire [31:0] beat1_data_a;
    wire        beat1_valid_a;
    wire        beat1_start_a;
    wire [31:0] beat2_data_a;
    wire        beat2_valid_a;
    wire        beat2_start_a;
    wire [15:0] slot_enable_a;
    wire        window_full_a;
    wire        window_invalid_a;
    wire        record_start_a;
    wire        record_dropped_a;
    wire        rec_valid_a;
    wire [63:0] rec_data_a;
    wire        rec_last_a;
    wire        rec_bad_a;
    wire        armed_a;
    wire        load_a;
    wire        load_invalid_a;

    marne_lane_input u_input_a (
        .clk_s          (clk_s),
        .rst_s_n        (rst_s_n),
        .dig_data       (dig_data),
        .dig_valid      (dig_valid),
        .dig_trig       (dig_trig),
        .armed          (armed_a),
        .beat0_data     (beat0_data_a),
        .beat0_valid    (beat0_valid_a),
        .beat1_data     (beat1_data_a),
        .beat1_valid    (beat1_valid_a),
        .beat1_start    (beat1_start_a),
        .beat2_data     (beat2_data_a),
        .beat2_valid    (beat2_valid_a),
        .beat2_start    (beat2_start_a),
        .slot_enable    (slot_enable_a),
        .window_full    (window_full_a),
        .window_invalid (window_invalid_a)
    );

    marne_lane_gearbox u_gearbox_a (
        .clk_h          (clk_h),
        .rst_h_n        (rst_h_n),
        .beat0_data     (beat0_data_a),
        .beat0_valid    (beat0_valid_a),
        .beat1_data     (beat1_data_a),
        .beat1_valid    (beat1_valid_a),
        .beat1_start    (beat1_start_a),
        .beat2_data     (beat2_data_a),
        .beat2_valid    (beat2_valid_a),
        .beat2_start    (beat2_start_a),
        .record_start   (record_start_a),
        .record_dropped (record_dropped_a),
        .rec_valid      (rec_valid_a),
        .rec_data       (rec_data_a),
        .rec_last       (rec_last_a),
        .rec_bad        (rec_bad_a)
    );

    marne_lane_control u_control_a (
        .clk_h          (clk_h),
        .rst_h_n        (rst_h_n),
        .ctl_arm        (ctl_arm),
        .record_start   (record_start_a),
        .record_dropped (record_dropped_a),
        .window_full    (window_full_a),
        .window_invalid (window_invalid_a),
        .armed          (armed_a),
        .load           (load_a),
        .load_invalid   (load_invalid_a)
    );

    // changed input stage
    wire [31:0] beat0_data_b;
    wire        beat0_valid_b;
    wire [31:0] beat1_data_b;
    wire        beat1_valid_b;
    wire        beat1_start_b;
    wire [31:0] beat2_data_b;
    wire        beat2_valid_b;
    wire        beat2_start_b;
    wire [15:0] slot_enable_b;
    wire        window_full_b;
    wire        window_invalid_b;
    wire        record_start_b;
    wire        record_dropped_b;
    wire        rec_valid_b;
    wire [63:0] rec_data_b;
    wire        rec_last_b;
    wire        rec_bad_b;
    wire        armed_b;
    wire        load_b;
    wire        load_invalid_b;

    `CHANGED u_input_b (
        .clk_s          (clk_s),
        .rst_s_n        (rst_s_n),
        .dig_data       (dig_data),
        .dig_valid      (dig_valid),
        .dig_trig       (dig_trig),
        .armed          (armed_b),
        .beat0_data     (beat0_data_b),
        .beat0_valid    (beat0_valid_b),
        .beat1_data     (beat1_data_b),
        .beat1_valid    (beat1_valid_b),
        .beat1_start    (beat1_start_b),
        .beat2_data     (beat2_data_b),
        .beat2_valid    (beat2_valid_b),
        .beat2_start    (beat2_start_b),
        .slot_enable    (slot_enable_b),
        .window_full    (window_full_b),
        .window_invalid (window_invalid_b)
    );

    marne_lane_gearbox u_gearbox_b (
        .clk_h          (clk_h),
        .rst_h_n        (rst_h_n),
        .beat0_data     (beat0_data_b),
        .beat0_valid    (beat0_valid_b),
        .beat1_data     (beat1_data_b),
        .beat1_valid    (beat1_valid_b),
        .beat1_start    (beat1_start_b),
        .beat2_data     (beat2_data_b),
        .beat2_valid    (beat2_valid_b),
        .beat2_start    (beat2_start_b),
        .record_start   (record_start_b),
        .record_dropped (record_dropped_b),
        .rec_valid      (rec_valid_b),
        .rec_data       (rec_data_b),
        .rec_last       (rec_last_b),
        .rec_bad        (rec_bad_b)
    );

    marne_lane_control u_control_b (
        .clk_h          (clk_h),
        .rst_h_n        (rst_h_n),
        .ctl_arm        (ctl_arm),
        .record_start   (record_start_b),
        .record_dropped (record_dropped_b),
        .window_full    (window_full_b),
        .window_invalid (window_invalid_b),
        .armed          (armed_b),
        .load           (load_b),
        .load_invalid   (load_invalid_b)
    );

    // What the rest of the lane and its ports see, in every step
    always @* begin
        assert (beat1_data_a == beat1_data_b);
        assert (slot_enable_a == slot_enable_b);
        assert (rec_valid_a == rec_valid_b);
        assert (rec_data_a == rec_data_b);
        assert (rec_last_a == rec_last_b);
        assert (rec_bad_a == rec_bad_b);
        assert (load_a == load_b);
        assert (load_invalid_a == load_invalid_b);
    end

endmodule
