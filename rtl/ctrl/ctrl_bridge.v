// ============================================================================
// ctrl_bridge.v : register bus crossing into one clock domain
// ============================================================================

`include "ctrl_codes.vh"

module ctrl_bridge (
    // control side
    input  wire        clk_ctrl,
    input  wire        rst_ctrl,
    input  wire        bridge_reset,
    input  wire        start,
    input  wire        expired,
    input  wire        start_we,
    input  wire [15:0] start_addr,
    input  wire [31:0] start_wdata,
    input  wire        known_reset,
    input  wire        clear_toggle,
    output reg         done,
    output reg  [2:0]  done_code,
    output reg  [31:0] done_rdata,
    output wire        ready,

    // domain side
    input  wire        clk_dom,
    input  wire        rst_dom,
    output reg         lb_req,
    output reg         lb_we,
    output reg  [15:0] lb_addr,
    output reg  [31:0] lb_wdata,
    input  wire        lb_ack,
    input  wire [2:0]  lb_code,
    input  wire [31:0] lb_rdata,
    output wire        counter_clear
);

    // ------------------------------------------------------------------------
    // control side
    // ------------------------------------------------------------------------

    localparam [1:0] IDLE = 2'd0,
                     HOLD = 2'd1,
                     BUSY = 2'd2;

    reg  [1:0]  state;
    reg         blocked;
    reg         req_ctrl;
    reg         we_ctrl;
    reg  [15:0] addr_ctrl;
    reg  [31:0] wdata_ctrl;

    wire        ack_ctrl;
    wire        ready_ctrl;

    // domain half answers
    reg         ack_dom;
    reg         ready_dom;
    reg  [2:0]  code_dom;
    reg  [31:0] rdata_dom;

    ctrl_sync #(.WIDTH(2)) sync_to_ctrl (
        .clk      (clk_ctrl),
        .rst      (rst_ctrl),
        .async_in ({ack_dom, ready_dom}),
        .sync_out ({ack_ctrl, ready_ctrl})
    );

    assign ready = ready_ctrl;

    // The answer code and data read 0 outside the answer, and the data also
    // with any code but OK, so the answers of all bridges can be ORed. The
    // timeout count belongs to the bus sequencer, which runs one access at
    // a time. The read data leaves the control reset out, so its 32 flops
    // take a reset-free gate of local flops. In a control reset the register
    // block answers every request itself and ignores it.
    always @(posedge clk_ctrl)
        done_rdata <= (state == BUSY && ack_ctrl && code_dom == `CODE_OK) ? rdata_dom : 32'd0;

    // The bus sequencer starts a bridge only when every bridge is idle, so
    // the access is taken on start alone. The enable of these 49 flops is
    // then the start flop itself and shares no gate with the state logic.
    always @(posedge clk_ctrl)
        if (start) begin
            we_ctrl    <= start_we;
            addr_ctrl  <= start_addr;
            wdata_ctrl <= start_wdata;
        end

    always @(posedge clk_ctrl) begin
        done       <= 1'b0;
        done_code  <= `CODE_OK;

        if (rst_ctrl) begin
            state    <= IDLE;
            blocked  <= 1'b0;
            req_ctrl <= 1'b0;
        end else begin
            // a reset of the domain ends a blocked state
            if (blocked && !ready_ctrl)
                blocked <= 1'b0;

            case (state)
            IDLE:
                if (start) begin
                    if (known_reset) begin
                        done_code <= `CODE_RESET;
                        done      <= 1'b1;
                    end else if (blocked) begin
                        done_code <= `CODE_TIMEOUT;
                        done      <= 1'b1;
                    end else begin
                        state <= HOLD;
                    end
                end

            // A release still crossing, or the tail of the last handshake,
            // holds the access here instead of refusing it.
            HOLD: begin
                if (known_reset) begin
                    done_code <= `CODE_RESET;
                    done      <= 1'b1;
                    state     <= IDLE;
                end else if (!bridge_reset && ready_ctrl && !ack_ctrl) begin
                    req_ctrl <= 1'b1;
                    state    <= BUSY;
                end else if (expired) begin
                    done_code <= `CODE_TIMEOUT;
                    done      <= 1'b1;
                    state     <= IDLE;
                end
            end

            BUSY: begin
                if (ack_ctrl) begin
                    done_code  <= code_dom;
                    done       <= 1'b1;
                    req_ctrl   <= 1'b0;
                    state      <= IDLE;
                end else if (known_reset || !ready_ctrl) begin
                    done_code <= `CODE_RESET;
                    done      <= 1'b1;
                    req_ctrl  <= 1'b0;
                    state     <= IDLE;
                end else if (expired) begin
                    // A domain that never answers keeps this bridge blocked
                    // until it goes through a reset, because its half of the
                    // handshake may still be holding the request.
                    done_code <= `CODE_TIMEOUT;
                    done      <= 1'b1;
                    req_ctrl  <= 1'b0;
                    blocked   <= 1'b1;
                    state     <= IDLE;
                end
            end

            default:
                state <= IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // domain side
    // ------------------------------------------------------------------------

    wire req_sync;
    wire bridge_reset_sync;
    wire clear_sync;
    reg  clear_last;
    reg  req_last;
    reg  busy_dom;

    ctrl_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) sync_req (
        .clk      (clk_dom),
        .rst      (1'b0),
        .async_in (req_ctrl),
        .sync_out (req_sync)
    );

    ctrl_sync #(.WIDTH(2), .RESET_VALUE(2'b10)) sync_to_dom (
        .clk      (clk_dom),
        .rst      (1'b0),
        .async_in ({bridge_reset, clear_toggle}),
        .sync_out ({bridge_reset_sync, clear_sync})
    );

    wire half_reset = rst_dom || bridge_reset_sync;

    always @(posedge clk_dom) begin
        clear_last <= clear_sync;
        lb_req     <= 1'b0;

        // The edge detector leaves reset as if the request were already
        // seen, so a request still high from before the reset is never
        // executed a second time.
        if (half_reset) begin
            req_last  <= 1'b1;
            busy_dom  <= 1'b0;
            ack_dom   <= 1'b0;
            ready_dom <= 1'b0;
        end else begin
            ready_dom <= 1'b1;
            req_last  <= req_sync;

            if (req_sync && !req_last && !busy_dom && !ack_dom) begin
                lb_req   <= 1'b1;
                busy_dom <= 1'b1;
            end

            if (busy_dom && lb_ack) begin
                busy_dom  <= 1'b0;
                code_dom  <= lb_code;
                rdata_dom <= lb_rdata;
                ack_dom   <= req_sync;
            end else if (!req_sync) begin
                ack_dom <= 1'b0;
            end
        end
    end

    // addr_ctrl, we_ctrl and wdata_ctrl are stable while req is high. They
    // are taken on every rising request, which comes only while the domain
    // half is idle or in reset, so the enable of these 49 flops is one gate
    // from two flops and leaves the domain reset out.
    always @(posedge clk_dom)
        if (req_sync && !req_last) begin
            lb_we    <= we_ctrl;
            lb_addr  <= addr_ctrl;
            lb_wdata <= wdata_ctrl;
        end

    // The clear is registered, because the counters it resets sit with the
    // domain's registers and may be placed away from this half.
    reg clear_dom;

    initial clear_dom = 1'b1;

    always @(posedge clk_dom)
        clear_dom <= half_reset || (clear_sync != clear_last);

    assign counter_clear = clear_dom;

endmodule
