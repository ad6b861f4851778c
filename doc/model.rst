=====================================
Slice Correlator: Reference Model
=====================================

1 Design
========

The reference model in ``model/`` is a C++17 library with four command-line
tools. It turns an input event file into the expected output frames of the
image, bit for bit, and writes the intermediate vectors that the unit benches
compare against. Every quantity is an integer and every rule is the
specification's. No floating point is used in the model or the generator, so
the results are the same on every machine.

The model runs an event file in three passes. The lane pass builds the bit
stream of each lane (specification 4.6) and steps that lane's alignment state
machine once per event (4.5), which yields what the lane FIFO delivers. The
event pass picks the vertex (3.4), fills the four regions in capacity order,
invalidates the objects of bad frames and counts drops (5). The region pass
runs the particle-flow algorithm, the pileup weights and the sort (6) and
places the ranks in the output frames (4.3, 4.4).

The library is built with ``make -C model``, which puts the tools in
``build/model/``. The sources are listed below.

================= ===========================================================
File              Content
================= ===========================================================
pfmodel.h         Library interface, constants of the specification
frame.cpp         Word fields, region geometry, frames, CRC-16
lanes.cpp         Lane bit stream and alignment state machine
event.cpp         Vertex, regionizer, weight banks, output frames
algorithm.cpp     Linking, classification, pileup sums, weights, sort
files.cpp         Event, table, expected output, region vector, counter files
random.cpp        Seed hash and random source of the generator
generator.cpp     Pileup-like events and the generator categories
directed.cpp      Directed events of the hand-worked cases
crosscheck.py     Second implementation of sections 3.4, 4.3 to 6.9
================= ===========================================================

2 Tools
=======

The tools are listed below. Each is run from the shell and exits non-zero
with a message on any error in its input.

=================== =========================================================
Tool                Use
=================== =========================================================
pfmodel             ``pfmodel IN.evt -o OUT.exp`` with the options below
pfgen               ``pfgen --seed NAME --category CAT --events N -o OUT.evt``
                    and optionally ``--swap TABLE.hex`` (section 5)
pfdirect            ``pfdirect --case NAME -o OUT.evt`` for the cases
                    ``linking``, ``capacity`` and ``alignment`` (section 7)
pfmodel_test        unit tests (section 8)
=================== =========================================================

The options of ``pfmodel`` are as follows.

========================== ==================================================
Option                     Result
========================== ==================================================
``-o OUT.exp``             expected output frames (specification 10.2)
``--regions OUT.reg``      region vector file (specification 10.3)
``--counters OUT.cnt``     counter file (section 4)
``--weights TABLE.hex``    initial weight table, by default
                           ``tables/weights_default.hex``
========================== ==================================================

Every file that a tool writes starts with a comment line that names the tool
and gives its full command line. The readers accept comment lines anywhere,
including before the ``pfevents``, ``pfexpected`` or ``pfregions`` line.

3 Model Conventions
===================

The model resolves the following points in the way stated here. The RTL must
match them.

* In SCAN and LOCK the lane searches the whole skew window in every frame and
  takes the smallest good offset. It enters ALIGNED with the offset of the
  frame that completed LOCK(2) and then checks only that offset.
* A tap in SCAN is good when the frame of that event is good at some offset.
  The model has no eye, so the chosen centre tap changes nothing.
* In a ``fifo`` line, G of a lane that is not used is the result of that
  search. A used lane delivers the six words found at its locked offset,
  whether or not the frame is good.
* A word with the valid bit set from a used lane with a bad frame takes
  capacity like any other. When it finds its region full it is counted as a
  drop and sets the overflow flag, because the drop happens before the CRC
  is known. Where it took a position it is counted as CRC-invalidated.
* Both weight banks hold the initial table at event 0 and bank 0 is active.
  A ``swap`` line loads the idle bank and makes it active for that event.
* A ``vtx`` line without a vertex carries Z = 000.
* In a ``neu`` line, PT of an EM cluster is γ(e) at any size, and NH_MIN
  applies to hadronic clusters only. SUM is 0 wherever PT is 0. PT and SUM
  are given for halo clusters too.
* Equal pt ranks by the source number J of the ``pre`` lines, lower first.
  This is the specification's order of charged, photon and neutral hadron,
  and index within each.
* A bit of a frame at a stream position below 0 is discarded. Skews from
  −432 to 864 are accepted, which covers any frame that can reach a
  neighbouring event's window.
* The model has no resets. Every event is valid, and event N carries the tag
  N mod 256.

4 Counter File
==============

The counter file (``.cnt``) starts with ``pfcounters 1``. Each event has one
line per region, in decimal, laid out as follows.

