# pnr_reset_copies.md : marker edge, MDIO frame end and reset copies routed

## 1 Runs

Three sets of runs followed set O of `pnr_flag_copies.md`. Both used
nextpnr-ecp5 0.11.1 with `--placer static`, router1, the fixed sites of
`pnr/floorplan.py` and `--timing-allow-fail`, on a snapshot of their commit
(`git archive`), with grade 8 and grade 7 seeds 1 to 4 side by side.

| Set | RTL | Outcome |
|---|---|---|
| P | aef8798: marker taken on its rising edge, MDIO frames run to their end, reset copies set at once with their input, transmitter output cleared at once, bridges' ready flags cleared at once | routing of grade 8 seeds 1 and 2 stalled; no seed met every clock; receiver reset copies placed far from their loads |
| Q | 774199a: as P, with the second stage of each reset copy set by the first | copies still placed far from their loads; stopped when set R was ready |
| R | cd207ae: reset copies, transmitter and bridges synchronous as in set O; an abort holds every domain and resets the gearboxes a halt step before the clocks stop | see section 2 |

The RTL commits after cd207ae change only documents and records, so the
netlists of set R are those of the current RTL.

## 2 Results

Set R, grade 8, in MHz. Seeds 1 and 3 meet every clock. Seed 4 stalled at
the end of routing (113 arcs left, 277 s per 1,000 iterations after 3,118 s)
and was stopped.

| Clock | Target | s1 | s2 | s3 |
|---|---|---|---|---|
| algo_clk | 120 | 126.2 | 129.9 | 130.4 |
| ref_clk_125 | 125 | 141.0 | 139.8 | 131.7 |
| rgmii_rxc | 125 | 150.7 | 157.8 | 155.2 |
| word_clk[0] | 120 | 127.3 | 119.2 (fail) | 143.3 |
| word_clk[1] | 120 | 153.9 | 151.6 | 144.3 |
| word_clk[2] | 120 | 158.2 | 148.0 | 147.9 |
| word_clk[3] | 120 | 144.1 | 154.8 | 152.3 |
| event_clk | 40 | 152.4 | 176.7 | 183.5 |

Set R, grade 7, in MHz. Seed 1 was stopped with some 31,000 arcs left
after 3,709 s, its progress having slowed to a few hundred arcs in 14,000
iterations.

| Clock | Target | s2 | s3 | s4 |
|---|---|---|---|---|
| algo_clk | 100 | 113.0 | 101.8 | 114.0 |
| ref_clk_125 | 125 | 131.9 | 124.2 (fail) | 127.1 |
| rgmii_rxc | 125 | 139.2 | 121.3 (fail) | 130.2 |
| word_clk[0] | 120 | 113.7 (fail) | 135.8 | 114.6 (fail) |
| word_clk[1] | 120 | 111.5 (fail) | 116.0 (fail) | 122.0 |
| word_clk[2] | 120 | 114.5 (fail) | 126.3 | 125.8 |
| word_clk[3] | 120 | 132.6 | 127.1 | 129.9 |
| event_clk | 40 | 158.9 | 162.3 | 145.7 |

Router1 took 2,289 to 2,762 s on grade 8 and 3,296 to 3,578 s on grade 7,
beside up to eleven other jobs. Seed 2 was also run without
`--timing-allow-fail`, as a sign-off run: it placed and routed exactly as
its exploration run and ended with `ERROR: Max frequency for clock
'$glbnet$word_clk[0]': 119.15 MHz (FAIL at 120.02 MHz)`. The Makefile's
committed seed is therefore 3, chosen after these results, and a run of
seed 3 without the option has not been made.

The worst paths left are those of set O. On grade 8 seed 2 and on grade 7
the word clocks end in the phase counter's reload and valid flag:

    clk-to-q  0.395 word_domain[0].phase_counter.toggle_sync
    routing   1.886 -> word_domain[0].phase_counter.early_LUT4_B_C_LUT4_Z
    routing   1.543 -> word_domain[0].phase_counter.reload_LUT4_Z
    routing   3.182 -> word_domain[0].phase_counter.phase_valid     8.39 ns

No worst path within a clock of set R starts at a reset copy. The complete image
uses 70,535 LUT sites (84%), 55,102 flip-flops, 78 EBR and 69 multipliers
(grade 8 seed 3).

The checks of `make pnr-summary` on the finished seeds give the results
below.

| Check | Grade 8 (s1 to s3) | Grade 7 (s2 to s4) |
|---|---|---|
| clock crossings | 96 rows met, marker tag 1.66 ns at worst against 8.33 | 96 rows met, marker tag 3.54 ns at worst |
| hold bound | met on every capture clock, 0.342 ns at worst | met, 0.314 ns at worst |
| RGMII receive, D_clock − D_data | −0.050 to 0.074 ns against −0.795 to 0.903 | −0.076 to 0.138 ns against −0.747 to 0.885 |
| RGMII transmit skew | 0.034 ns against 0.4 | 0.007 ns against 0.4 |
| lane and marker pins | 297 checks met, marker sampled −3.351 to −2.777 ns, margins 16.8 and 3.0 ns | 297 checks met, sampled −3.425 to −2.817 ns, margins 16.7 and 3.0 ns |

The first crossing check of grade 7 failed on seeds 2 and 3, at 8.65 and
8.35 ns against 8.33, on the new gearbox reset flop `ddr_hold`, which
reaches the input gearboxes across the die. Like `gearing_rst` it is
released only in step 4 of the start-up, while the edge clocks are stopped,
and it is raised at a halt, where only its asynchronous assertion counts.
`tools/crossing_check.py` gives it the bound of `gearing_rst`, 128 ns.

