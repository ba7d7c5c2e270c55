// Top-level testbench of marne, checked against the reference model
module marne_tb;
    timeunit 1ns;
    timeprecision 1ps;

    import marne_model_pkg::*;
    import marne_tb_pkg::*;
    import marne_top_model_pkg::*;

    // ports
    logic        clk_s = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic [31:0] dig_data [0:7];
    logic        dig_valid [0:7];
    logic        dig_trig [0:7];
    wire         axis_aclk;
    wire  [63:0] axis_tdata;
    wire         axis_tvalid;
    wire         axis_tlast;
    logic        axis_tready = 1'b0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = 12'd0;
    logic [31:0] pwdata = 32'd0;
    logic [3:0]  pstrb = 4'd0;
    logic [2:0]  pprot = 3'd0;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;
    wire         irq;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [35:0] scan_in = 36'd0;
    wire  [35:0] scan_out;

    marne dut (
        .clk_s       (clk_s),
        .pclk        (pclk),
        .rst_n       (rst_n),
        .presetn     (presetn),
        .dig0_data   (dig_data[0]),
        .dig0_valid  (dig_valid[0]),
        .dig0_trig   (dig_trig[0]),
        .dig1_data   (dig_data[1]),
        .dig1_valid  (dig_valid[1]),
        .dig1_trig   (dig_trig[1]),
        .dig2_data   (dig_data[2]),
        .dig2_valid  (dig_valid[2]),
        .dig2_trig   (dig_trig[2]),
        .dig3_data   (dig_data[3]),
        .dig3_valid  (dig_valid[3]),
        .dig3_trig   (dig_trig[3]),
        .dig4_data   (dig_data[4]),
        .dig4_valid  (dig_valid[4]),
        .dig4_trig   (dig_trig[4]),
        .dig5_data   (dig_data[5]),
        .dig5_valid  (dig_valid[5]),
        .dig5_trig   (dig_trig[5]),
        .dig6_data   (dig_data[6]),
        .dig6_valid  (dig_valid[6]),
        .dig6_trig   (dig_trig[6]),
        .dig7_data   (dig_data[7]),
        .dig7_valid  (dig_valid[7]),
        .dig7_trig   (dig_trig[7]),
        .axis_aclk   (axis_aclk),
        .axis_tdata  (axis_tdata),
        .axis_tvalid (axis_tvalid),
        .axis_tlast  (axis_tlast),
        .axis_tready (axis_tready),
        .psel        (psel),
        .penable     (penable),
        .pwrite      (pwrite),
        .paddr       (paddr),
        .pwdata      (pwdata),
        .pstrb       (pstrb),
        .pprot       (pprot),
        .prdata      (prdata),
        .pready      (pready),
        .pslverr     (pslverr),
        .irq         (irq),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // run settings
    string       test_name = "workload";
    int unsigned seed = 1;
    real         period_ns = 0.833333;
    real         clk_s_high_ns = 0.417;
    real         clk_s_low_ns = 0.416;
    bit          scan_clocking = 1'b0;
    real         pclk_offset_ns = 1.3;
    realtime     watchdog_ns = 400000.0;

    marne_random rng_test;
    marne_random rng_ready;
    marne_random rng_apb;
    marne_tuner  tuner;

    int errors = 0;
    bit verbose = 1'b0;
    int checks = 0;
    bit monitor_on = 1'b0;
    bit axi_judge = 1'b0;
    bit apb_judge = 1'b0;
    longint axi_settle_beat = 0;

    // digitizer stream
    typedef struct {
        int     band;
        longint beat;
    } invalid_t;

    typedef struct {
        longint beat;
        int     start_delay [0:7];
        int     max_delay;
        int     discard_expect;
    } pending_t;

    longint       drive_beat = 0;
    int           clock_phase = 0;
    int           aclk_count = 0;
    bit           aclk_last = 1'b0;
    longint       event_start [0:7];
    real          event_delay [0:7];
    int           event_peak [0:7];
    int           event_pattern [0:7];
    int           event_skew [0:7];
    longint       marker_beat [0:7];
    invalid_t     invalid_list [$];
    sample_t      history_sample [0:7][0:4095][0:3];
    bit           history_valid [0:7][0:4095];
    sample_t      templates [0:7][0:63];

    bit           request_valid = 1'b0;
    longint       request_beat = 0;
    trigger_cfg_t request_cfg;
    int           requests_done = 0;

    // acceptance and bank prediction
    pending_t     pending [$];
    marne_bank    current_bank;
    marne_bank    expected_banks [$];
    int           bank_counter = 0;
    int           count_setting = 1;
    int           bank_good = 0;
    int           in_flight = 0;
    bit           bank_closed = 1'b0;
    bit           run_on = 1'b0;
    bit           clear_known_done = 1'b0;
    bit           core_reset_on = 1'b1;
    bit           free_window = 1'b0;
    longint       free_until_beat = 0;
    longint       arm_ok_beat = 0;
    longint       last_accepted_beat = -100000;
    realtime      core_release_ns = 0.0;
    int           expected_discards = 0;
    int           expected_last_phase = 0;
    int           expected_last_mean = 0;
    int           phase_count [0:3] = '{0, 0, 0, 0};
    int           release_phases [0:3] = '{0, 0, 0, 0};

    int triggers_accepted = 0;
    int triggers_ignored = 0;
    int triggers_skipped = 0;
    int acquisitions_good = 0;
    int acquisitions_discarded = 0;

    // readout monitor
    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_STALLS = 2;
    localparam int READY_TOGGLE = 3;
    localparam int READY_NEVER  = 4;

    bit          readout_active = 1'b0;
    bit          readout_aborted = 1'b0;
    int          readout_beat = 0;
    marne_bank   readout_bank;
    int          readouts_done = 0;
    int          readout_mismatches = 0;
    int          phase_mismatches [0:16];
    int          beats_checked = 0;
    bit [31:0]   port_hits [0:15];
    realtime     readout_end_ns = 0.0;
    int          ready_mode = READY_ALWAYS;
    int          ready_percent = 100;
    int          ready_counter = 0;
    bit          prev_valid = 1'b0;
    logic [63:0] prev_data = 64'd0;
    logic        prev_last = 1'b0;
    int          idle_errors = 0;

    // APB master
    realtime apb_idle_at = -1.0;
    bit      apb_busy = 1'b0;
    int      apb_last_cycles = 0;
    int      core_access_cycles = 0;
    realtime apb_setup_edge_ns = 0.0;
    realtime apb_release_ns = 0.0;

    // reports
    function automatic void fail(string message);
        errors++;
        if (errors <= 30)
            $display("ERROR %0.3f ns: %s", $realtime, message);
    endfunction

    function automatic void check(bit condition, string message);
        checks++;
        if (!condition)
            fail(message);
    endfunction

    // clocks
    task automatic clk_s_process();
        forever begin
            if (scan_clocking) begin
                #5.0 clk_s = 1'b1;
                #5.0 clk_s = 1'b0;
            end else begin
                #(clk_s_low_ns) clk_s = 1'b1;
                #(clk_s_high_ns) clk_s = 1'b0;
            end
        end
    endtask

    task automatic pclk_process();
        #(pclk_offset_ns);
        forever begin
            #5.0 pclk = 1'b1;
            #5.0 pclk = 1'b0;
        end
    endtask

    // acceptance rules as the bench sees them from the ports
    function automatic int classify(longint beat);
        longint distance;
        if (core_reset_on)
            return OUTCOME_IGNORE;
        if (free_window || beat < free_until_beat)
            return OUTCOME_FREE;
        if (!run_on)
            return OUTCOME_IGNORE;
        distance = beat - last_accepted_beat;
        if (distance <= 253)
            return OUTCOME_IGNORE;
        if (distance <= 255)
            return OUTCOME_FREE;
        if (readout_active)
            return (READOUT_BEATS - readout_beat >= 8) ? OUTCOME_IGNORE : OUTCOME_FREE;
        if (bank_closed)
            return OUTCOME_IGNORE;
        if (!clear_known_done || beat < arm_ok_beat)
            return OUTCOME_FREE;
        if (bank_good + in_flight >= count_setting)
            return OUTCOME_IGNORE;
        return OUTCOME_ACCEPT;
    endfunction

    function automatic string outcome_name(int outcome);
        case (outcome)
            OUTCOME_ACCEPT: return "accept";
            OUTCOME_IGNORE: return "ignore";
            OUTCOME_FREE:   return "free";
            default:        return "auto";
        endcase
    endfunction

    function automatic void close_bank();
        expected_banks.push_back(current_bank);
        bank_closed = 1'b1;
        bank_counter++;
        current_bank = new(bank_counter);
        bank_good = 0;
    endfunction

    function automatic void start_trigger(longint beat, trigger_cfg_t cfg);
        int outcome;
        int max_delay;
        pending_t entry;
        invalid_t invalid;

        outcome = classify(beat);
        if (cfg.wanted == OUTCOME_ACCEPT || cfg.wanted == OUTCOME_IGNORE)
            check(outcome == cfg.wanted,
                  $sformatf("stimulus: trigger at beat %0d classified %s, test wanted %s",
                            beat, outcome_name(outcome), outcome_name(cfg.wanted)));
        if (outcome == OUTCOME_FREE) begin
            triggers_skipped++;
            return;
        end

        max_delay = 0;
        for (int b = 0; b < 8; b++) begin
            marker_beat[b] = beat + cfg.start_delay[b];
            if (!cfg.mark_only) begin
                event_start[b] = beat + cfg.start_delay[b];
                event_delay[b] = cfg.delay[b];
                event_peak[b] = cfg.peak[b];
                event_pattern[b] = cfg.pattern[b];
                event_skew[b] = cfg.skew[b];
            end
            if (cfg.invalid_beat[b] != NO_BEAT) begin
                invalid.band = b;
                invalid.beat = beat + cfg.start_delay[b] + cfg.invalid_beat[b];
                invalid_list.push_back(invalid);
            end
            if (cfg.start_delay[b] > max_delay)
                max_delay = cfg.start_delay[b];
        end

        if (outcome == OUTCOME_ACCEPT) begin
            entry.beat = beat;
            entry.start_delay = cfg.start_delay;
            entry.max_delay = max_delay;
            entry.discard_expect = cfg.discard_expect;
            pending.push_back(entry);
            in_flight++;
            last_accepted_beat = beat + max_delay;
            triggers_accepted++;
            phase_count[clock_phase]++;
        end else begin
            triggers_ignored++;
        end
    endfunction

    function automatic void drive_beat_values(longint beat);
        longint relative;
        sample_t value;
        bit valid;
        int slot;
        slot = int'(beat % 4096);
        for (int b = 0; b < 8; b++) begin
            relative = beat - event_start[b];
            for (int i = 0; i < 4; i++) begin
                if (relative >= 0 && relative < 16)
                    value = stimulus_sample(seed, b, event_delay[b], event_peak[b], event_pattern[b],
                                            event_skew[b], beat, int'(relative) * 4 + i, i);
                else
                    value = clamp_sample(content_sample(seed, b, beat, i));
                dig_data[b][8 * i +: 8] = value;
                history_sample[b][slot][i] = value;
            end
            valid = 1'b1;
            foreach (invalid_list[n])
                if (invalid_list[n].band == b && invalid_list[n].beat == beat)
                    valid = 1'b0;
            dig_valid[b] = valid;
            history_valid[b][slot] = valid;
            dig_trig[b] = (beat == marker_beat[b]);
        end
        for (int n = invalid_list.size() - 1; n >= 0; n--)
            if (invalid_list[n].beat < beat - 8)
                invalid_list.delete(n);
    endfunction

    function automatic void predict(longint beat);
        pending_t entry;
        marne_acquisition acquisition;
        longint source;
        while (pending.size() > 0 && pending[0].beat + 127 + pending[0].max_delay <= beat) begin
            entry = pending.pop_front();
            acquisition = new();
            acquisition.trigger_beat = entry.beat;
            acquisition.same_start = 1'b1;
            for (int b = 0; b < 8; b++) begin
                if (entry.start_delay[b] != entry.start_delay[0])
                    acquisition.same_start = 1'b0;
                for (int k = 0; k < 128; k++) begin
                    source = (entry.beat + entry.start_delay[b] + k) % 4096;
                    acquisition.beat_valid[b][k] = history_valid[b][source];
                    for (int i = 0; i < 4; i++)
                        acquisition.records[b][4 * k + i] = history_sample[b][source][i];
                end
            end
            acquisition.evaluate(templates, LAGS);
            in_flight--;
            if (verbose)
                $display("acquisition at beat %0d: offsets %p flags %p mean %0d phase %0d shifts %p discard %0d %s",
                         entry.beat, acquisition.offsets, acquisition.flags, acquisition.mean, acquisition.phase,
                         acquisition.shifts, acquisition.discard, acquisition.reason);
            if (entry.discard_expect >= 0)
                check(acquisition.discard == entry.discard_expect[0],
                      $sformatf("stimulus: acquisition at beat %0d discard %0d (%s), test wanted %0d",
                                entry.beat, acquisition.discard, acquisition.reason, entry.discard_expect));
            if (acquisition.discard) begin
                acquisitions_discarded++;
                if (expected_discards < 65535)
                    expected_discards++;
            end else begin
                current_bank.add(acquisition);
                bank_good++;
                acquisitions_good++;
                expected_last_phase = acquisition.phase;
                expected_last_mean = acquisition.mean;
            end
            if (!bank_closed && in_flight == 0 && bank_good >= count_setting)
                close_bank();
        end
    endfunction

    task automatic digitizer_driver();
        forever begin
            @(negedge clk_s);
            drive_beat++;
            if (axis_aclk === 1'b1 && !aclk_last)
                aclk_count = 0;
            else
                aclk_count = (aclk_count + 1) % 4;
            aclk_last = (axis_aclk === 1'b1);
            clock_phase = (aclk_count + 1) % 4;
            if (request_valid && request_beat <= drive_beat) begin
                request_valid = 1'b0;
                if (request_beat < drive_beat)
                    fail($sformatf("stimulus: trigger request for beat %0d came late", request_beat));
                else
                    start_trigger(request_beat, request_cfg);
                requests_done++;
            end
            drive_beat_values(drive_beat);
            predict(drive_beat);
            if (!axi_judge && monitor_on && rst_n && !core_reset_on && drive_beat >= axi_settle_beat)
                axi_judge = 1'b1;
        end
    endtask

    // Triggers are placed by beat number; the call returns once the beat is driven.
    task automatic trigger_at(longint beat, trigger_cfg_t cfg);
        int done;
        if (beat <= drive_beat) begin
            fail($sformatf("stimulus: trigger at beat %0d asked for at beat %0d", beat, drive_beat));
            return;
        end
        wait (drive_beat >= beat - 1);
        done = requests_done;
        request_beat = beat;
        request_cfg = cfg;
        request_valid = 1'b1;
        wait (requests_done != done);
    endtask

    function automatic void schedule_invalid(int band, longint beat);
        invalid_t invalid;
        invalid.band = band;
        invalid.beat = beat;
        if (beat <= drive_beat)
            fail($sformatf("stimulus: invalid beat %0d scheduled at beat %0d", beat, drive_beat));
        invalid_list.push_back(invalid);
    endfunction

    // for triggers whose outcome the rules decide: keep the phase, skip beats already past
    task automatic trigger_next(inout longint beat, input trigger_cfg_t cfg);
        while (beat <= drive_beat + 1)
            beat += 256;
        trigger_at(beat, cfg);
    endtask

    function automatic longint beat_with_phase(longint earliest, int phase);
        longint beat;
        beat = earliest;
        while ((clock_phase + int'(beat - drive_beat)) % 4 != phase)
            beat++;
        return beat;
    endfunction

    task automatic wait_beats(longint count);
        longint target;
        target = drive_beat + count;
        wait (drive_beat >= target);
    endtask

    function automatic trigger_cfg_t random_trigger(int mean_low, int mean_high, int spread);
        trigger_cfg_t cfg;
        int mean;
        cfg = plain_trigger();
        mean = rng_test.range(mean_low, mean_high);
        for (int b = 0; b < 8; b++)
            cfg.delay[b] = real'(mean + rng_test.range(-spread, spread)) / 16.0;
        cfg.discard_expect = 0;
        return cfg;
    endfunction

    // every band at its own offset anywhere in the lag range, end lags excluded
    function automatic trigger_cfg_t wide_trigger();
        trigger_cfg_t cfg;
        cfg = plain_trigger();
        for (int b = 0; b < 8; b++)
            cfg.delay[b] = real'(rng_test.range(-16 * (LAGS / 2 - 2), 16 * (LAGS / 2 - 3))) / 16.0;
        cfg.discard_expect = 0;
        return cfg;
    endfunction

    // offsets near both ends of the lag range (all bands at one end, one band at the other)
    function automatic trigger_cfg_t range_trigger(bit high_end);
        trigger_cfg_t cfg;
        int odd_band;
        real low_delay;
        real high_delay;
        cfg = plain_trigger();
        odd_band = rng_test.range(0, 7);
        low_delay = -real'(LAGS / 2 - 1) + real'(rng_test.range(-3, 5)) / 16.0;
        high_delay = real'(LAGS / 2 - 2) + real'(rng_test.range(-5, 3)) / 16.0;
        for (int b = 0; b < 8; b++)
            cfg.delay[b] = ((b == odd_band) ^ high_end) ? high_delay : low_delay;
        cfg.discard_expect = 0;
        return cfg;
    endfunction

    // readout monitor; outputs are sampled mid-cycle and tready moves just after the falling edge
    function automatic bit next_ready();
        ready_counter++;
        case (ready_mode)
            READY_RANDOM: return rng_ready.chance(ready_percent);
            READY_STALLS: return (ready_counter % 300) < 236;
            READY_TOGGLE: return ready_counter[0];
            READY_NEVER:  return 1'b0;
            default:      return 1'b1;
        endcase
    endfunction

    function automatic void finish_readout();
        int hit_total;
        readout_active = 1'b0;
        readouts_done++;
        readout_end_ns = $realtime;
        bank_closed = 1'b0;
        if (arm_ok_beat < drive_beat + 128)
            arm_ok_beat = drive_beat + 128;
        hit_total = 0;
        for (int p = 0; p < 16; p++)
            hit_total += int'(port_hits[p]);
        $display("BANK %0d read at %0.1f us: %0d beats, %0d acquisitions in the hit counts, %0d mismatches",
                 readouts_done, readout_end_ns / 1000.0, readout_beat, hit_total, readout_mismatches);
        if (readout_mismatches > 0 && readout_bank != null)
            for (int p = 0; p < 17; p++)
                if (phase_mismatches[p] > 0 || (p < 16 && port_hits[p] != readout_bank.hits[p]))
                    $display("  %s %0d: %0d beats differ, hits expected %0d, read %0d",
                             p < 16 ? "phase" : "hit counts", p, phase_mismatches[p],
                             p < 16 ? readout_bank.hits[p] : 0, p < 16 ? port_hits[p] : 0);
    endfunction

    function automatic void take_beat(logic [63:0] data, logic last);
        bit [63:0] expected;
        bit expected_last;
        expected_last = (readout_beat == READOUT_BEATS - 1);
        if (readout_bank != null) begin
            expected = readout_bank.beat(readout_beat);
            beats_checked++;
            if (data !== expected) begin
                readout_mismatches++;
                phase_mismatches[readout_beat / 256]++;
                if (readout_mismatches <= 6)
                    fail($sformatf("readout beat %0d (phase %0d, pair %0d): expected %h, got %h",
                                   readout_beat, readout_beat / 256, readout_beat % 256, expected, data));
            end
        end
        if (last !== expected_last)
            fail($sformatf("readout beat %0d: tlast %b, expected %b", readout_beat, last, expected_last));
        if (readout_beat >= ACCUMULATOR_BEATS) begin
            port_hits[2 * (readout_beat - ACCUMULATOR_BEATS)] = data[31:0];
            port_hits[2 * (readout_beat - ACCUMULATOR_BEATS) + 1] = data[63:32];
        end
        readout_beat++;
        if (readout_beat == READOUT_BEATS)
            finish_readout();
    endfunction

    task automatic readout_monitor();
        bit transfer;
        forever begin
            @(negedge axis_aclk);
            transfer = prev_valid && (axis_tready === 1'b1);
            if (axi_judge) begin
                if (prev_valid && axis_tready !== 1'b1)
                    check(axis_tvalid === 1'b1 && axis_tdata === prev_data && axis_tlast === prev_last,
                          "axis: beat changed or withdrawn under backpressure");
                if (transfer && readout_active)
                    take_beat(prev_data, prev_last);
                if (axis_tvalid !== 1'b1) begin
                    checks++;
                    if ((axis_tvalid !== 1'b0 || axis_tdata !== 64'd0 || axis_tlast !== 1'b0) && idle_errors < 3) begin
                        idle_errors++;
                        fail($sformatf("axis: idle outputs tvalid %b tdata %h tlast %b",
                                       axis_tvalid, axis_tdata, axis_tlast));
                    end
                end
                if (readout_aborted && axis_tvalid === 1'b0)
                    readout_aborted = 1'b0;
                if (axis_tvalid === 1'b1 && !readout_active && !readout_aborted) begin
                    readout_active = 1'b1;
                    readout_beat = 0;
                    readout_mismatches = 0;
                    for (int p = 0; p < 17; p++)
                        phase_mismatches[p] = 0;
                    for (int p = 0; p < 16; p++)
                        port_hits[p] = 0;
                    if (expected_banks.size() == 0) begin
                        readout_bank = null;
                        fail("axis: readout started with no bank complete");
                    end else begin
                        readout_bank = expected_banks.pop_front();
                    end
                end
                prev_valid = (axis_tvalid === 1'b1) && readout_active;
            end else begin
                prev_valid = 1'b0;
            end
            prev_data = axis_tdata;
            prev_last = axis_tlast;
            #0.1 axis_tready = next_ready();
        end
    endtask

    task automatic report_state();
        bit [31:0] status;
        bit [31:0] discards;
        bit [31:0] last;
        apb_read(REG_STATUS, status);
        apb_read(REG_DISCARDS, discards);
        apb_read(REG_LAST_ACQ, last);
        $display("  state: STATUS %h DISCARDS %h LAST_ACQ %h, bench expects %0d counted of %0d, %0d discards, last phase %0d mean %0d",
                 status, discards, last, bank_good, count_setting, expected_discards, expected_last_phase, expected_last_mean);
    endtask

    task automatic wait_readout_start(longint timeout_beats);
        longint deadline;
        deadline = drive_beat + timeout_beats;
        wait (readout_active || drive_beat >= deadline);
    endtask

    task automatic wait_readout_done(longint timeout_beats);
        longint deadline;
        int done;
        done = readouts_done;
        deadline = drive_beat + timeout_beats;
        wait (readouts_done != done || drive_beat >= deadline);
        if (readouts_done == done) begin
            fail($sformatf("readout did not finish within %0d beats (at beat %0d of %0d)",
                           timeout_beats, readout_beat, READOUT_BEATS));
            report_state();
        end
    endtask

    // APB master: signals move on the falling edge, pready is sampled just before the rising edge
    task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                                input bit [3:0] strobe, output bit [31:0] read_data, output bit error,
                                output int result);
        int cycles;
        read_data = 32'd0;
        error = 1'b0;
        result = 2;
        wait (!apb_busy);
        apb_busy = 1'b1;
        if ($realtime != apb_idle_at)
            @(negedge pclk);
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = write ? data : rng_apb.next();
        pstrb = write ? strobe : 4'd0;
        pprot = 3'(rng_apb.next());
        @(negedge pclk);
        penable = 1'b1;
        apb_setup_edge_ns = $realtime - 5.0;
        cycles = 2;
        forever begin
            #4.9;
            if (presetn !== 1'b1) begin
                result = 1;
                break;
            end
            if (pready === 1'b1) begin
                read_data = prdata;
                error = (pslverr === 1'b1);
                result = 0;
                break;
            end
            if (cycles > 400)
                break;
            cycles++;
            @(negedge pclk);
        end
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        pstrb = 4'd0;
        apb_idle_at = $realtime;
        apb_last_cycles = cycles;
        apb_busy = 1'b0;
        if (result == 2)
            fail($sformatf("apb: no pready within 400 cycles at address %h", address));
    endtask

    task automatic apb_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF,
                             input bit expect_error = 1'b0);
        bit [31:0] unused;
        bit error;
        int result;
        apb_transfer(1'b1, address, data, strobe, unused, error, result);
        if (result == 0)
            check(error == expect_error, $sformatf("apb: write %h to %h strobe %b gave pslverr %0d, expected %0d (%0d cycles, %0.1f ns after the last rst_n release)",
                                                   data, address, strobe, error, expect_error, apb_last_cycles,
                                                   $realtime - core_release_ns));
    endtask

    // for accesses that a reset may cut short: only completion is judged
    task automatic apb_write_any(input bit [11:0] address, input bit [31:0] data);
        bit [31:0] unused;
        bit error;
        int result;
        apb_transfer(1'b1, address, data, 4'hF, unused, error, result);
    endtask

    task automatic apb_read(input bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
        bit error;
        int result;
        apb_transfer(1'b0, address, 32'd0, 4'd0, data, error, result);
        if (result == 0)
            check(error == expect_error, $sformatf("apb: read of %h gave pslverr %0d, expected %0d",
                                                   address, error, expect_error));
    endtask

    task automatic apb_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask = 32'hFFFF_FFFF);
        bit [31:0] data;
        apb_read(address, data);
        check((data & mask) == (expected & mask),
              $sformatf("apb: register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    endtask

    // control
    task automatic set_run(bit run);
        free_window = 1'b1;
        apb_write(REG_CTRL, {31'd0, run});
        run_on = run;
        free_until_beat = drive_beat + 96;
        if (run && arm_ok_beat < drive_beat + 96)
            arm_ok_beat = drive_beat + 96;
        free_window = 1'b0;
    endtask

    task automatic flush_bank();
        free_window = 1'b1;
        check(in_flight == 0, "stimulus: flush with an acquisition still being predicted");
        if (!bank_closed)
            close_bank();
        apb_write(REG_CTRL, {30'd0, 1'b1, run_on});
        free_until_beat = drive_beat + 96;
        free_window = 1'b0;
    endtask

    task automatic set_count(int count);
        apb_write(REG_ACQ_COUNT, 32'(count));
        count_setting = (count % 65536 == 0) ? 1 : count % 65536;
    endtask

    task automatic wait_clear_done();
        bit [31:0] status;
        bit error;
        int result;
        for (int attempt = 0; attempt < 400; attempt++) begin
            apb_transfer(1'b0, REG_STATUS, 32'd0, 4'd0, status, error, result);
            if (result == 0 && presetn === 1'b1)
                judge_first_access(error);
            if (result == 0 && !error && !status[2]) begin
                clear_known_done = 1'b1;
                if (arm_ok_beat < drive_beat + 96)
                    arm_ok_beat = drive_beat + 96;
                return;
            end
        end
        fail("clear pass did not end");
    endtask

    task automatic write_templates();
        for (int lane = 0; lane < 8; lane++)
            for (int word = 0; word < 16; word++)
                apb_write(REG_TEMPLATE + 12'(lane * 64 + word * 4),
                          {templates[lane][4 * word + 3], templates[lane][4 * word + 2],
                           templates[lane][4 * word + 1], templates[lane][4 * word]});
    endtask

    // resets
    function automatic void on_core_reset();
        core_reset_on = 1'b1;
        run_on = 1'b0;
        count_setting = 1;
        bank_good = 0;
        in_flight = 0;
        pending.delete();
        expected_banks.delete();
        bank_counter++;
        current_bank = new(bank_counter);
        bank_closed = 1'b0;
        clear_known_done = 1'b0;
        last_accepted_beat = -100000;
        expected_discards = 0;
        expected_last_phase = 0;
        expected_last_mean = 0;
        readout_active = 1'b0;
        readout_aborted = 1'b1;
        axi_judge = 1'b0;
    endfunction

    function automatic void on_core_release();
        core_reset_on = 1'b0;
        core_release_ns = $realtime;
        release_phases[clock_phase]++;
        axi_settle_beat = drive_beat + 64;
    endfunction

    task automatic core_reset_pulse(int cycles);
        @(negedge clk_s);
        rst_n = 1'b0;
        on_core_reset();
        repeat (cycles) @(negedge clk_s);
        rst_n = 1'b1;
        on_core_release();
        if (verbose)
            $display("%0.3f ns: rst_n released after %0d clk_s cycles", $realtime, cycles);
    endtask

    task automatic apb_reset_pulse(int cycles);
        @(negedge pclk);
        presetn = 1'b0;
        apb_judge = 1'b0;
        repeat (cycles) @(negedge pclk);
        presetn = 1'b1;
        apb_release_ns = $realtime;
        apb_judge = monitor_on;
    endtask

    // power-up with both resets; minimum lengths start the run from the random state
    task automatic power_up(bit minimum);
        on_core_reset();
        fork
            begin
                repeat (minimum ? 16 : 40) @(negedge clk_s);
                rst_n = 1'b1;
                on_core_release();
            end
            begin
                repeat (minimum ? 4 : 8) @(negedge pclk);
                presetn = 1'b1;
                apb_release_ns = $realtime;
            end
        join
        monitor_on = 1'b1;
        apb_judge = 1'b1;
        apb_idle_at = $realtime;
        apb_expect(REG_ID, ID_VALUE);
    endtask

    // the core may refuse accesses for a while after rst_n rises, so it is polled first
    task automatic start_bank(int count);
        wait_clear_done();
        set_count(count);
        set_run(1'b1);
    endtask

    task automatic wait_armed();
        wait (drive_beat + 4 >= arm_ok_beat && drive_beat + 4 >= free_until_beat);
    endtask

    function automatic longint next_trigger_beat(longint earliest);
        longint beat;
        beat = earliest;
        if (beat < last_accepted_beat + 256)
            beat = last_accepted_beat + 256;
        if (beat < arm_ok_beat)
            beat = arm_ok_beat;
        if (beat < drive_beat + 4)
            beat = drive_beat + 4;
        return beat;
    endfunction

    // tests
    // spacing_step is added to the 256-beat spacing every step_every triggers to move the clk_q phase
    task automatic run_bank_train(int count, int phase, int spacing_step, int step_every, output longint last_beat);
        longint beat;
        trigger_cfg_t cfg;
        wait_armed();
        beat = beat_with_phase(next_trigger_beat(0), phase);
        for (int i = 0; i < count; i++) begin
            cfg = (i % 2 == 0) ? random_trigger(-72, 72, 24) : wide_trigger();
            tuner.tune(beat, cfg, i % 4 >= 2, rng_test);
            cfg.wanted = OUTCOME_ACCEPT;
            trigger_at(beat, cfg);
            last_beat = beat;
            beat += 256 + (((i + 1) % step_every == 0) ? spacing_step : 0);
        end
    endtask

    // Two banks of 16 triggers every 128 clk_h, eight at each of two clk_s phases against clk_q.
    // Triggers go on through the accumulation and the readout, where the rules ignore them.
    task automatic test_workload();
        longint deadline;
        int hits;
        real figure;
        real worst;
        longint beat;
        trigger_cfg_t cfg;
        worst = 0.0;
        power_up(1'b0);
        write_templates();
        start_bank(16);
        for (int bank = 0; bank < 2; bank++) begin
            run_bank_train(16, 2 * bank, 1, 8, beat);
            deadline = beat + 256 * 8;
            while (!readout_active && drive_beat < deadline) begin
                beat += 256;
                cfg = random_trigger(-72, 72, 24);
                cfg.wanted = OUTCOME_IGNORE;
                trigger_next(beat, cfg);
            end
            if (!readout_active) begin
                fail($sformatf("workload bank %0d: readout did not start after 16 triggers, flushing", bank));
                report_state();
                flush_bank();
                wait_readout_start(256 * 8);
            end
            while (readout_active && readout_beat < READOUT_BEATS - 600) begin
                beat += 256;
                cfg = random_trigger(-72, 72, 24);
                trigger_next(beat, cfg);
            end
            wait_readout_done(READOUT_BEATS * 4 + 1000);
            hits = 0;
            for (int p = 0; p < 16; p++)
                hits += int'(port_hits[p]);
            figure = hits > 0 ? 128.0 * 16.0 / real'(hits) : 99999.0;
            $display("workload bank %0d: trigger phases %0d and %0d against clk_q, 16 triggers every 128 clk_h, %0d accepted, %0.2f clk_h per acquisition",
                     bank, 2 * bank, 2 * bank + 1, hits, figure);
            if (figure > worst)
                worst = figure;
        end
        if (worst == real'($rtoi(worst)))
            $display("FIGURE acq_interval_cycles %0d", $rtoi(worst));
        else
            $display("FIGURE acq_interval_cycles %0.2f", worst);
    endtask

    task automatic scan_shift(int shift_cycles);
        @(negedge clk_s);
        rst_n = 1'b0;
        on_core_reset();
        presetn = 1'b0;
        apb_judge = 1'b0;
        repeat (20) @(negedge clk_s);
        scan_clocking = 1'b1;
        repeat (3) @(negedge clk_s);
        scan_mode = 1'b1;
        repeat (2) @(negedge clk_s);
        for (int i = 0; i < shift_cycles; i++) begin
            @(negedge clk_s);
            scan_en = (i % 29) != 28;
            scan_in = {rng_test.next(), rng_test.next()};
        end
        @(negedge clk_s);
        scan_en = 1'b0;
        repeat (2) @(negedge clk_s);
        scan_mode = 1'b0;
        repeat (2) @(negedge clk_s);
        scan_clocking = 1'b0;
        repeat (16) @(negedge clk_s);
        rst_n = 1'b1;
        on_core_release();
        @(negedge pclk);
        presetn = 1'b1;
        apb_release_ns = $realtime;
        apb_judge = 1'b1;
        apb_idle_at = $realtime;
        $display("scan shift of %0d cycles done at %0.1f us", shift_cycles, $realtime / 1000.0);
    endtask

    // data through both gearboxes at every trigger phase, after a scan shift
    task automatic test_gearbox();
        longint beat;
        power_up(1'b0);
        scan_shift(100 + int'(seed % 4));
        apb_expect(REG_ID, ID_VALUE);
        write_templates();
        start_bank(8);
        run_bank_train(8, int'(seed % 4), 1, 1, beat);
        wait_readout_done(READOUT_BEATS * 4 + 2000);
    endtask

    task automatic test_discard();
        longint first;
        int gaps [0:7] = '{200, 129, 150, 170, 230, 255, 300, 129};
        int flag_bands [0:3] = '{7, 0, 4, 3};
        int invalid_bands [0:2] = '{1, 2, 6};
        longint beat;
        trigger_cfg_t cfg;
        power_up(1'b0);
        write_templates();
        start_bank(14);
        wait_armed();
        beat = next_trigger_beat(0);

        // good
        cfg = random_trigger(-40, 40, 16);
        cfg.wanted = OUTCOME_ACCEPT;
        trigger_at(beat, cfg);

        // Peak on the low and the high end lag, on four bands. A good acquisition follows each,
        // so that stale flags in a lane would discard it.
        for (int side = 0; side < 4; side++) begin
            beat = next_trigger_beat(beat + 256);
            cfg = random_trigger(-20, 20, 8);
            cfg.delay[flag_bands[side]] = side % 2 == 0 ? -real'(LAGS / 2 + 3) : real'(LAGS / 2 + 3);
            cfg.wanted = OUTCOME_ACCEPT;
            cfg.discard_expect = 1;
            trigger_at(beat, cfg);
            beat = next_trigger_beat(beat + 256);
            cfg = random_trigger(-40, 40, 16);
            cfg.wanted = OUTCOME_ACCEPT;
            trigger_at(beat, cfg);
        end

        // lane 5 starts one clk_h after the others
        beat = next_trigger_beat(beat + 256);
        cfg = random_trigger(-40, 40, 16);
        cfg.start_delay[5] = 2;
        cfg.wanted = OUTCOME_ACCEPT;
        cfg.discard_expect = 1;
        trigger_at(beat, cfg);

        // invalid beats at record beat 120, 127 and 0, the last in the window
        for (int which = 0; which < 3; which++) begin
            beat = next_trigger_beat(beat + 256);
            cfg = random_trigger(-40, 40, 16);
            cfg.invalid_beat[invalid_bands[which]] = which == 0 ? 120 : (which == 1 ? 127 : 0);
            cfg.wanted = OUTCOME_ACCEPT;
            cfg.discard_expect = 1;
            trigger_at(beat, cfg);
        end

        // invalid beats just outside the record do not discard
        beat = next_trigger_beat(beat + 256);
        cfg = random_trigger(-40, 40, 16);
        schedule_invalid(3, beat - 1);
        cfg.invalid_beat[4] = 128;
        cfg.wanted = OUTCOME_ACCEPT;
        cfg.discard_expect = 0;
        trigger_at(beat, cfg);
        wait_beats(400);
        apb_expect(REG_DISCARDS, 32'(expected_discards));
        apb_expect(REG_STATUS, 32'h0006_0000, 32'hFFFF_0000);

        // spacing from 129 to 300 clk_h, offsets at both ends of the lag range, and triggers
        // inside the record or 253 beats after an accepted one, which are ignored
        beat = next_trigger_beat(beat + 256);
        for (int i = 0; i < 8; i++) begin
            first = beat;
            cfg = (i % 3 == 2) ? random_trigger(-60, 60, 24) : range_trigger(i % 2);
            cfg.wanted = OUTCOME_ACCEPT;
            trigger_at(beat, cfg);
            cfg = plain_trigger();
            cfg.mark_only = 1'b1;
            cfg.wanted = OUTCOME_IGNORE;
            trigger_at(first + 2 + rng_test.range(0, 125), cfg);
            trigger_at(first + 253, cfg);
            beat = first + 2 * gaps[i];
        end

        // the bank is full, so this one is ignored
        cfg = random_trigger(-40, 40, 16);
        cfg.wanted = OUTCOME_IGNORE;
        trigger_at(beat, cfg);
        wait_readout_done(READOUT_BEATS * 4 + 2000);
        apb_expect(REG_DISCARDS, 32'(expected_discards));
        apb_expect(REG_LAST_ACQ, {7'd0, 9'(expected_last_mean), 12'd0, 4'(expected_last_phase)});
        apb_expect(REG_STATUS, 32'd0, 32'hFFFF_0000);
        check(expected_discards == 8, $sformatf("stimulus: %0d discards predicted, 8 planned", expected_discards));
        apb_write(REG_DISCARDS, 32'hFFFF_FFFF);
        expected_discards = 0;
        apb_expect(REG_DISCARDS, 32'd0);
    endtask

    // Count 1 with a trigger every 128 clk_h that goes on through the readout. The bank must
    // hold the first acquisition alone, and the empty bank flushed after it must be all zero.
    task automatic test_count();
        longint beat;
        trigger_cfg_t cfg;
        power_up(1'b0);
        write_templates();
        start_bank(1);
        wait_armed();
        beat = next_trigger_beat(0);
        cfg = random_trigger(-72, 72, 24);
        cfg.wanted = OUTCOME_ACCEPT;
        trigger_at(beat, cfg);
        while (!readout_active || readout_beat < READOUT_BEATS - 600) begin
            beat += 256;
            cfg = random_trigger(-72, 72, 24);
            cfg.wanted = readout_active ? OUTCOME_AUTO : OUTCOME_IGNORE;
            trigger_next(beat, cfg);
            if (drive_beat > 40000) begin
                fail("count 1: no readout");
                report_state();
                break;
            end
        end
        wait_readout_done(READOUT_BEATS * 4);
        check(triggers_accepted == 1, $sformatf("stimulus: %0d triggers accepted into the count 1 bank", triggers_accepted));
        apb_expect(REG_STATUS, 32'h0000_0001, 32'hFFFF_0007);
        wait_armed();
        flush_bank();
        wait_readout_done(READOUT_BEATS * 4 + 2000);
        set_run(1'b0);
        apb_expect(REG_STATUS, 32'd0, 32'hFFFF_0006);
    endtask

    // Triggers 200 clk_h apart, then at other spacings from 129 to 250 clk_h, at every clk_s
    // phase against clk_q: each record is read right after its own write, so all are accepted.
    task automatic test_spacing();
        int spacings [0:11] = '{400, 401, 402, 403, 400, 400, 258, 281, 320, 361, 440, 501};
        longint beat;
        trigger_cfg_t cfg;
        power_up(1'b0);
        write_templates();
        start_bank(12);
        wait_armed();
        beat = next_trigger_beat(0);
        for (int i = 0; i < 12; i++) begin
            cfg = (i % 2 == 0) ? random_trigger(-72, 72, 24) : wide_trigger();
            tuner.tune(beat, cfg, i % 4 >= 2, rng_test);
            cfg.wanted = OUTCOME_ACCEPT;
            trigger_at(beat, cfg);
            beat += spacings[i];
        end
        wait_readout_done(READOUT_BEATS * 4 + 2000);
        check(triggers_accepted == 12, $sformatf("stimulus: %0d of 12 spaced triggers accepted", triggers_accepted));
        apb_expect(REG_DISCARDS, 32'd0);
        estimate_bank();
    endtask

    task automatic wait_bank_idle();
        bit [31:0] status;
        for (int attempt = 0; attempt < 100; attempt++) begin
            apb_read(REG_STATUS, status);
            if (status[1:0] == 2'b00)
                return;
        end
        fail("bank still active after RUN was cleared");
    endtask

    // Lane estimates at every peak index, seen through the phase
    // Every lane takes a unit-impulse template, and in each pair of acquisitions seven lanes get
    // designed windows while the eighth sets its fraction so that the offset sum sits on the
    // upper and then on the lower rounding edge of the mean. A lane estimate that is wrong by
    // any amount then moves the phase of at least one acquisition of the pair. Each lane meets
    // both value patterns at each of the 22 inner peak indices.
    task automatic estimate_bank();
        localparam int PAIRS = 52;
        localparam int COMBINATIONS = 2 * (LAGS - 2);
        int turns [0:7] = '{0, 0, 0, 0, 0, 0, 0, 0};
        int combination;
        int tuning_band;
        longint beat;
        trigger_cfg_t cfg;

        set_run(1'b0);
        wait_bank_idle();
        for (int b = 0; b < 8; b++)
            for (int i = 0; i < 64; i++)
                templates[b][i] = (i == 32) ? 8'sd1 : 8'sd0;
        tuner.references = templates;
        write_templates();
        start_bank(2 * PAIRS);
        wait_armed();
        beat = next_trigger_beat(0);
        for (int pair = 0; pair < PAIRS; pair++) begin
            tuning_band = pair % 8;
            cfg = plain_trigger();
            cfg.wanted = OUTCOME_ACCEPT;
            cfg.discard_expect = 0;
            cfg.peak[tuning_band] = LAGS / 2;
            cfg.pattern[tuning_band] = 2;
            for (int b = 0; b < 8; b++) begin
                if (b != tuning_band) begin
                    combination = (turns[b] + 5 * b) % COMBINATIONS;
                    cfg.peak[b] = combination % (LAGS - 2) + 1;
                    cfg.pattern[b] = combination / (LAGS - 2);
                    turns[b]++;
                end
            end
            for (int side = 0; side < 2; side++) begin
                tuner.tune_skew(beat, cfg, side == 0, tuning_band);
                check(tuner.tuned, $sformatf("stimulus: estimate pair %0d not tuned to its %s edge",
                                             pair, side == 0 ? "upper" : "lower"));
                trigger_at(beat, cfg);
                beat = next_trigger_beat(beat + 256);
            end
        end
        for (int b = 0; b < 8; b++)
            check(turns[b] >= COMBINATIONS, $sformatf("stimulus: lane %0d met %0d of %0d peak index and pattern combinations",
                                                      b, turns[b], COMBINATIONS));
        wait_readout_done(READOUT_BEATS * 4 + 2000);
    endtask

    task automatic test_backpressure();
        longint beat;
        trigger_cfg_t cfg;
        power_up(1'b0);
        write_templates();
        start_bank(2);
        run_bank_train(2, 3, 0, 1, beat);
        ready_mode = READY_NEVER;
        wait_readout_start(4000);
        check(readout_active, "no readout started");
        wait_beats(160);
        apb_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0006);
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        fork
            begin
                wait (readout_beat >= 600 || !readout_active);
                ready_mode = READY_STALLS;
                wait (readout_beat >= 1200 || !readout_active);
                ready_mode = READY_TOGGLE;
                wait (readout_beat >= 1800 || !readout_active);
                ready_mode = READY_RANDOM;
                ready_percent = 90;
            end
            begin
                while (readout_active) begin
                    beat += 256 + rng_test.range(0, 40);
                    cfg = random_trigger(-72, 72, 24);
                    trigger_next(beat, cfg);
                    if (readout_active)
                        apb_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0006);
                end
            end
        join
        wait (readouts_done >= 1);
        ready_mode = READY_ALWAYS;
    endtask

    task automatic test_apb();
        longint beat;
        trigger_cfg_t cfg;
        bit [31:0] data;
        bit [11:0] unmapped [0:9] = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h030, 12'h100,
                                      12'h3FC, 12'h600, 12'h7FC, 12'hFFC};
        power_up(1'b0);
        write_templates();
        wait_clear_done();

        // values after reset
        apb_expect(REG_CTRL, 32'd0);
        apb_expect(REG_ACQ_COUNT, 32'd1);
        apb_expect(REG_STATUS, 32'd0);
        apb_expect(REG_DISCARDS, 32'd0);
        apb_expect(REG_LAST_ACQ, 32'd0);
        apb_expect(REG_IRQ_STATUS, 32'd0);
        apb_expect(REG_IRQ_ENABLE, 32'd0);
        apb_expect(REG_ID, ID_VALUE);
        apb_expect(REG_TEMPLATE, 32'd0);
        apb_expect(REG_TEMPLATE + 12'h07C, 32'd0);
        apb_expect(REG_TEMPLATE + 12'h1FC, 32'd0);

        // byte strobes
        apb_write(REG_ACQ_COUNT, 32'h0000_1234);
        apb_expect(REG_ACQ_COUNT, 32'h0000_1234);
        apb_write(REG_ACQ_COUNT, 32'hFFFF_56AB, 4'b0001);
        apb_expect(REG_ACQ_COUNT, 32'h0000_12AB);
        apb_write(REG_ACQ_COUNT, 32'h0000_7700, 4'b0010);
        apb_expect(REG_ACQ_COUNT, 32'h0000_77AB);
        apb_write(REG_ACQ_COUNT, 32'hFFFF_0000, 4'b1100);
        apb_expect(REG_ACQ_COUNT, 32'h0000_77AB);
        apb_write(REG_ACQ_COUNT, 32'h0000_0000, 4'b0000);
        apb_expect(REG_ACQ_COUNT, 32'h0000_77AB);
        apb_write(REG_CTRL, 32'h0000_0001, 4'b0000);
        apb_expect(REG_CTRL, 32'd0);
        apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110);
        apb_expect(REG_IRQ_ENABLE, 32'd0);
        apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0001);
        apb_expect(REG_IRQ_ENABLE, 32'd1);
        apb_write(REG_IRQ_ENABLE, 32'h0000_0000);
        apb_expect(REG_IRQ_ENABLE, 32'd0);

        // read-only registers ignore writes
        apb_write(REG_STATUS, 32'hFFFF_FFFF);
        apb_write(REG_LAST_ACQ, 32'hFFFF_FFFF);
        apb_write(REG_ID, 32'h0000_0000);
        apb_write(REG_DISCARDS, 32'hFFFF_FFFF);
        apb_expect(REG_STATUS, 32'd0);
        apb_expect(REG_LAST_ACQ, 32'd0);
        apb_expect(REG_ID, ID_VALUE);
        apb_expect(REG_DISCARDS, 32'd0);

        // unmapped addresses
        foreach (unmapped[i]) begin
            apb_read(unmapped[i], data, 1'b1);
            apb_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 1'b1);
        end
        apb_expect(REG_CTRL, 32'd0);
        apb_expect(REG_ACQ_COUNT, 32'h0000_77AB);
        apb_expect(REG_IRQ_ENABLE, 32'd0);

        // refused template writes: partial strobes, and while running
        apb_write(REG_TEMPLATE + 12'h020, 32'h7F7F_7F7F, 4'b0111, 1'b1);
        apb_write(REG_TEMPLATE + 12'h060, 32'h8181_8181, 4'b1110, 1'b1);
        start_bank(2);
        apb_write(REG_TEMPLATE + 12'h0A0, 32'h7F81_7F81, 4'hF, 1'b1);
        apb_write(REG_TEMPLATE + 12'h1E0, 32'h7F7F_7F7F, 4'hF, 1'b1);
        apb_expect(REG_CTRL, 32'd1);

        // one acquisition, then flush with the interrupt enabled
        apb_write(REG_IRQ_ENABLE, 32'd1);
        wait_armed();
        beat = next_trigger_beat(0);
        cfg = random_trigger(-72, 72, 24);
        cfg.wanted = OUTCOME_ACCEPT;
        trigger_at(beat, cfg);
        wait_beats(800);
        apb_expect(REG_STATUS, 32'h0001_0001, 32'hFFFF_0007);
        apb_expect(REG_LAST_ACQ, {7'd0, 9'(expected_last_mean), 12'd0, 4'(expected_last_phase)});
        check(irq === 1'b0, "irq before the bank is done");
        ready_mode = READY_NEVER;
        flush_bank();
        apb_expect(REG_CTRL, 32'd1);
        wait_readout_start(4000);
        wait_beats(100);
        apb_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0006);
        ready_mode = READY_ALWAYS;
        wait_readout_done(READOUT_BEATS * 4 + 1000);
        repeat (8) @(negedge pclk);
        check(irq === 1'b1, "irq not raised after the bank was read");
        apb_expect(REG_IRQ_STATUS, 32'd1);
        apb_expect(REG_STATUS, 32'h0000_0000, 32'hFFFF_0006);
        apb_write(REG_IRQ_STATUS, 32'd0);
        apb_expect(REG_IRQ_STATUS, 32'd1);
        apb_write(REG_IRQ_STATUS, 32'd1);
        apb_expect(REG_IRQ_STATUS, 32'd0);
        repeat (2) @(negedge pclk);
        check(irq === 1'b0, "irq still high after clearing");

        apb_write(REG_IRQ_STATUS, 32'd1);
        apb_write(REG_IRQ_ENABLE, 32'd0);
        set_run(1'b0);
        apb_expect(REG_CTRL, 32'd0);
    endtask

    // resets
    // A core access whose setup phase is sampled in the first two pclk cycles after rst_n rises
    // is refused, and one sampled from the fourth on is served. Within three pclk cycles of the
    // presetn release the APB side may take the access up later, so it is not judged there.
    function automatic void judge_first_access(bit error);
        realtime since;
        since = apb_setup_edge_ns - core_release_ns;
        if (core_reset_on || since <= 0.0 || apb_setup_edge_ns < apb_release_ns + 30.0)
            return;
        if (since <= CORE_REFUSED_NS)
            check(error, $sformatf("apb: core access sampled %0.3f ns after rst_n rose was served", since));
        else if (since > CORE_SERVED_NS)
            check(!error, $sformatf("apb: core access sampled %0.3f ns after rst_n rose was refused", since));
    endfunction

    task automatic expect_core_register_after_reset();
        bit [31:0] data;
        bit error;
        int result;
        apb_transfer(1'b0, REG_STATUS, 32'd0, 4'd0, data, error, result);
        check(result == 0, "apb: access right after the core reset did not complete");
        if (result == 0)
            judge_first_access(error);
        if (result == 0 && !error)
            check(data[31:16] == 0 && data[1] == 1'b0,
                  $sformatf("apb: STATUS right after the core reset reads %h", data));
    endtask

    task automatic first_cycle_after_core_reset(int cycles);
        trigger_cfg_t cfg;
        core_reset_pulse(cycles);
        fork
            begin
                @(negedge pclk);
                apb_idle_at = $realtime;
                expect_core_register_after_reset();
            end
            begin
                cfg = plain_trigger();
                cfg.wanted = OUTCOME_IGNORE;
                trigger_at(drive_beat + 2, cfg);
            end
        join
    endtask

    task automatic restart_after_core_reset(int count);
        start_bank(count);
        wait_armed();
    endtask

    task automatic mid_traffic_core_resets();
        longint beat;
        longint target;
        trigger_cfg_t cfg;

        // in the record transfer, at every clk_s phase against clk_q
        for (int phase = 0; phase < 4; phase++) begin
            restart_after_core_reset(4);
            beat = next_trigger_beat(0);
            cfg = random_trigger(-72, 72, 24);
            cfg.wanted = OUTCOME_ACCEPT;
            trigger_at(beat, cfg);
            target = beat + 20 + rng_test.range(0, 60);
            wait (drive_beat >= target);
            wait (clock_phase == phase);
            first_cycle_after_core_reset(16);
        end

        // while accumulating
        restart_after_core_reset(4);
        beat = next_trigger_beat(0);
        cfg = random_trigger(-72, 72, 24);
        cfg.wanted = OUTCOME_ACCEPT;
        trigger_at(beat, cfg);
        wait_beats(300 + rng_test.range(0, 60));
        first_cycle_after_core_reset(16);

        // while reading out
        restart_after_core_reset(1);
        beat = next_trigger_beat(0);
        cfg = random_trigger(-72, 72, 24);
        cfg.wanted = OUTCOME_ACCEPT;
        trigger_at(beat, cfg);
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        wait_readout_start(4000);
        check(readout_active, "no readout started for the reset during readout");
        target = 100 + rng_test.range(0, 400);
        wait (readout_beat >= target || !readout_active);
        first_cycle_after_core_reset(16);
        ready_mode = READY_ALWAYS;
    endtask

    task automatic measure_core_access();
        apb_write(REG_ACQ_COUNT, 32'd1);
        core_access_cycles = apb_last_cycles;
        $display("core register access takes %0d pclk cycles", core_access_cycles);
    endtask

    task automatic check_count_after(input int written, input int previous, output int now);
        bit [31:0] data;
        apb_read(REG_ACQ_COUNT, data);
        check(data == 32'(previous) || data == 32'(written),
              $sformatf("ACQ_COUNT reads %h after a reset during its write of %h (before %h)", data, written, previous));
        now = int'(data);
    endtask

    // the templates are written once at power-up and are expected to survive rst_n
    task automatic final_bank(int count);
        longint beat;
        start_bank(count);
        run_bank_train(count, rng_test.range(0, 3), rng_test.range(0, 3), 1, beat);
        wait_readout_done(256 * count + READOUT_BEATS * 4 + 2000);
    endtask

    task automatic test_reset_core();
        bit [31:0] data;
        int count_now;
        power_up(1'b1);
        write_templates();
        measure_core_access();
        mid_traffic_core_resets();

        // during every cycle of a core register write
        for (int cycle = 0; cycle <= core_access_cycles; cycle++) begin
            wait_clear_done();
            fork
                apb_write_any(REG_ACQ_COUNT, 32'd7 + 32'(cycle));
                begin
                    repeat (cycle) @(negedge pclk);
                    first_cycle_after_core_reset(16);
                end
            join
            wait_clear_done();
            check_count_after(7 + cycle, 1, count_now);
        end

        // a core register is refused while the core is held in reset
        fork
            core_reset_pulse(600);
            begin
                repeat (8) @(negedge pclk);
                apb_read(REG_CTRL, data, 1'b1);
                apb_write(REG_ACQ_COUNT, 32'd9, 4'hF, 1'b1);
                apb_expect(REG_ID, ID_VALUE);
                apb_write(REG_IRQ_ENABLE, 32'd1);
            end
        join
        wait_clear_done();
        apb_expect(REG_ACQ_COUNT, 32'd1);
        apb_expect(REG_IRQ_ENABLE, 32'd1);
        apb_write(REG_IRQ_ENABLE, 32'd0);
        final_bank(3);
    endtask

    task automatic check_apb_side_reset();
        apb_expect(REG_IRQ_ENABLE, 32'd0);
        apb_expect(REG_IRQ_STATUS, 32'd0);
        check(irq === 1'b0, "irq high after the APB reset");
    endtask

    task automatic test_reset_apb();
        int count_now;
        longint beat;
        trigger_cfg_t cfg;
        int written;
        power_up(1'b1);
        write_templates();
        measure_core_access();

        // in mid-traffic, the bank is untouched
        apb_write(REG_IRQ_ENABLE, 32'd1);
        start_bank(4);
        wait_armed();
        beat = next_trigger_beat(0);
        fork
            for (int i = 0; i < 4; i++) begin
                cfg = random_trigger(-72, 72, 24);
                cfg.wanted = OUTCOME_ACCEPT;
                trigger_at(beat, cfg);
                beat += 256;
            end
            begin
                repeat (2) begin
                    repeat (rng_test.range(10, 60)) @(negedge pclk);
                    apb_reset_pulse(4);
                    check_apb_side_reset();
                end
            end
        join
        wait_readout_start(4000);
        check(readout_active, "no readout started for the APB reset during readout");
        wait (readout_beat >= 1000 || !readout_active);
        apb_reset_pulse(4);
        check_apb_side_reset();
        apb_write(REG_IRQ_ENABLE, 32'd1);
        wait_readout_done(READOUT_BEATS * 4);
        repeat (8) @(negedge pclk);
        check(irq === 1'b1, "irq not raised after the bank");
        apb_reset_pulse(4);
        check_apb_side_reset();
        set_run(1'b0);
        count_now = 4;

        // during every cycle of a core register write and read, and of an APB-side write
        for (int cycle = 0; cycle <= core_access_cycles; cycle++) begin
            written = 20 + cycle;
            fork
                apb_write(REG_ACQ_COUNT, 32'(written));
                begin
                    repeat (cycle) @(negedge pclk);
                    apb_reset_pulse(4);
                end
            join
            apb_idle_at = $realtime;
            apb_expect(REG_ID, ID_VALUE);
            check_count_after(written, count_now, count_now);
            fork
                apb_expect(REG_STATUS, 32'd0, 32'hFFFF_0006);
                begin
                    repeat (cycle) @(negedge pclk);
                    apb_reset_pulse(4);
                end
            join
            apb_idle_at = $realtime;
            apb_expect(REG_STATUS, 32'd0, 32'hFFFF_0006);
        end
        for (int cycle = 0; cycle <= 3; cycle++) begin
            fork
                apb_write(REG_IRQ_ENABLE, 32'd1);
                begin
                    repeat (cycle) @(negedge pclk);
                    apb_reset_pulse(4);
                end
            join
            apb_idle_at = $realtime;
            apb_expect(REG_IRQ_ENABLE, 32'd0);
        end
    endtask

    task automatic both_resets(int delay_apb_ns);
        trigger_cfg_t cfg;
        fork
            begin
                core_reset_pulse(16);
                cfg = plain_trigger();
                cfg.wanted = OUTCOME_IGNORE;
                trigger_at(drive_beat + 2, cfg);
            end
            begin
                #(delay_apb_ns);
                apb_reset_pulse(4);
                apb_idle_at = $realtime;
                expect_core_register_after_reset();
            end
        join
        check_apb_side_reset();
    endtask

    task automatic test_reset_both();
        int count_now;
        longint beat;
        trigger_cfg_t cfg;
        power_up(1'b1);
        write_templates();
        measure_core_access();

        // in the record transfer, while accumulating and while reading out
        for (int phase = 0; phase < 4; phase++) begin
            restart_after_core_reset(phase == 3 ? 1 : 4);
            beat = next_trigger_beat(0);
            cfg = random_trigger(-72, 72, 24);
            cfg.wanted = OUTCOME_ACCEPT;
            trigger_at(beat, cfg);
            if (phase < 2)
                wait (drive_beat >= beat + 20 + 300 * phase);
            else if (phase == 2)
                wait (drive_beat >= beat + 400);
            else begin
                wait_readout_start(4000);
                check(readout_active, "no readout started for the resets during readout");
                wait (readout_beat >= 200 || !readout_active);
            end
            wait (clock_phase == phase);
            both_resets(phase == 1 ? 27 : 0);
        end

        // during every cycle of a core register write
        for (int cycle = 0; cycle <= core_access_cycles; cycle++) begin
            wait_clear_done();
            fork
                apb_write_any(REG_ACQ_COUNT, 32'd40 + 32'(cycle));
                begin
                    repeat (cycle) @(negedge pclk);
                    both_resets(0);
                end
            join
            wait_clear_done();
            check_count_after(40 + cycle, 1, count_now);
        end
        final_bank(3);
    endtask

    task automatic print_summary();
        $display("axis_aclk: %0d phases judged, shortest %0.3f ns, rst_n released at clk_q phases %0d/%0d/%0d/%0d",
                 aclk_phases, aclk_shortest_ns, release_phases[0], release_phases[1], release_phases[2],
                 release_phases[3]);
        $display("SUMMARY test=%s seed=%0d sim_us=%0.1f banks_read=%0d beats_checked=%0d triggers_accepted=%0d ignored=%0d skipped=%0d acquisitions=%0d discarded=%0d phases=%0d/%0d/%0d/%0d checks=%0d errors=%0d",
                 test_name, seed, $realtime / 1000.0, readouts_done, beats_checked, triggers_accepted,
                 triggers_ignored, triggers_skipped, acquisitions_good, acquisitions_discarded,
                 phase_count[0], phase_count[1], phase_count[2], phase_count[3], checks, errors);
    endtask

    initial begin
        int period_ps;

        for (int b = 0; b < 8; b++) begin
            dig_data[b] = 32'd0;
            dig_valid[b] = 1'b0;
            dig_trig[b] = 1'b0;
            event_start[b] = -100000;
            event_delay[b] = 0.0;
            event_peak[b] = NO_PEAK;
            event_pattern[b] = 0;
            event_skew[b] = 0;
            marker_beat[b] = -100000;
        end
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.833333;
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        clk_s_high_ns = real'((period_ps + 1) / 2) / 1000.0;
        clk_s_low_ns = real'(period_ps / 2) / 1000.0;
        rng_test = new(seed);
        rng_ready = new(seed + 1000);
        rng_apb = new(seed + 2000);
        pclk_offset_ns = 0.1 + real'(rng_test.range(0, 9800)) / 1000.0;
        for (int b = 0; b < 8; b++)
            for (int i = 0; i < 64; i++)
                templates[b][i] = template_sample(b, i);
        tuner = new(seed, templates);
        bank_counter = 0;
        current_bank = new(0);
        $display("marne_tb: test %s seed %0d clk_s period %0d ps", test_name, seed, period_ps);

        fork
            clk_s_process();
            pclk_process();
            digitizer_driver();
            readout_monitor();
        join_none

        case (test_name)
            "workload":     begin watchdog_ns = 120000.0; test_workload(); end
            "gearbox":      begin watchdog_ns = 90000.0;  test_gearbox(); end
            "discard":      begin watchdog_ns = 60000.0;  test_discard(); end
            "count":        begin watchdog_ns = 80000.0;  test_count(); end
            "backpressure": begin watchdog_ns = 80000.0;  test_backpressure(); end
            "spacing":      begin watchdog_ns = 80000.0;  test_spacing(); end
            "apb":          begin watchdog_ns = 80000.0;  test_apb(); end
            "reset_core":   begin watchdog_ns = 80000.0;  test_reset_core(); end
            "reset_apb":    begin watchdog_ns = 80000.0;  test_reset_apb(); end
            "reset_both":   begin watchdog_ns = 80000.0;  test_reset_both(); end
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        check(expected_banks.size() == 0 && !readout_active,
              $sformatf("%0d complete banks were never read out", expected_banks.size() + readout_active));
        print_summary();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    // watchdog
    initial begin
        #1000.0;
        #(watchdog_ns - 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_ns / 1000.0));
        print_summary();
        $display("BENCH FAIL");
        $finish;
    end

    // AXI4-Stream
    property axis_beat_held;
        @(posedge axis_aclk) disable iff (!axi_judge)
            axis_tvalid && !axis_tready |=> axis_tvalid && $stable(axis_tdata) && $stable(axis_tlast);
    endproperty
    assert property (axis_beat_held)
        else fail("axis: beat changed or withdrawn under backpressure");

    assert property (@(posedge axis_aclk) disable iff (!axi_judge)
                     !axis_tvalid |-> axis_tdata == 64'd0 && !axis_tlast)
        else fail("axis: tdata or tlast not zero while tvalid is low");

    assert property (@(posedge axis_aclk) disable iff (!axi_judge)
                     !$isunknown({axis_tvalid, axis_tlast, axis_tdata}))
        else fail("axis: unknown output");

    // axis_aclk phases
    // The memory controller is not reset with the core, so every high and low phase of axis_aclk
    // must last two clk_s periods through every core reset and power-up. Phases that overlap shift
    // mode or its 100 MHz clocking are not judged, because scan_mode changes only while rst_n is
    // held and the clock switch at scan entry and exit is left to chip integration.
    realtime aclk_edge_ns = 0.0;
    bit      aclk_phase_judged = 1'b0;
    int      aclk_phases = 0;
    realtime aclk_shortest_ns = 1.0e9;

    always @(posedge axis_aclk or negedge axis_aclk) begin
        realtime length;
        string level;
        length = $realtime - aclk_edge_ns;
        level = axis_aclk ? "low" : "high";
        if (aclk_phase_judged) begin
            aclk_phases++;
            if (length < aclk_shortest_ns)
                aclk_shortest_ns = length;
            assert (length >= 2.0 * period_ns - 0.01)
                else fail($sformatf("axis_aclk: %s phase of %0.3f ns, shorter than two clk_s periods",
                                    level, length));
        end
        aclk_edge_ns = $realtime;
        // A change at time 0 is the netlist's start state, not an edge
        aclk_phase_judged = !scan_mode && !scan_clocking && $realtime > 0.0;
    end

    always @(scan_mode or scan_clocking)
        aclk_phase_judged = 1'b0;

    // APB4
    assert property (@(posedge pclk) disable iff (!apb_judge)
                     psel |-> !$isunknown(pready))
        else fail("apb: pready unknown during a transfer");

    assert property (@(posedge pclk) disable iff (!apb_judge)
                     psel && penable && pready |-> !$isunknown({pslverr, prdata}))
        else fail("apb: pslverr or prdata unknown in a completing cycle");

    assert property (@(posedge pclk) disable iff (!apb_judge)
                     !(psel && penable && pready && !pwrite) |-> prdata == 32'd0)
        else fail("apb: prdata not zero outside a read's completing cycle");

    // While the chains shift every flop holds scan data, the APB handshake too; the rule holds
    // again once the reset synchronizer has taken presetn after the shift.
    assert property (@(posedge pclk) disable iff (!monitor_on)
                     !presetn && $past(!presetn) && $past(!presetn, 2) && $past(!presetn, 3)
                     && !scan_en && $past(!scan_en) && $past(!scan_en, 2) && $past(!scan_en, 3) |-> !pready)
        else fail("apb: pready high with presetn held");
endmodule
