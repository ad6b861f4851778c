# bench_top.md : top-level bench against the model, both grades

## 1 Runs

The top-level Verilator bench (`sim/top/`) was last run on the RTL of
commit cd207ae, and before it on aef8798 and 29b3d4b, which carried
asynchronous reset copies (`pnr_reset_copies.md`), and on e00ebcd, 7a65e80,
bfca58c and b2aad8f. `make tb-full tb-full-g7` and `make tb-short
tb-short-g7` ran in the working tree holding each commit's RTL and bench.
The short runs take the 13 committed case files, the nine reset, clock-loss
and swap scenarios, the eight Ethernet scenarios and, from 29b3d4b on, the
eight gap, clock-loss line and MDIO reset runs of section 3. The full runs
take 10,000 back-to-back mixed events from the named seed `tb-full-mixed`.
Every run compares all eight output lanes word for word with the model,
with the machine clock wandering by ±1000 ppm, and every register access,
counter read and table load goes over the RGMII pins through the bench
host, whose clock runs 100 ppm off the board reference with 300 ps of phase
wander. A short run fails on any `%Error`, `%Warning` or `ERROR` line that
the design prints.

## 2 Results

The results per target are listed below.

| Target | Commit | Runs | Frames passed / failed | Worst latency | Mean latency | Event period |
|---|---|---|---|---|---|---|
| tb-short | cd207ae | 38 pass | 34,456 / 0 | 2579.5 ns (gen_mixed) | 2557.0 ns | 899.10–900.90 ns |
| tb-short-g7 | cd207ae | 38 pass | 34,396 / 0 | 2695.4 ns (gen_edges) | 2674.0 ns | 899.10–900.90 ns |
| tb-full | cd207ae | 1 pass | 80,008 / 0 | 2578.6 ns | 2553.7 ns | 900.00 ns mean, 899.10–900.90 |
| tb-full-g7 | cd207ae | 1 pass | 80,008 / 0 | 2695.4 ns | 2670.4 ns | 900.00 ns mean, 899.10–900.90 |

aef8798 and 29b3d4b gave the same figures in these targets.

At e00ebcd and 7a65e80 the short sets (30 runs) gave the same worst
figures, and the full runs 2561.9 and 2678.7 ns worst (means 2552.5 and
2669.2 ns). The full runs from aef8798 on moved by 16.7 ns worst and 1.2 ns mean
with the same events, which is the seed effect described below: the marker
capture and the MDIO master add registers and change the random draw.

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

The list of misses is empty. The mean latency matches the specification's
figure of 2558 ns (grade 8) and 2675 ns (grade 7) for a lane at offset 0.
The worst figures are higher because the bench starts the clock at the
earliest lane bit of the event, and the window-edge and mixed sets hold
lanes at negative offsets; the specification's budget from offset −8 is
2587.5 and 2704.2 ns. Every run stays under the 2.8 µs ceiling, and the
schedule-error counters read zero.

The full runs took 134 s (grade 8) and 144 s (grade 7) of wall time for
9.11 ms of simulated time, beside eight place-and-route runs. The short sets
took 31 s and 34 s with six jobs, after a build of about 2 minutes per
grade.

The mixed file asks for two swaps to the same table. The second finds the
active bank holding that table already and is not sent, which the run log
notes.

## 3 Gap, clock-loss and MDIO reset runs

Eight runs were added to the short set, written against the documents, and
were seen to fail on 049f449 before the RTL changes of aef8798 to cd207ae.
Each passes on both grades at 29b3d4b and at cd207ae, where the clock loss
is mended in the start-up sequencer instead of in the reset copies.

| Run | Input | Checks | On 049f449 |
|---|---|---|---|
| marker_gap_2, _3, _5, _10 | machine clock gap of k cycles after the marker's cycle of event 26, marker held high through it | own tags on every lane from event 28, EVENT_TAG in events 24, 28 and 32, one phase error per counter, one marker toggle per event | toggle flipped k + 1 times, EVENT_TAG 8'h1F against 8'h1C (k = 3), 0 of 44 events with their own tags, `lane_rx` phase-0 assertion |
| machine_gap | gap of 2 cycles (grade 8) or 4 (grade 7) three cycles after the marker | no design message, frames match the model or are idle | 5 `regionizer` region-write assertions on each grade, 6 `lane_rx` on grade 8 |
| clock_loss_lines | machine clock stopped for 25 µs in slot 0 (grade 8) or the sync word (grade 7) of an output frame | every output line at 0 from the loss to its first frame | lane 0 carried 10 bits at 1 (grade 8), all lanes 7 to 10 bits (grade 7) |
| mdio_reset_read, mdio_reset_write | CONTROL_RESET taking effect after mdc rise 38, 46 and 55 of a read or a write, then one more command | 64 mdc periods and 32 ones per frame, no contention, busy until the frame ends, read data dropped, the PHY sees exactly the commands | frames of 38, 46 and 55 periods, writes of 16'hFFFF and 16'h0DFF, both ends driving mdio |

On aef8798, the first RTL with the mends, `marker_gap_2` on both grades and
`machine_gap` on grade 8 still failed, on the receiver's assertion that no
frame starts at word phase 0: an aligned lane starts there in the cycle the
phase counter reloads. 29b3d4b makes that check wait for eight steady
phases. Both changed checks were seen to fire on planted faults: with the
regionizer's collection parity held, the regionizer unit bench reports 26
region-write errors, and with the receivers' lock set to phase 107,
gen_mixed reports 188 phase-0 starts.

A 3-cycle gap on grade 7 fired no assertion on 049f449 in ten bench seeds,
so `machine_gap` uses 4 cycles there. No run writes MARKER_DELAY while
events run, because the bench's model of the lanes realigning after a
permanent phase move does not yet match the design at the event of the
move. The existing `clock_loss` runs keep their stop points without the
line check, which `clock_loss_lines` carries. With a 1-cycle gap, a trial
outside the set gave event 27 with masked lanes and ALGO_PHASE_ERRORS at 0
on grade 7; this was not examined further.

## 4 Not covered

The bench runs the cycle-based primitive models, so lane phase, jitter and
drift are covered only by the lane receiver bench (`sim/lane_rx_timed/`). The
RGMII data change half-way between the host's clock edges, so the pins'
set-up and hold margins are not exercised. Line coverage of the short set is
recorded in `coverage.md` and the four-state run in `fourstate.md`.
