// Metal revision: a tie-high and a tie-low cell for every bit, the read path wired to one
//
// Both cells of every pair are kept through synthesis and layout, so a metal-only change can
// move a bit's wire from its low cell to its high cell. These layers read 0x02.
module marne_revision (
    output wire [7:0] revision
);

    wire high_0;
    wire low_0;
    wire high_1;
    wire low_1;
    wire high_2;
    wire low_2;
    wire high_3;
    wire low_3;
    wire high_4;
    wire low_4;
    wire high_5;
    wire low_5;
    wire high_6;
    wire low_6;
    wire high_7;
    wire low_7;

    // Tie cells
    TIEHIx1_ASAP7_75t_R u_high_0 (
        .H (high_0)
    );

    TIELOx1_ASAP7_75t_R u_low_0 (
        .L (low_0)
    );

    TIEHIx1_ASAP7_75t_R u_high_1 (
        .H (high_1)
    );

    TIELOx1_ASAP7_75t_R u_low_1 (
        .L (low_1)
    );

    TIEHIx1_ASAP7_75t_R u_high_2 (
        .H (high_2)
    );

    TIELOx1_ASAP7_75t_R u_low_2 (
        .L (low_2)
    );

    TIEHIx1_ASAP7_75t_R u_high_3 (
        .H (high_3)
    );

    TIELOx1_ASAP7_75t_R u_low_3 (
        .L (low_3)
    );

    TIEHIx1_ASAP7_75t_R u_high_4 (
        .H (high_4)
    );

    TIELOx1_ASAP7_75t_R u_low_4 (
        .L (low_4)
    );

    TIEHIx1_ASAP7_75t_R u_high_5 (
        .H (high_5)
    );

    TIELOx1_ASAP7_75t_R u_low_5 (
        .L (low_5)
    );

    TIEHIx1_ASAP7_75t_R u_high_6 (
        .H (high_6)
    );

    TIELOx1_ASAP7_75t_R u_low_6 (
        .L (low_6)
    );

    TIEHIx1_ASAP7_75t_R u_high_7 (
        .H (high_7)
    );

    TIELOx1_ASAP7_75t_R u_low_7 (
        .L (low_7)
    );

    // Read path
    assign revision[0] = low_0;
    assign revision[1] = high_1;
    assign revision[2] = low_2;
    assign revision[3] = low_3;
    assign revision[4] = low_4;
    assign revision[5] = low_5;
    assign revision[6] = low_6;
    assign revision[7] = low_7;

endmodule
