// Integrated clock gate, kit cell behind a wrapper
module marne_clock_gate #(
    parameter STRONG = 0
) (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // A gate that drives a memory's clock pin alone is as strong as the buffer it
    // replaces there, in the clock tree's low-Vt flavour.
    generate
        if (STRONG) begin : g_strong
            ICGx4_ASAP7_75t_SL u_icg (
                .CLK  (clk),
                .ENA  (enable),
                .SE   (test_enable),
                .GCLK (gated_clk)
            );
        end else begin : g_small
            ICGx1_ASAP7_75t_R u_icg (
                .CLK  (clk),
                .ENA  (enable),
                .SE   (test_enable),
                .GCLK (gated_clk)
            );
        end
    endgenerate

endmodule
