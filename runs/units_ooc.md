# units_ooc.md : out-of-context timing of the units without a run record of their own

## 1 Runs

Each unit was synthesized alone with `synth_ecp5 -nowidelut -top UNIT` and
placed and routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --placer static --freq 160`, a third above the 120 MHz
clock. The engine and the weighting unit have their own records
(`pf_engine_ooc.md`, `sort_ooc.md`). Out-of-context runs do not time the
unit's input and output ports, which the whole-image run does.

## 2 Results

The figures are listed below with the commit whose RTL they come from.

| Unit | Commit | Fmax MHz (seeds) | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|
| regionizer | eb6e713 | 175.4, 163.4, 163.1 | 5,255 | 159 | 3,759 | 8 |
| lane_rx | 94188a7 | 200.1 | 314 | 23 | 317 | 2 |
| lane_fifo | 7bffc47 | 260 write, 305 read | 32 | 6 | 54 | 0 |
| lane_tx | 7bffc47 | 171–173 (4 seeds) | 167 | 15 | 147 | 2 |
| lane_tx with bus memories and registered buffer reads | next commit after 1c3fc2a | 191.2–195.7 (4 seeds) | 232 | 22 | 473 | 2 |
| pf_weight_sort, registered inputs | 2118348 | 160.5 | 7,666 | | 5,913 | 2 |
| regionizer, trailer check per die side, lane flag copies | 7dbc6cf | 178.5, 177.8, 171.8; grade 7: 158.7, 161.1 | 5,422 | | 4,266 | 8 |
| lane_tx keeping its own tag | 7dbc6cf | 191.5, 192.3, 195.1, 190.8; grade 7: 167.2, 165.0 | | | | 2 |
| pf_weight_sort with registered buffer write and done copies | 7dbc6cf | 157.8, 158.8 (miss); grade 7: 141.1 | | | | 2 |
| pf_engine with per-element muon copies | 7dbc6cf | 171.9 | | | | 0 |
| lane_rx with playback and spy memories | b96bab7 | 190.6–195.7 (4 seeds); grade 7: 165.0–166.7 | 412 | 27 | 570 | 2 |
| eth_mac (166 MHz target) | c93a42e | rgmii_rxc 206.0–217.2, control 224.7–240.8; grade 7: 182.4–190.1, 199.0–222.0 | 540 | 78 | 572 | 2 |
| eth_engine (166 MHz target) | c93a42e | 195.1–210.8 (4 seeds); grade 7: 168.9–184.6 (8 seeds) | 957 | 150 | 785 | 2 |

The regionizer also ran in a stand-in with its 24 lane FIFOs pinned to the
die edges at 120 MHz: 135.6, 134.3 and 137.0 MHz, against 95.0, 85.8 and
87.1 MHz before its FIFO outputs were registered. The whole-image run
(`pnr_g8.md`) shows that this stand-in, which leaves the engine out of the die
centre, was optimistic.

The LUT4 count of lane_fifo excludes its 18 LUT-RAM cells (72 LUT sites).

The rows of commit 7dbc6cf, b96bab7 and c93a42e were run on snapshots of the
units' files taken while the rest of the tree was being changed, with the
same commands. The weighting and sort unit misses its out-of-context target
by about 2 MHz on paths through the sorter and the weight-table EBR, which
the pipelining of this commit did not touch. The MAC ran with its I/O
registers replaced by flip-flops, because nextpnr refuses I/O registers
without a pad out of context, and six of its nine seeds did not finish
placement: its two frame-FIFO block RAMs have identical connections and the
placer does not separate them without fixed pins.
