=====================================
Slice Correlator: Verification
=====================================

1 Top-Level Testbench
=====================

1.1 Design
----------

The top-level testbench in ``sim/top/`` drives the image's top level,
``pfcorr_top``, at its pins and checks it against the bit-exact model. It is
a Verilator model with a C++ harness. The RTL runs with the project's own
primitive models of ``sim/prims/``, so the PLLs, the edge clock gates, the
dividers and the gearboxes are part of the simulation.

The harness generates the machine clock, the event marker and the control
clock. It puts every input lane on its pin bit by bit, as the
specification's bit stream of a lane (section 4.6) places the frames of an
event file. It reads the eight output lanes at their pins, finds the frames,
and compares each one word for word with the model's expected output of its
event. It measures the latency of every event and the event period.

A bench host sits on the RGMII and MDIO pins in place of the PHY and the
control computer. It starts the run, loads weight tables, applies resets and
reads the counters through the register protocol over UDP (interface section
4), and it checks every frame the board sends against interface section 2.3.
The bus master port inside the image is watched but never driven.

The harness links the model library, ``build/model/libpf.a``. It reads event
files and weight tables with it and recomputes the expected frames wherever
the design sees the lanes from another start than the expected file assumes
(section 1.3), or a scenario of sections 1.9 and 1.10 restarts receivers,
restarts the tag, swaps tables or plays lanes from their memories. At load,
the library must reproduce the run's expected file and counter file exactly,
or the run fails before it starts.

1.2 Time Base
-------------

One tick is 1/960 ns. Every clock of the image, the lane bit and every PLL
VCO half period of both grades are whole numbers of ticks, as listed below.
Verilator is told that the tick is 1 ps, which the RTL never sees. The PLL
model's VCO range check then reads figures 4 % below the true ones, which
still lie inside its range.

============================ ======== ==============================
Signal                       Ticks    Source
============================ ======== ==============================
machine clock period         24000    harness, optional wander
lane bit                     2000     machine period / 12
VCO half period, 480 MHz     1000     PLL model
VCO half period, 600 MHz     800      PLL model, grade 7
word and algorithm, 120 MHz  8000     PLL model
algorithm, 100 MHz           9600     PLL model, grade 7
control                      7680     harness, 37 ppm fast
RGMII receive clock          7680     bench host, ±100 ppm from control
============================ ======== ==============================

The machine clock can wander in period by a given amplitude in ppm, as a sine
over 2000 machine cycles. Every clock the PLLs make follows it, and the lanes,
which are mesochronous with it, follow it too. The control clock runs 37 ppm
fast from its own start phase, so it keeps no phase to the machine clock. The
host's clock, rgmii_rxc, runs 100 ppm fast or slow against the control clock
and wanders in phase by 300 ps, as a sine over 37 µs or as a random walk in
steps of up to 37 ps every 2 µs. CI runs use a machine clock wander of
1000 ppm.

1.3 Input Lanes
---------------

Bit positions are counted in edge clock edges, 12 per machine cycle. An
input bit is put on its pin half a bit ahead of the edge clock edge that
samples it, and stays one bit. Stream position p of an event file is placed
on edge ``B + p``. Like an upstream system, the bench keeps B at a fixed
distance from the marker, ``B = M + 28``, where M is the machine edge that
samples the marker of event 0. B never moves during a run, resets and clock
losses included.

The design's own nominal frame start, word phase 0 of the specification's
schedule (section 7.3), is set by its start-up. Bit 0 of a frame at that
start is sampled one word cycle ahead of the word clock edge that starts
phase 0. The event clock flips the marker toggle 24 bits after the marker
edge, and the word domain starts phase 0 on the third word clock edge that
takes the new value. The start-up positions are listed below, with the
receiver offset at which a frame of skew s then lies.

================================ ================= ============ ============ ======
Word clock                       Toggle taken by   Phase 0 edge Design start Offset
================================ ================= ============ ============ ======
rises 2 bits after machine edges the first edge    M + 34       M + 30       s − 2
rises on machine edges           the edge it meets M + 32       M + 28       s
rises on machine edges           the next edge     M + 36       M + 32       s − 4
================================ ================= ============ ============ ======

Every skew from 0 to 11 therefore lands inside the receiver's window of −8
to 11 (specification section 4.5) at every start-up. Any distance from 24 to
28 bits would do. 28 is used because the offsets then equal the file's skews
in the second case, and the committed expected files apply unchanged.

The harness watches word phase 0 of every word domain at one of its
receivers (``lane_rx.phase``). The first phase 0 after a start of the domain
sets the domain's shift, its nominal frame start minus the stream's. The
shift must be one of the three positions above and agree with the phase of
the word clock, read at the same instant through ``clock_reset.word_clk``. It
then holds for every event until the domain starts again after a word reset
or a clock loss. A shift that moves without a restart fails the run, and the
expected frames then follow the new shift, so that the comparison still
shows the other faults. The reload after a short machine clock gap (section
1.9) may move the shift until one event after the first marker behind the
gap, and the moves are reported.

