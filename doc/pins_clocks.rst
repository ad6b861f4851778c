=============================================
Slice Correlator: Pins, Clocks and Resets
=============================================

1 Design
========

The image uses the left and right banks (2, 3, 6 and 7) at 2.5 V for the 24
input lanes, the 8 output lanes, the machine clock and the event marker, and
the top bank 1 at 2.5 V for Ethernet. Three PLLs take their reference from
the machine clock pin. PLL_A makes the algorithm clock, PLL_L and PLL_R
make the 240 MHz edge clocks of the left and right banks, and PLL_R also
makes the event clock. Each of
the four lane banks has its own edge clock gate (ECLKSYNCB) and divider
(CLKDIVF), which give the four word domains W0 to W3. The control domain
runs on the 125 MHz board reference and is independent of the machine
clock.

``clock_reset`` (``rtl/clk``) holds the PLLs, the edge clock gates and
dividers, the start-up sequencer, the clock monitor, one reset synchronizer
per domain and lane, and the event marker capture, delay and tag counter.
``event_phase`` is the phase counter of one domain. ``lane_in_phy`` and
``lane_out_phy`` (``rtl/io``) wrap the delay line and gearboxes of one lane.
The pin plan is written by ``pnr/gen_pins.py`` into ``pnr/pfcorr.lpf``.

2 Banks and Pins
================

2.1 Banks
---------

The banks are used as follows. Every LVDS pair is a complete pair of the
CABGA381 package. Pins with a clock, PLL or VREF function are kept out of
the lane plan except where that function is wanted.

==== ====== ====== =================================================== ==========
Bank Side   VCCIO  Signals                                             Pairs used
==== ====== ====== =================================================== ==========
7    left   2.5 V  W0: input lanes 0 to 5, output lanes 0 and 1        8 of 16
6    left   2.5 V  W1: input lanes 12, 13, 16, 17, 20, 21, output 2, 3 8 of 16
2    right  2.5 V  W2: input lanes 6 to 11, output lanes 4 and 5       8 of 17
3    right  2.5 V  W3: input lanes 14, 15, 18, 19, 22, 23, output 6, 7 10 of 16
                   machine clock, event marker
1    top    2.5 V  RGMII, MDC, MDIO, PHY reset, 125 MHz reference      16 pins
==== ====== ====== =================================================== ==========

2.2 Pin Rules
-------------

``pnr/gen_pins.py`` reads the package map and pin functions from the
Trellis I/O database and applies the rules below, in this order. The LPF is
its output and is not edited by hand. ``--check`` compares the plan with the
top-level ports of a yosys JSON netlist, and ``--table`` prints the pin
table.

1. The machine clock takes the pair whose true pin is ``LRC_GPLL0T_IN``,
   the dedicated input of the lower-right PLL.
2. The event marker takes the plain pair nearest to the machine clock.
3. Output lanes take the first plain A/B pairs of their bank by row, since
   true LVDS outputs exist only there.
4. Input lanes take the remaining plain pairs by row, in lane order.
5. The 125 MHz reference takes ``PCLKT1_0`` and the RGMII receive clock
   ``PCLKT1_1``. The other Ethernet pins take the plain pins of bank 1 by
   column, receive pins first, then transmit, then MDC, MDIO and PHY reset.

An LVDS pair is one port of the design. Only its true ball is named in the
LPF, with ``IO_TYPE=LVDS``, and nextpnr takes the complement ball with it.
Inputs have the 100 Ω on-die termination (``DIFFRESISTOR=100``).

2.3 Lane Pins
-------------

The lane pins are listed below. The site gives the side, row and pin letter
of the true pin.

============ ==== ==== ==== ====== ============ ==== ==== ==== ======
Port         Bank Ball N    Site   Port         Bank Ball N    Site
============ ==== ==== ==== ====== ============ ==== ==== ==== ======
rx_lane[0]   7    B5   C5   PL11C  rx_lane[12]  6    H1   K1   PL53C
rx_lane[1]   7    A3   B3   PL14C  rx_lane[13]  6    L4   L5   PL56C
rx_lane[2]   7    C3   D3   PL17C  rx_lane[14]  3    N18  P17  PR53C
rx_lane[3]   7    F4   E3   PL20A  rx_lane[15]  3    R16  R17  PR56C
rx_lane[4]   7    E5   F5   PL20C  rx_lane[16]  6    N4   P5   PL83C
rx_lane[5]   7    A2   B1   PL35A  rx_lane[17]  6    N3   M3   PL86A
rx_lane[6]   2    E16  F16  PR11C  rx_lane[18]  3    P19  P18  PR83C
rx_lane[7]   2    E18  F18  PR14C  rx_lane[19]  3    P20  R20  PR86A
rx_lane[8]   2    G16  H16  PR17C  rx_lane[20]  6    L3   L2   PL86C
rx_lane[9]   2    H18  H17  PR20A  rx_lane[21]  6    N2   M1   PL89A
rx_lane[10]  2    J17  J16  PR20C  rx_lane[22]  3    T20  U20  PR86C
rx_lane[11]  2    K16  K17  PR29A  rx_lane[23]  3    T19  R18  PR89A
tx_lane[0]   7    C4   B4   PL14A  tx_lane[4]   2    D18  E17  PR14A
tx_lane[1]   7    E4   D5   PL17A  tx_lane[5]   2    F17  G18  PR17A
tx_lane[2]   6    K2   J1   PL53A  tx_lane[6]   3    N16  M17  PR53A
tx_lane[3]   6    M4   N5   PL83A  tx_lane[7]   3    N19  N20  PR83A
============ ==== ==== ==== ====== ============ ==== ==== ==== ======

