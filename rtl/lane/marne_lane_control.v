// Arm register and correlator start at clk_h
//
// The window is loaded into the correlator once per record, at the first clk_h edge after the
// clk_s side has flagged it full. The flag is a level that stays up until the next record starts,
// so the clk_h side sees it whatever the phase of clk_s against clk_h, and a load is only taken
// for a record whose first word this side has sent.
module marne_lane_control (
    input  wire clk_h,
    input  wire rst_h_n,
    input  wire ctl_arm,
    input  wire record_start,
    input  wire record_dropped,
    input  wire window_full,
    input  wire window_invalid,
    output reg  armed,
    output wire load,
    output reg  load_invalid
);

    reg full_seen;
    reg full_before;
    reg pending;

    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            armed <= 1'b0;
            full_seen <= 1'b0;
            full_before <= 1'b0;
        end else begin
            armed <= ctl_arm;
            full_seen <= window_full;
            full_before <= full_seen;
        end
    end

    // one load per record
    assign load = pending & full_seen & ~full_before;

    always @(posedge clk_h) begin
        if (!rst_h_n)
            pending <= 1'b0;
        else if (record_start)
            pending <= 1'b1;
        else if (load | record_dropped)
            pending <= 1'b0;
    end

    // window flag, taken with the load
    always @(posedge clk_h) begin
        if (load)
            load_invalid <= window_invalid;
    end

endmodule
