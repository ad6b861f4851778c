# pf_engine_ooc.md : out-of-context closure of the particle-flow engine

## 1 Result

`pf_engine` alone meets 160 MHz on grade 8 (a third above the 120 MHz
algorithm clock) on all four seeds tried, and 134 MHz on grade 7 on both
seeds tried. The region latency is 40 cycles from rg_start to pe_done, within
the 42 allowed. The final figures are listed below, with seed 1 as the
reference.

| Figure | Value |
|---|---|
| LUT4 and CCU2C after synthesis | 12,106 and 5,738 (23,582 LUT4 equivalents) |
| TRELLIS_COMB after packing | 27,076 of 83,640 (32 %) |
| TRELLIS_FF | 21,427 (25 %) |
| MULT18X18D | 67 of 156 (42 %) |
| DP16KD, ALU54B | 0 |
| Fmax grade 8, seeds 1 to 4 | 168.86, 167.08, 176.24, 172.92 MHz (target 160) |
| Fmax grade 7, seeds 1 and 2 | 139.14, 150.40 MHz (target 134) |

The pileup sums take about 5,300 LUT4 equivalents and 23 multipliers (the
q² multiplier and one per calorimeter element). The linking array and the
resolution take the remaining 18,300 LUT4 equivalents and 44 multipliers,
about 15 % above the 16,000 LUTs estimated for them. The eleven adder trees of
the neutral residuals (about 4,800) and the all-pairs nearest-cluster
selection (about 2,900) are the largest parts.

The seed 1 report ends as follows:

    Info:   clk-to-q  0.40  0.40 Source resolve.photon_TRELLIS_FF_Q_9.Q
    Info:    routing  3.06  3.46 Net resolve.photon[2] (102,67) -> (61,47)
    Info:      logic  0.18  3.64 Source resolve.photon_LUT4_D_7.F
    Info:    routing  2.00  5.64 Net resolve.photon_LUT4_D_7_Z (61,47) -> (48,21)
    Info: Max frequency for clock 'clk': 168.86 MHz (PASS at 160.00 MHz)

## 2 Flow

The run used the following commands from the repository root.

    TMPDIR=/tmp yosys -p "read_verilog -I rtl/common rtl/pf/*.v; \
        synth_ecp5 -nowidelut -top pf_engine; write_json build/pf/pf_engine.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --placer static --freq 160 --seed 1 --json build/pf/pf_engine.json \
        --report build/pf/report.json --detailed-timing-report
    nextpnr-ecp5 ... --speed 7 --freq 134 ...

Yosys defines SYNTHESIS, so `pf_multiply` instantiates MULT18X18D with its
input registers (and output registers where asked). A simulator gets the
behavioural model of the same latency.

## 3 Closure

The first complete engine reached 110 MHz. Its cones were deep rather than
wide: an eleven-way nearest selection in two stages with a decoded index, a
stream index decoded into every link bit vector, and a resolution that
classified the EM clusters, masked the tracks and compared the residual in
single stages. Moving to shift registers for the per-track results, one-hot
links and a staged resolution gave 138 MHz.

The critical path then sat on the multipliers. An inferred MULT18X18D is
combinational (3.07 ns), and the routes into and out of the DSP row added
2 to 4 ns. The multipliers now register their inputs inside the DSP block, the
differences are registered in fabric before them, and the squares land in a
fabric register next to them before the sum. The route that remains in each
cycle stands alone.

Seed spread was the next problem, 127 to 161 MHz on one netlist. Each seed
exposed a different stage of 2 to 3 LUT levels with a long net, so the fixes
went to the nets and the stage contents, not to the settings:

* The nearest selection compares all 55 pairs in one registered stage and
  ANDs the results in the next, and the link cut is tested there too, which
  freed a cycle of the distance stage.
* Strobes that drove hundreds of enables (last track, finish, step, sum
  clear) and the track coordinates were copied in `pf_fanout_reg`, which
  keeps its hierarchy so that synthesis does not merge the copies.
* The EM pT sums add on the link strobe and clear after the last track, so no
  gate sits in front of the adder.
* The muon correction enters the class comparisons through a carry-save row,
  and the pileup sum is kept in two halves with a registered carry.
* The NH_MIN decision is the sign of a second residual accumulator, and the
  flags that steer the class outputs are registered a stage early.

The runs that decided something are listed below. The first two rows are
single seeds, and a dash is a run not made.

| Change | Grade 8 Fmax, seeds 1 to 4 (MHz) | Grade 7, seeds 1 and 2 (MHz) | Worst stage after the change |
|---|---|---|---|
| first complete engine | 110.5 | - | residual compare into a 41-bit reset fanout |
| shift registers, staged resolution | 138.0 | - | inferred multiplier with its routes |
| DSP input registers, one-hot argmin | 161.0, 149.1, 127.3, 143.5 | 125.0, - | gated photon sums, EM sum accumulators |
| all-pairs argmin, fanout copies | 172.3, 159.5, 162.5, - | 146.5, - | q² input route into the DSP |
| landing registers after the DSPs | 165.8, 175.0, 160.5, - | 142.7, - | muon best capture, subtract into the DSP |
| fabric differences before the DSPs | 151.8, 159.9, 138.8, 158.1 | 135.0, 138.0 | gated pT, muon correction, keep |
| enable-based sums, carry-save compares | 153.4, 162.8, 165.8, 163.0 | 147.0, 140.8 | class compares, neutral output reset |
| carry-save row a stage earlier | 163.2, 172.9, 176.3, 172.8 | 148.5, 149.4 | group value select |
| final | 168.9, 167.1, 176.2, 172.9 | 139.1, 150.4 | photon flag into the sum gate |

The final row differs from the one before by comment edits and by the reset
of the streaming region's valid flag.

The last path is the photon flag into the reset of the gated photon sums. It
is stable for five cycles before the results are taken, so it has slack in
practice, but it is timed as a single cycle and still meets 160 MHz.

## 4 Not checked

nextpnr prints hold only where it finds a violation (`hold.md`), and this
run gives no hold figure. The
run is out of context: the inputs come from ideal ports, and the routes from
the regionizer to the six track copies and the eleven stationary registers
of each row are timed only in the full image.