Where a shift is not 0, the harness runs the model's receivers on each lane's
stream as the design sees it, from the shift on, and compares the output with
the frames the model makes of that. Every lane's state and locked offset,
read over the register bus late in the run, must equal this receiver's.
LANE_OFFSET is read as a five-bit two's complement value, because the window
reaches −8.

Which start-up a run gets depends on its seed, so the CI case
``gen_edges`` places its lanes at skews −8, −6, −4, 11, 13 and 15. At each of
the three start-ups some of them lock at offsets −8 and 11, the ends of the
window, and some lie just outside it and are never used.

1.4 Output Lanes
----------------

Each output pin is read half a bit after every edge clock edge, where its bit
is stable. A lane searches for a 432-bit window that starts with the sync
word and has a correct CRC. From then on it takes every 432 bits that start
with the sync word as a frame, whatever its CRC, and searches again when a
sync field is missing. A window with a correct CRC off this grid means that
the transmitter restarted its framing. The frame it cut is then dropped and
the grid moves. A frame that a stopped machine clock cut short is dropped.

A transmitter sends no frame until its phase counter loads (specification
section 4.7). The first frame of every lane must therefore start one event
period ahead of event 0's frame, at the offset of the compared frames below,
and be idle. No frame may start before it, and the framing may not restart
from then on, except where a scenario of 1.9 resets the word domain or stops
the machine clock. The level of the line before the first frame is checked
only after a clock loss, in clock_loss_lines (section 1.9).

Frames are back to back, so each frame falls in the event period of exactly
one event. Event n owns the frame that starts within half a frame of
``D + 432·n + 4·S``, where D is the design's nominal frame start of event 0
on the lane's word domain (section 1.3) and S is the output frame start of
section 7.3 in word cycles (196 on grade 8, 210 on grade 7). Frames of
earlier periods must be idle. Every frame compared against the model must
start at one and the same offset from its event's nominal frame start in the
design.

1.5 Ethernet Host
-----------------

The host drives rgmii_rxc, rgmii_rx_ctl and rgmii_rxd as a PHY in
internal-delay mode does. Its data change half-way between two edges of its
own clock, the rising edge carrying bits 3:0 with RX_DV and the falling edge
bits 7:4 with RX_DV xor RX_ER. A frame is sent with seven preamble bytes, the
start byte and its FCS, at least 12 idle byte times after the frame before
it. A test may send fewer preamble bytes, no start byte, RX_ER in one byte,
a wrong FCS, or a frame of any length.

The host takes rgmii_tx_ctl and rgmii_txd 2 ns after every rgmii_txc edge,
where edge-aligned data are stable. Every frame the board sends must pass
the checks below, or the run fails.

=================================== =============================================
Check                               Pass condition
=================================== =============================================
preamble                            seven 8'h55 and the start byte 8'hD5
TX_ER                               never set, and TX_CTL low outside frames
length                              64 to 1518 bytes with the FCS
FCS                                 correct
gap                                 at least 12 byte times after the frame before
addresses                           to the requester's MAC, IP address and port,
                                    from the board's MAC and IP address as they
                                    stood before the request
layout                              every field of interface section 2.3.2, the
                                    padding zero
purpose                             the answer to an ARP, echo or register
                                    request the host sent and still awaits
=================================== =============================================

An ARP reply must name the board's MAC and IP address and the requester's. An
echo reply must carry the request's identifier, sequence number and data.
A reply to a register request must have the reply layout of interface section
4.1. The board may send nothing unasked. A frame that a control reset cuts
off is allowed only while the reset is being tested.

While phy_reset_n is low, the host sends nothing and takes nothing from the
transmit pins, as a PHY in reset passes nothing. phy_reset_n must rise
between PHY_RESET_CYCLES and PHY_RESET_CYCLES + 64 control cycles after
configuration. The build sets PHY_RESET_CYCLES to 512 (4 µs) in place of the
10 ms of the board.

A clause 22 PHY at address 1 answers on mdc and mdio. It samples mdio on the
rising edge of mdc, drives the turnaround and data bits of a read from the
falling edges, and keeps 32 registers that a PHY reset restores. It fails
the run when the master drives mdio during the turnaround or data of a read,
when both drive it, or when a frame has a preamble shorter than 32 bits or a
wrong start or turnaround. It records every transaction with its mdc period,
which must be 50 control cycles. The build gives the top level separate
mdio input, output and enable pins (``--pins-inout-enables``), and the host
resolves them with the pull-up.

1.6 Register Access
-------------------

