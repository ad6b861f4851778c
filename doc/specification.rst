=========================================
Slice Correlator Image: Specification
=========================================

1 Design
========

The slice correlator receives one slice event every 900 ns on 24 input
lanes, reconstructs particle-flow candidates in four overlapping η-φ regions
one after another, weights the neutral candidates for pileup, ranks each
region's candidates by pT and sends 12 candidates per region on eight output
lanes. Processing is fixed-latency and locked to the 40 MHz machine clock.
Every start time is a fixed offset from the event marker.

The device is the LFE5U-85F in the CABGA381 package. The image is closed
first in speed grade 8 and then in speed grade 7. The two images differ only
in the algorithm clock and the schedule constants of section 7.

Data flows through the lane receivers, the lane FIFOs, the regionizer, the
particle-flow engine with pileup weighting, the sorter, the per-lane output
buffers and the lane transmitters. A register bus in the control domain
reaches every unit. The C++ model in ``model/`` is the reference for every
number in this document.

1.1 Terms
---------

The following terms are used throughout.

============== ==============================================================
Term           Meaning
============== ==============================================================
event          One slice event, 900 ns, 36 machine cycles
frame          The 432 bits one lane carries for one event
slot           One of the six 64-bit object positions in a frame
region         One of the four η-φ processing regions, core plus halo
live           An object that has its valid bit set, took capacity and was
               not invalidated by a CRC failure
PV track       A live track within the vertex cut of section 5.2
LSB            Least significant bit of a field
============== ==============================================================

2 Units and Coordinates
=======================

Every quantity is an integer. The following LSBs apply to every object word.

=========== ============ ================= =================================
Quantity    Width        LSB               Range
=========== ============ ================= =================================
pT          14 unsigned  0.25 GeV          0 to 4095.75 GeV
η           10 signed    π/720             −512 to 511
φ           10 signed    π/720 rad         −512 to 511
z0          10 signed    0.05 cm           −25.6 to 25.55 cm
weight      9 unsigned   1/256             0 to 256 (1.0)
=========== ============ ================= =================================

η and φ are local to the board. The upstream system subtracts the board
centre and wraps φ before sending, so the board never wraps φ: its window
spans 384 LSB (1.68 rad), far less than π. A coordinate difference is a plain
signed subtraction, and ΔR² is ``dη² + dφ²`` in LSB².

3 Object Words
==============

All object words are 64 bits. Bit 63 is the valid bit in every input word.
An input word with the valid bit clear is empty. It takes no capacity and is
otherwise ignored. Reserved bits are ignored on input and sent as zero.

3.1 Track
---------

The track word carries the following fields.

======= ========= ==========================================================
Bits    Field     Use
======= ========= ==========================================================
63      valid
62:49   pt        transverse momentum
48:39   eta       η at the calorimeter face
38:29   phi       φ at the calorimeter face
28:19   z0        longitudinal impact parameter
18      charge    1 = positive
17:15   quality   carried in the spy buffer, not used
14:0    reserved
======= ========= ==========================================================

3.2 EM Cluster and Hadronic Cluster
-----------------------------------

Both cluster words carry valid, pt, eta and phi in bits 63:29 with the track
word's layout. Bits 28:0 are reserved. A hadronic cluster's pt includes any
electromagnetic energy deposited in front of it.

3.3 Muon
--------

The muon word carries valid, pt, eta and phi in bits 63:29 with the track
word's layout, the charge in bit 28 (1 = positive) and a 4-bit quality in
bits 27:24, which is carried but not used. Bits 23:0 are reserved.

3.4 Vertex
----------

The vertex word rides in slot 0 of every muon lane. The following fields are
defined.

======= ========= ==========================================================
Bits    Field     Use
======= ========= ==========================================================
63      valid     0 when the upstream vertex finder found no vertex
62:53   z         vertex z, same LSB as the track z0
52:0    reserved
======= ========= ==========================================================

The vertex of an event is taken from the lowest-numbered muon lane that is
unmasked for that event (section 4.5). If that word has its valid bit clear,
or every muon lane is masked, the event has no vertex.

3.5 Output Candidate
--------------------

A null candidate is the all-zero word. A candidate carries the following
fields.

======= ========= ==========================================================
Bits    Field     Use
======= ========= ==========================================================
63:61   type      0 null, 1 charged hadron, 2 electron, 3 muon, 4 photon,
                  5 neutral hadron