The placement of grade 8 seed 3 is shown in `placement_reset_copies_g8.png`.

## 3 Sets P and Q

Set P, grade 8, in MHz. Seeds 1 and 2 were stopped in routing, see below.

| Clock | Target | s3 | s4 |
|---|---|---|---|
| algo_clk | 120 | 119.0 (fail) | 129.2 |
| ref_clk_125 | 125 | 146.8 | 135.8 |
| rgmii_rxc | 125 | 115.3 (fail) | 148.2 |
| word_clk[0] | 120 | 108.8 (fail) | 115.2 (fail) |
| word_clk[1] | 120 | 136.9 | 125.7 |
| word_clk[2] | 120 | 113.9 (fail) | 149.0 |
| word_clk[3] | 120 | 140.1 | 126.8 |

Set P, grade 7, in MHz. Seed 2 was stopped by mistake with the grade 8 runs
of seed 2.

| Clock | Target | s1 | s3 | s4 |
|---|---|---|---|---|
| algo_clk | 100 | 103.5 | 110.6 | 111.0 |
| ref_clk_125 | 125 | 122.4 (fail) | 111.0 (fail) | 125.0 |
| rgmii_rxc | 125 | 122.6 (fail) | 142.7 | 138.5 |
| word_clk[0] | 120 | 99.2 (fail) | 106.9 (fail) | 119.2 (fail) |
| word_clk[1] | 120 | 111.8 (fail) | 102.3 (fail) | 125.3 |
| word_clk[2] | 120 | 114.0 (fail) | 112.0 (fail) | 122.3 |
| word_clk[3] | 120 | 124.4 | 135.2 | 108.9 (fail) |

Router1 took 3,061 to 5,789 s per finished seed, beside up to ten other
runs.

In set P both stages of `reset_pipe`, and the receiver's and transmitter's
own copies, took the incoming domain reset on their set input. The second
stage, which drives the unit, was then pulled toward the far synchronizer.
The worst grade 8 word clock paths of seeds 3 and 4 start at a receiver's
copy:

    clk-to-q  0.395 input_lane[3].receiver.local_reset.stage_last
    routing   4.956 -> input_lane[3].receiver.at_lock_LUT4_B_D_LUT4_Z_1  (seed 4)
    routing   5.852 -> input_lane[4].receiver.at_lock_LUT4_A_D_LUT4_Z    (seed 3)

Set Q set the second stage from the first, so that only the first flop
took the crossing, as in the synchronous copies of set O. That did not
help. In set Q the worst word clock paths still start at copies placed far
from their loads, on grade 8 seed 1 (96.3 MHz on word clock 0) and grade 7
seed 2 (83.1 MHz):

    clk-to-q  0.395 input_lane[0].receiver.local_reset.stage_last
    routing   7.446 -> input_lane[0].receiver.at_lock_LUT4_A_D_LUT4_Z        (grade 8 seed 1)
    clk-to-q  0.460 output_lane[1].buffer_word_reset_pipe.stage_first
    routing   7.675 -> output_lane[1].buffer.word_reset_LUT4_Z             (grade 7 seed 2)

The cause is the set input itself. A flop with an asynchronous set needs
the LSR line of its slice pair for a net of its own, and in a fabric 84%
full the legalizer finds such a slice only away from the loads. The
synchronous copies of set O use no LSR line at all, because the synthesis
moves resets of fewer than eight flip-flops into the LUTs.

Set Q, in MHz, for the seeds that finished before it was stopped:

| Clock | Target | grade 8 s1 | grade 7 s2 | grade 7 s4 |
|---|---|---|---|---|
| algo_clk | 120 / 100 | 121.3 | 100.7 | 100.4 |
| ref_clk_125 | 125 | 149.6 | 128.8 | 126.3 |
| rgmii_rxc | 125 | 134.6 | 110.1 (fail) | 126.5 |
| word_clk[0] | 120 | 96.3 (fail) | 83.1 (fail) | 95.2 (fail) |
| word_clk[1] | 120 | 127.9 | 96.4 (fail) | 118.8 (fail) |
| word_clk[2] | 120 | 118.3 (fail) | 95.2 (fail) | 102.1 (fail) |
| word_clk[3] | 120 | 108.2 (fail) | 123.8 | 120.5 |

Set R therefore returns the copies, the transmitter's output register and
the bridges' ready flags to their synchronous form and mends the clock loss
in the sequencer instead. An abort drops the running flag, so every domain
hold rises, and resets the gearboxes at once. The PLLs, edge clocks and
dividers stop 17 control cycles later, when every copy has taken its reset
on its own clock. Two router2 runs of set Q seed 2 were tried beside the
router1 runs and stopped after 19 and 23 iterations with overuse still
growing (27,082 and 21,245 wires).

Routing of grade 8 seed 2 made no progress: after 9,000 router1 iterations
and 1,205 s, 303,628 of 303,630 arcs were still to route. A rerun of the
same placement with `--debug-router` showed every iteration routing one of
four arcs of `algo_phase_rst` (the algorithm domain reset), from its
synchronizer at X100/Y83 to the LSR inputs of all four slices of tile X2/Y6,
each ripping up wires of the others (4,293 arcs routed, 4,934 wires ripped
up before it was stopped). Those LSR inputs are the set inputs of reset
copies, which set P added. Seed 1 slowed to 140 to 300 s per 1,000
iterations with some 36,000 arcs left and was stopped as well; its stall was
not traced. In set Q the algorithm reset reaches the first stages only.

## 4 Not checked

The crossing, hold, RGMII, lane and marker checks of `make pnr-summary`
were not run on sets P and Q, which set R replaced. Set R has no finished
grade 8 seed 4 or grade 7 seed 1, and no sign-off run of seed 3.