2.4 Clock, Marker and Ethernet Pins
-----------------------------------

The remaining pins are listed below. The outputs of bank 1 use the fast
slew rate, and MDIO has a pull-up.

============ ==== ==== ==== ====== ========== =================================
Port         Bank Ball N    Site   Standard   Use
============ ==== ==== ==== ====== ========== =================================
machine_clk  3    U16  T17  PR92C  LVDS       40 MHz, PLL_R dedicated input
event_marker 3    U18  U17  PR92A  LVDS       event marker
ref_clk_125  1    B12       PT71A  LVCMOS25   control clock, PCLKT1_0
rgmii_rxc    1    D11       PT69A  LVCMOS25   receive clock, PCLKT1_1
rgmii_rx_ctl 1    A12       PT76A  LVCMOS25
rgmii_rxd[0] 1    A13       PT76B  LVCMOS25
rgmii_rxd[1] 1    B13       PT78A  LVCMOS25
rgmii_rxd[2] 1    C13       PT78B  LVCMOS25
rgmii_rxd[3] 1    D13       PT80A  LVCMOS25
rgmii_txc    1    E13       PT80B  LVCMOS25
rgmii_tx_ctl 1    A14       PT83A  LVCMOS25
rgmii_txd[0] 1    C14       PT83B  LVCMOS25
rgmii_txd[1] 1    D14       PT85A  LVCMOS25
rgmii_txd[2] 1    E14       PT85B  LVCMOS25
rgmii_txd[3] 1    A15       PT103A LVCMOS25
mdc          1    B15       PT105A LVCMOS25
mdio         1    C15       PT105B LVCMOS25   pull-up
phy_reset_n  1    D15       PT107A LVCMOS25
============ ==== ==== ==== ====== ========== =================================

2.5 Frequency Constraints
-------------------------

The LPF constrains the three clock pins, the machine clock at 40 MHz and
both 125 MHz clocks. nextpnr derives every PLL output, edge clock and word
clock from the machine clock and the PLL settings, so the same LPF serves
both grades. A frequency constraint on an internal net is not used, because
nextpnr ignores one whose net is missing with only a warning.

3 Clocks
========

3.1 Clock Plan
--------------

The clocks are listed below.

=============== ======================================= ======= ======= ==========
Clock           Source                                  Grade 8 Grade 7 Network
=============== ======================================= ======= ======= ==========
machine_clk     pin, PLL reference and clock monitor    40      40      none
event_clk       PLL_R CLKOS, zero phase                 40      40      global
algo_clk        PLL_A CLKOP                             120     100     global
edge_clk[3:0]   PLL_L or PLL_R CLKOP through ECLKSYNCB  240     240     edge clock
word_clk[3:0]   CLKDIVF ÷2                              120     120     global
control_clk     ref_clk_125 pin                         125     125     global
rgmii_rxc       pin                                     125     125     global
=============== ======================================= ======= ======= ==========

Frequencies are in MHz. Eight global clocks are used. All clocks derived from
the machine clock are mesochronous, with fixed but unknown phases after lock.

3.2 PLL Settings
----------------

Every PLL feeds back from CLKOP and has zero output phase (CPHASE equal to
the divider minus one). The settings are given below. The VCO is the phase
detector frequency times CLKFB_DIV times the CLKOP divider.

====== ===== ======== ========= ========= ========= ========= ============= =============
PLL    Grade CLKI_DIV CLKFB_DIV CLKOP_DIV CLKOS_DIV PFD MHz   VCO MHz       Outputs MHz
====== ===== ======== ========= ========= ========= ========= ============= =============
PLL_A  8     1        3         4         none      40        480           120
PLL_A  7     2        5         6         none      20        600           100
PLL_L  both  1        6         2         none      40        480           240
PLL_R  both  1        6         2         12        40        480           240, 40
====== ===== ======== ========= ========= ========= ========= ============= =============

``clock_reset`` checks the settings at elaboration and stops with an error
when a VCO leaves 400 to 800 MHz, a phase detector leaves 3.125 to 400 MHz,
the event clock differs from the machine clock, or the edge or algorithm
clock is off its plan. The grade is chosen with the ``PF_GRADE7`` define.

3.3 PLL Placement and Reference
-------------------------------

nextpnr places PLL_R in the lower-right corner, on the dedicated path from
the machine clock pin, PLL_A in the upper-right corner and PLL_L in the
lower-left corner. PLL_A and PLL_L take the pin over fabric routing, 4.2 ns
and 5.1 ns in the proof run against 0.25 ns for PLL_R. A global buffer on
the machine clock would avoid the fabric, but nextpnr leaves a user DCCA
whose sinks include a PLL input unrouted, without an error, once its eight
fabric-capable globals are taken. The event clock therefore comes from
PLL_R, so that its phase against the marker pin does not move with a fabric
route from seed to seed. The fourth PLL is spare.

3.4 Edge Clocks and Dividers
----------------------------

Each side has two CLKDIVF. CLKDIV0 can only take edge clock index 0 and
CLKDIV1 index 1, of either bank of the side. nextpnr puts the gearboxes of
every bank on index 0, so the two dividers of a side cannot both sit on
their own bank's gearbox clock. The arrangement below is used instead.