The host follows the rules of interface section 4.2. It has one request
outstanding, gives each new request the identifier LAST + 1, discards a reply
with another identifier, and answers an out-of-sequence reply with a status
request and a new identifier. It starts at identifier 2^32 − 2, so the
identifiers wrap during the start-up of every run. It resends a request after
150 µs plus 0.5 µs per word without a reply, in place of the 10 ms of the
interface, because the bench knows how long a request can take, two echo
replies of the largest size ahead of it included. A resend, an
out-of-sequence or malformed answer, or a request left without a reply fails
the run, except in the tests that cause them.

The scenarios of section 1.9 and the harness queue single register
accesses. The host puts the ready ones at the head of the queue into one
request, up to 368 words each way and 255 operations, and merges consecutive
words of one direction into one operation. Such a request goes out ahead of
the requests that an Ethernet scenario builds itself. An access that must
reach the bus at a given time starts a new request of at most 24 words, and
the request frame is then sent so that its first access lands there. The
engine reads a whole request before its first access, so the host fits a
straight line through the times from the end of earlier request frames to
their first access, against their length. An access that is expected to fail
closes its request, and the accesses behind an unexpected failure go out
again in a new one. A short request takes about three events from its frame
to its reply.

``sim/top/tb_top.vlt`` makes the bus master port of ``ctrl_regs``
(interface section 3.1) and the control domain reset readable through VPI.
The harness watches cb_req and cb_ack on every falling control clock edge
and hands each access, with its bit times, to the request in flight. The
accesses of an executed request must be exactly the words that its reply
lists, in order, with its addresses and write data. A request answered from
the stored reply, out of sequence or as malformed must make no access. The
times of the accesses stand in for the bus times of the scenarios, so a
reset is taken to start at the acknowledge of its write, as the windows of
section 1.9 assume.

The host counts what every frame it sends must do to the Ethernet counters
of interface section 5.4, following the checks of section 2.3.1 in their
order, and keeps a low and a high figure where a reset may lose a frame. At
the end of every run, and after most steps of the Ethernet scenarios, it
reads the twenty counters in one request and compares them. The reading
request may or may not count itself in RX_FRAMES and REQUESTS.

A run starts with an ARP request for the board's IP address and reads of
STATUS until the PLLs are locked, the machine clock is present, no domain is
held and every bridge is ready. STATUS must
then show the Ethernet receive clock. Markers start on the fourth machine
cycle after the answer, and their first is event 0 of the file, tag 8'h00.

A ``swap`` line of an event file is carried out over Ethernet. The table is
written into the idle bank only where it differs from what that bank holds,
and the swap request is timed to reach the bus half an event after the swap
event's nominal frame start. It then lands after region 0 of the event
before and ahead of region 0 of the swap event. The markers wait for the
first table load. Each later load starts when the previous request has been
answered, and a swap answered after its event's region 0 fails the run. A
swap whose table the active bank already holds changes no output and is not
sent. A scattered table write takes about 200 ns over Ethernet, so a table
that differs in n entries needs about n · 200 ns between two swaps.

1.7 Checks
----------

A run fails on any of the checks below, and also when it compared no frame or
when a register access failed.

========================================= =======================================
Check                                     Pass condition
========================================= =======================================
output frames of events 0 to N − 1        every lane, word for word as the model,
                                          or as allowed in 1.9 and 1.10
frames ahead of event 0's output          idle
first frame of every output lane          one event period ahead of event 0's
                                          frame, none earlier
frame position                            one offset for every compared frame
output framing                            no sync field lost and no restart,
                                          except after a word or clock-loss
                                          reset or a machine clock gap
design nominal frame start                one of the start-up positions of 1.3,
                                          moving only when its domain restarts
                                          or reloads after a gap
LANE_STATE and LANE_OFFSET of every lane  as the model's receiver, read from 24
                                          events before the end, and not before
                                          event 10, of every run of more than 34
                                          events but control_reset, and from
                                          event 12 in the Ethernet scenarios
                                          but eth_playback, from event 100
latency of every matched event            below 2800 ns
assertions and messages of the RTL        none. ``$error`` is counted without
                                          ending the run, and the short targets
                                          fail a run whose log holds a
                                          ``%Error``, ``%Warning`` or ``ERROR``
                                          line of the design
REGION_SCHEDULE_ERRORS                    0
SCHEDULE_ERRORS of every output lane      0
ALGO_PHASE_ERRORS, WORD_PHASE_ERRORS      0
DROPS, INVALIDATED, CANDIDATE_OVERFLOWS   totals of the model, plain runs
weight swap requests                      answered before their event's region 0
frames from the board                     the checks of 1.5
bus accesses of a request                 the words its reply lists, none for a
                                          stored or refused reply
