// Release 1.1's lane against release 1.2's lane from reset, with the sample lemma assumed
//
// Both lanes get the same inputs, with scan_en held at 0 and both resets low for the first two
// clk_h edges and high after. Every register that both releases have powers up alike, and the two
// sample registers power up apart. The sample register is read only through the lemma of
// sample_lemma.sv, which is proved on its own and assumed here (SAMPLES_ASSERTED asserts it
// instead). Registers that the samples feed are compared only from the edge after which their
// value can reach an output.
module lane_miter (
    input wire        clk_s,
    input wire        clk_h,
    input wire        rst_n,
    input wire [31:0] dig_data,
    input wire        dig_valid,
    input wire        dig_trig,
    input wire        ctl_arm,
    input wire        ctl_tpl_we,
    input wire [3:0]  ctl_tpl_addr,
    input wire [31:0] ctl_tpl_data,
    input wire        scan_mode,
    input wire [3:0]  scan_in
);

    localparam LAGS = `PROOF_LAGS;
    localparam SAMPLES = 64 + LAGS / 2;
    localparam FULL = (SAMPLES + 1) / 2;

    // clk_h edges, up to 4
    reg [2:0] edges = 3'd0;

    always @(posedge clk_h) begin
        if (edges != 3'd4)
            edges <= edges + 3'd1;
    end

    always @* begin
        assume (rst_n == (edges >= 3'd2));
    end

    // both lanes
    wire        rec_valid_a, rec_valid_b;
    wire [63:0] rec_data_a, rec_data_b;
    wire        rec_last_a, rec_last_b;
    wire        rec_bad_a, rec_bad_b;
    wire        est_valid_a, est_valid_b;
    wire [8:0]  est_offset_a, est_offset_b;
    wire [1:0]  est_flags_a, est_flags_b;
    wire [3:0]  scan_out_a, scan_out_b;

    marne_lane_release #(
        .LAGS (LAGS)
    ) u_release (
        .clk_s (clk_s), .clk_h (clk_h), .rst_s_n (rst_n), .rst_h_n (rst_n),
        .dig_data (dig_data), .dig_valid (dig_valid), .dig_trig (dig_trig),
        .ctl_arm (ctl_arm), .ctl_tpl_we (ctl_tpl_we), .ctl_tpl_addr (ctl_tpl_addr), .ctl_tpl_data (ctl_tpl_data),
        .rec_valid (rec_valid_a), .rec_data (rec_data_a), .rec_last (rec_last_a), .rec_bad (rec_bad_a),
        .est_valid (est_valid_a), .est_offset (est_offset_a), .est_flags (est_flags_a),
        .scan_en (1'b0), .scan_mode (scan_mode), .scan_in (scan_in), .scan_out (scan_out_a)
    );

    marne_lane #(
        .LAGS (LAGS)
    ) u_lane (
        .clk_s (clk_s), .clk_h (clk_h), .rst_s_n (rst_n), .rst_h_n (rst_n),
        .dig_data (dig_data), .dig_valid (dig_valid), .dig_trig (dig_trig),
        .ctl_arm (ctl_arm), .ctl_tpl_we (ctl_tpl_we), .ctl_tpl_addr (ctl_tpl_addr), .ctl_tpl_data (ctl_tpl_data),
        .rec_valid (rec_valid_b), .rec_data (rec_data_b), .rec_last (rec_last_b), .rec_bad (rec_bad_b),
        .est_valid (est_valid_b), .est_offset (est_offset_b), .est_flags (est_flags_b),
        .scan_en (1'b0), .scan_mode (scan_mode), .scan_in (scan_in), .scan_out (scan_out_b)
    );

    // the claim
    always @* begin
        if (edges >= 3'd2) begin
            assert (rec_valid_a == rec_valid_b);
            assert (rec_data_a == rec_data_b);
            assert (rec_last_a == rec_last_b);
            assert (rec_bad_a == rec_bad_b);
            assert (est_valid_a == est_valid_b);
            assert (est_offset_a == est_offset_b);
            assert (est_flags_a == est_flags_b);
            assert (scan_out_a == scan_out_b);
        end
    end

    // the sample lemma, with its own record of a load since reset
    reg loaded = 1'b0;

    always @(posedge clk_h) begin
        loaded <= rst_n & (loaded | u_lane.load);
    end

`ifdef SAMPLES_ASSERTED
    `define LEMMA assert
`else
    `define LEMMA assume
`endif

    always @* begin
        if (loaded) begin
            `LEMMA (u_release.u_correlator.samples == u_lane.u_correlator.samples);
            `LEMMA (u_lane.u_correlator.shifts_left <= FULL);
        end
    end

    genvar position;
    generate
        for (position = 0; position < SAMPLES; position = position + 1) begin : g_zero
            always @* begin
                if (loaded && position + 2 * (FULL - u_lane.u_correlator.shifts_left) >= SAMPLES)
                    `LEMMA (u_lane.u_correlator.samples[8*position +: 8] == 8'd0);
            end
        end
    endgenerate

    // Accumulators are equal from their first clear, and the peak search and fit follow a
    // fixed number of edges later. The divider's remainder is equal from its first start in
    // that time and its quotient five edges after.
    reg       cleared = 1'b0;
    reg [5:0] since_clear = 6'd0;
    reg       divided = 1'b0;
    reg [2:0] since_divide = 3'd0;

    always @(posedge clk_h) begin
        if (edges >= 3'd2 && u_lane.u_correlator.first_product)
            cleared <= 1'b1;
        if (cleared && since_clear != 6'd63)
            since_clear <= since_clear + 6'd1;
        if (u_lane.u_fit.stage[1] && cleared)
            divided <= 1'b1;
        if (divided && since_divide != 3'd7)
            since_divide <= since_divide + 3'd1;
    end

    wire fed = cleared;
    wire [5:0] fed_for = since_clear;

    // step sequence against the records above
    always @* begin
        if (edges >= 3'd1) begin
            assert (u_lane.u_correlator.active || u_lane.u_correlator.pair_index == 5'd0);
            if (!loaded) begin
                assert (!u_lane.u_correlator.active);
                if (edges >= 3'd2)
                    assert (u_lane.u_template.template_pair == 16'd0);
            end
        end
        if (edges >= 3'd1 && edges <= 3'd2)
            assert (!u_lane.load && !loaded);
        if (edges <= 3'd3)
            assert (!cleared);
        if (edges == 3'd0)
            assert (!loaded);
        assert (edges <= 3'd4);
        if (!cleared)
            assert (since_clear == 6'd0 && !divided);
        if (!divided)
            assert (since_divide == 3'd0);
        if (edges >= 3'd1 && edges <= 3'd3) begin
            assert (!u_lane.u_correlator.first_step || edges == 3'd3);
            assert (!u_lane.u_correlator.first_product);
        end
        if (edges >= 3'd1) begin
            if (!fed && u_lane.u_correlator.first_step)
                assert (u_lane.u_correlator.active && (u_lane.u_correlator.pair_index == 5'd1
                    || (u_lane.u_correlator.pair_index == 5'd2 && u_lane.u_correlator.first_product)));
            if (!fed && u_lane.u_correlator.first_product)
                assert (u_lane.u_correlator.active && u_lane.u_correlator.pair_index == 5'd2);
            if (u_lane.u_correlator.active && !fed)
                assert ((u_lane.u_correlator.pair_index == 5'd1 && u_lane.u_correlator.first_step)
                    || (u_lane.u_correlator.pair_index == 5'd2 && u_lane.u_correlator.first_product));
            if (u_lane.u_correlator.active && u_lane.u_correlator.pair_index >= 5'd3)
                assert (fed && fed_for >= {1'b0, u_lane.u_correlator.pair_index} - 6'd3);
            if (u_lane.u_correlator.active && u_lane.u_correlator.pair_index == 5'd0)
                assert (fed && fed_for >= 6'd29);
            if (u_lane.u_correlator.last_product)
                assert (fed && fed_for >= 6'd30);
            if (u_lane.u_correlator.done)
                assert (fed && fed_for >= 6'd31);
            if (u_lane.u_peak.split_valid)
                assert (fed && fed_for >= 6'd32);
            if (u_lane.u_peak.peak_valid)
                assert (fed && fed_for >= 6'd33);
            if (u_lane.u_fit.stage[0])
                assert (fed && fed_for >= 6'd34);
            if (u_lane.u_fit.stage[7:1] != 7'd0)
                assert (fed && fed_for >= 6'd35);
            if (divided)
                assert (fed && fed_for >= 6'd35);
            if (u_lane.u_fit.stage[7:2] != 6'd0)
                assert (divided);
            if (u_lane.u_fit.stage[7])
                assert (since_divide >= 3'd5);
            if (u_lane.u_fit.stage[6])
                assert (since_divide >= 3'd4);
            if (u_lane.u_fit.stage[5])
                assert (since_divide >= 3'd3);
            if (u_lane.u_fit.stage[4])
                assert (since_divide >= 3'd2);
            if (u_lane.u_fit.stage[3])
                assert (since_divide >= 3'd1);
        end
    end

    // register pairs
`define SAME(path) \
    always @* begin \
        if (edges == 3'd0) assume (u_release.path == u_lane.path); \
        else assert (u_release.path == u_lane.path); \
    end
`define SAME_FROM(condition, path) \
    always @* begin \
        if (edges == 3'd0) assume (u_release.path == u_lane.path); \
        else if (condition) assert (u_release.path == u_lane.path); \
    end
`define LATCH(path) \
    always @* begin \
        if (edges == 3'd0) assume (u_release.path.u_icg.enable_latched == u_lane.path.g_small.u_icg.enable_latched); \
        else assert (u_release.path.u_icg.enable_latched == u_lane.path.g_small.u_icg.enable_latched); \
    end

    // input and window
    `SAME(u_input.armed_s)
    `SAME(u_input.beat0_data)
    `SAME(u_input.beat0_valid)
    `SAME(u_input.beat1_data)
    `SAME(u_input.beat1_start)
    `SAME(u_input.beat1_valid)
    `SAME(u_input.beat2_data)
    `SAME(u_input.beat2_start)
    `SAME(u_input.beat2_valid)
    `SAME(u_input.beat_count)
    `SAME(u_input.recording)
    `SAME(u_input.trigger)
    `SAME(u_input.window_full)
    `SAME(u_input.window_invalid)

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
            `SAME(u_window.g_slot[slot].beat)
            `LATCH(u_window.g_slot[slot].u_gate)
            `SAME(u_template.g_word[slot].samples)
            `LATCH(u_template.g_word[slot].u_gate)
        end
    endgenerate

    // record stream
    `SAME(u_gearbox.bad_seen)
    `SAME(u_gearbox.late_pairing)
    `SAME(u_gearbox.middle_data)
    `SAME(u_gearbox.middle_start)
    `SAME(u_gearbox.middle_valid)
    `SAME(u_gearbox.newest_data)
    `SAME(u_gearbox.newest_valid)
    `SAME(u_gearbox.oldest_data)
    `SAME(u_gearbox.oldest_start)
    `SAME(u_gearbox.oldest_valid)
    `SAME(u_gearbox.rec_bad)
    `SAME(u_gearbox.rec_data)
    `SAME(u_gearbox.rec_last)
    `SAME(u_gearbox.rec_valid)
    `SAME(u_gearbox.recording)
    `SAME(u_gearbox.word_count)

    // control, template and step sequence
    `SAME(u_control.armed)
    `SAME(u_control.full_before)
    `SAME(u_control.full_seen)
    `SAME(u_control.load_invalid)
    `SAME(u_control.pending)
    `SAME(u_template.template_pair)
    `SAME(u_template.write_address)
    `SAME(u_template.write_data)
    `SAME(u_template.write_request)
    `SAME(u_correlator.active)
    `SAME(u_correlator.done)
    `SAME(u_correlator.first_product)
    `SAME(u_correlator.first_step)
    `SAME(u_correlator.last_product)
    `SAME(u_correlator.pair_index)

    // lag units
    genvar lag;
    generate
        for (lag = 0; lag < LAGS; lag = lag + 1) begin : g_lag
            `SAME_FROM(edges >= 3'd3, u_correlator.g_lag[lag].u_lag.product_low)
            `SAME_FROM(edges >= 3'd3, u_correlator.g_lag[lag].u_lag.product_high)
            `SAME_FROM(fed, u_correlator.g_lag[lag].u_lag.correlation)
        end
    endgenerate

    // peak search and fit
    `SAME_FROM(fed && fed_for >= 6'd1, u_peak.split_value)
    `SAME_FROM(fed && fed_for >= 6'd1, u_peak.split_index)
    `SAME(u_peak.split_valid)
    `SAME_FROM(fed && fed_for >= 6'd2, u_peak.peak_value)
    `SAME_FROM(fed && fed_for >= 6'd2, u_peak.peak_index)
    `SAME(u_peak.peak_valid)
    `SAME_FROM(fed && fed_for >= 6'd3, u_fit.left_held)
    `SAME_FROM(fed && fed_for >= 6'd3, u_fit.right_held)
    `SAME_FROM(fed && fed_for >= 6'd3, u_fit.center_held)
    `SAME_FROM(fed && fed_for >= 6'd3, u_fit.index_held)
    `SAME_FROM(fed && fed_for >= 6'd3, u_fit.end_held)
    `SAME_FROM(fed && fed_for >= 6'd4, u_fit.difference)
    `SAME_FROM(fed && fed_for >= 6'd4, u_fit.neighbour_sum)
    `SAME_FROM(fed && fed_for >= 6'd4, u_fit.center)
    `SAME_FROM(fed && fed_for >= 6'd4, u_fit.fit_index)
    `SAME_FROM(fed && fed_for >= 6'd4, u_fit.fit_end)
    `SAME_FROM(fed && fed_for >= 6'd5, u_fit.divisor)
    `SAME_FROM(fed && fed_for >= 6'd5, u_fit.flat)
    `SAME_FROM(fed && fed_for >= 6'd5, u_fit.negative)
    `SAME_FROM(fed && fed_for >= 6'd5, u_fit.lag_index)
    `SAME_FROM(fed && fed_for >= 6'd5, u_fit.end_lag)
    `SAME_FROM(divided, u_fit.remainder)
    `SAME_FROM(divided && since_divide >= 3'd5, u_fit.quotient)

    // each edge after the start shifts in one more equal quotient bit
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_quotient
            always @* begin
                if (edges != 3'd0 && divided && since_divide > bit_index)
                    assert (u_release.u_fit.quotient[bit_index] == u_lane.u_fit.quotient[bit_index]);
            end
        end
    endgenerate
    `SAME(u_fit.stage)
    `SAME(u_fit.est_valid)
    `SAME(u_fit.est_flags)
    `SAME(u_fit.est_offset)

endmodule
