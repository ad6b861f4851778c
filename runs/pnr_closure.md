# pnr_closure.md : control-plane paths, fixed MOVE sites, complete image routed

## 1 Runs

Five sets of runs decided this work. All used nextpnr-ecp5 0.11.1 with
`--placer static` and router1 and `--timing-allow-fail`, which keeps failing
runs, so none is a sign-off run. Sets F, H, I and J ran six seeds side by side
(grade 8 seeds 1 to 4, grade 7 seeds 1 and 2). The tables come from
`tools/pnr_summary.py`, the crossings from `tools/crossing_check.py`, the
RGMII figures from `tools/rgmii_check.py` and the units from
`tools/unit_utilization.py`, all through `make pnr-summary`. nextpnr-ecp5
checks hold on its own but prints only violations, and none were printed;
`hold.md` records what it checks and the bound of `tools/hold_check.py`.

| Set | RTL | Floorplan | Outcome |
|---|---|---|---|
| F | a365396: phase flags, bridge capture on start, idle playback hold, registered write enables | none | routed; no grade 8 seed meets all clocks |
| G | a365396 | regions for the word domains' logic and the control plane, then for the MOVE cells only | the static legalizer had not finished after 16 minutes on any seed, the heap placer's analytical step not after 40; stopped |
| H | fb02623: three-cycle counter visit, bridge capture on the request edge, MAC checks preset in the preamble, read queue in flip-flops | MOVE flops and gates fixed beside their pads | routed; grade 8 seed 4 meets every clock |
| I | bfca58c: tag copy one cycle behind the counter, register-bank resets taken locally, answer data free of the control reset, write-pointer decode in two steps, playback flag copy | as H | routed; grade 8 seed 2 meets every clock |
| J | b2aad8f: algorithm status read through flops | as H, and each lane's two block RAMs fixed beside its pad | routed; grade 8 seed 2 meets every clock, seeds 1 and 3 miss one clock each |

## 2 Results

Routed Fmax of set J, the RTL of b2aad8f with the lane block RAMs fixed, in
MHz, is given below for grade 8. Routing took 1,855 to 2,413 s per seed.

| Clock | Target | s1 | s2 | s3 | s4 |
|---|---|---|---|---|---|
| algo_clk | 120 | 133.3 | 125.2 | 123.3 | 113.7 (fail) |
| ref_clk_125 | 125 | 149.2 | 139.9 | 138.1 | 113.3 (fail) |
| rgmii_rxc | 125 | 169.2 | 153.8 | 134.5 | 135.5 |
| word_clk[0] | 120 | 137.5 | 133.1 | 134.8 | 116.0 (fail) |
| word_clk[1] | 120 | 88.6 (fail) | 131.5 | 150.6 | 134.9 |
| word_clk[2] | 120 | 124.6 | 146.0 | 116.5 (fail) | 128.0 |
| word_clk[3] | 120 | 164.5 | 144.3 | 159.3 | 127.0 |
| event_clk | 40 | 200.6 | 183.1 | 164.4 | 190.4 |

Set J on grade 7 is given below. Routing took 1,815 s (s1) and 1,710 s (s2).

| Clock | Target | s1 | s2 |
|---|---|---|---|
| algo_clk | 100 | 114.1 | 99.1 (fail) |
| ref_clk_125 | 125 | 122.8 (fail) | 127.3 |
| rgmii_rxc | 125 | 147.7 | 148.5 |
| word_clk[0] | 120 | 111.1 (fail) | 111.9 (fail) |
| word_clk[1] | 120 | 112.1 (fail) | 119.3 (fail) |
| word_clk[2] | 120 | 100.8 (fail) | 142.3 |
| word_clk[3] | 120 | 121.4 | 112.5 (fail) |

Routed Fmax of set I, the RTL of bfca58c, in MHz, is given below for grade 8.
Routing took 1,409 to 1,877 s per seed.

| Clock | Target | s1 | s2 | s3 | s4 |
|---|---|---|---|---|---|
| algo_clk | 120 | 115.0 (fail) | 130.1 | 122.9 | 112.3 (fail) |
| ref_clk_125 | 125 | 119.9 (fail) | 126.4 | 117.6 (fail) | 160.0 |
| rgmii_rxc | 125 | 142.6 | 148.8 | 152.2 | 187.1 |
| word_clk[0] | 120 | 130.5 | 149.9 | 116.9 (fail) | 130.8 |
| word_clk[1] | 120 | 116.8 (fail) | 120.2 | 145.9 | 140.0 |
| word_clk[2] | 120 | 157.0 | 143.3 | 158.2 | 148.6 |
| word_clk[3] | 120 | 154.5 | 138.3 | 131.8 | 141.7 |
| event_clk | 40 | 207.8 | 207.4 | 183.1 | 200.9 |