======================================= =====================================
Field                                   Meaning
======================================= =====================================
``count``                               keyword
N, R                                    event and region
DT DE DH DM                             objects dropped by the capacity rule:
                                        tracks, EM, hadronic, muons
IT IE IH IM                             objects CRC-invalidated in place
C                                       1 when the region had more than 12
                                        eligible candidates
======================================= =====================================

5 Generator
===========

5.1 Random Source
-----------------

The seed name is hashed with 64-bit FNV-1a. The hash seeds four splitmix64
steps, which seed a xoshiro256** generator. A bounded draw is the upper
32 bits of an output multiplied by the bound and shifted down by 32. A normal
draw is the sum of twelve 12-bit uniform draws, centred and scaled in integer
arithmetic. The same seed name and arguments therefore give the same file on
every machine.

5.2 Warm-Up
-----------

Every lane leaves reset in SCAN(0), so every lane is masked for events 0 to
19 of any file and is first used in event 20. Each file therefore begins with
20 warm-up events of pileup-like content in which every lane sends a good
frame, and the category's own events start at event 20. A file must hold more
than 20 events. Each lane keeps one skew, drawn from 0 to 11, for the whole
file unless the category sets or moves it.

5.3 Pileup-Like Events
----------------------

A pileup-like event has a primary vertex drawn with a spread of 80 LSB
(4 cm) and the content below. Track z0 within 3 LSB of the vertex makes a
track a likely PV track, and pileup tracks are drawn with a spread of 110 LSB
around zero.

=================== =========================================================
Content             Recipe
=================== =========================================================
jets                1 to 3, pT 20 to 150 GeV, axis anywhere on the board;
                    3 to 8 vertex tracks (55 to 75 % of the jet) spread by
                    10 LSB, one or two hadronic clusters carrying 70 to 110 %
                    of their tracks' pT plus 5 to 20 % neutral, 1 to 3
                    photons (10 to 25 %) spread by 14 LSB
electron            30 % of events, 10 to 50 GeV track with an EM cluster of
                    85 to 115 % of its pT within about 2 LSB
muon                30 % of events, 10 to 100 GeV track with a muon of 80 to
                    120 % of its pT within about 4 LSB
fake muon           20 % of events, 3 to 20 GeV, no track
pileup tracks       15 to 54, from 2 GeV with a falling spectrum, uniform on
                    the board
pileup clusters     0 to 7 EM and 0 to 7 hadronic, falling spectra
=================== =========================================================

Objects are placed in random slots of their lanes. At full occupancy every
slot is filled: 72 tracks, 24 EM clusters, 24 hadronic clusters and 20 muons,
so every region overflows.

5.4 Categories
--------------

The categories are listed below. Events N refer to the position after the
warm-up, N = event − 20. Lost-lane and misaligned schedules repeat every 36
events.

=============== =============================================================
Category        Events after the warm-up
=============== =============================================================
pileup          pileup-like, every fourth event at full occupancy
boundary        a jet on a core or region edge and 12 to 20 objects with one
                or both coordinates drawn from −193, −192, −191, −129, −128,
                −127, −65, −64, −63, −2, −1, 0, 1, 62, 63, 64, 126, 127,
                128, 190, 191 and 192
overflow        25 to 40 tracks (70 % from the vertex), 12 to 16 EM and
                hadronic clusters and 5 to 8 muons inside the core of one
                region, or inside the area common to all four
empty           frames with no object, every third without a vertex, and a
                pileup-like event every third
lostlane        N 1–2 a track lane absent, N 3–5 a calorimeter lane absent
                (three bad frames, still aligned), N 4–9 two track lanes
                absent (SCAN, back at N 10, used at N 27), N 6–10 lane 20
                absent (vertex from lane 21, used at N 29), N 8–17 a track
                lane absent (used at N 31), N 13 lanes 21 and 22 absent, N 15
                lanes 21 to 23 absent (no vertex), N 20–21 a hadronic lane
                absent, N 33 an invalid vertex word on lane 20 only. The four
                vertex words differ by one LSB per lane, so the chosen lane
                shows in the result.
misaligned      one lane at skew 13 from event 0 to 20 (aligned at event 35),
                N 1 a lane at skew 12, N 3 a lane at skew −1 (overlapping the
                previous frame), N 5 a lane slips by 3 bits for good, N 7–12
                a lane at skew 14, N 14 a lane one bit off its offset, N 16–17
                a lane at skew 20, N 20–22 a lane five bits off
