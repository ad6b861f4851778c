// ============================================================================
// ctrl_event_regs.v : event domain registers
// ============================================================================

`include "ctrl_codes.vh"

module ctrl_event_regs (
    input  wire        clk,
    input  wire        rst,

    // local bus
    input  wire        lb_req,
    input  wire        lb_we,
    input  wire [15:0] lb_addr,
    input  wire [31:0] lb_wdata,
    output reg         lb_ack,
    output reg  [2:0]  lb_code,
    output reg  [31:0] lb_rdata,

    // event timing
    output reg  [5:0]  marker_delay,
    input  wire [7:0]  event_tag
);

    localparam [15:0] MARKER_DELAY = 16'h0000,
                      EVENT_TAG    = 16'h0001;

    always @(posedge clk) begin
        lb_ack <= 1'b0;
        if (rst) begin
            marker_delay <= 6'd0;
        end else if (lb_req) begin
            lb_ack   <= 1'b1;
            lb_code  <= `CODE_OK;
            lb_rdata <= 32'd0;
            case (lb_addr)
            MARKER_DELAY:
                if (!lb_we)
                    lb_rdata <= {26'd0, marker_delay};
                else if (lb_wdata[31:6] != 26'd0 || lb_wdata[5:0] > 6'd35)
                    lb_code <= `CODE_ACCESS;
                else
                    marker_delay <= lb_wdata[5:0];
            EVENT_TAG:
                if (lb_we)
                    lb_code <= `CODE_ACCESS;
                else
                    lb_rdata <= {24'd0, event_tag};
            default:
                lb_code <= `CODE_ADDRESS;
            endcase
        end
    end

endmodule