60:47   pt        track pT for charged types, weighted pT for neutrals
46:37   eta       source object η
36:27   phi       source object φ
26:17   z0        track z0 for charged types, 0 for neutrals
16      charge    track charge for charged types, 0 for neutrals
15:7    weight    256 for charged types, the table weight for neutrals
6:5     reserved
4:0     index     source track index (0–21) or cluster index (0–10)
======= ========= ==========================================================

4 Lanes and Frames
==================

4.1 Lane Assignment
-------------------

Each lane runs at 480 Mb/s with no line coding. Lanes are numbered as
follows, and the numbering fixes the capacity order of section 5.3.

========= =================== =================================================
Lanes     Content             Slots
========= =================== =================================================
0–11      tracks              6 tracks per frame
12–15     EM clusters         6 clusters per frame
16–19     hadronic clusters   6 clusters per frame
20–23     muons and vertex    slot 0 vertex word, slots 1–5 muons
========= =================== =================================================

4.2 Frame Format
----------------

A frame is a 432-bit vector F[431:0]. F[431] is sent first, and every field is
sent most significant bit first. A frame occupies 108 consecutive word cycles
of 4 bits. The frame is laid out as follows.

============= =============== ===============================================
Bits          Field           Content
============= =============== ===============================================
431:416       sync            16'hF628
415:408       tag             event tag
407:400       status          lane status byte
399:336       slot 0          object word
335:272       slot 1          object word
271:208       slot 2          object word
207:144       slot 3          object word
143:80        slot 4          object word
79:16         slot 5          object word
15:0          crc             CRC-16 over F[431:16]
============= =============== ===============================================

The CRC uses the polynomial x\ :sup:`16` + x\ :sup:`12` + x\ :sup:`5` + 1
(0x1021), an initial value of 16'hFFFF, no reflection and no final inversion.
It is computed over F[431:16] in transmission order. The CRC of a frame whose
bits 431:16 are all zero is 16'h4685; the model's unit tests check this value.

On input, the tag and status bytes are written to the spy buffer and
otherwise ignored. Lanes carry frames back to back, with no idle time.

4.3 Output Frames
-----------------

Output lanes use the same frame format. The tag is the board event tag of
section 7.2. The status byte is defined as follows.

====== ================ ======================================================
Bit    Field            Meaning
====== ================ ======================================================
7      idle             1 when the frame carries no event
6:3    overflow         bit 3+r set when region r overflowed (section 5.4)
2:0    lane mask        bit i set when input lane 3k+i was masked, on output
                        lane k
====== ================ ======================================================

An idle frame has the idle bit set, every other status bit clear, null
candidates in every slot and a correct CRC. The tag of an idle frame may
take any value.

4.4 Output Ordering
-------------------

Eight lanes of six slots give 48 positions, four regions of 12. Rank p of
region r (p = 0 is the highest pT) is placed as follows, so that early regions
use early slots. Unused positions carry the null candidate.

======== =================================== =================================
Region   Ranks 0–7 or 0–3                    Remaining ranks
======== =================================== =================================
0        ranks 0–7 in slot 0, lanes 0–7      ranks 8–11 in slot 1, lanes 0–3
1        ranks 0–3 in slot 1, lanes 4–7      ranks 4–11 in slot 2, lanes 0–7
2        ranks 0–7 in slot 3, lanes 0–7      ranks 8–11 in slot 4, lanes 0–3
3        ranks 0–3 in slot 4, lanes 4–7      ranks 4–11 in slot 5, lanes 0–7
======== =================================== =================================

Within each group, ranks go to lanes in increasing order. For example, rank 9
of region 1 is in slot 2 on lane 5.

4.5 Receiver Alignment
----------------------

Every lane has its own alignment state machine, updated once per frame when
the frame's CRC is final. A frame position is an offset ``o`` in bits from
the nominal frame start of section 7.3. The receiver searches offsets −8 to
11. Offsets 0 to 11 are the 25 ns upstream skew window. The eight bits before
it absorb the start-up phase of the word clock, which is one of two edge-clock
cycles (2 bits) after each start of CLKDIVF, and one word cycle (4 bits) of
uncertainty in the crossed marker that loads the phase counter. Both are
fixed until the word domain restarts, and a restart sends its lanes back to
SCAN(0).

A frame at offset ``o`` is good when its sync field equals 16'hF628 and its
CRC matches. In SCAN and LOCK, every frame is searched over the whole window.
The lane takes the smallest offset whose sync field matches and judges that
frame alone by its CRC, so a single CRC checker serves the lane. A frame with
no sync match in the window is bad. The lane enters ALIGNED with the offset
of the frame that completed LOCK(2). While aligned, it checks only that
offset.

