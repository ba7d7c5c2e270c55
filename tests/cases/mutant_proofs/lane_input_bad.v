// Digitizer input stage whose window invalid flag is not cleared at a record start (failing case)
//
// The digitizer beat is registered at the lane edge, and the start of a record is decided one
// beat later, where it travels with the beat as a start flag. A record is the trigger beat and
// the 127 beats after it, and no trigger starts a record while one is running. The first 16
// beats of a record are written into the window, one clock enable per beat slot, and the window
// is flagged full, together with any invalid beat among them, for the clk_h side.
module marne_lane_input_bad (
    input  wire        clk_s,
    input  wire        rst_s_n,
    input  wire [31:0] dig_data,
    input  wire        dig_valid,
    input  wire        dig_trig,
    input  wire        armed,
    output reg  [31:0] beat0_data,
    output reg         beat0_valid,
    output reg  [31:0] beat1_data,
    output reg         beat1_valid,
    output reg         beat1_start,
    output reg  [31:0] beat2_data,
    output reg         beat2_valid,
    output reg         beat2_start,
    output wire [15:0] slot_enable,
    output reg         window_full,
    output reg         window_invalid
);

    reg       trigger;
    reg       armed_s;
    reg       recording;
    reg [6:0] beat_count;

    wire start = trigger & armed_s & ~recording;
    wire in_window = recording & (beat_count[6:4] == 3'd0);

    // edge registers
    always @(posedge clk_s) begin
        beat0_data <= dig_data;
    end

    always @(posedge clk_s) begin
        if (!rst_s_n) begin
            beat0_valid <= 1'b0;
            trigger <= 1'b0;
            armed_s <= 1'b0;
        end else begin
            beat0_valid <= dig_valid;
            trigger <= dig_trig;
            armed_s <= armed;
        end
    end

    // beat pipeline with start flags
    always @(posedge clk_s) begin
        beat1_data <= beat0_data;
        beat2_data <= beat1_data;
        beat1_valid <= beat0_valid;
        beat2_valid <= beat1_valid;
    end

    always @(posedge clk_s) begin
        if (!rst_s_n) begin
            beat1_start <= 1'b0;
            beat2_start <= 1'b0;
        end else begin
            beat1_start <= start;
            beat2_start <= beat1_start;
        end
    end

    // record length
    always @(posedge clk_s) begin
        if (!rst_s_n) begin
            recording <= 1'b0;
            beat_count <= 7'd0;
        end else if (start) begin
            recording <= 1'b1;
            beat_count <= 7'd0;
        end else if (recording) begin
            beat_count <= beat_count + 7'd1;
            if (beat_count == 7'd126)
                recording <= 1'b0;
        end
    end

    // window slot enables
    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
            localparam [3:0] INDEX = slot;
            assign slot_enable[slot] = in_window & (beat_count[3:0] == INDEX);
        end
    endgenerate

    // window status
    always @(posedge clk_s) begin
        if (!rst_s_n) begin
            window_full <= 1'b0;
            window_invalid <= 1'b0;
        end else if (start) begin
            window_full <= 1'b0;
            window_invalid <= window_invalid;
        end else if (in_window) begin
            window_full <= beat_count[3:0] == 4'd15;
            window_invalid <= window_invalid | ~beat1_valid;
        end
    end

endmodule
