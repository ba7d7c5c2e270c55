// Accumulator bank slice, one 256x64 macro
module marne_acc_ram (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    wire macro_clk;

    // The macro draws its clock power on every edge, enabled or not, so its clock runs only
    // in the cycles that access it. Its clock is gated by ce, and it holds no scan cells, so
    // the gate needs no test enable.
    marne_clock_gate #(
        .STRONG (1)
    ) u_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (1'b0),
        .gated_clk   (macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
