# netlist.md : top-level bench on the synthesized netlist

## 1 Run

`make netlist-smoke` was last run at commit cd207ae on both grades (`make
netlist-smoke` and `make netlist-smoke GRADE=7`, the default three runs
each), in a snapshot of the commit beside eight place-and-route runs. Each
grade passed its 3 runs with 2,384 frames and 0 failed, with worst
latencies of 2561.9 ns (grade 8) and 2678.7 ns (grade 7), as on the RTL.
The rest of this record is from the first run.

`make netlist-smoke` was first run at commit ad4fd81, in a copy of the commit
with no uncommitted change to the RTL and the files of `sim/netlist/` added,
in an empty build folder. The target takes the JSON netlist of `make synth`
(grade 8), writes it out as Verilog with yosys and builds the top-level bench
of `sim/top/` against it with Verilator 5.046, in place of the RTL. The same
build then ran the whole set of `make tb-short` with `NETLIST_RUNS=`
(empty), and `make tb-short` ran on the RTL of the same commit for
comparison.

The netlist is simulated without delays, with the clocks, seeds and
primitive models of the RTL bench. The cells are modelled as listed below.

| Cells | Model |
|---|---|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 | yosys's own, `common_sim.vh` and `ccu2c_sim.vh` of its `lattice` folder |
| DP16KD | `sim/netlist/DP16KD.v`, since yosys's `cells_sim_ecp5.v` declares it as an empty black box |
| MULT18X18D | `sim/netlist/MULT18X18D.v`, since yosys ships no model of it |
| CLKDIVF, DELAYF, ECLKSYNCB, EHXPLLL, IDDRX1F, IDDRX2F, ODDRX1F, ODDRX2F | the bench's own models of `sim/prims/`, which yosys does not model |
| tristate buffer of `mdio` | a yosys internal cell, modelled in `sim/netlist/netlist_top.v` |

`cells_sim_ecp5.v` itself is not read, so no module is defined twice. The
RAM model takes the widths of 9, 18 and 36 bits that the netlist uses and
stops the simulation on any other configuration, and the multiplier model
does the same outside its parallel inputs and registers.

The bench reaches the register bus, the control reset, the word clocks and
the word phases of the receivers by the names of RTL modules, through VPI.
The netlist is flat, so `sim/netlist/netlist_top.v` wraps it and holds
modules of those names whose ports are the netlist's nets of the same
signals (`registers.cb_req`, `clocks.control_rst`,
`input_lane[n].receiver.phase` and so on), and `sim/top/tb_top.vlt` makes
them readable. Every frame is still compared at the output pins, and every
register access is still checked against the reply that the host reads at
the RGMII pins.

The netlist counts the board's PHY reset of 1,250,000 control cycles.
`sim/netlist/prepare_netlist.py` gives the 21 flip-flops of
`ethernet.phy_reset_count.count` the configuration value 1,249,488, so that
`phy_reset_n` rises after the 512 cycles of the RTL bench's build, which the
bench checks. Nothing else of the netlist is changed.

## 2 Results

The netlist and the build are listed below.

| Item | Figure |
|---|---|
| cells | 44,874 LUT4, 55,100 TRELLIS_FF, 7,578 CCU2C, 876 TRELLIS_DPR16X4, 78 DP16KD, 69 MULT18X18D |
| Verilog netlist | 1,446,253 lines, 60 MB |
| synthesis (`make synth`) | 276 s, 1.6 GB |
| Verilator, elaboration and conversion | 281 s, 4.9 GB |
| C++ compilation, three jobs | 334 s |
| whole target from an empty build folder, with the default runs | 16 min 1 s, largest process 4.8 GB |

The runs are listed below, with three runs at once.