====== ==== ================== ====================== ==============
Domain Bank Gearbox gate       Divider input          Divider
====== ==== ================== ====================== ==============
W0     7    ECLKSYNC0, bank 7  the gearbox gate       left CLKDIV0
W1     6    ECLKSYNC0, bank 6  ECLKSYNC1, bank 6      left CLKDIV1
W2     2    ECLKSYNC0, bank 2  ECLKSYNC1, bank 2      right CLKDIV1
W3     3    ECLKSYNC0, bank 3  the gearbox gate       right CLKDIV0
====== ==== ================== ====================== ==============

The second gate of W1 and W2 has the same PLL output and the same STOP as
the gearbox gate and is pinned to its site with a BEL attribute. Both gates
restart on STOP release, and if they restart one edge apart, the divider of
that bank runs one edge clock cycle off its gearboxes. The word alignment of
every lane is done in the fabric, so such an offset moves a lane's bit
offset and does not stop it.

4 Resets
========

4.1 Domain Resets
-----------------

Every reset is active high and is used synchronously by its domain. The
control domain computes a hold level for each domain and lane, and a
synchronizer in the destination clock asserts the reset at once and releases
it on the third clean edge. The units take their reset through local
two-flop copies, which follow it on clock edges. At a clock loss or a PLL
unlock the sequencer therefore raises every hold a step before it stops the
clocks (section 5), so that every copy, unit and register bridge is in reset
before its clock stops and on its first edge back. The resets and their hold
conditions are listed below.

================= ============= ====================================================
Reset             Clock         Held while
================= ============= ====================================================
control_rst       control_clk   16 cycles after configuration or soft_reset_control
event_rst         event_clk     start-up not done or soft_reset_event
algo_rst          algo_clk      start-up not done or soft_reset_algo
algo_phase_rst    algo_clk      as algo_rst (the same signal)
algo_bank_rst     algo_clk      as algo_rst, through a synchronizer of its own
word_rst[w]       word_clk[w]   start-up not done or soft_reset_word[w]
word_bank_rst[w]  word_clk[w]   as word_rst[w], through a synchronizer of its own
word_phase_rst[w] word_clk[w]   as word_rst[w] (the same signal)
lane_rst[l]       word of lane  as word_rst of its domain, or soft_reset_lane[l]
ddr_rst[w]        none          gearbox reset of the start-up sequence, and from
                                the start of a halt step
================= ============= ====================================================

The phase resets serve the ``event_phase`` counters. An event reset sets the
tag to 8'hFF and leaves the phase counters running, so they take the reset
of their own domain only; the next marker then carries the restarted tag.
The marker toggle is never reset, because a cleared toggle would look like a
marker to every counter. ``algo_bank_rst`` and ``word_bank_rst`` reset the
algorithm and word register banks and their bridge halves. Each takes the
same hold as its domain reset through a second synchronizer, which the
placer keeps beside the bank, and may leave reset one cycle apart from it.

4.2 Software Reset Inputs
-------------------------

The software reset inputs are register levels in the control domain, held
by software for as long as the reset is wanted. They are not stretched, so
a level must stay at least three cycles of the slowest destination clock,
75 ns for the event clock. ``soft_reset_control`` restarts the 16-cycle
control reset and does not touch the other domains.

5 Start-up Sequence
===================

The sequencer runs in the control clock, so it works while the machine clock
is missing. It runs at configuration and after every clock loss or PLL
unlock. Its steps are listed below.

===== ========================================================== ================
Step  Action                                                     Leaves after
===== ========================================================== ================
1     PLLs in reset, edge clocks stopped, dividers and gearboxes 257 cycles and
      in reset, every domain held                                the machine
                                                                 clock present
2     PLL reset released                                         all three LOCK
                                                                 and 17 cycles
3     edge clocks still stopped                                  17 cycles
4     dividers and gearboxes released while the edge clocks are  17 cycles
      stopped
5     edge clocks started                                        17 cycles
6     domain holds released, start-up done                       next loss
===== ========================================================== ================

The sequencer takes its timer compares, the lock and the abort condition
through flops, so every step lasts one cycle beyond its count of 256 or 16.
A loss or an unlock seen in steps 1 and 2 restarts step 1 one cycle later.
Seen in a later step, it starts a halt step one cycle later: start-up done
falls, so every domain hold rises, and the gearboxes are reset, which puts
every output line at 0. The PLLs, the edge clocks and the dividers keep
running for the 17 cycles of the halt step, in which every local reset copy
takes its reset, and step 1 follows. This relies on the PLL outputs running
on without their reference, as the PLL model does (section 6).

The gearboxes leave reset together with the dividers and before the edge
clocks start, so that every gearbox of a bank starts on the divider's first
edge. The domain logic leaves reset only after the word clocks run. In the
simulation, start-up finishes 6.56 µs after configuration on grade 8 and
7.36 µs on grade 7 (four-state run), with the model's lock time of 32 phase-detector cycles.

6 Clock Monitor and Clock Loss
==============================

A toggle flip-flop clocked by the machine clock pin is watched in the
control clock through a three-flop synchronizer. The figures are as
follows.

================================ ==============================================
Item                             Value
================================ ==============================================
loss                             64 control cycles (512 ns) without a toggle
return                           128 toggles without a gap (3.2 µs)
PLL reset after a loss           at least 256 control cycles (2 µs)
loss report                      ``clock_loss``, one control-cycle pulse, one
                                 cycle after machine_ok falls
================================ ==============================================

On a loss every machine-derived domain is held, every PLL is reset a halt
step later, and the release waits for the return, the PLL reset time, all
three LOCK signals and the start-up sequence. The toggle is used because a PLL keeps running
without its reference and LOCK holds its last value. The loss pulse is
counted by the register block. A gap shorter than 64 control cycles is not a
loss. It shifts the next markers against the free-running event clock,
and every phase counter reloads once with a phase error. A marker held high
across the gap is taken once, on its rising edge, so it gives one tag step
and one marker toggle.

