# fourstate.md : four-state Icarus run of the whole image

## 1 Run

`make four-state` and `make four-state GRADE=7` were run at commit 840bcbb
in an empty build folder, and again at cd207ae in a used one (93 of 93
checks on each grade), with no uncommitted change to the RTL, with Icarus
Verilog 13.0. The target builds `sim/fourstate/tb_fourstate.v` with the whole
of `rtl/` and the timed primitive models of `sim/prims/` (`PF_PRIMS_TIMED`),
and cuts the PHY reset to 512 control cycles as the top-level bench does. The
bench presets no register, so every flip-flop starts at x unless the RTL or a
primitive model gives it an initial value.

The bench drives the 40 MHz machine clock, the 125 MHz board reference and a
125 MHz RGMII receive clock a quarter cycle off the reference. The event
marker is high for one machine cycle in 36. All 24 input lanes carry zeros,
which is a lane without frames, RGMII receive is idle and mdio has a pull-up.
Each grade runs twice, once with the receive clock running from the start
and once with it held until `phy_reset_n` rises, as from a PHY that keeps its
clock off in reset.

Checking starts at the first control clock edge after the image's
`startup_done` and lasts 20 events (18 µs). Every output is sampled 1 ps
after each edge of its clock, `tx_lane` at both edges of its domain's edge
clock and the Ethernet pins at both edges of the control clock. The internal
groups are sampled at every rising edge of their own clock, from the first
one at which their domain reset is low. They are listed below.

| Group | Clock | Signals |
|---|---|---|
| control resets | control | control_rst, startup_done, pll_locked, machine_clock_ok, clock_loss, software resets, eth_rx_reset, phy_reset_hold, eth_rx_in_reset, eth_rx_clock_ok |
| control strobes | control | register bus request and answer, MDIO start and busy, MAC stream valid and ready, counter pulses |
| Ethernet receive | rgmii_rxc | receive domain reset, frame FIFO write and end |
| event domain | event | event_rst, marker_toggle, marker_tag, marker_delay |
| algorithm resets | algorithm | algo_rst, algo_phase_rst, algo_bank_rst, the three reset copies of the main path |
| algorithm phase | algorithm | phase_valid, phase_error, phase, tag |
| algorithm strobes | algorithm | lane FIFO reads, region start and counts, engine strobes, output buffer writes, overflow, weight table control |
| word domain W0 to W3 | word | word_rst, ddr_rst, phase_valid, valid_next, phase_error, phase, tag |
| input lane 0 to 23 | word | lane reset and its copies, phase-valid copy, delay line controls, FIFO write, lane state, counter pulses, FIFO overflow |
| input lane 0 to 23 | algorithm | FIFO read reset, lf_avail, lf_rd |
| output lane 0 to 7 | word | buffer and transmitter resets, phase-valid copy, ob_rd_present, schedule error, tx_nibble |
| output lane 0 to 7 | algorithm | buffer reset, ob_wr |

A run passes on a zero exit, the closing line with no failure and no line
from an RTL assertion in its log.

## 2 Results

The four runs are listed below. The run time is the wall time of `vvp`
alone. The build takes about 1 s, and the target 35 s per grade.

| Grade | Receive clock | Start-up done | Phase counters valid | Simulated | Checks | Run time |
|---|---|---|---|---|---|---|
| 8 | from the start | 6.500 µs | 7.292 µs | 24.5 µs | 93 passed, 0 failed | 18 s |
| 8 | after PHY reset | 6.500 µs | 7.292 µs | 24.5 µs | 93 passed, 0 failed | 17 s |
| 7 | from the start | 7.300 µs | 8.196 µs | 25.3 µs | 93 passed, 0 failed | 17 s |
| 7 | after PHY reset | 7.300 µs | 8.196 µs | 25.3 µs | 93 passed, 0 failed | 18 s |

No output port and no internal group carried x or z at any sampled edge, and
no RTL assertion fired. The two receive clock starts gave identical logs
apart from their first line. Some lines of the grade 8 log follow.

```
PASS every output lane sent frames
PASS output tx_lane[0]: 8640 edges, nonzero at 375
PASS output rgmii_txc: 4500 edges, nonzero at 2250
PASS output rgmii_tx_ctl: 4500 edges, nonzero at 0
PASS inout mdio, pin with pull-up: 4500 edges, nonzero at 4500
PASS inout mdio, drive enable: 4500 edges, nonzero at 0
PASS output phy_reset_n: 4500 edges, nonzero at 4500
tb_fourstate: 93 passed, 0 failed
```

The checked ports are `tx_lane[7:0]`, `rgmii_txc`, `rgmii_tx_ctl`,
`rgmii_txd[3:0]`, `mdc`, `phy_reset_n` and `mdio`. Every output lane sent
idle frames. `mdio` is released by the image at every sample, because no MDIO
transaction runs without a register access, so its pin reads the pull-up and
its drive enable is checked instead. `phy_reset_n` rose at 4.092 µs, before
checking began.

## 3 Planted faults

Each fault below was planted in a copy of one RTL file in the build folder,
passed to the target through `FOURSTATE_RTL`, with four events.

| Fault | Result |
|---|---|
| `rgmii_txd[2]` XORed with a register that only loads itself, in `pfcorr_top.v` | `FAIL output rgmii_txd: x or z at 900 of 900 edges, first at 6.500 us, value 4'b0x00`, 92 passed, 1 failed |
| `phase_valid` without initial value and reset, in `event_phase.v` | 39 failed: the algorithm phase, the four word domains, the word side of all 32 lanes, the phase-valid and framing checks, and 672 assertion lines from `flag_copy` |
| `flag_copy` starting at 1, in `flag_copy.v` | 93 passed, 0 failed, and the target failed on 64 assertion lines |

Each target exited with an error. The second fault left every output port
clean, since a transmitter without a valid phase holds its line at 0, and
only the internal groups caught it. A run cut off by a time-out of 2 s also
failed the target.

## 4 Not covered

The lanes carry no frames, so no lane locks, every event is invalid and the
output lanes carry idle frames only. No register access, Ethernet frame,
MDIO transaction, software reset, clock loss or MARKER_DELAY change is made.
Data buses, memory contents and the object and candidate words are not
checked, and values between clock edges are not sampled. The clocks have no
drift or jitter. Start-up done is taken from the image's internal signal,
not read over the register bus.
