// Core registers at clk_h, reached from the APB side over a request and acknowledge handshake
//
// The request is a level from pclk. Its rising edge, seen through a synchronizer, captures the
// held command, the access is carried out in the next cycle, and the acknowledge stays high until
// the request falls. After a core reset the request must fall before it is taken again, so a
// request raised before the reset is never carried out twice or late.
module marne_regfile (
    input  wire        clk_h,
    input  wire        rst_h_n,
    input  wire        request,
    input  wire [9:0]  command_addr,
    input  wire        command_write,
    input  wire [31:0] command_wdata,
    input  wire [3:0]  command_strb,
    output reg         acknowledge,
    output reg  [31:0] response_rdata,
    output reg         response_error,
    input  wire        bank_active,
    input  wire        readout_active,
    input  wire        clearing,
    input  wire [15:0] counted,
    input  wire [3:0]  last_phase,
    input  wire [8:0]  last_mean,
    input  wire        discard,
    output reg         run,
    output reg  [15:0] acq_count,
    output reg         flush_toggle,
    output reg  [7:0]  tpl_we,
    output reg  [3:0]  tpl_addr,
    output reg  [31:0] tpl_data,
    output reg         discard_req,
    input  wire        discard_ack
);

    localparam ADDR_CTRL      = 10'h000;
    localparam ADDR_ACQ_COUNT = 10'h001;
    localparam ADDR_STATUS    = 10'h002;
    localparam ADDR_DISCARDS  = 10'h003;
    localparam ADDR_LAST_ACQ  = 10'h004;

    wire        request_sync;
    reg         request_seen;
    wire        request_new;
    reg         pending;
    reg  [9:0]  addr;
    reg         write;
    reg  [31:0] wdata;
    reg  [3:0]  strb;
    reg  [15:0] discards;
    wire        template_access;
    wire        template_refused;
    reg  [31:0] read_value;
    reg         discard_pending;
    wire        discard_ack_sync;

    // Handshake
    marne_sync u_request_sync (
        .clk (clk_h),
        .d   (request),
        .q   (request_sync)
    );

    assign request_new = request_sync && !request_seen;

    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            request_seen <= 1'b1;
            pending      <= 1'b0;
            acknowledge  <= 1'b0;
        end else begin
            request_seen <= request_sync;
            pending      <= request_new;
            if (pending) begin
                acknowledge <= 1'b1;
            end else if (!request_sync) begin
                acknowledge <= 1'b0;
            end
        end
    end

    always @(posedge clk_h) begin
        if (request_new) begin
            addr  <= command_addr;
            write <= command_write;
            wdata <= command_wdata;
            strb  <= command_strb;
        end
    end

    // Decode
    assign template_access  = (addr[9:7] == 3'b010);
    assign template_refused = run || bank_active;

    always @(*) begin
        case (addr)
            ADDR_CTRL:      read_value = {31'd0, run};
            ADDR_ACQ_COUNT: read_value = {16'd0, acq_count};
            ADDR_STATUS:    read_value = {counted, 13'd0, clearing, readout_active, bank_active};
            ADDR_DISCARDS:  read_value = {16'd0, discards};
            ADDR_LAST_ACQ:  read_value = {7'd0, last_mean, 12'd0, last_phase};
            default:        read_value = 32'd0;
        endcase
    end

    always @(posedge clk_h) begin
        if (pending) begin
            response_rdata <= write ? 32'd0 : read_value;
            response_error <= write && template_access && template_refused;
        end
    end

    // Control registers
    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            run          <= 1'b0;
            acq_count    <= 16'd1;
            flush_toggle <= 1'b0;
        end else if (pending && write) begin
            if ((addr == ADDR_CTRL) && strb[0]) begin
                run          <= wdata[0];
                flush_toggle <= flush_toggle ^ wdata[1];
            end
            if ((addr == ADDR_ACQ_COUNT) && strb[0]) begin
                acq_count[7:0] <= wdata[7:0];
            end
            if ((addr == ADDR_ACQ_COUNT) && strb[1]) begin
                acq_count[15:8] <= wdata[15:8];
            end
        end
    end

    // Discard counter, saturating
    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            discards <= 16'd0;
        end else if (pending && write && (addr == ADDR_DISCARDS)) begin
            discards <= {15'd0, discard};
        end else if (discard && (discards != 16'hFFFF)) begin
            discards <= discards + 16'd1;
        end
    end

    // Discard interrupt towards pclk
    // A discard that comes while the previous one is still crossing waits in the pending flag,
    // and crosses once the acknowledge of the previous one has fallen.
    marne_sync u_discard_ack_sync (
        .clk (clk_h),
        .d   (discard_ack),
        .q   (discard_ack_sync)
    );

    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            discard_req     <= 1'b0;
            discard_pending <= 1'b0;
        end else if (discard_req) begin
            discard_req     <= !discard_ack_sync;
            discard_pending <= discard_pending || discard;
        end else if (!discard_ack_sync && (discard || discard_pending)) begin
            discard_req     <= 1'b1;
            discard_pending <= 1'b0;
        end else begin
            discard_pending <= discard_pending || discard;
        end
    end

    // Template words to the lanes
    always @(posedge clk_h) begin
        if (!rst_h_n) begin
            tpl_we <= 8'd0;
        end else if (pending && write && template_access && !template_refused) begin
            tpl_we <= 8'd1 << addr[6:4];
        end else begin
            tpl_we <= 8'd0;
        end
    end

    always @(posedge clk_h) begin
        if (pending && write && template_access) begin
            tpl_addr <= addr[3:0];
            tpl_data <= wdata;
        end
    end

endmodule