7 Event Marker and Tag
======================

The event clock samples the marker pin once per cycle, and the rising edge
of the sampled marker starts a countdown that delays it by ``marker_delay``
cycles, 0 to 35, an event-domain register value clamped at 35. Each delayed
marker increments the 8-bit tag, which leaves reset at 8'hFF, and flips
``marker_toggle``. ``marker_tag`` carries the tag of the latest marker and
is stable for 36 machine cycles after the toggle. The marker is taken by the
input register of its own pad behind a DELAYF fixed at 120 taps, on the
event clock from PLL_R. Both paths are dedicated but for PLL_R's short
feedback net, which routes the same on every seed, so the sampling point
against the pins does not move. Its budget is given in section 13.

8 Event Phase Counter
=====================

``event_phase`` synchronizes the toggle with three flip-flops that are never
reset. The counter shows phase 0 three clock cycles after the toggle reaches
its input. A marker is on time when it falls on the counter's phase 0 or one
cycle either side, and the counter is then left alone. Any other marker
reloads the counter to phase 0, sets the tag from a copy of ``marker_tag``
taken in the cycle before, and gives a one-cycle ``phase_error``. The tag
steps with the counter at the wrap. A marker on or after phase 0 rewrites
it, and the tag of an early marker is taken at the wrap in place of the
step, so that a tag restarted by an event reset is followed in every case.
The first marker after reset loads the counter without an error.

9 Module Ports
==============

9.1 clock_reset
---------------

The ports of ``clock_reset`` are listed below.

================== ===== ===== ============ ===============================================
Port               Dir   Width Clock        Meaning
================== ===== ===== ============ ===============================================
machine_clk        in    1     pin          machine clock pin
event_marker       in    1     pin          event marker pin
control_clk        in    1     pin          125 MHz reference
soft_reset_control in    1     control      restart the control reset
soft_reset_event   in    1     control      hold the event domain
soft_reset_algo    in    1     control      hold the algorithm domain
soft_reset_word    in    4     control      hold word domain w
soft_reset_lane    in    24    control      hold input lane l
control_rst        out   1     control      control domain reset
pll_locked         out   3     control      LOCK of PLL_A, PLL_L, PLL_R
machine_clock_ok   out   1     control      machine clock present
startup_done       out   1     control      machine-derived domains released
clock_loss         out   1     control      one pulse per clock loss
event_clk          out   1                  event clock
algo_clk           out   1                  algorithm clock
edge_clk           out   4                  edge clock of W0 to W3, gearboxes only
word_clk           out   4                  word clock of W0 to W3
event_rst          out   1     event        event domain reset
algo_rst           out   1     algorithm    algorithm domain reset
algo_phase_rst     out   1     algorithm    reset of the algorithm phase counter
algo_bank_rst      out   1     algorithm    reset of the algorithm register bank
word_bank_rst      out   4     word w       reset of the word register banks
word_rst           out   4     word w       word domain reset
word_phase_rst     out   4     word w       reset of the word phase counter
lane_rst           out   24    word of lane input lane reset
ddr_rst            out   4     none         gearbox reset of W0 to W3
marker_delay       in    6     event        MARKER_DELAY register
marker_toggle      out   1     event        flips on every delayed marker
marker_tag         out   8     event        tag of the latest marker
================== ===== ===== ============ ===============================================

9.2 Lane Phys
-------------

``lane_in_phy`` passes the pad through a DELAYF (``USER_DEFINED``, tap 0
after LOADN) to an IDDRX2F and gives ``rx_nibble[3:0]`` per word clock, the
earliest bit in bit 3. ``delay_move``, ``delay_direction``, ``delay_loadn``
and ``delay_cflag`` connect the DELAYF to the receiver. ``lane_out_phy``
takes ``tx_nibble[3:0]`` per word clock and sends bit 3 first through an
ODDRX2F. Both take ``edge_clk``, ``word_clk`` and ``ddr_rst`` of their word
domain.

10 Simulation Models
====================

``sim/prims`` holds the project's own behavioural models of EHXPLLL,
ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F, ODDRX2F, IDDRX1F and ODDRX1F, with the
port and parameter names of the ECP5 primitives. They use ``timescale 1ps``
and timing controls, so Verilator needs ``--timing --timescale 1ps/1ps``.

The PLL model is the same in both flavours. Its outputs are locked to the
reference edges with a fixed phase, and its VCO runs on at the last period
when the reference stops. LOCK rises after ``PF_PLL_LOCK_CYCLES`` (32)
phase-detector cycles, holds its value when the reference stops and is
cleared only by RST. Settings outside the device ranges stop the run.

The cycle-based flavour is the default. The ``PF_PRIMS_TIMED`` define
selects the timed flavour, which differs as follows.

======= ================================== =====================================
Model   Cycle-based                        Timed
======= ================================== =====================================
DELAYF  no delay on data                   25 ps per tap (``PF_DELAY_TAP_PS``)
IDDRX2F samples at both edge clock edges   a data change within 100 ps before
                                           or after an edge gives a random bit
                                           (``PF_IDDR_SETUP_PS``,
                                           ``PF_IDDR_HOLD_PS``)
======= ================================== =====================================

DELAYF moves one tap when MOVE falls, towards more delay when DIRECTION is
0, and LOADN low returns it to DEL_VALUE. CFLAG is high at tap 127 with
DIRECTION 0 or at tap 0 with DIRECTION 1. IDDRX2F gives Q0 as the earliest
bit, and ODDRX2F sends D0 first. CLKDIVF models DIV "2.0" only. The tap
size, the set-up and hold window and the lock time are assumed figures.

