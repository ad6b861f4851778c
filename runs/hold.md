# hold.md : hold analysis of the routed image

## 1 What nextpnr-ecp5 checks

nextpnr-ecp5 0.11.1 analyses hold in the timing report that follows routing.
No option enables it and `--help` lists none. The stored nextpnr source
(`common/kernel/timing.cc`, `timing_analysis()`) sets `setup_only = false`
and `with_clock_skew = true` for that report, and
`TimingAnalyser::get_min_delay_violations()` collects every register input
whose hold slack is zero or less. `log_crit_paths()` in
`common/kernel/timing_log.cc` prints them only when there are some.

    Info: 8 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge $glbnet$tap[4]' -> 'posedge $glbnet$clk$TRELLIS_IO_IN':

Each violation is a non-fatal error, so nextpnr exits with status 1 and the
`pnr` rule fails. Under `--timing-allow-fail` the same lines are warnings
and the exit status is 0. The `--report` JSON holds no hold figures. A run
without violations prints no hold line at all, which is why the earlier run
records found no hold figures.

The slack is the launch clock net delay, the least clock-to-out and data
delay, less the capture clock net delay and the hold time of the Trellis
timing database. Only launch and capture on the same clock net and edge are
checked, and pairs of clock nets that nextpnr finds related through
combinational cells. The analysis has the two limits below, both read in
the source and both seen in section 2.

| Limit | Source | Consequence |
|---|---|---|
| Global clock nets cost nothing | `Context::getNetinfoRouteDelay()` returns 0 for a net with `is_global` under `ARCH_ECP5` | on one global clock the slack never falls below clock-to-out less hold, 0.328 − 0.232 = 0.096 ns at grade 8, so nextpnr reports no such path |
| Related clocks are offset by cell delays only, with the sign reversed | `identify_related_domains()` stores the capture delay less the launch delay, which `compute_slack()` adds to the hold slack | a late capture clock raises the hold slack, a late launch clock lowers it, and the fabric routing of the clock path is left out |

The stored source is not tagged 0.11.1. The installed binary carries the
same messages and the `clk-skew` path segment, which the older stored
version lacks, and the runs of section 2 behave as the source reads.

## 2 Demonstration

Three small designs, not kept in the repository, were routed on the
LFE5U-85F, CABGA381, grade 8, with eight flip-flops launching into eight
others at 125 MHz. The command was the `pnr` rule's without floorplan and
placer choice, once with and once without `--timing-allow-fail`.

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --threads 2 --json <design>.json --lpf <pins>.lpf \
        --write routed.json --report report.json --detailed-timing-report --log nextpnr.log

In the late-capture design the capture flip-flops are clocked through four
LUT buffers and a second global buffer. The late-launch design swaps the two
clocks. The results are given below, with the bound of `tools/hold_check.py`
(section 3) beside nextpnr's report.

| Design | nextpnr exit | nextpnr hold report | Clock insertion, launch and capture ns | Hold bound ns |
|---|---|---|---|---|
| one clock | 0 | none | 0.574 to 0.584, the same | 0.398 |
| late capture | 0 | none | 0.574 to 0.584 and 2.807 to 3.370 | −2.319 |
| late launch | 1, or 0 with `--timing-allow-fail` | 8 violations, worst −0.11 ns | 2.734 to 3.420 and 0.574 to 0.584 | 2.760 |

The late-capture design breaks hold by more than 2 ns and nextpnr is silent.
Its setup report adds the offset to the data path instead.

    Info: clk-to-clk  0.72  0.72 Net  (124,16) -> (124,15)

The 0.72 ns is four LUT delays of 0.18 ns. The 1.9 to 2.3 ns of fabric
routing between the pad and the second global buffer is not counted. The
late-launch design has more than 2 ns of hold margin, and nextpnr reports
eight violations with the offset subtracted.

    Info: clk-to-clk -0.72 -0.72 Net  (99,19) -> (99,20)
    Info:   clk-to-q  0.33 -0.39 Source launch_TRELLIS_FF_Q_4.Q
    Info:    routing  0.51  0.12 Net launch[4] (99,19) -> (99,20)
    Info:       hold -0.23 -0.11 Source capture_TRELLIS_FF_Q_4.M

## 3 The check

`tools/hold_check.py` takes the run folders of `make pnr` and fails a run on
any of the conditions below.

