#!/usr/bin/env python3
# ============================================================================
# hold_check.py : hold timing of routed nextpnr runs
# ============================================================================
"""Check hold on routed runs, each a folder holding nextpnr.log, report.json
(written with --detailed-timing-report) and routed.json.

nextpnr-ecp5 checks hold after routing and prints the violations only when
there are some. It prices every global clock net at zero, so its same-clock
hold slack never falls below the flip-flop clock-to-out less the hold time.
The second part of this check bounds the hold slack of every same-clock
endpoint again, with the insertion delays of the routed clock trees priced
from the chip database through tools/rgmii_check.py."""

import argparse
import json
import os
import re
import sys

import rgmii_check
from rgmii_check import CheckError

CLOCK_PINS = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "DP16KD": ("CLKA", "CLKB"),
    "IOLOGIC": ("CLK",),
    "SIOLOGIC": ("CLK",),
    "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
}

# Outputs that nextpnr does not time as register outputs
IOLOGIC_UNTIMED = {"IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"}

# Every input of these is taken to reach every output
COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW"}

# Clock, I/O and control cells that launch no synchronous data
NO_LAUNCH = {"TRELLIS_IO", "DCCA", "DCSC", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF", "EHXPLLL",
             "ECLKBRIDGECS", "DELAYF", "DELAYG", "GSR", "SGSR", "OSCG", "JTAGG", "USRMCLK", "DTR"}

HOLD_FAMILY = {
    "TRELLIS_FF": "SLOGICB",
    "TRELLIS_COMB": "SDPRAME",
    "DP16KD": "DP16KD:",
    "MULT18X18D": "MULT18X18D:",
    "IOLOGIC": "IOLOGIC:",
    "SIOLOGIC": "IOLOGIC:",
}

SHOWN_VIOLATIONS = 10
EVENT = re.compile(r"(posedge|negedge) (\S+)$")


# ---------------------------------------------------------------- nextpnr log

SEGMENT = re.compile(r"Info: +(clk-to-q|source|logic|setup|hold|routing|clk-to-clk|clk-skew) +(-?\d+\.\d+) "
                     r"+(-?\d+\.\d+) (Source|Net) ")