11 Verification
===============

The following benches and runs cover this document.

============================ =====================================================
Run                          Checks
============================ =====================================================
``sim/prims/run.sh``         Phase counter cases. Start-up, clock periods and
                             gearbox release on both grades, marker spacing and
                             tags, a MARKER_DELAY change, lane, word and event
                             resets, a 300 ns glitch and a 3 µs clock loss, also
                             under Verilator. Lint of the clock and phy RTL.
``sim/lane_rx_timed/run.sh`` Two timed lanes with phase offset, jitter and drift.
                             Tap scan, first use on event 20, a skew jump masked
                             for 24 events, an eye jump, forced centre moves up
                             and down, negative skews and the window edges, the
                             other lane undisturbed, and lock over a sweep of
                             data phases.
``pnr/io_proof/run.sh``      Pins, edge clocks and dividers on four banks, three
                             PLLs, both grades, with every sink routed.
============================ =====================================================

All 19 cases of the timed lane bench pass. The receiver moves its delay in a
CENTRE frame of its own, at one tap per word cycle, so the worst move of 56
taps ends 58 cycles after the scan decision. The RGMII budget is given in
section 12, and that of the lanes and the marker in section 13.

12 RGMII Timing Budget
======================

12.1 Receive
------------

The PHY adds the clock delay on the receive side, so RXC reaches the pins
centred in each half-period data window and the pins are taken by IDDRX1F
on RXC. Inside the FPGA the clock takes the longer path, so each data input
passes a DELAYF fixed at 32 taps ahead of its IDDRX1F. The window at the
FPGA balls is derived below from the figures of the RGMII specification,
version 2.0, for a transmitter with the delay inside.

================================================ ========= ======== ==================
Item                                             Set-up ns Hold ns  Source
================================================ ========= ======== ==================
PHY output, data around RXC (TsetupT, TholdT)    1.2       1.2      RGMII 2.0, assumed
                                                                    met by the PHY
RXC against RXD and RX_CTL trace mismatch        −0.1      −0.1     board, assumed
Window at the FPGA balls                         1.1       1.1
RGMII receiver requirement (TsetupR, TholdR)     1.0       1.0      RGMII 2.0
Margin of the board                              0.1       0.1
================================================ ========= ======== ==================

The FPGA must take every receive input inside the 1.1 ns either side of the
RXC edge at its balls. The clock reaches the IDDRX1F through a DCCA and a
global network, and the data through the input buffer alone. In nextpnr's
routing the rgmii_rxc ball reaches its PCLKT1_1 entry only through its
DLLDEL, so the routed clock takes fabric wires to the DCCA instead (section
12.3).
With D_clock the delay from the rgmii_rxc ball to the SCLK of an IDDRX1F,
D_data the delay from its data ball to its D input, DELAYF included, and
t_SU and t_H the
set-up and hold times of the IDDRX1F, every receive input must meet the
condition below.

   t_SU − 1.1 ns ≤ D_clock − D_data ≤ 1.1 ns − t_H

12.2 Transmit
-------------

The PHY adds the clock delay on the transmit side as well, so the image
sends TXC edge aligned with the data. TXC comes from an ODDRX1F with D0 at
1 and D1 at 0, and TX_CTL and TXD from ODDRX1F registers on the same control
clock. All six pins have the same I/O type (LVCMOS25, fast slew) in bank 1.
The budget is given below.

================================================ ============== ===================
Item                                             Value          Source
================================================ ============== ===================
Data to TXC skew at the FPGA balls (TskewT)      −0.5 to 0.5 ns RGMII 2.0
TXC against TXD and TX_CTL trace mismatch        −0.1 to 0.1 ns board, assumed
FPGA share, data minus TXC clock-to-pad          −0.4 to 0.4 ns
TXC duty cycle                                   45 to 55 %     RGMII 2.0
Duty cycle of ref_clk_125                        45 to 55 %     oscillator, assumed
================================================ ============== ===================

TXC repeats the duty cycle of the control clock at the ODDRX1F, so the
oscillator figure carries straight to the pin.

12.3 Checks on the Routed Design
--------------------------------

The budget rests on the routed delays listed below, which the
out-of-context runs of the MAC do not cover.

===== ============================================================================
Check Condition
===== ============================================================================
1     The five IDDRX1F and six ODDRX1F are placed in the IOLOGIC of their own
      pads.
2     D_clock − D_data of rgmii_rx_ctl and rgmii_rxd[3:0] lies inside the window
      of section 12.1.
3     The clock-to-pad time of rgmii_tx_ctl and rgmii_txd[3:0] differs from
      that of rgmii_txc by at most 0.4 ns.
===== ============================================================================

``tools/rgmii_check.py`` runs the three checks on the routed JSON and the
report JSON of one run. It prints one table of the checks and a second one
that gives every term of the paths with its source. Its exit status is 1 if
a check fails, or if a cell, net, route, report section or database figure
that it needs is missing. ``make pnr-summary`` runs it on every seed.

nextpnr does not time pins, so the tool follows each path through the
routing recorded in the routed JSON, from the balls through the DCCA and the
global network to the IOLOGIC, and prices every pip with the delay that
nextpnr's chip database gives it for the grade of the run, fanout adder
included. nextpnr-ecp5 runs the tool itself with ``--run`` for this look-up.
Buffer and IOLOGIC figures come from the Project Trellis timing database
from which the chip database is built. Every figure is a range from minimum
to maximum, and a difference is taken between the minimum of one path and
the maximum of the other. The clock input shared by the six transmit pins
is left out of their differences.

