// -----------------------------------------------------------------------------
// ahb_slave.v
// AHB-Lite register slave and fabric side of handshake
// -----------------------------------------------------------------------------

module ahb_slave (
    input  wire        hclk,
    input  wire        hsync_n,
    input  wire        hrst_n,

    // AHB-Lite
    input  wire        ahb_sel,
    input  wire [7:0]  ahb_addr,
    input  wire [1:0]  ahb_trans,
    input  wire        ahb_write,
    input  wire [2:0]  ahb_size,
    input  wire        ahb_ready,
    input  wire [31:0] ahb_wdata,
    output wire [31:0] ahb_rdata,
    output wire        ahb_readyout,
    output wire        ahb_resp,

    // fabric registers
    input  wire [1:0]  irq_status,
    input  wire [1:0]  irq_enable,
    output wire        irq_status_write,
    output wire        irq_enable_write,

    // core handshake
    output wire        core_request,
    output wire [5:0]  core_index,
    output wire [31:0] core_write_data,
    output wire        core_write,
    input  wire        core_acknowledge,
    input  wire [31:0] core_read_data,
    input  wire        core_error,
    input  wire        core_alive
);

    // ------------------------------------------------------------------------
    // Register map, word index of ahb_addr[7:2]
    // ------------------------------------------------------------------------
    localparam [5:0] INDEX_ID         = 6'd0;
    localparam [5:0] INDEX_CTRL       = 6'd1;
    localparam [5:0] INDEX_STATUS     = 6'd2;
    localparam [5:0] INDEX_IRQ_STATUS = 6'd3;
    localparam [5:0] INDEX_IRQ_ENABLE = 6'd4;
    localparam [5:0] INDEX_B_ADDR     = 6'd8;
    localparam [5:0] INDEX_B_COUNT    = 6'd9;
    localparam [5:0] INDEX_ROW_COUNT  = 6'd11;
    localparam [5:0] INDEX_C_ADDR     = 6'd16;
    localparam [5:0] INDEX_C_COUNT    = 6'd20;
    localparam [5:0] INDEX_TILES      = 6'd25;

    localparam [31:0] ID_VALUE = 32'h5350_4731;

    // ------------------------------------------------------------------------
    // Data phase states
    // ------------------------------------------------------------------------
    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_LOCAL  = 3'd1;
    localparam [2:0] STATE_DECODE = 3'd2;
    localparam [2:0] STATE_ISSUE  = 3'd3;
    localparam [2:0] STATE_WAIT   = 3'd4;
    localparam [2:0] STATE_ERROR1 = 3'd5;
    localparam [2:0] STATE_ERROR2 = 3'd6;

    reg  [2:0]  state;
    reg  [2:0]  state_next;
    reg  [5:0]  phase_index;
    reg         phase_write;
    reg         phase_aligned;
    reg         tail_pending;
    reg         tail_fresh;
    reg         readyout;
    reg         resp;
    reg  [31:0] read_data;
    reg         request;
    reg  [5:0]  hold_index;
    reg  [31:0] hold_data;
    reg         hold_write;

    wire        acknowledge_sync;
    wire        alive_sync;

    // ------------------------------------------------------------------------
    // Synchronizers from the core
    // ------------------------------------------------------------------------
    // These two have no reset, so that straight after hrst_n the fabric side
    // sees the true state of the core (alive, or an acknowledge still high).
    sync_2ff u_acknowledge_sync (
        .clk      (hclk),
        .rst_n    (1'b1),
        .data_in  (core_acknowledge),
        .data_out (acknowledge_sync)
    );

    sync_2ff u_alive_sync (
        .clk      (hclk),
        .rst_n    (1'b1),
        .data_in  (core_alive),
        .data_out (alive_sync)
    );

    // ------------------------------------------------------------------------
    // Address phase decode
    // ------------------------------------------------------------------------
    wire [5:0] address_index = ahb_addr[7:2];
    wire       address_phase = ahb_sel & ahb_trans[1] & ahb_ready;
    wire       aligned       = (ahb_size == 3'b010) & (ahb_addr[1:0] == 2'b00);

    // An address phase that arrives while the synchronized reset still holds
    // the slave, in the cycles after the pin is released, is kept and served
    // once the slave leaves reset. The bus drives IDLE while hresetn is low,
    // so only an access from after the release can set it. A new assertion
    // clears it, seen through the synchronized pin one edge after it is set.
    always @(posedge hclk) begin
        tail_fresh   <= ~hrst_n & address_phase;
        tail_pending <= ~hrst_n & (address_phase | (tail_pending & (hsync_n | tail_fresh)));
    end

    wire       accept       = address_phase | tail_pending;
    wire [5:0] accept_index = tail_pending ? phase_index : address_index;
    wire       accept_align = tail_pending ? phase_aligned : aligned;

    wire fabric_hit = (accept_index == INDEX_ID) |
                      (accept_index == INDEX_IRQ_STATUS) |
                      (accept_index == INDEX_IRQ_ENABLE);

    wire core_hit = (accept_index == INDEX_CTRL) |
                    (accept_index == INDEX_STATUS) |
                    ((accept_index >= INDEX_B_ADDR) & (accept_index <= INDEX_C_ADDR)) |
                    ((accept_index >= INDEX_C_COUNT) & (accept_index <= INDEX_TILES));

    // ------------------------------------------------------------------------
    // Write value checks, data phase
    // ------------------------------------------------------------------------
    wire above_1024 = (|ahb_wdata[31:11]) | (ahb_wdata[10] & (|ahb_wdata[9:0]));
    wire above_511  = |ahb_wdata[31:9];
    wire zero       = ~(|ahb_wdata);

    wire value_error = phase_write &
                       (((phase_index == INDEX_B_COUNT) & above_1024) |
                        ((phase_index == INDEX_ROW_COUNT) & (zero | above_511)));

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------
    always @(*) begin
        state_next = state;
        case (state)
            STATE_LOCAL: begin
                state_next = STATE_IDLE;
            end
            STATE_DECODE: begin
                if (!alive_sync || value_error) begin
                    state_next = STATE_ERROR1;
                end else if (!acknowledge_sync) begin
                    state_next = STATE_ISSUE;
                end
            end
            STATE_ISSUE: begin
                state_next = STATE_WAIT;
            end
            STATE_WAIT: begin
                if (acknowledge_sync) begin
                    state_next = core_error ? STATE_ERROR1 : STATE_IDLE;
                end else if (!alive_sync) begin
                    state_next = STATE_ERROR1;
                end
            end
            STATE_ERROR1: begin
                state_next = STATE_ERROR2;
            end
            default: begin
                // IDLE and ERROR2 end a data phase and take the next address
                if (accept) begin
                    if (!accept_align) begin
                        state_next = STATE_ERROR1;
                    end else if (fabric_hit) begin
                        state_next = STATE_LOCAL;
                    end else if (core_hit) begin
                        state_next = STATE_DECODE;
                    end else begin
                        state_next = STATE_ERROR1;
                    end
                end else begin
                    state_next = STATE_IDLE;
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // State and response registers
    // ------------------------------------------------------------------------
    always @(posedge hclk) begin
        if (!hrst_n) begin
            state    <= STATE_IDLE;
            readyout <= 1'b1;
            resp     <= 1'b0;
            request  <= 1'b0;
        end else begin
            state    <= state_next;
            readyout <= (state_next == STATE_IDLE) | (state_next == STATE_ERROR2);
            resp     <= (state_next == STATE_ERROR1) | (state_next == STATE_ERROR2);
            request  <= (state_next == STATE_WAIT);
        end
    end

    // address phase capture
    always @(posedge hclk) begin
        if (address_phase) begin
            phase_index   <= address_index;
            phase_write   <= ahb_write;
            phase_aligned <= aligned;
        end
    end

    // ------------------------------------------------------------------------
    // Holding register
    // ------------------------------------------------------------------------
    // No reset here: the core may still be capturing these bits when hrst_n
    // cuts the request. The load happens only in the ISSUE state, at the same
    // edge that raises the request, and ISSUE is reached only with the
    // handshake idle.
    always @(posedge hclk) begin
        if (state == STATE_ISSUE) begin
            hold_index <= phase_index;
            hold_data  <= ahb_wdata;
            hold_write <= phase_write;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    always @(posedge hclk) begin
        if (state == STATE_LOCAL) begin
            case (phase_index)
                INDEX_ID:         read_data <= ID_VALUE;
                INDEX_IRQ_STATUS: read_data <= {30'd0, irq_status};
                default:          read_data <= {30'd0, irq_enable};
            endcase
        end else if ((state == STATE_WAIT) && acknowledge_sync) begin
            read_data <= core_read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign irq_status_write = (state == STATE_LOCAL) & phase_write & (phase_index == INDEX_IRQ_STATUS);
    assign irq_enable_write = (state == STATE_LOCAL) & phase_write & (phase_index == INDEX_IRQ_ENABLE);

    assign core_request    = request;
    assign core_index      = hold_index;
    assign core_write_data = hold_data;
    assign core_write      = hold_write;

    assign ahb_rdata    = read_data;
    // Ready and OKAY from the edge that the reset reaches the slave, except
    // for an access that waits to be served after the release
    assign ahb_readyout = (readyout | ~hrst_n) & ~tail_pending;
    assign ahb_resp     = resp & hrst_n;

endmodule
