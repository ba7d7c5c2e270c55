// Stitch adder tree: eight aligned band words summed into eight 11-bit samples
module marne_stitch (
    input  wire         clk_h,
    input  wire         rst_h_n,
    input  wire [511:0] band_words,
    input  wire         step_valid,
    input  wire         step_first,
    input  wire         step_last,
    output reg  [87:0]  stitched_word,
    output wire         stitched_valid,
    output wire         stitched_first,
    output wire         stitched_last
);

    // Flags follow the aligners' two stages and the tree's three
    localparam DEPTH = 5;

    reg [DEPTH-1:0] valid_pipe;
    reg [DEPTH-1:0] first_pipe;
    reg [DEPTH-1:0] last_pipe;

    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            valid_pipe <= {DEPTH{1'b0}};
            first_pipe <= {DEPTH{1'b0}};
            last_pipe  <= {DEPTH{1'b0}};
        end else begin
            valid_pipe <= {valid_pipe[DEPTH-2:0], step_valid};
            first_pipe <= {first_pipe[DEPTH-2:0], step_first};
            last_pipe  <= {last_pipe[DEPTH-2:0], step_last};
        end
    end

    assign stitched_valid = valid_pipe[DEPTH-1];
    assign stitched_first = first_pipe[DEPTH-1];
    assign stitched_last  = last_pipe[DEPTH-1];

    // Adder tree per sample
    genvar sample;
    generate
        for (sample = 0; sample < 8; sample = sample + 1) begin : gen_sample
            reg  [8:0]  sum1 [0:3];
            reg  [9:0]  sum2 [0:1];
            integer     index;

            always @(posedge clk_h) begin
                for (index = 0; index < 4; index = index + 1) begin
                    sum1[index] <= {band_words[128*index + 8*sample + 7], band_words[128*index + 8*sample +: 8]}
                                 + {band_words[128*index + 64 + 8*sample + 7], band_words[128*index + 64 + 8*sample +: 8]};
                end
                for (index = 0; index < 2; index = index + 1) begin
                    sum2[index] <= {sum1[2*index][8], sum1[2*index]} + {sum1[2*index+1][8], sum1[2*index+1]};
                end
                stitched_word[11*sample +: 11] <= {sum2[0][9], sum2[0]} + {sum2[1][9], sum2[1]};
            end
        end
    endgenerate

endmodule