The IDDRX1F outputs are the only pin nets that nextpnr times. The tool
prices them in the same way and fails unless its figures give the arrivals
of the report to within 1.5 ps, once the fixed 0.5 ns clock-to-out that
nextpnr gives every IOLOGIC is added. This ties the pip delays to the run
and its grade.

The figures of the checks are read or assumed as listed below.

================================================ ============== ============== ==========================
Figure                                           Grade 8 ns     Grade 7 ns     Source
================================================ ============== ============== ==========================
IOLOGIC placement, route of every net on a path  per run        per run        routed JSON
Pips with a Trellis timing class                 per route      per route      chip database
Pips without a timing class                      0.050 each     0.050 each     assumed, nextpnr default
Global network joins without a pip               0              0              assumed, nextpnr has none
DCCA, CLKI to CLKO                               0              0              assumed, nextpnr holds 0
Input buffer LVCMOS25, PAD to PADDI              0.826 to 0.876 0.857 to 0.940 timing database
DELAYF of the receive data, 32 taps              0.800          0.800          assumed, 25 ps a tap
IDDRX1F set-up and hold of D, rising CLK         0.305, 0.197   0.353, 0.215   timing database
IDDRX1F set-up and hold of D, falling CLK        0.305, 0.197   0.353, 0.215   assumed equal to rising
ODDRX1F, CLK to IOLDO                            0.739 to 0.743 0.861 to 0.865 timing database
Output buffer LVCMOS25, PADDO to PAD             1.736 to 1.766 1.841 to 1.844 timing database
================================================ ============== ============== ==========================

The pips without a timing class are those between pad and IOLOGIC, those of
the dedicated clock entries and those of the global network. nextpnr joins
the spine, tap and branch wires of the global network without a pip, and
the tool finds these joins from the Trellis layout of the device. The timing
database has no slew rate, so check 3 fails unless the six transmit pins
have the same I/O type and slew. nextpnr's own timer gives every IOLOGIC a
fixed 0.1 ns set-up and 0.5 ns clock-to-out in place of the database
figures, and only the clock-to-out is used, for the comparison with the
report.

The global network, the DCCA and the dedicated pips of the clock entry
have no characterized delay, so about 0.6 ns of D_clock is assumed. The part
of D_clock read from the routing is the fabric route from the rgmii_rxc ball
to its DCCA. In nextpnr's routing graph that ball (PT69A) reaches the
dedicated PCLKT1_1 entry only through its DLLDEL, which the image does not
use. The clock therefore reaches its DCCA through fabric wires and a PCLKCIB
entry, and that delay changes from seed to seed. The ref_clk_125
ball (PT71A) has a pip straight to its dedicated entry. A later clock moves
the capture towards the end of the data window, so the upper bound of check
2 was the one at risk. Without the DELAYF the routed difference reached
0.750 to 1.379 ns over the runs of both grades, against an upper bound of
0.885 ns on grade 7. The 32 taps take 0.800 ns off it, which leaves room on
both sides for a tap between 20 and 30 ps and for the unpriced global
network, whose delay adds to D_clock.

13 Lane and Marker Timing Budget
================================

13.1 Input Lanes
----------------

Each input lane is sampled by its IDDRX2F on both edges of the bank's
240 MHz edge clock. The edge clock is mesochronous with the sender and no
clock travels with the data, so the DELAYF ahead of the IDDRX2F places the
sampling point in the eye (specification section 4.5). The eye at the FPGA
balls and the opening left at the IDDRX2F are derived below. The
specification gives only the bit rate, so the sender and board figures are
assumed.

================================================ ======= ======= =================
Item                                             Grade 8 Grade 7 Source
                                                 ns      ns
================================================ ======= ======= =================
Bit period at 480 Mb/s                           2.083   2.083   specification
Sender jitter, peak to peak                      −0.300  −0.300  upstream, assumed
Skew within the pair, board and cable            −0.100  −0.100  board, assumed
Intersymbol interference, board and cable        −0.200  −0.200  board, assumed
Eye at the FPGA balls                            1.483   1.483
Edge clock jitter, PLL and edge clock tree       −0.150  −0.150  assumed
Edge clock duty-cycle error                      −0.100  −0.100  assumed
IDDRX2F set-up and hold of D                     −0.382  −0.420  timing database
Opening at the IDDRX2F                           0.851   0.813
================================================ ======= ======= =================

The receiver finds the opening with the tap scan of specification section
4.5. The timing database has no DELAYF, so the 25 ps tap of the primitive
models is assumed. The delay line figures are given below.

================================================ ======================== =================
Item                                             Value                    Source
================================================ ======================== =================
DELAYF tap                                       0.025 ns                 assumed
DELAYF range, 127 taps                           3.175 ns, 1.52 bits
Scan step, 8 taps                                0.200 ns                 specification
Scan span, 16 settings                           3.000 ns, 1.44 bits      specification
One bit period and the opening                   2.935 ns (grade 8),
                                                 2.897 ns (grade 7)
Good settings in one opening                     at least 4
Centre setting inside the opening                at least 0.200 ns either
                                                 side
================================================ ======================== =================

The scan span exceeds one bit period and the opening together, so every
scan holds one whole opening whatever the phase of the data. With four good
settings the centre setting lies at least one step inside the opening on
each side, also when an even run takes its lower middle tap. The lane does
not move its delay while aligned, so this step is the margin left for drift.

