// Hand-worked cases for the reference model
`timescale 1ns/1ps
module marne_model_tb;

    import marne_model_pkg::*;

    int errors = 0;
    int checks = 0;

    sample_t tpl [0:63];
    sample_t win [0:63];
    sample_t records [0:7][0:511];
    int offsets [0:7];
    int shifts [0:7];

    task automatic clear_vectors();
        for (int i = 0; i < 64; i++) begin
            tpl[i] = 0;
            win[i] = 0;
        end
    endtask

    task automatic expect_estimate(input string name, input int lags, input bit invalid,
                                   input int offset_expected, input logic [1:0] flags_expected);
        int offset;
        logic [1:0] flags;
        lane_estimate(tpl, win, lags, invalid, offset, flags);
        checks++;
        if (offset !== offset_expected || flags !== flags_expected) begin
            errors++;
            $error("%s: offset %0d flags %b, expected %0d %b", name, offset, flags, offset_expected, flags_expected);
        end
    endtask

    task automatic expect_value(input string name, input longint got, input longint expected);
        checks++;
        if (got != expected) begin
            errors++;
            $error("%s: %0d, expected %0d", name, got, expected);
        end
    endtask

    task automatic expect_combine(input string name, input int mean_expected, input int phase_expected,
                                  input int shifts_expected [0:7]);
        int mean;
        int phase;
        combine(offsets, mean, phase, shifts);
        checks++;
        if (mean != mean_expected || phase != phase_expected || shifts != shifts_expected) begin
            errors++;
            $error("%s: m %0d p %0d s %p, expected m %0d p %0d s %p", name, mean, phase, shifts,
                   mean_expected, phase_expected, shifts_expected);
        end
    endtask

    initial begin
        // Template T[20..22] = 1 2 1, window the same pulse 3 samples later.
        // C(2) = 2*1 + 1*2 = 4, C(3) = 1 + 4 + 1 = 6, C(4) = 1*2 + 2*1 = 4.
        // num = 0, so the offset is 16 * 3 = 48.
        clear_vectors();
        tpl[20] = 1;
        tpl[21] = 2;
        tpl[22] = 1;
        win[23] = 1;
        win[24] = 2;
        win[25] = 1;
        expect_value("C(2)", correlate(tpl, win, 2), 4);
        expect_value("C(3)", correlate(tpl, win, 3), 6);
        expect_value("C(4)", correlate(tpl, win, 4), 4);
        expect_estimate("integer delay", 16, 0, 48, 2'b00);
        expect_estimate("window invalid", 16, 1, 48, 2'b10);

        // Window 1 3 2 at 23..25: C(2) = 2 + 3 = 5, C(3) = 1 + 6 + 2 = 9, C(4) = 3 + 4 = 7.
        // num = 7 - 5 = 2, den = 2 * (18 - 12) = 12, q = floor(64 / 12) = 5,
        // f = (5 + 1) >> 1 = 3, offset = 48 + 3 = 51.
        win[24] = 3;
        win[25] = 2;
        expect_estimate("fraction", 16, 0, 51, 2'b00);

        // Same with the sides swapped (2 3 1): num = -2, offset = 48 - 3 = 45.
        win[23] = 2;
        win[25] = 1;
        expect_estimate("fraction mirrored", 16, 0, 45, 2'b00);

        // Pulse at lag 7, the last of 16 lags: end flag, no fraction, offset 112.
        // At lag -8: offset -128. With 24 lags lag 7 is inside, offset 112 and no flag.
        clear_vectors();
        tpl[20] = 1;
        tpl[21] = 2;
        tpl[22] = 1;
        win[27] = 1;
        win[28] = 2;
        win[29] = 1;
        expect_estimate("last lag", 16, 0, 112, 2'b01);
        expect_estimate("lag 7 of 24", 24, 0, 112, 2'b00);
        expect_estimate("last lag of 12", 12, 0, 80, 2'b01);
        for (int i = 0; i < 64; i++)
            win[i] = 0;
        win[12] = 1;
        win[13] = 2;
        win[14] = 1;
        expect_estimate("first lag", 16, 0, -128, 2'b01);

        // All correlations zero: every lag ties, the first one (-8) wins and is an end lag.
        clear_vectors();
        expect_estimate("all zero", 16, 0, -128, 2'b01);

        // Impulse template T[20] = 1, so C(L) = W[20 + L].
        // Equal peaks of 5 at lags -2 and 5: the smaller lag wins, neighbours 0 and 0, offset -32.
        tpl[20] = 1;
        win[18] = 5;
        win[25] = 5;
        expect_estimate("tie far apart", 16, 0, -32, 2'b00);

        // C(1..4) = 1 3 3 1: tie at lags 2 and 3, lag 2 wins. num = 3 - 1 = 2,
        // den = 2 * (6 - 1 - 3) = 4, q = 16, f = 8, offset = 32 + 8 = 40.
        clear_vectors();
        tpl[20] = 1;
        win[21] = 1;
        win[22] = 3;
        win[23] = 3;
        win[24] = 1;
        expect_estimate("tie adjacent", 16, 0, 40, 2'b00);

        // C(1..3) = 0 32 1: num = 1, den = 2 * 63 = 126, q = floor(32 / 126) = 0, f = 0.
        // C(1..3) = 0 8 1: num = 1, den = 30, q = 1, f = 1, offset 33.
        // C(1..3) = -100 -20 -60: num = 40, den = 2 * (-40 + 160) = 240, q = floor(1280 / 240) = 5,
        // f = 3, offset 35.
        clear_vectors();
        tpl[20] = 1;
        win[22] = 32;
        win[23] = 1;
        expect_estimate("fraction below half step", 16, 0, 32, 2'b00);
        win[22] = 8;
        expect_estimate("fraction one step", 16, 0, 33, 2'b00);
        for (int i = 0; i < 64; i++)
            win[i] = -120;
        win[21] = -100;
        win[22] = -20;
        win[23] = -60;
        expect_estimate("negative correlations", 16, 0, 35, 2'b00);

        // C(1..3) = 900 1000 960 with T[20] = 10: num = 60, den = 280, q = 6, f = 3, offset 35.
        clear_vectors();
        tpl[20] = 10;
        win[21] = 90;
        win[22] = 100;
        win[23] = 96;
        expect_estimate("parabola", 16, 0, 35, 2'b00);

        // Full scale: T = W = -128 everywhere. C(L) = (64 - |L|) * 16384, C(0) = 2^20.
        // num = 0, offset 0. With W = +127 instead, C(L) = -(64 - |L|) * 16256 is largest
        // where the overlap is smallest, lag -8, an end lag.
        for (int i = 0; i < 64; i++) begin
            tpl[i] = -128;
            win[i] = -128;
        end
        expect_value("C(0) full scale", correlate(tpl, win, 0), 1048576);
        expect_value("C(-8) full scale", correlate(tpl, win, -8), 56 * 16384);
        expect_estimate("full scale", 16, 0, 0, 2'b00);
        for (int i = 0; i < 64; i++)
            win[i] = 127;
        expect_estimate("full scale negative", 16, 0, -128, 2'b01);

        // Combiner. Sum 372, m = floor(376 / 8) = 47, p = 15, s = floor((o - 7) / 16) = 2 for all.
        offsets = '{45, 48, 50, 40, 47, 46, 52, 44};
        expect_combine("combine positive", 47, 15, '{2, 2, 2, 2, 2, 2, 2, 2});

        // Sum -25, m = floor(-21 / 8) = -3 (truncation would give -2), p = -3 & 15 = 13,
        // s = floor(-8 / 16) = -1 and floor(-9 / 16) = -1.
        offsets = '{-3, -3, -3, -3, -3, -3, -3, -4};
        expect_combine("combine negative", -3, 13, '{-1, -1, -1, -1, -1, -1, -1, -1});

        // Sum -16, m = floor(-12 / 8) = -2, p = 14; s = floor(-134 / 16) = -9,
        // floor(106 / 16) = 6, floor(-6 / 16) = -1.
        offsets = '{-128, 112, 0, 0, 0, 0, 0, 0};
        expect_combine("combine ends", -2, 14, '{-9, 6, -1, -1, -1, -1, -1, -1});

        // Stitch. R0[k] = k mod 128 with shift 2, R7 = -1 with shift -1, others zero.
        // S[0] = R0[2] + R7[-1] = 2, S[1] = 3 - 1 = 2, S[509] = R0[511] + R7[508] = 126,
        // S[510] = R0[512] + R7[509] = -1.
        for (int b = 0; b < 8; b++)
            for (int k = 0; k < 512; k++)
                records[b][k] = 0;
        for (int k = 0; k < 512; k++) begin
            records[0][k] = sample_t'(k % 128);
            records[7][k] = -1;
        end
        shifts = '{2, 0, 0, 0, 0, 0, 0, -1};
        expect_value("S[0]", longint'(stitch(records, shifts, 0)), 2);
        expect_value("S[1]", longint'(stitch(records, shifts, 1)), 2);
        expect_value("S[509]", longint'(stitch(records, shifts, 509)), 126);
        expect_value("S[510]", longint'(stitch(records, shifts, 510)), -1);

        // Extremes of the 11-bit sum
        for (int b = 0; b < 8; b++)
            for (int k = 0; k < 512; k++)
                records[b][k] = -128;
        shifts = '{0, 0, 0, 0, 0, 0, 0, 0};
        expect_value("S minimum", longint'(stitch(records, shifts, 100)), -1024);
        for (int b = 0; b < 8; b++)
            for (int k = 0; k < 512; k++)
                records[b][k] = 127;
        expect_value("S maximum", longint'(stitch(records, shifts, 511)), 1016);

        $display("model checks %0d, errors %0d", checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
