// Stimulus helpers for the top testbench
package marne_tb_pkg;
    import marne_model_pkg::*;

    localparam int LAGS = 24;

    // register map
    localparam bit [11:0] REG_CTRL       = 12'h000;
    localparam bit [11:0] REG_ACQ_COUNT  = 12'h004;
    localparam bit [11:0] REG_STATUS     = 12'h008;
    localparam bit [11:0] REG_DISCARDS   = 12'h00C;
    localparam bit [11:0] REG_LAST_ACQ   = 12'h010;
    localparam bit [11:0] REG_IRQ_STATUS = 12'h020;
    localparam bit [11:0] REG_IRQ_ENABLE = 12'h024;
    localparam bit [11:0] REG_ID         = 12'h028;
    localparam bit [11:0] REG_REVISION   = 12'h02C;
    localparam bit [11:0] REG_IRQ_SET    = 12'h030;
    localparam bit [11:0] REG_TEMPLATE   = 12'h400;
    localparam bit [31:0] ID_VALUE       = 32'h4D52_4E45;

    // trigger outcomes
    localparam int OUTCOME_AUTO   = 0;
    localparam int OUTCOME_ACCEPT = 1;
    localparam int OUTCOME_IGNORE = 2;
    localparam int OUTCOME_FREE   = 3;

    localparam int NO_BEAT = -1000;
    localparam int NO_PEAK = -1;

    // first core access after rst_n rises, by the pclk edge that samples its setup phase
    localparam real CORE_REFUSED_NS = 30.0;
    localparam real CORE_SERVED_NS  = 40.0;

    typedef struct {
        int  wanted;
        real delay [0:7];
        int  start_delay [0:7];
        int  invalid_beat [0:7];
        int  peak [0:7];
        int  pattern [0:7];
        int  skew [0:7];
        bit  mark_only;
        int  discard_expect;
        bit  optional;
    } trigger_cfg_t;

    // xorshift generator, so that every simulator sees the same sequence
    class marne_random;
        int unsigned state;

        function new(int unsigned seed);
            state = seed * 32'h9E37_79B9 + 32'h1234_5677;
            if (state == 0)
                state = 1;
        endfunction

        function int unsigned next();
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            return state;
        endfunction

        function int range(int low, int high);
            return low + int'(next() % $unsigned(high - low + 1));
        endfunction

        function bit chance(int percent);
            return (next() % 100) < percent;
        endfunction
    endclass

    function automatic int unsigned mix(int unsigned x);
        x ^= x >> 16;
        x *= 32'h7FEB_352D;
        x ^= x >> 15;
        x *= 32'h846C_A68B;
        x ^= x >> 16;
        return x;
    endfunction

    function automatic sample_t clamp_sample(int value);
        if (value > 127)
            return 8'sd127;
        if (value < -127)
            return -8'sd127;
        return sample_t'(value);
    endfunction

    // Gaussian pulse, cosine-modulated higher in frequency for higher bands
    function automatic real pulse_shape(int band, real x);
        real sigma;
        real frequency;
        sigma = 7.0;
        frequency = real'(band) / 128.0;
        return $exp(-(x * x) / (2.0 * sigma * sigma)) * $cos(2.0 * 3.14159265358979 * frequency * x);
    endfunction

    function automatic sample_t template_sample(int band, int index);
        return clamp_sample($rtoi(100.0 * pulse_shape(band, real'(index) - 32.0) + 1000.5) - 1000);
    endfunction

    // small noise inside a window, wide content elsewhere
    function automatic int small_noise(int unsigned seed, int band, longint beat, int index);
        return int'(mix(seed ^ mix(32'(beat) * 4 + index) ^ (band << 24)) % 5) - 2;
    endfunction

    function automatic int content_sample(int unsigned seed, int band, longint beat, int index);
        return int'(mix(seed ^ 32'h5A5A_0000 ^ mix(32'(beat) * 4 + index + 32'h0100_0000 * band)) % 121) - 60;
    endfunction

    function automatic sample_t window_sample(int unsigned seed, int band, real delay, longint beat,
                                              int relative_sample, int index);
        real value;
        value = 90.0 * pulse_shape(band, real'(relative_sample) - 32.0 - delay);
        return clamp_sample($rtoi(value + 1000.5) - 1000 + small_noise(seed, band, beat, index));
    endfunction

    // Window for a unit-impulse template at sample 32, whose correlation at lag l is window
    // sample 32 + l. The peak search and the fit then read these samples as they are, three
    // close values around peak index peak (lag peak - 12) and zero elsewhere. The fit's
    // denominator is a few units, so a wrong bit in any of the three values moves the estimate.
    // Pattern 0 holds values near 100 and pattern 1 near 27, which between them set and clear
    // each of the low seven bits. Pattern 2 sets the fraction from -8 to 8 sixteenths through
    // the skew of the two neighbours (-20 to 20).
    function automatic sample_t designed_sample(int pattern, int peak, int skew, int index);
        int position;
        int centre;
        position = index - 20 - peak;
        centre = pattern == 0 ? 101 : (pattern == 1 ? 28 : 100);
        if (position == 0)
            return sample_t'(centre);
        if (position == -1)
            return sample_t'(pattern == 2 ? 80 + skew : centre - 2);
        if (position == 1)
            return sample_t'(pattern == 2 ? 80 - skew : centre - 1);
        return 8'sd0;
    endfunction

    function automatic sample_t stimulus_sample(int unsigned seed, int band, real delay, int peak, int pattern,
                                                int skew, longint beat, int relative_sample, int index);
        if (peak == NO_PEAK)
            return window_sample(seed, band, delay, beat, relative_sample, index);
        return designed_sample(pattern, peak, skew, relative_sample);
    endfunction

    // Lane estimates predicted from the windows a trigger will carry. The delays are nudged
    // until the offset sum sits on a rounding edge of the mean, so that one lane estimate a step
    // off in the chosen direction moves the phase and the acquisition lands in another bin.
    class marne_tuner;
        sample_t     references [0:7][0:63];
        int unsigned seed;
        bit          tuned;

        function new(int unsigned run_seed, sample_t templates [0:7][0:63]);
            seed = run_seed;
            references = templates;
        endfunction

        function void predict(longint beat, int band, real delay, int peak, int pattern, int skew,
                              output int offset, output logic [1:0] flags);
            sample_t window [0:63];
            sample_t reference [0:63];
            for (int r = 0; r < 16; r++)
                for (int i = 0; i < 4; i++)
                    window[4 * r + i] = stimulus_sample(seed, band, delay, peak, pattern, skew, beat + r,
                                                        4 * r + i, i);
            for (int i = 0; i < 64; i++)
                reference[i] = references[band][i];
            lane_estimate(reference, window, LAGS, 1'b0, offset, flags);
        endfunction

        function void tune(longint beat, inout trigger_cfg_t cfg, input bit upward, marne_random rng);
            int offsets [0:7];
            logic [1:0] flags;
            int band;
            int sum;
            int residue;
            int target;
            int offset;
            real previous;
            target = upward ? 7 : 0;
            for (int b = 0; b < 8; b++)
                predict(beat, b, cfg.delay[b], cfg.peak[b], cfg.pattern[b], cfg.skew[b], offsets[b], flags);
            for (int attempt = 0; attempt < 40; attempt++) begin
                sum = 0;
                for (int b = 0; b < 8; b++)
                    sum += offsets[b];
                residue = ((sum + 4) % 8 + 8) % 8;
                if (residue == target)
                    return;
                band = rng.range(0, 7);
                previous = cfg.delay[band];
                cfg.delay[band] += real'(target - residue) / 16.0;
                predict(beat, band, cfg.delay[band], cfg.peak[band], cfg.pattern[band], cfg.skew[band], offset, flags);
                if (flags == 2'b00)
                    offsets[band] = offset;
                else
                    cfg.delay[band] = previous;
            end
        endfunction

        // The same edge reached through the skew of one band's designed window, which is
        // exact, so tuned tells whether the edge was reached
        function void tune_skew(longint beat, inout trigger_cfg_t cfg, input bit upward, input int band);
            int offsets [0:7];
            logic [1:0] flags;
            int sum;
            int target;
            target = upward ? 7 : 0;
            tuned = 1'b0;
            for (int b = 0; b < 8; b++)
                predict(beat, b, cfg.delay[b], cfg.peak[b], cfg.pattern[b], cfg.skew[b], offsets[b], flags);
            for (int skew = -20; skew <= 20; skew++) begin
                cfg.skew[band] = skew;
                predict(beat, band, cfg.delay[band], cfg.peak[band], cfg.pattern[band], skew, offsets[band], flags);
                sum = 0;
                for (int b = 0; b < 8; b++)
                    sum += offsets[b];
                if (flags == 2'b00 && ((sum + 4) % 8 + 8) % 8 == target) begin
                    tuned = 1'b1;
                    return;
                end
            end
        endfunction
    endclass

    function automatic trigger_cfg_t plain_trigger();
        trigger_cfg_t cfg;
        cfg.wanted = OUTCOME_AUTO;
        for (int b = 0; b < 8; b++) begin
            cfg.delay[b] = 0.0;
            cfg.start_delay[b] = 0;
            cfg.invalid_beat[b] = NO_BEAT;
            cfg.peak[b] = NO_PEAK;
            cfg.pattern[b] = 0;
            cfg.skew[b] = 0;
        end
        cfg.mark_only = 1'b0;
        cfg.discard_expect = -1;
        cfg.optional = 1'b0;
        return cfg;
    endfunction
endpackage
