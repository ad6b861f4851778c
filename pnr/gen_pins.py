#!/usr/bin/env python3
# ============================================================================
# gen_pins.py : pin and bank plan, writes pnr/pfcorr.lpf
# ============================================================================

import argparse
import json
import os
import sys
from pathlib import Path

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
import lane_map  # noqa: E402

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# word domains with their bank, input lanes and output lanes, from the RTL's table
RX_DOMAIN, TX_DOMAIN, DOMAIN_BANK = lane_map.load()
LANE_BANKS = [
    (DOMAIN_BANK[domain],
     [lane for lane in sorted(RX_DOMAIN) if RX_DOMAIN[lane] == domain],
     [lane for lane in sorted(TX_DOMAIN) if TX_DOMAIN[lane] == domain])
    for domain in range(4)
]

CLOCK_BANK = 3
CLOCK_FUNCTION = "LRC_GPLL0T_IN"
ETHERNET_BANK = 1
REF_CLOCK_FUNCTION = "PCLKT1_0"
RX_CLOCK_FUNCTION = "PCLKT1_1"

# functions that keep a pin out of general use
RESERVED_PREFIXES = ("GR_PCLK", "PCLK", "VREF", "ULC_GPLL", "URC_GPLL", "LLC_GPLL", "LRC_GPLL")

ETHERNET_RX = ["rgmii_rx_ctl", "rgmii_rxd[0]", "rgmii_rxd[1]", "rgmii_rxd[2]", "rgmii_rxd[3]"]
ETHERNET_TX = ["rgmii_txc", "rgmii_tx_ctl", "rgmii_txd[0]", "rgmii_txd[1]", "rgmii_txd[2]", "rgmii_txd[3]"]
ETHERNET_MISC = ["mdc", "mdio", "phy_reset_n"]

FREQUENCIES = [
    ("machine_clk", 40.0),
    ("ref_clk_125", 125.0),
    ("rgmii_rxc", 125.0),
]


class PinError(Exception):
    pass


def load_pins(iodb_path):
    database = json.loads(Path(iodb_path).read_text())
    if PACKAGE not in database["packages"]:
        raise PinError(f"package {PACKAGE} missing from {iodb_path}")
    site_to_pin = {}
    for pin, site in database["packages"][PACKAGE].items():
        site_to_pin[(site["row"], site["col"], site["pio"])] = pin
    pins = []
    for meta in database["pio_metadata"]:
        key = (meta["row"], meta["col"], meta["pio"])
        if key not in site_to_pin:
            continue
        pins.append({
            "pin": site_to_pin[key],
            "bank": meta["bank"],
            "row": meta["row"],
            "col": meta["col"],
            "pio": meta["pio"],
            "function": meta.get("function", ""),
        })
    return pins


def is_reserved(pin):
    return pin["function"].startswith(RESERVED_PREFIXES)


def bank_pairs(pins, bank):
    # complete pairs only, P pin on A or C
    by_site = {(p["row"], p["col"], p["pio"]): p for p in pins if p["bank"] == bank}
    pairs = []
    for (row, col, pio), true_pin in sorted(by_site.items()):
        if pio not in ("A", "C"):
            continue
        partner = by_site.get((row, col, "B" if pio == "A" else "D"))
        if partner is None:
            continue
        pairs.append({
            "row": row,
            "col": col,
            "pio": pio,
            "p": true_pin,
            "n": partner,
            "plain": not (is_reserved(true_pin) or is_reserved(partner)),
        })
    return pairs


def take(pairs, count, what, predicate=lambda pair: True):
    chosen = [pair for pair in pairs if pair["plain"] and predicate(pair)][:count]
    if len(chosen) < count:
        raise PinError(f"{what}: needs {count} pairs, {len(chosen)} left")
    for pair in chosen:
        pairs.remove(pair)
    return chosen