The states and their transitions are given below. Every transition happens at
the end of a frame.

============== ======================================= =======================
State          Good frame                              Bad frame
============== ======================================= =======================
SCAN(k)        record tap k as good                    record tap k as bad
CENTRE         LOCK(0)                                 LOCK(0)
LOCK(n)        n+1, or ALIGNED(0) when n+1 = 3         SCAN(0)
ALIGNED(b)     ALIGNED(0)                              b+1, or SCAN(0) when
                                                       b+1 = 4
============== ======================================= =======================

SCAN(k) steps the input delay through 16 coarse settings, 8 taps apart, one
frame each. After SCAN(15), the lane enters CENTRE and moves the delay to the
centre of the longest run of good settings (the lowest run on a tie; the
lower tap of an even run). The move takes up to 120 taps and corrupts the
frame it falls in, so the CENTRE frame is not judged, and LOCK(0) follows.
When no setting was good, the lane starts again at SCAN(0). A lane
leaves reset in SCAN(0).

A lane is used for an event when it is ALIGNED at the start of that event's
frame. A lane is masked for an event when it is not used, or when it is used
and the frame is bad. A lane that stops receiving frames is masked from its
first bad frame, returns to SCAN(0) after four, and is used again at most 20 frames
after its signal returns, provided the frames are good (fewer when the signal
returns during a scan). Realignment therefore
takes at most 24 events from the loss of the lane's own frames, within the
required 64. After a reset, a lane is first used for event 20.

The lane does not move its delay while aligned. Drift that closes the eye
shows as bad frames, and the lane realigns as above.

4.6 Bit Stream of a Lane
------------------------

The bench and the model build a lane's bit stream identically from an event
file. Bit ``i`` of event ``n``'s frame (i = 0 is F[431]) is placed at stream
position ``432·n + s_n + i``, where ``s_n`` is the frame's skew in bits and
may be negative. Position 0 is the nominal start of event 0's frame. A
position that no frame covers is 0. Where two frames overlap, the later
event's frame wins. A lane with no frame in an event carries zeros for that
event.

4.7 Output Framing
------------------

Each transmitter frames on the event phase counter of its word domain
(section 7.2). A frame starts at word phase 88 on grade 8 and 102 on grade 7,
the output frame start of section 7.3 less one event period, and carries the
event whose phase 0 came one period earlier. Frames follow back to back.

A transmitter sends no frame while its word domain is in reset and until
the first crossed marker loads its phase counter, and it holds its line at 0
meanwhile. Its first frame starts at word phase 88 or 102 of the period that
begins with the load. That frame carries no event and is idle, as is every
later frame up to the first valid event's. After a reset of the image the
first marker is event 0's, so each output lane sends exactly one idle frame
ahead of event 0's frame.

The framing does not restart while the phase counter runs. A restart cuts a
frame short and moves the frame boundaries, which a receiver at the next
layer takes for a lost lane and realigns after, in up to 24 frames for a
receiver of section 4.5. A counter that reloads on a phase error (section
7.2) moves the frame boundaries with it, and the frame that spans the new
boundary is cut there. A word domain reset and a clock loss (sections 9.1
and 9.4) stop the framing, which then starts again as after a reset of the
image.

5 Regionizer
============

5.1 Regions
-----------

The board covers η and φ from −192 to 191. It is divided into two regions in
η and two in φ, numbered ``r = 2·iφ + iη``. Each region has a core of 128 × 128
LSB and a halo of 64 LSB on every side, as listed below.

======= ========== ========== ============== ==============================
iη, iφ  Core low   Core high  Region low     Region high
======= ========== ========== ============== ==============================
0       −128       −1         −192           63
1       0          127        −64            191
======= ========== ========== ============== ==============================

An object is a member of every region whose range contains both its η and its
φ (low and high inclusive). Members take capacity in that region. An object is
in the core of region r when both coordinates are inside that region's core. A
candidate is sent only from the region whose core holds its source object.

Because members of a region span at most 256 LSB in each coordinate, the
magnitudes of dη and dφ between two members never exceed 255, and ΔR² fits
in 17 bits.

5.2 Vertex Gate
---------------

A track is a PV track when the event has a vertex and
``|z0 − z| ≤ 20`` (1.0 cm). Without a vertex, no track is a PV track.

5.3 Capacity and Truncation
---------------------------

The capacity of each region is 22 tracks, 11 EM clusters, 11 hadronic clusters
and 4 muons. Capacity is taken in (slot, lane) order: slot 0 of every lane of
the type in increasing lane order, then slot 1, and so on. For tracks, the
object at slot s of lane l (0–11) has order ``12·s + l``. For EM clusters it is
``4·s + (l − 12)``, for hadronic clusters ``4·s + (l − 16)`` and for muons
``4·(s − 1) + (l − 20)``, slot 0 of a muon lane being the vertex word.

