// Lane testbench at another LAGS, set with the top parameter
`timescale 1ns/1ps
module marne_lane_lags_tb #(
    parameter int LAGS = 12
);

    logic        clk_s;
    logic        clk_h;
    logic        rst_s_n;
    logic        rst_h_n;
    logic [31:0] dig_data;
    logic        dig_valid;
    logic        dig_trig;
    logic        ctl_arm;
    logic        ctl_tpl_we;
    logic [3:0]  ctl_tpl_addr;
    logic [31:0] ctl_tpl_data;
    logic        rec_valid;
    logic [63:0] rec_data;
    logic        rec_last;
    logic        rec_bad;
    logic        est_valid;
    logic [8:0]  est_offset;
    logic [1:0]  est_flags;
    logic        scan_en;
    logic        scan_mode;
    logic [3:0]  scan_in;
    logic [3:0]  scan_out;

    marne_lane #(
        .LAGS (LAGS)
    ) dut (
        .clk_s        (clk_s),
        .clk_h        (clk_h),
        .rst_s_n      (rst_s_n),
        .rst_h_n      (rst_h_n),
        .dig_data     (dig_data),
        .dig_valid    (dig_valid),
        .dig_trig     (dig_trig),
        .ctl_arm      (ctl_arm),
        .ctl_tpl_we   (ctl_tpl_we),
        .ctl_tpl_addr (ctl_tpl_addr),
        .ctl_tpl_data (ctl_tpl_data),
        .rec_valid    (rec_valid),
        .rec_data     (rec_data),
        .rec_last     (rec_last),
        .rec_bad      (rec_bad),
        .est_valid    (est_valid),
        .est_offset   (est_offset),
        .est_flags    (est_flags),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    marne_lane_bench #(
        .LAGS (LAGS)
    ) bench (
        .clk_s        (clk_s),
        .clk_h        (clk_h),
        .rst_s_n      (rst_s_n),
        .rst_h_n      (rst_h_n),
        .dig_data     (dig_data),
        .dig_valid    (dig_valid),
        .dig_trig     (dig_trig),
        .ctl_arm      (ctl_arm),
        .ctl_tpl_we   (ctl_tpl_we),
        .ctl_tpl_addr (ctl_tpl_addr),
        .ctl_tpl_data (ctl_tpl_data),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .rec_valid    (rec_valid),
        .rec_data     (rec_data),
        .rec_last     (rec_last),
        .rec_bad      (rec_bad),
        .est_valid    (est_valid),
        .est_offset   (est_offset),
        .est_flags    (est_flags),
        .scan_out     (scan_out)
    );

endmodule