Ethernet counters at the end              the host's count
phy_reset_n                               high PHY_RESET_CYCLES control cycles
                                          after configuration
========================================= =======================================

The schedule error counters stand for the two timing assertions of the
design, that no region starts before every lane's trailer is applied and that
every output slot's candidate is present when the slot starts. Every
mismatch of a frame is printed with its event, lane and field (header sync,
tag or status, slot k or CRC), with the expected and the received value. A
run ends with ``N passed, M failed``, where N + M is the number of frames
compared, and a line PASS or FAIL.

1.8 Latency and Event Period
----------------------------

The latency of an event runs from the start of the first frame bit of its
earliest lane at the input pins (``B + 432·n + s``) to the end of the last
bit of its last output frame at the output pins. It is measured for every
event whose eight frames all match the model, and the worst and mean values
are reported. The event period is the time between the starts of
consecutive frames on every output lane, reported as mean, minimum and
maximum. With the machine clock wandering, a period follows the machine
clock.

1.9 Scenarios
-------------

The model has no resets, so the bench decides from the specification's rules
(sections 8.3 and 9) what each event must look like. Each scenario runs on a
72-event pileup file. Unless listed otherwise, the reset is set by a write
that reaches the bus half an event into event 26 and cleared the same way in
event 28, when every lane has been aligned for several events. A read of a
register behind the reset follows each of the two writes in the same
request, so that it meets the reset at once and the release while it
crosses. The scenarios are listed below.

======================== ========================================= =========================
Scenario                 Action                                    Register checks
======================== ========================================= =========================
control_reset            CONTROL bit 31, the control domain resets section 1.10
                         4096 cycles later
event_reset              CONTROL bit 0                             the read behind the reset
                                                                   answers RESET, the one
                                                                   behind the release is
                                                                   served
algorithm_reset          CONTROL bit 1                             as above
algorithm_reset_midframe CONTROL bit 1, 300 ns into the output     as above
                         frame of event 26, cleared half an event
                         into event 30
word_reset               CONTROL bit 3, word domain 1 (input lanes as above
                         12, 13, 16, 17, 20, 21, output lanes
                         2 and 3)
lane_reset               LANE_RESET bit 5                          as above, on the lane's
                                                                   LANE_STATE
clock_loss               machine clock stopped for 4 µs, half an   STATUS shows the loss and
                         event into event 26                       the return
clock_loss_lock_held     machine clock stopped for 1.5 µs, a       as above
                         quarter event into event 24
weight_swap_race         two table swaps, the first with table     ALGO_STATUS shows the swap
                         writes queued right behind it             busy, then done
clock_loss_lines         machine clock stopped for 25 µs, 14       as clock_loss
                         cycles into event 26
marker_gap_2 to          machine clock low for 2, 3, 5 or 10 more  EVENT_TAG in events 24,
marker_gap_10            cycles after event 26's marker cycle,     28 and 32, the phase
                         with the marker held high                 error counters
machine_gap              machine clock low for 2 more cycles       as above
                         (grade 8) or 4 (grade 7) after cycle 3
                         of event 26, with the marker low
======================== ========================================= =========================

An event is held by a domain during a window of bits counted from its
nominal frame start. A reset that falls in the window makes the event
invalid, and its frames must be idle on every output lane. The windows are
listed below.

=================== ================ ===========================================
Domain              Window (bits)    Events it invalidates
=================== ================ ===========================================
algorithm           20 to 4·S        events whose regions are in flight
word, receive side  −8 to 467        events whose frames the bank receives
clock loss          −40 to 4·S       every event in flight at the stop, and
                                     every event until the first marker after
                                     the restart
=================== ================ ===========================================

The reset interval runs from the answer to the asserting write to the answer
to the releasing write. A reset is taken to act within 48 bits (100 ns) of
its write, and the windows are trusted to 80 bits. An event whose window
surely overlaps the interval must be idle. An event whose window surely does
not overlap it must match the model. An event in between is a boundary event
and may be either, and the run reports how many went which way.

Once an output frame has started, its header has left, and a reset can only
cut the frame short or leave slots missing. A frame on the wire during the
reset of any domain on its path may therefore also be absent, fail its CRC,
or carry the model's header with every slot as the model's or null and an
inverted CRC (section 9.3). After a word domain reset, that bank's output
lanes may be idle or silent until the first marker after the release.

An event reset invalidates nothing. It stops the markers, which the phase
counters of the other domains run through, and restarts the tag. With R the
first event whose marker follows the release, event n must carry tag
``n mod 256`` before R and ``(n − R) mod 256`` from R on. Every other field
and every slot must be the model's, with the CRC recomputed for the tag.
Events whose markers fell in the reset keep the tags that their phase
counters step to, which is the same rule. No frame may be idle, damaged or
missing, no framing may be lost, and the schedule and phase error counters
must read 0. The harness reads EVENT_TAG half an event after the marker of
event 32, and event 32 minus the tag read is R, which must be the first
marker after the release, to within the 100 ns a reset takes to act.