Only objects of lanes that are used for the event (section 4.5) take capacity.
An object with the valid bit set, from a used lane, takes the next free
position of every region it belongs to. When a region is full, the object is
dropped from that region and counted. It still takes positions in the other
regions it belongs to.

A valid word from a used lane takes capacity even when its frame later turns
out bad, and where its region is full it counts as a drop and sets the
overflow flag. When a used lane's frame turns out bad, its objects are
invalidated in place. They keep their positions, no later object fills them, and they are
counted as CRC-invalidated per region and type. An invalidated object is not
live and takes part in no later step.

The stream index of a track is its position in its region, 0 to 21. The index
of an EM cluster, hadronic cluster or muon is likewise its position in its
region's list.

5.4 Region Overflow
-------------------

The overflow flag of region r in the output header is set when any object was
dropped from region r by the capacity rule. It is final when region 0 starts,
before the header is sent. Drops are counted per region and type. A region
with more than 12 eligible candidates (section 6.9) is counted as a candidate
overflow. That count is readable but not flagged in the header, because the
header leaves before region 3 has finished.

6 Particle-Flow Algorithm
=========================

The algorithm follows the linking sequence of *The Particle Flow Algorithm in
the Phase II Upgrade of the CMS Level-1 Trigger* (section 3) and of *CMS L1T
PF PUPPI* (slides "L1T Particle Flow Algorithm", "L1T PUPPI Algorithm" and
"Particle Flow & PUPPI Implementation"): muons take their tracks first,
tracks link to EM clusters and classify them, EM energy is subtracted from
hadronic clusters, remaining tracks link to hadronic clusters, and neutral
particles are weighted by Σ pT²/ΔR² over primary-vertex charged particles
within ΔR < 0.4. The cuts, widths and tie rules below are this project's own.
Each region is processed alone, on its live members only.

6.1 Cuts
--------

The following cuts are used. A ΔR² cut ``C`` accepts a pair when
``ΔR² < C``.

=========== ========== ========== =============================================
Name        Value      Physical   Use
=========== ========== ========== =============================================
C_MU        2101       ΔR < 0.20  track to muon
C_EM        1182       ΔR < 0.15  track to EM cluster
C_EH        1182       ΔR < 0.15  EM cluster to hadronic cluster
C_HAD       3283       ΔR < 0.25  track to hadronic cluster
C_PU        8404       ΔR < 0.40  pileup sum neighbours
DR2_MIN     16         ΔR 0.017   floor of ΔR² in the pileup term
DZ          20         1.0 cm     vertex gate
NH_MIN      8          2.0 GeV    neutral hadron creation
OUT_MIN     4          1.0 GeV    weighted neutral output
=========== ========== ========== =============================================

6.2 Nearest-Object Rule
-----------------------

Where a step picks "the nearest" object, it takes the candidate with the
smallest ΔR² inside the cut. Equal ΔR² goes to the lower index. Every linking
step is an argmin over one row, so an object links to at most one object of
each kind.

6.3 Muon Linking
----------------

For each live muon m, the eligible tracks are the live tracks t with
``ΔR²(t, m) < C_MU`` and ``2·|pt(t) − pt(m)| ≤ pt(m)``. The muon's best track is
the nearest eligible track. When two muons pick the same track, the lower
muon index keeps it and the other muon stays unlinked. A linked track is a
muon track. Unlinked muons produce no candidate.

6.4 Track to EM Linking and Classification
------------------------------------------

Every live track t, muon tracks included, finds its nearest live EM cluster
e(t) within C_EM. The linked set of EM cluster e is
``L_E(e) = { t : e(t) = e, t not a muon track }``, and ``S_E(e)`` is the sum of
their pt (19 bits).

Each live EM cluster e is classified as follows, and yields a photon pT
``γ(e)`` and a subtraction amount ``sub(e)``.

=================================== ============ =========== =================
Condition                           Class        γ(e)        sub(e)
=================================== ============ =========== =================
L_E(e) empty                        photon       pt(e)       pt(e)
2·S_E < pt(e)                       photon       pt(e) − S_E pt(e) − S_E
pt(e) ≤ 2·S_E and S_E ≤ 2·pt(e)     electron     0           pt(e)
S_E > 2·pt(e)                       hadron       0           0
=================================== ============ =========== =================

