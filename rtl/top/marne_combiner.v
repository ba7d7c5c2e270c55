// Combiner: the eight band offsets give the acquisition's phase and each band's shift
//
// Each lane's estimate is held in its boundary register. Once all eight have arrived, the sum is
// registered, and in the next cycle the mean m, the phase p = m mod 16 and the band shifts
// s = round((offset - p) / 16) are written into the table entry of the hold-buffer half that
// takes this record. An estimate with a flag set marks the entry for discard.
module marne_combiner (
    input  wire        clk_h,
    input  wire        rst_h_n,
    input  wire        acq_start,
    input  wire        write_half,
    input  wire [7:0]  est_valid_q,
    input  wire [71:0] est_offset_q,
    input  wire [15:0] est_flags_q,
    input  wire        read_half,
    output wire [3:0]  entry_phase,
    output wire [8:0]  entry_mean,
    output wire [47:0] entry_shift,
    output wire        entry_flagged,
    output reg         ready
);

    reg  [7:0]  got;
    reg         fired;
    reg         sum_valid;
    reg  [11:0] sum;
    reg         flagged;
    wire        all_arrived;
    wire        fire;
    wire [11:0] sum_next;
    wire [11:0] rounded;
    wire [8:0]  mean;
    wire [3:0]  phase;
    wire [47:0] shift;

    reg  [3:0]  table_phase   [0:1];
    reg  [8:0]  table_mean    [0:1];
    reg  [47:0] table_shift   [0:1];
    reg         table_flagged [0:1];

    // Arrival
    assign all_arrived = &(got | est_valid_q);
    assign fire        = all_arrived && !fired;

    always @(posedge clk_h) begin
        if (!rst_h_n || acq_start) begin
            got   <= 8'd0;
            fired <= 1'b0;
        end else begin
            got   <= got | est_valid_q;
            fired <= fired || fire;
        end
    end

    // Sum of offsets
    genvar band;
    generate
        for (band = 0; band < 8; band = band + 1) begin : gen_sum
            wire [11:0] partial;
            wire [11:0] offset_wide;

            assign offset_wide = {{3{est_offset_q[9*band+8]}}, est_offset_q[9*band +: 9]};

            if (band == 0) begin : gen_first
                assign partial = offset_wide;
            end else begin : gen_rest
                assign partial = gen_sum[band-1].partial + offset_wide;
            end
        end
    endgenerate

    assign sum_next = gen_sum[7].partial;

    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= fire;
        end
    end

    always @(posedge clk_h) begin
        if (fire) begin
            sum     <= sum_next;
            flagged <= |est_flags_q;
        end
    end

    // Mean, phase and shifts
    assign rounded = sum + 12'd4;
    assign mean    = rounded[11:3];
    assign phase   = mean[3:0];

    generate
        for (band = 0; band < 8; band = band + 1) begin : gen_shift
            wire [10:0] offset_wide;
            wire [10:0] centred;

            assign offset_wide = {{2{est_offset_q[9*band+8]}}, est_offset_q[9*band +: 9]};
            assign centred     = offset_wide - {7'd0, phase} + 11'd8;
            assign shift[6*band +: 6] = centred[9:4];
        end
    endgenerate

    // Table, one entry per hold-buffer half
    always @(posedge clk_h) begin
        if (sum_valid) begin
            table_phase[write_half]   <= phase;
            table_mean[write_half]    <= mean;
            table_shift[write_half]   <= shift;
            table_flagged[write_half] <= flagged;
        end
    end

    always @(posedge clk_h) begin
        if (!rst_h_n || acq_start) begin
            ready <= 1'b0;
        end else if (sum_valid) begin
            ready <= 1'b1;
        end
    end

    assign entry_phase   = table_phase[read_half];
    assign entry_mean    = table_mean[read_half];
    assign entry_shift   = table_shift[read_half];
    assign entry_flagged = table_flagged[read_half];

endmodule
