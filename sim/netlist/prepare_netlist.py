#!/usr/bin/env python3
# ============================================================================
# prepare_netlist.py : netlist copy for the bench, PHY reset shortened
# ============================================================================

import argparse
import json
import re
import sys

COUNTER = "ethernet.phy_reset_count.count"


def fail(message):
    print(f"prepare_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def default_cycles(top_source):
    with open(top_source) as source:
        found = re.search(r"PHY_RESET_CYCLES\s*=\s*(\d+)", source.read())
    if not found:
        fail(f"no PHY_RESET_CYCLES default in {top_source}")
    return int(found.group(1))


# The synthesized image counts the full PHY reset of the board. The counter's
# flip-flops are given the configuration value that leaves `cycles` counts,
# so phy_reset_n rises when it does in the RTL bench's build.
def shorten_phy_reset(module, full_cycles, cycles):
    if not 0 < cycles <= full_cycles:
        fail(f"a PHY reset of {cycles} cycles does not fit the image's {full_cycles}")
    netname = module["netnames"].get(COUNTER)
    if netname is None:
        fail(f"no net {COUNTER} in the netlist")
    bits = netname["bits"]
    if len(bits) != full_cycles.bit_length() or not all(isinstance(bit, int) for bit in bits):
        fail(f"{COUNTER} has {len(bits)} bits, expected {full_cycles.bit_length()} driven bits")

    drivers = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"][0] in bits:
            drivers.setdefault(cell["connections"]["Q"][0], []).append((name, cell))

    start = full_cycles - cycles
    for index, bit in enumerate(bits):
        found = drivers.get(bit, [])
        if len(found) != 1:
            fail(f"{COUNTER}[{index}] is driven by {len(found)} flip-flops")
        name, cell = found[0]
        parameters = cell["parameters"]
        if cell["connections"].get("LSR", ["0"]) != ["0"] or parameters.get("LSRMODE", "LSR") != "LSR":
            fail(f"{name} has a set or reset, so its configuration value is not its start")
        if parameters.get("REGSET", "RESET") != "RESET":
            fail(f"{name} does not start at zero")
        parameters["REGSET"] = "SET" if start >> index & 1 else "RESET"
    print(f"prepare_netlist: {COUNTER} starts at {start}, {cycles} cycles before its end")


def invert_lut(module, name):
    cell = module["cells"].get(name)
    if cell is None or cell["type"] != "LUT4":
        fail(f"no LUT4 cell {name}")
    init = cell["parameters"]["INIT"]
    cell["parameters"]["INIT"] = "".join("1" if bit == "0" else "0" for bit in init)
    print(f"prepare_netlist: planted fault, {name} inverted")


def main():
    parser = argparse.ArgumentParser(description="netlist copy for the top-level bench")
    parser.add_argument("netlist", help="synthesized JSON")
    parser.add_argument("output", help="JSON for the bench")
    parser.add_argument("--top-source", required=True, help="top level, for the PHY reset default")
    parser.add_argument("--phy-reset", type=int, required=True, help="PHY reset in control cycles")
    parser.add_argument("--top", default="pfcorr_top")
    parser.add_argument("--invert-lut", metavar="CELL", help="LUT4 whose output is inverted")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        design = json.load(source)
    module = design["modules"].get(arguments.top)
    if module is None:
        fail(f"no module {arguments.top} in {arguments.netlist}")

    shorten_phy_reset(module, default_cycles(arguments.top_source), arguments.phy_reset)
    if arguments.invert_lut:
        invert_lut(module, arguments.invert_lut)

    with open(arguments.output, "w") as target:
        json.dump(design, target)


if __name__ == "__main__":
    main()