Every track of an electron cluster's L_E is an electron track. In the hadron
class the EM deposit is attributed to the linked tracks, which stay charged
hadrons and whose pT already measures it.

6.5 EM Subtraction
------------------

Every live EM cluster e finds its nearest live hadronic cluster h(e) within
C_EH. The subtracted pT of hadronic cluster h is

    ``hsub(h) = max(0, pt(h) − Σ sub(e) over e with h(e) = h)``.

6.6 Track to Hadronic Linking
-----------------------------

Every live track that is neither a muon track nor an electron track finds its
nearest live hadronic cluster h(t) within C_HAD. ``S_H(h)`` is the sum of the
pt of the tracks linked to h. The neutral residual is
``n(h) = hsub(h) − S_H(h)``, a signed value. A neutral hadron is made from h
when ``n(h) ≥ NH_MIN``, with pT n(h).

6.7 Charged Selection
---------------------

Every live PV track in the region's core gives one charged candidate with the
track's pt, eta, phi, z0 and charge, weight 256 and its stream index. Its type
is muon for a muon track, electron for an electron track and charged hadron
otherwise. Tracks that are not PV give no candidate but still take part in
every linking step.

6.8 Pileup Weights
------------------

For every photon with γ(e) > 0 and every neutral hadron, the pileup sum is
taken over the live PV tracks of the region, core and halo, muon and electron
tracks included, with ΔR² to the neutral's source cluster below C_PU:

    ``S = Σ (q(t)² · INV[f]) >> e``

where, for each track:

* ``q(t) = min(pt(t) >> 2, 255)``, the pT in 1 GeV units, saturated;
* ``d = max(ΔR², DR2_MIN)``;
* ``e`` is the position of the leading one of d (4 to 13);
* ``f = ((d << 5) >> e) & 31``, the five bits below the leading one;
* ``INV[f] = floor(65536 / (65 + 2f) + 1/2)``, given in full below.

Each term is shifted before it is added. S has 27 bits and cannot overflow.
The inverse table is as follows.

==== ===== ==== ===== ==== ===== ==== =====
f    INV   f    INV   f    INV   f    INV
==== ===== ==== ===== ==== ===== ==== =====
0    1008  8    809   16   676   24   580
1    978   9    790   17   662   25   570
2    950   10   771   18   649   26   560
3    923   11   753   19   636   27   551
4    898   12   736   20   624   28   542
5    874   13   720   21   612   29   533
6    851   14   705   22   601   30   524
7    830   15   690   23   590   31   516
==== ===== ==== ===== ==== ===== ==== =====

The table index is 9 bits, ``{c, x[7:0]}``, where c is 1 for a photon and 0
for a neutral hadron. For S = 0, x = 0. Otherwise, with p the position of the
leading one of S and ``m = ((S << 3) >> p) & 7``, ``x = 8·(p + 1) + m``. The
weight ``w`` is the table entry, 0 to 256, from the bank that the event uses
(section 8.3). The weighted pT is ``(pT · w) >> 8``. A neutral is eligible for
output when its weighted pT is at least OUT_MIN and its source cluster is in
the region's core.

The default table is written by ``tools/gen_weights.py`` to
``tables/weights_default.hex``. Table entries above 256 are stored as 256.

6.9 Sort
--------

The eligible candidates of a region are ranked by pt, highest first. Equal
pt ranks charged candidates ahead of photons and photons ahead of neutral
hadrons, and within one kind the lower index first. Ranks 0 to 11 are placed
as in section 4.4. Lower ranks are dropped and counted as a candidate
overflow.

7 Event Timing
==============

7.1 Clocks
----------

The clocks are listed below. All clocks but the two Ethernet clocks derive
from the machine clock, so those domains are mesochronous. Their relative
phases are fixed after lock but unknown.

============== ====================================== ========= =========
Clock          Source                                 Grade 8   Grade 7
============== ====================================== ========= =========
machine        LVDS input pair, PLL reference         40 MHz    40 MHz
event          PLL_R, machine phase                   40 MHz    40 MHz
edge (×4)      PLL_L or PLL_R through ECLKSYNCB        240 MHz   240 MHz
word (×4)      CLKDIVF ÷2 of the bank's edge clock     120 MHz   120 MHz
algorithm      PLL_A                                  120 MHz   100 MHz
Ethernet rx    RGMII RXC                              125 MHz   125 MHz
control        board 125 MHz reference                125 MHz   125 MHz
============== ====================================== ========= =========

The event clock comes from PLL_R, the one PLL on the machine clock pin's
dedicated path, so that the marker is sampled at the same point against the
machine clock on every placement (pins and clocks document, section 13).

