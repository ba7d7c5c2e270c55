// Hold-buffer controller for all eight bands
//
// A record's write burst starts when the lanes' first words reach the boundary registers, and
// every band writes its own words at addresses 0 to 63 of the current half. In the cycle after
// the last word the acquisition is judged: it is read back at once, or discarded when the lanes
// did not start together, a record is marked bad, an estimate is flagged or missing. Each band
// starts its read at the whole-word part of its shift, and the aligners delay the bands with a
// negative shift, so every band presents its data at the same aligned step. Word 63 comes from
// a register in the aligner, so a read burst takes at most 63 port cycles and the port is free
// in the 128th cycle after the write start. The lanes are armed again a fixed number of cycles
// after the write start, so that a trigger one acquisition period after the last is taken.
module marne_hold_ctrl #(
    parameter ARM_AFTER = 121
) (
    input  wire        clk_h,
    input  wire        rst_h_n,
    input  wire        permit,
    output reg         arm,
    output wire        quiet,
    input  wire [7:0]  rec_valid_q,
    input  wire [7:0]  rec_last_q,
    input  wire [7:0]  rec_bad_q,
    output wire        acq_start,
    output reg         write_half,
    input  wire        entry_ready,
    input  wire        entry_flagged,
    input  wire [3:0]  entry_phase,
    input  wire [8:0]  entry_mean,
    input  wire [47:0] entry_shift,
    output wire [7:0]  mem_ce,
    output wire [7:0]  mem_we,
    output wire [55:0] mem_addr,
    output reg  [7:0]  read_active,
    output reg  [7:0]  read_last,
    output reg  [15:0] align_delay,
    output reg  [23:0] align_residual,
    output wire        step_valid,
    output wire        step_first,
    output wire        step_last,
    output reg         start_toggle,
    output reg         done_toggle,
    output reg         done_accept,
    output reg  [3:0]  done_phase,
    output reg  [8:0]  done_mean,
    output reg         discard
);

    reg        any_valid_last;
    reg        writing;
    reg  [5:0] write_step;
    reg        mismatch;
    reg  [7:0] since_start;
    reg  [4:0] since_disarm;
    reg        reading;
    reg  [6:0] read_step;
    wire       any_valid;
    wire       burst_cycle;
    wire       burst_end;
    wire       lanes_differ;
    wire       reject;

    // Write burst
    assign any_valid    = |rec_valid_q;
    assign acq_start    = any_valid && !any_valid_last && !writing;
    assign burst_cycle  = acq_start || writing;
    assign burst_end    = writing && (write_step == 6'd63);
    assign lanes_differ = burst_cycle && (rec_valid_q != 8'hFF);

    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            any_valid_last <= 1'b0;
            writing        <= 1'b0;
            write_step     <= 6'd0;
            mismatch       <= 1'b0;
            write_half     <= 1'b0;
            start_toggle   <= 1'b0;
        end else begin
            any_valid_last <= any_valid;
            if (acq_start) begin
                writing      <= 1'b1;
                write_step   <= 6'd1;
                mismatch     <= lanes_differ;
                start_toggle <= !start_toggle;
            end else if (writing) begin
                writing    <= !burst_end;
                write_step <= write_step + 6'd1;
                mismatch   <= mismatch || lanes_differ;
                if (burst_end) begin
                    write_half <= !write_half;
                end
            end
        end
    end

    // Judgement at the end of the write
    assign reject = mismatch || lanes_differ
                 || (rec_last_q != 8'hFF) || (|rec_bad_q)
                 || !entry_ready || entry_flagged;

    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            done_toggle <= 1'b0;
            discard     <= 1'b0;
        end else begin
            discard <= burst_end && reject;
            if (burst_end) begin
                done_toggle <= !done_toggle;
            end
        end
    end

    always @(posedge clk_h) begin
        if (burst_end) begin
            done_accept <= !reject;
            done_phase  <= entry_phase;
            done_mean   <= entry_mean;
        end
    end

    // Read burst, one port cycle for every word inside the record
    genvar band;
    generate
        for (band = 0; band < 8; band = band + 1) begin : gen_band
            reg  [5:0] write_word;
            reg  [6:0] read_addr;
            wire [2:0] word_shift;
            wire       shift_negative;

            assign word_shift     = entry_shift[6*band+3 +: 3];
            assign shift_negative = word_shift[2];

            always @(posedge clk_h) begin
                if (!rst_h_n) begin
                    write_word <= 6'd0;
                end else if (rec_valid_q[band]) begin
                    write_word <= write_word + 6'd1;
                end else begin
                    write_word <= 6'd0;
                end
            end

            always @(posedge clk_h) begin
                if (!rst_h_n) begin
                    read_active[band] <= 1'b0;
                    read_last[band]   <= 1'b0;
                end else if (burst_end) begin
                    read_active[band] <= !reject;
                    read_last[band]   <= 1'b0;
                end else begin
                    read_active[band] <= read_active[band] && (read_addr[5:0] != 6'd62);
                    read_last[band]   <= read_active[band] && (read_addr[5:0] == 6'd62);
                end
            end

            always @(posedge clk_h) begin
                if (burst_end) begin
                    read_addr                   <= {write_half, shift_negative ? 6'd0 : {4'd0, word_shift[1:0]}};
                    align_delay[2*band +: 2]    <= shift_negative ? 2'd0 - word_shift[1:0] : 2'd0;
                    align_residual[3*band +: 3] <= entry_shift[6*band +: 3];
                end else if (read_active[band]) begin
                    read_addr <= read_addr + 7'd1;
                end
            end

            assign mem_we[band]           = rec_valid_q[band];
            assign mem_ce[band]           = rec_valid_q[band] || read_active[band];
            assign mem_addr[7*band +: 7]  = rec_valid_q[band] ? {write_half, write_word} : read_addr;
        end
    endgenerate

    // Aligned steps 0 to 64, stitched word k-1 formed at step k
    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            reading   <= 1'b0;
            read_step <= 7'd0;
        end else if (burst_end) begin
            reading   <= !reject;
            read_step <= 7'd0;
        end else if (reading) begin
            reading   <= (read_step != 7'd64);
            read_step <= read_step + 7'd1;
        end
    end

    assign step_valid = reading && (read_step != 7'd0);
    assign step_first = reading && (read_step == 7'd1);
    assign step_last  = reading && (read_step == 7'd64);

    // Arming
    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            since_start <= 8'hFF;
        end else if (acq_start) begin
            since_start <= 8'd1;
        end else if (since_start != 8'hFF) begin
            since_start <= since_start + 8'd1;
        end
    end

    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            arm <= 1'b0;
        end else begin
            arm <= permit && !acq_start && (since_start >= ARM_AFTER);
        end
    end

    // Quiet once the lanes have been disarmed long enough for any started record to show
    always @(posedge clk_h) begin
        if (!rst_h_n || arm) begin
            since_disarm <= 5'd0;
        end else if (!since_disarm[4]) begin
            since_disarm <= since_disarm + 5'd1;
        end
    end

    assign quiet = since_disarm[4] && !burst_cycle;

endmodule
