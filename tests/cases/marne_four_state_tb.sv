// Control outputs of the top after minimum-length resets from an unknown start
module marne_four_state_tb;
    timeunit 1ns;
    timeprecision 1ps;

    // Reset lengths, and the cycles after each release by which the block has left reset, as
    // Marne-ETS interface gives them (Resets, Minimum lengths and First access after a reset)
    localparam int RESET_CLK_S = 16;
    localparam int RESET_PCLK = 4;
    localparam int CORE_EXIT_CLK_S = 15;
    localparam int APB_EXIT_PCLK = 3;
    localparam realtime CHECK_NS = 5000.0;
    localparam realtime WATCHDOG_NS = 20000.0;

    localparam bit [11:0] REG_CTRL = 12'h000;
    localparam bit [11:0] REG_STATUS = 12'h008;
    localparam bit [11:0] REG_IRQ_ENABLE = 12'h024;
    localparam bit [11:0] REG_ID = 12'h028;

    logic        clk_s = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic [31:0] dig_data = 32'd0;
    logic        dig_valid = 1'b0;
    logic        dig_trig = 1'b0;
    wire         axis_aclk;
    wire  [63:0] axis_tdata;
    wire         axis_tvalid;
    wire         axis_tlast;
    logic        axis_tready = 1'b1;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = 12'd0;
    logic [31:0] pwdata = 32'd0;
    logic [3:0]  pstrb = 4'hF;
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
        .dig0_data   (dig_data),
        .dig0_valid  (dig_valid),
        .dig0_trig   (dig_trig),
        .dig1_data   (dig_data),
        .dig1_valid  (dig_valid),
        .dig1_trig   (dig_trig),
        .dig2_data   (dig_data),
        .dig2_valid  (dig_valid),
        .dig2_trig   (dig_trig),
        .dig3_data   (dig_data),
        .dig3_valid  (dig_valid),
        .dig3_trig   (dig_trig),
        .dig4_data   (dig_data),
        .dig4_valid  (dig_valid),
        .dig4_trig   (dig_trig),
        .dig5_data   (dig_data),
        .dig5_valid  (dig_valid),
        .dig5_trig   (dig_trig),
        .dig6_data   (dig_data),
        .dig6_valid  (dig_valid),
        .dig6_trig   (dig_trig),
        .dig7_data   (dig_data),
        .dig7_valid  (dig_valid),
        .dig7_trig   (dig_trig),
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

    // Clocks
    always begin
        #0.417 clk_s = 1'b1;
        #0.416 clk_s = 1'b0;
    end

    always begin
        #5.0 pclk = 1'b1;
        #5.0 pclk = 1'b0;
    end

    // Checking windows
    bit      core_checked = 1'b0;
    bit      apb_checked = 1'b0;
    realtime core_exit_ns;
    realtime apb_exit_ns;
    int      unknown_count = 0;
    int      samples = 0;
    int      data_unknown = 0;

    // Time from which each control output stays known, to show the unknown start
    realtime known_from [string];

    always @(axis_aclk, axis_tvalid, axis_tlast, pready, pslverr, irq) begin
        note_known("axis_aclk", axis_aclk);
        note_known("axis_tvalid", axis_tvalid);
        note_known("axis_tlast", axis_tlast);
        note_known("pready", pready);
        note_known("pslverr", pslverr);
        note_known("irq", irq);
    end

    function automatic void note_known(string name, logic value);
        if ($isunknown(value)) begin
            known_from[name] = -1.0;
        end else if (!known_from.exists(name) || known_from[name] < 0.0) begin
            known_from[name] = $realtime;
        end
    endfunction

    task automatic report_unknown(string name, logic value);
        if ($isunknown(value)) begin
            unknown_count++;
            if (unknown_count <= 20) begin
                $display("X-CHECK: %s is %b at %0.3f ns", name, value, $realtime);
            end
        end
    endtask

    always @(negedge clk_s) begin
        if (core_checked) begin
            samples++;
            report_unknown("axis_aclk", axis_aclk);
            report_unknown("axis_tvalid", axis_tvalid);
            report_unknown("axis_tlast", axis_tlast);
            if ($isunknown(axis_tdata)) begin
                data_unknown++;
            end
        end
    end

    always @(negedge pclk) begin
        if (apb_checked) begin
            samples++;
            report_unknown("pready", pready);
            report_unknown("pslverr", pslverr);
            report_unknown("irq", irq);
            if ($isunknown(prdata)) begin
                data_unknown++;
            end
        end
    end

    // APB master
    task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data);
        int cycles;
        @(posedge pclk);
        #1.0;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(posedge pclk);
        #1.0;
        penable = 1'b1;
        cycles = 0;
        do begin
            @(posedge pclk);
            cycles++;
        end while (pready !== 1'b1 && cycles < 64);
        #1.0;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
    endtask

    // Stimulus
    initial begin
        fork
            begin
                repeat (8) @(posedge clk_s);
                #0.1;
                rst_n = 1'b0;
                repeat (RESET_CLK_S) @(posedge clk_s);
                #0.1;
                rst_n = 1'b1;
                repeat (CORE_EXIT_CLK_S) @(posedge clk_s);
                core_exit_ns = $realtime;
                core_checked = 1'b1;
            end
            begin
                @(posedge pclk);
                #1.0;
                presetn = 1'b0;
                repeat (RESET_PCLK) @(posedge pclk);
                #1.0;
                presetn = 1'b1;
                repeat (APB_EXIT_PCLK) @(posedge pclk);
                apb_exit_ns = $realtime;
                apb_checked = 1'b1;
            end
        join

        // Some traffic through the checking window
        apb_access(1'b0, REG_ID, 32'd0);
        apb_access(1'b0, REG_STATUS, 32'd0);
        apb_access(1'b1, REG_IRQ_ENABLE, 32'd1);
        apb_access(1'b1, REG_CTRL, 32'd1);
        apb_access(1'b0, REG_STATUS, 32'd0);

        #(CHECK_NS);
        foreach (known_from[name]) begin
            if (known_from[name] < 0.0) begin
                $display("X-CHECK: %s unknown at the end", name);
            end else begin
                $display("X-CHECK: %s known from %0.3f ns", name, known_from[name]);
            end
        end
        $display("FIGURE x_check_samples %0d", samples);
        $display("FIGURE x_check_unknown_controls %0d", unknown_count);
        $display("X-CHECK: core outputs checked from %0.3f ns, APB outputs from %0.3f ns, for %0.0f ns",
                 core_exit_ns, apb_exit_ns, CHECK_NS);
        if (data_unknown > 0) begin
            $display("X-CHECK: note: data outputs (axis_tdata, prdata) unknown in %0d samples", data_unknown);
        end
        if (unknown_count == 0 && samples > 0) begin
            $display("FOUR STATE PASS");
        end else begin
            $display("FOUR STATE FAIL");
        end
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("X-CHECK: watchdog at %0.0f ns", WATCHDOG_NS);
        $display("FOUR STATE FAIL");
        $finish;
    end

endmodule
