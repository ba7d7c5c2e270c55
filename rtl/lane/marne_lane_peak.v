// Peak search over the lag accumulators, a compare tree in two clk_h stages
//
// Each tree node keeps the larger of two neighbouring candidates and takes the right one only
// when it is strictly larger, so a tie goes to the smaller lag. The tree is registered after
// level SPLIT and again at the root.
module marne_lane_peak #(
    parameter LAGS = 16
) (
    input  wire               clk_h,
    input  wire               rst_h_n,
    input  wire [22*LAGS-1:0] correlation,
    input  wire               start,
    output reg  [4:0]         peak_index,
    output reg  [21:0]        peak_value,
    output reg                peak_valid
);

    function integer levels_for;
        input integer count;
        integer span;
        begin
            levels_for = 0;
            span = 1;
            while (span < count) begin
                span = span * 2;
                levels_for = levels_for + 1;
            end
        end
    endfunction

    localparam LEVELS = levels_for(LAGS);
    localparam SPLIT = (LEVELS + 1) / 2;
    localparam SPLIT_NODES = (LAGS + (1 << SPLIT) - 1) >> SPLIT;

    reg [22*SPLIT_NODES-1:0] split_value;
    reg [5*SPLIT_NODES-1:0]  split_index;
    reg                      split_valid;

    // compare tree
    genvar level;
    genvar node;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
            localparam NODES = (LAGS + (1 << level) - 1) >> level;
            wire [22*NODES-1:0] value;
            wire [5*NODES-1:0]  index;

            if (level == 0) begin : g_leaf
                assign value = correlation;
                for (node = 0; node < NODES; node = node + 1) begin : g_node
                    localparam [4:0] LAG = node;
                    assign index[5*node +: 5] = LAG;
                end
            end else begin : g_compare
                localparam INPUTS = (LAGS + (1 << (level - 1)) - 1) >> (level - 1);
                wire [22*INPUTS-1:0] in_value;
                wire [5*INPUTS-1:0]  in_index;

                if (level == SPLIT + 1) begin : g_registered
                    assign in_value = split_value;
                    assign in_index = split_index;
                end else begin : g_direct
                    assign in_value = g_level[level-1].value;
                    assign in_index = g_level[level-1].index;
                end

                for (node = 0; node < NODES; node = node + 1) begin : g_node
                    if (2 * node + 1 < INPUTS) begin : g_pair
                        wire signed [21:0] left = in_value[22*(2*node) +: 22];
                        wire signed [21:0] right = in_value[22*(2*node+1) +: 22];
                        wire take_right = right > left;

                        assign value[22*node +: 22] = take_right ? right : left;
                        assign index[5*node +: 5] = take_right ? in_index[5*(2*node+1) +: 5] : in_index[5*(2*node) +: 5];
                    end else begin : g_pass
                        assign value[22*node +: 22] = in_value[22*(2*node) +: 22];
                        assign index[5*node +: 5] = in_index[5*(2*node) +: 5];
                    end
                end
            end
        end
    endgenerate

    // stage registers
    always @(posedge clk_h) begin
        split_value <= g_level[SPLIT].value;
        split_index <= g_level[SPLIT].index;
        peak_value <= g_level[LEVELS].value;
        peak_index <= g_level[LEVELS].index;
    end

    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            split_valid <= 1'b0;
            peak_valid <= 1'b0;
        end else begin
            split_valid <= start;
            peak_valid <= split_valid;
        end
    end

endmodule
