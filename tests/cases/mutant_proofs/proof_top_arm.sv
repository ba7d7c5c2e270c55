// Arm path from the top to one lane (clock unit, boundary register and the lane's arm register)
// against one with a changed boundary, on the same inputs, from a start of zeros
//
// ctl_arm of a lane is read only by that lane's arm register, so an equal arm register gives
// equal ports of the block. The hold-buffer control that makes the arm request has all its
// other inputs free.
module proof_top_arm (
    input wire        clk_s,
    input wire        pclk,
    input wire        rst_n,
    input wire        presetn,
    input wire        permit,
    input wire [7:0]  rec_valid_all,
    input wire [7:0]  rec_last_all,
    input wire [7:0]  rec_bad_all,
    input wire        entry_ready,
    input wire        entry_flagged,
    input wire [3:0]  entry_phase,
    input wire [8:0]  entry_mean,
    input wire [47:0] entry_shift,
    input wire        rec_valid,
    input wire [63:0] rec_data,
    input wire        rec_last,
    input wire        rec_bad,
    input wire        est_valid,
    input wire [8:0]  est_offset,
    input wire [1:0]  est_flags,
    input wire        record_start,
    input wire        record_dropped,
    input wire        window_full,
    input wire        window_invalid
);

    wire       clk_h;
    wire       clk_q;
    wire       clk_s_lane;
    wire [7:0] rst_lane_s_n;
    wire [7:0] rst_lane_h_n;
    wire       rst_h_n;
    wire       rst_q_n;
    wire       preset_sync_n;

    marne_crg u_crg (
        .clk_s         (clk_s),
        .pclk          (pclk),
        .rst_n         (rst_n),
        .presetn       (presetn),
        .scan_mode     (1'b0),
        .clk_h         (clk_h),
        .clk_q         (clk_q),
        .clk_s_lane    (clk_s_lane),
        .rst_lane_s_n  (rst_lane_s_n),
        .rst_lane_h_n  (rst_lane_h_n),
        .rst_h_n       (rst_h_n),
        .rst_q_n       (rst_q_n),
        .preset_sync_n (preset_sync_n)
    );

    // arm request
    wire        arm;
    wire        quiet;
    wire        acq_start;
    wire        write_half;
    wire [7:0]  hold_ce;
    wire [7:0]  hold_we;
    wire [55:0] hold_addr;
    wire [7:0]  read_active;
    wire [7:0]  read_last;
    wire [15:0] align_delay;
    wire [23:0] align_residual;
    wire        step_valid;
    wire        step_first;
    wire        step_last;
    wire        start_toggle;
    wire        done_toggle;
    wire        done_accept;
    wire [3:0]  done_phase;
    wire [8:0]  done_mean;
    wire        discard;

    marne_hold_ctrl u_hold_ctrl (
        .clk_h          (clk_h),
        .rst_h_n        (rst_h_n),
        .permit         (permit),
        .arm            (arm),
        .quiet          (quiet),
        .rec_valid_q    (rec_valid_all),
        .rec_last_q     (rec_last_all),
        .rec_bad_q      (rec_bad_all),
        .acq_start      (acq_start),
        .write_half     (write_half),
        .entry_ready    (entry_ready),
        .entry_flagged  (entry_flagged),
        .entry_phase    (entry_phase),
        .entry_mean     (entry_mean),
        .entry_shift    (entry_shift),
        .mem_ce         (hold_ce),
        .mem_we         (hold_we),
        .mem_addr       (hold_addr),
        .read_active    (read_active),
        .read_last      (read_last),
        .align_delay    (align_delay),
        .align_residual (align_residual),
        .step_valid     (step_valid),
        .step_first     (step_first),
        .step_last      (step_last),
        .start_toggle   (start_toggle),
        .done_toggle    (done_toggle),
        .done_accept    (done_accept),
        .done_phase     (done_phase),
        .done_mean      (done_mean),
        .discard        (discard)
    );

    // original
    wire        ctl_arm_a;
    wire        rec_valid_q_a;
    wire [63:0] rec_data_q_a;
    wire        rec_last_q_a;
    wire        rec_bad_q_a;
    wire        est_valid_q_a;
    wire [8:0]  est_offset_q_a;
    wire [1:0]  est_flags_q_a;
    wire        armed_a;
    wire        load_a;
    wire        load_invalid_a;

    marne_boundary u_boundary_a (
        .clk_h        (clk_h),
        .rst_h_n      (rst_h_n),
        .arm          (arm),
        .ctl_arm      (ctl_arm_a),
        .rec_valid    (rec_valid),
        .rec_data     (rec_data),
        .rec_last     (rec_last),
        .rec_bad      (rec_bad),
        .est_valid    (est_valid),
        .est_offset   (est_offset),
        .est_flags    (est_flags),
        .rec_valid_q  (rec_valid_q_a),
        .rec_data_q   (rec_data_q_a),
        .rec_last_q   (rec_last_q_a),
        .rec_bad_q    (rec_bad_q_a),
        .est_valid_q  (est_valid_q_a),
        .est_offset_q (est_offset_q_a),
        .est_flags_q  (est_flags_q_a)
    );

    marne_lane_control u_control_a (
        .clk_h          (clk_h),
        .rst_h_n        (rst_lane_h_n[5]),
        .ctl_arm        (ctl_arm_a),
        .record_start   (record_start),
        .record_dropped (record_dropped),
        .window_full    (window_full),
        .window_invalid (window_invalid),
        .armed          (armed_a),
        .load           (load_a),
        .load_invalid   (load_invalid_a)
    );

    // changed boundary
    wire        ctl_arm_b;
    wire        rec_valid_q_b;
    wire [63:0] rec_data_q_b;
    wire        rec_last_q_b;
    wire        rec_bad_q_b;
    wire        est_valid_q_b;
    wire [8:0]  est_offset_q_b;
    wire [1:0]  est_flags_q_b;
    wire        armed_b;
    wire        load_b;
    wire        load_invalid_b;

    `CHANGED u_boundary_b (
        .clk_h        (clk_h),
        .rst_h_n      (rst_h_n),
        .arm          (arm),
        .ctl_arm      (ctl_arm_b),
        .rec_valid    (rec_valid),
        .rec_data     (rec_data),
        .rec_last     (rec_last),
        .rec_bad      (rec_bad),
        .est_valid    (est_valid),
        .est_offset   (est_offset),
        .est_flags    (est_flags),
        .rec_valid_q  (rec_valid_q_b),
        .rec_data_q   (rec_data_q_b),
        .rec_last_q   (rec_last_q_b),
        .rec_bad_q    (rec_bad_q_b),
        .est_valid_q  (est_valid_q_b),
        .est_offset_q (est_offset_q_b),
        .est_flags_q  (est_flags_q_b)
    );

    marne_lane_control u_control_b (
        .clk_h          (clk_h),
        .rst_h_n        (rst_lane_h_n[5]),
        .ctl_arm        (ctl_arm_b),
        .record_start   (record_start),
        .record_dropped (record_dropped),
        .window_full    (window_full),
        .window_invalid (window_invalid),
        .armed          (armed_b),
        .load           (load_b),
        .load_invalid   (load_invalid_b)
    );

    // Lane arm register and the other boundary outputs, in every step
    always @* begin
        assert (armed_a == armed_b);
        assert (load_a == load_b);
        assert (load_invalid_a == load_invalid_b);
        assert (rec_valid_q_a == rec_valid_q_b);
        assert (rec_data_q_a == rec_data_q_b);
        assert (rec_last_q_a == rec_last_q_b);
        assert (rec_bad_q_a == rec_bad_q_b);
        assert (est_valid_q_a == est_valid_q_b);
        assert (est_offset_q_a == est_offset_q_b);
        assert (est_flags_q_a == est_flags_q_b);
    end

endmodule