Set I on grade 7 is given below. Routing took 1,946 s (s1) and 1,690 s (s2).

| Clock | Target | s1 | s2 |
|---|---|---|---|
| algo_clk | 100 | 108.4 | 99.6 (fail) |
| ref_clk_125 | 125 | 92.9 (fail) | 96.7 (fail) |
| rgmii_rxc | 125 | 128.6 | 114.1 (fail) |
| word_clk[0] | 120 | 107.0 (fail) | 99.0 (fail) |
| word_clk[1] | 120 | 120.3 | 118.0 (fail) |
| word_clk[2] | 120 | 83.6 (fail) | 116.8 (fail) |
| word_clk[3] | 120 | 134.2 | 106.2 (fail) |

Set H, the RTL of fb02623, on grade 8 is given below. Seed 2 was stopped after
6,549 s of routing with 1,436 wires still overused; seeds 1, 3 and 4 routed
in 2,746, 4,054 and 2,032 s.

| Clock | Target | s1 | s3 | s4 |
|---|---|---|---|---|
| algo_clk | 120 | 109.9 (fail) | 107.2 (fail) | 124.7 |
| ref_clk_125 | 125 | 144.9 | 147.1 | 142.3 |
| rgmii_rxc | 125 | 185.3 | 94.8 (fail) | 164.1 |
| word_clk[0] | 120 | 120.9 | 134.1 | 127.2 |
| word_clk[1] | 120 | 142.3 | 149.3 | 126.0 |
| word_clk[2] | 120 | 163.1 | 143.3 | 162.7 |
| word_clk[3] | 120 | 149.7 | 149.9 | 120.1 |

Set H on grade 7 reached 106.6 and 79.1 MHz on the algorithm clock, 107.0 and
141.6 MHz on the control clock, 100.6 and 171.9 MHz on the Ethernet receive
clock, and 108.6 to 135.8 MHz on the word clocks (fails on word clock 1 of
seed 2 only).

Set F, the RTL of a365396 without any floorplan, on grade 8 is given below.
Routing took 1,809 to 3,077 s per seed.

| Clock | Target | s1 | s2 | s3 | s4 |
|---|---|---|---|---|---|
| algo_clk | 120 | 118.8 (fail) | 115.9 (fail) | 109.9 (fail) | 116.2 (fail) |
| ref_clk_125 | 125 | 120.9 (fail) | 121.3 (fail) | 134.8 | 135.2 |
| rgmii_rxc | 125 | 123.5 (fail) | 83.4 (fail) | 153.4 | 94.7 (fail) |
| word_clk[0] | 120 | 113.5 (fail) | 135.6 | 117.2 (fail) | 123.2 |
| word_clk[1] | 120 | 121.5 | 115.4 (fail) | 116.6 (fail) | 130.2 |
| word_clk[2] | 120 | 123.8 | 109.6 (fail) | 150.7 | 109.5 (fail) |
| word_clk[3] | 120 | 130.6 | 74.8 (fail) | 129.7 | 137.9 |

Set F on grade 7 met the algorithm clock (105.5 and 106.4 MHz) and missed
every other clock but the event clock: control clock 100.9 and 112.5 MHz,
Ethernet receive 80.1 and 88.8 MHz, word clocks 73.0 to 117.8 MHz.

The change on grade 8 over the runs of the complete image, worst and best
seed, in MHz, is summarized below. Set E is the 7dbc6cf image of
`pnr_complete.md`.

| Clock | E worst | E best | F worst | F best | H worst | H best | I worst | I best | J worst | J best |
|---|---|---|---|---|---|---|---|---|---|---|
| algo_clk | 113.9 | 138.7 | 109.9 | 118.8 | 107.2 | 124.7 | 112.3 | 130.1 | 113.7 | 133.3 |
| ref_clk_125 | 107.9 | 135.4 | 120.9 | 135.2 | 142.3 | 147.1 | 117.6 | 160.0 | 113.3 | 149.2 |
| rgmii_rxc | 118.2 | 139.6 | 83.4 | 153.4 | 94.8 | 185.3 | 142.6 | 187.1 | 134.5 | 169.2 |
| word clocks, worst domain | 86.5 | 102.7 | 74.8 | 116.6 | 120.1 | 134.1 | 116.8 | 130.8 | 88.6 | 131.5 |
| seeds meeting every clock | 0 of 4 | | 0 of 4 | | 1 of 3 | | 1 of 4 | | 1 of 4 | |

## 3 Causes and fixes

