# coverage.md : line coverage of the top-level testbench

## 1 Run

`make tb-coverage` was run at commit 840bcbb in an empty build folder, with no
uncommitted change to the RTL. The target builds the grade 8 top-level bench
with Verilator 5.046 and `--coverage-line`, runs the set of `make tb-short`
with three runs at once, merges the coverage files of the runs with
`verilator_coverage` and reads the merged lcov file with
`tools/coverage_summary.py`. In a coverage build the bench writes one file
per run after the model's final blocks, and the target fails if a run leaves
no file.

The latest run is at cd207ae, where the short set holds 38 runs; it is
given first in section 2. At 840bcbb all 30 runs passed (27,208 frames, 0
failed) and left 30 files. The target
took 1 min 19 s of wall time, including the model library, a build of 49 s and
the runs of 21 s.

Verilator counts the statements of procedural blocks and functions. It puts no
point on a continuous assignment or an instance, and `lane_in_phy.v`,
`lane_out_phy.v` and `pf_square6.v` hold nothing else and have no record. The
summary accepts a file without a record only when it holds no procedural code
and its module is instantiated in another RTL file. Lines inside `ifndef
SYNTHESIS` checks are found in the sources by the summary and left out of the
total. Verilator puts no point on a branch that ends in `$error` or `$stop`,
so all 93 of these lines were hit, and with them the total is 96.1%.

## 2 Results

At cd207ae all 38 runs passed (34,456 frames, 0 failed), left 38 files and
gave 96.1% of 3,483 lines (3,347 hit). Per folder: rtl/clk 221 of 226,
rtl/common 3 of 3, rtl/ctrl 562 of 654, rtl/eth 927 of 940, rtl/lane 420
of 427, rtl/pf 424 of 424, rtl/region 460 of 474, rtl/sort 323 of 323 and
rtl/top 7 of 12. At 29b3d4b it gave 96.1% of 3,465 lines and at 7a65e80
96.1% of 3,459 lines. The groups of section 3 were not recounted after
7a65e80.

The line coverage per folder of `rtl/` at 840bcbb is listed below.

| Folder | Lines | Hit | Coverage |
|---|---:|---:|---:|
| rtl/clk | 185 | 180 | 97.3% |
| rtl/common | 3 | 3 | 100.0% |
| rtl/ctrl | 654 | 562 | 85.9% |
| rtl/eth | 935 | 922 | 98.6% |
| rtl/lane | 424 | 417 | 98.3% |
| rtl/pf | 424 | 424 | 100.0% |
| rtl/region | 472 | 458 | 97.0% |
| rtl/sort | 322 | 322 | 100.0% |
| rtl/top | 12 | 7 | 58.3% |
| total | 3,431 | 3,295 | 96.0% |

The summary ends with `PASS line coverage 96.0%, bar 90.0%`. The bar of 90% is
met on this commit. At 7a65e80 the same target gives 96.1% of 3,459 lines
(3,323 hit), with rtl/clk at 97.6% and the other folders within 0.1% of the
table. The figure printed by `verilator_coverage` itself, `Total
coverage (3513/3712) 94.00%`, counts coverage points, branches included, over
the primitive models as well. The primitive models under `sim/prims/` have 172
of 188 lines hit and are kept out of the total.

## 3 Uncovered lines

The 136 unhit lines fall into the groups below.

| Group | Lines | Places | Reason |
|---|---:|---|---|
| Constant functions | 49 | ctrl_regs.v 144–156 and 171–183, lane_tx.v 53–60, region_member.v 19–27, regionizer.v 522–529, pfcorr_top.v 30–35 | evaluated for parameters at elaboration, never at run time |
| Bus timeouts and reset answers | 34 | ctrl_bridge.v 100–152, ctrl_word_regs.v 400–406 and 418–420, ctrl_algo_regs.v 206–208 | no domain stops answering or enters reset while an access waits, and no table write waits out the swap hold |
| Register accesses never made | 21 | ctrl_algo_regs.v 150–184, ctrl_event_regs.v 46–50, ctrl_word_regs.v 292–301, ctrl_regs.v 409–410 | writes to read-only registers, reads of WEIGHT_CONTROL and writes without a swap request, unmapped addresses and the CLOCK_LOSSES counter |
| State machine defaults | 12 | ctrl_algo_regs.v, ctrl_bridge.v, ctrl_regs.v, ctrl_word_regs.v, eth_engine.v, eth_proto.v | unused state encodings |
| Event marker delay | 11 | ctrl_event_regs.v 37–43, clock_reset.v 492–496 | MARKER_DELAY is never read or written, so the marker countdown never runs |
| Ethernet error paths | 9 | eth_engine.v 717–719, eth_mac.v 228–229, eth_mac_rx.v 92–93, eth_rx_fifo.v 313–314 | a frame dropped after its last byte, a receive clock that stops, rx_dv falling in the preamble |

Without the constant functions the total would be 97.4%. The groups of
register accesses and of the marker delay, 32 lines in all, need only more
register accesses in the scenarios.

## 4 Checks of the summary

The summary exits 1 on a missing file, an empty file, a line that is not lcov,
and on the merged file cut in the middle of a line or at a line end (`record
of ... has no end_of_record`). Cut after the 20th record, or with the records
of `rtl/eth/` removed, it lists each RTL file without a record and fails. With
the hit counts of `rtl/eth/` set to zero it prints `FAIL line coverage 69.2%
is below 90.0%`. In a copy of `rtl/` with the instances of `pf_square6`
removed, `pf_square6.v` is listed as a file without a record. `make
tb-coverage TB_RUNS=gen_empty` measured one run, 87.6%, and failed on the bar.
A copy of the fragment that passed the data folder under another variable name
failed each run with `FAIL coverage build run without TB_COVERAGE_DATA` and
then failed on `0 coverage files from 1 runs`.

## 5 Not measured

The grade 7 bench, the full-length runs and the unit, control, Ethernet and
lane receiver benches were not measured, and their coverage is not merged.
Toggle, branch and expression coverage were not taken. Continuous assignments
carry much of the datapath, and the figure of 96.0% says nothing about them.
The `ifdef SYNTHESIS` branches of `eth_engine_ram.v`, `eth_rx_fifo.v` and
`pf_multiply.v` instantiate device primitives and are not compiled in
simulation.
