#!/usr/bin/env python3
# ============================================================================
# unit_utilization.py : routed cells per unit against the estimates
# ============================================================================
"""Group the cells of a nextpnr routed (or packed) JSON file by the instance
path of their names, or of a net on their ports, and print LUT sites, flip-flops, EBR and multipliers of
each unit of the estimate table. Cells whose name matches no unit are listed
as unassigned, so a renamed instance shows up instead of vanishing."""

import argparse
import json
import re
import sys

# unit, LUT estimate, EBR estimate, multiplier estimate, name patterns
UNITS = [
    ("Lane receivers", 6000, 48, 0, [r"input_lane\b", r"rx_lane\$"]),
    ("Lane transmitters", 1600, 16, 0, [r"output_lane\[\d+\]\.(transmitter|phy)", r"tx_lane\$"]),
    ("Regionizer", 6000, 56, 0, [r"regions\b", r"regionizer_reset"]),
    ("Linking array", 16000, 0, 44, [r"engine\b", r"engine_reset"]),
    ("Pileup weighting", 9000, 8, 50, [r"weight_sort\.weighting\b"]),
    ("Sorter and output framing", 6000, 0, 0,
     [r"weight_sort\b", r"output_lane\[\d+\]\.buffer", r"ob_", r"sort_reset"]),
    ("Ethernet, registers, counters", 3500, 4, 0,
     [r"registers\b", r"ethernet", r"eth_", r"rgmii", r"mdio", r"mdc", r"phy_reset",
      r"\w+_pulses\b", r"counter_reset"]),
    ("Clocks, resets, event timing", 500, 0, 0,
     [r"clocks\b", r"\w*phase_counter", r"word_domain", r"machine_clk", r"event_marker",
      r"ref_clk", r"\w+_rst\b", r"\w+_reset_pipe"]),
]

KINDS = {"TRELLIS_COMB": "lut", "TRELLIS_FF": "ff", "DP16KD": "ebr", "MULT18X18D": "mult"}


def unit_of(name):
    name = name.lstrip("\\$")
    for index, (_, _, _, _, patterns) in enumerate(UNITS):
        if any(re.match(pattern, name) for pattern in patterns):
            return index
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--show-unassigned", type=int, default=8)
    args = parser.parse_args()

    modules = json.load(open(args.design))["modules"]
    if not modules:
        sys.exit("unit_utilization: no module in %s" % args.design)
    module = next(iter(modules.values()))
    cells = module["cells"]

    # A cell made by the packer (carry halves above all) has no name of its
    # own. It takes the unit of a named net on its ports, or else of a
    # neighbouring cell, found in a few passes over the netlist.
    net_unit = {}
    cell_unit = {}
    for name, cell in cells.items():
        if cell["type"] in KINDS:
            cell_unit[name] = unit_of(name)

    # clocks, resets and other wide nets say nothing about a cell's unit
    fanout = {}
    for cell in cells.values():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                fanout[bit] = fanout.get(bit, 0) + 1

    def port_bits(cell):
        return [b for bits in cell.get("connections", {}).values() for b in bits
                if isinstance(b, int) and fanout[b] <= 16]

    for net, info in module.get("netnames", {}).items():
        index = unit_of(net)
        if index is not None:
            for bit in info["bits"]:
                if isinstance(bit, int) and fanout.get(bit, 0) <= 16:
                    net_unit.setdefault(bit, index)

    for _ in range(4):
        for name, cell in cells.items():
            if cell_unit.get(name) is not None:
                for bit in port_bits(cell):
                    net_unit.setdefault(bit, cell_unit[name])
        for name in cell_unit:
            if cell_unit[name] is None:
                cell_unit[name] = next((net_unit[b] for b in port_bits(cells[name])
                                        if b in net_unit), None)

    totals = [dict(lut=0, ff=0, ebr=0, mult=0) for _ in UNITS]
    unassigned = dict(lut=0, ff=0, ebr=0, mult=0)
    unassigned_names = []
    for name, index in cell_unit.items():
        kind = KINDS[cells[name]["type"]]
        if index is None:
            unassigned[kind] += 1
            unassigned_names.append(name)
        else:
            totals[index][kind] += 1
    if not any(t["lut"] for t in totals):
        sys.exit("unit_utilization: no TRELLIS_COMB cell in %s, not a packed design" % args.design)

    print("| Unit | LUT sites | Estimate | FF | EBR | Estimate | MULT | Estimate |")
    print("|---|---|---|---|---|---|---|---|")
    for (label, lut, ebr, mult, _), used in zip(UNITS, totals):
        print("| %s | %d | %d | %d | %d | %d | %d | %d |" % (label, used["lut"], lut, used["ff"],
                                                          used["ebr"], ebr, used["mult"], mult))
    print("| unassigned | %d | | %d | %d | | %d | |" % (unassigned["lut"], unassigned["ff"],
                                                     unassigned["ebr"], unassigned["mult"]))
    total = {k: sum(t[k] for t in totals) + unassigned[k] for k in unassigned}
    print("| Total | %d | 48600 | %d | %d | 132 | %d | 94 |" % (total["lut"], total["ff"],
                                                               total["ebr"], total["mult"]))
    for name in sorted(unassigned_names)[:args.show_unassigned]:
        print("unassigned: %s" % name, file=sys.stderr)


if __name__ == "__main__":
    main()