7.2 Event Marker and Phase Counters
-----------------------------------

The event marker is high for one machine cycle at the first bunch crossing
of every slice event. The event domain samples it, takes it once per event
on its rising edge and delays it by the MARKER_DELAY register (0 to 35
machine cycles). A marker held high over several event clock cycles, as
across a short machine clock gap, therefore gives one tag step, one marker
toggle and at most one reload of each phase counter. The board event tag is
an 8-bit counter in the event domain that leaves reset at 8'hFF and
increments on every delayed marker, so the first event after a reset has tag
8'h00.

Each of the word and algorithm domains keeps an event phase counter that
runs over one event: 108 cycles in the word domains and on grade 8, 90 cycles
in the algorithm domain on grade 7. A counter is loaded by the first crossed
marker after its domain's reset and then runs freely. Every later crossed
marker is compared with the counter. An error of one cycle either way is
accepted and left alone. A larger error reloads the counter, counts a phase
error and marks the event in flight invalid. An input frame in flight at a
reload may be judged at its old position, judged bad or not judged.
Re-loading on every marker is not allowed, because a marker that falls on a
sampling edge would then stretch or cut an event by one cycle, and output
frames have no spare cycle to absorb it.

7.3 Schedule
------------

All offsets below are counted from phase 0 of the event in the named domain.
The nominal start of an event's input frames is word phase 0. Offsets beyond
one event period fall in the next period.

====================================== ========== ============ ============
Event                                  Domain     Grade 8      Grade 7
====================================== ========== ============ ============
Nominal input frame start              word       0            0
Earliest input frame searched (−8)     word       −2           −2
Latest input frame start (skew 11)     word       2 + 3 bits   2 + 3 bits
Last CRC nibble of a skew-0 frame      word       107          107
Region 0 start                         algorithm  119          101
Region 1 start                         algorithm  146          123
Region 2 start                         algorithm  173          146
Region 3 start                         algorithm  200          168
Region r payloads in output buffers    algorithm  start + 60   start + 60
Output frame start                     word       196          210
Last output word                       word       303          317
====================================== ========== ============ ============

At the pins, the nominal input frame start lies 28 to 32 bits
(58.3 to 66.7 ns) after the machine clock edge at which the event clock
samples the marker, and each cycle of MARKER_DELAY adds 12 bits. With
MARKER_DELAY at 0, the marker toggle changes 24 bits after that edge, the
word phase counter loads on the third word clock edge that takes the toggle,
and the deserializer delivers at word phase 0 the four bits taken in the
word cycle before. The distance is therefore 30 bits when the word clock
rises 2 bits after machine clock edges, and 28 or 32 bits when it rises on
them, as the word clock edge that meets the toggle takes it or not.

The grade 8 slots are 27 cycles each. The grade 7 slots are 22, 23, 22 and 23
cycles, always starting with 22. The engine accepts a region every 22 cycles
on both grades. Region 0 never starts before every lane's CRC status for the
event is final in the algorithm domain.

8 Latency and Rates
===================

8.1 Budget
----------

Latency runs from the first input word of an event at the pins to its last
output word at the pins. The worst case is a lane at offset −8, the earliest
that a receiver takes (section 4.5), whose first word starts the clock, with
every other lane as late as the window allows and the last output word on a
lane whose word domain runs its phase counter up to 6 bits behind that of
the first lane (pins and clocks document, section 13.2). The budget is
derived stage by stage below, with bits of 2.083 ns, word cycles of 8.33 ns
and algorithm cycles of 8.33 ns (grade 8) or 10 ns (grade 7). Each row is
rounded to 0.1 ns, and the totals are computed from the exact values.

================================================= ========================== ======= =======
Stage                                             Arithmetic                 Grade 8 Grade 7
                                                                             ns      ns
================================================= ========================== ======= =======
First word at offset −8, to the nominal start     8 bits                     16.7    16.7
Input frame at offset 0, to its last CRC bit      108 word cycles            900.0   900.0
Latest lane in the window, offset 11              11 bits                    22.9    22.9
CRC, trailer crossing, region 0 start             phase 119 or 101, less     68.8    87.1
                                                  the two rows above
Region 0 start to region 3 start                  81 or 67 algorithm cycles  675.0   670.0
Region 3 engine and sort                          60 algorithm cycles        500.0   600.0
Crossing to the word clock, two word cycles early 8 word cycles              66.7    66.7
Rounding up to a word cycle                       196.0 to 196, 209.6 to 210 0.0     3.3
Output slot 4 start to frame end                  36 word cycles             300.0   300.0
Input deserializer and output serializer          12 bits                    25.0    25.0
Last output lane in another word domain           6 bits                     12.5    12.5
Total                                                                        2587.5  2704.2
================================================= ========================== ======= =======

