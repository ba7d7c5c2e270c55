// Scan shift through the chains of the lane's stitched netlist
module marne_lane_scan_tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam realtime WATCHDOG_NS = 200000.0;

    // Ports, connected by name
    logic        clk_s = 1'b0;
    wire         clk_h;
    logic        rst_s_n = 1'b0;
    logic        rst_h_n = 1'b0;
    logic [31:0] dig_data = 32'd0;
    logic        dig_valid = 1'b0;
    logic        dig_trig = 1'b0;
    logic        ctl_arm = 1'b0;
    logic        ctl_tpl_we = 1'b0;
    logic [3:0]  ctl_tpl_addr = 4'd0;
    logic [31:0] ctl_tpl_data = 32'd0;
    wire         rec_valid;
    wire  [63:0] rec_data;
    wire         rec_last;
    wire         rec_bad;
    wire         est_valid;
    wire  [8:0]  est_offset;
    wire  [1:0]  est_flags;
    logic        scan_en = 1'b1;
    logic        scan_mode = 1'b1;
    wire  [3:0]  scan_in;
    wire  [3:0]  scan_out;

    // In shift mode the top passes clk_s on both lane clocks, at 100 MHz
    assign clk_h = clk_s;

    always #5.0 clk_s = !clk_s;

    marne_lane dut (.*);

    scan_shifter #(.CHAINS(4)) shifter (
        .clk      (clk_s),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    initial begin
        #(WATCHDOG_NS);
        $display("SCAN: watchdog at %0.0f ns", WATCHDOG_NS);
        $display("SCAN SHIFT FAIL");
        $finish;
    end

endmodule
