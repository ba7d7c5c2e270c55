// Latency from the trigger sample at a lane input to the phase at the accumulate sequencer
module marne_latency_tb;
    timeunit 1ns;
    timeprecision 1ps;

    localparam real PERIOD_S_NS = 0.833;
    localparam real PERIOD_H_NS = 2.0 * PERIOD_S_NS;
    localparam int  RESET_CLK_S = 16;
    localparam int  RESET_PCLK = 4;
    localparam int  ACQUISITIONS = 4;
    localparam realtime WATCHDOG_NS = 200000.0;

    localparam bit [11:0] REG_CTRL = 12'h000;
    localparam bit [11:0] REG_ACQ_COUNT = 12'h004;
    localparam bit [11:0] REG_STATUS = 12'h008;
    localparam bit [11:0] REG_TEMPLATE = 12'h400;

    // Ports, connected by name
    logic        clk_s = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;
    logic [31:0] dig0_data = 32'd0, dig1_data = 32'd0, dig2_data = 32'd0, dig3_data = 32'd0;
    logic [31:0] dig4_data = 32'd0, dig5_data = 32'd0, dig6_data = 32'd0, dig7_data = 32'd0;
    logic        dig0_valid = 1'b1, dig1_valid = 1'b1, dig2_valid = 1'b1, dig3_valid = 1'b1;
    logic        dig4_valid = 1'b1, dig5_valid = 1'b1, dig6_valid = 1'b1, dig7_valid = 1'b1;
    logic        dig0_trig = 1'b0, dig1_trig = 1'b0, dig2_trig = 1'b0, dig3_trig = 1'b0;
    logic        dig4_trig = 1'b0, dig5_trig = 1'b0, dig6_trig = 1'b0, dig7_trig = 1'b0;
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

    marne dut (.*);

    // Clocks
    always begin
        #0.417 clk_s = 1'b1;
        #0.416 clk_s = 1'b0;
    end

    always begin
        #5.0 pclk = 1'b1;
        #5.0 pclk = 1'b0;
    end

    // Digitizer: one impulse per band at window sample 32, the template's own peak
    task automatic drive_beat(input bit trig, input bit [31:0] data);
        {dig0_trig, dig1_trig, dig2_trig, dig3_trig, dig4_trig, dig5_trig, dig6_trig, dig7_trig} = {8{trig}};
        {dig0_data, dig1_data, dig2_data, dig3_data} = {4{data}};
        {dig4_data, dig5_data, dig6_data, dig7_data} = {4{data}};
    endtask

    task automatic send_trigger();
        @(posedge clk_s);
        #0.1;
        drive_beat(1'b1, 32'd0);
        for (int beat = 1; beat < 16; beat++) begin
            @(posedge clk_s);
            #0.1;
            drive_beat(1'b0, beat == 8 ? 32'h0000_0064 : 32'd0);
        end
        @(posedge clk_s);
        #0.1;
        drive_beat(1'b0, 32'd0);
    endtask

    // APB master
    int apb_errors = 0;

    task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] rdata);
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
        rdata = prdata;
        if (pready !== 1'b1 || pslverr !== 1'b0) begin
            apb_errors++;
            $display("LATENCY: APB %s 0x%03h failed", write ? "write" : "read", address);
        end
        #1.0;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
    endtask

    // Measurement points
    // The trigger is sampled when the input register of lane 0 takes it. The phase arrives at
    // the clk_q edge at which the sequencer takes the done toggle and loads acc_phase.
    realtime trigger_ns [$];
    realtime arrival_ns [$];
    int      rejected = 0;

    always @(posedge dut.u_lane0.u_input.trigger) begin
        trigger_ns.push_back($realtime);
    end

    always @(dut.u_sequencer.done_seen) begin
        if (dut.rst_q_n === 1'b1) begin
            if (dut.u_sequencer.done_accept === 1'b1) begin
                arrival_ns.push_back($realtime);
            end else begin
                rejected++;
            end
        end
    end

    // Run
    int worst;

    initial begin
        bit [31:0] rdata;
        int        cycles;
        real       latency;

        fork
            begin
                @(posedge clk_s);
                #0.1;
                rst_n = 1'b0;
                repeat (RESET_CLK_S) @(posedge clk_s);
                #0.1;
                rst_n = 1'b1;
            end
            begin
                @(posedge pclk);
                #1.0;
                presetn = 1'b0;
                repeat (RESET_PCLK) @(posedge pclk);
                #1.0;
                presetn = 1'b1;
            end
        join
        repeat (8) @(posedge pclk);

        // Template of every lane: T[32] = 64, all other samples 0
        for (int lane = 0; lane < 8; lane++) begin
            for (int word = 0; word < 16; word++) begin
                apb_access(1'b1, REG_TEMPLATE + 12'(lane * 'h40 + word * 4), word == 8 ? 32'h0000_0040 : 32'd0, rdata);
            end
        end
        apb_access(1'b1, REG_ACQ_COUNT, 32'd16, rdata);
        do begin
            apb_access(1'b0, REG_STATUS, 32'd0, rdata);
        end while (rdata[2] && apb_errors == 0);
        apb_access(1'b1, REG_CTRL, 32'd1, rdata);

        // One acquisition at each clk_s phase against clk_q, the worst counts
        for (int phase = 0; phase < ACQUISITIONS; phase++) begin
            wait (dut.ctl_arm === 8'hFF);
            @(posedge dut.clk_q);
            repeat (phase) @(posedge clk_s);
            send_trigger();
            cycles = 0;
            while (arrival_ns.size() + rejected <= phase && cycles < 400) begin
                @(posedge dut.clk_h);
                cycles++;
            end
        end

        if (trigger_ns.size() != ACQUISITIONS || arrival_ns.size() != ACQUISITIONS || rejected != 0
            || apb_errors != 0) begin
            $display("LATENCY: %0d triggers, %0d phases arrived, %0d rejected, %0d APB errors",
                     trigger_ns.size(), arrival_ns.size(), rejected, apb_errors);
            $display("LATENCY FAIL");
            $finish;
        end

        worst = 0;
        for (int index = 0; index < ACQUISITIONS; index++) begin
            latency = (arrival_ns[index] - trigger_ns[index]) / PERIOD_H_NS;
            $display("LATENCY: trigger at %0.3f ns, phase at the sequencer at %0.3f ns, %0.1f clk_h cycles",
                     trigger_ns[index], arrival_ns[index], latency);
            if ($ceil(latency - 0.01) > worst) begin
                worst = int'($ceil(latency - 0.01));
            end
        end
        $display("FIGURE latency_clk_h %0d", worst);
        $display("LATENCY MEASURED");
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("LATENCY: watchdog at %0.0f ns", WATCHDOG_NS);
        $display("LATENCY FAIL");
        $finish;
    end

endmodule
