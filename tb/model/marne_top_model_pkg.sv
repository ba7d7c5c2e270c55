// Reference model of an acquisition's outcome and of the accumulator bank
package marne_top_model_pkg;
    import marne_model_pkg::*;

    localparam int READOUT_BEATS = 4104;
    localparam int ACCUMULATOR_BEATS = 4096;

    // metal revision read from REVISION[7:0]
    localparam bit [7:0] METAL_REVISION = 8'h02;

    class marne_acquisition;
        longint     trigger_beat;
        sample_t    records [0:7][0:511];
        bit         beat_valid [0:7][0:127];
        bit         same_start;
        int         offsets [0:7];
        logic [1:0] flags [0:7];
        bit         record_bad [0:7];
        int         mean;
        int         phase;
        int         shifts [0:7];
        bit         discard;
        string      reason;

        function void evaluate(input sample_t templates [0:7][0:63], input int lags);
            sample_t tpl [0:63];
            sample_t win [0:63];
            bit window_invalid;

            discard = !same_start;
            reason = same_start ? "" : "lanes started apart";
            for (int b = 0; b < 8; b++) begin
                window_invalid = 1'b0;
                record_bad[b] = 1'b0;
                for (int k = 0; k < 128; k++) begin
                    if (!beat_valid[b][k]) begin
                        record_bad[b] = 1'b1;
                        if (k < 16)
                            window_invalid = 1'b1;
                    end
                end
                for (int i = 0; i < 64; i++) begin
                    tpl[i] = templates[b][i];
                    win[i] = records[b][i];
                end
                lane_estimate(tpl, win, lags, window_invalid, offsets[b], flags[b]);
                if (flags[b] != 2'b00 && !discard) begin
                    discard = 1'b1;
                    reason = $sformatf("band %0d flags %b", b, flags[b]);
                end
                if (record_bad[b] && !discard) begin
                    discard = 1'b1;
                    reason = $sformatf("band %0d record bad", b);
                end
            end
            combine(offsets, mean, phase, shifts);
        endfunction
    endclass

    class marne_bank;
        bit [31:0] accumulators [0:15][0:511];
        bit [31:0] hits [0:15];
        int        acquisitions;
        int        last_phase;
        int        last_mean;
        int        index;

        function new(int bank_index);
            index = bank_index;
            acquisitions = 0;
            last_phase = 0;
            last_mean = 0;
            for (int p = 0; p < 16; p++) begin
                hits[p] = 0;
                for (int n = 0; n < 512; n++)
                    accumulators[p][n] = 0;
            end
        endfunction

        function void add(marne_acquisition acquisition);
            int stitched;
            for (int n = 0; n < 512; n++) begin
                stitched = stitch(acquisition.records, acquisition.shifts, n);
                accumulators[acquisition.phase][n] += 32'(stitched);
            end
            hits[acquisition.phase] += 1;
            acquisitions++;
            last_phase = acquisition.phase;
            last_mean = acquisition.mean;
        endfunction

        // readout order: phase-major accumulator pairs, then hit count pairs
        function bit [63:0] beat(int number);
            int phase;
            int pair;
            if (number < ACCUMULATOR_BEATS) begin
                phase = number / 256;
                pair = number % 256;
                return {accumulators[phase][2 * pair + 1], accumulators[phase][2 * pair]};
            end
            pair = number - ACCUMULATOR_BEATS;
            return {hits[2 * pair + 1], hits[2 * pair]};
        endfunction
    endclass

    // Registers at pclk, addressed by paddr[11:2]. One call of edge_update is one pclk edge, with
    // its hardware sets and the write whose setup phase ends there.
    class marne_pclk_registers;
        bit [1:0] status;
        bit [1:0] enable;

        function new();
            reset();
        endfunction

        function void reset();
            status = 2'b00;
            enable = 2'b00;
        endfunction

        function bit mapped(bit [11:0] address);
            case (address[11:2])
                10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C: return 1'b1;
                default: return 1'b0;
            endcase
        endfunction

        function bit [31:0] read(bit [11:0] address);
            case (address[11:2])
                10'h008: return {30'd0, status};
                10'h009: return {30'd0, enable};
                10'h00A: return 32'h4D52_4E45;
                10'h00B: return {24'd0, METAL_REVISION};
                default: return 32'd0;
            endcase
        endfunction

        // a hardware set wins over a clear in the same edge, and IRQ_SET adds to both
        function void edge_update(bit [1:0] events, bit write, bit [11:0] address, bit [31:0] data,
                                  bit [3:0] strobe);
            bit [1:0] cleared;
            bit [1:0] raised;
            cleared = 2'b00;
            raised = 2'b00;
            if (write && strobe[0] && address[11:2] == 10'h008)
                cleared = data[1:0];
            if (write && strobe[0] && address[11:2] == 10'h00C)
                raised = data[1:0];
            status = (status & ~cleared) | events | raised;
            if (write && strobe[0] && address[11:2] == 10'h009)
                enable = data[1:0];
        endfunction

        function bit irq();
            return |(status & enable);
        endfunction
    endclass
endpackage
