# control_plane.md : Ethernet control plane resources

## 1 Runs

Each block of the control plane was synthesized alone at commit 4e003e5
with `yosys -p "read_verilog -DSYNTHESIS -Irtl/common -Irtl/ctrl rtl/ctrl/*.v
rtl/eth/*.v rtl/clk/reset_sync.v; synth_ecp5 -nowidelut -top TOP"` and
counted with `tools/utilization.py`, which counts a carry cell as two LUTs
and a 16x4 LUT RAM as four. The whole image was synthesized with `make synth`
at the same commit, and its routed cells were grouped per unit with
`tools/unit_utilization.py`.

## 2 Results

The blocks against the estimate of 3,500 LUTs and 4 RAMs are listed below.

| Block | LUT4 | CCU2C | DPR16X4 | LUTs | FF | EBR |
|---|---|---|---|---|---|---|
| ctrl_regs (registers, bridges, counters, word-domain blocks) | 4,542 | 188 | 116 | 5,382 | 3,885 | 0 |
| eth_mac (RGMII, frame FIFO, MDIO, PHY reset) | 533 | 78 | 3 | 701 | 572 | 2 |
| eth_engine (ARP, ICMP, IPv4, UDP, register protocol) | 944 | 150 | 0 | 1,244 | 785 | 2 |
| Control plane | 6,019 | 416 | 119 | 7,327 | 5,242 | 4 |
| Estimate | | | | 3,500 | | 4 |

In the placed complete image the same blocks take 7,234 LUT sites. The whole
image synthesizes to 78 EBR: 48 in the input lanes' playback and spy
memories, 16 in the output lanes', 2 in the MAC's frame FIFO, 2 in the
engine's receive buffer and stored reply, and 10 in the main path. Before the
control plane had a bus master, synthesis removed the register block and the
lane memories and kept 10 EBR.

## 3 What costs most

The register block alone was 5,946 LUTs at commit d36e89e, and grew to 6,515
with the Ethernet registers, the MDIO register, the 20 Ethernet counters and
MASKED_EVENTS. It was brought back to 5,382 as follows.

* The regionizer's drop and invalidation counts went through pulse trains
  into the algorithm counter bank (about 2,200 LUTs with their pending
  counters). The bank now adds the counts of a region once per region and
  event.
* One timeout timer serves all six bridges, answers read 0 outside their own
  cycle so they are ORed together, the local register select is one-hot, and
  the counter core saturates with a cheaper compare.

What remains is mostly in the four word-domain blocks, 2,528 LUT4 in all,
each spending about 170 LUT4 on the lane memory read data, 190 on lane status
and 120 on playback and spy status, plus 868 LUT4, 64 LUT RAMs and 76 carry
cells in their counter banks. These are selections over the parallel status
outputs of six to eight lanes per domain. The counters are already in LUT
RAM, and the engine keeps its receive buffer and stored reply in block RAM.
The engine's largest items, 44 to 60 LUTs each, are the write-data select into
the reply RAM, the output byte merge, the header field select and the MAC
address compare.

## 4 Not met

The control plane is 7,327 LUTs against the estimate of 3,500, and meets the
4 EBR. The per-lane register read-back alone is about 3,800 LUTs. It would
shrink with a serial lane status interface, or it could be counted against
the lane receivers, whose estimate already does not hold it. No function was
cut to approach the estimate.
