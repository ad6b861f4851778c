# pnr_flag_copies.md : flag copies, marker capture in the pad, complete image routed

## 1 Runs

Six sets of runs followed set J of `pnr_closure.md`. All used nextpnr-ecp5
0.11.1 with `--placer static`, router1, the fixed sites of
`pnr/floorplan.py` and `--timing-allow-fail`, which keeps failing runs, so
none is a sign-off run. Each set ran grade 8 seeds 1 to 4 and grade 7 seeds
1 and 2 side by side on a snapshot of its commit (`git archive`). The tables
come from `make pnr-summary`, whose crossing, RGMII, hold and lane and
marker checks are `tools/crossing_check.py`, `tools/rgmii_check.py`,
`tools/hold_check.py` (`hold.md`) and `tools/io_check.py`.

| Set | RTL | Outcome |
|---|---|---|
| K | 840bcbb: lane copies of the phase-valid flag, tag copy ending the marker crossing, lane copy of the playback flag, MDIO preamble from the bit count, own reset synchronizer for the algorithm register bank, counter write-back register, 32-tap DELAYF on the RGMII receive data | grade 8 seeds 2 and 4 meet every clock |
| L | 8f03316: event clock from PLL_R, marker in its pad's input register behind a 120-tap DELAYF, early-marker tag taken at the wrap | grade 8 seeds 1 and 3 meet every clock; every lane and marker check met |
| M | 04d39e0: registered start-up compares, trailer AND per bank, MDIO frame without constant bits, clock-loss pulse through a second flop | stopped in placement when set N's fixes were ready |
| N | e00ebcd: as M, with flag copies for the register bank's phase-valid status and the weighting index flag, and the receiver header read by the bank a cycle late | grade 8 seeds 1 and 2 meet every clock |
| O | 7a65e80: as N, with reset synchronizers of their own for the word register banks | grade 8 seeds 2 and 3 meet every clock; seed 4 misses one word clock by 0.2 MHz |

## 2 Results

Routed Fmax in MHz is given below for grade 8, set K. Routing took 1,618 to
2,969 s per seed.

| Clock | Target | s1 | s2 | s3 | s4 |
|---|---|---|---|---|---|
| algo_clk | 120 | 124.3 | 123.5 | 116.7 (fail) | 121.8 |
| ref_clk_125 | 125 | 123.4 (fail) | 132.7 | 145.9 | 125.8 |
| rgmii_rxc | 125 | 149.9 | 149.9 | 156.8 | 128.1 |
| word_clk[0] | 120 | 131.7 | 130.6 | 136.5 | 129.7 |
| word_clk[1] | 120 | 132.4 | 162.8 | 145.4 | 149.8 |
| word_clk[2] | 120 | 126.0 | 142.2 | 153.8 | 152.9 |
| word_clk[3] | 120 | 145.8 | 155.6 | 147.6 | 158.5 |
| event_clk | 40 | 174.9 | 230.7 | 203.9 | 236.0 |

Set K on grade 7 is given below.

| Clock | Target | s1 | s2 |
|---|---|---|---|
| algo_clk | 100 | 114.6 | 116.1 |
| ref_clk_125 | 125 | 115.0 (fail) | 110.9 (fail) |
| rgmii_rxc | 125 | 135.2 | 125.1 |
| word_clk[0] | 120 | 124.3 | 117.6 (fail) |
| word_clk[1] | 120 | 112.6 (fail) | 110.4 (fail) |
| word_clk[2] | 120 | 139.0 | 123.0 |
| word_clk[3] | 120 | 138.6 | 117.4 (fail) |

Set L on grade 8 is given below. Routing took 1,969 to 2,892 s per seed.

| Clock | Target | s1 | s2 | s3 | s4 |
|---|---|---|---|---|---|
| algo_clk | 120 | 133.5 | 108.0 (fail) | 125.3 | 133.8 |
| ref_clk_125 | 125 | 131.2 | 129.2 | 130.0 | 132.4 |
| rgmii_rxc | 125 | 155.0 | 158.8 | 141.8 | 142.9 |
| word_clk[0] | 120 | 143.7 | 141.6 | 142.7 | 122.3 |
| word_clk[1] | 120 | 131.5 | 142.4 | 140.2 | 117.0 (fail) |
| word_clk[2] | 120 | 140.8 | 106.2 (fail) | 154.2 | 143.8 |
| word_clk[3] | 120 | 125.9 | 140.4 | 152.8 | 154.3 |
| event_clk | 40 | 194.1 | 154.1 | 193.6 | 193.3 |