The complete image of 7dbc6cf failed on paths that its placement pulled
across the die. Set F, with the phase flags and the other fixes of a365396,
left most of the worst paths in the control plane. Each is named below with
its fix.

* Register banks (word clocks 2 and 3, algorithm clock of seeds 1 and 2): a
  counter's LUT RAM read followed by the 30-input saturation AND, and in the
  next cycle the clamp followed by the 32-bit adder into the RAM (8.4 ns on
  seed 1). The visit now fetches, clamps and writes back in three cycles
  (fb02623), and a read waits one cycle more.
* Bridge domain halves (word clocks 0 and 1): the capture enable of the 49
  access flops went through the domain reset from the clock and reset unit
  (8.8 ns on seed 1). The access is now taken on the rising request alone.
* Ethernet (control and receive clocks): the read queue's LUT RAM placed
  away from the protocol engine, and the CRC preset behind the start-byte
  compare (8.1 ns on the receive clock). The queue is now in flip-flops and
  the frame checks are preset in every preamble cycle.
* MOVE flops (word clock 3 of seed 2 at 74.8 MHz, grade 7 word clocks 2 and
  3): the falling-edge flop placed 50 to 60 columns from its pad, with half
  a cycle to the DELAYF. The flop and its gate are now fixed at the die edge
  in the row of the pad (`pnr/floorplan.py`).

Set H met every clock on grade 8 seed 4. Its failing paths were a lane's
trailer status into the regionizer's left-side check (algorithm clock of
seed 1, 3.4 ns on one net from the bottom to the top of the left edge), a
muon element's take signal across the engine (seed 3), and the MAC's receive
logic spread between the RGMII pins and the frame FIFO (receive clock of
seed 3, 10.6 ns). On grade 7 the word-domain tag flops sat beside the lanes
away from the phase counter (5.8 ns on the enable), the domain reset and the
lane resets reached a register bank's decision across the die, and the
regionizer's region load crossed the die to the track scanner (algorithm
clock of seed 2 at 79.1 MHz). Set I gives the lanes a tag copy one cycle
behind the counter, so the counter's flops stay beside it, takes a register
bank's resets through flops of its own, drops the control reset from a
bridge's answer data, decodes the Ethernet FIFO's write pointer in two steps
and gives the register bank a copy of each lane's playback flag. The lanes
assert in simulation that the tag they take never changes in the cycle they
take it, and both assertions were seen to fire on a planted fault.

In set I seed 2 met every clock on grade 8, and seeds 1, 3 and 4 each missed
one to three clocks by 0.2 to 1.6 ns. Their worst paths are listed below.

* Algorithm clock, seed 1: the weighting unit's index flag into a table
  output register (3.4 ns on one net); seed 4: a status bit of the muon
  columns into the algorithm register bank's read data (3.2 ns).
* Control clock, seed 1: the control reset into the Ethernet transmitter's
  byte count (3.8 ns); seed 3: the MDIO start into the reset of the 63-bit
  MDIO frame register, which the placer put 96 columns away (5.5 ns).
* Word clock 1, seed 1: a domain's phase-valid flag into a lane FIFO's write
  enable, whose LUT RAM sits away from its receiver (the FIFO write port
  stays unregistered, section 4).
* Word clock 0, seed 3: a receiver's playback flag in its lane memory, whose
  block RAMs the placer put 45 columns from the lane, into the alignment
  logic (4.7 ns).

On grade 7 the same kinds of path miss by more: the MDIO frame reset (7.4 ns
on one net), a phase counter's valid flag into its own enable across the die
(5.5 ns), and the tag crossing of section 6. The fixes left are sites for
the lane memories' block RAMs beside their lanes, like the MOVE sites, the
MDIO frame loaded without a reset, a registered read path in the algorithm
register bank, and the lane FIFO write enable, which needs a cycle of
schedule on grade 7 that the regionizer does not have.

Set J fixes each lane's playback and spy block RAMs beside its pad and reads
the algorithm status through flops. Seed 2 meets every clock again, and
seeds 1 and 3 miss one word clock each, where set I missed one to three
clocks on each of its other seeds. The misses of set J are the word-domain phase
counter's valid flag into its own enable and the tag enable, with the flag's
flop placed 70 columns from the counter logic (word clock 1 of seed 1 at
88.6 MHz), a receiver's playback flag, still placed away from a lane whose
block RAMs are now beside it (word clock 2 of seed 3, 4.9 ns), and on seed 4
the MDIO frame reset, the algorithm phase counter's reset into the register
bank's read data and the phase counter tag enable again. The phase-valid
flag fans out to every lane of its domain, so the placer puts it at their
centre; a copy of the flag for the counter's own logic is the next fix.

