// ============================================================================
// tb_eth_mac.v : RGMII MAC, frame FIFO, MDIO and PHY reset self-check
// ============================================================================

`timescale 1ns / 1fs

module tb_eth_mac;

    localparam integer PHY_RESET_CYCLES = 500;
    localparam integer RX_DEPTH         = 16384;
    localparam integer EXPECT_DEPTH     = 16384;
    localparam integer MDC_PERIOD       = 400;

    // ------------------------------------------------------------------------
    // clocks
    // ------------------------------------------------------------------------

    reg     clk_ctrl     = 1'b0;
    reg     rgmii_rxc    = 1'b0;
    reg     rx_clock_run = 1'b1;
    real    rx_period    = 8.0;
    real    rx_half      = 4.0;
    integer ppm          = 0;

    always #4.0 clk_ctrl = !clk_ctrl;

    // The receive clock runs ppm fast (negative: slow) against clk_ctrl,
    // from its own start phase.
    initial begin
        if (!$value$plusargs("ppm=%d", ppm))
            ppm = 0;
        rx_period = 8.0 / (1.0 + ppm * 1.0e-6);
        rx_half   = rx_period / 2.0;
        #1.37;
        forever begin
            #(rx_half);
            if (rx_clock_run)
                rgmii_rxc = !rgmii_rxc;
        end
    end

    integer cycle = 0;
    integer rst_ctrl_cycles = 0;

    always @(posedge clk_ctrl)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // device under test
    // ------------------------------------------------------------------------

    reg         rst_ctrl       = 1'b1;
    reg         eth_rx_reset   = 1'b0;
    reg         phy_reset_hold = 1'b0;
    reg         rgmii_rx_ctl   = 1'b0;
    reg  [3:0]  rgmii_rxd      = 4'd0;
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        mdc;
    wire        mdio;
    wire        phy_reset_n;
    wire [7:0]  rx_data;
    wire        rx_valid;
    wire        rx_last;
    wire        rx_drop;
    reg         rx_ready       = 1'b1;
    reg  [7:0]  tx_data        = 8'd0;
    reg         tx_valid       = 1'b0;
    reg         tx_last        = 1'b0;
    wire        tx_ready;
    reg         mdio_start     = 1'b0;
    reg  [31:0] mdio_command   = 32'd0;
    wire        mdio_busy;
    wire [15:0] mdio_rdata;
    wire        mdio_rdata_valid;
    wire        rx_clock_ok;
    wire        rx_in_reset;
    wire        count_rx_frames;
    wire        count_rx_fcs_errors;
    wire        count_rx_phy_errors;
    wire        count_rx_runts;
    wire        count_rx_oversize;
    wire        count_rx_overflows;
    wire        count_tx_frames;

    pullup (mdio);

    eth_mac #(
        .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
    ) dut (
        .clk_ctrl            (clk_ctrl),
        .rst_ctrl            (rst_ctrl),
        .eth_rx_reset        (eth_rx_reset),
        .phy_reset_hold      (phy_reset_hold),
        .rgmii_rxc           (rgmii_rxc),
        .rgmii_rx_ctl        (rgmii_rx_ctl),
        .rgmii_rxd           (rgmii_rxd),
        .rgmii_txc           (rgmii_txc),
        .rgmii_tx_ctl        (rgmii_tx_ctl),
        .rgmii_txd           (rgmii_txd),
        .mdc                 (mdc),
        .mdio                (mdio),
        .phy_reset_n         (phy_reset_n),
        .rx_data             (rx_data),
        .rx_valid            (rx_valid),
        .rx_last             (rx_last),
        .rx_drop             (rx_drop),
        .rx_ready            (rx_ready),
        .tx_data             (tx_data),
        .tx_valid            (tx_valid),
        .tx_last             (tx_last),
        .tx_ready            (tx_ready),
        .mdio_start          (mdio_start),
        .mdio_command        (mdio_command),
        .mdio_busy           (mdio_busy),
        .mdio_rdata          (mdio_rdata),
        .mdio_rdata_valid    (mdio_rdata_valid),
        .rx_clock_ok         (rx_clock_ok),
        .rx_in_reset         (rx_in_reset),
        .count_rx_frames     (count_rx_frames),
        .count_rx_fcs_errors (count_rx_fcs_errors),
        .count_rx_phy_errors (count_rx_phy_errors),
        .count_rx_runts      (count_rx_runts),
        .count_rx_oversize   (count_rx_oversize),
        .count_rx_overflows  (count_rx_overflows),
        .count_tx_frames     (count_tx_frames)
    );

    // ------------------------------------------------------------------------
    // test bookkeeping
    // ------------------------------------------------------------------------

    integer        errors = 0;
    integer        passed = 0;
    integer        failed = 0;
    integer        errors_at_start = 0;
    reg [8*64-1:0] test_name = "start-up";
    reg            checking  = 1'b0;

    task note;
        input [8*64-1:0] what;
        input [31:0]     got;
        input [31:0]     want;
        begin
            errors = errors + 1;
            if (errors < 200)
                $display("  %0s: %0s, got %h, expected %h, at %0t", test_name, what, got, want,
                         $realtime);
        end
    endtask

    // ------------------------------------------------------------------------
    // receive pins, driven as a PHY in internal-delay mode
    // ------------------------------------------------------------------------

    // {rx_er, rx_dv, byte} per byte time
    reg  [9:0] rx_line [0:RX_DEPTH-1];
    integer    rx_put  = 0;
    integer    rx_take = 0;
    reg  [9:0] rx_now  = 10'd0;
    real       rx_not_before = -1.0;

    // Data changes a quarter period after each RXC edge, so every edge falls
    // in the middle of its data eye. A byte is taken from the line only when
    // its first edge comes after rx_not_before.
    always @(negedge rgmii_rxc) begin
        #(rx_half / 2.0);
        if (rx_take != rx_put && $realtime + rx_half / 2.0 > rx_not_before) begin
            rx_now  = rx_line[rx_take % RX_DEPTH];
            rx_take = rx_take + 1;
        end else
            rx_now = 10'd0;
        rgmii_rxd    = rx_now[3:0];
        rgmii_rx_ctl = rx_now[8];
    end

    always @(posedge rgmii_rxc) begin
        #(rx_half / 2.0);
        rgmii_rxd    = rx_now[7:4];
        rgmii_rx_ctl = rx_now[8] ^ rx_now[9];
    end

    task put_symbol;
        input       er;
        input       dv;
        input [7:0] value;
        begin
            while (rx_put - rx_take >= RX_DEPTH - 1)
                @(posedge clk_ctrl);
            rx_line[rx_put % RX_DEPTH] = {er, dv, value};
            rx_put = rx_put + 1;
        end
    endtask

    task put_idle;
        input integer bytes;
        integer k;
        begin
            for (k = 0; k < bytes; k = k + 1)
                put_symbol(1'b0, 1'b0, 8'h00);
        end
    endtask

    // ------------------------------------------------------------------------
    // frames
    // ------------------------------------------------------------------------

    reg  [7:0] frame [0:4095];
    integer    frame_length = 0;

    function [31:0] crc32_byte;
        input [31:0] crc;
        input [7:0]  value;
        integer      k;
        reg   [31:0] c;
        begin
            c = crc ^ {24'd0, value};
            for (k = 0; k < 8; k = k + 1)
                c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
            crc32_byte = c;
        end
    endfunction

    task set_fcs;
        integer      k;
        reg   [31:0] crc;
        begin
            crc = 32'hFFFF_FFFF;
            for (k = 0; k < frame_length - 4; k = k + 1)
                crc = crc32_byte(crc, frame[k]);
            crc = ~crc;
            frame[frame_length - 4] = crc[7:0];
            frame[frame_length - 3] = crc[15:8];
            frame[frame_length - 2] = crc[23:16];
            frame[frame_length - 1] = crc[31:24];
        end
    endtask

    // length counts from the destination address to the end of the FCS
    task build_frame;
        input integer length;
        input integer seed;
        integer k;
        integer s;
        begin
            s = seed;
            frame_length = length;
            frame[0]  = 8'h02; frame[1]  = 8'h50; frame[2]  = 8'h46;
            frame[3]  = 8'h00; frame[4]  = 8'h00; frame[5]  = 8'h10;
            frame[6]  = 8'h02; frame[7]  = 8'h00; frame[8]  = 8'h5E;
            frame[9]  = seed[23:16]; frame[10] = seed[15:8]; frame[11] = seed[7:0];
            frame[12] = 8'h08; frame[13] = 8'h00;
            for (k = 14; k < length - 4; k = k + 1)
                frame[k] = $random(s);
            set_fcs;
        end
    endtask

    // preamble bytes, then the start byte when start is set, the frame and
    // the gap; RX_ER is raised with wire byte error_at (0 is the first
    // preamble byte)
    task put_frame;
        input integer preamble;
        input         start;
        input integer error_at;
        input integer gap;
        integer k;
        integer n;
        begin
            n = 0;
            for (k = 0; k < preamble; k = k + 1) begin
                put_symbol(n == error_at, 1'b1, 8'h55);
                n = n + 1;
            end
            if (start) begin
                put_symbol(n == error_at, 1'b1, 8'hD5);
                n = n + 1;
            end
            for (k = 0; k < frame_length; k = k + 1) begin
                put_symbol(n == error_at, 1'b1, frame[k]);
                n = n + 1;
            end
            put_idle(gap);
        end
    endtask

    // ------------------------------------------------------------------------
    // counter pulses
    // ------------------------------------------------------------------------

    localparam integer COUNTERS = 7;

    wire [COUNTERS-1:0] count_pulse = {count_tx_frames, count_rx_overflows, count_rx_oversize,
                                       count_rx_runts, count_rx_phy_errors, count_rx_fcs_errors,
                                       count_rx_frames};
    integer counted    [0:COUNTERS-1];
    integer expected   [0:COUNTERS-1];
    integer last_pulse [0:COUNTERS-1];
    integer c;

    localparam integer RX_FRAMES = 0, RX_FCS_ERRORS = 1, RX_PHY_ERRORS = 2, RX_RUNTS = 3,
                       RX_OVERSIZE = 4, RX_OVERFLOWS = 5, TX_FRAMES = 6;

    initial begin
        for (c = 0; c < COUNTERS; c = c + 1) begin
            counted[c]    = 0;
            expected[c]   = 0;
            last_pulse[c] = -100;
        end
    end

    always @(posedge clk_ctrl) begin : pulses
        integer k;
        rst_ctrl_cycles <= rst_ctrl ? rst_ctrl_cycles + 1 : 0;
        if (checking)
            for (k = 0; k < COUNTERS; k = k + 1) begin
                if (count_pulse[k] === 1'bx)
                    note("counter pulse unknown", k, 0);
                else if (count_pulse[k]) begin
                    if (cycle - last_pulse[k] < 8)
                        note("counter pulses closer than 8 cycles", k, cycle - last_pulse[k]);
                    counted[k]    = counted[k] + 1;
                    last_pulse[k] = cycle;
                end
            end
    end

    task check_counters;
        integer k;
        begin
            for (k = 0; k < COUNTERS; k = k + 1)
                if (counted[k] != expected[k]) begin
                    note(counter_name(k), counted[k], expected[k]);
                    expected[k] = counted[k];
                end
        end
    endtask

    function [8*24-1:0] counter_name;
        input integer index;
        case (index)
        RX_FRAMES:     counter_name = "count_rx_frames";
        RX_FCS_ERRORS: counter_name = "count_rx_fcs_errors";
        RX_PHY_ERRORS: counter_name = "count_rx_phy_errors";
        RX_RUNTS:      counter_name = "count_rx_runts";
        RX_OVERSIZE:   counter_name = "count_rx_oversize";
        RX_OVERFLOWS:  counter_name = "count_rx_overflows";
        default:       counter_name = "count_tx_frames";
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // receive stream, checked against the expected frames
    // ------------------------------------------------------------------------

    // {last, byte}
    reg  [8:0] expect_line [0:EXPECT_DEPTH-1];
    integer    expect_put  = 0;
    integer    expect_take = 0;
    integer    frame_position = 0;
    integer    drops_seen = 0;
    integer    bytes_taken = 0;
    reg        allow_drop = 1'b0;
    reg  [1:0] ready_mode = 2'd0;
    integer    ready_seed = 7;

    localparam [1:0] READY_HIGH = 2'd0, READY_LOW = 2'd1, READY_RANDOM = 2'd2;

    task expect_frame;
        integer k;
        begin
            for (k = 0; k < frame_length - 4; k = k + 1) begin
                expect_line[expect_put % EXPECT_DEPTH] = {k == frame_length - 5, frame[k]};
                expect_put = expect_put + 1;
            end
        end
    endtask

    always @(posedge clk_ctrl) begin
        if (checking) begin
            if (rx_valid === 1'bx || (rx_valid && rx_ready && (^rx_data === 1'bx || rx_last === 1'bx)))
                note("rx stream unknown", {rx_valid, rx_last, rx_drop}, 0);
            if (rst_ctrl && rst_ctrl_cycles >= 1 && rx_valid)
                note("rx_valid during control reset", rx_valid, 0);
        end

        if (rx_valid && rx_ready && checking) begin
            bytes_taken = bytes_taken + 1;
            if (rx_last && rx_drop) begin
                if (!allow_drop)
                    note("rx_drop outside a receive reset", rx_data, 0);
                drops_seen = drops_seen + 1;
                if (frame_position > 0) begin
                    while (expect_take != expect_put && !expect_line[expect_take % EXPECT_DEPTH][8])
                        expect_take = expect_take + 1;
                    if (expect_take != expect_put)
                        expect_take = expect_take + 1;
                end
                frame_position = 0;
            end else if (expect_take == expect_put) begin
                note("unexpected byte on rx stream", {rx_last, rx_data}, 0);
                frame_position = rx_last ? 0 : frame_position + 1;
            end else begin
                if ({rx_last, rx_data} !== expect_line[expect_take % EXPECT_DEPTH])
                    note("rx stream {last, byte}", {frame_position, 7'd0, rx_last, rx_data},
                         {frame_position, 7'd0, expect_line[expect_take % EXPECT_DEPTH]});
                expect_take = expect_take + 1;
                frame_position = rx_last ? 0 : frame_position + 1;
                if (rx_last)
                    expected[RX_FRAMES] = expected[RX_FRAMES] + 1;
            end
        end

        #1;
        case (ready_mode)
        READY_HIGH: rx_ready = 1'b1;
        READY_LOW:  rx_ready = 1'b0;
        default:    rx_ready = ($random(ready_seed) & 7) < 5;
        endcase
    end

    // ------------------------------------------------------------------------
    // transmit pins, sampled as a PHY in internal-delay mode
    // ------------------------------------------------------------------------

    reg  [7:0] wire_frame [0:4095];
    integer    wire_length   = 0;
    integer    wire_frames   = 0;
    integer    wire_gap      = 0;
    integer    wire_gap_seen = 0;
    reg        wire_active   = 1'b0;
    reg  [3:0] wire_low;
    reg        wire_enable;
    reg        tx_pins_checked = 1'b0;
    real       last_txc_edge = 0.0;
    real       pins_change   = 0.0;

    // the PHY's delayed clock samples 2 ns after each TXC edge
    always @(posedge rgmii_txc) begin
        #2.0;
        wire_low    = rgmii_txd;
        wire_enable = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        #2.0;
        if (tx_pins_checked && wire_enable !== rgmii_tx_ctl)
            note("TX_ER or TX_EN change inside a byte", {wire_enable, rgmii_tx_ctl}, 0);
        if (wire_enable === 1'b1) begin
            if (!wire_active) begin
                wire_active   = 1'b1;
                wire_length   = 0;
                wire_gap_seen = wire_gap;
            end
            wire_frame[wire_length] = {rgmii_txd, wire_low};
            wire_length = wire_length + 1;
        end else begin
            if (wire_active) begin
                wire_active = 1'b0;
                wire_frames = wire_frames + 1;
                wire_gap    = 0;
            end
            wire_gap = wire_gap + 1;
        end
    end

    // TXC is edge aligned, so data and control change only with a TXC edge
    always @(rgmii_txc) begin
        if (tx_pins_checked && ($realtime - last_txc_edge < 3.999 || $realtime - last_txc_edge > 4.001))
            note("TXC half period in ps", ($realtime - last_txc_edge) * 1000.0, 4000);
        last_txc_edge = $realtime;
    end

    always @(rgmii_txd or rgmii_tx_ctl) begin
        pins_change = $realtime;
        #0.001;
        if (tx_pins_checked && last_txc_edge != pins_change)
            note("transmit data not aligned with a TXC edge", 0, 0);
    end

    // ------------------------------------------------------------------------
    // transmit stream source
    // ------------------------------------------------------------------------

    // {last, byte}, frames one after another
    reg  [8:0] source_line [0:16383];
    integer    source_put  = 0;
    integer    source_take = 0;
    reg        source_open = 1'b0;
    reg        source_run  = 1'b1;

    // expected wire frames: start in source_line and length
    integer    sent_start  [0:63];
    integer    sent_length [0:63];
    integer    sent_put    = 0;
    integer    sent_take   = 0;

    always @(posedge clk_ctrl) begin
        if (tx_valid && tx_ready) begin
            source_open = !source_line[source_take][8];
            source_take = source_take + 1;
        end else if (source_open && checking && !rst_ctrl)
            note("MAC stopped taking bytes inside a frame", tx_ready, 1);

        if (checking && rst_ctrl && rst_ctrl_cycles >= 1 && tx_ready)
            note("tx_ready during control reset", tx_ready, 0);

        #1;
        if (rst_ctrl) begin
            source_open = 1'b0;
            source_take = source_put;
        end
        tx_valid = source_run && (source_open || source_take != source_put) && !rst_ctrl;
        tx_data  = source_line[source_take][7:0];
        tx_last  = source_line[source_take][8];
    end

    // one frame to the source, and its expected wire frame
    task send_tx;
        input integer length;
        input integer seed;
        integer   k;
        integer   s;
        reg [7:0] value;
        begin
            s = seed;
            sent_start[sent_put % 64]  = source_put;
            sent_length[sent_put % 64] = length;
            sent_put = sent_put + 1;
            for (k = 0; k < length; k = k + 1) begin
                value = $random(s);
                source_line[source_put + k] = {k == length - 1, value};
            end
            source_put = source_put + length;
        end
    endtask

    // The wire frame must hold the preamble, the start byte, the source
    // bytes, zero padding to 60 and the FCS.
    task check_wire_frame;
        input complete;
        integer k;
        integer length;
        integer start;
        integer padded;
        reg [31:0] crc;
        reg [7:0]  value;
        begin
            start  = sent_start[sent_take % 64];
            length = sent_length[sent_take % 64];
            padded = length < 60 ? 60 : length;
            sent_take = sent_take + 1;
            if (complete && wire_length != 8 + padded + 4)
                note("wire frame length", wire_length, 8 + padded + 4);
            if (!complete && wire_length >= 8 + padded + 4)
                note("cut frame not cut", wire_length, 8 + padded + 4);
            crc = 32'hFFFF_FFFF;
            for (k = 0; k < wire_length && k < 8 + padded + 4; k = k + 1) begin
                if (k < 7)
                    value = 8'h55;
                else if (k == 7)
                    value = 8'hD5;
                else if (k < 8 + length)
                    value = source_line[start + k - 8][7:0];
                else if (k < 8 + padded)
                    value = 8'h00;
                else
                    value = crc_byte(~crc, k - 8 - padded);
                if (k >= 8 && k < 8 + padded)
                    crc = crc32_byte(crc, value);
                if (wire_frame[k] !== value && (complete || k < wire_length - 1))
                    note("wire byte {index, value}", {k[15:0], wire_frame[k]}, {k[15:0], value});
            end
        end
    endtask

    function [7:0] crc_byte;
        input [31:0]  fcs;
        input integer index;
        crc_byte = fcs >> (8 * index);
    endfunction

    // ------------------------------------------------------------------------
    // MDIO PHY, clause 22, answering at PHY address 1
    // ------------------------------------------------------------------------

    reg         phy_drive     = 1'b0;
    reg         phy_value     = 1'b1;
    reg  [15:0] phy_register [0:31];
    integer     phy_ones      = 0;
    integer     phy_position  = -1;
    reg  [13:0] phy_head      = 14'd0;
    reg  [15:0] phy_data      = 16'd0;
    reg  [1:0]  phy_turn      = 2'd0;
    integer     phy_writes    = 0;
    integer     phy_reads     = 0;
    reg  [31:0] phy_last_head = 32'd0;
    integer     phy_preamble  = 0;
    real        phy_change    = -1.0;
    real        mdc_rise      = -1000.0;
    real        mdc_fall      = -1000.0;
    real        mdio_change   = -1000.0;
    reg         mdio_checked  = 1'b0;

    assign mdio = phy_drive ? phy_value : 1'bz;

    initial
        for (c = 0; c < 32; c = c + 1)
            phy_register[c] = 16'h1000 + c * 16'h0111;

    // drives are changed through this task, which marks them as the PHY's
    task phy_set;
        input drive;
        input value;
        begin
            phy_change = $realtime;
            phy_drive  = drive;
            phy_value  = value;
        end
    endtask

    task phy_abort;
        begin
            phy_position = -1;
            phy_ones     = 0;
        end
    endtask

    always @(posedge mdc) begin
        if (mdio_checked && mdc_rise >= 0.0 && mdio_busy &&
            ($realtime - mdc_rise < MDC_PERIOD - 0.5 || $realtime - mdc_rise > MDC_PERIOD + 0.5))
            note("mdc period in ns", $realtime - mdc_rise, MDC_PERIOD);
        if (mdio_checked && mdio_busy && $realtime - mdc_fall < 160.0)
            note("mdc low time in ns", $realtime - mdc_fall, 160);
        if (mdio_checked && mdio_busy && $realtime - mdio_change < 10.0)
            note("mdio setup to mdc in ns", $realtime - mdio_change, 10);
        mdc_rise = $realtime;

        if (mdio === 1'bx && mdio_checked)
            note("mdio driven by both ends", phy_position, 0);

        if (phy_position < 0) begin
            if (mdio === 1'b1)
                phy_ones = phy_ones + 1;
            else if (mdio === 1'b0) begin
                if (phy_ones >= 32) begin
                    phy_position = 1;
                    phy_head     = 14'd0;
                    phy_preamble = phy_ones;
                end
                phy_ones = 0;
            end
        end else begin
            if (phy_position < 14)
                phy_head = {phy_head[12:0], mdio};
            else if (phy_position < 16)
                phy_turn = {phy_turn[0], mdio};
            else
                phy_data = {phy_data[14:0], mdio};

            // read turnaround and data, driven 100 ns after the rising edge
            if (phy_head[11:10] == 2'b10 && phy_position == 13)
                phy_probe_later;
            if (phy_head[11:10] == 2'b10 && phy_position == 14 && mdio !== 1'b1)
                note("mdio not released in the read turnaround", mdio, 1);
            if (phy_head[11:10] == 2'b10 && phy_head[9:5] == 5'd1 && phy_position >= 14) begin
                if (phy_position < 31)
                    phy_drive_later(phy_position == 14 ? 1'b0
                                    : phy_register[phy_head[4:0]][30 - phy_position]);
                else
                    phy_release_later;
            end

            if (phy_position == 31) begin
                phy_last_head = {phy_head, phy_turn, phy_data};
                if (phy_head[11:10] == 2'b01) begin
                    phy_writes = phy_writes + 1;
                    if (phy_head[9:5] == 5'd1 && phy_turn == 2'b10)
                        phy_register[phy_head[4:0]] = phy_data;
                end else
                    phy_reads = phy_reads + 1;
                phy_position = -1;
                phy_ones     = 0;
            end else
                phy_position = phy_position + 1;
        end
    end

    always @(negedge mdc) begin
        if (mdio_checked && mdio_busy && $realtime - mdc_rise < 160.0)
            note("mdc high time in ns", $realtime - mdc_rise, 160);
        mdc_fall = $realtime;
    end

    // While a transaction runs, the MAC changes mdio only within three
    // control cycles after a falling mdc edge, and nothing changes it within
    // 10 ns of a rising edge.
    always @(mdio) begin
        mdio_change = $realtime;
        if (mdio_checked && mdio_busy && phy_change != $realtime && $realtime - mdc_fall > 24.5)
            note("mdio changed away from a falling mdc edge, ns after it", $realtime - mdc_fall, 0);
        if (mdio_checked && mdio_busy && $realtime - mdc_rise < 10.0)
            note("mdio hold after mdc in ns", $realtime - mdc_rise, 10);
    end

    task phy_drive_later;
        input value;
        fork
            begin
                #100.0;
                phy_set(1'b1, value);
            end
        join_none
    endtask

    task phy_release_later;
        fork
            begin
                #100.0;
                phy_set(1'b0, 1'b1);
            end
        join_none
    endtask

    // A short low pulse from the PHY side in the first turnaround bit reads
    // low only when the MAC has let go of mdio.
    task phy_probe_later;
        fork
            begin
                #260.0;
                phy_set(1'b1, 1'b0);
                #40.0;
                if (mdio !== 1'b0)
                    note("mdio still driven by the MAC in the turnaround", mdio, 0);
                phy_set(1'b0, 1'b1);
            end
        join_none
    endtask

    task probe_released;
        begin
            phy_set(1'b1, 1'b0);
            #40.0;
            if (mdio !== 1'b0)
                note("mdio driven between transactions", mdio, 0);
            phy_set(1'b0, 1'b1);
            phy_abort;
        end
    endtask

    // ------------------------------------------------------------------------
    // PHY reset pin
    // ------------------------------------------------------------------------

    integer phy_errors     = 0;
    integer phy_rise_cycle = -1;
    integer hold_changed   = 0;

    always @(phy_reset_hold)
        hold_changed = cycle;

    always @(posedge clk_ctrl) begin
        if (phy_reset_n === 1'b1 && phy_rise_cycle < 0)
            phy_rise_cycle = cycle;
        if (cycle < PHY_RESET_CYCLES - 2 && phy_reset_n !== 1'b0) begin
            phy_errors = phy_errors + 1;
            $display("  phy_reset_n %b at cycle %0d of the configuration count", phy_reset_n, cycle);
        end
        if (phy_reset_hold && cycle - hold_changed > 3 && phy_reset_n !== 1'b0) begin
            phy_errors = phy_errors + 1;
            $display("  phy_reset_n %b with phy_reset_hold at cycle %0d", phy_reset_n, cycle);
        end
        if (!phy_reset_hold && cycle > PHY_RESET_CYCLES + 3 && cycle - hold_changed > 3 &&
            phy_reset_n !== 1'b1) begin
            phy_errors = phy_errors + 1;
            $display("  phy_reset_n %b at cycle %0d, after the count and without hold", phy_reset_n,
                     cycle);
        end
    end

    // ------------------------------------------------------------------------
    // sequence helpers
    // ------------------------------------------------------------------------

    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk_ctrl);
            #1;
        end
    endtask

    task begin_test;
        input [8*64-1:0] name;
        begin
            test_name       = name;
            errors_at_start = errors;
        end
    endtask

    task end_test;
        begin
            check_counters;
            if (errors == errors_at_start) begin
                passed = passed + 1;
                $display("PASS %0s", test_name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", test_name);
            end
        end
    endtask

    // every byte sent, delivered and counted
    task settle;
        integer waited;
        begin
            while (rx_take != rx_put)
                @(posedge clk_ctrl);
            idle(120);
            waited = 0;
            while (expect_take != expect_put && waited < 40000) begin
                @(posedge clk_ctrl);
                waited = waited + 1;
            end
            if (expect_take != expect_put)
                note("expected bytes never delivered", expect_put - expect_take, 0);
            idle(40);
        end
    endtask

    // A good frame is counted in RX_FRAMES once it has been delivered whole,
    // because frames dropped by a receive reset are never counted.
    task good_frame;
        input integer length;
        input integer preamble;
        input integer seed;
        input integer gap;
        begin
            build_frame(length, seed);
            put_frame(preamble, 1'b1, -1, gap);
            expect_frame;
        end
    endtask

    // a frame that one check refuses, counted in counter
    task refused_frame;
        input integer length;
        input integer seed;
        input         bad_fcs;
        input         start;
        input integer error_at;
        input integer counter;
        begin
            build_frame(length, seed);
            if (bad_fcs)
                frame[length - 1] = frame[length - 1] ^ 8'h40;
            put_frame(7, start, error_at, 12);
            expected[counter] = expected[counter] + 1;
        end
    endtask

    task flush_expected;
        begin
            expect_take    = expect_put;
            frame_position = 0;
        end
    endtask

    // ends the receive reset right after a clk_ctrl edge and gives its time
    real rx_reset_end = 0.0;

    task receive_reset;
        input integer cycles;
        begin
            eth_rx_reset = 1'b1;
            idle(cycles);
            eth_rx_reset = 1'b0;
            rx_reset_end = $realtime;
        end
    endtask

    task mdio_transaction;
        input [1:0]  operation;
        input [4:0]  phy;
        input [4:0]  register;
        input [15:0] value;
        integer waited;
        begin
            mdio_command = {operation, 4'd0, phy, register, value};
            mdio_start   = 1'b1;
            mdc_rise     = -1000.0;
            idle(1);
            mdio_start   = 1'b0;
            idle(1);
            if (mdio_busy !== 1'b1)
                note("mdio_busy after mdio_start", mdio_busy, 1);
            waited = 0;
            while (mdio_busy === 1'b1 && waited < 5000) begin
                idle(1);
                waited = waited + 1;
            end
            if (waited + 2 < 64 * 50 || waited + 2 > 66 * 50)
                note("transaction length in control cycles", waited + 2, 64 * 50);
        end
    endtask

    // ------------------------------------------------------------------------
    // sequence
    // ------------------------------------------------------------------------

    integer k;
    integer n;
    integer taken;
    integer frames_before;
    integer drops;
    integer rise_wait;

    initial begin
        if ($test$plusargs("dump")) begin
            $dumpfile("tb_eth_mac.vcd");
            $dumpvars(0, tb_eth_mac);
        end
        $timeformat(-9, 1, " ns", 0);
        $display("tb_eth_mac: receive clock offset %0d ppm", ppm);

        // ---------------------------------------------------------------- start-up
        idle(16);
        rst_ctrl = 1'b0;
        idle(60);

        // a control reset during the configuration count must not restart it
        rst_ctrl = 1'b1;
        idle(8);
        rst_ctrl = 1'b0;
        idle(40);
        checking = 1'b1;
        mdio_checked = 1'b1;

        // ---------------------------------------------------------------- receive
        // The first frames arrive while phy_reset_n is still low.
        begin_test("good frames of 64 to 1518 bytes");
        good_frame(64, 7, 1, 12);
        good_frame(65, 7, 2, 12);
        good_frame(100, 7, 3, 12);
        good_frame(333, 7, 4, 12);
        good_frame(1000, 7, 5, 12);
        good_frame(1517, 7, 6, 12);
        good_frame(1518, 7, 7, 12);
        settle;
        end_test;

        begin_test("preamble of 1 to 7 bytes");
        for (k = 1; k <= 7; k = k + 1)
            good_frame(64 + 3 * k, k, 10 + k, 12);
        settle;
        end_test;

        begin_test("runts of 63 bytes and less");
        refused_frame(63, 21, 1'b0, 1'b1, -1, RX_RUNTS);
        refused_frame(63, 22, 1'b1, 1'b1, -1, RX_RUNTS);
        refused_frame(30, 23, 1'b0, 1'b1, -1, RX_RUNTS);
        good_frame(64, 7, 24, 12);
        settle;
        end_test;

        begin_test("oversize frames of 1519 bytes and more");
        refused_frame(1519, 31, 1'b0, 1'b1, -1, RX_OVERSIZE);
        refused_frame(1519, 32, 1'b1, 1'b1, -1, RX_OVERSIZE);
        refused_frame(2100, 33, 1'b0, 1'b1, -1, RX_OVERSIZE);
        good_frame(1518, 7, 34, 12);
        settle;
        end_test;

        begin_test("bad FCS");
        refused_frame(64, 41, 1'b1, 1'b1, -1, RX_FCS_ERRORS);
        refused_frame(1518, 42, 1'b1, 1'b1, -1, RX_FCS_ERRORS);
        build_frame(200, 43);
        frame[77] = frame[77] ^ 8'h01;
        put_frame(7, 1'b1, -1, 12);
        expected[RX_FCS_ERRORS] = expected[RX_FCS_ERRORS] + 1;
        good_frame(64, 7, 44, 12);
        settle;
        end_test;

        begin_test("RX_ER while RX_DV is high");
        refused_frame(200, 51, 1'b0, 1'b1, 108, RX_PHY_ERRORS);
        refused_frame(64, 52, 1'b0, 1'b1, 71, RX_PHY_ERRORS);
        refused_frame(40, 53, 1'b0, 1'b1, 20, RX_PHY_ERRORS);
        refused_frame(1600, 54, 1'b1, 1'b1, 900, RX_PHY_ERRORS);
        refused_frame(100, 55, 1'b0, 1'b1, 3, RX_PHY_ERRORS);
        good_frame(64, 7, 56, 12);
        settle;
        end_test;

        begin_test("missing start byte");
        refused_frame(100, 61, 1'b0, 1'b0, -1, RX_PHY_ERRORS);
        refused_frame(64, 62, 1'b0, 1'b0, -1, RX_PHY_ERRORS);
        good_frame(64, 7, 63, 12);
        settle;
        end_test;

        begin_test("back-to-back frames at the 12-byte gap");
        for (k = 0; k < 16; k = k + 1)
            good_frame(64, 7, 70 + k, 12);
        for (k = 0; k < 4; k = k + 1)
            good_frame(1518, 7, 90 + k, 12);
        for (k = 0; k < 8; k = k + 1)
            good_frame(64 + 97 * k, 1 + k % 7, 100 + k, 12);
        settle;
        end_test;

        begin_test("rx_ready stalls");
        ready_mode = READY_RANDOM;
        for (k = 0; k < 10; k = k + 1)
            good_frame(64 + 23 * k, 7, 110 + k, 12);
        settle;
        ready_mode = READY_HIGH;
        end_test;

        begin_test("FIFO overflow with rx_ready low, then recovery");
        ready_mode = READY_LOW;
        good_frame(1518, 7, 120, 12);
        good_frame(1518, 7, 121, 12);
        refused_frame(1518, 122, 1'b0, 1'b1, -1, RX_OVERFLOWS);
        good_frame(64, 7, 123, 12);
        while (rx_take != rx_put)
            @(posedge clk_ctrl);
        idle(400);
        ready_mode = READY_HIGH;
        settle;
        for (k = 0; k < 3; k = k + 1)
            good_frame(1518, 7, 124 + k, 12);
        settle;
        end_test;

        begin_test("receive reset, frames waiting and one arriving");
        ready_mode = READY_LOW;
        good_frame(300, 7, 130, 12);
        good_frame(301, 7, 131, 12);
        build_frame(1518, 132);
        put_frame(7, 1'b1, -1, 12);
        while (rx_take < rx_put - 1200)
            @(posedge clk_ctrl);
        allow_drop = 1'b1;
        drops = drops_seen;
        eth_rx_reset = 1'b1;
        idle(8);
        if (rx_in_reset !== 1'b1)
            note("rx_in_reset during a receive reset", rx_in_reset, 1);
        idle(248);
        eth_rx_reset = 1'b0;
        idle(12);
        if (rx_in_reset !== 1'b0)
            note("rx_in_reset 12 cycles after a receive reset", rx_in_reset, 0);
        flush_expected;
        ready_mode = READY_HIGH;
        settle;
        if (drops_seen - drops > 1)
            note("drop markers with no frame being read", drops_seen - drops, 1);
        allow_drop = 1'b0;
        good_frame(200, 7, 133, 12);
        settle;
        end_test;

        begin_test("receive reset cuts a frame being read, stalled");
        ready_mode = READY_LOW;
        good_frame(1518, 7, 140, 12);
        good_frame(300, 7, 141, 12);
        while (rx_take != rx_put)
            @(posedge clk_ctrl);
        idle(100);
        taken = bytes_taken;
        ready_mode = READY_HIGH;
        idle(100);
        ready_mode = READY_LOW;
        idle(2);
        if (bytes_taken - taken < 90)
            note("bytes taken before the stall", bytes_taken - taken, 100);
        allow_drop = 1'b1;
        drops = drops_seen;
        receive_reset(256);
        idle(20);
        ready_mode = READY_HIGH;
        idle(20);
        if (drops_seen - drops != 1)
            note("drop markers for the frame being read", drops_seen - drops, 1);
        flush_expected;
        allow_drop = 1'b0;
        good_frame(64, 7, 142, 12);
        settle;
        end_test;

        begin_test("receive reset cuts a frame being read, streaming");
        ready_mode = READY_LOW;
        good_frame(1518, 7, 150, 12);
        good_frame(1518, 7, 151, 12);
        while (rx_take != rx_put)
            @(posedge clk_ctrl);
        idle(100);
        ready_mode = READY_HIGH;
        idle(300);
        allow_drop = 1'b1;
        drops = drops_seen;
        receive_reset(256);
        idle(40);
        if (drops_seen - drops != 1)
            note("drop markers for the frame being read", drops_seen - drops, 1);
        flush_expected;
        allow_drop = 1'b0;
        good_frame(64, 7, 152, 12);
        settle;
        end_test;

        for (n = 0; n < 2; n = n + 1) begin
            begin_test(n == 0 ? "frame 4 rxc cycles after a receive reset, preamble 7"
                              : "frame 4 rxc cycles after a receive reset, preamble 1");
            receive_reset(256);
            rx_not_before = rx_reset_end + 4.0 * rx_period;
            good_frame(64, n == 0 ? 7 : 1, 160 + n, 12);
            good_frame(64, 7, 162 + n, 12);
            settle;
            rx_not_before = -1.0;
            end_test;
        end

        begin_test("receive clock stopped and restarted");
        idle(100);
        if (rx_clock_ok !== 1'b1)
            note("rx_clock_ok with the clock running", rx_clock_ok, 1);
        rx_clock_run = 1'b0;
        for (k = 0; k < 100 && rx_clock_ok === 1'b1; k = k + 1)
            idle(1);
        if (k < 56 || k > 80)
            note("cycles from clock stop to rx_clock_ok low", k, 64);
        idle(100);
        rx_clock_run = 1'b1;
        for (k = 0; k < 100 && rx_clock_ok !== 1'b1; k = k + 1)
            idle(1);
        if (k > 20)
            note("cycles from clock start to rx_clock_ok high", k, 10);
        idle(20);
        good_frame(64, 7, 170, 12);
        settle;
        end_test;

        // ---------------------------------------------------------------- transmit
        begin_test("transmit preamble, padding, FCS and gap");
        tx_pins_checked = 1'b1;
        idle(10);
        source_run = 1'b0;
        send_tx(14, 201);
        send_tx(42, 202);
        send_tx(59, 203);
        send_tx(60, 204);
        send_tx(61, 205);
        send_tx(100, 206);
        send_tx(1514, 207);
        send_tx(64, 208);
        expected[TX_FRAMES] = expected[TX_FRAMES] + 8;
        idle(1);
        n = wire_frames;
        source_run = 1'b1;
        for (k = 0; k < 8; k = k + 1) begin
            wait (wire_frames > n + k);
            check_wire_frame(1'b1);
            if (k > 0 && wire_gap_seen < 12)
                note("gap before a frame in byte times", wire_gap_seen, 12);
        end
        idle(100);
        end_test;

        begin_test("transmit and receive with phy_reset_hold set");
        phy_reset_hold = 1'b1;
        idle(10);
        n = wire_frames;
        send_tx(80, 210);
        expected[TX_FRAMES] = expected[TX_FRAMES] + 1;
        good_frame(80, 7, 211, 12);
        wait (wire_frames > n);
        check_wire_frame(1'b1);
        settle;
        phy_reset_hold = 1'b0;
        idle(10);
        end_test;

        begin_test("control reset cuts the frame being sent and received");
        n = counted[TX_FRAMES];
        frames_before = wire_frames;
        send_tx(1514, 220);
        build_frame(1518, 221);
        put_frame(7, 1'b1, -1, 12);
        wait (wire_active);
        idle(300);
        tx_pins_checked = 1'b0;
        if (counted[TX_FRAMES] - n > 1)
            note("count_tx_frames pulses of the frame being cut", counted[TX_FRAMES] - n, 1);
        expected[TX_FRAMES] = counted[TX_FRAMES];
        rst_ctrl = 1'b1;
        idle(3);
        if (rgmii_tx_ctl !== 1'b0)
            note("TX_EN 3 cycles into a control reset", rgmii_tx_ctl, 0);
        idle(7);
        rst_ctrl = 1'b0;
        wait (wire_frames > frames_before);
        check_wire_frame(1'b0);
        settle;
        idle(50);
        tx_pins_checked = 1'b1;
        n = wire_frames;
        send_tx(70, 222);
        expected[TX_FRAMES] = expected[TX_FRAMES] + 1;
        good_frame(64, 7, 223, 12);
        wait (wire_frames > n);
        check_wire_frame(1'b1);
        settle;
        tx_pins_checked = 1'b0;
        end_test;

        // ---------------------------------------------------------------- management
        begin_test("MDIO write, clause 22 layout and timing");
        if (mdio_rdata_valid !== 1'b0)
            note("mdio_rdata_valid before any read", mdio_rdata_valid, 0);
        probe_released;
        n = phy_writes;
        mdio_transaction(2'b01, 5'd1, 5'd4, 16'hA5C3);
        if (phy_writes != n + 1)
            note("writes seen by the PHY", phy_writes - n, 1);
        if (phy_last_head !== {2'b01, 2'b01, 5'd1, 5'd4, 2'b10, 16'hA5C3})
            note("write transaction bits after the preamble", phy_last_head,
                 {2'b01, 2'b01, 5'd1, 5'd4, 2'b10, 16'hA5C3});
        if (phy_preamble < 32)
            note("preamble ones", phy_preamble, 32);
        idle(50);
        probe_released;
        end_test;

        begin_test("MDIO read, turnaround released, data sampled on mdc rise");
        n = phy_reads;
        mdio_transaction(2'b10, 5'd1, 5'd4, 16'h0000);
        if (phy_reads != n + 1)
            note("reads seen by the PHY", phy_reads - n, 1);
        if (phy_last_head[31:18] !== {2'b01, 2'b10, 5'd1, 5'd4})
            note("read transaction head", phy_last_head[31:18], {2'b01, 2'b10, 5'd1, 5'd4});
        if (mdio_rdata_valid !== 1'b1 || mdio_rdata !== 16'hA5C3)
            note("read data {valid, data}", {mdio_rdata_valid, mdio_rdata}, {1'b1, 16'hA5C3});
        idle(50);
        probe_released;
        mdio_transaction(2'b10, 5'd1, 5'd29, 16'hFFFF);
        if (mdio_rdata !== 16'h1000 + 29 * 16'h0111)
            note("read data of register 29", mdio_rdata, 16'h1000 + 29 * 16'h0111);
        mdio_transaction(2'b01, 5'd1, 5'd5, 16'h0F0F);
        if (mdio_rdata_valid !== 1'b1 || mdio_rdata !== 16'h1000 + 29 * 16'h0111)
            note("read data kept over a write", mdio_rdata, 16'h1000 + 29 * 16'h0111);
        mdio_transaction(2'b10, 5'd7, 5'd2, 16'h0000);
        if (mdio_rdata !== 16'hFFFF)
            note("read of an absent PHY", mdio_rdata, 16'hFFFF);
        idle(50);
        probe_released;
        end_test;

        // A control reset lands in the data of a write and of a read. The
        // frames must run to their end on the bus, the write must land, and
        // the read's data must be dropped.
        begin_test("control reset lets a running MDIO frame finish");
        n = phy_writes;
        mdio_command = {2'b01, 4'd0, 5'd1, 5'd6, 16'h1234};
        mdio_start   = 1'b1;
        mdc_rise     = -1000.0;
        idle(1);
        mdio_start   = 1'b0;
        idle(50 * 45);
        rst_ctrl = 1'b1;
        idle(8);
        rst_ctrl = 1'b0;
        idle(2);
        if (mdio_busy !== 1'b1)
            note("mdio_busy after a control reset in a write", mdio_busy, 1);
        for (k = 0; k < 5000 && mdio_busy === 1'b1; k = k + 1)
            idle(1);
        if (k + 50 * 45 + 11 < 64 * 50 || k + 50 * 45 + 11 > 66 * 50)
            note("length of the write frame in control cycles", k + 50 * 45 + 11, 64 * 50);
        if (phy_writes != n + 1 || phy_register[6] !== 16'h1234)
            note("register 6 after a write across a control reset", phy_register[6], 16'h1234);
        idle(50);
        probe_released;

        n = phy_reads;
        mdio_command = {2'b10, 4'd0, 5'd1, 5'd7, 16'h0000};
        mdio_start   = 1'b1;
        mdc_rise     = -1000.0;
        idle(1);
        mdio_start   = 1'b0;
        idle(50 * 55);
        rst_ctrl = 1'b1;
        idle(8);
        rst_ctrl = 1'b0;
        for (k = 0; k < 5000 && mdio_busy === 1'b1; k = k + 1)
            idle(1);
        if (phy_reads != n + 1)
            note("PHY reads after a read across a control reset", phy_reads, n + 1);
        if (mdio_rdata_valid !== 1'b0 || mdio_rdata !== 16'h0000)
            note("read data kept across a control reset", mdio_rdata, 0);
        idle(50);
        probe_released;
        mdio_transaction(2'b10, 5'd1, 5'd7, 16'h0000);
        if (mdio_rdata_valid !== 1'b1 || mdio_rdata !== 16'h1000 + 7 * 16'h0111)
            note("register 7 after the reset", mdio_rdata, 16'h1000 + 7 * 16'h0111);
        end_test;

        // ---------------------------------------------------------------- PHY reset
        begin_test("phy_reset_n from configuration and phy_reset_hold");
        if (phy_rise_cycle < PHY_RESET_CYCLES - 2 || phy_rise_cycle > PHY_RESET_CYCLES + 3)
            note("phy_reset_n rise cycle", phy_rise_cycle, PHY_RESET_CYCLES);
        phy_reset_hold = 1'b1;
        idle(3);
        for (k = 0; k < 10 && phy_reset_n !== 1'b0; k = k + 1)
            idle(1);
        if (k > 0)
            note("cycles to phy_reset_n low after 3", k, 0);
        idle(100);
        phy_reset_hold = 1'b0;
        for (rise_wait = 0; rise_wait < 10 && phy_reset_n !== 1'b1; rise_wait = rise_wait + 1)
            idle(1);
        if (rise_wait > 3)
            note("cycles to phy_reset_n high after the hold", rise_wait, 3);
        rst_ctrl = 1'b1;
        idle(8);
        rst_ctrl = 1'b0;
        idle(50);
        if (phy_errors > 0)
            note("phy_reset_n errors", phy_errors, 0);
        end_test;

        // ---------------------------------------------------------------- end
        $display("tb_eth_mac: %0d passed, %0d failed (receive clock %0d ppm)", passed, failed, ppm);
        if (failed > 0)
            $fatal(1, "tb_eth_mac: failed");
        $finish;
    end

    initial begin
        #3_000_000;
        $display("FAIL time limit in %0s", test_name);
        $fatal(1, "tb_eth_mac: time limit");
    end

endmodule
