# bench_top.md : top-level bench against the model, both grades

## 1 Runs

The top-level Verilator bench (`sim/top/`) was run on the RTL of commits
e00ebcd and 7a65e80, with the same figures on both, and before them on
bfca58c and b2aad8f. `make tb-full tb-full-g7` and `make tb-short tb-short-g7` ran
in the working tree holding each commit's RTL and bench. The short runs take the
13 committed case files, the nine reset, clock-loss and swap scenarios and
the eight Ethernet scenarios. The full runs take 10,000 back-to-back mixed
events from the named seed `tb-full-mixed`. Every run compares all eight
output lanes word for word with the model, with the machine clock wandering
by ±1000 ppm, and every register access, counter read and table load goes
over the RGMII pins through the bench host, whose clock runs 100 ppm off the
board reference with 300 ps of phase wander.

## 2 Results

The results per target at e00ebcd and 7a65e80 are listed below.

| Target | Runs | Frames passed / failed | Worst latency | Mean latency | Event period |
|---|---|---|---|---|---|
| tb-short | 30 pass | 27,208 / 0 | 2579.5 ns (gen_mixed) | 2557.3 ns | 899.10–900.90 ns |
| tb-short-g7 | 30 pass | 27,192 / 0 | 2695.4 ns (gen_edges) | 2674.2 ns | 899.10–900.90 ns |
| tb-full | 1 pass | 80,008 / 0 | 2561.9 ns | 2552.5 ns | 900.00 ns mean, 899.10–900.90 |
| tb-full-g7 | 1 pass | 80,008 / 0 | 2678.7 ns | 2669.2 ns | 900.00 ns mean, 899.10–900.90 |

At b2aad8f the same targets gave 2578.6 and 2695.4 ns worst in the short
sets and 2566.1 and 2682.9 ns worst (means 2556.7 and 2673.4 ns) in the full
runs. From 8f03316 on the event clock comes from PLL_R, whose model gives
it another phase against the word clocks than PLL_A's did, and the full
runs' mean latency is 4.2 ns lower on both grades. The cause of the shift
was not traced further.

The bench's seed sets the random initial contents of the registers and the
clock phases, and a build with more registers draws them differently. The
full run of grade 8 gave 2582.8 ns worst (mean 2557.9 ns) at 863da49 and
2566.1 ns at a365396 and later, whose phase counters are cycle-equivalent to
those of 863da49 (a bounded proof over 230 cycles and two million cycles of
random markers), and at a365396 seeds 2 and 3 gave 2561.9 ns. The worst
figure therefore moves by some 20 ns between builds and seeds; all stay
below the 2.8 µs ceiling.

The listed miss of the previous record, `event_reset`, passes since the
transmitter keeps the tag of its own event, and the list of misses is empty.
The mean latency matches the specification's budget of 2558 ns (grade 8) and
2675 ns (grade 7) for a lane at skew 0. The worst figures are higher by up to
25 ns because the bench starts the clock at the earliest lane bit of the
event, and the window-edge and mixed sets hold lanes at negative skews. Every
run stays under the 2.8 µs ceiling, and the schedule-error counters read zero.

The full runs took about a minute of wall time each for 9.11 ms of
simulated time. The short sets take 17 s and 15 s with four jobs,
after a build of about 1.5 minutes per grade.

The mixed file asks for two swaps to the same table. The second finds the
active bank holding that table already and is not sent, which the run log
notes.

## 3 Not covered

The bench runs the cycle-based primitive models, so lane phase, jitter and
drift are covered only by the lane receiver bench (`sim/lane_rx_timed/`). The
RGMII data change half-way between the host's clock edges, so the pins'
set-up and hold margins are not exercised. Line coverage of the short set is
recorded in `coverage.md` and the four-state run in `fourstate.md`.
