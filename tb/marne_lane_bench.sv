// Stimulus and checks for one marne_lane, shared by the lane testbench tops
`timescale 1ns/1ps
module marne_lane_bench #(
    parameter int LAGS = 16
) (
    output logic        clk_s,
    output logic        clk_h,
    output logic        rst_s_n,
    output logic        rst_h_n,
    output logic [31:0] dig_data,
    output logic        dig_valid,
    output logic        dig_trig,
    output logic        ctl_arm,
    output logic        ctl_tpl_we,
    output logic [3:0]  ctl_tpl_addr,
    output logic [31:0] ctl_tpl_data,
    output logic        scan_en,
    output logic        scan_mode,
    output logic [3:0]  scan_in,
    input  logic        rec_valid,
    input  logic [63:0] rec_data,
    input  logic        rec_last,
    input  logic        rec_bad,
    input  logic        est_valid,
    input  logic [8:0]  est_offset,
    input  logic [1:0]  est_flags,
    input  logic [3:0]  scan_out
);

    import marne_model_pkg::*;

    localparam int MAX_BEATS = 65536;
    localparam int LOW_LAG = -LAGS / 2;
    localparam int HIGH_LAG = LAGS / 2 - 1;

    // Latency bounds from the trigger beat to the first record word, in clk_s beats
    localparam int LATENCY_MIN = 2;
    localparam int LATENCY_MAX = 16;

    // A trigger is judged this many beats after it arrived, when arm and reset around it are known
    localparam int SETTLE_BEATS = 24;

    // Estimate at most 59 clk_h cycles after the first record word
    localparam int ESTIMATE_MAX_BEATS = 2 * 59;

    localparam int NO_DELAY = 32'h4000_0000;

    localparam int MUST = 0;
    localparam int MAY = 1;
    localparam int MUST_NOT = 2;

    typedef struct {
        int start;
        int first_edge;
        int words;
        bit words_done;
        bit estimate_done;
        bit tainted;
        int taint_beat;
        bit taint_wrong;
        bit estimate_wrong;
        bit delivered_good;
        bit last_seen;
        bit phantom;
    } record_t;

    // Run settings
    string test_name;
    int unsigned seed;
    real period_ns;
    bit h_phase;
    int unsigned random_state;

    // Beat history as seen at each clk_s edge
    int beat = 0;
    logic [31:0] seen_data [0:MAX_BEATS-1];
    bit seen_valid [0:MAX_BEATS-1];
    bit seen_rst_s [0:MAX_BEATS-1];
    bit seen_rst_h [0:MAX_BEATS-1];
    bit seen_arm [0:MAX_BEATS-1];
    bit lenient [0:MAX_BEATS-1];
    bit reset_release [0:MAX_BEATS-1];
    bit release_disarmed [0:MAX_BEATS-1];
    int record_of_trigger [0:MAX_BEATS-1];

    // Planned stimulus
    real plan_signal [0:4*MAX_BEATS-1];
    bit plan_fixed [0:4*MAX_BEATS-1];
    sample_t plan_value [0:4*MAX_BEATS-1];
    bit plan_trig [0:MAX_BEATS-1];
    bit plan_invalid [0:MAX_BEATS-1];
    int noise_amplitude = 2;

    // Template as written, and the pulse it was made from
    sample_t template_now [0:63];
    real template_frequency = 0.0;
    real template_width = 0.0;
    int planned_delay [0:MAX_BEATS-1];
    int delay_count = 0;
    int delay_error_model = 0;
    int delay_error_lane = 0;
    int delay_error_largest = 0;

    // Checker state
    record_t records [$];
    int active = -1;
    int first_open = 0;
    int triggers [$];
    bit checking = 0;
    int last_checked_edge = 0;
    int errors = 0;
    int latency_min = 1000;
    int latency_max = -1;
    int count_words = 0;
    int count_estimates = 0;
    int count_end_flags = 0;
    int count_invalid_flags = 0;
    int count_bad_records = 0;
    int count_triggers_must = 0;
    int count_triggers_may = 0;
    int count_triggers_may_taken = 0;
    int count_triggers_must_not = 0;
    int count_triggers_ignored = 0;
    int count_odd_starts = 0;
    int count_tainted = 0;
    int count_first_after_reset = 0;
    int count_first_after_reset_taken = 0;
    int last_planned = 0;
    event record_started;

    // Deterministic random numbers, the same in every simulator
    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    function automatic int unsigned hash(input int unsigned value);
        int unsigned x;
        x = value ^ (seed * 32'h9E37_79B9);
        x ^= x >> 16;
        x *= 32'h7FEB_352D;
        x ^= x >> 15;
        x *= 32'h846C_A68B;
        x ^= x >> 16;
        return x;
    endfunction

    function automatic bit h_rise(input int b);
        return h_phase ^ b[0];
    endfunction

    function automatic sample_t clamp(input real value);
        int rounded;
        rounded = int'(value);
        if (rounded > 127)
            rounded = 127;
        if (rounded < -128)
            rounded = -128;
        return sample_t'(rounded);
    endfunction

    function automatic real pulse_shape(input real x, input real frequency, input real width);
        return $cos(2.0 * 3.14159265358979 * frequency * x) * $exp(-(x * x) / (width * width));
    endfunction

    function automatic sample_t seen_sample(input int n);
        logic [31:0] word;
        word = seen_data[n / 4];
        return sample_t'(word[8 * (n % 4) +: 8]);
    endfunction

    // Clocks
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "basic";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.833333;
        if (!$value$plusargs("hphase=%d", h_phase))
            h_phase = 0;
        random_state = 32'h1234_5678 ^ (seed * 32'h0101_0101) ^ 32'h5A5A_0000;
        if (random_state == 0)
            random_state = 1;
        clk_s = 0;
        clk_h = h_phase;

        // watchdog
        fork
            begin
                #(period_ns * real'(MAX_BEATS - 1000));
                $error("watchdog: run %s did not finish", test_name);
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        forever begin
            #(period_ns / 2.0);
            clk_s = ~clk_s;
        end
    end

    always @(posedge clk_s)
        clk_h <= ~clk_h;

    // Beat history
    always @(posedge clk_s) begin
        beat = beat + 1;
        if (beat < MAX_BEATS) begin
            seen_data[beat] = dig_data;
            seen_valid[beat] = dig_valid;
            seen_rst_s[beat] = rst_s_n;
            if (h_rise(beat)) begin
                seen_rst_h[beat] = rst_h_n;
                seen_arm[beat] = ctl_arm;
            end else begin
                seen_rst_h[beat] = seen_rst_h[beat - 1];
                seen_arm[beat] = seen_arm[beat - 1];
            end
            if (dig_trig === 1'b1)
                triggers.push_back(beat);
        end
    end

    // Digitizer drive, half a clk_s cycle ahead of the capturing edge
    always @(negedge clk_s) begin
        int next;
        logic [31:0] word;
        next = beat + 1;
        if (next < MAX_BEATS) begin
            for (int k = 0; k < 4; k++) begin
                int n;
                n = 4 * next + k;
                if (plan_fixed[n])
                    word[8 * k +: 8] = plan_value[n];
                else if (plan_invalid[next])
                    word[8 * k +: 8] = 8'(hash(n));
                else
                    word[8 * k +: 8] = clamp(plan_signal[n] + real'(int'(hash(n) % (2 * noise_amplitude + 1)) - noise_amplitude));
            end
            dig_data <= word;
            dig_valid <= !plan_invalid[next];
            dig_trig <= plan_trig[next];
        end
    end

    // Waiting
    task automatic wait_beat(input int target);
        @(negedge clk_s);
        while (beat < target)
            @(negedge clk_s);
    endtask

    // Middle of a clk_h high phase, so a change is taken at the next clk_h edge
    task automatic wait_h_middle();
        @(negedge clk_s);
        while (!h_rise(beat))
            @(negedge clk_s);
    endtask

    task automatic set_arm(input bit value);
        wait_h_middle();
        ctl_arm = value;
    endtask

    // Reset pulse from the next clk_s edge for the given number of clk_s beats
    task automatic reset_pulse(input bit domain_s, input bit domain_h, input int length);
        int first;
        @(negedge clk_s);
        first = beat + 1;
        if (domain_s)
            rst_s_n = 1'b0;
        if (domain_h)
            rst_h_n = 1'b0;
        if (!(domain_s && domain_h))
            for (int b = first; b < first + length + 160 && b < MAX_BEATS; b++)
                lenient[b] = 1'b1;
        wait_beat(first + length - 1);
        rst_s_n = 1'b1;
        rst_h_n = 1'b1;
        reset_release[first + length] = 1'b1;
        release_disarmed[first + length] = domain_h;
    endtask

    // Template over ctl_tpl_*, words in random order, with idle cycles carrying junk
    task automatic write_template(input sample_t values [0:63]);
        int order [0:15];
        for (int w = 0; w < 16; w++)
            order[w] = w;
        for (int w = 15; w > 0; w--) begin
            int other;
            int swap;
            other = random_range(0, w);
            swap = order[w];
            order[w] = order[other];
            order[other] = swap;
        end
        template_frequency = 0.0;
        template_width = 0.0;
        for (int i = 0; i < 16; i++) begin
            int w;
            w = order[i];
            wait_h_middle();
            ctl_tpl_we = 1'b1;
            ctl_tpl_addr = 4'(w);
            ctl_tpl_data = {values[4 * w + 3], values[4 * w + 2], values[4 * w + 1], values[4 * w]};
            for (int k = 0; k < 4; k++)
                template_now[4 * w + k] = values[4 * w + k];
            if (next_random() % 3 == 0) begin
                wait_h_middle();
                ctl_tpl_we = 1'b0;
                ctl_tpl_addr = 4'(next_random());
                ctl_tpl_data = next_random();
            end
        end
        wait_h_middle();
        ctl_tpl_we = 1'b0;
        ctl_tpl_addr = 4'(next_random());
        ctl_tpl_data = next_random();
    endtask

    task automatic write_pulse_template(input real amplitude, input real frequency, input real width);
        sample_t values [0:63];
        make_pulse_template(values, amplitude, frequency, width);
        write_template(values);
        template_frequency = frequency;
        template_width = width;
    endtask

    task automatic write_template_word(input int w, input sample_t values [0:63]);
        wait_h_middle();
        ctl_tpl_we = 1'b1;
        ctl_tpl_addr = 4'(w);
        ctl_tpl_data = {values[4 * w + 3], values[4 * w + 2], values[4 * w + 1], values[4 * w]};
        for (int k = 0; k < 4; k++)
            template_now[4 * w + k] = values[4 * w + k];
        template_frequency = 0.0;
        template_width = 0.0;
        wait_h_middle();
        ctl_tpl_we = 1'b0;
        ctl_tpl_data = next_random();
    endtask

    // Pulse template, peak at sample 32
    function automatic void make_pulse_template(output sample_t values [0:63], input real amplitude,
                                                input real frequency, input real width);
        for (int i = 0; i < 64; i++)
            values[i] = clamp(amplitude * pulse_shape(real'(i - 32), frequency, width));
    endfunction

    // Stimulus planning
    function automatic void plan_trigger(input int t);
        plan_trig[t] = 1'b1;
        if (t > last_planned)
            last_planned = t;
    endfunction

    // Template-shaped pulse delayed by offset/16 samples in the window of a trigger at beat t
    function automatic void plan_record(input int t, input int offset, input real amplitude,
                                        input real frequency, input real width);
        real center;
        center = real'(4 * t + 32) + real'(offset) / 16.0;
        for (int n = 4 * t - 40; n < 4 * t + 104; n++)
            if (n >= 0 && n < 4 * MAX_BEATS)
                plan_signal[n] += amplitude * pulse_shape(real'(n) - center, frequency, width);
        plan_trigger(t);
        if (frequency == template_frequency && width == template_width && amplitude <= 127.0)
            planned_delay[t] = offset;
        if (t + 128 > last_planned)
            last_planned = t + 128;
    endfunction

    function automatic void plan_window(input int t, input sample_t values [0:63]);
        for (int j = 0; j < 64; j++) begin
            plan_fixed[4 * t + j] = 1'b1;
            plan_value[4 * t + j] = values[j];
        end
        plan_trigger(t);
        if (t + 128 > last_planned)
            last_planned = t + 128;
    endfunction

    function automatic void set_sample(inout sample_t values [0:63], input int index, input int value);
        if (index >= 0 && index < 64)
            values[index] = sample_t'(value);
    endfunction

    function automatic void plan_random_window(input int t, input int low, input int high);
        sample_t values [0:63];
        for (int j = 0; j < 64; j++)
            values[j] = sample_t'(random_range(low, high));
        plan_window(t, values);
    endfunction

    // Trigger classes: must start a record, may, must not
    function automatic int classify(input int t);
        bit arm_all_one;
        bit arm_all_zero;
        bit reset_clear;
        arm_all_one = 1;
        arm_all_zero = 1;
        reset_clear = 1;
        if (t - 8 < 1)
            return MAY;
        // the lane leaves a clk_h reset disarmed, so a trigger in the first beat after it is ignored
        if (release_disarmed[t])
            return MUST_NOT;
        for (int b = t - 8; b <= t + 6; b++) begin
            bit effective;
            effective = seen_rst_h[b] && seen_arm[b];
            arm_all_one &= effective;
            arm_all_zero &= !effective;
        end
        for (int b = t - 8; b <= t + 4; b++)
            reset_clear &= seen_rst_s[b];
        if (!seen_rst_s[t] || arm_all_zero)
            return MUST_NOT;
        if (arm_all_one && reset_clear && !lenient[t])
            return MUST;
        return MAY;
    endfunction

    function automatic bit any_reset(input int first, input int last);
        for (int b = first; b <= last; b++)
            if (b >= 1 && b < MAX_BEATS && (!seen_rst_s[b] || !seen_rst_h[b]))
                return 1;
        return 0;
    endfunction

    function automatic bit lost_beats(input int first, input int last);
        for (int b = first; b <= last; b++)
            if (b < MAX_BEATS && !seen_rst_s[b])
                return 1;
        return 0;
    endfunction

    // Last beat of the span in which triggers must be ignored because of an earlier record
    function automatic int ignore_end(input int r);
        if (records[r].phantom)
            return -1;
        if (records[r].tainted)
            return records[r].taint_beat - 1;
        return records[r].start + 127;
    endfunction

    function automatic int covering_record(input int t);
        for (int r = records.size() - 1; r >= 0; r--)
            if (!records[r].phantom && records[r].start < t)
                return r;
        return -1;
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $error("beat %0d: %s", beat, message);
    endtask

    function automatic void window_of(input int start, output sample_t values [0:63], output bit invalid);
        invalid = 0;
        for (int j = 0; j < 64; j++)
            values[j] = seen_sample(4 * start + j);
        for (int b = start; b < start + 16; b++)
            if (!seen_valid[b])
                invalid = 1;
    endfunction

    function automatic bit estimate_matches(input int r, output int offset, output logic [1:0] flags);
        sample_t values [0:63];
        bit invalid;
        window_of(records[r].start, values, invalid);
        lane_estimate(template_now, values, LAGS, invalid, offset, flags);
        return (est_offset === 9'(offset)) && (est_flags === flags);
    endfunction

    // New record at clk_h edge e: find its trigger beat from the first word
    task automatic start_record(input int e);
        record_t record;
        int chosen;
        int previous;
        chosen = -1;
        previous = (records.size() > 0) ? ignore_end(records.size() - 1) : -1;
        for (int i = 0; i < triggers.size(); i++) begin
            int t;
            t = triggers[i];
            if (t >= e - LATENCY_MAX && t <= e - LATENCY_MIN && t > previous && record_of_trigger[t] < 0
                && rec_data[31:0] === seen_data[t] && rec_data[63:32] === seen_data[t + 1]) begin
                chosen = t;
                break;
            end
        end
        record.start = chosen;
        record.first_edge = e;
        record.words = 0;
        record.words_done = 0;
        record.estimate_done = 0;
        record.tainted = 0;
        record.taint_beat = 0;
        record.taint_wrong = 0;
        record.estimate_wrong = 0;
        record.delivered_good = 0;
        record.last_seen = 0;
        record.phantom = 0;
        if (chosen < 0) begin
            fail($sformatf("record word %h with no trigger beat in the last %0d beats", rec_data, LATENCY_MAX));
            record.phantom = 1;
            record.tainted = 1;
            record.estimate_done = 1;
        end else begin
            if (any_reset(chosen, e)) begin
                record.tainted = 1;
                record.taint_beat = chosen;
                for (int b = chosen; b <= e; b++)
                    if (b >= 1 && (!seen_rst_s[b] || !seen_rst_h[b])) begin
                        record.taint_beat = b;
                        break;
                    end
                count_tainted++;
            end else begin
                if (e - chosen < latency_min)
                    latency_min = e - chosen;
                if (e - chosen > latency_max)
                    latency_max = e - chosen;
                if (latency_max - latency_min > 1)
                    fail($sformatf("record latency from trigger to first word varies, %0d to %0d beats",
                                   latency_min, latency_max));
            end
            if (!h_rise(chosen))
                count_odd_starts++;
            record_of_trigger[chosen] = records.size();
        end
        records.push_back(record);
        active = records.size() - 1;
        -> record_started;
    endtask

    task automatic check_word(input int r);
        int w;
        int b0;
        bit expect_last;
        bit expect_bad;
        w = records[r].words;
        b0 = records[r].start + 2 * w;
        expect_last = (w == 63);
        if (!records[r].phantom) begin
            if (rec_data[31:0] !== seen_data[b0] || rec_data[63:32] !== seen_data[b0 + 1]) begin
                if (records[r].tainted && b0 + 1 >= records[r].taint_beat - 2)
                    records[r].taint_wrong = 1;
                else
                    fail($sformatf("record from beat %0d word %0d: %h, expected %h", records[r].start, w,
                                   rec_data, {seen_data[b0 + 1], seen_data[b0]}));
            end
        end
        if (rec_last !== expect_last)
            fail($sformatf("record from beat %0d word %0d: rec_last %b", records[r].start, w, rec_last));
        if (!expect_last && rec_bad !== 1'b0)
            fail($sformatf("record from beat %0d word %0d: rec_bad %b before the last word", records[r].start,
                           w, rec_bad));
        if (expect_last && !records[r].phantom) begin
            expect_bad = 0;
            for (int b = records[r].start; b < records[r].start + 128; b++)
                if (!seen_valid[b])
                    expect_bad = 1;
            if (expect_bad)
                count_bad_records++;
            if (!records[r].tainted) begin
                if (rec_bad !== expect_bad)
                    fail($sformatf("record from beat %0d: rec_bad %b, expected %b", records[r].start, rec_bad,
                                   expect_bad));
            end else if (rec_bad === 1'b0) begin
                records[r].delivered_good = 1;
                if (expect_bad || lost_beats(records[r].start, records[r].start + 127) || records[r].taint_wrong)
                    fail($sformatf("record from beat %0d cut by a reset delivered as good", records[r].start));
                if (records[r].estimate_wrong)
                    fail($sformatf("record from beat %0d cut by a reset delivered as good after a wrong estimate",
                                   records[r].start));
            end
        end
        count_words++;
        records[r].words = w + 1;
        if (expect_last || rec_last === 1'b1) begin
            records[r].last_seen = (rec_last === 1'b1);
            records[r].words_done = 1;
            active = -1;
        end
    endtask

    task automatic check_estimate(input int e);
        int target;
        int offset;
        logic [1:0] flags;
        target = -1;
        if ($isunknown({est_offset, est_flags}))
            fail($sformatf("estimate unknown: %b %b", est_offset, est_flags));
        // oldest open record; a clean record behind a record cut by reset may take it if it matches
        for (int r = first_open; r < records.size(); r++)
            if (!records[r].estimate_done && records[r].first_edge < e) begin
                target = r;
                break;
            end
        if (target >= 0 && records[target].tainted)
            for (int r = target + 1; r < records.size(); r++)
                if (!records[r].estimate_done && !records[r].tainted && records[r].first_edge < e
                    && estimate_matches(r, offset, flags)) begin
                    for (int s = target; s < r; s++)
                        records[s].estimate_done = 1;
                    target = r;
                    break;
                end
        if (target < 0) begin
            fail($sformatf("estimate %0d flags %b with no record open", $signed(est_offset), est_flags));
            return;
        end
        records[target].estimate_done = 1;
        count_estimates++;
        if (est_flags[0] === 1'b1)
            count_end_flags++;
        if (est_flags[1] === 1'b1)
            count_invalid_flags++;
        // a reset may drop an estimate or leave it wrong, but never move it past the record's bound
        if (e - records[target].first_edge > ESTIMATE_MAX_BEATS || records[target].last_seen)
            fail($sformatf("record from beat %0d: estimate %0d flags %b %0d clk_h cycles after the first word%s",
                           records[target].start, $signed(est_offset), est_flags,
                           (e - records[target].first_edge) / 2,
                           records[target].last_seen ? ", after rec_last" : ""));

        // after a reset the estimate may be wrong only if the record is dropped or marked bad
        if (records[target].tainted) begin
            if (est_flags === 2'b00 && !estimate_matches(target, offset, flags)) begin
                records[target].estimate_wrong = 1;
                if (records[target].delivered_good)
                    fail($sformatf("record from beat %0d cut by a reset: estimate %0d unflagged, expected %0d",
                                   records[target].start, $signed(est_offset), offset));
            end
            return;
        end
        if (!estimate_matches(target, offset, flags))
            fail($sformatf("record from beat %0d: estimate %0d flags %b, expected %0d flags %b",
                           records[target].start, $signed(est_offset), est_flags, offset, flags));

        // the model against the delay of a clean pulse
        if (planned_delay[records[target].start] != NO_DELAY && flags == 2'b00
            && planned_delay[records[target].start] > 16 * (LOW_LAG + 1)
            && planned_delay[records[target].start] < 16 * (HIGH_LAG - 1)) begin
            int model_error;
            int lane_error;
            model_error = offset - planned_delay[records[target].start];
            lane_error = int'($signed(est_offset)) - planned_delay[records[target].start];
            model_error = (model_error < 0) ? -model_error : model_error;
            lane_error = (lane_error < 0) ? -lane_error : lane_error;
            delay_count++;
            delay_error_model += model_error;
            delay_error_lane += lane_error;
            if (model_error > delay_error_largest)
                delay_error_largest = model_error;
            if (model_error > 4)
                fail($sformatf("model estimate %0d for a pulse delayed by %0d/16 sample", offset,
                               planned_delay[records[target].start]));
        end
    endtask

    // Judge the triggers whose surroundings are known
    task automatic judge_triggers(input int e);
        while (triggers.size() > 0 && triggers[0] <= e - SETTLE_BEATS) begin
            int t;
            int class_of;
            int holder;
            bit covered;
            t = triggers.pop_front();
            class_of = classify(t);
            holder = covering_record(t);
            covered = (holder >= 0) && (t <= ignore_end(holder));
            if (reset_release[t]) begin
                count_first_after_reset++;
                if (record_of_trigger[t] >= 0)
                    count_first_after_reset_taken++;
            end
            case (class_of)
                MUST: count_triggers_must++;
                MAY: count_triggers_may++;
                default: count_triggers_must_not++;
            endcase
            if (record_of_trigger[t] >= 0) begin
                if (class_of == MAY)
                    count_triggers_may_taken++;
                if (class_of == MUST_NOT)
                    fail($sformatf("record started at beat %0d while not armed or in reset", t));
                // a record started inside an earlier one would also have shown as a word error
                if (covered)
                    fail($sformatf("record started at beat %0d inside the record from beat %0d", t,
                                   records[holder].start));
            end else begin
                count_triggers_ignored++;
                if (class_of == MUST && !covered)
                    fail($sformatf("trigger at beat %0d not taken while armed and idle", t));
            end
        end
    endtask

    // Output checks once a clk_h cycle, on the values launched at its edge
    always @(negedge clk_s) begin
        int e;
        e = beat;
        if (checking && h_rise(e) && e < MAX_BEATS) begin
            // taint records that a reset reached
            for (int b = last_checked_edge + 1; b <= e; b++)
                if (!seen_rst_s[b] || !seen_rst_h[b])
                    for (int r = first_open; r < records.size(); r++)
                        if (!records[r].tainted && (!records[r].words_done || !records[r].estimate_done)) begin
                            records[r].tainted = 1;
                            records[r].taint_beat = b;
                            count_tainted++;
                        end
            last_checked_edge = e;

            if ($isunknown({rec_valid, est_valid}))
                fail($sformatf("rec_valid %b est_valid %b unknown", rec_valid, est_valid));
            if (!seen_rst_h[e] && (rec_valid !== 1'b0 || est_valid !== 1'b0))
                fail($sformatf("rec_valid %b est_valid %b in clk_h reset", rec_valid, est_valid));

            // record words
            if (active >= 0 && rec_valid !== 1'b1) begin
                if (!records[active].tainted)
                    fail($sformatf("record from beat %0d ended after %0d words", records[active].start,
                                   records[active].words));
                records[active].words_done = 1;
                active = -1;
            end else if (active < 0 && rec_valid === 1'b1) begin
                start_record(e);
            end
            if (active >= 0)
                check_word(active);
            else if (rec_valid !== 1'b1 && rec_last !== 1'b0)
                fail($sformatf("rec_last %b without rec_valid", rec_last));

            if (est_valid === 1'b1)
                check_estimate(e);

            for (int r = first_open; r < records.size(); r++)
                if (!records[r].estimate_done && e - records[r].first_edge > ESTIMATE_MAX_BEATS + 24) begin
                    records[r].estimate_done = 1;
                    if (!records[r].tainted)
                        fail($sformatf("record from beat %0d: no estimate", records[r].start));
                end

            judge_triggers(e);
            while (first_open < records.size() && records[first_open].words_done
                   && records[first_open].estimate_done)
                first_open++;
        end
    end

    // Runs
    // Every table is cleared here, because a gate-level run starts the bench's variables at random
    task automatic start_run();
        for (int b = 0; b < MAX_BEATS; b++) begin
            record_of_trigger[b] = -1;
            planned_delay[b] = NO_DELAY;
            plan_trig[b] = 0;
            plan_invalid[b] = 0;
            lenient[b] = 0;
            reset_release[b] = 0;
            release_disarmed[b] = 0;
            seen_rst_s[b] = 0;
            seen_rst_h[b] = 0;
            seen_arm[b] = 0;
            seen_valid[b] = 0;
            seen_data[b] = 0;
        end
        for (int n = 0; n < 4 * MAX_BEATS; n++) begin
            plan_signal[n] = 0.0;
            plan_fixed[n] = 0;
            plan_value[n] = 0;
        end
        dig_data = 0;
        dig_valid = 0;
        dig_trig = 0;
        scan_en = 0;
        scan_mode = 0;
        scan_in = 0;
        rst_s_n = 0;
        rst_h_n = 0;
        ctl_arm = 0;
        ctl_tpl_we = 0;
        ctl_tpl_addr = 0;
        ctl_tpl_data = 0;
        wait_beat(24);
        rst_s_n = 1;
        rst_h_n = 1;
        wait_beat(28);
        checking = 1;
        last_checked_edge = beat;
        write_pulse_template(100.0, 0.11, 7.0);
    endtask

    task automatic finish_run();
        wait_beat(last_planned + 400);
        for (int r = 0; r < records.size(); r++) begin
            if (!records[r].tainted && !records[r].words_done)
                fail($sformatf("record from beat %0d incomplete at the end", records[r].start));
            if (!records[r].tainted && !records[r].estimate_done)
                fail($sformatf("record from beat %0d has no estimate at the end", records[r].start));
        end
        if (triggers.size() > 0)
            fail("triggers left unjudged at the end");
        $display("run %s seed %0d hphase %0d LAGS %0d: %0d records (%0d cut by reset, %0d bad), %0d words, %0d estimates (%0d end lag, %0d invalid window)",
                 test_name, seed, h_phase, LAGS, records.size(), count_tainted, count_bad_records, count_words,
                 count_estimates, count_end_flags, count_invalid_flags);
        $display("triggers: %0d must (%0d in the second beat of a word overall), %0d may of which %0d taken, %0d must not, %0d ignored; first beat after a reset: %0d of %0d taken",
                 count_triggers_must, count_odd_starts, count_triggers_may, count_triggers_may_taken,
                 count_triggers_must_not, count_triggers_ignored, count_first_after_reset_taken,
                 count_first_after_reset);
        $display("latency from trigger beat to first word: %0d to %0d clk_s cycles", latency_min, latency_max);
        if (delay_count > 0)
            $display("pulse delay against estimate over %0d records: model %0.2f, lane %0.2f, model at most %0d (1/16 sample)",
                     delay_count, real'(delay_error_model) / delay_count, real'(delay_error_lane) / delay_count,
                     delay_error_largest);
        if (records.size() == 0)
            fail("no record seen");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Offsets across the whole search range and past both ends
    task automatic run_sweep();
        int t;
        int offset;
        t = beat + 40;
        offset = 16 * LOW_LAG - 40;
        while (offset <= 16 * HIGH_LAG + 40) begin
            plan_record(t, offset, 90.0 + real'(random_range(-20, 30)), 0.11, 7.0);
            t += 128 + random_range(0, 1);
            offset += 2;
        end
    endtask

    task automatic run_basic();
        int t;
        t = beat + 40;
        for (int i = 0; i < 100; i++) begin
            int offset;
            int amplitude;
            offset = random_range(16 * LOW_LAG + 8, 16 * HIGH_LAG - 8);
            amplitude = random_range(40, 120);
            plan_record(t, offset, real'(amplitude), 0.11, 7.0);
            t += random_range(128, 420);
        end
    endtask

    // Impulse templates make C(L) a copy of the window, so ties and fits can be set directly
    task automatic run_ties();
        sample_t values [0:63];
        sample_t window [0:63];
        int t;
        int position;
        int peak;
        int scale;
        int positions [0:3];
        positions = '{32, 20, 5, 60};
        for (int p = 0; p < 4; p++) begin
            position = positions[p];
            scale = (p == 1) ? 127 : 1;
            for (int i = 0; i < 64; i++)
                values[i] = 0;
            values[position] = sample_t'(scale);
            wait_beat(last_planned + 300);
            write_template(values);
            t = beat + 40;

            // all equal, then equal ends, then adjacent ties
            for (int j = 0; j < 64; j++)
                window[j] = 0;
            plan_window(t, window);
            t += 128 + random_range(0, 1);
            for (int k = 0; k < 6; k++) begin
                for (int j = 0; j < 64; j++)
                    window[j] = sample_t'(random_range(-20, 20));
                case (k)
                    0: begin
                        set_sample(window, position + LOW_LAG, 100);
                        set_sample(window, position + HIGH_LAG, 100);
                    end
                    1: begin
                        set_sample(window, position + LOW_LAG, 100);
                        set_sample(window, position + 1, 100);
                    end
                    2: begin
                        set_sample(window, position + 2, 100);
                        set_sample(window, position + HIGH_LAG, 100);
                    end
                    3: begin
                        set_sample(window, position - 1, 100);
                        set_sample(window, position, 100);
                    end
                    4: begin
                        set_sample(window, position + HIGH_LAG - 1, 100);
                        set_sample(window, position + HIGH_LAG, 100);
                    end
                    default: begin
                        set_sample(window, position + LOW_LAG, 100);
                        set_sample(window, position + LOW_LAG + 1, 100);
                    end
                endcase
                plan_window(t, window);
                t += 128 + random_range(0, 1);
            end

            // small values give many ties, then random fits around a clear peak
            for (int k = 0; k < 8; k++) begin
                plan_random_window(t, 0, 2);
                t += 128 + random_range(0, 1);
            end
            for (int k = 0; k < 14; k++) begin
                for (int j = 0; j < 64; j++)
                    window[j] = sample_t'(random_range(-128, 40));
                peak = position + random_range(LOW_LAG + 1, HIGH_LAG - 1);
                if (peak >= 1 && peak <= 62) begin
                    window[peak] = sample_t'(random_range(60, 127));
                    window[peak - 1] = sample_t'(random_range(-128, int'(window[peak]) - 1));
                    window[peak + 1] = sample_t'(random_range(-128, int'(window[peak])));
                end
                plan_window(t, window);
                t += 128 + random_range(0, 1);
            end
        end
    endtask

    task automatic run_extremes();
        sample_t values [0:63];
        sample_t window [0:63];
        int t;
        for (int kind = 0; kind < 5; kind++) begin
            for (int i = 0; i < 64; i++)
                case (kind)
                    0: values[i] = -128;
                    1: values[i] = (i % 2 == 0) ? 127 : -128;
                    2: values[i] = 127;
                    3: values[i] = sample_t'(next_random());
                    default: values[i] = clamp(200.0 * pulse_shape(real'(i - 32), 0.11, 7.0));
                endcase
            wait_beat(last_planned + 300);
            write_template(values);
            t = beat + 40;
            for (int k = 0; k < 8; k++) begin
                for (int j = 0; j < 64; j++)
                    case (k)
                        0: window[j] = -128;
                        1: window[j] = 127;
                        2: window[j] = (j % 2 == 0) ? 127 : -128;
                        3: window[j] = (j % 2 == 0) ? -128 : 127;
                        4: window[j] = values[j];
                        default: window[j] = sample_t'(next_random());
                    endcase
                plan_window(t, window);
                t += 128 + random_range(0, 1);
            end
            plan_record(t, random_range(16 * LOW_LAG, 16 * HIGH_LAG), 250.0, 0.11, 7.0);
        end
    endtask

    // A peak on every inner lag, with neighbours large and positive, large and negative, or small
    task automatic run_neighbours();
        sample_t values [0:63];
        sample_t window [0:63];
        int t;
        for (int kind = 0; kind < 3; kind++) begin
            for (int i = 0; i < 64; i++)
                case (kind)
                    0: values[i] = 127;
                    1: values[i] = (i % 2 == 0) ? 127 : -127;
                    default: values[i] = (i == 20) ? 127 : 0;
                endcase
            wait_beat(last_planned + 300);
            write_template(values);
            t = beat + 40;
            for (int peak = LOW_LAG + 1; peak < HIGH_LAG; peak++) begin
                for (int j = 0; j < 64; j++) begin
                    bit overlap;
                    overlap = (j >= peak) && (j <= 63 + peak);
                    case (kind)
                        // a step at the peak lag against a flat template
                        0: window[j] = overlap ? 127 : -127;
                        // the template's alternation, inverted outside the peak lag's overlap
                        1: window[j] = (((j - peak) % 2 == 0) == overlap) ? 127 : -127;
                        default: window[j] = sample_t'(random_range(-128, 100));
                    endcase
                end
                if (kind == 2) begin
                    window[20 + peak] = 127;
                    window[19 + peak] = sample_t'(random_range(-128, -1));
                    window[21 + peak] = sample_t'(random_range(-128, -1));
                end
                plan_window(t, window);
                t += 128 + random_range(0, 1);
            end
        end
    endtask

    // Invalid beats in the window, after it, at beat 120 and at the ends of a record
    task automatic run_invalid();
        int t;
        int positions [0:22];
        positions = '{0, 1, 2, 3, 7, 14, 15, 16, 17, 40, 63, 64, 100, 119, 120, 121, 126, 127, 128, -1, 200, 500, 1000};
        t = beat + 40;
        for (int i = 0; i < 23; i++) begin
            int gap;
            plan_record(t, random_range(16 * LOW_LAG + 8, 16 * HIGH_LAG - 8), 90.0, 0.11, 7.0);
            if (positions[i] < 200)
                plan_invalid[t + positions[i]] = 1;
            else
                for (int k = 0; k < positions[i] / 100; k++)
                    plan_invalid[t + random_range(0, 127)] = 1;
            gap = (positions[i] == 128) ? 130 : 128 + random_range(0, 3);
            t += gap;
        end
        // long invalid stretch before a trigger that is itself invalid
        for (int b = t - 6; b <= t; b++)
            plan_invalid[b] = 1;
        plan_record(t, 0, 90.0, 0.11, 7.0);
    endtask

    // Triggers inside records are ignored, the first one after a record starts the next
    task automatic run_spacing();
        int t;
        int extra [0:9];
        extra = '{1, 2, 3, 8, 15, 16, 63, 64, 126, 127};
        t = beat + 40;
        for (int i = 0; i < 10; i++) begin
            plan_record(t, random_range(16 * LOW_LAG + 8, 16 * HIGH_LAG - 8), 90.0, 0.11, 7.0);
            plan_trigger(t + extra[i]);
            plan_trigger(t + 127);
            t += 128;
        end
        // a burst of triggers on every beat, then records back to back in both beats of a word
        for (int b = 0; b < 40; b++)
            plan_trigger(t + b);
        plan_record(t, 0, 90.0, 0.11, 7.0);
        t += 128;
        for (int i = 0; i < 16; i++) begin
            plan_record(t, random_range(16 * LOW_LAG + 8, 16 * HIGH_LAG - 8), 90.0, 0.11, 7.0);
            t += 128 + (i % 3 == 0 ? 1 : 0);
        end
        for (int i = 0; i < 16; i++) begin
            plan_record(t, random_range(16 * LOW_LAG + 8, 16 * HIGH_LAG - 8), 90.0, 0.11, 7.0);
            plan_trigger(t + random_range(1, 127));
            t += 128 + random_range(1, 40);
        end
    endtask

    // Arm dropped at each record start, as the top does, and raised at random times
    task automatic run_arm();
        int t;
        int finish;
        t = beat + 40;
        for (int i = 0; i < 60; i++) begin
            plan_record(t, random_range(16 * LOW_LAG + 8, 16 * HIGH_LAG - 8), 80.0, 0.11, 7.0);
            if (i % 4 == 1)
                plan_trigger(t + random_range(130, 140));
            t += random_range(128, 300);
        end
        finish = t;
        fork
            begin
                while (beat < finish) begin
                    @(record_started);
                    set_arm(0);
                    repeat (random_range(0, 200))
                        @(negedge clk_s);
                    set_arm(1);
                    if (random_range(0, 3) == 0) begin
                        set_arm(0);
                        repeat (random_range(0, 6))
                            @(negedge clk_s);
                        set_arm(1);
                    end
                end
            end
        join_none
    endtask

    // Resets at chosen points of a record, then a trigger in the first beat after each
    task automatic run_reset(input bit domain_s, input bit domain_h);
        int points [0:15];
        int t;
        sample_t values [0:63];
        points = '{0, 1, 2, 3, 8, 15, 16, 17, 40, 63, 64, 100, 126, 127, 140, 200};
        for (int i = 0; i < 16; i++) begin
            int length;
            int release_beat;
            wait_beat(last_planned + 200);
            t = beat + 20;
            plan_record(t, random_range(16 * LOW_LAG + 8, 16 * HIGH_LAG - 8), 90.0, 0.11, 7.0);
            length = (i % 3 == 0) ? 16 : random_range(16, 40);
            release_beat = t + points[i] + length;
            plan_trigger(t + points[i] + 2);
            plan_trigger(t + points[i] + 9);
            plan_record(release_beat, random_range(16 * LOW_LAG + 8, 16 * HIGH_LAG - 8), 90.0, 0.11, 7.0);
            plan_record(release_beat + 300, random_range(16 * LOW_LAG + 8, 16 * HIGH_LAG - 8), 90.0, 0.11, 7.0);
            wait_beat(t + points[i] - 2);
            // a template write during a clk_h reset is ignored, and one during a clk_s reset alone is taken
            if (i % 4 == 2) begin
                fork
                    begin
                        repeat (4)
                            @(negedge clk_s);
                        if (domain_h) begin
                            wait_h_middle();
                            ctl_tpl_we = 1'b1;
                            ctl_tpl_addr = 4'(i);
                            ctl_tpl_data = next_random();
                            wait_h_middle();
                            ctl_tpl_we = 1'b0;
                        end else begin
                            values = template_now;
                            for (int k = 0; k < 4; k++)
                                values[4 * i + k] = sample_t'(random_range(-60, 60));
                            write_template_word(i, values);
                        end
                    end
                join_none
            end
            reset_pulse(domain_s, domain_h, length);

            // a template write in the first clk_h cycle after the release is taken
            if (i % 4 == 3) begin
                int w;
                w = random_range(0, 15);
                values = template_now;
                for (int k = 0; k < 4; k++)
                    values[4 * w + k] = sample_t'(random_range(-60, 60));
                ctl_tpl_we = 1'b1;
                ctl_tpl_addr = 4'(w);
                ctl_tpl_data = {values[4 * w + 3], values[4 * w + 2], values[4 * w + 1], values[4 * w]};
                template_now = values;
                wait_h_middle();
                ctl_tpl_we = 1'b0;
                ctl_tpl_data = next_random();
            end
        end
    endtask

    task automatic run_template();
        sample_t values [0:63];
        int t;
        real frequencies [0:2];
        frequencies = '{0.05, 0.11, 0.2};
        for (int k = 0; k < 3; k++) begin
            wait_beat(last_planned + 300);
            write_pulse_template(60.0 + 30.0 * k, frequencies[k], 5.0 + 2.0 * k);
            t = beat + 40;
            for (int i = 0; i < 6; i++) begin
                plan_record(t, random_range(16 * LOW_LAG + 8, 16 * HIGH_LAG - 8), 100.0, frequencies[k], 5.0 + 2.0 * k);
                t += 128 + random_range(0, 1);
            end
        end
        // one word at a time against random windows, so every word reaches the estimate
        for (int w = 0; w < 16; w++) begin
            wait_beat(last_planned + 300);
            for (int i = 0; i < 4; i++)
                values[4 * w + i] = sample_t'(next_random());
            write_template_word(w, values);
            t = beat + 40;
            plan_random_window(t, -128, 127);
            plan_random_window(t + 128, -30, 30);
        end
    endtask

    task automatic run_mixed();
        int t;
        t = beat + 40;
        ctl_arm = 1;
        for (int i = 0; i < 150; i++) begin
            case (random_range(0, 5))
                0: plan_random_window(t, -128, 127);
                1: plan_random_window(t, -3, 3);
                default: begin
                    int offset;
                    int amplitude;
                    offset = random_range(16 * LOW_LAG - 24, 16 * HIGH_LAG + 24);
                    amplitude = random_range(30, 127);
                    plan_record(t, offset, real'(amplitude), 0.11, 7.0);
                end
            endcase
            if (random_range(0, 4) == 0)
                plan_invalid[t + random_range(0, 127)] = 1;
            if (random_range(0, 3) == 0)
                plan_trigger(t + random_range(1, 160));
            t += random_range(128, 260);
        end
        fork
            begin
                int finish;
                finish = t;
                while (beat < finish) begin
                    repeat (random_range(100, 900))
                        @(negedge clk_s);
                    set_arm(0);
                    repeat (random_range(0, 300))
                        @(negedge clk_s);
                    set_arm(1);
                end
            end
        join_none
    endtask


    initial begin
        #0;
        start_run();
        set_arm(1);
        case (test_name)
            "basic": run_basic();
            "sweep": run_sweep();
            "ties": run_ties();
            "extremes": begin
                run_extremes();
                run_neighbours();
            end
            "invalid": run_invalid();
            "spacing": run_spacing();
            "arm": run_arm();
            "reset": run_reset(1, 1);
            "reset_s": run_reset(1, 0);
            "reset_h": run_reset(0, 1);
            "template": run_template();
            "mixed": run_mixed();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