The algorithm_reset scenario resets the algorithm domain 625 ns into the
output frame of event 24, after every region of that event has reached the
output buffers. The algorithm_reset_midframe scenario resets it 300 ns into
the output frame of event 26 instead, when the header has gone out with the
model's status and region 3 of the event is still in the engine. Slot 5
carries region 3 on every output lane, so all eight frames of event 26 must
carry the model's header, the model's candidates or null in each slot, and an
inverted CRC. The run fails when the reset did not land between the header
and the time region 3's payload is due, and when fewer than 20 events after
the release match the model.

Where a reset restarts receivers, the model's receivers restart with them.
The receivers restart as listed below.

=============== ========================= ============================= ============
Reset           Lanes                     Unused                        SCAN(0)
=============== ========================= ============================= ============
word domain     its six input lanes       from the frame in flight at   first marker
                                          the reset                     after the
                                                                        release
lane            the lane                  from the frame in flight at   frame in
                                          the reset                     flight at
                                                                        the release
clock loss      every lane                from the frame in flight at   tag 8'h00
                                          the stop
=============== ========================= ============================= ============

The specification does not say whether the frame in flight at a lane reset
still counts. For that one event the bench accepts the lane masked, as in the
table, or the frame as received. Of the scenarios, only control_reset,
event_reset and weight_swap_race require the schedule and phase error
counters to stay 0.

A clock loss restarts every machine-derived domain, so the design's nominal
frame start may come back at another of the positions of section 1.3, while
the input frames keep their time to the marker. The harness takes the new
shift from the first word phase 0 after the restart, and the model's
receivers see the lanes from there. After the restart the outputs must show
the following.

* Every output frame that starts between the release of the word domains and
  the output of the event with tag 8'h00 is idle, and every output lane sends
  at least one.
* The event of the first marker after the release carries tag 8'h00, found as
  for the event reset.
* Every lane is unused for 20 events from SCAN(0) and used from the 21st,
  and every event from then on matches the model.

The clock_loss_lock_held scenario watches the clock monitor and the PLL
outputs through VPI. The primitive PLL model runs on without its reference
and holds LOCK, as the device does, so the run fails unless every PLL's LOCK
is still high when the toggle monitor reports the loss, and the algorithm
clock kept running until then.

clock_loss_lines stops the machine clock for 25 µs and reads every output
line on every control clock edge of the stop once the machine-derived
domains are held, and bit by bit from the clock's return to the lane's
first frame after the restart. Every bit must be 0. The domains are held
about 560 ns after the stop, when event 25's output frame is in slot 0 on
grade 8 and in its sync word on grade 7, so the transmitters then hold
ones. The rest is checked as in clock_loss.

The marker_gap and machine_gap scenarios keep the machine clock low for a
few whole cycles, far below the 64 control cycles of a loss, and let it
resume on its grid. The lanes keep their level through the gap. In the
marker_gap runs the gap follows the falling edge of the marker's cycle, and
the marker stays high through it and falls half a cycle before the clock
resumes, as logic on the machine clock leaves it. The event clock therefore
samples it high on k + 1 edges for a gap of k cycles, and it must still be
taken once. The event clock runs on, so every phase counter reloads once,
at the first marker after the gap, with a phase error. The following must
hold.

* An event in flight from the gap to the word phase 0 of that marker goes
  out as the model's, idle or cut. An event whose input frames the gap cut
  may also go out as the model makes it with every lane masked.
* Every event from event 28 on matches the model with its own tag on every
  output lane.
* EVENT_TAG, read half an event after the markers of events 24, 28 and 32,
  holds the event's number.
* ALGO_PHASE_ERRORS and the four WORD_PHASE_ERRORS read 1 half an event
  after the marker of event 36.
* ``clock_reset.marker_toggle``, read through VPI on every control clock
  edge, flips once per event.

The weight_swap_race scenario loads table B into the idle bank 1 before the
markers start. 150 bits after the nominal frame start of event 28 its swap
request reaches the bus, followed in the same request by a read of
ALGO_STATUS, which must show the swap busy, and the first writes of table C
into bank 0. Bank 0 becomes the idle bank with the swap, but region 3 of
event 27 still reads it, so the bus must hold the writes until the swap is
no longer busy. When the last write is answered, a second swap brings table
C in for the next event that can still take it. Tables B and C differ from
the default in every entry that a neutral of events 27 to 30 looks up, and
nowhere else. Entries that event 27 reads after its region 0 are written
first and the rest in index order, so that neighbours share an operation.
The expected frames use the default table up to event 27, table B from
event 28 and table C from the second swap event. The run also fails when
the first write was asked for after region 3 of event 27 started or answered
before it, when either swap request fell outside the two region 0 starts
around it, or when table C would not change event 27 or table B event 28,
because the scenario would then show nothing.

