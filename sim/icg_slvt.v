// Simulation model of the low-Vt clock gate ICGx4_ASAP7_75t_SL
// The kit's Verilog models hold the regular-Vt cells only; the low-Vt cell has the same
// function, so it is modelled by the regular-Vt one.
module ICGx4_ASAP7_75t_SL (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    ICGx4_ASAP7_75t_R u_cell (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );

endmodule
