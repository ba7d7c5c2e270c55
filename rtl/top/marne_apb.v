// APB4 slave: the pclk registers and the request side of the core handshake
//
// Every response is registered. Local registers and refused accesses are answered at the end of
// the setup phase, so they take no wait state. A transfer whose setup phase fell into the APB
// reset is taken up in its access phase instead. A core access holds its command, raises the
// request once the previous acknowledge has fallen, and completes when the acknowledge arrives,
// or with an error when the core is seen in reset.
module marne_apb (
    input  wire        pclk,
    input  wire        preset_n,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    input  wire [3:0]  pstrb,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,
    output reg         irq,
    input  wire        core_ready,
    output reg         request,
    output reg  [9:0]  command_addr,
    output reg         command_write,
    output reg  [31:0] command_wdata,
    output reg  [3:0]  command_strb,
    input  wire        acknowledge,
    input  wire [31:0] response_rdata,
    input  wire        response_error,
    input  wire        bank_done_req,
    output reg         bank_done_ack,
    input  wire        discard_req,
    output reg         discard_ack
);

    localparam ID_VALUE = 32'h4D52_4E45;

    localparam STATE_IDLE = 2'd0;
    localparam STATE_PEND = 2'd1;
    localparam STATE_WAIT = 2'd2;

    reg  [1:0] state;
    reg        irq_status;
    reg        irq_enable;
    reg        discard_status;
    reg        discard_enable;
    wire       core_ready_sync;
    wire       acknowledge_sync;
    wire       bank_done_sync;
    wire       start;
    wire [9:0] word;
    wire       core_register;
    wire       template_register;
    wire       local_register;
    wire       refused;
    wire       bank_done_rise;
    wire       discard_sync;
    wire       discard_rise;
    wire       status_write;
    wire       enable_write;
    wire       set_register;
    wire       set_write;
    wire [7:0] revision;
    reg [31:0] local_value;

    // Synchronizers
    marne_sync u_core_ready_sync (
        .clk (pclk),
        .d   (core_ready),
        .q   (core_ready_sync)
    );

    marne_sync u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    marne_sync u_bank_done_sync (
        .clk (pclk),
        .d   (bank_done_req),
        .q   (bank_done_sync)
    );

    marne_sync u_discard_sync (
        .clk (pclk),
        .d   (discard_req),
        .q   (discard_sync)
    );

    // Metal revision
    marne_revision u_revision (
        .revision (revision)
    );

    // Decode
    assign start             = psel && !pready;
    assign word              = paddr[11:2];
    assign template_register = (word[9:7] == 3'b010);
    assign core_register     = (word <= 10'h004) || template_register;
    assign local_register    = (word == 10'h008) || (word == 10'h009) || (word == 10'h00A) || (word == 10'h00B);
    assign set_register      = (word == 10'h00C);
    assign refused           = !(core_register || local_register)
                            || (core_register && !core_ready_sync)
                            || (template_register && pwrite && (pstrb != 4'hF));

    always @(*) begin
        case (word)
            10'h008: local_value = {30'd0, discard_status, irq_status};
            10'h009: local_value = {30'd0, discard_enable, irq_enable};
            10'h00B: local_value = {24'd0, revision};
            default: local_value = ID_VALUE;
        endcase
    end

    // Transfer control
    always @(posedge pclk) begin
        if (!preset_n) begin
            state   <= STATE_IDLE;
            request <= 1'b0;
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= 32'd0;
        end else begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= 32'd0;
            case (state)
                STATE_IDLE: begin
                    // IRQ_SET stays outside the local decode, so a read returns 0 and a write
                    // acts only through its own strobe
                    if (start && (refused || local_register)) begin
                        pready  <= 1'b1;
                        pslverr <= refused && !set_register;
                        prdata  <= (refused || pwrite) ? 32'd0 : local_value;
                    end else if (start) begin
                        state <= STATE_PEND;
                    end
                end
                STATE_PEND: begin
                    if (!core_ready_sync) begin
                        state   <= STATE_IDLE;
                        pready  <= 1'b1;
                        pslverr <= 1'b1;
                    end else if (!acknowledge_sync) begin
                        state   <= STATE_WAIT;
                        request <= 1'b1;
                    end
                end
                default: begin
                    if (acknowledge_sync) begin
                        state   <= STATE_IDLE;
                        request <= 1'b0;
                        pready  <= 1'b1;
                        pslverr <= response_error;
                        prdata  <= response_rdata;
                    end else if (!core_ready_sync) begin
                        state   <= STATE_IDLE;
                        request <= 1'b0;
                        pready  <= 1'b1;
                        pslverr <= 1'b1;
                    end
                end
            endcase
        end
    end

    always @(posedge pclk) begin
        if (state == STATE_IDLE && start) begin
            command_addr  <= word;
            command_write <= pwrite;
            command_wdata <= pwdata;
            command_strb  <= pstrb;
        end
    end

    // Interrupt registers
    // The acknowledge is high in reset, so the core drops a request left from power-up
    always @(posedge pclk) begin
        if (!preset_n) begin
            bank_done_ack <= 1'b1;
        end else begin
            bank_done_ack <= bank_done_sync;
        end
    end

    assign bank_done_rise = bank_done_sync && !bank_done_ack;

    always @(posedge pclk) begin
        discard_ack <= discard_sync;
    end

    assign discard_rise = discard_sync && !discard_ack;
    assign status_write = state == STATE_IDLE && start && pwrite && !refused && (word == 10'h008) && pstrb[0];
    assign enable_write = state == STATE_IDLE && start && pwrite && !refused && (word == 10'h009) && pstrb[0];
    assign set_write    = state == STATE_IDLE && start && pwrite && set_register && pstrb[0];

    always @(posedge pclk) begin
        if (!preset_n) begin
            irq_status     <= 1'b0;
            irq_enable     <= 1'b0;
            discard_status <= 1'b0;
            discard_enable <= 1'b0;
            irq            <= 1'b0;
        end else begin
            if (bank_done_rise || (set_write && pwdata[0])) begin
                irq_status <= 1'b1;
            end else if (status_write && pwdata[0]) begin
                irq_status <= 1'b0;
            end
            if (discard_rise || (set_write && pwdata[1])) begin
                discard_status <= 1'b1;
            end else if (status_write && pwdata[1]) begin
                discard_status <= 1'b0;
            end
            if (enable_write) begin
                irq_enable     <= pwdata[0];
                discard_enable <= pwdata[1];
            end
            irq <= (irq_status && irq_enable) || (discard_status && discard_enable);
        end
    end

endmodule
