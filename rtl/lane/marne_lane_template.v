// Template store, 16 gated words, and the sample-pair select for the lag units
//
// The template is written as 16 words of four samples, each word behind its own clock gate.
// During a correlation the pair of samples for the next step is selected and registered, so the
// lag units see it straight from a flop. Outside a correlation the pair register holds zero,
// which lets the lag accumulators keep their results without an enable.
module marne_lane_template (
    input  wire        clk_h,
    input  wire        rst_h_n,
    input  wire        scan_en,
    input  wire        ctl_tpl_we,
    input  wire [3:0]  ctl_tpl_addr,
    input  wire [31:0] ctl_tpl_data,
    input  wire [4:0]  pair_index,
    input  wire        pair_enable,
    output reg  [15:0] template_pair
);

    reg         write_request;
    reg  [3:0]  write_address;
    reg  [31:0] write_data;
    wire [511:0] template_samples;

    // write port registers
    always @(posedge clk_h) begin
        if (!rst_h_n)
            write_request <= 1'b0;
        else
            write_request <= ctl_tpl_we;
    end

    always @(posedge clk_h) begin
        write_address <= ctl_tpl_addr;
        write_data <= ctl_tpl_data;
    end

    // template words
    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : g_word
            localparam [3:0] ADDRESS = word;
            wire        word_clk;
            reg  [31:0] samples;

            marne_clock_gate u_gate (
                .clk         (clk_h),
                .enable      (write_request & (write_address == ADDRESS)),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                samples <= write_data;
            end

            assign template_samples[32*word +: 32] = samples;
        end
    endgenerate

    // pair select
    always @(posedge clk_h) begin
        if (pair_enable)
            template_pair <= template_samples[16*pair_index +: 16];
        else
            template_pair <= 16'd0;
    end

endmodule
