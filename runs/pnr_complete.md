# pnr_complete.md : main path pipelined, complete image placed and routed

## 1 Runs

Five sets of runs decided this work. All used nextpnr-ecp5 0.11.1 with
`--placer static` through `make pnr EXPLORE=1`, which adds
`--timing-allow-fail` so that failing runs keep their reports. None is a
sign-off run. The tables come from `tools/pnr_summary.py`, the crossings from
`tools/crossing_check.py` and the per-unit figures from
`tools/unit_utilization.py`. nextpnr-ecp5 printed no hold figures, since it
prints only hold violations (`hold.md`).

| Set | RTL | Grade, seeds | Outcome |
|---|---|---|---|
| A, baseline | d36e89e, control plane and lane memories removed by synthesis for want of a bus master | 8: 1–4, 7: 1–2 | routed, algorithm clock missed |
| B, main path pipelined | the main-path files of 7dbc6cf on 614535a, without the transmitter's framing change, control plane still absent | 8: 1–4, 7: 1–2 (grade 7 on a near-final copy) | routed, every grade 8 clock met |
| C, complete image | working tree between b96bab7 and 7dbc6cf, with MAC, engine, register block and lane memories | 8: 1–2 static, 3 heap, 4 SA | did not place |
| D, complete image, small resets in logic | set C with `dfflegalize -minsrst 8` | 8: 3 static, 1 static with router2 | placed, routing stopped unfinished |
| E, complete image | 7dbc6cf with the flow of 8a0b08c | 8: 1–4, 7: 1–2 | routed in 935 to 2,823 s per seed, word and control clocks missed |

## 2 Results

Routed Fmax of the baseline, grade 8, in MHz, is given below.

| Clock | Target | s1 | s2 | s3 | s4 |
|---|---|---|---|---|---|
| algo_clk | 120 | 114.8 (fail) | 97.1 (fail) | 108.2 (fail) | 110.8 (fail) |
| ref_clk_125 | 125 | 184.9 | 221.3 | 246.7 | 237.0 |
| word_clk[0] | 120 | 162.3 | 138.5 | 170.6 | 164.6 |
| word_clk[1] | 120 | 129.8 | 144.3 | 124.2 | 122.9 |
| word_clk[2] | 120 | 170.0 | 169.7 | 176.8 | 184.4 |
| word_clk[3] | 120 | 171.6 | 146.5 | 139.3 | 128.7 |

The baseline on grade 7 reached 91.0 and 103.6 MHz on the algorithm clock
(target 100) and 112.9 to 161.3 MHz on the word clocks, failing on seed 1.
Set B on grade 8 is given below. The event, machine and Ethernet clocks pass
with a wide margin in every set that routed.

| Clock | Target | s1 | s2 | s3 | s4 |
|---|---|---|---|---|---|
| algo_clk | 120 | 131.0 | 133.6 | 120.3 | 126.5 |
| ref_clk_125 | 125 | 252.2 | 250.4 | 221.1 | 252.5 |
| word_clk[0] | 120 | 124.4 | 170.1 | 172.6 | 160.2 |
| word_clk[1] | 120 | 133.1 | 151.6 | 161.3 | 133.7 |
| word_clk[2] | 120 | 189.2 | 169.6 | 172.0 | 161.0 |
| word_clk[3] | 120 | 145.7 | 140.0 | 153.0 | 135.1 |

Set B on grade 7 reached 96.3 (fail) and 104.4 MHz on the algorithm clock,
with word clocks of 133.3 to 146.6 MHz on seed 1 and 114.6 and 117.9 MHz
(fail) on two domains of seed 2.

The complete image of set E on grade 8 is given below. Routing took 935
(s1), 1,569 (s2), 2,823 (s3) and 986 s (s4) of router1 time after
placement.

| Clock | Target | s1 | s2 | s3 | s4 |
|---|---|---|---|---|---|
| algo_clk | 120 | 138.7 | 121.2 | 116.8 (fail) | 113.9 (fail) |
| ref_clk_125 | 125 | 113.1 (fail) | 128.4 | 135.4 | 107.9 (fail) |
| rgmii_rxc | 125 | 138.3 | 118.2 (fail) | 139.6 | 127.8 |
| word_clk[0] | 120 | 94.4 (fail) | 110.2 (fail) | 102.7 (fail) | 105.5 (fail) |
| word_clk[1] | 120 | 103.3 (fail) | 118.3 (fail) | 116.3 (fail) | 91.9 (fail) |
| word_clk[2] | 120 | 119.8 (fail) | 117.9 (fail) | 112.8 (fail) | 139.1 |
| word_clk[3] | 120 | 120.4 | 86.5 (fail) | 109.8 (fail) | 124.0 |

