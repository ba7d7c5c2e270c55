// Clock and reset unit
//
// The core reset is synchronized to clk_s and released along a pipeline. Its first stage parks
// the divider, three stages later the divider starts from state 0, and nine stages after that the
// domain resets are released through two-stage pipelines, one per lane and clock. The release
// tap changes on a clk_s edge that is neither a clk_h nor a clk_q rising edge, so every domain
// leaves reset in a fixed cycle in silicon and in zero-delay simulation alike. Only the divider
// takes clk_s from the pin: every other clk_s register, here and in the lanes, takes it from the
// divider's replica output, so that one tree balances them all to the lanes' registers.
module marne_crg (
    input  wire       clk_s,
    input  wire       pclk,
    input  wire       rst_n,
    input  wire       presetn,
    input  wire       scan_mode,
    output wire       clk_h,
    output wire       clk_q,
    output wire       clk_s_lane,
    output wire [7:0] rst_lane_s_n,
    output wire [7:0] rst_lane_h_n,
    output wire       rst_h_n,
    output wire       rst_q_n,
    output wire       preset_sync_n
);

    localparam RUN_STAGE     = 3;
    localparam RELEASE_STAGE = 12;

    wire                   rst_s_sync_n;
    reg  [RELEASE_STAGE:0] release_pipe;
    wire                   release_s;

    // Core reset release
    marne_reset_sync u_rst_sync (
        .clk         (clk_s_lane),
        .rst_async_n (rst_n),
        .rst_sync_n  (rst_s_sync_n)
    );

    always @(posedge clk_s_lane) begin
        if (!rst_s_sync_n) begin
            release_pipe <= {(RELEASE_STAGE + 1){1'b0}};
        end else begin
            release_pipe <= {release_pipe[RELEASE_STAGE-1:0], 1'b1};
        end
    end

    assign release_s = release_pipe[RELEASE_STAGE];

    // Divider
    marne_clock_divider u_divider (
        .clk_s      (clk_s),
        .scan_mode  (scan_mode),
        .park       (release_pipe[0]),
        .run        (release_pipe[RUN_STAGE]),
        .clk_h      (clk_h),
        .clk_q      (clk_q),
        .clk_s_lane (clk_s_lane)
    );

    // Lane reset pipelines
    // The last stage of each is placed beside its lane and balanced to the lane's registers.
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : gen_lane_reset
            reg [1:0] stage_s;
            reg [1:0] stage_h;

            always @(posedge clk_s_lane) begin
                stage_s <= {stage_s[0], release_s};
            end

            always @(posedge clk_h) begin
                stage_h <= {stage_h[0], release_s};
            end

            assign rst_lane_s_n[lane] = stage_s[1];
            assign rst_lane_h_n[lane] = stage_h[1];
        end
    endgenerate

    // Top domain resets
    reg [1:0] stage_top_h;
    reg [1:0] stage_top_q;

    always @(posedge clk_h) begin
        stage_top_h <= {stage_top_h[0], release_s};
    end

    always @(posedge clk_q) begin
        stage_top_q <= {stage_top_q[0], release_s};
    end

    assign rst_h_n = stage_top_h[1];
    assign rst_q_n = stage_top_q[1];

    // APB reset
    marne_reset_sync u_preset_sync (
        .clk         (pclk),
        .rst_async_n (presetn),
        .rst_sync_n  (preset_sync_n)
    );

endmodule
