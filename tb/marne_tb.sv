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
    real         pclk_half_ns = 5.0;
    realtime     watchdog_ns = 400000.0;

    marne_random rng_test;
    marne_random rng_ready;
    marne_random rng_apb;
    marne_tuner  tuner;
    marne_pclk_registers pclk_model;

    int errors = 0;
    bit verbose = 1'b0;
    int checks = 0;
    bit monitor_on = 1'b0;
    bit axi_judge = 1'b0;
    bit axi_withdraw_ok = 1'b0;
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
        bit     optional;
    } pending_t;

    longint       drive_beat = 0;
    realtime      drive_ns = 0.0;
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

    // Triggers whose acceptance the rules leave free are driven all the same, and their
    // acquisitions are kept aside for the test to judge.
    marne_acquisition optional_acquisitions [$];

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
    realtime     readout_first_ns = 0.0;
    bit [63:0]   readout_words [0:READOUT_BEATS-1];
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
    int      apb_setup_edge = 0;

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


    // discard interrupt, judged at irq while it shows DISCARD alone
    typedef struct {
        realtime earliest;
        realtime last_beat;
        realtime latest;
        bit      open;
        bit      used;
    } discard_event_t;

    discard_event_t discard_events [$];
    bit      discard_watch = 1'b0;
    int      discard_bound = 4;
    realtime discard_waive_until = -1.0;
    realtime last_setting_ns = -1.0e9;
    int      pclk_edges = 0;
    realtime pclk_edge_ns = 0.0;
    realtime pclk_prev_edge_ns = 0.0;
    bit      irq_sampled = 1'b0;
    int      irq_rises = 0;
    int      irq_falls = 0;
    int      irq_rise_edge = -1;
    realtime irq_rise_ns = 0.0;
    int      irq_fall_edge = -1;
    int      discard_settings = 0;
    int      discards_noted = 0;
    real     latency_low_ns = 1.0e9;
    real     latency_high_ns = -1.0e9;
    real     latency_low_cycles = 1.0e9;
    real     latency_high_cycles = -1.0e9;

    // The discard is known once its cause has reached the pins, and at the latest when the last
    // record word is written, taken as 8 clk_h cycles after the last record beat.
    function automatic real record_write_ns();
        return 16.0 * period_ns;
    endfunction

    function automatic void note_discard(pending_t entry, marne_acquisition acquisition, longint beat);
        discard_event_t event_entry;
        longint cause;
        longint candidate;
        cause = beat;
        if (!acquisition.same_start)
            cause = entry.beat + entry.max_delay;
        for (int b = 0; b < 8; b++) begin
            if (acquisition.flags[b] != 2'b00) begin
                candidate = entry.beat + entry.start_delay[b] + 15;
                if (candidate < cause)
                    cause = candidate;
            end
            for (int k = 0; k < 128; k++) begin
                if (!acquisition.beat_valid[b][k]) begin
                    candidate = entry.beat + entry.start_delay[b] + k;
                    if (candidate < cause)
                        cause = candidate;
                    break;
                end
            end
        end
        event_entry.earliest = $realtime - real'(beat - cause) * period_ns;
        event_entry.last_beat = $realtime;
        event_entry.latest = $realtime + record_write_ns();
        event_entry.open = 1'b1;
        event_entry.used = 1'b0;
        discard_events.push_back(event_entry);
        discards_noted++;
    endfunction

    // Acquisitions in flight at rst_n may still be discarded until the core enters reset, 17 to
    // 18 clk_s cycles later. Those that plan a discard are kept as possible ones, never required.
    function automatic void note_core_reset();
        discard_event_t event_entry;
        longint last;
        foreach (discard_events[n])
            discard_events[n].open = 1'b0;
        foreach (pending[n]) begin
            last = pending[n].beat + 127 + pending[n].max_delay;
            if (pending[n].discard_expect == 1 && last <= drive_beat + 19) begin
                event_entry.earliest = $realtime + real'(last - drive_beat) * period_ns;
                event_entry.last_beat = event_entry.earliest;
                event_entry.latest = $realtime + 19.0 * period_ns + record_write_ns();
                event_entry.open = 1'b0;
                event_entry.used = 1'b0;
                discard_events.push_back(event_entry);
            end
        end
    endfunction

    // A setting needs a discard that came before it and after the previous setting's request
    // was raised, which is at most 4 pclk cycles ahead of that setting.
    function automatic void judge_setting(realtime setting_ns);
        int found;
        found = -1;
        foreach (discard_events[n])
            if (found < 0 && !discard_events[n].used && discard_events[n].earliest <= setting_ns
                && discard_events[n].latest >= last_setting_ns - 8.0 * pclk_half_ns)
                found = n;
        if (found < 0)
            fail($sformatf("irq: DISCARD set at %0.3f ns without a discard since the previous setting at %0.3f ns",
                           setting_ns, last_setting_ns));
        else
            discard_events[found].used = 1'b1;
        last_setting_ns = setting_ns;
        discard_settings++;
    endfunction

    task automatic discard_monitor();
        bit level;
        bit rise;
        realtime setting_ns;
        real latency;
        forever begin
            @(negedge pclk);
            level = (irq === 1'b1);
            rise = level && !irq_sampled;
            if (rise) begin
                irq_rises++;
                irq_rise_edge = pclk_edges;
                irq_rise_ns = pclk_edge_ns;
            end
            if (!level && irq_sampled) begin
                irq_falls++;
                irq_fall_edge = pclk_edges;
            end
            irq_sampled = level;
            if (presetn !== 1'b1) begin
                discard_waive_until = $realtime + 8.0 * pclk_half_ns;
                last_setting_ns = -1.0e9;
            end
            if (rst_n !== 1'b1 && discard_waive_until < $realtime + 20.0)
                discard_waive_until = $realtime + 20.0;
            // irq follows IRQ_STATUS one cycle later, so the setting was at the edge before
            setting_ns = pclk_prev_edge_ns;
            if (rise && discard_watch && monitor_on)
                judge_setting(setting_ns);
            foreach (discard_events[n]) begin
                if (!discard_events[n].open || discard_events[n].earliest >= $realtime)
                    continue;
                if (!discard_watch || !monitor_on || discard_events[n].earliest <= discard_waive_until) begin
                    discard_events[n].open = 1'b0;
                end else if (level) begin
                    discard_events[n].open = 1'b0;
                    if (rise && discard_events[n].last_beat <= setting_ns) begin
                        latency = setting_ns - discard_events[n].last_beat;
                        if (latency < latency_low_ns)
                            latency_low_ns = latency;
                        if (latency > latency_high_ns)
                            latency_high_ns = latency;
                        if (latency / (2.0 * pclk_half_ns) < latency_low_cycles)
                            latency_low_cycles = latency / (2.0 * pclk_half_ns);
                        if (latency / (2.0 * pclk_half_ns) > latency_high_cycles)
                            latency_high_cycles = latency / (2.0 * pclk_half_ns);
                    end
                end else if ($realtime > discard_events[n].latest + (real'(discard_bound) + 1.5) * 2.0 * pclk_half_ns) begin
                    discard_events[n].open = 1'b0;
                    fail($sformatf("irq: discard whose last record beat came at %0.3f ns did not set DISCARD within %0d pclk cycles",
                                   discard_events[n].last_beat, discard_bound));
                end
            end
            while (discard_events.size() > 64 && !discard_events[0].open)
                void'(discard_events.pop_front());
        end
    endtask

    always @(posedge pclk) begin
        pclk_edges++;
        pclk_prev_edge_ns = pclk_edge_ns;
        pclk_edge_ns = $realtime;
    end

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
            #(pclk_half_ns) pclk = 1'b1;
            #(pclk_half_ns) pclk = 1'b0;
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

        outcome = cfg.optional ? OUTCOME_ACCEPT : classify(beat);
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
            entry.optional = cfg.optional;
            pending.push_back(entry);
            in_flight++;
            if (!cfg.optional) begin
                last_accepted_beat = beat + max_delay;
                triggers_accepted++;
                phase_count[clock_phase]++;
            end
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
            if (entry.optional) begin
                optional_acquisitions.push_back(acquisition);
                continue;
            end
            if (acquisition.discard) begin
                note_discard(entry, acquisition, beat);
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
            drive_ns = $realtime;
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
        readout_words[readout_beat] = data;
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
                    check((axis_tvalid === 1'b1 && axis_tdata === prev_data && axis_tlast === prev_last)
                          || (axi_withdraw_ok && axis_tvalid === 1'b0),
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
                    $display("ACCUMULATION END %0.3f ns: readout of the bank starts", $realtime);
                    readout_active = 1'b1;
                    readout_first_ns = $realtime;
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
        apb_setup_edge_ns = $realtime - pclk_half_ns;
        apb_setup_edge = pclk_edges;
        cycles = 2;
        forever begin
            #(pclk_half_ns - 0.1);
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
    // With port_judged the readout stays open and the port is judged on, since beats can still
    // be taken until the core reset reaches the stream register. Only a withdrawal is allowed.
    function automatic void on_core_reset(bit port_judged = 1'b0);
        note_core_reset();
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
        if (port_judged) begin
            axi_withdraw_ok = 1'b1;
        end else begin
            readout_active = 1'b0;
            readout_aborted = 1'b1;
            axi_judge = 1'b0;
            axi_withdraw_ok = 1'b0;
        end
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
            if (i == 0)
                $display("ACCUMULATION START %0.3f ns: first trigger of the bank at beat %0d", $realtime, beat);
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

    task automatic scan_shift(int shift_cycles, bit ones = 1'b0, bit hold_apb = 1'b1);
        @(negedge clk_s);
        rst_n = 1'b0;
        on_core_reset();
        // The shift loads the APB outputs' registers with scan data, so they are not judged
        // until presetn has been applied again.
        apb_judge = 1'b0;
        if (hold_apb)
            presetn = 1'b0;
        repeat (20) @(negedge clk_s);
        scan_clocking = 1'b1;
        repeat (3) @(negedge clk_s);
        scan_mode = 1'b1;
        repeat (2) @(negedge clk_s);
        for (int i = 0; i < shift_cycles; i++) begin
            @(negedge clk_s);
            scan_en = (i % 29) != 28;
            scan_in = ones ? '1 : {rng_test.next(), rng_test.next()};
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
        if (hold_apb) begin
            presetn = 1'b1;
            apb_release_ns = $realtime;
            apb_judge = 1'b1;
        end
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
        bit [11:0] unmapped [0:9] = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h100,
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
        apb_expect(REG_REVISION, pclk_model.read(REG_REVISION));
        check(apb_last_cycles == 2, $sformatf("apb: REVISION read took %0d cycles", apb_last_cycles));
        apb_expect(REG_REVISION | 12'h003, pclk_model.read(REG_REVISION));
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
        apb_expect(REG_IRQ_ENABLE, 32'd3);
        apb_write(REG_IRQ_ENABLE, 32'h0000_0000);
        apb_expect(REG_IRQ_ENABLE, 32'd0);

        // read-only registers ignore writes
        apb_write(REG_STATUS, 32'hFFFF_FFFF);
        apb_write(REG_LAST_ACQ, 32'hFFFF_FFFF);
        apb_write(REG_ID, 32'h0000_0000);
        apb_write(REG_REVISION, 32'hFFFF_FFFF);
        apb_write(REG_REVISION, 32'h5A5A_A5A5, 4'b0001);
        apb_write(REG_DISCARDS, 32'hFFFF_FFFF);
        apb_expect(REG_STATUS, 32'd0);
        apb_expect(REG_LAST_ACQ, 32'd0);
        apb_expect(REG_ID, ID_VALUE);
        apb_expect(REG_REVISION, pclk_model.read(REG_REVISION));
        apb_expect(REG_IRQ_STATUS, 32'd0);
        apb_expect(REG_IRQ_ENABLE, 32'd0);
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
                apb_expect(REG_REVISION, pclk_model.read(REG_REVISION));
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
        apb_expect(REG_REVISION, pclk_model.read(REG_REVISION));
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

    // discard interrupt tests
    localparam bit [31:0] IRQ_BANK_DONE = 32'd1;
    localparam bit [31:0] IRQ_DISCARD   = 32'd2;

    bit clearer_on = 1'b0;
    int clears_done = 0;

    // cause 0: invalid last record beat, 1: invalid beat after the window, 2: peak on an end
    // lag, 3: one lane starting a clk_h cycle late, 4: invalid window beat
    function automatic trigger_cfg_t discard_trigger(int cause);
        trigger_cfg_t cfg;
        int band;
        int side;
        int flag_bands [0:3] = '{7, 0, 4, 3};
        cfg = random_trigger(-40, 40, 16);
        band = rng_test.range(0, 7);
        case (cause)
            0: cfg.invalid_beat[band] = 127;
            1: cfg.invalid_beat[band] = rng_test.range(16, 126);
            2: begin
                cfg = random_trigger(-20, 20, 8);
                side = rng_test.range(0, 3);
                cfg.delay[flag_bands[side]] = side % 2 == 0 ? -real'(LAGS / 2 + 3) : real'(LAGS / 2 + 3);
            end
            3: cfg.start_delay[band] = 2;
            default: cfg.invalid_beat[band] = rng_test.range(0, 15);
        endcase
        cfg.wanted = OUTCOME_ACCEPT;
        cfg.discard_expect = 1;
        return cfg;
    endfunction

    function automatic trigger_cfg_t good_trigger();
        trigger_cfg_t cfg;
        cfg = random_trigger(-72, 72, 24);
        cfg.wanted = OUTCOME_ACCEPT;
        return cfg;
    endfunction

    // irq is judged one cycle after the write has completed, and the monitor takes over
    // a cycle later, once a rise from the new enable can no longer come
    task automatic irq_enable_set(bit [31:0] value, int irq_expected = -1);
        discard_watch = 1'b0;
        apb_write(REG_IRQ_ENABLE, value);
        @(negedge pclk);
        if (irq_expected >= 0)
            check(irq === irq_expected[0], $sformatf("irq: %b one cycle after IRQ_ENABLE was written with %h, expected %0d",
                                                     irq, value, irq_expected));
        @(negedge pclk);
        discard_watch = (value[1:0] == 2'b10);
    endtask

    task automatic irq_after_write(bit [11:0] address, bit [31:0] value, bit expected, string what);
        apb_write(address, value);
        @(negedge pclk);
        check(irq === expected, $sformatf("irq: %b one cycle after %s, expected %b", irq, what, expected));
    endtask

    // irq holds its value through the edge that ends the setup phase and follows a cycle later
    task automatic irq_after_strobe_write(bit [11:0] address, bit [31:0] value, bit [3:0] strobe,
                                          bit expected, string what);
        bit level_before;
        bit level_during;
        level_before = (irq === 1'b1);
        fork
            apb_write(address, value, strobe);
            begin
                wait (psel === 1'b1 && penable === 1'b1);
                level_during = (irq === 1'b1);
            end
        join
        check(level_during == level_before, $sformatf("irq: changed at the edge that ended the setup phase of %s", what));
        check(pclk_edges == apb_setup_edge + 1, "stimulus: strobed write did not complete in its first access cycle");
        check(irq === expected, $sformatf("irq: %b one cycle after %s, expected %b", irq, what, expected));
    endtask

    // the setup phase of the write is sampled at pclk edge number target
    task automatic write_at_edge(int target, bit [11:0] address, bit [31:0] data);
        if (pclk_edges >= target - 1 || apb_busy) begin
            fail($sformatf("stimulus: write to %h for pclk edge %0d asked for at edge %0d", address, target, pclk_edges));
            return;
        end
        wait (pclk_edges == target - 1);
        @(negedge pclk);
        apb_idle_at = $realtime;
        apb_write(address, data);
        check(apb_setup_edge == target, $sformatf("stimulus: write for pclk edge %0d sampled at edge %0d", target, apb_setup_edge));
    endtask

    // next beat on the same phase of pclk as base, at least spacing beats after it
    function automatic longint beat_after(longint base, longint spacing, longint step);
        longint beat;
        beat = base + spacing;
        while (beat <= drive_beat + 8)
            beat += step;
        return beat;
    endfunction

    // the setting edge of one discard, counted from the pclk edge of its trigger beat
    task automatic calibrate_setting(longint beat, output int offset);
        int rises;
        int reference;
        rises = irq_rises;
        trigger_at(beat, discard_trigger(0));
        reference = pclk_edges;
        wait (irq_rises != rises || pclk_edges > reference + 80);
        check(irq_rises != rises, "irq: the calibration discard did not set DISCARD");
        offset = irq_rise_edge - 1 - reference;
        apb_write(REG_IRQ_STATUS, IRQ_DISCARD);
        $display("DISCARD set %0d pclk edges after the trigger beat, pclk period %0.0f ns", offset, 2.0 * pclk_half_ns);
    endtask

    task automatic discard_clearer();
        while (clearer_on) begin
            @(negedge pclk);
            if (clearer_on && irq === 1'b1 && !apb_busy) begin
                apb_write(REG_IRQ_STATUS, IRQ_DISCARD);
                clears_done++;
            end
        end
    endtask

    // from the clk_s edge that takes the trigger beat to the pclk edge at which irq rises
    real take_low_ns = 1.0e9;
    real take_high_ns = -1.0e9;

    task automatic check_take_latency(realtime take_ns, longint late_beats, string what);
        real low_ns;
        real high_ns;
        real latency;
        low_ns = 67.0 * 2.0 * period_ns + 2.0 * pclk_half_ns;
        high_ns = real'(late_beats) * period_ns + 69.0 * 2.0 * period_ns + 10.0 * pclk_half_ns;
        latency = irq_rise_ns - take_ns;
        if (latency < take_low_ns)
            take_low_ns = latency;
        if (latency > take_high_ns)
            take_high_ns = latency;
        check(latency > low_ns - 0.01 && latency < high_ns + 0.01,
              $sformatf("irq: rose %0.3f ns after the trigger beat was taken (%s), outside %0.3f to %0.3f ns",
                        latency, what, low_ns, high_ns));
    endtask

    task automatic report_latency();
        $display("DISCARD from the last record beat to its setting edge: %0.1f to %0.1f ns, %0.2f to %0.2f pclk cycles, %0d discards, %0d settings judged",
                 latency_low_ns, latency_high_ns, latency_low_cycles, latency_high_cycles, discards_noted, discard_settings);
        if (take_high_ns >= 0.0)
            $display("irq from the clk_s edge that took the trigger beat: %0.3f to %0.3f ns", take_low_ns, take_high_ns);
    endtask

    task automatic test_discard_irq();
        longint beat;
        longint last_beat;
        bit [31:0] data;
        realtime last_ns;
        realtime set_ns;
        int causes [0:4] = '{3, 2, 1, 0, 4};
        int rises;
        realtime take_ns;

        power_up(1'b1);
        apb_expect(REG_IRQ_STATUS, 32'd0);
        apb_expect(REG_IRQ_ENABLE, 32'd0);
        check(irq === 1'b0, "irq: high after power-up");
        write_templates();
        start_bank(12);
        wait_armed();

        // a good acquisition sets nothing
        beat = next_trigger_beat(0);
        trigger_at(beat, good_trigger());
        wait_beats(300);
        apb_expect(REG_IRQ_STATUS, 32'd0);

        // DISCARD masked: set by the discard, irq stays low
        beat = next_trigger_beat(beat + 256);
        last_beat = beat + 127;
        last_ns = -1.0;
        set_ns = -1.0;
        fork
            trigger_at(beat, discard_trigger(0));
            begin
                wait (drive_beat >= last_beat);
                last_ns = $realtime;
            end
            begin
                wait (drive_beat >= last_beat - 30);
                for (int attempt = 0; attempt < 60 && set_ns < 0.0; attempt++) begin
                    apb_read(REG_IRQ_STATUS, data);
                    check(irq === 1'b0, "irq: high while DISCARD is masked");
                    check(data[31:2] == 30'd0 && !data[0], $sformatf("apb: IRQ_STATUS reads %h", data));
                    if (data[1]) begin
                        set_ns = apb_setup_edge_ns;
                        check(last_ns >= 0.0 && set_ns > last_ns,
                              $sformatf("irq: DISCARD read as set at %0.3f ns, before its discard", set_ns));
                    end else if (last_ns >= 0.0) begin
                        check(apb_setup_edge_ns <= last_ns + record_write_ns() + 10.0 * pclk_half_ns,
                              $sformatf("irq: DISCARD still clear %0.1f ns after the last record beat", apb_setup_edge_ns - last_ns));
                    end
                end
                check(set_ns >= 0.0, "irq: DISCARD never read as set after a discard");
            end
        join
        if (set_ns >= 0.0)
            $display("masked DISCARD first read as set %0.1f ns after the last record beat", set_ns - last_ns);
        wait_beats(100);
        apb_expect(REG_DISCARDS, 32'(expected_discards));
        check(irq === 1'b0, "irq: high while DISCARD is masked");

        // writes that leave DISCARD set
        apb_write(REG_IRQ_STATUS, IRQ_BANK_DONE);
        apb_expect(REG_IRQ_STATUS, IRQ_DISCARD);
        apb_write(REG_IRQ_STATUS, 32'd0);
        apb_expect(REG_IRQ_STATUS, IRQ_DISCARD);
        apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFD);
        apb_expect(REG_IRQ_STATUS, IRQ_DISCARD);

        // irq is the OR of the enabled bits
        irq_enable_set(32'd2, 1);
        apb_expect(REG_IRQ_ENABLE, 32'd2);
        irq_enable_set(32'd1, 0);
        apb_expect(REG_IRQ_ENABLE, 32'd1);
        irq_enable_set(32'd3, 1);
        apb_expect(REG_IRQ_ENABLE, 32'd3);
        irq_enable_set(32'd0, 0);
        apb_expect(REG_IRQ_ENABLE, 32'd0);
        apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFE, 4'b0001);
        apb_expect(REG_IRQ_ENABLE, 32'd2);
        apb_write(REG_IRQ_ENABLE, 32'h0000_0001, 4'b1110);
        apb_expect(REG_IRQ_ENABLE, 32'd2);
        check(irq === 1'b1, "irq: low with DISCARD set and enabled");
        irq_after_write(REG_IRQ_STATUS, IRQ_DISCARD, 1'b0, "DISCARD was cleared");
        apb_expect(REG_IRQ_STATUS, 32'd0);
        repeat (2) @(negedge pclk);
        discard_watch = 1'b1;

        // every cause, enabled and cleared each time, with a good acquisition after each
        foreach (causes[i]) begin
            beat = next_trigger_beat(beat + 256);
            rises = irq_rises;
            trigger_at(beat, discard_trigger(causes[i]));
            @(posedge clk_s);
            take_ns = $realtime;
            wait (irq_rises != rises || drive_beat >= beat + 260);
            check(irq_rises == rises + 1, $sformatf("irq: %0d settings for the discard of cause %0d", irq_rises - rises, causes[i]));
            if (irq_rises == rises + 1)
                check_take_latency(take_ns, causes[i] == 3 ? 2 : 0, $sformatf("cause %0d", causes[i]));
            apb_write(REG_IRQ_STATUS, IRQ_DISCARD);
            beat = next_trigger_beat(beat + 256);
            trigger_at(beat, good_trigger());
        end
        wait_beats(300);
        check(irq === 1'b0, "irq: high after a good acquisition");
        apb_expect(REG_IRQ_STATUS, 32'd0);
        apb_expect(REG_DISCARDS, 32'(expected_discards));

        // BANK_DONE and DISCARD together
        beat = next_trigger_beat(beat + 256);
        trigger_at(beat, discard_trigger(1));
        wait_beats(300);
        apb_expect(REG_IRQ_STATUS, IRQ_DISCARD);
        irq_enable_set(32'd0, 0);
        flush_bank();
        wait_readout_start(4000);
        check(readout_active, "no readout started after the flush");
        for (int value = 0; value < 4; value++)
            irq_enable_set(32'(value), value / 2);
        apb_expect(REG_IRQ_STATUS, IRQ_DISCARD);
        wait_readout_done(READOUT_BEATS * 4 + 1000);
        repeat (6) @(negedge pclk);
        apb_expect(REG_IRQ_STATUS, 32'd3);
        for (int value = 0; value < 4; value++)
            irq_enable_set(32'(value), value != 0);

        // W1C without byte 0 clears nothing, with byte 0 only the bits written with 1
        for (int value = 1; value < 3; value++) begin
            irq_enable_set(32'(value), 1);
            irq_after_strobe_write(REG_IRQ_STATUS, 32'd3, 4'b0000, 1'b1, "a W1C write of 3 with pstrb 0");
            apb_expect(REG_IRQ_STATUS, 32'd3);
            irq_after_strobe_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'b1110, 1'b1, "a W1C write of all ones with pstrb E");
            apb_expect(REG_IRQ_STATUS, 32'd3);
        end
        irq_enable_set(32'd3, 1);
        irq_after_strobe_write(REG_IRQ_STATUS, 32'hFFFF_FF02, 4'b0001, 1'b1, "DISCARD was cleared with pstrb 1, BANK_DONE enabled and set");
        apb_expect(REG_IRQ_STATUS, IRQ_BANK_DONE);
        irq_enable_set(32'd2, 0);
        irq_enable_set(32'd1, 1);

        // DISCARD again, then BANK_DONE cleared first
        wait_armed();
        beat = next_trigger_beat(0);
        trigger_at(beat, discard_trigger(0));
        wait_beats(300);
        apb_expect(REG_IRQ_STATUS, 32'd3);
        irq_enable_set(32'd3, 1);
        irq_after_write(REG_IRQ_STATUS, IRQ_BANK_DONE, 1'b1, "BANK_DONE was cleared with DISCARD enabled and set");
        apb_expect(REG_IRQ_STATUS, IRQ_DISCARD);
        irq_enable_set(32'd1, 0);
        irq_enable_set(32'd2, 1);
        irq_after_strobe_write(REG_IRQ_STATUS, 32'h0000_0002, 4'b0001, 1'b0, "DISCARD was cleared with pstrb 1");
        apb_expect(REG_IRQ_STATUS, 32'd0);
        apb_expect(REG_DISCARDS, 32'(expected_discards));
        set_run(1'b0);
        report_latency();
    endtask

    // W1C clears swept over the edge that sets DISCARD
    typedef struct {
        bit [31:0] value;
        int        write_edge;
        int        rise_edge;
        int        fall_edge;
        bit [31:0] status;
    } clear_trial_t;

    task automatic test_discard_clear();
        localparam longint SPACING = 432;
        longint beat;
        int offset;
        int reference;
        int predicted;
        int rises;
        int falls;
        int commit;
        int step;
        int setting;
        int with_setting;
        int after_setting;
        int before_setting;
        bit [31:0] data;
        bit [31:0] values [0:2] = '{32'd2, 32'd3, 32'd1};
        clear_trial_t trials [$];
        clear_trial_t trial;

        power_up(1'b0);
        write_templates();
        start_bank(1000);
        irq_enable_set(IRQ_DISCARD, 0);
        wait_armed();
        beat = next_trigger_beat(0);
        calibrate_setting(beat, offset);

        for (int v = 0; v < 3; v++) begin
            for (int k = (v == 2 ? -1 : -3); k <= (v == 2 ? 1 : 3); k++) begin
                beat = beat_after(beat, SPACING, SPACING);
                rises = irq_rises;
                falls = irq_falls;
                trigger_at(beat, discard_trigger(0));
                reference = pclk_edges;
                predicted = reference + offset;
                write_at_edge(predicted + k, REG_IRQ_STATUS, values[v]);
                trial.value = values[v];
                trial.write_edge = apb_setup_edge;
                wait (pclk_edges >= predicted + 10);
                trial.rise_edge = (irq_rises != rises) ? irq_rise_edge : -1;
                trial.fall_edge = (irq_falls != falls && irq_fall_edge > trial.rise_edge) ? irq_fall_edge : -1;
                apb_read(REG_IRQ_STATUS, data);
                trial.status = data;
                if (data[1])
                    apb_write(REG_IRQ_STATUS, IRQ_DISCARD);
                trials.push_back(trial);
            end
        end

        // The clear takes effect at one fixed edge of its transfer, found from the length of the
        // irq pulse when it comes strictly after the setting.
        commit = -100;
        foreach (trials[n]) begin
            if (trials[n].value[1] && trials[n].rise_edge >= 0 && trials[n].fall_edge >= 0) begin
                step = (trials[n].fall_edge - trials[n].rise_edge) - (trials[n].write_edge - (trials[n].rise_edge - 1));
                if (commit == -100)
                    commit = step;
                check(step == commit, $sformatf("irq: clears take effect %0d and %0d edges after their setup phase", commit, step));
            end
        end
        check(commit == 0 || commit == 1, $sformatf("irq: no clear after a setting took effect within its transfer (%0d)", commit));
        with_setting = 0;
        after_setting = 0;
        before_setting = 0;
        foreach (trials[n]) begin
            check(trials[n].rise_edge >= 0, $sformatf("irq: discard of trial %0d did not set DISCARD", n));
            if (trials[n].rise_edge < 0)
                continue;
            setting = trials[n].rise_edge - 1;
            step = trials[n].write_edge + commit - setting;
            $display("clear trial %0d: write %h, clear %0d edges after the setting, irq high %0d cycles, IRQ_STATUS %h",
                     n, trials[n].value, step,
                     trials[n].fall_edge >= 0 ? trials[n].fall_edge - trials[n].rise_edge : -1, trials[n].status);
            if (trials[n].value[1] && step >= 1) begin
                after_setting++;
                check(trials[n].fall_edge - trials[n].rise_edge == step && !trials[n].status[1],
                      $sformatf("irq: a clear %0d cycles after the setting did not clear DISCARD at its edge", step));
            end else begin
                if (trials[n].value[1] && step == 0)
                    with_setting++;
                if (trials[n].value[1] && step < 0)
                    before_setting++;
                check(trials[n].fall_edge < 0 && trials[n].status[1],
                      $sformatf("irq: DISCARD cleared by a write of %h %0d cycles from its setting", trials[n].value, step));
            end
            check(trials[n].status[0] == 1'b0 && trials[n].status[31:2] == 30'd0,
                  $sformatf("apb: IRQ_STATUS reads %h", trials[n].status));
        end
        check(with_setting > 0 && after_setting > 0 && before_setting > 0,
              $sformatf("stimulus: clears before, with and after the setting: %0d, %0d, %0d", before_setting, with_setting, after_setting));

        // DISCARDS writes near the discard: it sets DISCARD whatever DISCARDS reads
        for (int k = -10; k <= -2; k++) begin
            beat = beat_after(beat, SPACING, SPACING);
            rises = irq_rises;
            trigger_at(beat, discard_trigger(0));
            reference = pclk_edges;
            predicted = reference + offset;
            write_at_edge(predicted + k, REG_DISCARDS, 32'hFFFF_FFFF);
            wait (pclk_edges >= predicted + 8);
            check(irq_rises == rises + 1, $sformatf("irq: %0d settings for a discard with a DISCARDS write %0d cycles ahead",
                                                    irq_rises - rises, -k));
            apb_read(REG_DISCARDS, data);
            check(data == 32'd0 || data == 32'd1, $sformatf("apb: DISCARDS reads %h after a write near a discard", data));
            apb_write(REG_IRQ_STATUS, IRQ_DISCARD);
        end
        wait_beats(300);
        apb_write(REG_DISCARDS, 32'd0);
        expected_discards = 0;
        apb_expect(REG_DISCARDS, 32'd0);
        apb_expect(REG_IRQ_STATUS, 32'd0);
        report_latency();
    endtask

    // a discard every 128 clk_h, then pclk slowed so that discards meet earlier crossings
    task automatic test_discard_rate();
        localparam int TRAIN = 16;
        longint beat;
        longint second;
        int offset;
        int reference;
        int rises;
        int noted;
        int required;
        int first_rises;
        realtime cleared_ns;
        realtime second_ns;

        power_up(1'b0);
        write_templates();
        start_bank(1000);
        irq_enable_set(IRQ_DISCARD, 0);
        wait_armed();
        beat = next_trigger_beat(0);
        rises = irq_rises;
        noted = discards_noted;
        clearer_on = 1'b1;
        fork
            discard_clearer();
        join_none
        for (int i = 0; i < TRAIN; i++) begin
            trigger_at(beat, discard_trigger(i % 3));
            beat += 256;
        end
        wait_beats(300);
        check(discards_noted - noted == TRAIN, $sformatf("stimulus: %0d of %0d triggers discarded", discards_noted - noted, TRAIN));
        check(irq_rises - rises == TRAIN, $sformatf("irq: %0d settings for %0d discards, each cleared", irq_rises - rises, TRAIN));

        // no discard, good acquisitions at the same rate
        rises = irq_rises;
        beat = next_trigger_beat(beat);
        for (int i = 0; i < 8; i++) begin
            trigger_at(beat, good_trigger());
            beat += 256;
        end
        wait_beats(300);
        check(irq_rises == rises && irq === 1'b0, "irq: DISCARD set in a stretch without a discard");
        clearer_on = 1'b0;
        wait (!apb_busy);
        apb_expect(REG_IRQ_STATUS, 32'd0);
        apb_expect(REG_DISCARDS, 32'(expected_discards));

        // pclk at 20 MHz: the first discard of each pair is cleared one cycle after its setting,
        // and the second comes at swept times around the end of that crossing
        // Only the discard crossing is specified below 100 MHz, so the APB protocol checks pause.
        @(negedge pclk);
        apb_judge = 1'b0;
        pclk_half_ns = 25.0;
        discard_bound = 14;
        repeat (3) @(negedge pclk);
        beat = next_trigger_beat(beat);
        calibrate_setting(beat, offset);
        clearer_on = 1'b1;
        fork
            discard_clearer();
        join_none
        required = 0;
        for (int k = 0; k < 8; k++) begin
            beat = beat_after(beat, 1200, 60);
            cleared_ns = 1.0e9;
            rises = irq_rises;
            trigger_at(beat, discard_trigger(0));
            reference = pclk_edges;
            // last record beat of the second discard 4 to 88 ns after the clear completes
            second = beat - 127 + longint'($ceil((pclk_edge_ns + real'(offset + 2) * 2.0 * pclk_half_ns
                                                  + 4.0 + 12.0 * real'(k) - $realtime) / period_ns));
            if (second < beat + 256)
                second = beat + 256;
            fork
                begin
                    write_at_edge(reference + offset + 1, REG_IRQ_STATUS, IRQ_DISCARD);
                    cleared_ns = $realtime - pclk_half_ns;
                    first_rises = irq_rises;
                end
                trigger_at(second, discard_trigger(0));
                begin
                    wait (drive_beat >= second + 127);
                    second_ns = $realtime;
                end
            join
            for (int cycle = 0; cycle < 16 && irq_rises <= first_rises; cycle++)
                @(negedge pclk);
            if (cleared_ns < second_ns && first_rises > rises) begin
                required++;
                check(irq_rises > first_rises,
                      $sformatf("irq: discard %0.1f ns after a clear did not set DISCARD again", second_ns - cleared_ns));
            end
            $display("pair %0d: second discard %0.1f ns after the clear, %0d settings", k, second_ns - cleared_ns, irq_rises - rises);
        end
        check(required >= 2, $sformatf("stimulus: %0d second discards came after the clear", required));
        repeat (20) @(negedge pclk);
        clearer_on = 1'b0;
        wait (!apb_busy);
        apb_expect(REG_IRQ_STATUS, 32'd0);

        // a quiet stretch, then back to 100 MHz
        rises = irq_rises;
        wait_beats(2000);
        check(irq_rises == rises && irq === 1'b0, "irq: DISCARD set in a stretch without a discard");
        @(negedge pclk);
        pclk_half_ns = 5.0;
        discard_bound = 4;
        repeat (3) @(negedge pclk);
        apb_judge = 1'b1;
        beat = next_trigger_beat(0);
        rises = irq_rises;
        trigger_at(beat, discard_trigger(1));
        wait_beats(300);
        check(irq_rises == rises + 1, "irq: the discard after the slow stretch did not set DISCARD");
        apb_write(REG_IRQ_STATUS, IRQ_DISCARD);
        apb_expect(REG_DISCARDS, 32'(expected_discards));
        report_latency();
    endtask

    // ones shifted into the chains with DISCARD set, then both resets
    task automatic test_discard_scan();
        longint beat;
        int rises;
        realtime take_ns;

        power_up(1'b0);
        write_templates();
        start_bank(1000);
        irq_enable_set(IRQ_DISCARD, 0);
        wait_armed();
        beat = next_trigger_beat(0);
        rises = irq_rises;
        trigger_at(beat, discard_trigger(1));
        wait_beats(300);
        check(irq_rises == rises + 1 && irq === 1'b1, "irq: the discard before the scan shift did not set DISCARD");

        // presetn stays high through the shift and is asserted after it
        discard_watch = 1'b0;
        scan_shift(100 + int'(seed % 4), 1'b1, 1'b0);
        fork
            core_reset_pulse(16);
            apb_reset_pulse(4);
        join
        apb_idle_at = $realtime;
        check(irq === 1'b0, "irq: high after the resets that followed the scan shift");
        apb_expect(REG_IRQ_STATUS, 32'd0);
        apb_expect(REG_IRQ_ENABLE, 32'd0);
        irq_enable_set(32'd3, 0);
        irq_enable_set(IRQ_DISCARD, 0);
        wait_clear_done();
        apb_expect(REG_IRQ_STATUS, 32'd0);
        apb_expect(REG_DISCARDS, 32'd0);

        // good acquisitions and a quiet stretch set nothing
        write_templates();
        start_bank(1000);
        wait_armed();
        rises = irq_rises;
        beat = next_trigger_beat(0);
        for (int i = 0; i < 3; i++) begin
            trigger_at(beat, good_trigger());
            beat += 256;
        end
        wait_beats(600);
        check(irq_rises == rises && irq === 1'b0, "irq: DISCARD set after the scan shift without a discard");
        apb_expect(REG_IRQ_STATUS, 32'd0);

        // a real discard sets it
        beat = next_trigger_beat(beat);
        trigger_at(beat, discard_trigger(0));
        @(posedge clk_s);
        take_ns = $realtime;
        wait (irq_rises != rises || drive_beat >= beat + 260);
        check(irq_rises == rises + 1, "irq: the discard after the scan shift did not set DISCARD");
        if (irq_rises == rises + 1)
            check_take_latency(take_ns, 0, "after the scan shift");
        apb_expect(REG_IRQ_STATUS, IRQ_DISCARD);
        irq_after_write(REG_IRQ_STATUS, IRQ_DISCARD, 1'b0, "DISCARD was cleared");
        apb_expect(REG_DISCARDS, 32'(expected_discards));
        set_run(1'b0);
        report_latency();
    endtask

    // presetn alone and rst_n alone around a discard's crossing
    task automatic test_discard_reset();
        int offsets_apb [0:7] = '{-8, -5, -3, -2, -1, 0, 1, 3};
        int offsets_core [0:5] = '{-30, -14, -6, 0, 8, 80};
        longint beat;
        longint last_beat;
        int offset;
        int reference;
        int rises;
        int cycles;
        bit set_before;
        bit [31:0] data;

        // the APB side leaves reset first, so that a false crossing at the core's release shows
        on_core_reset();
        fork
            begin
                repeat (240) @(negedge clk_s);
                rst_n = 1'b1;
                on_core_release();
            end
            begin
                repeat (4) @(negedge pclk);
                presetn = 1'b1;
                apb_release_ns = $realtime;
                monitor_on = 1'b1;
                apb_judge = 1'b1;
                apb_idle_at = $realtime;
                apb_write(REG_IRQ_ENABLE, IRQ_DISCARD);
                check(apb_last_cycles <= 6, $sformatf("apb: first access after presetn took %0d cycles", apb_last_cycles));
                repeat (2) @(negedge pclk);
                discard_watch = 1'b1;
            end
        join
        apb_expect(REG_IRQ_ENABLE, IRQ_DISCARD);
        apb_expect(REG_IRQ_STATUS, 32'd0);
        wait_clear_done();
        write_templates();
        apb_expect(REG_IRQ_STATUS, 32'd0);
        start_bank(1000);
        wait_armed();
        beat = next_trigger_beat(0);
        calibrate_setting(beat, offset);

        // presetn asserted from 8 cycles ahead of the setting edge to 3 after it
        foreach (offsets_apb[n]) begin
            beat = beat_after(beat, 432, 432);
            rises = irq_rises;
            trigger_at(beat, discard_trigger(0));
            reference = pclk_edges;
            wait (pclk_edges == reference + offset + offsets_apb[n] - 1);
            @(negedge pclk);
            set_before = (irq === 1'b1);
            discard_watch = 1'b0;
            presetn = 1'b0;
            apb_judge = 1'b0;
            repeat (4 + n % 3) @(negedge pclk);
            presetn = 1'b1;
            apb_release_ns = $realtime;
            apb_judge = monitor_on;
            apb_idle_at = $realtime;
            case (n % 4)
                0: begin
                    apb_read(REG_IRQ_STATUS, data);
                    cycles = apb_last_cycles;
                    check(data[0] == 1'b0 && data[31:2] == 30'd0 && !(set_before && data[1]),
                          $sformatf("apb: IRQ_STATUS reads %h right after presetn (DISCARD set before it: %0d)", data, set_before));
                end
                1: begin
                    apb_expect(REG_IRQ_ENABLE, 32'd0);
                    cycles = apb_last_cycles;
                end
                2: begin
                    apb_write(REG_IRQ_ENABLE, IRQ_DISCARD);
                    cycles = apb_last_cycles;
                    apb_expect(REG_IRQ_ENABLE, IRQ_DISCARD);
                end
                default: begin
                    apb_write(REG_IRQ_STATUS, IRQ_DISCARD);
                    cycles = apb_last_cycles;
                end
            endcase
            check(cycles <= 6, $sformatf("apb: first access after presetn took %0d cycles", cycles));
            if (n % 4 != 2)
                check(irq === 1'b0, "irq: high after presetn with IRQ_ENABLE clear");
            repeat (4) @(negedge pclk);
            apb_read(REG_IRQ_STATUS, data);
            check(!(set_before && data[1]) && data[0] == 1'b0,
                  $sformatf("apb: IRQ_STATUS reads %h after presetn (DISCARD set before it: %0d)", data, set_before));
            $display("presetn %0d cycles from the setting: DISCARD %0d before, %0d after", offsets_apb[n], set_before, data[1]);
            apb_write(REG_IRQ_STATUS, IRQ_DISCARD);
            irq_enable_set(IRQ_DISCARD, 0);
        end

        // later discards set it as usual
        beat = beat_after(beat, 432, 432);
        rises = irq_rises;
        trigger_at(beat, discard_trigger(0));
        wait_beats(300);
        check(irq_rises == rises + 1, "irq: a discard after the presetn pulses did not set DISCARD");
        apb_write(REG_IRQ_STATUS, IRQ_DISCARD);

        // rst_n from 30 beats ahead of the last record beat to 80 after it
        foreach (offsets_core[n]) begin
            beat = next_trigger_beat(beat + 256);
            last_beat = beat + 127;
            trigger_at(beat, discard_trigger(0));
            wait (drive_beat >= last_beat + offsets_core[n]);
            set_before = (irq === 1'b1);
            core_reset_pulse(16 + 4 * (n % 3));
            @(negedge pclk);
            apb_idle_at = $realtime;
            case (n % 4)
                0: begin
                    apb_read(REG_IRQ_STATUS, data);
                    cycles = apb_last_cycles;
                    check(data[0] == 1'b0 && data[31:2] == 30'd0, $sformatf("apb: IRQ_STATUS reads %h right after rst_n", data));
                end
                1: begin
                    apb_expect(REG_IRQ_ENABLE, IRQ_DISCARD);
                    cycles = apb_last_cycles;
                end
                2: begin
                    apb_write(REG_IRQ_ENABLE, IRQ_DISCARD);
                    cycles = apb_last_cycles;
                    apb_expect(REG_IRQ_ENABLE, IRQ_DISCARD);
                end
                default: begin
                    apb_write(REG_IRQ_STATUS, IRQ_DISCARD);
                    cycles = apb_last_cycles;
                end
            endcase
            check(cycles == 2, $sformatf("apb: interrupt register access right after rst_n took %0d cycles", cycles));
            repeat (8) @(negedge pclk);
            apb_read(REG_IRQ_STATUS, data);
            if (offsets_core[n] < -20)
                check(!data[1], "irq: DISCARD set by an acquisition that rst_n cut short");
            if (set_before && n % 4 != 3)
                check(data[1], "irq: DISCARD lost on rst_n after it was set");
            $display("rst_n %0d beats after the last record beat: DISCARD %0d before, %0d after", offsets_core[n], set_before, data[1]);
            apb_write(REG_IRQ_STATUS, IRQ_DISCARD);
            restart_after_core_reset(1000);
        end

        // no deadlock, and nothing without a discard
        beat = next_trigger_beat(0);
        rises = irq_rises;
        trigger_at(beat, discard_trigger(0));
        wait_beats(300);
        check(irq_rises == rises + 1, "irq: a discard after the rst_n pulses did not set DISCARD");
        apb_write(REG_IRQ_STATUS, IRQ_DISCARD);
        rises = irq_rises;
        wait_beats(600);
        check(irq_rises == rises && irq === 1'b0, "irq: DISCARD set in a stretch without a discard");
        apb_expect(REG_IRQ_STATUS, 32'd0);
        apb_expect(REG_DISCARDS, 32'(expected_discards));
        report_latency();
    endtask

    // IRQ_SET
    // Every write also goes to the model of the pclk registers, and irq must hold through the
    // edge that ends the setup phase and show the model's value one cycle later.
    task automatic model_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, string what);
        pclk_model.edge_update(2'b00, 1'b1, address, data, strobe);
        irq_after_strobe_write(address, data, strobe, pclk_model.irq(), what);
    endtask

    task automatic model_expect(bit [11:0] address, string what);
        bit [31:0] data;
        apb_read(address, data);
        check(apb_last_cycles == 2, $sformatf("apb: read of %h took %0d cycles", address, apb_last_cycles));
        check(data == pclk_model.read(address),
              $sformatf("apb: register %h reads %h after %s, the model %h", address, data, what, pclk_model.read(address)));
    endtask

    task automatic model_check(string what);
        model_expect(REG_IRQ_STATUS, what);
        model_expect(REG_IRQ_ENABLE, what);
        model_expect(REG_IRQ_SET, what);
        check(irq === pclk_model.irq(), $sformatf("irq: %b after %s, the model %b", irq, what, pclk_model.irq()));
    endtask

    task automatic test_irq_set();
        localparam longint SPACING = 432;
        bit [31:0] data;
        bit [31:0] values [0:2] = '{32'd1, 32'd2, 32'd3};
        bit [3:0] strobes [0:4] = '{4'hF, 4'b0001, 4'b1110, 4'b0000, 4'b0010};
        bit [11:0] targets [0:2] = '{REG_IRQ_SET, REG_IRQ_STATUS, REG_IRQ_ENABLE};
        bit [11:0] address;
        bit [3:0] strobe;
        string what;
        longint beat;
        int offset;
        int reference;
        int predicted;
        int rises;
        int write_edge;
        int same_edge;

        power_up(1'b0);
        pclk_model.reset();
        discard_watch = 1'b0;

        // REVISION, and IRQ_SET reads 0
        apb_expect(REG_REVISION, {24'd0, METAL_REVISION});
        model_check("power-up");
        apb_read(REG_IRQ_SET | 12'h002, data);
        check(data == 32'd0, $sformatf("apb: IRQ_SET reads %h", data));

        // each bit and both, with and without pstrb[0], interrupt masked
        foreach (values[v]) begin
            foreach (strobes[n]) begin
                what = $sformatf("IRQ_SET %h strobe %b", values[v], strobes[n]);
                model_write(REG_IRQ_SET, {30'(rng_test.next()), values[v][1:0]}, strobes[n], what);
                model_check(what);
                model_write(REG_IRQ_STATUS, 32'd3, 4'hF, "the clear of both bits");
            end
        end

        // a set keeps the other bit, and a write of 0 clears none
        model_write(REG_IRQ_SET, 32'd1, 4'hF, "IRQ_SET of BANK_DONE");
        model_write(REG_IRQ_SET, 32'd2, 4'hF, "IRQ_SET of DISCARD");
        model_write(REG_IRQ_SET, 32'hFFFF_FFFC, 4'hF, "IRQ_SET of neither bit");
        model_check("two sets and a write of 0");
        check(pclk_model.status == 2'b11, "stimulus: the sets did not reach both bits");
        apb_read(REG_IRQ_SET, data);
        check(data == 32'd0, $sformatf("apb: IRQ_SET reads %h with both bits set", data));

        // W1C after a set
        model_write(REG_IRQ_STATUS, 32'd1, 4'hF, "the clear of BANK_DONE");
        model_check("the clear of BANK_DONE");
        model_write(REG_IRQ_STATUS, 32'd2, 4'b1110, "a clear without pstrb[0]");
        model_check("a clear without pstrb[0]");
        model_write(REG_IRQ_STATUS, 32'd2, 4'hF, "the clear of DISCARD");
        model_check("the clear of DISCARD");

        // IRQ_ENABLE set: irq rises one cycle after the set and falls one cycle after the clear
        for (int enable = 1; enable <= 3; enable++) begin
            foreach (values[v]) begin
                what = $sformatf("IRQ_SET %h with IRQ_ENABLE %0d", values[v], enable);
                model_write(REG_IRQ_ENABLE, 32'(enable), 4'hF, "IRQ_ENABLE");
                model_write(REG_IRQ_SET, values[v], 4'hF, what);
                model_check(what);
                model_write(REG_IRQ_STATUS, 32'd1, 4'hF, "the clear of BANK_DONE");
                model_write(REG_IRQ_STATUS, 32'd2, 4'hF, "the clear of DISCARD");
            end
        end

        // IRQ_ENABLE cleared: irq stays low until the enable
        model_write(REG_IRQ_ENABLE, 32'd0, 4'hF, "IRQ_ENABLE of 0");
        model_write(REG_IRQ_SET, 32'd3, 4'hF, "IRQ_SET of both bits, masked");
        rises = irq_rises;
        repeat (20) @(negedge pclk);
        check(irq_rises == rises && irq === 1'b0, "irq: rose after IRQ_SET with IRQ_ENABLE cleared");
        model_check("IRQ_SET of both bits, masked");
        model_write(REG_IRQ_ENABLE, 32'd3, 4'hF, "IRQ_ENABLE after a masked set");
        model_write(REG_IRQ_STATUS, 32'd3, 4'hF, "the clear of both bits");
        model_write(REG_IRQ_ENABLE, 32'd0, 4'hF, "IRQ_ENABLE of 0");

        // random writes against the model
        for (int n = 0; n < 200; n++) begin
            address = targets[rng_test.range(0, 2)];
            strobe = 4'(rng_test.next());
            if (rng_test.chance(50))
                strobe[0] = 1'b1;
            data = rng_test.next();
            model_write(address, data, strobe, $sformatf("random write %0d", n));
            if (rng_test.chance(25))
                model_check($sformatf("random write %0d", n));
        end
        model_write(REG_IRQ_STATUS, 32'd3, 4'hF, "the clear of both bits");
        model_write(REG_IRQ_ENABLE, 32'd0, 4'hF, "IRQ_ENABLE of 0");
        model_check("the random writes");

        // IRQ_SET around the edge at which a discard sets DISCARD: every bit set ends set, and
        // irq rises once
        write_templates();
        start_bank(1000);
        model_write(REG_IRQ_ENABLE, IRQ_DISCARD, 4'hF, "IRQ_ENABLE of DISCARD");
        wait_armed();
        beat = next_trigger_beat(0);
        calibrate_setting(beat, offset);
        same_edge = 0;
        for (int v = 0; v < 2; v++) begin
            for (int k = -2; k <= 2; k++) begin
                beat = beat_after(beat, SPACING, SPACING);
                rises = irq_rises;
                trigger_at(beat, discard_trigger(0));
                reference = pclk_edges;
                predicted = reference + offset;
                write_at_edge(predicted + k, REG_IRQ_SET, values[v]);
                write_edge = apb_setup_edge;
                wait (pclk_edges >= predicted + 10);
                check(irq_rises == rises + 1, $sformatf("irq: %0d rises for a discard and IRQ_SET %h %0d cycles from it",
                                                        irq_rises - rises, values[v], k));
                if (v == 0 && irq_rise_edge - 1 == write_edge)
                    same_edge++;
                apb_read(REG_IRQ_STATUS, data);
                check(data == (IRQ_DISCARD | values[v]),
                      $sformatf("apb: IRQ_STATUS reads %h after a discard and IRQ_SET %h %0d cycles from it", data, values[v], k));
                apb_write(REG_IRQ_STATUS, 32'd3);
            end
        end
        check(same_edge > 0, "stimulus: no IRQ_SET of BANK_DONE fell on the edge that set DISCARD");
        model_write(REG_IRQ_ENABLE, 32'd0, 4'hF, "IRQ_ENABLE of 0");
        model_check("the discards");
    endtask

    // IRQ_SET of DISCARD around the edge at which a readout sets BANK_DONE, one readout of an
    // empty bank for each edge, after one that finds the edge from the last beats
    task automatic test_irq_set_done();
        int reference;
        int predicted;
        int offset;
        int rises;
        int write_edge;
        int same_edge;
        int readouts;
        bit [31:0] data;

        power_up(1'b0);
        pclk_model.reset();
        discard_watch = 1'b0;
        start_bank(1000);
        model_write(REG_IRQ_ENABLE, 32'd1, 4'hF, "IRQ_ENABLE of BANK_DONE");
        offset = 0;
        same_edge = 0;
        for (int k = -3; k <= 2; k++) begin
            rises = irq_rises;
            readouts = readouts_done;
            flush_bank();
            wait (readout_active && readout_beat >= READOUT_BEATS - 8);
            reference = pclk_edges;
            predicted = reference + offset;
            write_edge = -1;
            if (k > -3) begin
                write_at_edge(predicted + k, REG_IRQ_SET, IRQ_DISCARD);
                write_edge = apb_setup_edge;
            end
            wait (readouts_done != readouts);
            repeat (8) @(negedge pclk);
            check(irq_rises == rises + 1, $sformatf("irq: %0d rises for a readout and IRQ_SET of DISCARD %0d cycles from its end",
                                                    irq_rises - rises, k));
            if (k == -3) begin
                offset = irq_rise_edge - 1 - reference;
                $display("BANK_DONE set %0d pclk edges after beat %0d of the readout", offset, READOUT_BEATS - 8);
            end else if (irq_rise_edge - 1 == write_edge) begin
                same_edge++;
            end
            apb_read(REG_IRQ_STATUS, data);
            check(data == (k == -3 ? 32'd1 : 32'd3),
                  $sformatf("apb: IRQ_STATUS reads %h after a readout and IRQ_SET of DISCARD %0d cycles from its end", data, k));
            apb_write(REG_IRQ_STATUS, 32'd3);
        end
        check(same_edge > 0, "stimulus: no IRQ_SET fell on the edge that set BANK_DONE");
        model_write(REG_IRQ_ENABLE, 32'd0, 4'hF, "IRQ_ENABLE of 0");
        set_run(1'b0);
    endtask

    task automatic test_irq_set_reset();
        bit [31:0] value;
        string what;
        power_up(1'b1);
        pclk_model.reset();
        discard_watch = 1'b0;

        // a write in the first cycle after presetn rises and in the three after it
        for (int cycle = 0; cycle <= 3; cycle++) begin
            value = 32'(cycle % 3 + 1);
            what = $sformatf("IRQ_SET %h %0d cycles after presetn rose", value, cycle);
            apb_reset_pulse(4);
            pclk_model.reset();
            repeat (cycle) @(negedge pclk);
            apb_idle_at = $realtime;
            apb_write(REG_IRQ_SET, value);
            $display("%s: served in %0d cycles", what, apb_last_cycles);
            pclk_model.edge_update(2'b00, 1'b1, REG_IRQ_SET, value, 4'hF);
            model_check(what);
            model_write(REG_IRQ_ENABLE, 32'd3, 4'hF, "IRQ_ENABLE after the reset");
            model_write(REG_IRQ_STATUS, 32'd3, 4'hF, "the clear of both bits");
            model_write(REG_IRQ_ENABLE, 32'd0, 4'hF, "IRQ_ENABLE of 0");
        end

        // presetn asserted in each cycle of a write, with the interrupt enabled
        for (int cycle = 0; cycle <= 3; cycle++) begin
            model_write(REG_IRQ_ENABLE, 32'd3, 4'hF, "IRQ_ENABLE");
            fork
                apb_write_any(REG_IRQ_SET, 32'd3);
                begin
                    repeat (cycle) @(negedge pclk);
                    apb_reset_pulse(4);
                end
            join
            pclk_model.reset();
            apb_idle_at = $realtime;
            check_apb_side_reset();
            model_check($sformatf("presetn %0d cycles into an IRQ_SET write", cycle));
        end

        // An IRQ_SET write of DISCARD that starts in the synchronized presetn and is held through
        // it. The reset must still clear IRQ_ENABLE and BANK_DONE and hold irq low, whatever
        // becomes of the write.
        model_write(REG_IRQ_ENABLE, 32'd3, 4'hF, "IRQ_ENABLE");
        model_write(REG_IRQ_SET, 32'd1, 4'hF, "IRQ_SET of BANK_DONE");
        wait (!apb_busy);
        apb_busy = 1'b1;
        @(negedge pclk);
        presetn = 1'b0;
        apb_judge = 1'b0;
        repeat (2) @(negedge pclk);
        psel = 1'b1;
        pwrite = 1'b1;
        paddr = REG_IRQ_SET;
        pwdata = IRQ_DISCARD;
        pstrb = 4'hF;
        @(negedge pclk);
        penable = 1'b1;
        repeat (2) @(negedge pclk);
        check(irq === 1'b0, "irq: high in presetn with an IRQ_SET write held");
        presetn = 1'b1;
        apb_release_ns = $realtime;
        for (int cycle = 0; cycle < 8 && pready !== 1'b1; cycle++)
            @(posedge pclk);
        check(pready === 1'b1, "apb: IRQ_SET write held through presetn not served within 8 cycles");
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        pstrb = 4'd0;
        apb_idle_at = $realtime;
        apb_busy = 1'b0;
        apb_judge = monitor_on;
        pclk_model.reset();
        apb_read(REG_IRQ_STATUS, value);
        check(value[0] == 1'b0 && value[31:2] == 30'd0, $sformatf("apb: IRQ_STATUS reads %h after presetn with an IRQ_SET write held", value));
        apb_expect(REG_IRQ_ENABLE, 32'd0);
        check(irq === 1'b0, "irq: high after presetn with an IRQ_SET write held");
        apb_write(REG_IRQ_STATUS, 32'd3);
        model_check("presetn with an IRQ_SET write held");

        // served while the core is held in reset
        fork
            core_reset_pulse(600);
            begin
                repeat (8) @(negedge pclk);
                model_write(REG_IRQ_ENABLE, 32'd1, 4'hF, "IRQ_ENABLE in a core reset");
                model_write(REG_IRQ_SET, 32'd1, 4'hF, "IRQ_SET in a core reset");
                model_check("IRQ_SET in a core reset");
                model_write(REG_IRQ_STATUS, 32'd1, 4'hF, "the clear of BANK_DONE");
                model_write(REG_IRQ_ENABLE, 32'd0, 4'hF, "IRQ_ENABLE of 0");
            end
        join
        wait_clear_done();
        apb_expect(REG_REVISION, {24'd0, METAL_REVISION});
        model_check("the core reset");
    endtask

    // Readout start against a trigger taken as the lanes re-arm
    function automatic realtime beat_drive_ns(longint beat);
        return drive_ns + real'(beat - drive_beat) * (clk_s_low_ns + clk_s_high_ns);
    endfunction

    function automatic realtime pclk_edge_time(int edge_number);
        return pclk_offset_ns + pclk_half_ns * real'(2 * edge_number - 1);
    endfunction

    // first beat from earliest that is driven offset_ns ahead of a pclk rising edge, to within
    // one clk_s period, and the number of that edge
    function automatic longint beat_before_edge(longint earliest, real offset_ns, output int edge_number);
        realtime target;
        for (longint beat = earliest; beat < earliest + 64; beat++) begin
            target = beat_drive_ns(beat) + offset_ns;
            edge_number = $rtoi($ceil((target - pclk_offset_ns + pclk_half_ns) / (2.0 * pclk_half_ns) - 1.0e-6));
            if (pclk_edge_time(edge_number) - target < clk_s_low_ns + clk_s_high_ns)
                return beat;
        end
        fail($sformatf("stimulus: no beat from %0d lies %0.3f ns ahead of a pclk edge", earliest, offset_ns));
        return earliest;
    endfunction

    typedef struct {
        realtime   setup_ns;
        realtime   done_ns;
        bit [31:0] status;
        bit [31:0] last;
    } status_poll_t;

    int rearm_cases = 0;
    int rearm_taken = 0;

    // A discarded acquisition after good_before good ones, a second trigger spacing beats after
    // it, and a write whose setup phase is sampled write_ns after the discarded trigger's beat.
    // The second trigger may be taken or not, but the bank read out must then hold all of its
    // acquisition or none of it, and the readout must not start while it is in flight.
    task automatic rearm_case(string what, int good_before, int spacing, real write_ns,
                              bit [11:0] address, bit [31:0] data);
        longint beat;
        longint first;
        longint second;
        int edge_number;
        int done;
        int hit_total;
        int differ_with;
        int differ_without;
        int polls_judged;
        int status_wrong;
        int last_wrong;
        bit taken;
        realtime completion_ns;
        bit [31:0] expected_last;
        bit [31:0] status;
        trigger_cfg_t cfg;
        marne_acquisition acquisition;
        marne_bank without_bank;
        marne_bank with_bank;
        status_poll_t polls [$];
        status_poll_t poll;
        status_poll_t first_status;
        status_poll_t first_last;

        rearm_cases++;
        wait_armed();
        beat = next_trigger_beat(0);
        for (int i = 0; i < good_before; i++) begin
            trigger_at(beat, good_trigger());
            beat = next_trigger_beat(beat + 256);
        end
        first = beat_before_edge(next_trigger_beat(beat + 8), write_ns, edge_number);
        second = first + spacing;
        done = readouts_done;

        // The bench cannot tell which outcome comes, so the readout is captured unjudged.
        fork
            begin
                trigger_at(first, discard_trigger(rearm_cases % 2 == 0 ? 0 : 2));
                expected_banks.push_back(null);
                bank_closed = 1'b1;
                cfg = good_trigger();
                cfg.wanted = OUTCOME_AUTO;
                cfg.optional = 1'b1;
                trigger_at(second, cfg);
            end
            begin
                write_at_edge(edge_number, address, data);
                completion_ns = $realtime;
            end
        join

        // STATUS and LAST_ACQ through the readout
        fork
            wait_readout_done(READOUT_BEATS * 5 + 2000);
            while (readouts_done == done && drive_beat < second + READOUT_BEATS * 5 + 2000) begin
                apb_read(REG_STATUS, poll.status);
                poll.setup_ns = apb_setup_edge_ns;
                apb_read(REG_LAST_ACQ, poll.last);
                poll.done_ns = $realtime;
                polls.push_back(poll);
                repeat (10) @(negedge pclk);
            end
        join
        wait_beats(400);
        if (optional_acquisitions.size() == 0 || readouts_done == done) begin
            fail($sformatf("%s: no readout, or the acquisition at beat %0d was not predicted", what, second));
            return;
        end

        // the bank without the second acquisition and with it
        acquisition = optional_acquisitions.pop_front();
        without_bank = new current_bank;
        with_bank = new current_bank;
        with_bank.add(acquisition);
        hit_total = 0;
        for (int p = 0; p < 16; p++)
            hit_total += int'(port_hits[p]);
        differ_with = 0;
        differ_without = 0;
        for (int n = 0; n < READOUT_BEATS; n++) begin
            if (readout_words[n] != with_bank.beat(n))
                differ_with++;
            if (readout_words[n] != without_bank.beat(n))
                differ_without++;
        end
        taken = hit_total == with_bank.acquisitions;
        check(differ_with == 0 || differ_without == 0,
              $sformatf("%s: the bank read out holds part of the acquisition at beat %0d: %0d of %0d beats differ from the bank with it and %0d from the bank without it, and its hit counts add up to %0d (%0d without it, %0d with it)",
                        what, second, differ_with, READOUT_BEATS, differ_without, hit_total,
                        without_bank.acquisitions, with_bank.acquisitions));
        if (taken)
            check(readout_first_ns - beat_drive_ns(second) > 128.0 * period_ns,
                  $sformatf("%s: the readout started %0.1f ns after the trigger at beat %0d, whose acquisition its hit counts hold, so that acquisition was still in flight",
                            what, readout_first_ns - beat_drive_ns(second), second));
        if (taken) begin
            rearm_taken++;
            expected_last_phase = acquisition.phase;
            expected_last_mean = acquisition.mean;
            last_accepted_beat = second;
        end
        expected_last = {7'd0, 9'(expected_last_mean), 12'd0, 4'(expected_last_phase)};

        // COUNTED and LAST_ACQ hold still while the bank is read
        polls_judged = 0;
        status_wrong = 0;
        last_wrong = 0;
        foreach (polls[n]) begin
            if (polls[n].setup_ns < readout_first_ns || polls[n].done_ns > readout_end_ns)
                continue;
            polls_judged++;
            if (polls[n].status[31:16] != 16'(hit_total) || !polls[n].status[1]) begin
                if (status_wrong == 0)
                    first_status = polls[n];
                status_wrong++;
            end
            if (polls[n].last != expected_last) begin
                if (last_wrong == 0)
                    first_last = polls[n];
                last_wrong++;
            end
        end
        check(polls_judged > 0, $sformatf("stimulus: %s: no STATUS read fell inside the readout", what));
        check(status_wrong == 0,
              $sformatf("%s: %0d of %0d STATUS reads during the readout of a bank of %0d acquisitions differ, the first %h at %0.1f ns into it",
                        what, status_wrong, polls_judged, hit_total, first_status.status,
                        first_status.setup_ns - readout_first_ns));
        check(last_wrong == 0,
              $sformatf("%s: %0d of %0d LAST_ACQ reads during the readout differ from %h, the first %h at %0.1f ns into it",
                        what, last_wrong, polls_judged, expected_last, first_last.last,
                        first_last.setup_ns - readout_first_ns));

        // nothing of it left for the next bank
        apb_read(REG_STATUS, status);
        check(status[31:16] == 16'd0 && !status[1],
              $sformatf("%s: STATUS reads %h after the readout, so the acquisition at beat %0d was counted in the next bank",
                        what, status, second));
        apb_expect(REG_LAST_ACQ, expected_last);
        apb_expect(REG_DISCARDS, 32'(expected_discards));
        $display("%s: trigger %0d beats after the discarded one, write sampled %0.1f ns after it and completed %0.1f ns after the trigger, which was %s, readout %0.1f ns after the trigger",
                 what, spacing, pclk_edge_time(edge_number) - beat_drive_ns(first), completion_ns - beat_drive_ns(second),
                 differ_with == 0 ? "read out" : (differ_without == 0 ? "not taken" : "split"),
                 readout_first_ns - beat_drive_ns(second));
        if (address == REG_ACQ_COUNT)
            apb_write(REG_ACQ_COUNT, 32'(count_setting));
        bank_counter++;
        current_bank = new(bank_counter);
        bank_good = 0;
    endtask

    // The lanes re-arm about 250 beats after the discarded trigger, and a write reaches the core
    // about 20 ns after its setup phase is sampled. The setup phase is therefore swept one clk_s
    // period at a time from 214 beats after the trigger, with the spacing of the second trigger
    // stepped through its range at the same time. The window of the ACQ_COUNT write lies a few
    // periods later, so its sweep starts at 218.
    task automatic test_flush_rearm();
        localparam int STEPS = 24;
        real period;
        power_up(1'b0);
        write_templates();
        start_bank(65535);
        period = clk_s_low_ns + clk_s_high_ns;

        // FLUSH with RUN, the bank empty
        for (int k = 0; k < STEPS; k++)
            rearm_case($sformatf("flush case %0d", k), 0, 254 + (3 * k) % 8, real'(214 + k) * period,
                       REG_CTRL, 32'd3);

        // ACQ_COUNT lowered to the two acquisitions counted
        for (int k = 0; k < STEPS; k++)
            rearm_case($sformatf("count case %0d", k), 2, 256 + (3 * k) % 4, real'(218 + k) * period,
                       REG_ACQ_COUNT, 32'd2);
        $display("flush_rearm: %0d cases, second acquisition read out in %0d", rearm_cases, rearm_taken);
    endtask

    // BANK_DONE across a core reset near the last beat
    function automatic real pclk_phase(realtime time_ns);
        return time_ns - pclk_edge_time($rtoi($floor((time_ns - pclk_offset_ns + pclk_half_ns) / (2.0 * pclk_half_ns))));
    endfunction

    // of count axis_aclk rising edges from the first-th after this falling edge, the one that
    // comes nearest target_ns after a pclk edge
    function automatic int edge_near_pclk_phase(real target_ns, int first, int count);
        realtime edge_ns;
        real gap;
        real best_gap;
        int best_cycle;
        best_gap = 1.0e9;
        best_cycle = first;
        for (int cycle = first; cycle < first + count; cycle++) begin
            edge_ns = $realtime + real'(4 * cycle + 2) * (clk_s_low_ns + clk_s_high_ns);
            gap = pclk_phase(edge_ns) - target_ns;
            gap -= 2.0 * pclk_half_ns * $floor(gap / (2.0 * pclk_half_ns) + 0.5);
            if (gap < 0.0)
                gap = -gap;
            if (gap < best_gap) begin
                best_gap = gap;
                best_cycle = cycle;
            end
        end
        return best_cycle;
    endfunction

    // a flushed bank read out with axis_tready high 95% of the time, then held at one beat
    task automatic hold_readout_at(int n, int beat);
        wait_clear_done();
        apb_write(REG_IRQ_STATUS, 32'd3);
        ready_mode = READY_RANDOM;
        ready_percent = 95;
        flush_bank();
        wait_readout_start(4000);
        check(readout_active, $sformatf("readout %0d did not start after the flush", n));
        wait (readout_beat >= beat || !readout_active);
        ready_mode = READY_NEVER;
    endtask

    // The port as the controller sees it around a core reset. A beat is taken at a rising edge
    // when it is offered at the falling edge before and axis_tready is high at the one after,
    // and a beat seen at a falling edge stands until the next rising edge. Once the last beat is
    // taken, or 16 clk_s cycles after rst_n falls, no beat may stand until the watch ends, which
    // is after the clear pass.
    bit      tail_watch = 1'b0;
    bit      tail_taken = 1'b0;
    bit      tail_late = 1'b0;
    realtime tail_fall_ns = 0.0;
    realtime tail_taken_ns = 0.0;
    realtime tail_offered_ns = 0.0;
    int      tail_beats = 0;

    task automatic tail_monitor();
        bit offered;
        bit offered_last;
        real half_ns;
        realtime edge_ns;
        realtime stop_ns;
        forever begin
            @(negedge axis_aclk);
            half_ns = 2.0 * (clk_s_low_ns + clk_s_high_ns);
            if (tail_watch) begin
                edge_ns = $realtime - half_ns;
                if (offered && axis_tready === 1'b1) begin
                    if (edge_ns > tail_fall_ns)
                        tail_beats++;
                    if (offered_last && !tail_taken) begin
                        tail_taken = 1'b1;
                        tail_taken_ns = edge_ns;
                    end
                end
                stop_ns = tail_taken ? tail_taken_ns : tail_fall_ns + 16.0 * (clk_s_low_ns + clk_s_high_ns);
                if (axis_tvalid !== 1'b0) begin
                    tail_offered_ns = $realtime + half_ns;
                    if (tail_offered_ns > stop_ns + 0.001 && !tail_late) begin
                        tail_late = 1'b1;
                        fail($sformatf("axis: beat offered until %0.3f ns after rst_n fell, after the readout %s",
                                       tail_offered_ns - tail_fall_ns,
                                       tail_taken ? "ended with its last beat" : "had to stop"));
                    end
                end
            end
            offered = tail_watch && axis_tvalid !== 1'b0;
            offered_last = offered && axis_tlast === 1'b1;
        end
    endtask

    // rst_n falls up to 2.5 ns after the axis_aclk edge that takes the last beat, so the
    // readout has ended and BANK_DONE must be set. In some readouts the last beat is held back
    // with axis_tready low and never taken, and the same reset must then leave BANK_DONE clear.
    // Then rst_n falls ahead of the edge that would take the last beat, and what the port shows
    // of that beat decides whether BANK_DONE must be set.
    task automatic test_reset_bank_done();
        localparam int READOUTS = 36;
        localparam int LEAD_STEPS = 49;
        bit stalled;
        bit [31:0] data;
        bit [31:0] expected;
        int done;
        int rises;
        int cycles;
        int best_cycle;
        int ended;
        int held;
        int beats_after;
        int taken;
        int missed;
        int off_edge;
        real delay_ns;
        real target_ns;
        real clk_s_ns;
        real lead_ns;
        real taken_lead_high;
        real missed_lead_low;
        real offered_high;
        realtime edge_ns;
        realtime take_ns;

        power_up(1'b0);
        discard_watch = 1'b0;
        apb_write(REG_IRQ_ENABLE, IRQ_BANK_DONE);
        ended = 0;
        held = 0;
        for (int n = 0; n < READOUTS; n++) begin
            stalled = n % 9 == 4;
            hold_readout_at(n, READOUT_BEATS - 1);

            // Whether a lost BANK_DONE shows depends on where the last beat and the reset fall
            // against pclk, so the last beat is held back and taken at the edge nearest a phase
            // swept over the pclk period, and the reset follows it at a swept delay.
            if (stalled) begin
                repeat (rng_test.range(2, 8)) @(posedge axis_aclk);
                delay_ns = real'(rng_test.range(0, 2500)) / 1000.0;
            end else begin
                target_ns = real'(ended % 8) * 2.0 * pclk_half_ns / 8.0;
                delay_ns = real'(ended / 8) * 0.8;
                @(negedge axis_aclk);
                best_cycle = edge_near_pclk_phase(target_ns, 0, 8);
                repeat (best_cycle) @(negedge axis_aclk);
                ready_mode = READY_ALWAYS;
                @(posedge axis_aclk);
                check(axis_tvalid === 1'b1 && axis_tlast === 1'b1 && axis_tready === 1'b1,
                      $sformatf("stimulus: readout %0d did not offer its last beat", n));
            end
            take_ns = $realtime;
            rises = irq_rises;
            done = readouts_done;
            cycles = rng_test.range(16, 30);
            #(delay_ns);
            rst_n = 1'b0;

            // the monitor takes the last beat at the falling edge before the bench resets
            for (int step = 0; step < 40 && !stalled && readouts_done == done; step++)
                #0.1;
            check(stalled || readouts_done == done + 1,
                  $sformatf("stimulus: the last beat of readout %0d was not taken", n));
            on_core_reset();
            repeat (cycles) @(negedge clk_s);
            rst_n = 1'b1;
            on_core_release();
            ready_mode = READY_ALWAYS;

            repeat (8) @(posedge pclk);
            apb_read(REG_IRQ_STATUS, data);
            if (stalled) begin
                held++;
                check(data == 32'd0 && irq_rises == rises,
                      $sformatf("readout %0d: IRQ_STATUS reads %h after a core reset %0.3f ns after an edge at which the last beat was not taken",
                                n, data, delay_ns));
            end else begin
                ended++;
                check(data == IRQ_BANK_DONE,
                      $sformatf("readout %0d: IRQ_STATUS reads %h 8 pclk cycles after rst_n rose; rst_n fell %0.3f ns after the edge that took the last beat and was held %0d clk_s cycles, so BANK_DONE must be set",
                                n, data, delay_ns, cycles));
                if (data[0])
                    check(irq_rises == rises + 1 && irq_rise_ns - take_ns < 10.0 * pclk_half_ns + 0.01,
                          $sformatf("irq: readout %0d: irq rose %0.3f ns after the last beat, BANK_DONE is set within 4 pclk cycles of it",
                                    n, irq_rise_ns - take_ns));
            end
            apb_expect(REG_IRQ_ENABLE, IRQ_BANK_DONE);
            $display("readout %0d: %s %0.3f ns after a pclk edge, rst_n %0.3f ns after it, held %0d clk_s cycles, IRQ_STATUS %h",
                     n, stalled ? "last beat held back at an edge" : "last beat taken",
                     pclk_phase(take_ns), delay_ns, cycles, data);
        end

        // The core reset reaches the stream register some clk_s cycles after rst_n falls, so a
        // reset that falls ahead of the edge E that would take the last beat may still let it be
        // taken. rst_n falls from 16.2 clk_s cycles ahead of E to 0.2 ahead, in steps of a third
        // of a period, and axis_tready is high from 0 to 3 beats ahead of E on. E is swept over
        // the pclk period. BANK_DONE must be set exactly when the port took the last beat. A
        // beat withdrawn under backpressure is allowed from the fall until the case ends.
        clk_s_ns = clk_s_low_ns + clk_s_high_ns;
        taken = 0;
        missed = 0;
        off_edge = 0;
        taken_lead_high = -1.0;
        missed_lead_low = 1.0e9;
        offered_high = 0.0;
        fork
            tail_monitor();
        join_none
        for (int step = 0; step < LEAD_STEPS; step++) begin
            lead_ns = (real'(LEAD_STEPS - step) - 0.5) * clk_s_ns / 3.0;
            beats_after = rng_test.range(0, 3);
            hold_readout_at(READOUTS + step, READOUT_BEATS - 1 - beats_after);
            @(negedge axis_aclk);
            best_cycle = edge_near_pclk_phase(real'((3 * step) % 8) * 2.0 * pclk_half_ns / 8.0, 5, 8);
            edge_ns = $realtime + real'(4 * best_cycle + 2) * clk_s_ns;
            tail_fall_ns = edge_ns - lead_ns;
            tail_taken = 1'b0;
            tail_late = 1'b0;
            tail_beats = 0;
            tail_offered_ns = tail_fall_ns;
            tail_watch = 1'b1;
            rises = irq_rises;
            done = readouts_done;
            fork
                begin
                    #(tail_fall_ns - $realtime);
                    rst_n = 1'b0;
                    on_core_reset(1'b1);
                end
                begin
                    repeat (best_cycle - beats_after) @(negedge axis_aclk);
                    ready_mode = READY_ALWAYS;
                end
            join

            // the readout must have stopped 16 clk_s cycles after rst_n fell
            #(tail_fall_ns + 16.0 * clk_s_ns - $realtime);
            if (readout_active) begin
                readout_active = 1'b0;
                readout_aborted = 1'b1;
            end
            repeat (rng_test.range(1, 14)) @(negedge clk_s);
            rst_n = 1'b1;
            on_core_release();
            wait_clear_done();
            apb_read(REG_IRQ_STATUS, data);
            tail_watch = 1'b0;
            axi_withdraw_ok = 1'b0;

            check(tail_taken == (readouts_done == done + 1),
                  $sformatf("readout %0d: the port %s the last beat, the readout monitor %s",
                            READOUTS + step, tail_taken ? "took" : "did not take",
                            readouts_done == done + 1 ? "ended the readout" : "did not"));
            expected = tail_taken ? IRQ_BANK_DONE : 32'd0;
            check(data == expected,
                  $sformatf("readout %0d: IRQ_STATUS reads %h after the clear pass, expected %h; rst_n fell %0.3f ns (%0.3f clk_s cycles) ahead of the edge that would take the last beat, which was %s",
                            READOUTS + step, data, expected, lead_ns, lead_ns / clk_s_ns,
                            tail_taken ? "taken" : "not taken"));
            if (tail_taken) begin
                check(irq_rises == rises + 1,
                      $sformatf("irq: readout %0d: irq rose %0d times after the last beat was taken in reset, once expected",
                                READOUTS + step, irq_rises - rises));
                if (irq_rises == rises + 1)
                    check(irq_rise_ns - tail_taken_ns < 10.0 * pclk_half_ns + 0.01,
                          $sformatf("irq: readout %0d: irq rose %0.3f ns after the last beat taken in reset, BANK_DONE is set within 4 pclk cycles of it",
                                    READOUTS + step, irq_rise_ns - tail_taken_ns));
            end else begin
                check(irq_rises == rises,
                      $sformatf("irq: readout %0d: irq rose with the last beat not taken", READOUTS + step));
            end

            if (tail_taken) begin
                taken++;
                if (lead_ns > taken_lead_high)
                    taken_lead_high = lead_ns;
                if (tail_taken_ns > edge_ns + 0.01)
                    off_edge++;
            end else begin
                missed++;
                if (lead_ns < missed_lead_low)
                    missed_lead_low = lead_ns;
            end
            if (tail_offered_ns - tail_fall_ns > offered_high)
                offered_high = tail_offered_ns - tail_fall_ns;
            $display("readout %0d: rst_n fell %0.3f clk_s cycles ahead of the edge at %0.3f ns after a pclk edge, tready from %0d beats ahead, %0d beats taken after it, last beat %s, IRQ_STATUS %h",
                     READOUTS + step, lead_ns / clk_s_ns, pclk_phase(edge_ns), beats_after, tail_beats,
                     tail_taken ? $sformatf("taken %0.3f ns after rst_n fell", tail_taken_ns - tail_fall_ns) : "not taken",
                     data);
        end

        // a core reset with no readout sets nothing
        wait_clear_done();
        apb_write(REG_IRQ_STATUS, 32'd3);
        rises = irq_rises;
        core_reset_pulse(16);
        repeat (8) @(posedge pclk);
        apb_read(REG_IRQ_STATUS, data);
        check(data == 32'd0 && irq_rises == rises, $sformatf("IRQ_STATUS reads %h after a core reset with no readout", data));
        wait_clear_done();
        apb_write(REG_IRQ_ENABLE, 32'd0);
        $display("reset_bank_done: %0d readouts ended before the core reset, %0d held back at the last beat", ended, held);
        $display("reset_bank_done: rst_n ahead of the last beat in %0d cases, taken in %0d (up to %0.2f clk_s cycles ahead, %0d after the edge planned), not taken in %0d (from %0.2f ahead), beats offered up to %0.2f clk_s cycles after rst_n fell",
                 LEAD_STEPS, taken, taken_lead_high / clk_s_ns, off_edge, missed, missed_lead_low / clk_s_ns,
                 offered_high / clk_s_ns);
        check(taken > 0 && missed > 0, "stimulus: the sweep of rst_n ahead of the last beat did not meet both outcomes");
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
        pclk_model = new();
        bank_counter = 0;
        current_bank = new(0);
        $display("marne_tb: test %s seed %0d clk_s period %0d ps", test_name, seed, period_ps);

        fork
            clk_s_process();
            pclk_process();
            digitizer_driver();
            readout_monitor();
            discard_monitor();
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
            "discard_irq":   begin watchdog_ns = 60000.0; test_discard_irq(); end
            "discard_clear": begin watchdog_ns = 50000.0; test_discard_clear(); end
            "discard_rate":  begin watchdog_ns = 60000.0; test_discard_rate(); end
            "discard_reset": begin watchdog_ns = 60000.0; test_discard_reset(); end
            "discard_scan":  begin watchdog_ns = 30000.0; test_discard_scan(); end
            "irq_set":       begin watchdog_ns = 60000.0; test_irq_set(); end
            "irq_set_reset": begin watchdog_ns = 30000.0; test_irq_set_reset(); end
            "irq_set_done":  begin watchdog_ns = 150000.0; test_irq_set_done(); end
            "flush_rearm":   begin watchdog_ns = 1000000.0; test_flush_rearm(); end
            "reset_bank_done": begin watchdog_ns = 2000000.0; test_reset_bank_done(); end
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
            axis_tvalid && !axis_tready
            |=> (axis_tvalid && $stable(axis_tdata) && $stable(axis_tlast)) || (axi_withdraw_ok && !axis_tvalid);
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
