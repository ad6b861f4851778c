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

SET_Q_RESULTS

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
were not run on set P, because no seed met its clocks and set Q replaced
it.
