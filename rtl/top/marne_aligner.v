// Band aligner: whole-word delay and 0 to 7 sample shift of one band's read stream
//
// The record's last word is kept in a register and enters the stream in place of a hold-buffer
// read, and words outside the record enter as zero. A delay of up to two words moves a band with
// a negative shift back into step with the others. The shifter then takes eight samples from the
// previous and the current aligned word, starting at the residual.
module marne_aligner (
    input  wire        clk_h,
    input  wire        rst_h_n,
    input  wire [63:0] record_word,
    input  wire        record_last,
    input  wire        read_active,
    input  wire        read_last,
    input  wire [63:0] read_data,
    input  wire [1:0]  delay,
    input  wire [2:0]  residual,
    output wire [63:0] aligned_word
);

    reg         fetched;
    reg         fetched_last;
    reg  [63:0] last_word;
    wire [63:0] word;
    reg  [63:0] word_delay1;
    reg  [63:0] word_delay2;
    reg  [63:0] current;
    reg  [63:0] previous;
    wire [63:0] selected;
    wire [127:0] pair;
    wire [127:0] level1;
    wire [127:0] level2;
    wire [63:0]  level3;

    // Read data capture
    always @(posedge clk_h) begin
        if (record_last) begin
            last_word <= record_word;
        end
    end

    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            fetched      <= 1'b0;
            fetched_last <= 1'b0;
        end else begin
            fetched      <= read_active;
            fetched_last <= read_last;
        end
    end

    assign word = fetched ? read_data : (fetched_last ? last_word : 64'd0);

    // Whole-word delay
    assign selected = delay[1] ? word_delay2 : (delay[0] ? word_delay1 : word);

    always @(posedge clk_h) begin
        word_delay1 <= word;
        word_delay2 <= word_delay1;
        current     <= selected;
        previous    <= current;
    end

    // Sample shifter, registered in the stitch tree
    assign pair   = {current, previous};
    assign level1 = residual[2] ? {32'd0, pair[127:32]} : pair;
    assign level2 = residual[1] ? {16'd0, level1[127:16]} : level1;
    assign level3 = residual[0] ? level2[71:8] : level2[63:0];

    assign aligned_word = level3;

endmodule