Inside the FPGA the edge clock runs from the bank's edge clock gate
(ECLKSYNCB) through the edge clock buffer and the bank's edge clock wires to
every IDDRX2F. The data runs from the ball through the input buffer and the
DELAYF. With D_clock the delay from the gate to the ECLK of a lane's
IDDRX2F and D_data the delay from its ball to its D input at tap 0, the
difference D_clock − D_data sets where the scan finds the opening. The scan
absorbs it modulo one bit period, and its whole bits move the lane's frame
offset. The receiver window of specification section 4.5 keeps two bits
(4.167 ns) beyond the upstream skew, the word clock start-up and the marker
crossing. These two bits must hold the scan span and the spread of the
difference among the lanes of one bank, so the routed design must meet the
condition below for the input lanes of every bank.

   max(D_clock − D_data) − min(D_clock − D_data) ≤ 4.167 ns − 3.000 ns = 1.167 ns

A delay common to every lane of a bank, such as the PLL reference route or
the gate, moves the bank's word clock against the event clock. The marker
crossing takes it up in its one word cycle of uncertainty.

13.2 Output Lanes
-----------------

Each output lane is serialized by an ODDRX2F on its bank's edge clock and
carries no clock. The specification gives the next layer's receiver no
figure for lane-to-lane or clock skew, so the budget covers the FPGA share
only and its bound is assumed. A receiver such as that of specification
section 4.5 finds the phase of each lane with its own scan, so only whole
bits of skew count against its window. The FPGA share is given below.

================================================ ======================== =========================
Item                                             Value                    Source
================================================ ======================== =========================
Frame start between word domains, divider        up to 6 bits, 12.500 ns  specification
start-up and marker crossing
Gate-to-ball spread over the eight lanes         up to 1 bit, 2.083 ns    assumed
FPGA share                                       up to 7 bits, 14.583 ns
Lane skew window of this image's receivers       25 ns                    architecture, assumed
                                                                          upstream figure
================================================ ======================== =========================

Every transmitter starts its frame at the same word phase of its own
domain, and the phase counters of the four domains differ by up to one word
cycle of marker crossing and two bits of divider start-up. The gate-to-ball
time runs from the bank's edge clock gate through the edge clock wires and
the ODDRX2F to the ball. The phases of the four gates fall inside the frame
start term.

13.3 Event Marker
-----------------

The marker is taken on the rising event clock by the input register of its
own pad (IOLOGIC in IREG mode), behind a DELAYF fixed at 120 taps. The event
clock is CLKOS of PLL_R at zero phase. PLL_R takes the machine clock from
its pin over the dedicated path and feeds back from CLKOP over a routed net,
so its outputs lead the machine clock at the PLL input by the delay of that
net. This short feedback net is the only fabric route on the clock and data
paths of the marker.

The specification gives no phase for the marker. It is assumed to change
with the rising edge of the machine clock at the sender, which gives the
window at the balls below.

================================================ ================== =================
Item                                             Value ns           Source
================================================ ================== =================
Machine clock period                             25.000             specification
Marker change after the rising machine clock     1.000 to 4.000     upstream, assumed
edge at the sender
Marker pair against the machine clock pair       −0.500 to 0.500    board, assumed
Marker stable at the balls, from a rising edge   4.500 to 25.500
================================================ ================== =================

With D_clock the delay from the machine_clk ball to the CLK of the marker
register, D_data the delay from the event_marker ball to its D input, and
t_SU and t_H its set-up and hold times, the register samples the balls at
S = D_clock − D_data after the rising machine clock edge. S must meet the
condition below for some whole number k.

   4.500 ns ≤ S − t_SU + k · 25 ns   and   S + t_H + k · 25 ns ≤ 25.500 ns

The terms of S on the routed runs of section 13.4 are listed below. They
are the same on every run of a grade.

================================================ ================ ================ ========================
Term                                             Grade 8 ns       Grade 7 ns       Source
================================================ ================ ================ ========================
machine_clk input buffer LVDS, PAD to PADDI      0.437            0.465 to 0.467   timing database
Pad to PLL_R CLKI, 5 dedicated pips              0.250            0.250            assumed, nextpnr default
PLL_R feedback net, fabric pips, subtracted      −0.401 to −0.327 −0.473 to −0.369 routed
PLL_R feedback net, 5 dedicated pips, subtracted −0.250           −0.250           assumed, nextpnr default
CLKOS against CLKOP at zero phase                0                0                PLL parameters
PLL static phase error                           −0.250 to 0.250  −0.250 to 0.250  assumed
CLKOS to the DCCA, 3 dedicated pips              0.150            0.150            assumed, nextpnr default
DCCA and global network to the register CLK      0.300            0.300            assumed, nextpnr default
D_clock                                          0.236 to 0.810   0.192 to 0.798
event_marker input buffer LVDS, PAD to PADDI     0.437            0.465 to 0.467   timing database
Pad to the register through the DELAYF, 3 pips   0.150            0.150            assumed, nextpnr default
DELAYF, 120 taps                                 3.000            3.000            assumed, 25 ps a tap
D_data                                           3.587            3.615 to 3.617
Sampling point S                                 −3.351 to −2.777 −3.425 to −2.817
IOLOGIC IREG set-up and hold of D                0.317, 0.258     0.378, 0.285     timing database
Marker stable as needed, from a rising edge      21.332 to 22.481 21.197 to 22.468
Margin to the assumed window, set-up and hold    16.832, 3.019    16.697, 3.032
================================================ ================ ================ ========================

