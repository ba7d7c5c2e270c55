// Capture window, 16 beat slots at clk_s with one clock gate each
module marne_lane_window (
    input  wire         clk_s,
    input  wire         scan_en,
    input  wire [15:0]  slot_enable,
    input  wire [31:0]  beat_data,
    output wire [511:0] window
);

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
            wire        slot_clk;
            reg  [31:0] beat;

            marne_clock_gate u_gate (
                .clk         (clk_s),
                .enable      (slot_enable[slot]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                beat <= beat_data;
            end

            assign window[32*slot +: 32] = beat;
        end
    endgenerate

endmodule