- The log holds a hold violation, as error or as warning, or its count
  differs from the paths it shows.
- The log has no routing, no timing report after routing, a line that is not
  in nextpnr's report format, or does not end normally.
- The report has no detailed net timings, the routed JSON is missing, or a
  cell type or clock path is not supported.
- The hold bound of any same-clock endpoint is below zero.

The bound repeats nextpnr's hold check with the clock trees priced. Every
register clock pin is followed back through DCCAs and single-input LUTs to
its source net, and each net on the way is priced pip by pip from the chip
database in the way of `tools/rgmii_check.py`, with 50 ps for a pip without
a Trellis timing class, as nextpnr assumes, and 0 ps for a DCCA. A LUT costs
its least and greatest Trellis delay. For each register input in the
detailed net timings, the earliest arrival nextpnr found is taken, less the
clock delay nextpnr counted itself (zero on a global net). The least clock
insertion of any register of the same source that can reach the input is
added. The greatest insertion of the capture pin and the largest hold time
of the port in the Trellis database are subtracted. A register that is the
only launcher of its own input sees no skew. Rising and falling edges of one
source are treated as one clock, which can only lower the bound.

The check was seen to fail on each fault below, planted in copies of the
small runs, and to pass on the unchanged copies.

| Fault | Message |
|---|---|
| late-capture design | bound −2.319 ns at `capture_TRELLIS_FF_Q_2.M` |
| late-launch design | 8 nextpnr violations, worst −0.11 ns |
| a line added after `Routing complete.` | `cannot read: Info: something nextpnr never prints` |
| log cut after routing | `does not end normally` |
| `Max frequency` lines removed | `has no timing report after routing` |
| one shown violation removed | `counts 8 hold violations and shows 7` |
| report without detailed net timings | `no detailed net timings` |
| routed JSON removed | `cannot read the run: FileNotFoundError` |
| `--nextpnr` not installed | `no-such-nextpnr not found` |
| Trellis database missing | `no ECP5 Trellis database` |

A run of the complete image takes 38 s and 1.9 GB.

## 4 Set J runs

The check was run on the routed runs of set J in `pnr_closure.md`, grade 8
seeds 1 to 4 and grade 7 seeds 1 and 2. nextpnr reported no hold violation
in any of them, and every bound is met. The least bound per capture clock
over the seeds is given below.

| Capture clock | Endpoints bounded | Grade 8 ns | Grade 7 ns |
|---|---|---|---|
| algo_clk | 58,540 | 0.397 | 0.462 |
| event_clk | 176 | 0.397 | 0.462 |
| ref_clk_125 | 5,158 | 0.397 | 0.462 |
| rgmii_rxc | 589 | 0.373 | 0.270 |
| word_clk[0] to [3], rising | 12,919 to 13,639 | 0.342 | 0.314 |
| word_clk[0] to [3], falling | 6 | 0.456 | 0.526 |
| machine_clk, on fabric routing | 1 | 0.541 | 0.610 |

The clock insertion of the PLL and divider clocks lies within 0.400 to
0.484 ns at grade 8 (0.400 to 0.486 ns at grade 7). It is 0.500 to 0.584 ns
for ref_clk_125 and 0.800 to 0.908 ns for rgmii_rxc, whose grade 7 seed 1
reaches 1.382 ns.
The word-clock figure is the IOLOGIC loop from INDD back to DI, which
nextpnr times as a register path with a fixed 0.5 ns clock-to-out. The lane
capture itself is covered by the lane and marker timing budget of the pins
and clocks document.

## 5 Flow

The `pnr` rule needs no further nextpnr option, since hold is analysed by
default and the rule already writes the log and the detailed report. A
sign-off run must leave `--timing-allow-fail` out, so that a hold violation
stops the rule. `make pnr-summary` should run `tools/hold_check.py` on every
seed beside the RGMII and crossing checks.

## 6 Not checked

No sign-off run was made. Set J used `--timing-allow-fail`, which does not
change the hold analysis but does keep runs that miss setup. Paths between
clocks of different sources are not checked for hold, by nextpnr or by this
check, and are left to the crossing check. The bound holds within nextpnr's
delay model. The clock network's own skew is known only through the chip
database, where many global pips have no timing class and take the 50 ps
default, so the insertion figures are estimates. Pin paths are outside this
check.