## 4 Other attempts

Region constraints were tried first, with the word domains' logic in the
quarter of the die beside each bank and the control plane beside the RGMII
pins, then with each receiver's MOVE cells in a box at its pad, then with a
strip per domain along the die edge. The static placer's global step does
not see regions, so its strict legalizer moves every constrained cell into
its region by a random search outwards from the solver's location. On every
seed it had not finished after 16 minutes, where an unconstrained run of the
same netlist legalizes in two to six. A flop and the cell that drives its DI
form one cluster, and clusters whose cells had different regions were first
given one region, which did not change the outcome. The heap placer with the
domain regions was still in its analytical step after 40 minutes. The MOVE
cells are therefore fixed to sites, which both placers take as a user
placement, and the other regions were dropped.

A registered write port in the lane FIFO, proposed for the grade 7 write
enable across the die, delays every lane write by one word cycle. The grade 8
short set passed, but the grade 7 `control_reset` run counted 5 schedule
errors, so the FIFO write port stays as it is.

## 5 Utilization

Cells of the set J seed 2 run per unit against the estimates are listed
below. The whole image fills 70,485 of 83,640 LUT sites (84%) and 54,164
flip-flops (65%); set I seed 2 took 70,367 LUT sites and 54,161 flip-flops.

| Unit | LUT sites | Estimate | FF | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|
| Lane receivers | 15811 | 6000 | 13883 | 48 | 48 | 0 | 0 |
| Lane transmitters | 2732 | 1600 | 3537 | 16 | 16 | 0 | 0 |
| Regionizer | 6386 | 6000 | 3856 | 8 | 56 | 0 | 0 |
| Linking array | 27554 | 16000 | 19379 | 0 | 0 | 67 | 44 |
| Pileup weighting | 926 | 9000 | 1919 | 2 | 8 | 2 | 50 |
| Sorter and output framing | 9093 | 6000 | 5713 | 0 | 0 | 0 | 0 |
| Ethernet, registers, counters | 7319 | 3500 | 5414 | 4 | 4 | 0 | 0 |
| Clocks, resets, event timing | 483 | 500 | 351 | 0 | 0 | 0 | 0 |
| unassigned | 181 | | 112 | 0 | | 0 | |
| Total | 70485 | 48600 | 54164 | 78 | 132 | 69 | 94 |

The placement of set J seed 2 is drawn in `placement_closure_g8.png` by
`tools/placement_png.py`, one block per tile coloured by the unit with the
most cells there, with its legend below the die.

## 6 Clock crossings and RGMII pins

In set J every crossing endpoint of seeds 2 and 3 on grade 8 is within its
bound, the marker tag included. On seeds 1 and 4 the tag into word domains
1 and 0 arrives in 8.49 and 8.45 ns against 8.33 ns, where the phase
counter's flops were placed apart (section 3), and on grade 7 seed 1 in
8.64 ns.
The tag is held for 36 machine cycles after its toggle, so a late arrival
does not change the value taken, but the bound of the interface document is
missed on those seeds. The RGMII checks of set J give the figures of set I
on grade 8, met on all four seeds, and on grade 7 seed 1 the receive inputs
miss the window by 0.494 ns (1.021 to 1.379 ns against −0.747 to 0.885 ns),
seed 2 by 0.053 ns.

Every crossing endpoint of set I on grade 8 is within its bound, the marker
tag into the word-domain phase counters included (7.71 ns at worst against
8.33 ns), and so are those of sets F and H that were checked (F seed 1, H
seeds 1, 3 and 4). On grade 7 seed 1 the tag into word domain 2's counter
arrives in 8.74 ns against 8.33 ns, a miss of the interface document's bound
on a value that is held for 36 machine cycles after its toggle.

The RGMII checks of the pins and clocks document section 12.3 pass on the
four grade 8 seeds of set I: every IDDRX1F and ODDRX1F sits in its own
pad's IOLOGIC, D_clock minus D_data is 0.750 to 0.874 ns against a window of
−0.795 to 0.903 ns, and the transmit pins differ from TXC by at most
0.034 ns against 0.4 ns. Both grade 7 seeds fail check 2 by 0.053 ns
(0.724 to 0.938 ns against −0.747 to 0.885 ns). About 0.6 ns of D_clock is
assumed, since nextpnr has no delay for the global network, and the clock
reaches its DCCA through fabric wires because nextpnr's routing graph joins
the rgmii_rxc ball to its dedicated clock entry only through a DLLDEL.

## 7 Not done

No run was made without `--timing-allow-fail`. Hold, the lane and marker
budgets and the later sets K to N are recorded in `hold.md` and
`pnr_flag_copies.md`.
