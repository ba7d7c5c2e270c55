// Accumulate path of the sixteen accumulator macros
//
// A beat of 16 stitched samples goes to one group of eight macros, macros 0 to 7 for even beats
// and 8 to 15 for odd ones. The group reads its word at one clk_q edge and writes the sums at the
// next, so the two groups alternate and one beat is taken every cycle. The same read-then-write
// pair serves the readout, which writes zero behind every word it reads, and the clear pass
// writes zero into every word of all macros.
module marne_accumulate (
    input  wire          clk_q,
    input  wire          rst_q_n,
    input  wire [175:0]  beat_word,
    input  wire          beat_valid,
    input  wire          beat_first,
    input  wire          beat_last,
    input  wire [3:0]    phase,
    input  wire          clear_write,
    input  wire [7:0]    clear_addr,
    input  wire          readout_issue,
    input  wire [7:0]    readout_addr,
    input  wire [3:0]    readout_macro,
    input  wire [3:0]    readout_select,
    output wire [63:0]   readout_word,
    output reg           acc_done,
    output reg  [15:0]   mem_ce,
    output reg  [15:0]   mem_we,
    output wire [127:0]  mem_addr,
    output wire [1023:0] mem_wdata,
    input  wire [1023:0] mem_rdata
);

    reg  [4:0]   beat_count;
    wire [4:0]   beat_index;
    wire         beat_group;
    reg  [7:0]   group_addr   [0:1];
    reg  [175:0] group_sample [0:1];
    reg  [1:0]   group_add;
    reg          last_read;
    reg          last_write;
    wire [15:0]  load;

    // Beat position within the record
    assign beat_index = beat_first ? 5'd0 : beat_count;
    assign beat_group = beat_index[0];

    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            beat_count <= 5'd0;
        end else if (beat_valid) begin
            beat_count <= beat_index + 5'd1;
        end
    end

    // Macro requests
    genvar macro;
    generate
        for (macro = 0; macro < 16; macro = macro + 1) begin : gen_request
            localparam [3:0] INDEX = macro;

            assign load[macro] = (beat_valid && (beat_group == INDEX[3]))
                              || (readout_issue && (readout_macro == INDEX));
        end
    endgenerate

    integer m;

    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            mem_ce <= 16'd0;
            mem_we <= 16'd0;
        end else begin
            for (m = 0; m < 16; m = m + 1) begin
                if (clear_write) begin
                    mem_ce[m] <= 1'b1;
                    mem_we[m] <= 1'b1;
                end else if (load[m]) begin
                    mem_ce[m] <= 1'b1;
                    mem_we[m] <= 1'b0;
                end else if (mem_ce[m] && !mem_we[m]) begin
                    mem_ce[m] <= 1'b1;
                    mem_we[m] <= 1'b1;
                end else begin
                    mem_ce[m] <= 1'b0;
                    mem_we[m] <= 1'b0;
                end
            end
        end
    end

    // Group address and addend
    integer g;

    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            group_add <= 2'b00;
        end else begin
            for (g = 0; g < 2; g = g + 1) begin
                if (clear_write) begin
                    group_add[g] <= 1'b0;
                end else if (beat_valid && (beat_group == g[0])) begin
                    group_add[g] <= 1'b1;
                end else if (readout_issue && (readout_macro[3] == g[0])) begin
                    group_add[g] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk_q) begin
        for (g = 0; g < 2; g = g + 1) begin
            if (clear_write) begin
                group_addr[g] <= clear_addr;
            end else if (beat_valid && (beat_group == g[0])) begin
                group_addr[g]   <= {phase, beat_index[4:1]};
                group_sample[g] <= beat_word;
            end else if (readout_issue && (readout_macro[3] == g[0])) begin
                group_addr[g] <= readout_addr;
            end
        end
    end

    // Read-modify-write data
    // Macros j and j+8 face each other and share one adder pair, because their groups write in
    // alternate cycles. The sum goes from the macro output to its input within one clk_q cycle.
    generate
        for (macro = 0; macro < 8; macro = macro + 1) begin : gen_update
            wire        upper;
            wire [21:0] sample;
            wire [31:0] addend_low;
            wire [31:0] addend_high;
            wire [63:0] read_word;
            wire [31:0] sum_low;
            wire [31:0] sum_high;
            wire [63:0] write_word;

            assign upper       = mem_we[macro + 8];
            assign sample      = upper ? group_sample[1][22*macro +: 22] : group_sample[0][22*macro +: 22];
            assign addend_low  = {{21{sample[10]}}, sample[10:0]};
            assign addend_high = {{21{sample[21]}}, sample[21:11]};
            assign read_word   = upper ? mem_rdata[64*(macro+8) +: 64] : mem_rdata[64*macro +: 64];
            assign sum_low     = read_word[31:0] + addend_low;
            assign sum_high    = read_word[63:32] + addend_high;
            assign write_word  = group_add[upper] ? {sum_high, sum_low} : 64'd0;

            assign mem_wdata[64*macro +: 64]     = write_word;
            assign mem_wdata[64*(macro+8) +: 64] = write_word;
            assign mem_addr[8*macro +: 8]        = group_addr[0];
            assign mem_addr[8*(macro+8) +: 8]    = group_addr[1];
        end
    endgenerate

    // End of the record's last write
    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            last_read  <= 1'b0;
            last_write <= 1'b0;
            acc_done   <= 1'b0;
        end else begin
            last_read  <= beat_valid && beat_last;
            last_write <= last_read;
            acc_done   <= last_write;
        end
    end

    // Readout word
    assign readout_word = mem_rdata[64*readout_select +: 64];

endmodule