PATH_DETAIL = re.compile(r"Info: {26}(Sink \S.*|Defined in:)$|Info: {31}\S.*$")
VIOLATION_COUNT = re.compile(r"Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
VIOLATION = re.compile(r"(ERROR|Warning): Hold/min time violation for "
                       r"(clock '([^']+)'|path '[^']+' -> '([^']+)'):$")
FMAX = re.compile(r"(Info|Warning|ERROR): Max frequency for clock +'[^']+': \d+\.\d+ MHz "
                  r"\((PASS|FAIL) at \d+\.\d+ MHz\)$")
NO_FMAX = "Info: No Fmax available; no interior timing paths found in design."
FINISHED = "Info: Program finished normally."
KNOWN = [re.compile(pattern) for pattern in (
    r"$",
    r"Info: Router\d time \d+\.\d+s$",
    r"Info: Checksum: 0x[0-9a-f]+$",
    r"Info: Critical path report for (clock '[^']+' \((pos|neg)edge -> (pos|neg)edge\)"
    r"|cross-domain path '[^']+' -> '[^']+'):$",
    r"Info: +type curr +total name$",
    r"Info: -?\d+\.\d+ ns logic, -?\d+\.\d+ ns routing$",
    r"(Info|Warning|ERROR): Max frequency for +\S.* -> .*: \d+\.\d+ MHz \((PASS|FAIL) at \d+\.\d+ MHz\)$",
    r"Info: Clock to clock delay .* -> .*: -?\d+\.\d+ ns$",
    r"Info: Max delay .* -> .*: -?\d+\.\d+ ns$",
    r"Info: Clock '[^']+' has no interior paths$",
    r"Info: Slack histogram:$",
    r"Info:  legend: \* represents \d+ endpoint\(s\)$",
    r"Info: +\+ represents \[1,\d+\) endpoint\(s\)$",
    r"Info: \[ *-?\d+, +-?\d+\) \|\**[+ ]?$",
    r"\d+ warnings?, \d+ errors?$",
)]


def read_log(path):
    """Hold violations of the timing report that follows routing."""
    lines = open(path, errors="replace").read().splitlines()
    starts = [number for number, line in enumerate(lines) if line == "Info: Routing complete."]
    if not starts:
        raise CheckError("%s has no routing" % path)

    declared = None
    violations = []
    current = None
    reported = False
    finished = False
    for number in range(starts[-1] + 1, len(lines)):
        line = lines[number]
        where = "%s:%d" % (path, number + 1)
        if finished:
            raise CheckError("%s: text after the end of the run" % where)

        match = VIOLATION.match(line)
        if match:
            if declared is None:
                raise CheckError("%s: hold violation before its count" % where)
            current = {"capture": match.group(3) or match.group(4), "slack": None}
            violations.append(current)
            continue

        # The total after the hold row is the slack of the path
        match = SEGMENT.match(line)
        if match:
            if current is not None and match.group(1) == "hold":
                current["slack"] = float(match.group(3))
                current = None
            continue

        match = VIOLATION_COUNT.match(line)
        if match:
            if declared is not None:
                raise CheckError("%s: second hold violation count" % where)
            declared = int(match.group(1))
            continue

        if FMAX.match(line) or line == NO_FMAX:
            reported = True
            continue

        if line == FINISHED:
            finished = True
            continue
        if PATH_DETAIL.match(line) or any(pattern.match(line) for pattern in KNOWN):
            continue
        raise CheckError("%s: cannot read: %s" % (where, line))

    if not finished:
        raise CheckError("%s does not end normally" % path)
    if not reported:
        raise CheckError("%s has no timing report after routing" % path)
    if declared is not None and len(violations) != min(declared, SHOWN_VIOLATIONS):
        raise CheckError("%s counts %d hold violations and shows %d" % (path, declared, len(violations)))
    if any(violation["slack"] is None for violation in violations):
        raise CheckError("%s shows a hold violation without its hold row" % path)
    return declared or 0, violations


# ---------------------------------------------------------------- Trellis timing database

class Timing:
    def __init__(self, root, speed):
        self.cells = json.load(open(os.path.join(root, "timing", "speed_" + speed, "cells.json")))
        self.cache = {}

    def hold(self, cell_type, port):
        """Largest hold time of the port, or of its cell family when the port is not listed."""
        key = (cell_type, port)
        if key in self.cache:
            return self.cache[key]
        family = HOLD_FAMILY.get(cell_type)
        names = {port}
        if (cell_type, port) in (("TRELLIS_FF", "DI"), ("TRELLIS_FF", "M"), ("TRELLIS_COMB", "WD")):
            names = {port + "0", port + "1"}
        if cell_type == "MULT18X18D":
            names.add(port.rstrip("0123456789"))

        every, family_holds, port_holds = [], [], []
        for name, entries in self.cells.items():
            member = family is not None and (name == family or (family.endswith(":") and name.startswith(family)))
            for entry in entries:
                if entry["type"] != "SetupHold":
                    continue
                every.append(entry["hold"][2])
                if member:
                    family_holds.append(entry["hold"][2])

                    # Some pins are given with their edge
                    pin = entry["pin"][-1] if isinstance(entry["pin"], list) else entry["pin"]
                    if pin in names:
                        port_holds.append(entry["hold"][2])
        found = port_holds or family_holds or every
        if not found:
            raise CheckError("no hold times in the timing database")
        self.cache[key] = max(found)
        return self.cache[key]

    def lut(self):
        delays = [entry for entry in self.cells.get("SLOGICB", []) if entry["type"] == "IOPath"
                  and entry["from_pin"] in ("A0", "B0", "C0", "D0") and entry["to_pin"] == "F0"]
        if not delays:
            raise CheckError("no LUT delay in the timing database")
        return (min(min(entry["rising"][0], entry["falling"][0]) for entry in delays),
                max(max(entry["rising"][2], entry["falling"][2]) for entry in delays))


# ---------------------------------------------------------------- clock trees

def connected(cell, port):
    bits = cell["connections"].get(port, [])
    return len(bits) == 1 and isinstance(bits[0], int)


class Clocks:
    """Source net and insertion delay in ps of every register clock pin."""

    def __init__(self, design):
        self.design = design
        self.hops = {}
        self.chains = {}
        for name, cell in design.cells.items():
            for pin in CLOCK_PINS.get(cell["type"], ()):
                if connected(cell, pin):
                    chain = self.chain(name, pin)
                    if chain:
                        self.chains[(name, pin)] = chain

    def chain(self, cell, pin):
        """Nets from the source to the pin, through DCCAs and single-input LUTs,
        or nothing for a pin tied to a constant."""
        chain = []
        sink = (cell, pin)
        while len(chain) < 64:
            if sink not in self.hops:
                self.hops[sink] = rgmii_check.Hop(self.design, sink[0], sink[1])
            driver, port = self.hops[sink].driver
            kind = self.design.cells[driver]["type"]
            chain.append((sink, kind))
            if kind == "DCCA" and port == "CLKO":
                sink = (driver, "CLKI")
            elif kind == "TRELLIS_COMB" and port == "F":
                used = [name for name in "ABCD" if connected(self.design.cells[driver], name)]
                if not used:
                    return None
                if len(used) != 1:
                    raise CheckError("clock of %s %s passes %s, a LUT with %d inputs" % (cell, pin, driver, len(used)))
                sink = (driver, used[0])
            else:
                return chain
        raise CheckError("clock of %s %s does not reach a source" % (cell, pin))

    def request(self):
        hops = self.hops.values()
        return {"nets": {hop.net: hop.routing for hop in hops},
                "bel_pins": sorted({pin for hop in hops for pin in (hop.source, hop.sink)})}

    def price(self, answer, database, lut):
        """Root net, least and greatest insertion, and the insertion nextpnr adds itself."""
        prices = {sink: hop.price(answer, database) for sink, hop in self.hops.items()}
        self.pins = {}
        for pin, chain in self.chains.items():
            low = sum(prices[sink][0] for sink, kind in chain)
            high = sum(prices[sink][1] for sink, kind in chain)
            luts = sum(1 for sink, kind in chain if kind == "TRELLIS_COMB")
            low += luts * lut[0]
            high += luts * lut[1]

            # nextpnr adds the greatest delay of the last net, and nothing for a global net
            own = 0 if chain[0][1] == "DCCA" else prices[chain[0][0]][1]
            self.pins[pin] = (self.hops[chain[-1][0]].net, low, high, own)


# ---------------------------------------------------------------- launch bound

def launches(design, clocks):
    """Per net bit and clock source, the least launch insertion, the greatest
    insertion nextpnr counted and the clock pin when only one can launch."""
    values = {}
    combinational = []
    sinks = {}
    for name, cell in design.cells.items():
        kind = cell["type"]
        directions = cell["port_directions"]
        outputs = [port for port, direction in directions.items() if direction == "output" and connected(cell, port)]
        clocked = kind in CLOCK_PINS and kind != "TRELLIS_COMB"
        if kind == "MULT18X18D":
            clocked = any(key.startswith("REG_") and key.endswith("_CLK") and value != "NONE"
                          for key, value in cell["parameters"].items())

        if clocked:
            if kind in ("IOLOGIC", "SIOLOGIC"):
                outputs = [port for port in outputs if port not in IOLOGIC_UNTIMED]
            launch = {}
            for pin in CLOCK_PINS[kind]:
                if (name, pin) in clocks.pins:
                    root, low, _, own = clocks.pins[(name, pin)]
                    merge(launch, root, (low, own, (name, pin)))
            for port in outputs:
                bit = cell["connections"][port][0]
                for root, value in launch.items():
                    merge(values.setdefault(bit, {}), root, value)
        elif kind in COMBINATIONAL or kind == "MULT18X18D":
            inputs = [cell["connections"][port][0] for port, direction in directions.items()
                      if direction == "input" and connected(cell, port)]
            combinational.append((inputs, [cell["connections"][port][0] for port in outputs]))
            for bit in inputs:
                sinks.setdefault(bit, []).append(len(combinational) - 1)
        elif kind not in NO_LAUNCH:
            raise CheckError("cell %s of type %s is not supported" % (name, kind))

    # Worklist to a fixed point, so that loops end
    pending = list(range(len(combinational)))
    queued = set(pending)
    while pending:
        index = pending.pop()
        queued.discard(index)
        inputs, outputs = combinational[index]
        for bit in outputs:
            target = values.setdefault(bit, {})
            changed = False
            for source in inputs:
                for root, value in values.get(source, {}).items():
                    changed |= merge(target, root, value)
            if changed:
                for follower in sinks.get(bit, []):
                    if follower not in queued:
                        queued.add(follower)
                        pending.append(follower)
    return values


def merge(target, root, value):
    old = target.get(root)
    if old is None:
        target[root] = value
        return True
    new = (min(old[0], value[0]), max(old[1], value[1]), old[2] if old[2] == value[2] else None)
    target[root] = new
    return new != old


# ---------------------------------------------------------------- one run

def bound_run(folder, nextpnr, trellis_db):
    """Least hold slack per capture clock, and the clock trees it used."""
    design = rgmii_check.Design(os.path.join(folder, "routed.json"))
    report = json.load(open(os.path.join(folder, "report.json")))
    timings = report.get("detailed_net_timings")
    if not timings:
        raise CheckError("no detailed net timings in %s (run nextpnr with --detailed-timing-report)" % folder)

    root = rgmii_check.trellis_root(trellis_db)
    database = rgmii_check.Database(root, design.settings)
    timing = Timing(root, design.settings["arch.speed"])
    clocks = Clocks(design)
    answer = rgmii_check.run_query(nextpnr, design.settings, clocks.request())
    clocks.price(answer, database, timing.lut())
    values = launches(design, clocks)

    trees = {}
    for pin, (source, low, high, _) in clocks.pins.items():
        tree = trees.setdefault(clocks.hops[pin].net, [source, 0, low, high])
        tree[1] += 1
        tree[2] = min(tree[2], low)
        tree[3] = max(tree[3], high)

    # Earliest arrival that nextpnr found at each endpoint, in ps
    arrivals = {}
    for net in timings:
        for endpoint in net["endpoints"]:
            if EVENT.match(endpoint["event"]):
                key = (endpoint["cell"], endpoint["port"], endpoint["event"])
                arrival = round(1000 * endpoint["delay"][0])
                arrivals[key] = min(arrivals.get(key, arrival), arrival)

    rows = {}
    for (cell, port, event), arrival in arrivals.items():
        row = rows.setdefault(event, {"checked": 0, "worst": None, "where": "-"})
        capture_net = EVENT.match(event).group(2)
        cell_info = design.cells.get(cell)
        if cell_info is None or not connected(cell_info, port):
            raise CheckError("report endpoint %s %s is not in the routed design" % (cell, port))
        pins = [(cell, pin) for pin in CLOCK_PINS.get(cell_info["type"], ())
                if (cell, pin) in clocks.pins and clocks.hops[(cell, pin)].net == capture_net]
        if not pins:
            raise CheckError("%s %s has no clock pin on %s" % (cell, port, capture_net))

        launched = values.get(cell_info["connections"][port][0], {})
        hold = timing.hold(cell_info["type"], port)
        for pin in pins:
            source, _, high, _ = clocks.pins[pin]
            if source not in launched:
                continue

            # A register that launches into itself sees no clock skew
            earliest, counted, only = launched[source]
            if only == pin:
                slack = arrival - counted - hold
            else:
                slack = earliest + arrival - counted - high - hold
            row["checked"] += 1
            if row["worst"] is None or slack < row["worst"]:
                row["worst"] = slack
                row["where"] = "%s.%s" % (cell, port)
    return rows, trees


# ---------------------------------------------------------------- report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="folders with nextpnr.log, report.json and routed.json")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5")
    parser.add_argument("--trellis-db", help="Project Trellis database folder")
    args = parser.parse_args()

    failed = False
    every_tree = []
    print("| Run | Capture clock | nextpnr violations | nextpnr worst ns | Endpoints bounded | "
          "Bound ns | Worst endpoint | Result |")
    print("|---|---|---|---|---|---|---|---|")
    for folder in args.runs:
        run = "/".join(os.path.abspath(folder).split(os.sep)[-2:])
        errors = []
        declared, violations, rows = 0, [], {}
        for step in ("log", "bound"):
            try:
                if step == "log":
                    declared, violations = read_log(os.path.join(folder, "nextpnr.log"))
                else:
                    rows, trees = bound_run(folder, args.nextpnr, args.trellis_db)
                    every_tree += [(run, net) + tuple(tree) for net, tree in sorted(trees.items())]
                    if not any(row["checked"] for row in rows.values()):
                        errors.append("no same-clock endpoint")
            except CheckError as error:
                errors.append(str(error))
            except (OSError, ValueError, KeyError, TypeError, IndexError, AttributeError) as error:
                errors.append("cannot read the run: %s: %s" % (type(error).__name__, error))

        by_capture = {}
        for violation in violations:
            by_capture.setdefault(violation["capture"], []).append(violation["slack"])
            rows.setdefault(violation["capture"], {"checked": 0, "worst": None, "where": "-"})
        for event in sorted(rows):
            row = rows[event]
            shown = by_capture.get(event, [])
            met = not shown and (row["worst"] is None or row["worst"] >= 0)
            failed |= not met
            print("| %s | %s | %d | %s | %d | %s | %s | %s |" % (
                run, event, len(shown), "%.2f" % min(shown) if shown else "-", row["checked"],
                "%.3f" % (row["worst"] / 1000.0) if row["worst"] is not None else "-", row["where"],
                "met" if met else "FAIL"))
        if declared > len(violations):
            print("| %s | all clocks | %d, %d shown | - | - | - | - | FAIL |" % (run, declared, len(violations)))
        for error in errors:
            print("| %s | - | - | - | - | - | %s | FAIL |" % (run, error))
        failed |= declared > 0 or bool(errors)

    print()
    print("| Run | Clock net | Source net | Clock pins | Insertion ns |")
    print("|---|---|---|---|---|")
    for run, net, source, count, low, high in every_tree:
        print("| %s | %s | %s | %d | %.3f to %.3f |" % (run, net, source, count, low / 1000.0, high / 1000.0))

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