| Runs | Frames passed / failed | Worst latency | Mean latency | Wall time |
|---|---|---|---|---|
| directed_capacity, gen_pileup, weight_swap_race (default) | 2,384 / 0 | 2561.9 ns | 2558.9 ns | 29 s |
| whole tb-short set, 30 runs | 27,208 / 0 | 2579.5 ns (gen_mixed) | 2557.3 ns | 220 s |
| whole tb-short set on the RTL | 27,208 / 0 | 2579.5 ns (gen_mixed) | 2557.3 ns | 17 s |

Every run passed. The worst and mean latency of each run, the event period
(899.10 to 900.90 ns) and the frame counts equal those of the RTL. The
netlist runs some 13 times slower than the RTL (gen_mixed 18.3 s against
1.6 s). Some lines of the default run follow.

```
PASS directed_capacity          192 passed, 0 failed       worst 2557.7 ns, mean 2555.6 ns over 23 events          7.1 s
PASS gen_pileup                 264 passed, 0 failed       worst 2561.9 ns, mean 2559.0 ns over 32 events          8.4 s
PASS weight_swap_race           1928 passed, 0 failed      worst 2561.9 ns, mean 2559.2 ns over 240 events        29.0 s
3 runs in 29 s, frames 2384 passed, 0 failed
```

The first builds, at commit e00ebcd, passed `-O2` in their CFLAGS, which
come after Verilator's OPT_FAST and OPT_SLOW on the compiler's command line
and overrode them. The C++ compilation took 1,867 s, 29 minutes of it in
one of the six groups of files, and the whole target 41 minutes. With
`-O2` removed the model is compiled at `-O1` and `-O0`. At e00ebcd the
compilation then took 384 s, and the whole set ran in 257 s instead of
213 s, with the same results.

The RAM and multiplier models were first compared with the RTL's own
models, at commit 8f03316, on units synthesized alone (`weight_table`,
`lane_mem`, `track_store`, `eth_engine_ram`, and `pf_multiply` signed with
its output register and unsigned without), with 20,000 cycles of random
inputs each in Icarus. The comparison is not part of the repository. It
found two faults in the first RAM model. The model cleared its read stage
on RSTB in the output-register mode, where the RTL's model of
`eth_engine_ram` clears the output register alone, and it read the memory
through continuous assignments, which Icarus does not evaluate again when
only the memory changes. Both were fixed, and the six units then agreed on
every cycle.

## 3 Planted fault

A netlist copy of commit e00ebcd with the INIT of
`output_lane[0].transmitter.slot_word_TRELLIS_FF_Q_1_DI_LUT4_Z_13` inverted,
a LUT4 in front of the slot shift register of output lane 0, was built in a
folder of its own with `make netlist-smoke NETLIST_FAULT=<cell>`. All three
default runs failed and the target exited with an error. Every frame of
output lane 0 failed, including the idle frame ahead of event 0, and the
other seven lanes passed. The netlist of the same commit without the fault
passed the same runs.

```
FAIL event 0 lane 0 slot 1: expected 0000000000000000, got 1000000000000011
FAIL directed_capacity          168 passed, 24 failed      worst 0.0 ns, mean 0.0 ns over 0 events                 6.7 s
FAIL gen_pileup                 231 passed, 33 failed      worst 0.0 ns, mean 0.0 ns over 0 events                 7.8 s
FAIL weight_swap_race           1687 passed, 241 failed    worst 0.0 ns, mean 0.0 ns over 0 events                27.3 s
```

## 4 Not covered

Only grade 8 was run. No delay is simulated, so the netlist's timing is
left to nextpnr. The RTL's `$error` checks are not in the netlist, so the
bench's count of RTL assertions is empty by construction. Every flip-flop of
the netlist starts from its configuration value, so the random initial
contents that the RTL bench draws from its seed do not apply, and the seed
only sets the clock phases. The full PHY reset count is not simulated. The
DP16KD and MULT18X18D models follow the RTL's reading of the primitives, in
particular a reset that clears the output register alone and the old word
for a read on the other port at the same edge, and their agreement with the
silicon is not shown. The receive FIFO's RAMs of `eth_rx_fifo` were left out
of the model comparison and are covered only by the Ethernet traffic of the
runs.
