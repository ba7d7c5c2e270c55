// Reset synchronizer: asynchronous active-low input, synchronous active-low output.
// The kit's scan flops have no asynchronous reset, so assertion is synchronous too and
// the clock must run while the reset is held.
module marne_reset_sync (
    input  wire clk,
    input  wire rst_async_n,
    output wire rst_sync_n
);

    marne_sync u_sync (
        .clk (clk),
        .d   (rst_async_n),
        .q   (rst_sync_n)
    );

endmodule
