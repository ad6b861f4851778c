====================================
Slice Correlator: Microarchitecture
====================================

1 Design
========

This document fixes the module boundaries inside the image, the internal
interfaces between them and the clock-domain crossings. The function of every
unit is given in the specification. Constants shared by all RTL are in
``rtl/common/pf_params.vh``. All resets are synchronous and active high, one
per domain, and come from ``clock_reset``.

2 Hierarchy
===========

The top level ``pfcorr_top`` instantiates the units below. Each unit lives
in its own folder under ``rtl/``.

=================== ================= =========== ===============================
Module              Folder            Clock       Content
=================== ================= =========== ===============================
clock_reset         rtl/clk           all         PLLs, ECLKSYNCB, CLKDIVF,
                                                  start-up sequence, domain
                                                  resets, clock monitor, marker
                                                  capture and delay, tag counter
event_phase         rtl/clk           any         phase counter of one domain
lane_rx             rtl/lane          word        delay control, bit alignment,
                                                  frame assembly, CRC, alignment
                                                  state machine, playback, spy
lane_fifo           rtl/lane          word, algo  gray-coded dual-clock FIFO
lane_tx             rtl/lane          word        framing, CRC, ODDRX2F feed,
                                                  spy, playback
lane_mem            rtl/lane          word        playback and spy memory of a
                                                  lane with its bus port
regionizer          rtl/region        algo        membership, capacity,
                                                  truncation, region memories,
                                                  track scanner
pf_engine           rtl/pf            algo        linking array, resolution,
                                                  pileup sums
pf_weight_sort      rtl/sort          algo        weight table, weighting,
                                                  sorter, payload gather
out_buffer          rtl/sort          algo, word  one per output lane
ctrl_regs           rtl/ctrl          control     register bus, domain bridges,
                                                  counters, Ethernet
=================== ================= =========== ===============================

3 Word Domains
==============

The four word domains and their lanes are listed below. The table is kept in
one place, ``rtl/common/lane_map.vh``, as two bits of domain per input and
output lane and the bank of each domain. The top level, the clock and reset
unit, the register block and the regionizer derive their lane placement from
it, and the pin plan generator, the pin check and the top-level bench read
it as well, so a change of the pin plan is made there alone.

====== ====== ======= =========================== ====================
Domain Bank   Side    Input lanes                 Output lanes
====== ====== ======= =========================== ====================
W0     7      left    0–5                         0, 1
W1     6      left    12, 13, 16, 17, 20, 21      2, 3
W2     2      right   6–11                        4, 5
W3     3      right   14, 15, 18, 19, 22, 23      6, 7
====== ====== ======= =========================== ====================

4 Event Phase
=============

``event_phase #(PERIOD)`` runs in every word domain and in the algorithm
domain. Its ports are as follows.

================= ===== ========= =================================================
Port              Dir   Width     Meaning
================= ===== ========= =================================================
clk, rst          in    1         domain clock and reset
marker_toggle     in    1         flips on every delayed marker (event domain)
marker_tag        in    8         tag of the latest marker, stable while toggle is
phase             out   9         0 to PERIOD−1, 0 at the crossed marker
phase_valid       out   1         loaded since reset
valid_next        out   1         next value of phase_valid, for the lanes' copies
tag               out   8         tag of the current event
phase_error       out   1         one-cycle pulse, marker more than ±1 off
================= ===== ========= =================================================

The toggle passes a three-flop synchronizer. ``marker_tag`` is copied into a
flop of the domain in every cycle, and the tag is loaded from that copy on the
synchronized edge, one cycle after the copy has taken the new tag. Phase reads 0 while phase_valid is low. The tag is
stable for 36 machine cycles after the toggle.

The counter keeps its own flags for phases PERIOD−2, PERIOD−1 and 0, each
set one cycle ahead, and judges the marker and enables the tag from them
alone. The marker check and the tag's enable are then one gate from
flip-flops and share no decode with the units that compare the phase, which
the placer may put anywhere in the domain. The path from ``marker_tag`` to
its copy is a route with no logic, bounded by one period of the domain clock
in the clock-crossing check.

The phase-valid flag reaches every lane of a word domain. Each receiver and
transmitter therefore takes its own flop of the flag, a ``flag_copy``
registered from ``valid_next``, which equals ``phase_valid`` in every cycle
and asserts so in simulation. The counter's own flop serves only the counter
and the register bank.

5 Lane FIFO
===========