def plan_lanes(pins):
    plan = []
    for bank, input_lanes, output_lanes in LANE_BANKS:
        pairs = bank_pairs(pins, bank)

        if bank == CLOCK_BANK:
            clock = [pair for pair in pairs if pair["p"]["function"] == CLOCK_FUNCTION]
            if len(clock) != 1:
                raise PinError(f"bank {bank}: no pair with {CLOCK_FUNCTION}")
            clock = clock[0]
            pairs.remove(clock)
            plan.append(("machine_clk", clock, "machine clock, PLL input"))

            # marker on the nearest plain pair
            candidates = [pair for pair in pairs if pair["plain"]]
            if not candidates:
                raise PinError(f"bank {bank}: no pair left for the event marker")
            marker = min(candidates, key=lambda pair: (abs(pair["row"] - clock["row"]), pair["row"], pair["pio"]))
            pairs.remove(marker)
            plan.append(("event_marker", marker, "event marker"))

        # true LVDS outputs exist on A/B pairs only
        outputs = take(pairs, len(output_lanes), f"bank {bank} outputs", lambda pair: pair["pio"] == "A")
        for lane, pair in zip(output_lanes, outputs):
            plan.append((f"tx_lane[{lane}]", pair, f"output lane {lane}"))

        inputs = take(pairs, len(input_lanes), f"bank {bank} inputs")
        for lane, pair in zip(input_lanes, inputs):
            plan.append((f"rx_lane[{lane}]", pair, f"input lane {lane}"))
    return plan


def plan_ethernet(pins):
    bank_pins = sorted((p for p in pins if p["bank"] == ETHERNET_BANK), key=lambda p: (p["col"], p["pio"]))

    def by_function(function):
        found = [p for p in bank_pins if p["function"] == function]
        if len(found) != 1:
            raise PinError(f"bank {ETHERNET_BANK}: no pin with {function}")
        return found[0]

    plan = [
        ("ref_clk_125", by_function(REF_CLOCK_FUNCTION), "125 MHz reference"),
        ("rgmii_rxc", by_function(RX_CLOCK_FUNCTION), "RGMII receive clock"),
    ]
    plain = [p for p in bank_pins if not p["function"]]
    wanted = ETHERNET_RX + ETHERNET_TX + ETHERNET_MISC
    if len(plain) < len(wanted):
        raise PinError(f"bank {ETHERNET_BANK}: needs {len(wanted)} plain pins, has {len(plain)}")
    for name, pin in zip(wanted, plain):
        plan.append((name, pin, "Ethernet"))
    return plan


def site(pin):
    side = {0: "T", 1: "T", 2: "R", 3: "R", 6: "L", 7: "L", 8: "B"}[pin["bank"]]
    if side in ("L", "R"):
        return f"P{side}{pin['row']}{pin['pio']}"
    return f"P{side}{pin['col']}{pin['pio']}"


def check_unique(lane_plan, ethernet_plan):
    used = {}
    for name, pair, _ in lane_plan:
        for pin in (pair["p"]["pin"], pair["n"]["pin"]):
            if pin in used:
                raise PinError(f"pin {pin} given to {used[pin]} and {name}")
            used[pin] = name
    for name, pin, _ in ethernet_plan:
        if pin["pin"] in used:
            raise PinError(f"pin {pin['pin']} given to {used[pin['pin']]} and {name}")
        used[pin["pin"]] = name
    return used


def write_lpf(lane_plan, ethernet_plan, output):
    lines = [
        "# ============================================================================",
        "# pfcorr.lpf : pins, I/O standards and clocks of the board",
        "# ============================================================================",
        "# Generated by pnr/gen_pins.py from the Trellis I/O database. Do not edit.",
        "",
        "# LVDS pairs are constrained on the true (P) ball only. The complement ball",
        "# is implied, so each pair is one port in the design.",
        "",
    ]

    def section(title):
        lines.append(f"# ---------------------------------------------------------------- {title}")

    section("clocks")
    lines.append("# nextpnr derives the PLL, edge and word clocks from the machine clock and")
    lines.append("# the PLL settings, so one file serves both speed grades.")
    for name, megahertz in FREQUENCIES:
        lines.append(f'FREQUENCY PORT "{name}" {megahertz:.1f} MHZ;')
    lines.append("")

    groups = [
        ("machine clock and marker, bank 3", lambda n: n in ("machine_clk", "event_marker")),
        ("input lanes", lambda n: n.startswith("rx_lane")),
        ("output lanes", lambda n: n.startswith("tx_lane")),
    ]
    for title, belongs in groups:
        section(title)
        entries = [entry for entry in lane_plan if belongs(entry[0])]
        entries.sort(key=lambda entry: (entry[0].split("[")[0], int(entry[0].split("[")[1][:-1]) if "[" in entry[0] else 0))
        for name, pair, _ in entries:
            pin = pair["p"]
            comment = f"# bank {pin['bank']}, {site(pin)}/{site(pair['n'])}, N ball {pair['n']['pin']}"
            lines.append(comment)
            lines.append(f'LOCATE COMP "{name}" SITE "{pin["pin"]}";')
            if name.startswith("tx_lane"):
                lines.append(f'IOBUF PORT "{name}" IO_TYPE=LVDS;')
            else:
                lines.append(f'IOBUF PORT "{name}" IO_TYPE=LVDS DIFFRESISTOR=100;')
        lines.append("")

    section("Ethernet, bank 1")
    for name, pin, _ in ethernet_plan:
        lines.append(f"# {site(pin)}" + (f", {pin['function']}" if pin["function"] else ""))
        lines.append(f'LOCATE COMP "{name}" SITE "{pin["pin"]}";')
        if name in ("rgmii_txc", "rgmii_tx_ctl", "mdc", "phy_reset_n") or name.startswith("rgmii_txd"):
            lines.append(f'IOBUF PORT "{name}" IO_TYPE=LVCMOS25 SLEWRATE=FAST;')
        elif name == "mdio":
            lines.append(f'IOBUF PORT "{name}" IO_TYPE=LVCMOS25 PULLMODE=UP;')
        else:
            lines.append(f'IOBUF PORT "{name}" IO_TYPE=LVCMOS25 PULLMODE=NONE;')
    lines.append("")

    Path(output).write_text("\n".join(lines))


