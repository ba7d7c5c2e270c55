// clk_h to clk_q gearbox: two stitched words per clk_q beat, framed so that beat i holds words 2i and 2i+1
//
// A toggle on clk_q, sampled at clk_h, tells which clk_h edges are also clk_q edges. Word 0 of a
// burst must enter the pair register at a clk_q edge. When it would arrive one edge early, the
// burst is taken through one word register instead, and the choice is held for the burst.
module marne_gearbox (
    input  wire         clk_h,
    input  wire         clk_q,
    input  wire         rst_h_n,
    input  wire         rst_q_n,
    input  wire [87:0]  stitched_word,
    input  wire         stitched_valid,
    input  wire         stitched_first,
    input  wire         stitched_last,
    output reg  [175:0] beat_word,
    output reg          beat_valid,
    output reg          beat_first,
    output reg          beat_last
);

    reg        beat_toggle;
    reg        toggle_seen;
    reg        toggle_seen_last;
    wire       next_edge_is_q;
    reg        late;
    wire       late_now;
    reg [87:0] held_word;
    reg        held_valid;
    reg        held_first;
    reg        held_last;
    reg [87:0] high_word;
    reg        high_valid;
    reg        high_first;
    reg        high_last;
    reg [87:0] low_word;
    reg        low_valid;
    reg        low_first;

    // clk_q phase seen from clk_h
    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            beat_toggle <= 1'b0;
        end else begin
            beat_toggle <= !beat_toggle;
        end
    end

    always @(posedge clk_h) begin
        toggle_seen      <= beat_toggle;
        toggle_seen_last <= toggle_seen;
    end

    assign next_edge_is_q = (toggle_seen != toggle_seen_last);

    // Framing select
    assign late_now = stitched_first ? !next_edge_is_q : late;

    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            late <= 1'b0;
        end else begin
            late <= late_now;
        end
    end

    // Word register and pair register
    always @(posedge clk_h) begin
        held_word <= stitched_word;
        low_word  <= high_word;
        if (late_now) begin
            high_word <= held_word;
        end else begin
            high_word <= stitched_word;
        end
    end

    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            held_valid <= 1'b0;
            held_first <= 1'b0;
            held_last  <= 1'b0;
            high_valid <= 1'b0;
            high_first <= 1'b0;
            high_last  <= 1'b0;
            low_valid  <= 1'b0;
            low_first  <= 1'b0;
        end else begin
            held_valid <= stitched_valid;
            held_first <= stitched_first;
            held_last  <= stitched_last;
            high_valid <= late_now ? held_valid : stitched_valid;
            high_first <= late_now ? held_first : stitched_first;
            high_last  <= late_now ? held_last : stitched_last;
            low_valid  <= high_valid;
            low_first  <= high_first;
        end
    end

    // Beat register
    always @(posedge clk_q) begin
        beat_word <= {high_word, low_word};
    end

    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            beat_valid <= 1'b0;
            beat_first <= 1'b0;
            beat_last  <= 1'b0;
        end else begin
            beat_valid <= low_valid;
            beat_first <= low_first;
            beat_last  <= high_last;
        end
    end

endmodule