Every receiver writes seven entries per event into its lane FIFO whenever its
word domain has a valid phase: six objects, slot 0 first, and one trailer.
It writes them whether or not the lane is aligned, so the regionizer's
schedule never depends on a lane. A receiver whose lane reset ends inside an
event writes the rest of that event, and the FIFO takes writes again only
from the first object of slot 0, so the read side always sees whole events.
The read side is in the algorithm domain
and has the following ports per lane.

================= ===== ========= =================================================
Port              Dir   Width     Meaning
================= ===== ========= =================================================
lf_rd             in    1         pop one entry
lf_avail          out   1         an entry is available
lf_data           out   72        [71:70] kind (0 object, 1 trailer), [69:67] slot,
                                  [63:0] object word or trailer
================= ===== ========= =================================================

The trailer word holds: bit 0 used (ALIGNED at frame start), bit 1 good,
bits 9:2 lane tag, bits 17:10 lane status, bit 18 valid (the word domain had
a valid phase for the whole frame). An object word from a lane that is not
used is zero.

The FIFO is 16 entries deep. It holds the 25 ns skew, the crossing and one
spare event. A reset of either domain resets both pointers.

6 Regionizer to Engine
======================

The regionizer starts region r at the algorithm phase of the specification's
schedule and drives the following signals.

================= ===== ========= =================================================
Port              Dir   Width     Meaning
================= ===== ========= =================================================
rg_start          out   1         one-cycle pulse at region start
rg_region         out   2         region index, valid with rg_start
rg_event_valid    out   1         event valid, held from rg_start
rg_tag            out   8         event tag, held
rg_lane_mask      out   24        masked lanes of the event, held
rg_overflow       out   4         capacity overflow per region, held
rg_em             out   11×64     EM words by index, held from rg_start for 22
                                  cycles
rg_em_live        out   11
rg_had            out   11×64     hadronic words
rg_had_live       out   11
rg_mu             out   4×64      muon words
rg_mu_live        out   4
rg_vtx_valid      out   1
rg_vtx_z          out   10
rg_trk_strobe     out   1         high for 22 cycles from rg_start
rg_trk_index      out   5         0 to 21
rg_trk            out   64        track word
rg_trk_live       out   1
rg_count_strobe   out   1         one cycle per region, two cycles after its last
                                  track
rg_count_region   out   2
rg_drop_count     out   24        capacity drops of the region in the event, 6 bits
                                  per type: track 5:0, EM, hadronic, muon 23:18
rg_invalid_count  out   24        CRC-invalidated objects, same layout
rg_schedule_error out   1         a lane FIFO entry missing or out of order at its
                                  due phase
================= ===== ========= =================================================

The stationary words are asynchronous LUT-RAM reads whose address changes at
rg_start, so the engine registers them in its own elements. Tracks are held in
four double-buffered EBR banks of three lanes each, because with four lanes per
bank the last slot 5 write would meet region 0's first read. The regionizer
pops slot k at a fixed due phase: 32 + 16k on grade 8 and 27, 40, 54, 67, 80,
94 on grade 7, and the trailers at 116 (grade 8) or 98 (grade 7), three
cycles before region 0. Each lane's FIFO head is registered before any logic,
and lf_rd is that lane's pop flop gated by lf_avail, because the FIFOs sit
beside their lanes on the die edges. The trailer check is split by bank
using the word-domain table of section 3, so it follows any change of the pin
plan. In the check cycle each bank registers the AND of its six lanes'
trailer valid bits and each lane registers its own status beside it. The registered
results meet in the cycle before region 0, so no path crosses the die from
the FIFO heads in one cycle. Every lane also keeps its own copies of the
schedule flags, decoded one cycle ahead and loaded without logic or reset,
so its pop decision and checks use only flops beside it.

7 Engine to Weighting and Sort
==============================

The engine passes the charged stream through as it arrives, three cycles
after rg_trk, and the resolved region once its masks are final, 40 cycles
after rg_start, the latest that the weighting unit allows. It samples the input ``wt_active_bank`` in
region 0's rg_start cycle and carries it as pe_bank. Its multipliers are
MULT18X18D instances with registered inputs, because an inferred multiplier
is combinational and does not meet timing across the routing to the DSP row.