Set L on grade 7 is given below.

| Clock | Target | s1 | s2 |
|---|---|---|---|
| algo_clk | 100 | 104.2 | 118.0 |
| ref_clk_125 | 125 | 124.0 (fail) | 123.4 (fail) |
| rgmii_rxc | 125 | 131.8 | 124.2 (fail) |
| word_clk[0] | 120 | 120.1 | 100.9 (fail) |
| word_clk[1] | 120 | 108.8 (fail) | 118.7 (fail) |
| word_clk[2] | 120 | 100.5 (fail) | 123.4 |
| word_clk[3] | 120 | 130.6 | 123.7 |

Set N on grade 8 is given below. Routing took 1,646 to 2,625 s per seed.

| Clock | Target | s1 | s2 | s3 | s4 |
|---|---|---|---|---|---|
| algo_clk | 120 | 139.3 | 120.5 | 115.2 (fail) | 135.9 |
| ref_clk_125 | 125 | 140.4 | 144.8 | 148.2 | 130.8 |
| rgmii_rxc | 125 | 133.7 | 148.8 | 135.0 | 143.2 |
| word_clk[0] | 120 | 127.3 | 139.3 | 121.3 | 112.7 (fail) |
| word_clk[1] | 120 | 143.5 | 143.2 | 146.5 | 107.0 (fail) |
| word_clk[2] | 120 | 123.8 | 124.6 | 147.6 | 154.2 |
| word_clk[3] | 120 | 159.0 | 135.8 | 143.2 | 110.6 (fail) |
| event_clk | 40 | 148.6 | 206.6 | 162.8 | 175.5 |

Set N on grade 7 is given below.

| Clock | Target | s1 | s2 |
|---|---|---|---|
| algo_clk | 100 | 115.7 | 103.9 |
| ref_clk_125 | 125 | 126.0 | 124.6 (fail) |
| rgmii_rxc | 125 | 128.3 | 114.8 (fail) |
| word_clk[0] | 120 | 110.3 (fail) | 109.9 (fail) |
| word_clk[1] | 120 | 105.8 (fail) | 136.7 |
| word_clk[2] | 120 | 126.3 | 107.9 (fail) |
| word_clk[3] | 120 | 135.4 | 103.3 (fail) |

Set O, the RTL of 7a65e80, on grade 8 is given below. Routing took 1,710 to
2,953 s per seed.

| Clock | Target | s1 | s2 | s3 | s4 |
|---|---|---|---|---|---|
| algo_clk | 120 | 134.3 | 131.0 | 121.5 | 135.5 |
| ref_clk_125 | 125 | 144.3 | 149.0 | 151.1 | 148.4 |
| rgmii_rxc | 125 | 146.0 | 145.6 | 148.3 | 146.8 |
| word_clk[0] | 120 | 145.9 | 142.2 | 128.4 | 152.5 |
| word_clk[1] | 120 | 151.0 | 137.0 | 147.2 | 134.2 |
| word_clk[2] | 120 | 98.4 (fail) | 141.9 | 152.2 | 117.8 (fail) |
| word_clk[3] | 120 | 149.4 | 137.7 | 152.2 | 136.6 |
| event_clk | 40 | 180.0 | 190.2 | 193.7 | 176.2 |

Set O on grade 7 is given below.

| Clock | Target | s1 | s2 |
|---|---|---|---|
| algo_clk | 100 | 114.4 | 117.1 |
| ref_clk_125 | 125 | 121.6 (fail) | 124.7 (fail) |
| rgmii_rxc | 125 | 126.9 | 118.7 (fail) |
| word_clk[0] | 120 | 106.7 (fail) | 87.5 (fail) |
| word_clk[1] | 120 | 106.3 (fail) | 129.1 |
| word_clk[2] | 120 | 124.6 | 133.4 |
| word_clk[3] | 120 | 130.5 | 119.6 (fail) |

The change on grade 8 over the sets, worst and best seed, in MHz, is
summarized below. Set J is the last set of `pnr_closure.md`.

