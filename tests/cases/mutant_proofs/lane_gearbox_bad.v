// Record gearbox with bit 0 of the word count inverted, which shortens every record (failing case)
//
// At every clk_h edge the last three beats are copied, with their valid bits and start flags,
// without any logic between the clocks. A start flag on the middle or the oldest beat opens a
// record, and a 2:1 select held for the record picks the pairing that puts the trigger beat in
// the low half of the first word. The record is exactly 64 words, and rec_bad on the last word
// tells whether any of its 128 beats was invalid.
module marne_lane_gearbox_bad (
    input  wire        clk_h,
    input  wire        rst_h_n,
    input  wire [31:0] beat0_data,
    input  wire        beat0_valid,
    input  wire [31:0] beat1_data,
    input  wire        beat1_valid,
    input  wire        beat1_start,
    input  wire [31:0] beat2_data,
    input  wire        beat2_valid,
    input  wire        beat2_start,
    output wire        record_start,
    output wire        record_dropped,
    output reg         rec_valid,
    output reg  [63:0] rec_data,
    output reg         rec_last,
    output reg         rec_bad
);

    reg [31:0] newest_data;
    reg [31:0] middle_data;
    reg [31:0] oldest_data;
    reg        newest_valid;
    reg        middle_valid;
    reg        oldest_valid;
    reg        middle_start;
    reg        oldest_start;

    reg        recording;
    reg [5:0]  word_count;
    reg        late_pairing;
    reg        bad_seen;

    // beat copies
    always @(posedge clk_h) begin
        newest_data <= beat0_data;
        middle_data <= beat1_data;
        oldest_data <= beat2_data;
        newest_valid <= beat0_valid;
        middle_valid <= beat1_valid;
        oldest_valid <= beat2_valid;
    end

    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            middle_start <= 1'b0;
            oldest_start <= 1'b0;
        end else begin
            middle_start <= beat1_start;
            oldest_start <= beat2_start;
        end
    end

    // pairing select
    assign record_start = ~recording & (middle_start | oldest_start);

    // A start that meets a record in progress follows a clk_s reset alone, which cut that
    // record's window. The start is dropped, and so is the window that it would load.
    assign record_dropped = recording & (middle_start | oldest_start);

    wire use_late = recording ? late_pairing : ~middle_start;
    wire [31:0] low_beat = use_late ? oldest_data : middle_data;
    wire [31:0] high_beat = use_late ? middle_data : newest_data;
    wire word_invalid = use_late ? ~(oldest_valid & middle_valid) : ~(middle_valid & newest_valid);
    wire last_word = recording & (word_count == 6'd63);

    // record framing
    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            recording <= 1'b0;
            word_count <= 6'd0;
        end else if (record_start) begin
            recording <= 1'b1;
            word_count <= 6'd1;
        end else begin
            word_count <= (recording ? word_count + 6'd1 : word_count) ^ 6'b000001;
            if (last_word)
                recording <= 1'b0;
        end
    end

    always @(posedge clk_h) begin
        if (record_start) begin
            late_pairing <= ~middle_start;
            bad_seen <= word_invalid;
        end else begin
            bad_seen <= bad_seen | word_invalid;
        end
    end

    // record outputs
    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            rec_valid <= 1'b0;
            rec_last <= 1'b0;
            rec_bad <= 1'b0;
        end else begin
            rec_valid <= record_start | recording;
            rec_last <= last_word;
            rec_bad <= last_word & (bad_seen | word_invalid);
        end
    end

    always @(posedge clk_h) begin
        rec_data <= {high_beat, low_beat};
    end

endmodule