================= ===== ========= =================================================
Port              Dir   Width     Meaning
================= ===== ========= =================================================
pe_ch_strobe      out   1         one per track, 22 cycles
pe_ch_index       out   5
pe_ch_word        out   64        track word
pe_ch_eligible    out   1         live, PV and in the core
pe_done           out   1         one-cycle pulse, resolved region
pe_region         out   2
pe_event_valid    out   1         passed through from rg_*
pe_tag            out   8
pe_lane_mask      out   24
pe_overflow       out   4
pe_bank           out   1         weight bank of this region's event
pe_trk_type       out   22×3      candidate type of each track (1, 2 or 3)
pe_em_word        out   11×64     source words, for η and φ
pe_pho_pt         out   11×14     γ(e), 0 for none
pe_pho_sum        out   11×27     pileup sum, 0 where pe_pho_pt is 0
pe_pho_core       out   11
pe_had_word       out   11×64
pe_nh_pt          out   11×14     n(h) when at least NH_MIN, else 0
pe_nh_sum         out   11×27     pileup sum, 0 where pe_nh_pt is 0
pe_nh_core        out   11
================= ===== ========= =================================================

``pf_weight_sort`` keeps the charged words itself and registers every pe_*
input at its boundary. It takes a pending swap on its input
``region0_start`` (rg_start of region 0), and its output ``wt_active`` shows
the new bank in that same cycle, so the engine samples the bank the starting
event uses. Every region is weighted with the pe_bank it carries. It writes
each rank to the output buffer of its lane no later than 58 cycles after
rg_start, and the buffer writes it one cycle later.

8 Output Buffer
===============

Each output lane has an ``out_buffer`` in LUT RAM. It holds two events,
selected by the tag's bit 0, each with one header record and six slots. The
write port is registered inside the buffer, because the sorter sits in the
die centre and every buffer beside its transmitter. The RAM's write enable
is a flop of its own as well; it does not see a reset that starts in the
write cycle, but a payload written then is never marked present, because the
reset clears the written flags and the sequence number's write.

Every slot and the header record carry a two-bit gray sequence number,
``gray(tag[2:1])``, in a register beside the RAM. The algorithm side writes
the data first and the sequence number in the next cycle. The word side
passes the sequence numbers through two-flop synchronizers and treats an
entry as present when its synchronized number matches the event it is
sending. Only one bit of a sequence number changes per update, so a
synchronized number is either the old or the new value. A late write can
never be taken for a later event of the same parity.

The read ports are listed below.

================= ===== ========= =================================================
Port              Dir   Width     Meaning
================= ===== ========= =================================================
ob_rd_tag         in    8         tag of the event the frame stands for
ob_rd_slot        in    3         0–5 slots, 6 header record
ob_rd_data        out   64        candidate word or header record
ob_rd_present     out   1         sequence number matches ob_rd_tag
================= ===== ========= =================================================

The header record holds: bits 7:0 tag, bit 8 event valid, bits 12:9 overflow,
bits 15:13 the lane-mask bits of this output lane.

9 Weight Table Port
===================

The weight table is written through a port in the algorithm domain, bridged
from the register bus.

================= ===== ========= =================================================
Port              Dir   Width     Meaning
================= ===== ========= =================================================
wt_wr             in    1         write strobe to the idle bank
wt_addr           in    9
wt_data           in    9         values above 256 are stored as 256
wt_ready          out   1         low while a swap is busy; a write waits
wt_swap           in    1         swap request pulse
wt_busy           out   1
wt_active         out   1         bank used by region 0 of the latest event
================= ===== ========= =================================================

10 Counters and Status
======================

Units give counter increments as one-cycle pulses in their own clock, except
the regionizer, which gives the drops and invalidations of each region as
counts once per region and event. The register block counts them and
crosses them into the control domain.

11 Floorplan
============

The receivers' falling-edge MOVE flops and the gates that drive the DELAYF
MOVE inputs have half a word cycle from flop to pad. ``pnr/floorplan.py``
runs in nextpnr-ecp5 after packing and fixes these two cells of every lane
in the logic tile at the die edge in the row of the lane's pad (column 2 on
the left side, 124 on the right), or the nearest free row. Lanes of one word
domain whose pads share a row share a tile, since the flip-flops of a tile
share one clock and one clock edge. The script reads the lane table of
section 3 and the pads from the pin plan, so the sites follow a change of
either. Each lane's two block RAMs, its playback and spy memories, are fixed
to the free sites nearest the lane's pad in the block RAM row nearest it, so
that the memory logic and the playback path stay beside the lane. The placer
is free everywhere else.

Region constraints were tried for the word domains' logic, the control plane
and the MOVE cells, and dropped: the static placer's global step does not
see regions, and its legalizer, which moves every constrained cell into its
region by a search outwards from the solver's location, had not finished
after 16 minutes on any seed.
