// Scan shift through all 36 chains of the top's stitched netlist, lanes included
module marne_scan_tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam realtime WATCHDOG_NS = 400000.0;

    // Ports, connected by name
    logic        clk_s = 1'b0;
    wire         pclk;
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic [31:0] dig0_data = 32'd0, dig1_data = 32'd0, dig2_data = 32'd0, dig3_data = 32'd0;
    logic [31:0] dig4_data = 32'd0, dig5_data = 32'd0, dig6_data = 32'd0, dig7_data = 32'd0;
    logic        dig0_valid = 1'b0, dig1_valid = 1'b0, dig2_valid = 1'b0, dig3_valid = 1'b0;
    logic        dig4_valid = 1'b0, dig5_valid = 1'b0, dig6_valid = 1'b0, dig7_valid = 1'b0;
    logic        dig0_trig = 1'b0, dig1_trig = 1'b0, dig2_trig = 1'b0, dig3_trig = 1'b0;
    logic        dig4_trig = 1'b0, dig5_trig = 1'b0, dig6_trig = 1'b0, dig7_trig = 1'b0;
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
    logic        scan_en = 1'b1;
    logic        scan_mode = 1'b1;
    wire  [35:0] scan_in;
    wire  [35:0] scan_out;

    // clk_s and pclk both run at 100 MHz in shift mode
    assign pclk = clk_s;

    always #5.0 clk_s = !clk_s;

    marne dut (.*);

    scan_shifter #(.CHAINS(36)) shifter (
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