Region 0 starts at algorithm phase 119 (991.7 ns) on grade 8 and 101
(1010 ns) on grade 7. Every lane FIFO entry is popped at least 50 ns after
the start of the word cycle in which a skew-11 frame completes it. For the
trailer that cycle is word cycle 110, so the pop falls at algorithm phase 116
on grade 8 and 98 on grade 7 (one cycle to spare). The regionizer registers
the lane FIFO outputs and then each die edge's trailer result before they
meet, because the FIFOs sit beside their lanes on the die edges. The trailer
is therefore popped, checked and applied in the three cycles before region 0.
Region 3's payload must be in its buffer, crossed and
two word cycles early when slot 4 begins 72 word cycles into the frame. On
grade 8 that is 260 algorithm cycles plus 66.7 ns, less 600 ns, which is word
phase 196.0. On grade 7 it is 2280 ns plus 66.7 ns, less 600 ns, which is
word phase 209.6, rounded up to 210. The last output word therefore ends
(196 + 108) or (210 + 108) word cycles after the nominal frame start, plus
the I/O pipelines.

Against the 2.8 µs ceiling, the margin is 212.5 ns on grade 8 and 95.8 ns on
grade 7. A first word at offset 0 in the domain of the last output lane gives
2558.3 ns and 2675.0 ns. The figures include no PCB, cable or pad delay,
which belong to the next layer's budget, and no pad buffer delay, which is a
few nanoseconds. The ceiling does not cover the events that follow a raise
of MARKER_DELAY until the lanes realign, which go out without input data,
the first of them up to the added delay (at most 875 ns) late (interface
section 6).

In the primitive models of the benches, the deserializer and the serializer
take 4.5 and 6 bits, 21.9 ns together, against the 25 ns allowed. The
top-level bench starts the clock at the earliest frame present, also one
outside the window that no receiver takes, with the machine clock wandering
by ±1000 ppm. Its worst figures, 2579.5 ns on grade 8 and 2695.4 ns on grade
7, come from frames at offsets −11 and −10 and lie within the budget.

8.2 Rates
---------

One event is accepted every 900 ns, back to back, at any occupancy. Every
stage holds at most one event, or one region where it works by region, so
occupancy changes no time in the schedule.

8.3 Weight Tables
-----------------

The weight table has two banks of 512 entries. The active bank serves the
engine. Host writes go to the other bank. A swap request is latched when
region 0 of the next event starts, so every region of an event uses one
bank. The bank select travels with each region. After configuration both
banks hold the default table and bank 0 is active.

A swap stays busy from its request until region 3 of the event before the
swap has finished its weight lookups, because that region still reads the
old bank after region 0 of the next event has taken the swap. A table write
that arrives while the swap is busy is held until busy clears, and the busy
bit is readable. The first event to use the new bank is the first whose
region 0 starts after the request.

9 Resets and Errors
===================

9.1 Domain Resets
-----------------

Every domain has its own reset: control, event, algorithm, each word domain
and each lane. The effect of each is given below.

============ ================================================================
Reset        Effect
============ ================================================================
control      Register bus, MAC and counters. Traffic continues.
event        Tag counter to 8'hFF and MARKER_DELAY to 0. Markers stop
             during the reset. The phase counters of the other domains keep
             running, because reloading them would move every lane's frame
             by the crossing uncertainty and unlock it. Events in flight are
             sent. The first marker after the release has tag 8'h00.
algorithm    Regionizer, engine, sorter and the write side of the output
             buffers. Events whose regions were in flight go out idle, or
             as in section 9.3 where their header has already been sent.
word (bank)  The bank's receivers and transmitters. Their lanes go to SCAN(0),
             and their output lanes send no frame until the next marker and
             then idle frames (section 4.7).
lane         That lane only. It goes to SCAN(0). Other lanes are not
             disturbed.
============ ================================================================

A reset of either side of a crossing resets both ends of that crossing.
Transfers resume at the next crossed marker after both sides are out of
reset. Lane FIFOs, output buffers and memory ports refuse transfers
meanwhile.

9.2 Event Validity
------------------

Every event carries a valid bit from the receivers to the transmitters. An
event is invalid when any domain on its path was in reset, or had not yet
seen its first crossed marker, while the event was in that domain, or when a
phase error was counted during it. An invalid event goes out as an idle
frame on every output lane. Masked lanes do not invalidate an event. An
event whose lane FIFO transfers were refused goes out with those lanes
masked.

