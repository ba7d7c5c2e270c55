// Bank readout over AXI4-Stream, and the per-phase hit counters
//
// The 4,096 accumulator words are read in phase-major order, macro index fastest, and the eight
// hit-count pairs follow. A read is issued only while the four-entry buffer has room for it and
// for the two reads still in the macro pipeline, so backpressure never loses a word that the
// macro has already cleared. The stream register drives the port and is zero while not valid.
module marne_readout (
    input  wire        clk_q,
    input  wire        rst_q_n,
    input  wire        readout_start,
    input  wire        acc_done,
    input  wire [3:0]  acc_phase,
    output wire        readout_issue,
    output wire [7:0]  readout_addr,
    output wire [3:0]  readout_macro,
    output wire [3:0]  readout_select,
    input  wire [63:0] readout_word,
    output reg         readout_done,
    input  wire        axis_tready,
    output reg         axis_tvalid,
    output reg  [63:0] axis_tdata,
    output reg         axis_tlast
);

    localparam LAST_BEAT = 13'd4103;

    reg  [12:0] beat;
    reg         issuing;
    wire        issue;
    wire        is_hit;
    reg         stage1_valid;
    reg         stage1_hit;
    reg         stage1_last;
    reg  [3:0]  stage1_index;
    reg         stage2_valid;
    reg         stage2_hit;
    reg         stage2_last;
    reg  [3:0]  stage2_index;
    reg  [31:0] hits [0:15];
    wire [63:0] capture_word;
    reg  [64:0] buffer [0:3];
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  buffered;
    wire        push;
    wire        pop;
    wire        stream_end;

    // Beat issue
    assign issue         = issuing && ({1'b0, buffered} + {3'd0, stage1_valid} + {3'd0, stage2_valid} < 4'd4);
    assign is_hit        = beat[12];
    assign readout_issue = issue && !is_hit;
    assign readout_addr  = beat[11:4];
    assign readout_macro = beat[3:0];

    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            issuing <= 1'b0;
            beat    <= 13'd0;
        end else if (readout_start) begin
            issuing <= 1'b1;
            beat    <= 13'd0;
        end else if (issue) begin
            issuing <= (beat != LAST_BEAT);
            beat    <= beat + 13'd1;
        end
    end

    // Macro pipeline, two cycles
    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= issue;
            stage2_valid <= stage1_valid;
        end
    end

    always @(posedge clk_q) begin
        stage1_hit   <= is_hit;
        stage1_last  <= (beat == LAST_BEAT);
        stage1_index <= beat[3:0];
        stage2_hit   <= stage1_hit;
        stage2_last  <= stage1_last;
        stage2_index <= stage1_index;
    end

    assign readout_select = stage2_index;

    // Hit counters, each pair cleared as it is read
    integer phase;

    always @(posedge clk_q) begin
        for (phase = 0; phase < 16; phase = phase + 1) begin
            if (!rst_q_n) begin
                hits[phase] <= 32'd0;
            end else if (stage2_valid && stage2_hit && (stage2_index[2:0] == phase[3:1])) begin
                hits[phase] <= 32'd0;
            end else if (acc_done && (acc_phase == phase[3:0])) begin
                hits[phase] <= hits[phase] + 32'd1;
            end
        end
    end

    assign capture_word = stage2_hit ? {hits[2*stage2_index[2:0]+1], hits[2*stage2_index[2:0]]} : readout_word;

    // Beat buffer
    assign push = stage2_valid;
    assign pop  = (buffered != 3'd0) && (!axis_tvalid || axis_tready);

    always @(posedge clk_q) begin
        if (push) begin
            buffer[write_pointer] <= {stage2_last, capture_word};
        end
    end

    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            buffered      <= 3'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, push};
            read_pointer  <= read_pointer + {1'b0, pop};
            buffered      <= buffered + {2'd0, push} - {2'd0, pop};
        end
    end

    // Stream register
    assign stream_end = axis_tvalid && axis_tready && axis_tlast;

    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            axis_tvalid <= 1'b0;
            axis_tdata  <= 64'd0;
            axis_tlast  <= 1'b0;
        end else if (pop) begin
            axis_tvalid <= 1'b1;
            axis_tdata  <= buffer[read_pointer][63:0];
            axis_tlast  <= buffer[read_pointer][64];
        end else if (axis_tready) begin
            axis_tvalid <= 1'b0;
            axis_tdata  <= 64'd0;
            axis_tlast  <= 1'b0;
        end
    end

    // Not reset: the stream register keeps its last beat up to the edge at which the core reset
    // arrives, and a last beat taken at that edge still ends the readout for BANK_DONE.
    always @(posedge clk_q) begin
        readout_done <= stream_end;
    end

endmodule