| Clock | J worst | J best | K worst | K best | L worst | L best | N worst | N best | O worst | O best |
|---|---|---|---|---|---|---|---|---|---|---|
| algo_clk | 113.7 | 133.3 | 116.7 | 124.3 | 108.0 | 133.8 | 115.2 | 139.3 | 121.5 | 135.5 |
| ref_clk_125 | 113.3 | 149.2 | 123.4 | 145.9 | 129.2 | 132.4 | 130.8 | 148.2 | 144.3 | 151.1 |
| rgmii_rxc | 134.5 | 169.2 | 128.1 | 156.8 | 141.8 | 158.8 | 133.7 | 148.8 | 145.6 | 148.3 |
| word clocks, worst domain | 88.6 | 131.5 | 126.0 | 136.5 | 106.2 | 140.2 | 107.0 | 124.6 | 98.4 | 137.0 |
| seeds meeting every clock | 1 of 4 | | 2 of 4 | | 2 of 4 | | 2 of 4 | | 2 of 4 | |

## 3 Causes and fixes

The misses of set J were flops that serve loads far apart on the die, which
the placer puts at the centre of their loads and so away from their own
logic: a word-domain phase counter's valid flag, which reaches every lane of
its domain, a receiver's playback flag, shared by the lane and its block
RAMs, the MDIO frame register's constant loads on a shared reset line, and
the algorithm phase counter's reset, which the register bank shared. Set K
gives each lane a `flag_copy` of the phase-valid flag, registered from the
counter's next value so that it equals the flag in every cycle, gives the
lane its own flop of the playback flag in the same way, sends the MDIO
preamble from the bit count and gives the algorithm register bank a reset
synchronizer of its own. Each copy asserts in simulation that it equals its
flag. The tag now ends its crossing in a copy taken in every cycle, which
the counter loads a cycle later, and every crossing endpoint of sets K and L
arrives within its bound, the tag at 2.0 ns at worst against 8.33 ns.

Set K met every clock on seeds 2 and 4. Seed 3 missed the algorithm clock on
the left-side trailer AND of twelve lanes along the whole die edge
(8.57 ns), and seed 1 the control clock on the clock monitor's quiet count
into the loss flop's reset line, 4.7 ns away. On grade 7 the control clock
missed on the start-up timer compares into the sequencer state (8.70 ns)
and again on the MDIO frame, whose start and turnaround constants still
shared a reset line. Set M registers the sequencer's compares and abort,
forms the loss pulse beside the monitor and passes it through a second
flop, splits the trailer AND by bank and keeps only the command's 28 bits
in the MDIO frame register, rotated.

Set L, which also moved the event clock and the marker capture (section 4),
met every clock on seeds 1 and 3. Seed 2 missed word clock 2 on the phase
counter's flag, now pulled towards the register bank's status read, and the
algorithm clock on the weighting unit's first-index flag into the weight
table's block RAM addresses (3.8 ns on one net). Seeds 1 and 4 and grade 7
seed 1 showed a receiver's last-header flops, read by the register bank,
placed towards the bank with their enable 4.8 to 7.8 ns away. Set N gives
the bank's status read and the two groups of the weighting unit their own
flag copies, and the receiver keeps the header beside it while the bank
reads a copy a cycle later.

Set N met every clock on seeds 1 and 2. Seed 3 missed the algorithm clock
on a region column RAM's write enable in the regionizer (8.68 ns, 4.3 ns on
one net), and seed 4 three word clocks on the word-domain reset flop into
the bridges' domain halves (4.4 to 5.7 ns on one net), since that flop sits
among the lanes and the phase counter that it also resets. Set O gives each
word register bank and its bridge half a reset synchronizer of its own, as
set K did for the algorithm bank.

Set O met every clock on seeds 2 and 3, and every control, Ethernet and
algorithm clock on all four seeds. Seed 4 missed word clock 2 by 0.2 MHz on
a transmitter's frame tag, whose flops the placer put beside the output
buffer's LUT RAM that the tag addresses, 5.9 ns from their enable. Seed 1
missed word clock 2 at 98.4 MHz, and grade 7 seed 2 word clock 0, on the
phase counter's own valid flag again (4.6 and 5.4 ns on one net): synthesis
shares part of the flag's next-state logic between the counter's enable and
the copies' inputs, and the shared LUT can land beside a distant copy. The
next fixes are a one-cycle-late status flop for the register bank in place
of its same-cycle copy, the next-state logic kept apart from the copies,
and a copy of the transmitter's frame tag for the buffer address.

