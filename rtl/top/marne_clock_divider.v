// Divide-by-2 and divide-by-4 clocks from one counter, with the scan bypass and the lane clk_s replica
//
// The counter state is held as the clock levels themselves: phase_h is the inverted low bit and
// phase_q the high bit, so no gate sits between a counter flop and its output cell. While park is
// high and run low the counter runs on to state 0 and stays there, so a restart only ever
// lengthens a clock phase. The counter has no reset because its clocks must run through reset.
module marne_clock_divider (
    input  wire clk_s,
    input  wire scan_mode,
    input  wire park,
    input  wire run,
    output wire clk_h,
    output wire clk_q,
    output wire clk_s_lane
);

    reg  phase_h;
    reg  phase_q;
    wire free_run;
    wire func_mode;
    wire clk_s_delayed;

    // Counter
    // While parked the next state is written as a case whose default is state 0, so a counter
    // that starts unknown in a four-state simulation settles in the first reset.
    assign free_run = run || !park;

    always @(posedge clk_s) begin
        if (free_run) begin
            phase_h <= !phase_h;
            phase_q <= phase_q ^ !phase_h;
        end else begin
            case ({phase_q, phase_h})
                2'b00: begin
                    phase_q <= 1'b1;
                    phase_h <= 1'b1;
                end
                2'b11: begin
                    phase_q <= 1'b1;
                    phase_h <= 1'b0;
                end
                default: begin
                    phase_q <= 1'b0;
                    phase_h <= 1'b1;
                end
            endcase
        end
    end

    // Output cells, bypassed in shift mode
    assign func_mode = !scan_mode;

    AO22x2_ASAP7_75t_R u_clk_h_mux (
        .A1 (phase_h),
        .A2 (func_mode),
        .B1 (clk_s),
        .B2 (scan_mode),
        .Y  (clk_h)
    );

    AO22x2_ASAP7_75t_R u_clk_q_mux (
        .A1 (phase_q),
        .A2 (func_mode),
        .B1 (clk_s),
        .B2 (scan_mode),
        .Y  (clk_q)
    );

    // Lane clk_s replica
    // The buffer stands in for the counter flop's clock-to-output at SS, and the output cell is
    // the same as on clk_h, so the lanes' clk_s and clk_h leave the unit with matched delay.
    HB4xp67_ASAP7_75t_R u_replica_delay (
        .A (clk_s),
        .Y (clk_s_delayed)
    );

    AO22x2_ASAP7_75t_R u_clk_s_mux (
        .A1 (clk_s_delayed),
        .A2 (1'b1),
        .B1 (1'b0),
        .B2 (1'b0),
        .Y  (clk_s_lane)
    );

endmodule