crcerror        1 to 3 single-bit flips per event on different lanes, in the
                sync, tag or status, a valid bit of an empty or a full slot, an
                object payload, the CRC, and the vertex word of lane 20
crcoverflow     an overflow event as above, with a bit flip on a track lane
                that carries objects of the overflowing area, and on odd N a
                second flip on a calorimeter lane
mixed           per event one of pileup (45 %), boundary (15 %), overflow
                (15 %), empty (10 %) and full occupancy (15 %), with random
                absent lanes, skews outside the window, slips, bit flips,
                missing vertices and, with ``--swap``, table swaps at N 10 and
                N 30. The four vertex words differ by one LSB per lane.
edges           as pileup, with every lane at one skew from event 0 on. The
                lanes take −8, −6, −4, 11, 13 and 15 in turn, type by type
                and in a random order within a type, so the model uses the
                lanes at −8 to 11 and never the others.
=============== =============================================================

A comment line before an event names its content and every disturbance that
starts in it.

6 Weight Tables
===============

``tools/gen_weights.py`` writes the default table. With ``L = p + log2(1 +
m/8)`` for index x = 8(p + 1) + m, entry x of half c is
``round(256 / (1 + exp(−(L − L0) / W)))``, with L0 = 7 and W = 1.5 for
neutral hadrons (c = 0) and L0 = 6 and W = 1.2 for photons (c = 1). Entries
0 to 7 of each half are 0, so a neutral with an empty pileup sum gets weight
0. The option ``--shift D`` moves both midpoints by D, and the CI set uses
``--shift -1.5`` for the table of its swap test.

7 CI Cases
==========

``tests/cases/`` holds the committed cases. ``tests/cases/regen.sh``
regenerates every file, and ``make -C model check-cases`` regenerates them in
a scratch folder and fails unless every file, and the default table, is
byte-identical to the committed one. The generated files and their seeds are
as follows.

======================== ====================== =============== ==========
File                     Seed                   Category        Events
======================== ====================== =============== ==========
gen_pileup.evt           ci-pileup              pileup          32
gen_boundary.evt         ci-boundary            boundary        30
gen_overflow.evt         ci-overflow            overflow        30
gen_empty.evt            ci-empty               empty           26
gen_lostlane.evt         ci-lostlane            lostlane        56
gen_misaligned.evt       ci-misaligned          misaligned      56
gen_crcerror.evt         ci-crcerror            crcerror        32
gen_crcoverflow.evt      ci-crcoverflow         crcoverflow     28
gen_mixed.evt            ci-mixed               mixed           60
gen_edges.evt            ci-edges               edges           36
======================== ====================== =============== ==========

The directed files below hold the hand-worked cases of the unit tests, each
after its own warm-up. The objects of the linking cases lie in the core of
region 0 and in no other region unless stated, with the vertex at z = 0.

======================== ===== ==============================================
File                     Event Case
======================== ===== ==============================================
directed_linking.evt     20    electron
\                        21    photon beside a charged hadron
\                        22    EM cluster attributed to a hadron
\                        23    EM subtraction
\                        24    charged and neutral hadron
\                        25    muon
\                        26    vertex gate at z = 40, tracks 20 and 21 LSB away
\                        27    20 GeV track inside the cut of 25 and 22 GeV
                               hadronic clusters
\                        28    muon track nearer the EM cluster than the
                               electron track
\                        29    pileup sum of a photon with saturated,
                               non-PV and out-of-cone tracks
directed_capacity.evt    20    25 tracks in region 0, three dropped
\                        21    objects in two and four regions, an EM
                               cluster at (63, −192)
\                        22    as event 20 with a CRC error on lane 5
directed_alignment.evt   22    lane 3 absent on events 22 to 27, masked
                               from 22, SCAN from 26, LOCK from 42, used at 45
======================== ===== ==============================================

The CI set holds 486 events in all, 386 generated and 100 directed. Each
``.evt`` has its ``.exp``, ``.reg`` and ``.cnt``, produced with the default
table.

8 Checks
========

``make -C model check`` runs three checks, and each fails on any mismatch.

* ``pfmodel_test`` checks hand-worked values: the CRC, word layouts, region
  edges, output positions, the pileup arithmetic and weight index, the
  alignment timeline, every directed case with a test table whose entry is
  ``x + 16c``, and the vertex, capacity, tie and threshold rules. It prints
  one line per failure and ends with ``N passed, M failed``.
* ``check-cases`` regenerates the CI set and compares it byte for byte.
* ``crosscheck.py`` recomputes the regions, the output frames and the
  counters of every CI case from the ``fifo`` lines with an independent
  implementation, so it covers everything but the lane pass.
