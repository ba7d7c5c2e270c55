diff -ruN a/tb/marne_tb.sv b/tb/marne_tb.sv
--- a/tb/marne_tb.sv
+++ b/tb/marne_tb.sv
@@ -1431,7 +1431,7 @@
         longint beat;
         trigger_cfg_t cfg;
         bit [31:0] data;
-        bit [11:0] unmapped [0:9] = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h100,
+        bit [11:0] unmapped [0:9] = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h100,
                                       12'h3FC, 12'h600, 12'h7FC, 12'hFFC};
         power_up(1'b0);
         write_templates();
@@ -2617,6 +2617,304 @@
         report_latency();
     endtask
 
+    // IRQ_SET
+    // Every write also goes to the model of the pclk registers, and irq must hold through the
+    // edge that ends the setup phase and show the model's value one cycle later.
+    task automatic model_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, string what);
+        pclk_model.edge_update(2'b00, 1'b1, address, data, strobe);
+        irq_after_strobe_write(address, data, strobe, pclk_model.irq(), what);
+    endtask
+
+    task automatic model_expect(bit [11:0] address, string what);
+        bit [31:0] data;
+        apb_read(address, data);
+        check(apb_last_cycles == 2, $sformatf("apb: read of %h took %0d cycles", address, apb_last_cycles));
+        check(data == pclk_model.read(address),
+              $sformatf("apb: register %h reads %h after %s, the model %h", address, data, what, pclk_model.read(address)));
+    endtask
+
+    task automatic model_check(string what);
+        model_expect(REG_IRQ_STATUS, what);
+        model_expect(REG_IRQ_ENABLE, what);
+        model_expect(REG_IRQ_SET, what);
+        check(irq === pclk_model.irq(), $sformatf("irq: %b after %s, the model %b", irq, what, pclk_model.irq()));
+    endtask
+
+    task automatic test_irq_set();
+        localparam longint SPACING = 432;
+        bit [31:0] data;
+        bit [31:0] values [0:2] = '{32'd1, 32'd2, 32'd3};
+        bit [3:0] strobes [0:4] = '{4'hF, 4'b0001, 4'b1110, 4'b0000, 4'b0010};
+        bit [11:0] targets [0:2] = '{REG_IRQ_SET, REG_IRQ_STATUS, REG_IRQ_ENABLE};
+        bit [11:0] address;
+        bit [3:0] strobe;
+        string what;
+        longint beat;
+        int offset;
+        int reference;
+        int predicted;
+        int rises;
+        int write_edge;
+        int same_edge;
+
+        power_up(1'b0);
+        pclk_model.reset();
+        discard_watch = 1'b0;
+
+        // REVISION, and IRQ_SET reads 0
+        apb_expect(REG_REVISION, 32'h0000_0001);
+        model_check("power-up");
+        apb_read(REG_IRQ_SET | 12'h002, data);
+        check(data == 32'd0, $sformatf("apb: IRQ_SET reads %h", data));
+
+        // each bit and both, with and without pstrb[0], interrupt masked
+        foreach (values[v]) begin
+            foreach (strobes[n]) begin
+                what = $sformatf("IRQ_SET %h strobe %b", values[v], strobes[n]);
+                model_write(REG_IRQ_SET, {30'(rng_test.next()), values[v][1:0]}, strobes[n], what);
+                model_check(what);
+                model_write(REG_IRQ_STATUS, 32'd3, 4'hF, "the clear of both bits");
+            end
+        end
+
+        // a set keeps the other bit, and a write of 0 clears none
+        model_write(REG_IRQ_SET, 32'd1, 4'hF, "IRQ_SET of BANK_DONE");
+        model_write(REG_IRQ_SET, 32'd2, 4'hF, "IRQ_SET of DISCARD");
+        model_write(REG_IRQ_SET, 32'hFFFF_FFFC, 4'hF, "IRQ_SET of neither bit");
+        model_check("two sets and a write of 0");
+        check(pclk_model.status == 2'b11, "stimulus: the sets did not reach both bits");
+        apb_read(REG_IRQ_SET, data);
+        check(data == 32'd0, $sformatf("apb: IRQ_SET reads %h with both bits set", data));
+
+        // W1C after a set
+        model_write(REG_IRQ_STATUS, 32'd1, 4'hF, "the clear of BANK_DONE");
+        model_check("the clear of BANK_DONE");
+        model_write(REG_IRQ_STATUS, 32'd2, 4'b1110, "a clear without pstrb[0]");
+        model_check("a clear without pstrb[0]");
+        model_write(REG_IRQ_STATUS, 32'd2, 4'hF, "the clear of DISCARD");
+        model_check("the clear of DISCARD");
+
+        // IRQ_ENABLE set: irq rises one cycle after the set and falls one cycle after the clear
+        for (int enable = 1; enable <= 3; enable++) begin
+            foreach (values[v]) begin
+                what = $sformatf("IRQ_SET %h with IRQ_ENABLE %0d", values[v], enable);
+                model_write(REG_IRQ_ENABLE, 32'(enable), 4'hF, "IRQ_ENABLE");
+                model_write(REG_IRQ_SET, values[v], 4'hF, what);
+                model_check(what);
+                model_write(REG_IRQ_STATUS, 32'd1, 4'hF, "the clear of BANK_DONE");
+                model_write(REG_IRQ_STATUS, 32'd2, 4'hF, "the clear of DISCARD");
+            end
+        end
+
+        // IRQ_ENABLE cleared: irq stays low until the enable
+        model_write(REG_IRQ_ENABLE, 32'd0, 4'hF, "IRQ_ENABLE of 0");
+        model_write(REG_IRQ_SET, 32'd3, 4'hF, "IRQ_SET of both bits, masked");
+        rises = irq_rises;
+        repeat (20) @(negedge pclk);
+        check(irq_rises == rises && irq === 1'b0, "irq: rose after IRQ_SET with IRQ_ENABLE cleared");
+        model_check("IRQ_SET of both bits, masked");
+        model_write(REG_IRQ_ENABLE, 32'd3, 4'hF, "IRQ_ENABLE after a masked set");
+        model_write(REG_IRQ_STATUS, 32'd3, 4'hF, "the clear of both bits");
+        model_write(REG_IRQ_ENABLE, 32'd0, 4'hF, "IRQ_ENABLE of 0");
+
+        // random writes against the model
+        for (int n = 0; n < 200; n++) begin
+            address = targets[rng_test.range(0, 2)];
+            strobe = 4'(rng_test.next());
+            if (rng_test.chance(50))
+                strobe[0] = 1'b1;
+            data = rng_test.next();
+            model_write(address, data, strobe, $sformatf("random write %0d", n));
+            if (rng_test.chance(25))
+                model_check($sformatf("random write %0d", n));
+        end
+        model_write(REG_IRQ_STATUS, 32'd3, 4'hF, "the clear of both bits");
+        model_write(REG_IRQ_ENABLE, 32'd0, 4'hF, "IRQ_ENABLE of 0");
+        model_check("the random writes");
+
+        // IRQ_SET around the edge at which a discard sets DISCARD: every bit set ends set, and
+        // irq rises once
+        write_templates();
+        start_bank(1000);
+        model_write(REG_IRQ_ENABLE, IRQ_DISCARD, 4'hF, "IRQ_ENABLE of DISCARD");
+        wait_armed();
+        beat = next_trigger_beat(0);
+        calibrate_setting(beat, offset);
+        same_edge = 0;
+        for (int v = 0; v < 2; v++) begin
+            for (int k = -2; k <= 2; k++) begin
+                beat = beat_after(beat, SPACING, SPACING);
+                rises = irq_rises;
+                trigger_at(beat, discard_trigger(0));
+                reference = pclk_edges;
+                predicted = reference + offset;
+                write_at_edge(predicted + k, REG_IRQ_SET, values[v]);
+                write_edge = apb_setup_edge;
+                wait (pclk_edges >= predicted + 10);
+                check(irq_rises == rises + 1, $sformatf("irq: %0d rises for a discard and IRQ_SET %h %0d cycles from it",
+                                                        irq_rises - rises, values[v], k));
+                if (v == 0 && irq_rise_edge - 1 == write_edge)
+                    same_edge++;
+                apb_read(REG_IRQ_STATUS, data);
+                check(data == (IRQ_DISCARD | values[v]),
+                      $sformatf("apb: IRQ_STATUS reads %h after a discard and IRQ_SET %h %0d cycles from it", data, values[v], k));
+                apb_write(REG_IRQ_STATUS, 32'd3);
+            end
+        end
+        check(same_edge > 0, "stimulus: no IRQ_SET of BANK_DONE fell on the edge that set DISCARD");
+        model_write(REG_IRQ_ENABLE, 32'd0, 4'hF, "IRQ_ENABLE of 0");
+        model_check("the discards");
+    endtask
+
+    // IRQ_SET of DISCARD around the edge at which a readout sets BANK_DONE, one readout of an
+    // empty bank for each edge, after one that finds the edge from the last beats
+    task automatic test_irq_set_done();
+        int reference;
+        int predicted;
+        int offset;
+        int rises;
+        int write_edge;
+        int same_edge;
+        int readouts;
+        bit [31:0] data;
+
+        power_up(1'b0);
+        pclk_model.reset();
+        discard_watch = 1'b0;
+        start_bank(1000);
+        model_write(REG_IRQ_ENABLE, 32'd1, 4'hF, "IRQ_ENABLE of BANK_DONE");
+        offset = 0;
+        same_edge = 0;
+        for (int k = -3; k <= 2; k++) begin
+            rises = irq_rises;
+            readouts = readouts_done;
+            flush_bank();
+            wait (readout_active && readout_beat >= READOUT_BEATS - 8);
+            reference = pclk_edges;
+            predicted = reference + offset;
+            write_edge = -1;
+            if (k > -3) begin
+                write_at_edge(predicted + k, REG_IRQ_SET, IRQ_DISCARD);
+                write_edge = apb_setup_edge;
+            end
+            wait (readouts_done != readouts);
+            repeat (8) @(negedge pclk);
+            check(irq_rises == rises + 1, $sformatf("irq: %0d rises for a readout and IRQ_SET of DISCARD %0d cycles from its end",
+                                                    irq_rises - rises, k));
+            if (k == -3) begin
+                offset = irq_rise_edge - 1 - reference;
+                $display("BANK_DONE set %0d pclk edges after beat %0d of the readout", offset, READOUT_BEATS - 8);
+            end else if (irq_rise_edge - 1 == write_edge) begin
+                same_edge++;
+            end
+            apb_read(REG_IRQ_STATUS, data);
+            check(data == (k == -3 ? 32'd1 : 32'd3),
+                  $sformatf("apb: IRQ_STATUS reads %h after a readout and IRQ_SET of DISCARD %0d cycles from its end", data, k));
+            apb_write(REG_IRQ_STATUS, 32'd3);
+        end
+        check(same_edge > 0, "stimulus: no IRQ_SET fell on the edge that set BANK_DONE");
+        model_write(REG_IRQ_ENABLE, 32'd0, 4'hF, "IRQ_ENABLE of 0");
+        set_run(1'b0);
+    endtask
+
+    task automatic test_irq_set_reset();
+        bit [31:0] value;
+        string what;
+        power_up(1'b1);
+        pclk_model.reset();
+        discard_watch = 1'b0;
+
+        // a write in the first cycle after presetn rises and in the three after it
+        for (int cycle = 0; cycle <= 3; cycle++) begin
+            value = 32'(cycle % 3 + 1);
+            what = $sformatf("IRQ_SET %h %0d cycles after presetn rose", value, cycle);
+            apb_reset_pulse(4);
+            pclk_model.reset();
+            repeat (cycle) @(negedge pclk);
+            apb_idle_at = $realtime;
+            apb_write(REG_IRQ_SET, value);
+            $display("%s: served in %0d cycles", what, apb_last_cycles);
+            pclk_model.edge_update(2'b00, 1'b1, REG_IRQ_SET, value, 4'hF);
+            model_check(what);
+            model_write(REG_IRQ_ENABLE, 32'd3, 4'hF, "IRQ_ENABLE after the reset");
+            model_write(REG_IRQ_STATUS, 32'd3, 4'hF, "the clear of both bits");
+            model_write(REG_IRQ_ENABLE, 32'd0, 4'hF, "IRQ_ENABLE of 0");
+        end
+
+        // presetn asserted in each cycle of a write, with the interrupt enabled
+        for (int cycle = 0; cycle <= 3; cycle++) begin
+            model_write(REG_IRQ_ENABLE, 32'd3, 4'hF, "IRQ_ENABLE");
+            fork
+                apb_write_any(REG_IRQ_SET, 32'd3);
+                begin
+                    repeat (cycle) @(negedge pclk);
+                    apb_reset_pulse(4);
+                end
+            join
+            pclk_model.reset();
+            apb_idle_at = $realtime;
+            check_apb_side_reset();
+            model_check($sformatf("presetn %0d cycles into an IRQ_SET write", cycle));
+        end
+
+        // An IRQ_SET write of DISCARD that starts in the synchronized presetn and is held through
+        // it. The reset must still clear IRQ_ENABLE and BANK_DONE and hold irq low, whatever
+        // becomes of the write.
+        model_write(REG_IRQ_ENABLE, 32'd3, 4'hF, "IRQ_ENABLE");
+        model_write(REG_IRQ_SET, 32'd1, 4'hF, "IRQ_SET of BANK_DONE");
+        wait (!apb_busy);
+        apb_busy = 1'b1;
+        @(negedge pclk);
+        presetn = 1'b0;
+        apb_judge = 1'b0;
+        repeat (2) @(negedge pclk);
+        psel = 1'b1;
+        pwrite = 1'b1;
+        paddr = REG_IRQ_SET;
+        pwdata = IRQ_DISCARD;
+        pstrb = 4'hF;
+        @(negedge pclk);
+        penable = 1'b1;
+        repeat (2) @(negedge pclk);
+        check(irq === 1'b0, "irq: high in presetn with an IRQ_SET write held");
+        presetn = 1'b1;
+        apb_release_ns = $realtime;
+        for (int cycle = 0; cycle < 8 && pready !== 1'b1; cycle++)
+            @(posedge pclk);
+        check(pready === 1'b1, "apb: IRQ_SET write held through presetn not served within 8 cycles");
+        @(negedge pclk);
+        psel = 1'b0;
+        penable = 1'b0;
+        pwrite = 1'b0;
+        pstrb = 4'd0;
+        apb_idle_at = $realtime;
+        apb_busy = 1'b0;
+        apb_judge = monitor_on;
+        pclk_model.reset();
+        apb_read(REG_IRQ_STATUS, value);
+        check(value[0] == 1'b0 && value[31:2] == 30'd0, $sformatf("apb: IRQ_STATUS reads %h after presetn with an IRQ_SET write held", value));
+        apb_expect(REG_IRQ_ENABLE, 32'd0);
+        check(irq === 1'b0, "irq: high after presetn with an IRQ_SET write held");
+        apb_write(REG_IRQ_STATUS, 32'd3);
+        model_check("presetn with an IRQ_SET write held");
+
+        // served while the core is held in reset
+        fork
+            core_reset_pulse(600);
+            begin
+                repeat (8) @(negedge pclk);
+                model_write(REG_IRQ_ENABLE, 32'd1, 4'hF, "IRQ_ENABLE in a core reset");
+                model_write(REG_IRQ_SET, 32'd1, 4'hF, "IRQ_SET in a core reset");
+                model_check("IRQ_SET in a core reset");
+                model_write(REG_IRQ_STATUS, 32'd1, 4'hF, "the clear of BANK_DONE");
+                model_write(REG_IRQ_ENABLE, 32'd0, 4'hF, "IRQ_ENABLE of 0");
+            end
+        join
+        wait_clear_done();
+        apb_expect(REG_REVISION, 32'h0000_0001);
+        model_check("the core reset");
+    endtask
+
     task automatic print_summary();
         $display("axis_aclk: %0d phases judged, shortest %0.3f ns, rst_n released at clk_q phases %0d/%0d/%0d/%0d",
                  aclk_phases, aclk_shortest_ns, release_phases[0], release_phases[1], release_phases[2],
@@ -2688,6 +2986,9 @@
             "discard_rate":  begin watchdog_ns = 60000.0; test_discard_rate(); end
             "discard_reset": begin watchdog_ns = 60000.0; test_discard_reset(); end
             "discard_scan":  begin watchdog_ns = 30000.0; test_discard_scan(); end
+            "irq_set":       begin watchdog_ns = 60000.0; test_irq_set(); end
+            "irq_set_reset": begin watchdog_ns = 30000.0; test_irq_set_reset(); end
+            "irq_set_done":  begin watchdog_ns = 150000.0; test_irq_set_done(); end
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
 
diff -ruN a/tb/marne_tb_pkg.sv b/tb/marne_tb_pkg.sv
--- a/tb/marne_tb_pkg.sv
+++ b/tb/marne_tb_pkg.sv
@@ -14,6 +14,7 @@
     localparam bit [11:0] REG_IRQ_ENABLE = 12'h024;
     localparam bit [11:0] REG_ID         = 12'h028;
     localparam bit [11:0] REG_REVISION   = 12'h02C;
+    localparam bit [11:0] REG_IRQ_SET    = 12'h030;
     localparam bit [11:0] REG_TEMPLATE   = 12'h400;
     localparam bit [31:0] ID_VALUE       = 32'h4D52_4E45;
 
diff -ruN a/tb/model/marne_top_model_pkg.sv b/tb/model/marne_top_model_pkg.sv
--- a/tb/model/marne_top_model_pkg.sv
+++ b/tb/model/marne_top_model_pkg.sv
@@ -6,7 +6,7 @@
     localparam int ACCUMULATOR_BEATS = 4096;
 
     // metal revision read from REVISION[7:0]
-    localparam bit [7:0] METAL_REVISION = 8'h00;
+    localparam bit [7:0] METAL_REVISION = 8'h01;
 
     class marne_acquisition;
         longint     trigger_beat;
@@ -120,7 +120,7 @@
 
         function bit mapped(bit [11:0] address);
             case (address[11:2])
-                10'h008, 10'h009, 10'h00A, 10'h00B: return 1'b1;
+                10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C: return 1'b1;
                 default: return 1'b0;
             endcase
         endfunction
@@ -135,14 +135,18 @@
             endcase
         endfunction
 
-        // a hardware set wins over a clear in the same edge
+        // a hardware set wins over a clear in the same edge, and IRQ_SET adds to both
         function void edge_update(bit [1:0] events, bit write, bit [11:0] address, bit [31:0] data,
                                   bit [3:0] strobe);
             bit [1:0] cleared;
+            bit [1:0] raised;
             cleared = 2'b00;
+            raised = 2'b00;
             if (write && strobe[0] && address[11:2] == 10'h008)
                 cleared = data[1:0];
-            status = (status & ~cleared) | events;
+            if (write && strobe[0] && address[11:2] == 10'h00C)
+                raised = data[1:0];
+            status = (status & ~cleared) | events | raised;
             if (write && strobe[0] && address[11:2] == 10'h009)
                 enable = data[1:0];
         endfunction