1.10 Ethernet Scenarios
-----------------------

The scenarios below test the Ethernet port and the register protocol. They
run in mid-traffic on a 240-event pileup file, as do control_reset and
weight_swap_race, whose register traffic takes longer over Ethernet than the
72 events of the other scenarios, and every event must still match the
model. Each scenario is a
sequence of steps, and a step starts when the host has nothing left in
flight. Most steps end with a read of the Ethernet counters against the
host's count.

================ ======================================================================
Scenario         Steps and checks
================ ======================================================================
eth_arp_ping     ARP requests from two stations, an ARP request for another address
                 and an ARP reply, which are dropped, echo requests of 56, 0, 31 and
                 1472 bytes, and ARP and echo requests back to back at the minimum
                 gap, each answered
eth_registers    a multi-operation request with write and read-back of SCRATCH and
                 the identity, port, address and ETH_STATUS registers, a 256-word
                 block write and read-back of a playback memory, a request that stops
                 at an ADDRESS failure, a write to a read-only register, twelve kinds of
                 malformed request, changes of the IP and MAC address with frames to
                 the old ones, MDIO write, BUSY and read against the PHY, MDIO
                 operation 11, PHY_RESET, and a counter clear read in the same
                 request
eth_identifiers  a request, two copies of it with the same identifier, four
                 identifiers out of sequence, a status request, a reply the host
                 drops and gets again on its resend, a host that lost count, and a
                 malformed request that must not move LAST
eth_bad_frames   one frame each with a wrong FCS, RX_ER, no start byte, 63 bytes,
                 1519 bytes, another MAC address, broadcast, another EtherType, a
                 wrong IP checksum, version, header length, total length, fragment
                 flag or offset, another IP address, IP protocol 6, a wrong ICMP
                 checksum, ICMP type 13, a wrong UDP length and another port, each
                 followed by a counter read; then one preamble byte, the largest
                 frame and padding after the IP packet, which pass, and three frames
                 of the largest size behind a long request, of which the third finds
                 no room in the FIFO
eth_rx_reset     two receive resets, described below
control_reset    one control reset, described below
eth_weights      the table of ``tests/cases/weights_swap.hex`` written into the idle
                 bank from event 2, where it differs from the default, then swapped
eth_spy          a capture of 32 frames on input lanes 0, 13, 8 and 22, one per word
                 domain, BUSY for the memory and a second arm, and the 2048 words
                 read back
eth_playback     four events of every input lane's own stream in its playback
                 memory, and replay in all 24 lanes
mdio_reset_read  three control resets, each landing in the header, the turnaround or the
                 data of an MDIO read frame, each followed by one more read
mdio_reset_write the same with MDIO writes
================ ======================================================================

In eth_identifiers the board's stored reply must come back word for word,
and the requests it answers from that reply, refuses or finds malformed
make no bus access, which the watched bus shows. The dropped reply and the
one the resend gets must be equal. In eth_registers the reply to an address
write must still come from the old address, and a frame to the old address
afterwards is counted as an address drop. The PHY must see exactly one write
and one read, and the BUSY writes none.

eth_rx_reset writes ETH_RX_RESET twice. The first reset is met by a request
of 256 playback memory reads timed to run across it, an echo request that
arrived whole and waits in the FIFO, and one that is arriving. The request
must run on and return its words, and neither echo request may be answered
or counted, except the first in RX_FRAMES. Before the second reset the port
is idle. A request whose first preamble byte arrives 4 receive clock cycles
after the reset's end, counted from the acknowledge of the CONTROL write as
1280 control cycles plus 2 for where the count starts, must be served and
read ETH_RX_RESETS as 2.

control_reset writes SCRATCH and a new IP address, then CONTROL bit 31 at
the bus half an event into event 26. The control reset comes 4096 control
cycles later, within −4 and +8 cycles. A request of an EVENT_TAG read, a
SCRATCH read and 256 playback memory reads is timed to be executing then,
and an echo request of 1000 bytes to be arriving. The harness takes the end
of the control reset from ``clock_reset.control_rst`` and has the host send
the cut request again so that its first preamble byte arrives 4 receive
clock cycles later. The board, which has lost LAST, must execute it: the
event bridge holds the read and serves it, SCRATCH reads 0, and the playback
memory keeps its words. Neither the cut request nor the echo request may be
answered. An echo request to the changed IP address is then dropped, one to
the reset address is answered, a status request shows the resent request as
LAST, and every counter starts again from 0. A request refused with RESET at
the bus port while the control domain is in reset cannot be seen over
Ethernet, because the protocol engine is in reset with it.

