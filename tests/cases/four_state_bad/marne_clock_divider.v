// Divider without its park stage, whose counter never leaves the unknown state (failing case)
module marne_clock_divider (
    input  wire clk_s,
    input  wire scan_mode,
    input  wire park,
    input  wire run,
    output wire clk_h,
    output wire clk_q,
    output wire clk_s_lane
);

    reg phase_h;
    reg phase_q;

    always @(posedge clk_s) begin
        phase_h <= !phase_h;
        phase_q <= phase_q ^ !phase_h;
    end

    assign clk_h = scan_mode ? clk_s : phase_h;
    assign clk_q = scan_mode ? clk_s : phase_q;
    assign clk_s_lane = clk_s;

endmodule
