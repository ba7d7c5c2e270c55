// Lane partition: digitizer input, record gearbox and band offset estimate
module marne_lane #(
    parameter LAGS = 24
) (
    input  wire        clk_s,
    input  wire        clk_h,
    input  wire        rst_s_n,
    input  wire        rst_h_n,

    input  wire [31:0] dig_data,
    input  wire        dig_valid,
    input  wire        dig_trig,

    input  wire        ctl_arm,
    input  wire        ctl_tpl_we,
    input  wire [3:0]  ctl_tpl_addr,
    input  wire [31:0] ctl_tpl_data,

    output wire        rec_valid,
    output wire [63:0] rec_data,
    output wire        rec_last,
    output wire        rec_bad,

    output wire        est_valid,
    output wire [8:0]  est_offset,
    output wire [1:0]  est_flags,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    wire [31:0]        beat0_data;
    wire               beat0_valid;
    wire [31:0]        beat1_data;
    wire               beat1_valid;
    wire               beat1_start;
    wire [31:0]        beat2_data;
    wire               beat2_valid;
    wire               beat2_start;
    wire [15:0]        slot_enable;
    wire               window_full;
    wire               window_invalid;
    wire [511:0]       window;

    wire               armed;
    wire               record_start;
    wire               record_dropped;
    wire               load;
    wire               load_invalid;

    wire [4:0]         pair_index;
    wire               pair_enable;
    wire [15:0]        template_pair;
    wire [22*LAGS-1:0] correlation;
    wire               correlation_done;

    wire [4:0]         peak_index;
    wire [21:0]        peak_value;
    wire               peak_valid;

    // Chains are stitched after placement, so the scan outputs are tied here.
    assign scan_out = 4'b0000;

    // clk_s side
    marne_lane_input u_input (
        .clk_s          (clk_s),
        .rst_s_n        (rst_s_n),
        .dig_data       (dig_data),
        .dig_valid      (dig_valid),
        .dig_trig       (dig_trig),
        .armed          (armed),
        .beat0_data     (beat0_data),
        .beat0_valid    (beat0_valid),
        .beat1_data     (beat1_data),
        .beat1_valid    (beat1_valid),
        .beat1_start    (beat1_start),
        .beat2_data     (beat2_data),
        .beat2_valid    (beat2_valid),
        .beat2_start    (beat2_start),
        .slot_enable    (slot_enable),
        .window_full    (window_full),
        .window_invalid (window_invalid)
    );

    marne_lane_window u_window (
        .clk_s       (clk_s),
        .scan_en     (scan_en),
        .slot_enable (slot_enable),
        .beat_data   (beat1_data),
        .window      (window)
    );

    // record stream
    marne_lane_gearbox u_gearbox (
        .clk_h        (clk_h),
        .rst_h_n      (rst_h_n),
        .beat0_data   (beat0_data),
        .beat0_valid  (beat0_valid),
        .beat1_data   (beat1_data),
        .beat1_valid  (beat1_valid),
        .beat1_start  (beat1_start),
        .beat2_data   (beat2_data),
        .beat2_valid  (beat2_valid),
        .beat2_start  (beat2_start),
        .record_start (record_start),
        .record_dropped (record_dropped),
        .rec_valid    (rec_valid),
        .rec_data     (rec_data),
        .rec_last     (rec_last),
        .rec_bad      (rec_bad)
    );

    // estimate
    marne_lane_control u_control (
        .clk_h          (clk_h),
        .rst_h_n        (rst_h_n),
        .ctl_arm        (ctl_arm),
        .record_start   (record_start),
        .record_dropped (record_dropped),
        .window_full    (window_full),
        .window_invalid (window_invalid),
        .armed          (armed),
        .load           (load),
        .load_invalid   (load_invalid)
    );

    marne_lane_template u_template (
        .clk_h         (clk_h),
        .rst_h_n       (rst_h_n),
        .scan_en       (scan_en),
        .ctl_tpl_we    (ctl_tpl_we),
        .ctl_tpl_addr  (ctl_tpl_addr),
        .ctl_tpl_data  (ctl_tpl_data),
        .pair_index    (pair_index),
        .pair_enable   (pair_enable),
        .template_pair (template_pair)
    );

    marne_lane_correlator #(
        .LAGS (LAGS)
    ) u_correlator (
        .clk_h         (clk_h),
        .rst_h_n       (rst_h_n),
        .scan_en       (scan_en),
        .load          (load),
        .window        (window),
        .template_pair (template_pair),
        .pair_index    (pair_index),
        .pair_enable   (pair_enable),
        .correlation   (correlation),
        .done          (correlation_done)
    );

    marne_lane_peak #(
        .LAGS (LAGS)
    ) u_peak (
        .clk_h       (clk_h),
        .rst_h_n     (rst_h_n),
        .correlation (correlation),
        .start       (correlation_done),
        .peak_index  (peak_index),
        .peak_value  (peak_value),
        .peak_valid  (peak_valid)
    );

    marne_lane_fit #(
        .LAGS (LAGS)
    ) u_fit (
        .clk_h          (clk_h),
        .rst_h_n        (rst_h_n),
        .correlation    (correlation),
        .peak_index     (peak_index),
        .peak_value     (peak_value),
        .peak_valid     (peak_valid),
        .window_invalid (load_invalid),
        .est_valid      (est_valid),
        .est_offset     (est_offset),
        .est_flags      (est_flags)
    );

endmodule