mdio_reset_read and mdio_reset_write write CONTROL bit 31 three times. After
each write the host writes an MDIO command, a read of PHY register 2 or a
write of register 4, timed so that the control reset falls after mdc rise
38, 46 or 55 of its frame, in the PHY address, the turnaround or the data.
The run fails when the reset falls outside that field. Once the reset has
ended, the host reads MDIO and writes one more command, a read of register 3
or a write of register 9, in one request, which it sends again while the
write is answered BUSY, and then reads MDIO until busy clears. The harness's
own requests wait from each CONTROL write to its reset. The following must
hold.

* Every frame on mdc and mdio has 64 mdc periods, with 32 ones ahead of its
  start field.
* MDIO reads busy until the last mdc rise of the frame that met the reset,
  and no MDIO write is taken before it.
* After a reset met a read, MDIO shows no valid read data until the next
  read.
* The command after the reset is executed. Its read returns the PHY's
  register, or its write lands in it.
* The PHY sees exactly the commands that were written, in order, with their
  registers and write data.

In eth_weights every event from the swap on must match the model with the
new table, the swap must reach the bus between the two region 0 starts
around it, and the table must change at least one later frame. In eth_spy
every frame in the spy memory must equal the frame on the pins as the lane
assembles it at the model receiver's offset, with the receiver's good, used
and offset fields and the event tag, for 32 consecutive events from the
first frame start after the arming write, or the one after it. In
eth_playback the replay is enabled in twelve timed requests of two
lanes, each inside one event, so that every lane's first played frame is
known. From there each lane sees its loop, and the expected frames come from
the model's receivers run on that, as in section 1.3. The played loops must
change at least one output frame, and a write to a playback memory in use
must answer BUSY.

The counters of the regionizer are read over Ethernet at the end of every
plain run and compared with the totals of the model's counter file, as
section 1.7 lists. gen_mixed has lanes that fail their CRC, lanes that are
lost and regions that overflow, so it covers the case for those counters.

1.11 Modes and Make Targets
---------------------------

``sim/top/tb.mk`` is included by the top-level Makefile. Its targets are
listed below. Every target builds the model tools first, and the scenario and
full-length inputs are generated with ``pfgen`` and ``pfmodel`` into the
build folder.