The complete image on grade 7 is given below. Routing took 1,802 s (s1) and
3,260 s (s2).

| Clock | Target | s1 | s2 |
|---|---|---|---|
| algo_clk | 100 | 98.4 (fail) | 89.3 (fail) |
| ref_clk_125 | 125 | 93.9 (fail) | 102.0 (fail) |
| rgmii_rxc | 125 | 160.9 | 95.9 (fail) |
| word_clk[0] | 120 | 99.2 (fail) | 92.5 (fail) |
| word_clk[1] | 120 | 99.7 (fail) | 86.2 (fail) |
| word_clk[2] | 120 | 109.3 (fail) | 76.8 (fail) |
| word_clk[3] | 120 | 107.0 (fail) | 77.8 (fail) |

The change on grade 8, worst and best seed, in MHz, is summarized below.

| Clock | A worst | A best | B worst | B best | E worst | E best |
|---|---|---|---|---|---|---|
| algo_clk | 97.1 | 114.8 | 120.3 | 133.6 | 113.9 | 138.7 |
| word clocks, worst domain | 122.9 | 129.8 | 124.4 | 135.1 | 86.5 | 102.7 |
| ref_clk_125 | 184.9 | 246.7 | 221.1 | 252.5 | 107.9 | 135.4 |

## 3 Causes and fixes

The baseline's worst algorithm-clock paths were the regionizer's trailer
check, whose lane FIFO heads at one die edge fed the 24-lane AND and then
crossed the die to the event-valid flop in the same cycle (seeds 2 and 3,
9.2 ns of routing), the track capacity logic reading lane heads across the
die (seed 1), and the sorter's writes into the output buffers beside the
transmitters (seed 4, 3.7 ns on one net).

    routing  3.37  4.81 Net regions.lane_ok_next_LUT4_Z_4_D[0] (21,14) -> (34,71)
    routing  2.74 10.00 Net regions.emit_valid_LUT4_C_Z[2] (34,35) -> (86,32)
    routing  3.74  8.96 Net ob_wr_data[127] (92,14) -> (18,9)

Commit 7dbc6cf registers each side's trailer result and every lane's status
before they meet, one cycle earlier, gives every lane its own copy of the
schedule flags, registers the output buffers' write port inside each buffer,
and adds copies for the engine's muon track fan-out, the column read address
and the sorter's done flag. Region 0 starts and the latency are unchanged.
On grade 7 the worst word-clock paths ran from a lane's write logic to its
FIFO's LUT RAM placed beside the regionizer across the die. They remain
unfixed, as does the track capacity prefix count, which has no spare cycle.

The complete image of set C did not place. Every flip-flop of an ECP5 logic
tile shares one clock and one LSR net, and yosys had given 834 LSR nets fewer
than eight flip-flops each, one per forced constant, so the last pairs that
the legalizers place found no tile with a matching LSR. The heap placer
stopped with "Unable to find legal placement for cell ... after 10001
attempts" on every seed and option, the static placer's strict legalizer ran
for more than 40 minutes, and the SA placer stayed at 121,500 of 123,985
cells. The heap placer's retry limit is `max(10000, cells^2 / N)` in 32 bits,
which overflows for this image, so only a timeout of 0 lifts it. Moving the
resets of fewer than eight flip-flops into logic cut those nets to 86 for 736
more LUT4, and set D placed.

Set D routed for 2,141 s with router1 and still had 25,451 overused wires,
falling slowly, when it was stopped. router2 with four threads stayed at about
5,600 overused wires from its 12th to its 25th iteration. After placement,
before routing, the estimates were 92.1 MHz for the algorithm clock, 66.2 to
123.3 MHz for the word clocks and 82.3 MHz for the control clock.

The complete image of set E fills 84% of the LUT sites, and its worst
paths are long routes between units that the placer pulled apart rather
than deep logic. Each failing clock's worst path is named below.