The image therefore samples the marker about 3 ns before each rising edge
of machine_clk at the balls, and takes the value launched by the edge
before. This sets the input requirement of the marker, which the upstream
and the board must meet together. Over both grades, rounded outwards to
0.1 ns, event_marker must be stable at the balls from 3.9 ns to 2.5 ns
before every rising edge of machine_clk at the balls (set-up 3.9 ns, hold
−2.5 ns). It may change anywhere in the other 23.6 ns of the period.

The assumed upstream and board figures meet the requirement with 3.0 ns to
spare on the hold side, and the DELAYF provides that margin. At 0 taps the
sampling point would lie within 0.4 ns of the edge and the hold side would
keep only 0.02 to 0.03 ns. The margin covers a tap between 20 and 30 ps,
which moves the sampling point by 0.6 ns either way, and a global network
slower than its priced 0.3 ns, which moves it later.

The PLL is assumed to start its output and feedback dividers together, so
that CLKOS at zero phase rises with the CLKOP edge that the feedback
divider aligns with CLKI. The timing database has no PLL, so a static phase
error of up to 0.250 ns either way is assumed.

13.4 Checks on the Routed Design
--------------------------------

The budget rests on the routed terms checked below.

===== ============================================================================
Check Condition
===== ============================================================================
1     Every IDDRX2F with its DELAYF, and every ODDRX2F, is placed in the IOLOGIC
      of its own pad in X2 mode. The DELAYF controls are driven from the fabric.
      The marker register and its DELAYF are placed in the IOLOGIC of the
      marker's own pad in IREG mode on the rising clock, with the DELAYF
      controls tied off. A slice flip-flop on the marker fails this check.
2     The ECLK of each comes from the edge clock gate of its own bank, fed by the
      PLL of its side, through the bank's edge clock buffer and edge clock wires
      only. Its SCLK is the word clock divided from a gate of the same bank. The
      marker register is clocked through a DCCA from CLKOS of the PLL whose CLKI
      is the dedicated input of the machine_clk pad, reached over pips without
      a timing class only.
3     The spread of D_clock − D_data over the input lanes of one bank is at most
      1.167 ns (section 13.1).
4     The spread of the gate-to-ball time over the eight output lanes is at most
      2.083 ns (section 13.2).
5     The marker sampling point meets the condition of section 13.3.
===== ============================================================================

``tools/io_check.py`` runs the five checks on the routed JSON and the report
JSON of one run. It prints one row per check and lane, three for the marker,
and then every term of the paths with its source. Its exit status is 1 if a
check fails, or if a cell, net, route, report section or database figure
that it needs is missing. It prices the routes with the chip database query
and path walk of ``tools/rgmii_check.py`` (section 12.3). nextpnr's edge
clock router ends at the BNK_ECLK wire of each I/O tile, which the bank's
edge clock reaches without a pip, so that join is priced at 0. The PLL site
of check 2 follows from the function of the machine_clk pad in the Trellis
I/O database (``LRC_GPLL0T_IN`` gives EHXPLL_LR). nextpnr times the IDDRX2F
outputs and the DELAYF outputs of the lanes and the marker, and the tool
fails unless its figures give their arrivals to within 1.5 ps.

The figures of the checks are read or assumed as listed below.

================================================ ============== ============== ==========================
Figure                                           Grade 8 ns     Grade 7 ns     Source
================================================ ============== ============== ==========================
IOLOGIC placement, route of every net on a path  per run        per run        routed JSON
Pips with a Trellis timing class                 per route      per route      chip database
Pips without a timing class                      0.050 each     0.050 each     assumed, nextpnr default
Edge clock and global network joins              0              0              assumed, nextpnr has none
ECLKSYNCB, edge clock buffer and DCCA            0              0              assumed, nextpnr holds 0
PLL_R CLKOS against CLKI, feedback subtracted    0 ± 0.250      0 ± 0.250      assumed
Input buffer LVDS, PAD to PADDI                  0.437          0.465 to 0.467 timing database
Output buffer LVDS, PADDO to PAD                 0.957 to 0.959 1.011 to 1.013 timing database
IDDRX2F set-up and hold of D, rising ECLK        0.284, 0.098   0.365, 0.055   timing database
IDDRX2F set-up and hold of D, falling ECLK       0.284, 0.098   0.365, 0.055   assumed equal to rising
ODDRX2F, ECLK to IOLDO                           0.973 to 0.977 1.131 to 1.141 timing database
IOLOGIC IREG set-up and hold of D, rising CLK    0.317, 0.258   0.378, 0.285   timing database
DELAYF tap                                       0.025          0.025          assumed
================================================ ============== ============== ==========================

Every path of checks 1 to 4 runs on dedicated wires whose pips have no
timing class, so their routed figures are pip counts at the default delay.
On the routed runs of both grades these are the same for every lane
(D_clock 0.200 ns, D_data 0.587 ns on grade 8 and 0.615 to 0.617 ns on
grade 7, gate to ball 2.230 to 2.236 ns and 2.442 to 2.454 ns), and checks
1 to 4 are met. The real spread of the edge clock wires is not
characterized. Check 5 is met on all six runs (four grade 8 seeds, two
grade 7 seeds), with margins to the assumed window of 16.832 ns and
3.019 ns on grade 8 and 16.697 ns and 3.032 ns on grade 7. The fabric part
of the PLL_R feedback net, the only routed term of the marker paths, is the
same on every run of a grade, so the sampling point does not move from seed
to seed. The global network, the DCCA and the dedicated pips of the marker
paths are not characterized, and the DELAYF tap is assumed (section 13.3).
