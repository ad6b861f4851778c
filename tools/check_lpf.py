#!/usr/bin/env python3
# ============================================================================
# check_lpf.py : pin plan rules against the top level and the device
# ============================================================================
"""Check that every top-level port has its pin, I/O standard and bank.

The rules are read from the specification's clock table and the
microarchitecture's word domains. Any rule broken, port missing, line not
understood or database missing is an error.
"""

import argparse
import json
import re
import sys

import lane_map

PACKAGE = "CABGA381"

# bank of every lane, from the word-domain table of the RTL
RX_DOMAIN, TX_DOMAIN, DOMAIN_BANK = lane_map.load()
RX_BANK = {lane: DOMAIN_BANK[domain] for lane, domain in RX_DOMAIN.items()}
TX_BANK = {lane: DOMAIN_BANK[domain] for lane, domain in TX_DOMAIN.items()}

LVDS_BANKS = {2, 3, 6, 7}
ETHERNET_PORTS = ["rgmii_rxc", "rgmii_rx_ctl", "rgmii_txc", "rgmii_tx_ctl", "mdc", "mdio",
                  "phy_reset_n", "ref_clk_125"]
FREQUENCIES = {"machine_clk": 40.0, "ref_clk_125": 125.0, "rgmii_rxc": 125.0}


def top_ports(path):
    text = re.sub(r"//.*", "", open(path).read())
    header = text[text.index("module pfcorr_top"):]
    header = header[:header.index(");")]
    ports = []
    pattern = re.compile(r"\b(input|output|inout)\s+wire\s*(\[(\d+):(\d+)\])?\s*(\w+)")
    for direction, _, high, low, name in pattern.findall(header):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports.append(("%s[%d]" % (name, bit), direction))
        else:
            ports.append((name, direction))
    if not ports:
        raise SystemExit("check_lpf: no ports found in %s" % path)
    return ports


def parse_lpf(path):
    locate, iobuf, frequency = {}, {}, {}
    statements = re.sub(r"#[^\n]*", "", open(path).read()).split(";")
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z]+\d+)"', statement)
        if match:
            if match.group(1) in locate:
                raise SystemExit("check_lpf: %s located twice" % match.group(1))
            locate[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+)', statement)
        if match:
            iobuf[match.group(1)] = dict(item.split("=") for item in match.group(2).split())
            continue
        match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ', statement, re.IGNORECASE)
        if match:
            frequency[match.group(1)] = float(match.group(2))
            continue
        raise SystemExit("check_lpf: statement not understood: %s" % statement)
    return locate, iobuf, frequency


def load_device(path):
    database = json.load(open(path))
    pins = database["packages"][PACKAGE]
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    by_site = {(p["row"], p["col"], p["pio"]): name for name, p in pins.items()}
    return pins, meta, by_site


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--iodb", default="/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
    args = parser.parse_args()

    ports = top_ports(args.top)
    locate, iobuf, frequency = parse_lpf(args.lpf)
    pins, meta, by_site = load_device(args.iodb)
    errors = []
    used = {}

    def fail(message):
        errors.append(message)

    for name, direction in ports:
        if name not in locate:
            fail("%s has no LOCATE" % name)
            continue
        if name not in iobuf or "IO_TYPE" not in iobuf[name]:
            fail("%s has no IO_TYPE" % name)
            continue
        pin = locate[name]
        if pin not in pins:
            fail("%s on %s, not a %s ball" % (name, pin, PACKAGE))
            continue
        site = pins[pin]
        info = meta.get((site["row"], site["col"], site["pio"]), {})
        bank = info.get("bank")
        function = info.get("function", "")
        io_type = iobuf[name]["IO_TYPE"]
        base = name.split("[")[0]
        index = int(name[name.index("[") + 1:-1]) if "[" in name else None

        balls = [pin]
        if io_type == "LVDS":
            partner = {"A": "B", "C": "D"}.get(site["pio"])
            if partner is None:
                fail("%s on %s: LVDS needs the true ball of a pair (A or C)" % (name, pin))
            else:
                complement = by_site.get((site["row"], site["col"], partner))
                if complement is None:
                    fail("%s on %s: complement ball not bonded" % (name, pin))
                else:
                    balls.append(complement)
        for ball in balls:
            if ball in used:
                fail("%s and %s share ball %s" % (name, used[ball], ball))
            used[ball] = name

        if base in ("rx_lane", "tx_lane", "machine_clk", "event_marker"):
            if io_type != "LVDS":
                fail("%s is %s, expected LVDS" % (name, io_type))
            if bank not in LVDS_BANKS:
                fail("%s in bank %s, expected a 2.5 V lane bank" % (name, bank))
            if direction == "input" and iobuf[name].get("DIFFRESISTOR") != "100":
                fail("%s lacks the 100 ohm differential termination" % name)
        if base == "rx_lane" and bank != RX_BANK[index]:
            fail("%s in bank %s, its word domain is bank %d" % (name, bank, RX_BANK[index]))
        if base == "tx_lane":
            if bank != TX_BANK[index]:
                fail("%s in bank %s, its word domain is bank %d" % (name, bank, TX_BANK[index]))
            if site["pio"] != "A":
                fail("%s on %s: true LVDS outputs need an A/B pair" % (name, pin))
        if base == "machine_clk" and "GPLL" not in function:
            fail("machine_clk on %s is not a PLL input (%s)" % (pin, function or "no function"))
        if base in ("ref_clk_125", "rgmii_rxc") and "PCLK" not in function:
            fail("%s on %s is not a clock input (%s)" % (name, pin, function or "no function"))
        if base in ETHERNET_PORTS or base in ("rgmii_rxd", "rgmii_txd"):
            if bank != 1:
                fail("%s in bank %s, Ethernet is on bank 1" % (name, bank))
            if io_type != "LVCMOS25":
                fail("%s is %s, expected LVCMOS25" % (name, io_type))

    names = {name for name, _ in ports}
    for name in sorted(set(locate) - names):
        fail("LOCATE for %s, which is not a port" % name)
    for name, value in FREQUENCIES.items():
        if frequency.get(name) != value:
            fail("FREQUENCY of %s is %s, expected %s MHz" % (name, frequency.get(name), value))

    for message in errors:
        print("check_lpf: " + message)
    print("check_lpf: %d ports, %d errors" % (len(ports), len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