* Word clocks 0 and 1 (seeds 1, 3 and 4, and grade 7): the word-domain
  phase counter's tag enable shares its phase compare with the transmitters'
  frame-boundary decode, and its tag flops sit across the die from that
  logic (4.1 ns on one net of grade 7 seed 1). The next fix is a registered
  last-phase flag of the counter's own, kept apart from the transmitters'
  decode, and a tag copy beside each bank.
* Word clock 3 of seed 2: the half-cycle path from a receiver's negative-edge
  MOVE flop to its DELAYF, placed 74 columns from its pad (4.5 ns of routing
  in 4.2 ns). That flop must be held beside its pad.
* Control clock (seeds 1 and 4, grade 7): the request logic of word domain
  1's bridge, whose control half sits with the register block in the top
  right corner while its domain half sits beside bank 6 on the left (two die
  crossings, 7.4 to 7.8 ns of routing).
* Algorithm clock of seed 4: the output buffer's registered write enable to
  its LUT RAM (3.6 ns on one net). On grade 7 seed 1 the regionizer's region
  load to the track scanner crosses the die twice.
* Ethernet receive clock of seed 2: the frame FIFO's read-pointer compare,
  placed 41 columns from the synchronized pointer.

The fixes left are a floorplan (register block and bridges' domain halves
beside their banks, lane memories beside their lanes, scanner beside the
track store), the registered phase flag, and fewer LUTs in the units over
their estimates.

## 4 Utilization

Cells of the set E seed 1 run per unit against the estimates are listed
below. The linking array holds the pileup sums of the calorimeter elements,
whose multipliers the estimate puts under pileup weighting.

| Unit | LUT sites | Estimate | FF | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|
| Lane receivers | 15791 | 6000 | 13860 | 48 | 48 | 0 | 0 |
| Lane transmitters | 2755 | 1600 | 3528 | 16 | 16 | 0 | 0 |
| Regionizer | 6375 | 6000 | 3856 | 8 | 56 | 0 | 0 |
| Linking array | 27583 | 16000 | 19379 | 0 | 0 | 67 | 44 |
| Pileup weighting | 920 | 9000 | 1919 | 2 | 8 | 2 | 50 |
| Sorter and output framing | 9108 | 6000 | 5705 | 0 | 0 | 0 | 0 |
| Ethernet, registers, counters | 7271 | 3500 | 5021 | 4 | 4 | 0 | 0 |
| Clocks, resets, event timing | 463 | 500 | 304 | 0 | 0 | 0 | 0 |
| unassigned | 238 | | 122 | 0 | | 0 | |
| Total | 70504 | 48600 | 53694 | 78 | 132 | 69 | 94 |

The placement of seed 1 is drawn in `placement_complete_g8.png` by
`tools/placement_png.py`, one block per tile coloured by the unit with the
most cells there, with its legend below the die. The register block and the
Ethernet unit fill the top right corner beside the RGMII pins of bank 1, the
engine the centre and bottom, and the input lanes with their memories both
edges and the upper rows.

## 5 Clock crossings

Every crossing endpoint of sets A and B is within one destination period,
and the gearbox resets, which change only while the edge clocks are stopped,
within the 16 control cycles of the start-up sequence. One endpoint of set B
grade 7 seed 2 missed by 0.03 ns: the marker tag into word domain 1's phase
counter (8.36 ns against 8.33 ns), a value that is stable for the whole event
before it is sampled. Crossings through LUT RAM (the lane FIFOs and the output
buffers) are not in nextpnr's timing graph. They are qualified by the Gray
pointers and sequence numbers of their units.

In set E every crossing is within its bound except the marker tag into the
word-domain phase counters, whose routed arrival through the shared compare
logic above reaches 9.07 to 10.47 ns on grade 8 and 8.53 to 10.27 ns on grade
7 against 8.33 ns. The tag is held for 36 machine cycles from its toggle
(microarchitecture section 4), so a late arrival does not change the value
taken, but the bound of the interface document is missed, and the registered
phase flag is its fix as well.

## 6 Not done

No run was made without `--timing-allow-fail`, no hold figure exists, the
I/O delays were not read from the routed design, and no floorplan was tried.
