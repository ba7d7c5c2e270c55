// Release 1.2's correlator against another correlator, on the same inputs, after a reset
//
// The lag units are cut out (lag_unit_cut.v), so each compares its clear and, while the
// template pair is not zero, its two samples. The rest of the lane works alike in both releases
// (release 1.2 only passes scan_en on to the sample gate), and a lag unit's products are zero
// whatever its samples hold while the pair is zero, so equal cut outputs give equal lane ports
// once the first clear has passed, which comes before the first done. The template store is replaced by a pair register that takes any
// value after a step of the sequence and zero otherwise, as the store's own pair register does.
// Registers start from any value, and clk_h may rise at any step.
module proof_correlator (
    input wire         clk_h,
    input wire         rst_h_n,
    input wire         load,
    input wire [511:0] window,
    input wire [15:0]  any_pair
);

    localparam LAGS = `PROOF_LAGS;

    // reset at the first two clk_h edges
    reg [1:0] edges = 2'd0;

    always @(posedge clk_h) begin
        if (edges != 2'd3)
            edges <= edges + 2'd1;
    end

    wire checked = edges >= 2'd2;

    always @* begin
        if (!checked)
            assume (!rst_h_n);
    end

    // template pair
    wire [4:0]         pair_index_a;
    wire               pair_enable_a;
    wire [22*LAGS-1:0] correlation_a;
    wire               done_a;
    wire [4:0]         pair_index_b;
    wire               pair_enable_b;
    wire [22*LAGS-1:0] correlation_b;
    wire               done_b;
    reg  [15:0]        template_pair;

    always @(posedge clk_h) begin
        template_pair <= pair_enable_a ? any_pair : 16'd0;
    end

    // the other correlator
    `OTHER #(
        .LAGS (LAGS)
    ) u_other (
        .clk_h         (clk_h),
        .rst_h_n       (rst_h_n),
        .load          (load),
        .window        (window),
        .template_pair (template_pair),
        .pair_index    (pair_index_a),
        .pair_enable   (pair_enable_a),
        .correlation   (correlation_a),
        .done          (done_a)
    );

    // release 1.2
    marne_lane_correlator #(
        .LAGS (LAGS)
    ) u_gated (
        .clk_h         (clk_h),
        .rst_h_n       (rst_h_n),
        .scan_en       (1'b0),
        .load          (load),
        .window        (window),
        .template_pair (template_pair),
        .pair_index    (pair_index_b),
        .pair_enable   (pair_enable_b),
        .correlation   (correlation_b),
        .done          (done_b)
    );

    // compared outputs
    always @* begin
        if (checked) begin
            assert (pair_index_a == pair_index_b);
            assert (pair_enable_a == pair_enable_b);
            assert (done_a == done_b);
            assert (correlation_a == correlation_b);
        end
    end

    // Invariants that make the comparison inductive. While a correlation steps, the samples
    // agree and the gated register has a shift left for every step still to come.
    wire [6:0] shifts_and_steps = {1'b0, u_gated.shifts_left} + {2'b00, u_gated.pair_index};

    always @* begin
        if (checked) begin
            assert (u_other.active == u_gated.active);
            assert (u_other.first_step == u_gated.first_step);
            assert (u_other.first_product == u_gated.first_product);
            assert (u_other.last_product == u_gated.last_product);
            assert (u_gated.active || u_gated.pair_index == 5'd0);
            if (u_gated.active && u_gated.pair_index != 5'd0) begin
                assert (shifts_and_steps >= 7'd32);
                assert (u_other.samples == u_gated.samples);
            end
            if (template_pair != 16'd0)
                assert (u_other.samples == u_gated.samples);
        end
    end

    // A changed copy of release 1.2 has a sample count of its own, which must last the steps too.
`ifdef OTHER_COUNTS
    wire [6:0] other_shifts_and_steps = {1'b0, u_other.shifts_left} + {2'b00, u_other.pair_index};

    always @* begin
        if (checked && u_gated.active && u_gated.pair_index != 5'd0)
            assert (other_shifts_and_steps >= 7'd32);
    end
`endif

    // state after the first reset edge
    always @* begin
        if (edges == 2'd1) begin
            assert (!u_other.active && !u_gated.active);
            assert (u_other.pair_index == 5'd0 && u_gated.pair_index == 5'd0);
            assert (u_gated.shifts_left == 6'd0);
        end
    end

endmodule
