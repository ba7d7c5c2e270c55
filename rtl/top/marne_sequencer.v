// Acquisition sequencer: clear pass, bank accounting, arming permit and readout start
//
// After every core reset the sequencer first writes zero into all 256 words of the accumulator
// macros. An acquisition is booked when its write starts and counted when its accumulation ends,
// and a discard returns its booking. The lanes may be armed while the booked acquisitions are
// fewer than the programmed count. Readout starts once the controller is quiet and every booked
// acquisition is counted, with the bank full or a flush requested, and once no arm raised from
// an earlier permit can still reach the lanes.
module marne_sequencer (
    input  wire        clk_q,
    input  wire        rst_q_n,
    input  wire        run,
    input  wire [15:0] acq_count,
    input  wire        flush_toggle,
    input  wire        quiet,
    input  wire        start_toggle,
    input  wire        done_toggle,
    input  wire        done_accept,
    input  wire [3:0]  done_phase,
    input  wire [8:0]  done_mean,
    input  wire        acc_done,
    input  wire        readout_done,
    input  wire        bank_done_ack,
    output reg         permit,
    output reg         clearing,
    output reg  [7:0]  clear_addr,
    output reg         readout_start,
    output reg         readout_active,
    output reg  [3:0]  acc_phase,
    output reg  [15:0] counted,
    output wire        bank_active,
    output reg  [3:0]  last_phase,
    output reg  [8:0]  last_mean,
    output reg         bank_done_req
);

    reg         run_q;
    reg         quiet_q;
    reg         flush_seen;
    reg         start_seen;
    reg         done_seen;
    reg         flush_pending;
    reg         permit_last;
    reg  [15:0] booked;
    reg  [8:0]  acc_mean;
    wire [15:0] count_target;
    wire        flush_event;
    wire        start_event;
    wire        done_event;
    wire        discard_event;
    wire        disarmed;
    wire        readout_go;
    wire        ack_sync;

    // Inputs from clk_h
    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            run_q      <= 1'b0;
            quiet_q    <= 1'b0;
            flush_seen <= 1'b0;
            start_seen <= 1'b0;
            done_seen  <= 1'b0;
        end else begin
            run_q      <= run;
            quiet_q    <= quiet;
            flush_seen <= flush_toggle;
            start_seen <= start_toggle;
            done_seen  <= done_toggle;
        end
    end

    assign flush_event   = flush_toggle != flush_seen;
    assign start_event   = start_toggle != start_seen;
    assign done_event    = done_toggle != done_seen;
    assign discard_event = done_event && !done_accept;
    assign count_target  = (acq_count == 16'd0) ? 16'd1 : acq_count;

    // Clear pass
    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            clearing   <= 1'b1;
            clear_addr <= 8'd0;
        end else if (clearing) begin
            clearing   <= (clear_addr != 8'd255);
            clear_addr <= clear_addr + 8'd1;
        end
    end

    // Bank accounting
    always @(posedge clk_q) begin
        if (!rst_q_n || readout_done) begin
            booked  <= 16'd0;
            counted <= 16'd0;
        end else begin
            booked  <= booked + {15'd0, start_event} - {15'd0, discard_event};
            counted <= counted + {15'd0, acc_done};
        end
    end

    always @(posedge clk_q) begin
        if (done_event && done_accept) begin
            acc_phase <= done_phase;
            acc_mean  <= done_mean;
        end
    end

    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            last_phase <= 4'd0;
            last_mean  <= 9'd0;
        end else if (acc_done) begin
            last_phase <= acc_phase;
            last_mean  <= acc_mean;
        end
    end

    // Readout start
    // The hold controller can raise arm from permit until the clk_q edge after permit falls,
    // and quiet_q shows that arm one edge later. A readout therefore waits until permit has
    // been low at two edges, so that quiet_q and booked include any trigger taken under it.
    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            permit_last <= 1'b0;
        end else begin
            permit_last <= permit;
        end
    end

    assign disarmed   = !permit && !permit_last;
    assign readout_go = !clearing && !readout_active && disarmed && quiet_q && (booked == counted)
                     && (flush_pending || (counted >= count_target));

    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            flush_pending  <= 1'b0;
            readout_active <= 1'b0;
            readout_start  <= 1'b0;
        end else begin
            readout_start <= readout_go;
            if (readout_go) begin
                flush_pending  <= 1'b0;
                readout_active <= 1'b1;
            end else begin
                flush_pending <= flush_pending || (flush_event && !readout_active);
                if (readout_done) begin
                    readout_active <= 1'b0;
                end
            end
        end
    end

    assign bank_active = (booked != 16'd0) || readout_active || flush_pending || !quiet_q;

    // Arming permit
    always @(posedge clk_q) begin
        if (!rst_q_n) begin
            permit <= 1'b0;
        end else begin
            permit <= run_q && !clearing && !flush_pending && !readout_active && !readout_go
                   && (booked < count_target);
        end
    end

    // Bank done towards pclk
    marne_sync u_ack_sync (
        .clk (clk_q),
        .d   (bank_done_ack),
        .q   (ack_sync)
    );

    // The core reset neither withdraws a raised request nor stops a last beat's request, so a
    // readout that ended just before the reset still sets BANK_DONE. The APB side holds the
    // acknowledge high in its own reset, which clears the request after power-up.
    always @(posedge clk_q) begin
        if (readout_done) begin
            bank_done_req <= 1'b1;
        end else if (ack_sync) begin
            bank_done_req <= 1'b0;
        end
    end

endmodule