9.3 Missing Candidates
----------------------

A transmitter checks every slot's candidate when the slot starts. When the
candidate is missing and the frame header has not been sent, the frame is
sent idle. When the header has already gone out without the idle flag, the
slot is sent as a null candidate and the frame's CRC is sent inverted, so
that the next layer rejects the frame. Both cases count a schedule error.

9.4 Clock Loss
--------------

The control domain watches a toggle flip-flop clocked directly by the
machine clock input, not a PLL output, because a PLL keeps running without a
reference and the ECP5 LOCK output holds its last state. When no toggle is
seen for 64 control cycles, every PLL is put in reset and every
machine-derived domain is held in reset. The release waits for toggles to
return and for every PLL to lock again, then runs the edge clock start-up
sequence. The transmitters send no frame until the next event marker and
then idle frames (section 4.7), and the lanes realign. Clock losses are counted.

10 File Formats
===============

Every bench and the model use the text formats below. Lines starting with
``#`` are comments. Fields are separated by single spaces. Hex digits are
upper case on output and accepted in either case on input.

10.1 Input Event File
---------------------

An input event file (``.evt``) starts, after any comment lines, with the
line ``pfevents 1`` and holds
events numbered from 0 in order. Event 0 is the first event after the
board's reset, so its tag is 8'h00. Each event is written as follows.

============================== ================================================
Line                           Meaning
============================== ================================================
``event N``                    opens event N
``lane L S HEX``               lane L (0–23) carries the 432-bit frame HEX (108
                               digits, F[431] first) at skew S bits (section
                               4.6). S may lie outside 0–11 to model a
                               misaligned frame.
``swap FILE``                  before this event, the idle weight bank is
                               loaded from FILE (a table file, path relative to
                               the event file) and a swap is requested. This
                               event is the first to use it.
``end``                        closes the event
============================== ================================================

A lane without a ``lane`` line in an event carries zeros for that event.

10.2 Expected Output File
-------------------------

An expected output file (``.exp``) starts, after any comment lines, with
``pfexpected 1``. For every
input event it holds one block, ``event N``, then eight lines
``out K HEX`` with the 432-bit output frame of lane K (0–7), then ``end``.

10.3 Region Vector File
-----------------------

The model writes a region vector file (``.reg``) for the unit benches. It
starts, after any comment lines, with ``pfregions 1``. For every event it holds 24 lane lines and then
one block per region, in processing order. A lane line
``fifo N L U G H0 H1 H2 H3 H4 H5`` gives what lane L delivers to the
regionizer for event N: U is 1 when the lane is used, G is 1 when its frame is
good (for a lane that is not used, the result of the window search), and H0 to H5 are the six object words (16 hex digits each, zero when
the lane is not used). A region block is laid out as follows.

====================================== ========================================
Line                                   Meaning
====================================== ========================================
``region N R``                         event N, region R
``vtx V Z``                            vertex valid (0 or 1) and z (3 hex
                                       digits, two's complement, 000 when
                                       there is no vertex)
``bank B``                             weight bank used (0 or 1)
``trk I LIVE PV T HEX``                track at stream index I (0–21); 22
                                       lines; LIVE and PV are 0 or 1; T is the
                                       candidate type it would take (1, 2 or
                                       3, 0 when not live); HEX 16 digits
``em I LIVE HEX``                      11 lines
``had I LIVE HEX``                     11 lines
``mu I LIVE HEX``                      4 lines
``pre J HEX``                          44 lines; the candidate word of source
                                       J before ranking: J = 0–21 charged by
                                       track index, 22–32 photons by EM
                                       index, 33–43 neutral hadrons by
                                       hadronic index; the null word where
                                       the source is not eligible
``neu J PT SUM``                       22 lines, J = 22–43: the unweighted pT
                                       (γ(e) or n(h) when at least NH_MIN,
                                       else 0; 4 digits) and the pileup sum S
                                       (7 digits) of that neutral source, 0 where PT is 0
``rank P HEX``                         12 lines, the ranked candidate words
``endregion``
====================================== ========================================

Positions that hold no live object are written with LIVE 0 and the word
the region memory holds, which is zero for an unfilled position.

10.4 Table File
---------------

A weight table file (``.hex``) is readable by ``$readmemh``. It holds
comment lines starting with ``//`` and then 512 lines of three hex digits,
entry 0 first. The generated default table says in its first line that it
was generated and by which script.