============== ====================== =================================================
Target         Build                  Runs
============== ====================== =================================================
tb-short       build/tb_top           every ``tests/cases/*.evt`` and the scenarios
                                      of 1.9 and 1.10, one process each, in parallel
tb-short-g7    build/tb_top_g7        the same on grade 7 (``PF_GRADE7``)
tb-full        build/tb_top           10,000 back-to-back mixed events, seed
                                      ``tb-full-mixed``, with the table swaps
tb-full-g7     build/tb_top_g7        the same on grade 7
tb-standin     build/tb_standin       the bench's own check, on a stand-in top
============== ====================== =================================================

The short targets print one line per run, PASS, FAIL or MISS, and keep each
run's log in the build folder's ``logs``. They end with the number of runs
and the frames compared, the worst and mean latency and the range of the
event period over all runs, a line that names the listed misses, and
``N passed, M failed`` over the runs. The host clock runs 100 ppm fast in
every other run and 100 ppm slow in the rest, with a sine wander in two of
every four runs and a random walk in the others. TB_JOBS sets the number of runs at
once (4), TB_DRIFT the machine clock wander (1000 ppm), TB_RUNS a
comma-separated choice of runs and TB_FULL_EVENTS the length of the
full-length set. The full-length targets leave their log in
``logs/full.log``. They are not part of CI.

A failure that is understood and cannot be fixed in the bench may be listed
in ``sim/top/known_misses.txt``, one line per kind of failure, as below.

=============== ================================================================
Field           Content
=============== ================================================================
run             the run's name, a case file without ``.evt`` or a scenario
grade           7, 8 or ``any``
failure text    text that each FAIL line of this kind holds
reason          why the run fails, in one line
=============== ================================================================

The fields are separated by ``|``. A listed run must fail, every FAIL line of
its log must hold the text of one of its lines, and every text must show.
It is then reported as MISS with its reasons and does not fail the target. A
listed run that passes, or fails in any other way, fails the target, as
does a line that names no run of the set. A failure goes on the list only
when it is understood and cannot be fixed in the bench.

The stand-in under ``sim/top/standin/`` is not the design. It holds the
project's clocking, receivers, Ethernet MAC, protocol engine and register
block, and takes its candidate slots and overflow flags back from the
harness, while it makes the tag, the idle flag, the lane mask and the CRC
itself. It lets the harness be checked on its own: lane alignment against
the model, framing, the Ethernet host and the reset rules. It has no algorithm domain or weight unit of its own, so
algorithm_reset_midframe, weight_swap_race and eth_weights are not run on
it.

1.12 Running by Hand
--------------------

The binary runs one file, or one scenario on a file, and takes the options
below.

======================= ==========================================================
Option                  Meaning
======================= ==========================================================
``FILE.evt``            input events, with the required ``FILE.exp`` and
                        ``FILE.cnt`` beside it
``--exp FILE``          other expected output
``--table FILE``        initial weight table, ``tables/weights_default.hex``
``--scenario NAME``     one scenario of sections 1.9 and 1.10
``--drift PPM``         machine clock wander
``--seed N``            control and host clock phases, Verilator random reset
``--rgmii-ppm PPM``     host clock against the control clock, 100
``--rgmii-wander PS``   host clock phase wander, 300
``--rgmii-walk``        random-walk wander in place of the sine
``--frame-offset N``    marker edge to the stream's nominal frame start in bits,
                        28 by default (section 1.3)
``--max-latency NS``    latency limit, 2800
``--trace FILE``        VCD waveform, in a build made with ``TB_TRACE=1``
``--verbose``           every bus access and request, the start-up and framing
                        restarts
``--short``             CI set and scenarios, with ``--cases``, ``--scenario-file``,
                        ``--logs``, ``--jobs``, ``--known-misses`` and
                        ``--only A,B``
======================= ==========================================================

For example, ``build/tb_top/tb_top --drift 1000 tests/cases/gen_lostlane.evt``
runs one CI case. The binary must run from the repository root, where the
RTL finds its table files.

1.13 Limits
-----------

The primitive models run without their timed options, so the input delay
line does not move the data and the tap scan centres nothing. Drift is a
wander of the machine clock's period, which moves every clock derived from
it together with the lanes. It does not move the lanes against the sampling
clock. Sampling errors are covered by the receiver's own timed bench.

The reset windows of section 1.9 come from the schedule, not from the RTL,
and the 80-bit guard makes the events next to a reset boundary events. The
start-up positions of section 1.3 come from the simulator's ordering of an
edge that meets the marker toggle. A position outside them fails the run,
and the bench's frame offset must then be chosen again.

The host's RGMII data change exactly half-way between its clock edges and
are taken 2 ns after the board's, so no setup or hold margin of the pins is
tested. Those are budgeted in the pin and clock plan. The output pins are
read on the bench's bit grid, which stops with the machine clock, so they
are not read bit by bit during a stop or a gap. clock_loss_lines reads them
on control clock edges during the stop instead. The watched bus port
and ``clock_reset.control_rst`` are read through VPI for times and counts
only, and every value the checks use comes back in a reply. The first
request after a receive reset is timed from the documented 1024 + 256
cycles, which the bench cannot see, so a count that is off by more than two
cycles shows as a request lost at the first receive cycle.

2 Unit and Block Testbenches
============================

The blocks are also checked alone, each by a bench of its own. All of them
run in ``make test``, and each prints ``N passed, M failed`` and exits
non-zero on a failure. They are listed below.

========================= ===================================== ================================
Target                    Block and checks                      Description
========================= ===================================== ================================
``unit``                  regionizer, engine, weighting and     ``sim/unit/README.rst``
                          sort against the model's region files
``unit-eth``              Ethernet MAC and protocol engine      ``sim/eth/README.rst``
                          against the interface document
``unit-lane-rx-mem``      input-lane playback and spy memories  ``sim/unit/lane_rx_mem/``
                          with the word-domain register block
``control-bench``         register block, bridges and counters  ``sim/ctrl/tb_ctrl_regs.v``
``clock-benches``         clock and reset unit, event phase     ``sim/prims/run.sh``,
                          counter, timed lane receiver          ``sim/lane_rx_timed/run.sh``
========================= ===================================== ================================

3 Coverage and Four-State Run
=============================

Two further targets run in ``make test``. ``tb-coverage`` builds the grade 8
top-level bench with Verilator line coverage, runs the set of ``tb-short``,
merges the coverage files of the runs and fails below 90% of the lines of
``rtl/``. Lines of ``ifndef SYNTHESIS`` checks are left out of the total. A
file with only continuous assignments and instances has no coverage points
and is accepted when its module is instantiated. ``four-state`` runs the
whole image in Icarus from configuration, with every register at its own
initial value or x, through start-up and 20 idle events. It fails on an x or
z at a driven output port or at a checked reset, phase or control signal of
a domain after its reset, and on an assertion of the RTL. The figures are
listed below.

================ ========================================== ===================
Target           Result                                     Record
================ ========================================== ===================
``tb-coverage``  96.1% of 3,459 ``rtl/`` lines at 7a65e80     ``runs/coverage.md``
``four-state``   93 of 93 checks on each grade, two runs    ``runs/fourstate.md``
================ ========================================== ===================