With the event clock from PLL_R, the grade 7 `event_reset` run of the
top-level bench failed before set L was committed: a marker came one cycle
early in a word domain right after the tag restart, the counter left the
tag to its step, and every later event was looked up under the old tag. The
tag of an early marker is now taken at the wrap. `tb_event_phase` has the
case and fails on the RTL before the fix.

## 4 Clock crossings, RGMII pins, hold, lanes and marker

Every crossing endpoint of sets K, L, N and O on grade 8 is within its
bound, the marker tag at 2.6 ns at worst against 8.33 ns. On grade 7 one
endpoint misses, in set N seed 2: the clock monitor's toggle, clocked by the
machine clock pin, into its first control-domain synchronizer flop in
8.50 ns against 8.00 ns, and again in set O seed 1 in 8.29 ns. The toggle
changes once in 50 ns, so the value taken is not in doubt, but the bound is
missed on those seeds. The RGMII
receive inputs meet the window on all runs of the four sets, with D_clock
minus D_data between −0.076 and 0.446 ns against −0.795 to 0.903 ns (grade 8)
and −0.747 to 0.885 ns (grade 7), where set J missed on grade 7 by up to
0.494 ns before the 32-tap DELAYF. `tools/hold_check.py` bounds every
register input of every run above zero, 0.23 ns at worst (set N grade 8,
0.34 ns in set O), and nextpnr reports no hold violation (`hold.md`).

In set K the marker was still taken by a slice flip-flop on the event clock
of PLL_A, whose reference reaches the machine clock pin over 3.7 to 4.7 ns
of fabric, and the marker check of `tools/io_check.py` failed on five of the
six runs of set J, the sampling point moving by about 4 ns from seed to
seed. In set L the marker is taken in its pad behind the DELAYF and the
event clock comes from PLL_R, on the pin's dedicated input. The sampling
point is −3.35 to −2.78 ns against the machine clock at the balls on every
grade 8 run (−3.43 to −2.82 ns on grade 7), and the margins against the
assumed upstream timing are 16.8 and 3.0 ns. Every lane check is met on all
runs of sets L, N and O, with the same marker figures on every seed.

## 5 Utilization

Cells of the set O seed 2 run per unit against the estimates are listed
below. The whole image fills 70,549 of 83,640 LUT sites (84%) and 55,099
flip-flops (66%); set J seed 2 took 70,485 LUT sites and 54,164 flip-flops.

| Unit | LUT sites | Estimate | FF | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|
| Lane receivers | 15864 | 6000 | 14497 | 48 | 48 | 0 | 0 |
| Lane transmitters | 2761 | 1600 | 3549 | 16 | 16 | 0 | 0 |
| Regionizer | 6409 | 6000 | 3858 | 8 | 56 | 0 | 0 |
| Linking array | 27457 | 16000 | 19379 | 0 | 0 | 67 | 44 |
| Pileup weighting | 924 | 9000 | 1920 | 2 | 8 | 2 | 50 |
| Sorter and output framing | 9095 | 6000 | 5713 | 0 | 0 | 0 | 0 |
| Ethernet, registers, counters | 7283 | 3500 | 5641 | 4 | 4 | 0 | 0 |
| Clocks, resets, event timing | 505 | 500 | 421 | 0 | 0 | 0 | 0 |
| unassigned | 251 | | 121 | 0 | | 0 | |
| Total | 70549 | 48600 | 55099 | 78 | 132 | 69 | 94 |

The placement of set O seed 2 is drawn in `placement_flag_copies_g8.png` by
`tools/placement_png.py`, with its legend below the die.

Grade 7 is not closed. Its algorithm clock meets 100 MHz on every seed of
sets K to O, and its misses are those of grade 8 with the slower fabric:
the phase counter's valid flag and the word banks' reset into the bridges
(word clocks 0 and 1 of set O at 87.5 to 106.7 MHz), the MDIO bit count into
the line driver and the Ethernet receive state (control and receive clocks
at 118.7 to 124.7 MHz).

## 6 Not done

No run was made without `--timing-allow-fail`. Set M was stopped in
placement and has no figures.
