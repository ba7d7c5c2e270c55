// Lane boundary registers whose arm register is set in reset (failing case)
module marne_boundary_bad (
    input  wire        clk_h,
    input  wire        rst_h_n,
    input  wire        arm,
    output reg         ctl_arm,
    input  wire        rec_valid,
    input  wire [63:0] rec_data,
    input  wire        rec_last,
    input  wire        rec_bad,
    input  wire        est_valid,
    input  wire [8:0]  est_offset,
    input  wire [1:0]  est_flags,
    output reg         rec_valid_q,
    output reg  [63:0] rec_data_q,
    output reg         rec_last_q,
    output reg         rec_bad_q,
    output reg         est_valid_q,
    output reg  [8:0]  est_offset_q,
    output reg  [1:0]  est_flags_q
);

    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            ctl_arm     <= 1'b1;
            rec_valid_q <= 1'b0;
            rec_last_q  <= 1'b0;
            est_valid_q <= 1'b0;
        end else begin
            ctl_arm     <= arm;
            rec_valid_q <= rec_valid;
            rec_last_q  <= rec_last;
            est_valid_q <= est_valid;
        end
    end

    // Record word and estimate
    always @(posedge clk_h) begin
        rec_data_q <= rec_data;
        rec_bad_q  <= rec_bad;
        if (est_valid) begin
            est_offset_q <= est_offset;
            est_flags_q  <= est_flags;
        end
    end

endmodule
