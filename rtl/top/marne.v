// Marne-ETS top: eight lanes, hold buffers, combiner, aligners, stitch tree, accumulators, readout and APB
module marne (
    input  wire         clk_s,
    input  wire         pclk,
    input  wire         rst_n,
    input  wire         presetn,
    input  wire [31:0]  dig0_data,
    input  wire         dig0_valid,
    input  wire         dig0_trig,
    input  wire [31:0]  dig1_data,
    input  wire         dig1_valid,
    input  wire         dig1_trig,
    input  wire [31:0]  dig2_data,
    input  wire         dig2_valid,
    input  wire         dig2_trig,
    input  wire [31:0]  dig3_data,
    input  wire         dig3_valid,
    input  wire         dig3_trig,
    input  wire [31:0]  dig4_data,
    input  wire         dig4_valid,
    input  wire         dig4_trig,
    input  wire [31:0]  dig5_data,
    input  wire         dig5_valid,
    input  wire         dig5_trig,
    input  wire [31:0]  dig6_data,
    input  wire         dig6_valid,
    input  wire         dig6_trig,
    input  wire [31:0]  dig7_data,
    input  wire         dig7_valid,
    input  wire         dig7_trig,
    output wire         axis_aclk,
    output wire [63:0]  axis_tdata,
    output wire         axis_tvalid,
    output wire         axis_tlast,
    input  wire         axis_tready,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [11:0]  paddr,
    input  wire [31:0]  pwdata,
    input  wire [3:0]   pstrb,
    input  wire [2:0]   pprot,
    output wire [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,
    output wire         irq,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [35:0]  scan_in,
    output wire [35:0]  scan_out
);

    wire          clk_h;
    wire          clk_q;
    wire          clk_s_lane;
    wire [7:0]    rst_lane_s_n;
    wire [7:0]    rst_lane_h_n;
    wire          rst_h_n;
    wire          rst_q_n;
    wire          preset_sync_n;

    wire [255:0]  dig_data;
    wire [7:0]    dig_valid;
    wire [7:0]    dig_trig;
    wire [7:0]    ctl_arm;
    wire [7:0]    rec_valid;
    wire [511:0]  rec_data;
    wire [7:0]    rec_last;
    wire [7:0]    rec_bad;
    wire [7:0]    est_valid;
    wire [71:0]   est_offset;
    wire [15:0]   est_flags;
    wire [7:0]    rec_valid_q;
    wire [511:0]  rec_data_q;
    wire [7:0]    rec_last_q;
    wire [7:0]    rec_bad_q;
    wire [7:0]    est_valid_q;
    wire [71:0]   est_offset_q;
    wire [15:0]   est_flags_q;

    wire [7:0]    tpl_we;
    wire [3:0]    tpl_addr;
    wire [31:0]   tpl_data;

    wire          arm;
    wire          quiet;
    wire          permit;
    wire          acq_start;
    wire          write_half;
    wire          entry_ready;
    wire          entry_flagged;
    wire [3:0]    entry_phase;
    wire [8:0]    entry_mean;
    wire [47:0]   entry_shift;
    wire [7:0]    hold_ce;
    wire [7:0]    hold_we;
    wire [55:0]   hold_addr;
    wire [511:0]  hold_rdata;
    wire [7:0]    read_active;
    wire [7:0]    read_last;
    wire [15:0]   align_delay;
    wire [23:0]   align_residual;
    wire [511:0]  aligned_words;
    wire          step_valid;
    wire          step_first;
    wire          step_last;
    wire          start_toggle;
    wire          done_toggle;
    wire          done_accept;
    wire [3:0]    done_phase;
    wire [8:0]    done_mean;
    wire          discard;

    wire [87:0]   stitched_word;
    wire          stitched_valid;
    wire          stitched_first;
    wire          stitched_last;
    wire [175:0]  beat_word;
    wire          beat_valid;
    wire          beat_first;
    wire          beat_last;

    wire          clearing;
    wire [7:0]    clear_addr;
    wire          readout_start;
    wire          readout_active;
    wire          readout_done;
    wire          readout_issue;
    wire [7:0]    readout_addr;
    wire [3:0]    readout_macro;
    wire [3:0]    readout_select;
    wire [63:0]   readout_word;
    wire [3:0]    acc_phase;
    wire          acc_done;
    wire [15:0]   acc_ce;
    wire [15:0]   acc_we;
    wire [127:0]  acc_addr;
    wire [1023:0] acc_wdata;
    wire [1023:0] acc_rdata;

    wire          run;
    wire [15:0]   acq_count;
    wire          flush_toggle;
    wire [15:0]   counted;
    wire          bank_active;
    wire [3:0]    last_phase;
    wire [8:0]    last_mean;
    wire          bank_done_req;
    wire          bank_done_ack;
    wire          discard_req;
    wire          discard_ack;
    wire          request;
    wire [9:0]    command_addr;
    wire          command_write;
    wire [31:0]   command_wdata;
    wire [3:0]    command_strb;
    wire          acknowledge;
    wire [31:0]   response_rdata;
    wire          response_error;

    // Clocks and resets
    marne_crg u_crg (
        .clk_s         (clk_s),
        .pclk          (pclk),
        .rst_n         (rst_n),
        .presetn       (presetn),
        .scan_mode     (scan_mode),
        .clk_h         (clk_h),
        .clk_q         (clk_q),
        .clk_s_lane    (clk_s_lane),
        .rst_lane_s_n  (rst_lane_s_n),
        .rst_lane_h_n  (rst_lane_h_n),
        .rst_h_n       (rst_h_n),
        .rst_q_n       (rst_q_n),
        .preset_sync_n (preset_sync_n)
    );

    assign axis_aclk = clk_q;

    // Digitizer inputs
    assign dig_data  = {dig7_data, dig6_data, dig5_data, dig4_data, dig3_data, dig2_data, dig1_data, dig0_data};
    assign dig_valid = {dig7_valid, dig6_valid, dig5_valid, dig4_valid, dig3_valid, dig2_valid, dig1_valid, dig0_valid};
    assign dig_trig  = {dig7_trig, dig6_trig, dig5_trig, dig4_trig, dig3_trig, dig2_trig, dig1_trig, dig0_trig};

    // Lanes
    marne_lane u_lane0 (
        .clk_s        (clk_s_lane),
        .clk_h        (clk_h),
        .rst_s_n      (rst_lane_s_n[0]),
        .rst_h_n      (rst_lane_h_n[0]),
        .dig_data     (dig_data[31:0]),
        .dig_valid    (dig_valid[0]),
        .dig_trig     (dig_trig[0]),
        .ctl_arm      (ctl_arm[0]),
        .ctl_tpl_we   (tpl_we[0]),
        .ctl_tpl_addr (tpl_addr),
        .ctl_tpl_data (tpl_data),
        .rec_valid    (rec_valid[0]),
        .rec_data     (rec_data[63:0]),
        .rec_last     (rec_last[0]),
        .rec_bad      (rec_bad[0]),
        .est_valid    (est_valid[0]),
        .est_offset   (est_offset[8:0]),
        .est_flags    (est_flags[1:0]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[3:0]),
        .scan_out     (scan_out[3:0])
    );

    marne_lane u_lane1 (
        .clk_s        (clk_s_lane),
        .clk_h        (clk_h),
        .rst_s_n      (rst_lane_s_n[1]),
        .rst_h_n      (rst_lane_h_n[1]),
        .dig_data     (dig_data[63:32]),
        .dig_valid    (dig_valid[1]),
        .dig_trig     (dig_trig[1]),
        .ctl_arm      (ctl_arm[1]),
        .ctl_tpl_we   (tpl_we[1]),
        .ctl_tpl_addr (tpl_addr),
        .ctl_tpl_data (tpl_data),
        .rec_valid    (rec_valid[1]),
        .rec_data     (rec_data[127:64]),
        .rec_last     (rec_last[1]),
        .rec_bad      (rec_bad[1]),
        .est_valid    (est_valid[1]),
        .est_offset   (est_offset[17:9]),
        .est_flags    (est_flags[3:2]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[7:4]),
        .scan_out     (scan_out[7:4])
    );

    marne_lane u_lane2 (
        .clk_s        (clk_s_lane),
        .clk_h        (clk_h),
        .rst_s_n      (rst_lane_s_n[2]),
        .rst_h_n      (rst_lane_h_n[2]),
        .dig_data     (dig_data[95:64]),
        .dig_valid    (dig_valid[2]),
        .dig_trig     (dig_trig[2]),
        .ctl_arm      (ctl_arm[2]),
        .ctl_tpl_we   (tpl_we[2]),
        .ctl_tpl_addr (tpl_addr),
        .ctl_tpl_data (tpl_data),
        .rec_valid    (rec_valid[2]),
        .rec_data     (rec_data[191:128]),
        .rec_last     (rec_last[2]),
        .rec_bad      (rec_bad[2]),
        .est_valid    (est_valid[2]),
        .est_offset   (est_offset[26:18]),
        .est_flags    (est_flags[5:4]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[11:8]),
        .scan_out     (scan_out[11:8])
    );

    marne_lane u_lane3 (
        .clk_s        (clk_s_lane),
        .clk_h        (clk_h),
        .rst_s_n      (rst_lane_s_n[3]),
        .rst_h_n      (rst_lane_h_n[3]),
        .dig_data     (dig_data[127:96]),
        .dig_valid    (dig_valid[3]),
        .dig_trig     (dig_trig[3]),
        .ctl_arm      (ctl_arm[3]),
        .ctl_tpl_we   (tpl_we[3]),
        .ctl_tpl_addr (tpl_addr),
        .ctl_tpl_data (tpl_data),
        .rec_valid    (rec_valid[3]),
        .rec_data     (rec_data[255:192]),
        .rec_last     (rec_last[3]),
        .rec_bad      (rec_bad[3]),
        .est_valid    (est_valid[3]),
        .est_offset   (est_offset[35:27]),
        .est_flags    (est_flags[7:6]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[15:12]),
        .scan_out     (scan_out[15:12])
    );

    marne_lane u_lane4 (
        .clk_s        (clk_s_lane),
        .clk_h        (clk_h),
        .rst_s_n      (rst_lane_s_n[4]),
        .rst_h_n      (rst_lane_h_n[4]),
        .dig_data     (dig_data[159:128]),
        .dig_valid    (dig_valid[4]),
        .dig_trig     (dig_trig[4]),
        .ctl_arm      (ctl_arm[4]),
        .ctl_tpl_we   (tpl_we[4]),
        .ctl_tpl_addr (tpl_addr),
        .ctl_tpl_data (tpl_data),
        .rec_valid    (rec_valid[4]),
        .rec_data     (rec_data[319:256]),
        .rec_last     (rec_last[4]),
        .rec_bad      (rec_bad[4]),
        .est_valid    (est_valid[4]),
        .est_offset   (est_offset[44:36]),
        .est_flags    (est_flags[9:8]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[19:16]),
        .scan_out     (scan_out[19:16])
    );

    marne_lane u_lane5 (
        .clk_s        (clk_s_lane),
        .clk_h        (clk_h),
        .rst_s_n      (rst_lane_s_n[5]),
        .rst_h_n      (rst_lane_h_n[5]),
        .dig_data     (dig_data[191:160]),
        .dig_valid    (dig_valid[5]),
        .dig_trig     (dig_trig[5]),
        .ctl_arm      (ctl_arm[5]),
        .ctl_tpl_we   (tpl_we[5]),
        .ctl_tpl_addr (tpl_addr),
        .ctl_tpl_data (tpl_data),
        .rec_valid    (rec_valid[5]),
        .rec_data     (rec_data[383:320]),
        .rec_last     (rec_last[5]),
        .rec_bad      (rec_bad[5]),
        .est_valid    (est_valid[5]),
        .est_offset   (est_offset[53:45]),
        .est_flags    (est_flags[11:10]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[23:20]),
        .scan_out     (scan_out[23:20])
    );

    marne_lane u_lane6 (
        .clk_s        (clk_s_lane),
        .clk_h        (clk_h),
        .rst_s_n      (rst_lane_s_n[6]),
        .rst_h_n      (rst_lane_h_n[6]),
        .dig_data     (dig_data[223:192]),
        .dig_valid    (dig_valid[6]),
        .dig_trig     (dig_trig[6]),
        .ctl_arm      (ctl_arm[6]),
        .ctl_tpl_we   (tpl_we[6]),
        .ctl_tpl_addr (tpl_addr),
        .ctl_tpl_data (tpl_data),
        .rec_valid    (rec_valid[6]),
        .rec_data     (rec_data[447:384]),
        .rec_last     (rec_last[6]),
        .rec_bad      (rec_bad[6]),
        .est_valid    (est_valid[6]),
        .est_offset   (est_offset[62:54]),
        .est_flags    (est_flags[13:12]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[27:24]),
        .scan_out     (scan_out[27:24])
    );

    marne_lane u_lane7 (
        .clk_s        (clk_s_lane),
        .clk_h        (clk_h),
        .rst_s_n      (rst_lane_s_n[7]),
        .rst_h_n      (rst_lane_h_n[7]),
        .dig_data     (dig_data[255:224]),
        .dig_valid    (dig_valid[7]),
        .dig_trig     (dig_trig[7]),
        .ctl_arm      (ctl_arm[7]),
        .ctl_tpl_we   (tpl_we[7]),
        .ctl_tpl_addr (tpl_addr),
        .ctl_tpl_data (tpl_data),
        .rec_valid    (rec_valid[7]),
        .rec_data     (rec_data[511:448]),
        .rec_last     (rec_last[7]),
        .rec_bad      (rec_bad[7]),
        .est_valid    (est_valid[7]),
        .est_offset   (est_offset[71:63]),
        .est_flags    (est_flags[15:14]),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in[31:28]),
        .scan_out     (scan_out[31:28])
    );

    assign scan_out[35:32] = 4'd0;

    // Lane boundary registers
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : gen_boundary
            marne_boundary u_boundary (
                .clk_h        (clk_h),
                .rst_h_n      (rst_h_n),
                .arm          (arm),
                .ctl_arm      (ctl_arm[lane]),
                .rec_valid    (rec_valid[lane]),
                .rec_data     (rec_data[64*lane +: 64]),
                .rec_last     (rec_last[lane]),
                .rec_bad      (rec_bad[lane]),
                .est_valid    (est_valid[lane]),
                .est_offset   (est_offset[9*lane +: 9]),
                .est_flags    (est_flags[2*lane +: 2]),
                .rec_valid_q  (rec_valid_q[lane]),
                .rec_data_q   (rec_data_q[64*lane +: 64]),
                .rec_last_q   (rec_last_q[lane]),
                .rec_bad_q    (rec_bad_q[lane]),
                .est_valid_q  (est_valid_q[lane]),
                .est_offset_q (est_offset_q[9*lane +: 9]),
                .est_flags_q  (est_flags_q[2*lane +: 2])
            );
        end
    endgenerate

    // Combiner
    marne_combiner u_combiner (
        .clk_h         (clk_h),
        .rst_h_n       (rst_h_n),
        .acq_start     (acq_start),
        .write_half    (write_half),
        .est_valid_q   (est_valid_q),
        .est_offset_q  (est_offset_q),
        .est_flags_q   (est_flags_q),
        .read_half     (write_half),
        .entry_phase   (entry_phase),
        .entry_mean    (entry_mean),
        .entry_shift   (entry_shift),
        .entry_flagged (entry_flagged),
        .ready         (entry_ready)
    );

    // Hold-buffer control
    marne_hold_ctrl u_hold_ctrl (
        .clk_h          (clk_h),
        .rst_h_n        (rst_h_n),
        .permit         (permit),
        .arm            (arm),
        .quiet          (quiet),
        .rec_valid_q    (rec_valid_q),
        .rec_last_q     (rec_last_q),
        .rec_bad_q      (rec_bad_q),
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

    // Hold buffers
    marne_hold_ram u_hold_ram0 (
        .clk   (clk_h),
        .ce    (hold_ce[0]),
        .we    (hold_we[0]),
        .addr  (hold_addr[6:0]),
        .wdata (rec_data_q[63:0]),
        .rdata (hold_rdata[63:0])
    );

    marne_hold_ram u_hold_ram1 (
        .clk   (clk_h),
        .ce    (hold_ce[1]),
        .we    (hold_we[1]),
        .addr  (hold_addr[13:7]),
        .wdata (rec_data_q[127:64]),
        .rdata (hold_rdata[127:64])
    );

    marne_hold_ram u_hold_ram2 (
        .clk   (clk_h),
        .ce    (hold_ce[2]),
        .we    (hold_we[2]),
        .addr  (hold_addr[20:14]),
        .wdata (rec_data_q[191:128]),
        .rdata (hold_rdata[191:128])
    );

    marne_hold_ram u_hold_ram3 (
        .clk   (clk_h),
        .ce    (hold_ce[3]),
        .we    (hold_we[3]),
        .addr  (hold_addr[27:21]),
        .wdata (rec_data_q[255:192]),
        .rdata (hold_rdata[255:192])
    );

    marne_hold_ram u_hold_ram4 (
        .clk   (clk_h),
        .ce    (hold_ce[4]),
        .we    (hold_we[4]),
        .addr  (hold_addr[34:28]),
        .wdata (rec_data_q[319:256]),
        .rdata (hold_rdata[319:256])
    );

    marne_hold_ram u_hold_ram5 (
        .clk   (clk_h),
        .ce    (hold_ce[5]),
        .we    (hold_we[5]),
        .addr  (hold_addr[41:35]),
        .wdata (rec_data_q[383:320]),
        .rdata (hold_rdata[383:320])
    );

    marne_hold_ram u_hold_ram6 (
        .clk   (clk_h),
        .ce    (hold_ce[6]),
        .we    (hold_we[6]),
        .addr  (hold_addr[48:42]),
        .wdata (rec_data_q[447:384]),
        .rdata (hold_rdata[447:384])
    );

    marne_hold_ram u_hold_ram7 (
        .clk   (clk_h),
        .ce    (hold_ce[7]),
        .we    (hold_we[7]),
        .addr  (hold_addr[55:49]),
        .wdata (rec_data_q[511:448]),
        .rdata (hold_rdata[511:448])
    );

    // Aligners
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : gen_aligner
            marne_aligner u_aligner (
                .clk_h        (clk_h),
                .rst_h_n      (rst_h_n),
                .record_word  (rec_data_q[64*lane +: 64]),
                .record_last  (rec_last_q[lane]),
                .read_active  (read_active[lane]),
                .read_last    (read_last[lane]),
                .read_data    (hold_rdata[64*lane +: 64]),
                .delay        (align_delay[2*lane +: 2]),
                .residual     (align_residual[3*lane +: 3]),
                .aligned_word (aligned_words[64*lane +: 64])
            );
        end
    endgenerate

    // Stitch tree
    marne_stitch u_stitch (
        .clk_h          (clk_h),
        .rst_h_n        (rst_h_n),
        .band_words     (aligned_words),
        .step_valid     (step_valid),
        .step_first     (step_first),
        .step_last      (step_last),
        .stitched_word  (stitched_word),
        .stitched_valid (stitched_valid),
        .stitched_first (stitched_first),
        .stitched_last  (stitched_last)
    );

    // clk_q gearbox
    marne_gearbox u_gearbox (
        .clk_h          (clk_h),
        .clk_q          (clk_q),
        .rst_h_n        (rst_h_n),
        .rst_q_n        (rst_q_n),
        .stitched_word  (stitched_word),
        .stitched_valid (stitched_valid),
        .stitched_first (stitched_first),
        .stitched_last  (stitched_last),
        .beat_word      (beat_word),
        .beat_valid     (beat_valid),
        .beat_first     (beat_first),
        .beat_last      (beat_last)
    );

    // Accumulators
    marne_accumulate u_accumulate (
        .clk_q          (clk_q),
        .rst_q_n        (rst_q_n),
        .beat_word      (beat_word),
        .beat_valid     (beat_valid),
        .beat_first     (beat_first),
        .beat_last      (beat_last),
        .phase          (acc_phase),
        .clear_write    (clearing),
        .clear_addr     (clear_addr),
        .readout_issue  (readout_issue),
        .readout_addr   (readout_addr),
        .readout_macro  (readout_macro),
        .readout_select (readout_select),
        .readout_word   (readout_word),
        .acc_done       (acc_done),
        .mem_ce         (acc_ce),
        .mem_we         (acc_we),
        .mem_addr       (acc_addr),
        .mem_wdata      (acc_wdata),
        .mem_rdata      (acc_rdata)
    );

    marne_acc_ram u_acc_ram0 (
        .clk   (clk_q),
        .ce    (acc_ce[0]),
        .we    (acc_we[0]),
        .addr  (acc_addr[7:0]),
        .wdata (acc_wdata[63:0]),
        .rdata (acc_rdata[63:0])
    );

    marne_acc_ram u_acc_ram1 (
        .clk   (clk_q),
        .ce    (acc_ce[1]),
        .we    (acc_we[1]),
        .addr  (acc_addr[15:8]),
        .wdata (acc_wdata[127:64]),
        .rdata (acc_rdata[127:64])
    );

    marne_acc_ram u_acc_ram2 (
        .clk   (clk_q),
        .ce    (acc_ce[2]),
        .we    (acc_we[2]),
        .addr  (acc_addr[23:16]),
        .wdata (acc_wdata[191:128]),
        .rdata (acc_rdata[191:128])
    );

    marne_acc_ram u_acc_ram3 (
        .clk   (clk_q),
        .ce    (acc_ce[3]),
        .we    (acc_we[3]),
        .addr  (acc_addr[31:24]),
        .wdata (acc_wdata[255:192]),
        .rdata (acc_rdata[255:192])
    );

    marne_acc_ram u_acc_ram4 (
        .clk   (clk_q),
        .ce    (acc_ce[4]),
        .we    (acc_we[4]),
        .addr  (acc_addr[39:32]),
        .wdata (acc_wdata[319:256]),
        .rdata (acc_rdata[319:256])
    );

    marne_acc_ram u_acc_ram5 (
        .clk   (clk_q),
        .ce    (acc_ce[5]),
        .we    (acc_we[5]),
        .addr  (acc_addr[47:40]),
        .wdata (acc_wdata[383:320]),
        .rdata (acc_rdata[383:320])
    );

    marne_acc_ram u_acc_ram6 (
        .clk   (clk_q),
        .ce    (acc_ce[6]),
        .we    (acc_we[6]),
        .addr  (acc_addr[55:48]),
        .wdata (acc_wdata[447:384]),
        .rdata (acc_rdata[447:384])
    );

    marne_acc_ram u_acc_ram7 (
        .clk   (clk_q),
        .ce    (acc_ce[7]),
        .we    (acc_we[7]),
        .addr  (acc_addr[63:56]),
        .wdata (acc_wdata[511:448]),
        .rdata (acc_rdata[511:448])
    );

    marne_acc_ram u_acc_ram8 (
        .clk   (clk_q),
        .ce    (acc_ce[8]),
        .we    (acc_we[8]),
        .addr  (acc_addr[71:64]),
        .wdata (acc_wdata[575:512]),
        .rdata (acc_rdata[575:512])
    );

    marne_acc_ram u_acc_ram9 (
        .clk   (clk_q),
        .ce    (acc_ce[9]),
        .we    (acc_we[9]),
        .addr  (acc_addr[79:72]),
        .wdata (acc_wdata[639:576]),
        .rdata (acc_rdata[639:576])
    );

    marne_acc_ram u_acc_ram10 (
        .clk   (clk_q),
        .ce    (acc_ce[10]),
        .we    (acc_we[10]),
        .addr  (acc_addr[87:80]),
        .wdata (acc_wdata[703:640]),
        .rdata (acc_rdata[703:640])
    );

    marne_acc_ram u_acc_ram11 (
        .clk   (clk_q),
        .ce    (acc_ce[11]),
        .we    (acc_we[11]),
        .addr  (acc_addr[95:88]),
        .wdata (acc_wdata[767:704]),
        .rdata (acc_rdata[767:704])
    );

    marne_acc_ram u_acc_ram12 (
        .clk   (clk_q),
        .ce    (acc_ce[12]),
        .we    (acc_we[12]),
        .addr  (acc_addr[103:96]),
        .wdata (acc_wdata[831:768]),
        .rdata (acc_rdata[831:768])
    );

    marne_acc_ram u_acc_ram13 (
        .clk   (clk_q),
        .ce    (acc_ce[13]),
        .we    (acc_we[13]),
        .addr  (acc_addr[111:104]),
        .wdata (acc_wdata[895:832]),
        .rdata (acc_rdata[895:832])
    );

    marne_acc_ram u_acc_ram14 (
        .clk   (clk_q),
        .ce    (acc_ce[14]),
        .we    (acc_we[14]),
        .addr  (acc_addr[119:112]),
        .wdata (acc_wdata[959:896]),
        .rdata (acc_rdata[959:896])
    );

    marne_acc_ram u_acc_ram15 (
        .clk   (clk_q),
        .ce    (acc_ce[15]),
        .we    (acc_we[15]),
        .addr  (acc_addr[127:120]),
        .wdata (acc_wdata[1023:960]),
        .rdata (acc_rdata[1023:960])
    );

    // Sequencer
    marne_sequencer u_sequencer (
        .clk_q          (clk_q),
        .rst_q_n        (rst_q_n),
        .run            (run),
        .acq_count      (acq_count),
        .flush_toggle   (flush_toggle),
        .quiet          (quiet),
        .start_toggle   (start_toggle),
        .done_toggle    (done_toggle),
        .done_accept    (done_accept),
        .done_phase     (done_phase),
        .done_mean      (done_mean),
        .acc_done       (acc_done),
        .readout_done   (readout_done),
        .bank_done_ack  (bank_done_ack),
        .permit         (permit),
        .clearing       (clearing),
        .clear_addr     (clear_addr),
        .readout_start  (readout_start),
        .readout_active (readout_active),
        .acc_phase      (acc_phase),
        .counted        (counted),
        .bank_active    (bank_active),
        .last_phase     (last_phase),
        .last_mean      (last_mean),
        .bank_done_req  (bank_done_req)
    );

    // Readout
    marne_readout u_readout (
        .clk_q          (clk_q),
        .rst_q_n        (rst_q_n),
        .readout_start  (readout_start),
        .acc_done       (acc_done),
        .acc_phase      (acc_phase),
        .readout_issue  (readout_issue),
        .readout_addr   (readout_addr),
        .readout_macro  (readout_macro),
        .readout_select (readout_select),
        .readout_word   (readout_word),
        .readout_done   (readout_done),
        .axis_tready    (axis_tready),
        .axis_tvalid    (axis_tvalid),
        .axis_tdata     (axis_tdata),
        .axis_tlast     (axis_tlast)
    );

    // Core registers
    marne_regfile u_regfile (
        .clk_h          (clk_h),
        .rst_h_n        (rst_h_n),
        .request        (request),
        .command_addr   (command_addr),
        .command_write  (command_write),
        .command_wdata  (command_wdata),
        .command_strb   (command_strb),
        .acknowledge    (acknowledge),
        .response_rdata (response_rdata),
        .response_error (response_error),
        .bank_active    (bank_active),
        .readout_active (readout_active),
        .clearing       (clearing),
        .counted        (counted),
        .last_phase     (last_phase),
        .last_mean      (last_mean),
        .discard        (discard),
        .run            (run),
        .acq_count      (acq_count),
        .flush_toggle   (flush_toggle),
        .tpl_we         (tpl_we),
        .tpl_addr       (tpl_addr),
        .tpl_data       (tpl_data),
        .discard_req    (discard_req),
        .discard_ack    (discard_ack)
    );

    // APB
    marne_apb u_apb (
        .pclk           (pclk),
        .preset_n       (preset_sync_n),
        .psel           (psel),
        .penable        (penable),
        .pwrite         (pwrite),
        .paddr          (paddr),
        .pwdata         (pwdata),
        .pstrb          (pstrb),
        .prdata         (prdata),
        .pready         (pready),
        .pslverr        (pslverr),
        .irq            (irq),
        .core_ready     (rst_h_n),
        .request        (request),
        .command_addr   (command_addr),
        .command_write  (command_write),
        .command_wdata  (command_wdata),
        .command_strb   (command_strb),
        .acknowledge    (acknowledge),
        .response_rdata (response_rdata),
        .response_error (response_error),
        .bank_done_req  (bank_done_req),
        .bank_done_ack  (bank_done_ack),
        .discard_req    (discard_req),
        .discard_ack    (discard_ack)
    );

endmodule
