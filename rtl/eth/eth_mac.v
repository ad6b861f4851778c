// ============================================================================
// eth_mac.v : RGMII gigabit MAC with frame FIFO and MDIO
// ============================================================================

module eth_mac #(
    parameter integer PHY_RESET_CYCLES = 1250000
) (
    input  wire        clk_ctrl,
    input  wire        rst_ctrl,
    input  wire        eth_rx_reset,
    input  wire        phy_reset_hold,

    // RGMII and management pins
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,

    // receive stream
    output wire [7:0]  rx_data,
    output wire        rx_valid,
    output wire        rx_last,
    output wire        rx_drop,
    input  wire        rx_ready,

    // transmit stream
    input  wire [7:0]  tx_data,
    input  wire        tx_valid,
    input  wire        tx_last,
    output wire        tx_ready,

    // MDIO register
    input  wire        mdio_start,
    input  wire [31:0] mdio_command,
    output wire        mdio_busy,
    output wire [15:0] mdio_rdata,
    output wire        mdio_rdata_valid,

    // status
    output reg         rx_clock_ok,
    output wire        rx_in_reset,

    // counter pulses
    output wire        count_rx_frames,
    output wire        count_rx_fcs_errors,
    output wire        count_rx_phy_errors,
    output wire        count_rx_runts,
    output wire        count_rx_oversize,
    output wire        count_rx_overflows,
    output wire        count_tx_frames
);

    // ------------------------------------------------------------------------
    // Receive domain reset
    // ------------------------------------------------------------------------

    // The OR reaches the synchronizer without a register, which would add
    // a control cycle to the release. A glitch can only shorten the hold,
    // and the domain still needs three clean edges to leave reset.
    wire rx_hold = rst_ctrl | eth_rx_reset;
    wire rx_rst;

    reset_sync rx_reset_sync (
        .clk  (rgmii_rxc),
        .hold (rx_hold),
        .rst  (rx_rst)
    );

    ctrl_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_rx_reset (
        .clk      (clk_ctrl),
        .rst      (rst_ctrl),
        .async_in (rx_rst),
        .sync_out (rx_in_reset)
    );

    // ------------------------------------------------------------------------
    // Receive path
    // ------------------------------------------------------------------------

    wire       pin_dv;
    wire       pin_er;
    wire [7:0] pin_byte;
    wire [7:0] fifo_byte;
    wire       fifo_write;
    wire       fifo_end;
    wire       fifo_good;
    wire       event_phy_error;
    wire       event_runt;
    wire       event_oversize;
    wire       event_fcs_error;
    wire       event_overflow;

    rgmii_rx rx_pins (
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rx_dv        (pin_dv),
        .rx_er        (pin_er),
        .rx_byte      (pin_byte)
    );

    eth_mac_rx receiver (
        .clk             (rgmii_rxc),
        .rst             (rx_rst),
        .rx_dv           (pin_dv),
        .rx_er           (pin_er),
        .rx_byte         (pin_byte),
        .fifo_byte       (fifo_byte),
        .fifo_write      (fifo_write),
        .fifo_end        (fifo_end),
        .fifo_good       (fifo_good),
        .count_phy_error (event_phy_error),
        .count_runt      (event_runt),
        .count_oversize  (event_oversize),
        .count_fcs_error (event_fcs_error)
    );

    eth_rx_fifo frame_fifo (
        .wr_clk         (rgmii_rxc),
        .wr_rst         (rx_rst),
        .fifo_byte      (fifo_byte),
        .fifo_write     (fifo_write),
        .fifo_end       (fifo_end),
        .fifo_good      (fifo_good),
        .count_overflow (event_overflow),
        .rd_clk         (clk_ctrl),
        .rd_rst         (rst_ctrl),
        .rd_flush       (eth_rx_reset),
        .rd_wait        (rx_in_reset),
        .rx_data        (rx_data),
        .rx_valid       (rx_valid),
        .rx_last        (rx_last),
        .rx_drop        (rx_drop),
        .rx_ready       (rx_ready),
        .count_frame    (count_rx_frames)
    );

    // ------------------------------------------------------------------------
    // Receive counters
    // ------------------------------------------------------------------------

    // Each event waits in a pending count and leaves as a toggle at most
    // once per 12 receive cycles, which the control side sees as pulses at
    // least 10 cycles apart. A count saturates at 15, which only a long run
    // of frames shorter than 12 byte times can reach.
    localparam integer EVENTS = 5;

    wire [EVENTS-1:0] rx_events = {event_overflow, event_oversize, event_runt,
                                   event_fcs_error, event_phy_error};
    reg  [3:0]        pending [0:EVENTS-1];
    reg  [3:0]        spacing;
    reg  [EVENTS-1:0] event_toggle;
    reg               clock_toggle;

    wire send_tick = spacing == 4'd11;

    // The toggles are never reset, since a cleared toggle would look like
    // an event to the control side.
    initial begin
        event_toggle = {EVENTS{1'b0}};
        clock_toggle = 1'b0;
    end

    integer source;
    always @(posedge rgmii_rxc) begin
        clock_toggle <= !clock_toggle;

        if (rx_rst)
            spacing <= 4'd0;
        else
            spacing <= send_tick ? 4'd0 : spacing + 4'd1;

        for (source = 0; source < EVENTS; source = source + 1) begin
            if (rx_rst)
                pending[source] <= 4'd0;
            else
                pending[source] <= pending[source]
                                 + {3'd0, rx_events[source] && pending[source] != 4'd15}
                                 - {3'd0, send_tick && pending[source] != 4'd0};

            if (!rx_rst && send_tick && pending[source] != 4'd0)
                event_toggle[source] <= !event_toggle[source];
        end
    end

    // ------------------------------------------------------------------------
    // Control side of the receive counters and clock
    // ------------------------------------------------------------------------

    wire [EVENTS:0]   toggle_sync;
    reg  [EVENTS:0]   toggle_last;
    reg  [EVENTS-1:0] event_pulse;
    reg  [5:0]        quiet;

    ctrl_sync #(.WIDTH(EVENTS + 1)) sync_toggles (
        .clk      (clk_ctrl),
        .rst      (1'b0),
        .async_in ({clock_toggle, event_toggle}),
        .sync_out (toggle_sync)
    );

    always @(posedge clk_ctrl) begin
        toggle_last <= toggle_sync;
        event_pulse <= rst_ctrl ? {EVENTS{1'b0}}
                                : toggle_sync[EVENTS-1:0] ^ toggle_last[EVENTS-1:0];
    end

    assign {count_rx_overflows, count_rx_oversize, count_rx_runts,
            count_rx_fcs_errors, count_rx_phy_errors} = event_pulse;

    // receive clock seen within the last 64 control cycles
    wire clock_seen = toggle_sync[EVENTS] != toggle_last[EVENTS];

    always @(posedge clk_ctrl) begin
        if (rst_ctrl) begin
            quiet       <= 6'd63;
            rx_clock_ok <= 1'b0;
        end else if (clock_seen) begin
            quiet       <= 6'd0;
            rx_clock_ok <= 1'b1;
        end else if (quiet != 6'd63) begin
            quiet <= quiet + 6'd1;
        end else begin
            rx_clock_ok <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Transmit path
    // ------------------------------------------------------------------------

    eth_mac_tx transmitter (
        .clk          (clk_ctrl),
        .rst          (rst_ctrl),
        .tx_data      (tx_data),
        .tx_valid     (tx_valid),
        .tx_last      (tx_last),
        .tx_ready     (tx_ready),
        .frame_sent   (count_tx_frames),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd)
    );

    // ------------------------------------------------------------------------
    // Management and PHY reset
    // ------------------------------------------------------------------------

    mdio_master management (
        .clk              (clk_ctrl),
        .rst              (rst_ctrl),
        .mdio_start       (mdio_start),
        .mdio_command     (mdio_command),
        .mdio_busy        (mdio_busy),
        .mdio_rdata       (mdio_rdata),
        .mdio_rdata_valid (mdio_rdata_valid),
        .mdc              (mdc),
        .mdio             (mdio)
    );

    phy_reset #(.CYCLES(PHY_RESET_CYCLES)) phy_reset_count (
        .clk         (clk_ctrl),
        .hold        (phy_reset_hold),
        .phy_reset_n (phy_reset_n)
    );

endmodule
