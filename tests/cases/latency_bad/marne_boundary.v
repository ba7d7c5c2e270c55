// Lane boundary that holds records and estimates 40 more clk_h cycles (failing case)
module marne_boundary (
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
    output wire        rec_valid_q,
    output wire [63:0] rec_data_q,
    output wire        rec_last_q,
    output wire        rec_bad_q,
    output wire        est_valid_q,
    output wire [8:0]  est_offset_q,
    output wire [1:0]  est_flags_q
);

    localparam DEPTH = 41;
    localparam WIDTH = 79;

    reg [WIDTH-1:0] stages [0:DEPTH-1];
    integer index;

    always @(posedge clk_h) begin
        ctl_arm   <= rst_h_n && arm;
        stages[0] <= rst_h_n ? {rec_valid, rec_data, rec_last, rec_bad, est_valid, est_offset, est_flags} : {WIDTH{1'b0}};
        for (index = 1; index < DEPTH; index = index + 1) begin
            stages[index] <= rst_h_n ? stages[index-1] : {WIDTH{1'b0}};
        end
    end

    assign {rec_valid_q, rec_data_q, rec_last_q, rec_bad_q, est_valid_q, est_offset_q, est_flags_q} = stages[DEPTH-1];

endmodule