def write_table(lane_plan, ethernet_plan):
    # pin table for the pin and bank plan document
    rows = []
    for name, pair, use in lane_plan:
        rows.append((name, pair["p"]["bank"], pair["p"]["pin"], pair["n"]["pin"], site(pair["p"]), "LVDS"))
    for name, pin, use in ethernet_plan:
        rows.append((name, pin["bank"], pin["pin"], "", site(pin), "LVCMOS25"))
    for row in rows:
        print("{:<16} {:>4} {:<5} {:<5} {:<8} {}".format(*row))


def design_ports(netlist_path):
    # port bits of the top module of a yosys JSON netlist
    netlist = json.loads(Path(netlist_path).read_text())
    tops = [module for module in netlist["modules"].values()
            if "1" in str(module.get("attributes", {}).get("top", ""))]
    if len(tops) != 1:
        raise PinError(f"{netlist_path}: expected one top module, found {len(tops)}")
    names = set()
    for name, port in tops[0]["ports"].items():
        width = len(port["bits"])
        if width == 1:
            names.add(name)
        else:
            offset = port.get("offset", 0)
            names.update(f"{name}[{offset + index}]" for index in range(width))
    return names


def check_design(lane_plan, ethernet_plan, netlist_path):
    planned = {name for name, _, _ in lane_plan} | {name for name, _, _ in ethernet_plan}
    present = design_ports(netlist_path)
    missing = sorted(planned - present)
    extra = sorted(present - planned)
    for name in missing:
        print(f"gen_pins: planned port {name} is not in the design", file=sys.stderr)
    for name in extra:
        print(f"gen_pins: design port {name} has no pin", file=sys.stderr)
    return not missing and not extra


def main():
    parser = argparse.ArgumentParser(description="write the board LPF from the Trellis I/O database")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--output", default=str(Path(__file__).resolve().parent / "pfcorr.lpf"))
    parser.add_argument("--table", action="store_true", help="print the pin table instead")
    parser.add_argument("--check", metavar="NETLIST", help="compare the plan with a yosys JSON netlist's ports")
    args = parser.parse_args()

    try:
        pins = load_pins(args.iodb)
        lane_plan = plan_lanes(pins)
        ethernet_plan = plan_ethernet(pins)
        check_unique(lane_plan, ethernet_plan)
    except (PinError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"gen_pins: {error}", file=sys.stderr)
        return 1

    if args.check:
        try:
            matched = check_design(lane_plan, ethernet_plan, args.check)
        except (PinError, OSError, KeyError, json.JSONDecodeError) as error:
            print(f"gen_pins: {error}", file=sys.stderr)
            return 1
        print(f"gen_pins: {args.check} {'matches' if matched else 'does not match'} the pin plan")
        return 0 if matched else 1
    if args.table:
        write_table(lane_plan, ethernet_plan)
    else:
        write_lpf(lane_plan, ethernet_plan, args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
