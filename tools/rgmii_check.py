#!/usr/bin/env python3
# ============================================================================
# rgmii_check.py : RGMII pin timing of a routed design
# ============================================================================
"""Check the RGMII budget of the pins and clocks document on one routed
nextpnr run. nextpnr does not time pins, so every path is followed through
the routing of the routed JSON and priced with the pip delays of nextpnr's
chip database, which nextpnr-ecp5 looks up when it runs this file with --run.
Buffer and IOLOGIC figures come from the Project Trellis timing database that
the chip database is built from."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

RECEIVE = ["rgmii_rx_ctl", "rgmii_rxd[0]", "rgmii_rxd[1]", "rgmii_rxd[2]", "rgmii_rxd[3]"]
RECEIVE_CLOCK = "rgmii_rxc"
TRANSMIT = ["rgmii_tx_ctl", "rgmii_txd[0]", "rgmii_txd[1]", "rgmii_txd[2]", "rgmii_txd[3]"]
TRANSMIT_CLOCK = "rgmii_txc"

WINDOW_NS = 1.1
TRANSMIT_SKEW_NS = 0.4

# nextpnr gives a pip without a Trellis timing class this delay, and adds a
# fixed IOLOGIC clock-to-out to the arrivals of its report
DEFAULT_PIP_PS = 50

# The receive inputs pass the DELAYF of their IOLOGIC. Its tap is an assumed
# figure, the one the primitive models use; the timing database has none.
DELAY_TAP_PS = 25
NEXTPNR_IOLOGIC_CLOCK_TO_OUT_PS = 500
MATCH_PS = 1.5

DEVICES = {"lfe5u_25f": "25k", "lfe5u_45f": "45k", "lfe5u_85f": "85k"}
IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")
QUERY_VARIABLE = "RGMII_CHECK_QUERY"


class CheckError(Exception):
    pass


def span(values):
    if values[0] == values[1]:
        return "%.3f" % (values[0] / 1000.0)
    return "%.3f to %.3f" % (values[0] / 1000.0, values[1] / 1000.0)


def total(parts):
    return sum(part[0] for part in parts), sum(part[1] for part in parts)


def counted(counts, noun):
    return "%s %s%s" % (" or ".join(map(str, counts)), noun, "" if counts == [1] else "s")


# ---------------------------------------------------------------- chip database query, run inside nextpnr

def query(context):
    from nextpnrpy_ecp5 import STRENGTH_WEAK

    path = os.environ[QUERY_VARIABLE]
    request = json.load(open(path))
    answer = {"bel_pins": {}, "nets": {}}
    for bel, pin in request["bel_pins"]:
        answer["bel_pins"][bel + ":" + pin] = str(context.getBelPinWire(bel, pin))

    routes = {}
    base = {}
    for name, routing in request["nets"].items():
        fields = routing.split(";")
        routes[name] = [(fields[i], fields[i + 1]) for i in range(0, len(fields) - 2, 3)]
        for wire, pip in routes[name]:
            if pip:
                delay = context.getPipDelay(pip)
                base[pip] = (delay.minDelay(), delay.maxDelay())

    # Binding the routes gives every pip the fanout adder it had in the run
    for name, route in routes.items():
        net = context.createNet(name)
        for wire, pip in route:
            if pip:
                context.bindPip(pip, net, STRENGTH_WEAK)
            else:
                context.bindWire(wire, net, STRENGTH_WEAK)

    for name, route in routes.items():
        wires = {}
        for wire, pip in route:
            wires[wire] = None
            if pip:
                delay = context.getPipDelay(pip)
                wires[wire] = [pip, str(context.getPipSrcWire(pip)), delay.minDelay(), delay.maxDelay(),
                               base[pip][0], base[pip][1]]
        answer["nets"][name] = wires
    json.dump(answer, open(path + ".answer", "w"))


def run_query(nextpnr, settings, request):
    device = DEVICES.get(settings.get("arch.type"))
    if device is None:
        raise CheckError("unsupported device %r in the routed JSON" % settings.get("arch.type"))
    program = shutil.which(nextpnr)
    if program is None:
        raise CheckError("%s not found" % nextpnr)

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "query.json")
        json.dump(request, open(path, "w"))
        command = [program, "--" + device, "--package", settings["arch.package"],
                   "--speed", settings["arch.speed"], "--run", os.path.abspath(__file__)]
        result = subprocess.run(command, env=dict(os.environ, **{QUERY_VARIABLE: path}),
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.exists(path + ".answer"):
            raise CheckError("chip database query failed:\n" + (result.stdout + result.stderr)[-2000:])
        return json.load(open(path + ".answer"))


# ---------------------------------------------------------------- Trellis timing database

def trellis_root(given):
    if given:
        root = given
    else:
        program = shutil.which("ecppack")
        if program is None:
            raise CheckError("ecppack not found, give --trellis-db")
        root = os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(program))),
                            "share", "trellis", "database")
    if not os.path.isdir(os.path.join(root, "ECP5")):
        raise CheckError("no ECP5 Trellis database in %s" % root)
    return os.path.join(root, "ECP5")


class Database:
    def __init__(self, root, settings):
        timing = os.path.join(root, "timing", "speed_" + settings["arch.speed"])
        self.cells = json.load(open(os.path.join(timing, "cells.json")))
        self.layout = json.load(open(os.path.join(root, settings["arch.type"].upper().replace("_", "-"),
                                                  "globals.json")))

        # A characterized class at 50 ps could not be told from the default
        for name, figures in json.load(open(os.path.join(timing, "interconnect.json"))).items():
            if round(1.1 * figures["delay"][0]) == DEFAULT_PIP_PS == round(1.1 * figures["delay"][2]):
                raise CheckError("pip class %s has the default delay of %d ps" % (name, DEFAULT_PIP_PS))

    def entries(self, cell):
        if cell not in self.cells:
            raise CheckError("no %s in the timing database" % cell)
        return self.cells[cell]

    def path(self, cell, source, sink):
        for entry in self.entries(cell):
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                return (min(entry["rising"][0], entry["falling"][0]),
                        max(entry["rising"][2], entry["falling"][2]))
        raise CheckError("no %s to %s path of %s in the timing database" % (source, sink, cell))

    def setup_hold(self, cell, pin):
        found = [entry for entry in self.entries(cell) if entry["type"] == "SetupHold" and entry["pin"] == pin]
        if not found:
            raise CheckError("no set-up and hold of %s %s in the timing database" % (cell, pin))
        return max(entry["setup"][2] for entry in found), max(entry["hold"][2] for entry in found)

    def global_parent(self, wire):
        """The wire that nextpnr joins to a global network wire without a pip."""
        match = re.match(r"X(\d+)/Y(\d+)/(\w+)$", wire)
        if not match:
            return None
        x, y, name = int(match.group(1)), int(match.group(2)), match.group(3)
        quadrant = next((key for key, box in self.layout["quadrants"].items()
                         if box["x0"] <= x <= box["x1"] and box["y0"] <= y <= box["y1"]), None)

        branch = re.match(r"G_HPBX(\d\d)00$", name)
        if branch:
            for tap, columns in self.layout["taps"].items():
                if columns["lx0"] <= x <= columns["lx1"]:
                    return "X%s/Y%d/L_HPBX%s00" % (tap[1:], y, branch.group(1))
                if columns["rx0"] <= x <= columns["rx1"]:
                    return "X%s/Y%d/R_HPBX%s00" % (tap[1:], y, branch.group(1))
        spine = self.layout["spines"].get("%s%d" % (quadrant, x))
        if re.match(r"G_VPTX\d{4}$", name) and spine:
            return "X%d/Y%d/%s" % (spine["x"], spine["y"], name)
        row = re.match(r"G_HPRX(\d\d)00$", name)
        if row and quadrant:
            return "X0/Y0/G_%sPCLK%d" % (quadrant, int(row.group(1)))
        return None


# ---------------------------------------------------------------- routed netlist

class Design:
    def __init__(self, path):
        top = next((module for module in json.load(open(path))["modules"].values()
                    if module.get("attributes", {}).get("top")), None)
        if top is None:
            raise CheckError("no top module in %s" % path)
        self.settings = top.get("settings", {})
        for key in ("arch.type", "arch.package", "arch.speed"):
            if key not in self.settings:
                raise CheckError("no %s setting in %s" % (key, path))
        self.ports = top["ports"]
        self.cells = top["cells"]

        self.drivers = {}
        self.sinks = {}
        pads = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if direction == "output":
                        self.drivers[bit] = (name, port)
                    elif direction == "input":
                        self.sinks.setdefault(bit, []).append((name, port))
            if cell["type"] == "TRELLIS_IO" and len(cell["connections"].get("B", [])) == 1:
                pads[cell["connections"]["B"][0]] = name

        self.pads = {}
        self.port_of_pad = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if bit in pads:
                    label = name if len(port["bits"]) == 1 else "%s[%d]" % (name, index)
                    self.pads[label] = pads[bit]
                    self.port_of_pad[pads[bit]] = label

        self.routes = {}
        for name, net in top["netnames"].items():
            routing = net.get("attributes", {}).get("ROUTING", "")
            if routing.strip() and len(net["bits"]) == 1:
                self.routes[net["bits"][0]] = (name, routing)

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise CheckError("%s %s is not connected" % (cell, port))
        return bits[0]

    def bel(self, cell):
        bel = self.cells[cell].get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            raise CheckError("%s is not placed" % cell)
        return bel

    def pad(self, port):
        if port not in self.pads:
            raise CheckError("no pad for port %s" % port)
        return self.pads[port]

    def route(self, bit):
        if bit not in self.routes:
            raise CheckError("net of bit %d has no routing" % bit)
        return self.routes[bit]


def site(bel):
    match = re.match(r"(X\d+/Y\d+)/(PIO|S?IOLOGIC)([A-D])$", bel)
    return (match.group(1), match.group(3)) if match else None


# ---------------------------------------------------------------- paths

class Hop:
    """One routed net from a driver pin to a sink pin."""

    def __init__(self, design, sink_cell, sink_port, term=""):
        self.bit = design.bit(sink_cell, sink_port)
        if self.bit not in design.drivers:
            raise CheckError("%s %s has no driver" % (sink_cell, sink_port))
        self.driver = design.drivers[self.bit]
        self.net, self.routing = design.route(self.bit)
        self.source = (design.bel(self.driver[0]), self.driver[1])
        self.sink = (design.bel(sink_cell), sink_port)
        self.term = term
        self.known = None

    def price(self, answer, database):
        route = answer["nets"][self.net]
        source = answer["bel_pins"][":".join(self.source)]
        wire = answer["bel_pins"][":".join(self.sink)]
        if wire not in route:
            raise CheckError("%s does not reach %s %s" % (self.net, self.sink[0], self.sink[1]))

        known = [0, 0]
        unclassed = 0
        joins = 0
        for _ in range(10000):
            if wire == source:
                self.known, self.unclassed, self.joins = known, unclassed, joins
                return known[0] + unclassed * DEFAULT_PIP_PS, known[1] + unclassed * DEFAULT_PIP_PS
            entry = route.get(wire)
            if entry:
                pip, wire, low, high, base_low, base_high = entry
                if base_low == base_high == DEFAULT_PIP_PS:
                    unclassed += 1
                else:
                    known[0] += low
                    known[1] += high
            else:
                parent = database.global_parent(wire)
                if parent is None or parent not in route:
                    raise CheckError("%s is broken at %s" % (self.net, wire))
                joins += 1
                wire = parent
        raise CheckError("%s loops" % self.net)


def clock_hops(design, cell, kind):
    """Nets from the CLK of an IOLOGIC back through DCCAs to the first other driver."""
    hops = []
    sink, port, sink_name = cell, "CLK", kind + " CLK"
    while True:
        hop = Hop(design, sink, port)
        driver = design.cells[hop.driver[0]]["type"]
        if driver == "TRELLIS_IO":
            hop.term = "%s pad to %s" % (design.port_of_pad.get(hop.driver[0], hop.driver[0]), sink_name)
        else:
            hop.term = "%s to %s" % (driver, sink_name)
        hops.insert(0, hop)
        if driver != "DCCA":
            return hops
        sink, port, sink_name = hop.driver[0], "CLKI", "DCCA"


# ---------------------------------------------------------------- checks

def placement(design):
    """Check 1, each IOLOGIC found by its connection to the pad."""
    rows = []
    iologic = {}
    for port in RECEIVE + [TRANSMIT_CLOCK] + TRANSMIT:
        pad = design.pad(port)
        receive = port in RECEIVE
        kind = "IDDRX1F" if receive else "ODDRX1F"
        bits = design.cells[pad]["connections"].get("O" if receive else "IOLDO", [])
        bit = bits[0] if len(bits) == 1 else None
        if receive:
            found = [cell for cell, pin in design.sinks.get(bit, [])
                     if pin == "PADDI" and design.cells[cell]["type"] in IOLOGIC_TYPES]
        else:
            cell, pin = design.drivers.get(bit, (None, None))
            found = [cell] if pin == "IOLDO" and design.cells[cell]["type"] in IOLOGIC_TYPES else []
        if len(found) != 1:
            rows.append((1, port + " " + kind, "no IOLOGIC on pad " + pad, "own pad", False))
            continue

        cell = iologic[port] = found[0]
        inputs = ("RXDATA0", "RXDATA1") if receive else ("TXDATA0", "TXDATA1")
        mode = design.cells[cell]["parameters"].get("MODE") == "IDDRX1_ODDRX1" and \
            all(design.cells[cell]["connections"].get(pin) for pin in inputs)
        if not receive:
            mode &= design.cells[pad]["parameters"].get("DATAMUX_ODDR") == "IOLDO"
        placed = site(design.bel(cell)) is not None and site(design.bel(cell)) == site(design.bel(pad))
        rows.append((1, port + " " + kind, "%s, pad %s%s" % (design.bel(cell), design.bel(pad),
                                                            "" if mode else ", not in DDR X1 mode"),
                     "own pad", placed and mode))
    return rows, iologic


def integer(value):
    # yosys and nextpnr write integer parameters as 32-bit binary strings
    text = str(value).strip()
    return int(text, 2) if len(text) == 32 and set(text) <= {"0", "1"} else int(text)


def input_taps(design, cell):
    """Taps of the input delay in an IOLOGIC; an IOLOGIC without a DELAYF has
    no DELAY settings and no delay."""
    parameters = design.cells[cell]["parameters"]
    value = parameters.get("DELAY.DEL_VALUE")
    if value is None:
        if any(name.startswith("DELAY.") for name in parameters):
            raise CheckError("%s has DELAY settings without DEL_VALUE" % cell)
        return 0
    try:
        taps = integer(value)
    except ValueError:
        raise CheckError("%s has DELAY.DEL_VALUE %r" % (cell, value))
    if not 0 <= taps <= 127:
        raise CheckError("%s has DELAY.DEL_VALUE %d, outside 0 to 127" % (cell, taps))
    return taps


def arrival(endpoint):
    delay = endpoint["delay"]
    return 1000.0 * (max(delay) if isinstance(delay, list) else float(delay))


def delay_model(design, iologic, answer, database, compared):
    """The IDDRX1F outputs are the only pin nets that nextpnr times, so the
    routed delays priced here must give the arrivals of its report."""
    if not compared:
        raise CheckError("report has no timed IDDRX1F output")
    checked = set()
    worst = 0.0
    for entry, hop in compared:
        clock = re.match(r"(posedge|negedge) (\S+)$", entry.get("event") or "")
        iologic_clock = design.route(design.bit(entry["driver"], "CLK"))[0]
        if not clock or clock.group(2) != iologic_clock:
            raise CheckError("report times %s on %s, not on %s" % (entry["net"], entry.get("event"),
                                                                    iologic_clock))
        expected = hop.arrival - NEXTPNR_IOLOGIC_CLOCK_TO_OUT_PS
        worst = max(worst, abs(hop.price(answer, database)[1] - expected))
        checked.add(entry["driver"])
    for port in RECEIVE:
        if port in iologic and iologic[port] not in checked:
            raise CheckError("report has no timed output of the %s IDDRX1F" % port)
    if worst > MATCH_PS:
        raise CheckError("routed delays differ from the report by up to %.1f ps (another grade or "
                         "chip database?)" % worst)
    return ("IDDRX1F output nets against the report, %d endpoints" % len(compared),
            "%.3f deviation" % (worst / 1000.0), "report")


def figure_terms(hops):
    terms = []
    grouped = {}
    for clock, data in hops.values():
        for hop in clock + data:
            if hop.known is not None:
                grouped.setdefault(hop.term, []).append(hop)
    for term, group in grouped.items():
        if term.startswith("DCCA"):
            terms.append(("DCCA CLKI to CLKO, %s clock" % term.split()[2], "0.000", "assumed, nextpnr holds 0"))
        if any(hop.known[1] for hop in group):
            terms.append((term + ", pips with a timing class",
                          span((min(hop.known[0] for hop in group), max(hop.known[1] for hop in group))),
                          "routed"))
        counts = sorted({hop.unclassed for hop in group})
        if counts[-1]:
            terms.append(("%s, %s without a timing class" % (term, counted(counts, "pip")),
                          span((counts[0] * DEFAULT_PIP_PS, counts[-1] * DEFAULT_PIP_PS)),
                          "assumed, nextpnr default of %d ps a pip" % DEFAULT_PIP_PS))
        joins = sorted({hop.joins for hop in group})
        if joins[-1]:
            terms.append(("%s, %s" % (term, counted(joins, "global wire join")), "0.000",
                          "assumed, no pip in nextpnr"))
    return terms


def check(routed, report_path, nextpnr, trellis_db):
    design = Design(routed)
    report = json.load(open(report_path))
    timings = report.get("detailed_net_timings")
    if not timings:
        raise CheckError("no detailed net timings in %s (run nextpnr with --detailed-timing-report)"
                         % report_path)
    database = Database(trellis_root(trellis_db), design.settings)

    # 1: own IOLOGIC
    rows, iologic = placement(design)

    # paths
    hops = {}
    for port, cell in iologic.items():
        try:
            if port in RECEIVE:
                hops[port] = (clock_hops(design, cell, "IDDRX1F"),
                              [Hop(design, cell, "PADDI", "Data pad to IDDRX1F D")])
            else:
                hops[port] = (clock_hops(design, cell, "ODDRX1F"),
                              [Hop(design, design.pad(port), "IOLDO", "ODDRX1F to pad")])
        except CheckError as error:
            print("rgmii_check: %s %s" % (port, error), file=sys.stderr)

    compared = []
    drivers = {iologic[port] for port in RECEIVE if port in iologic}
    for entry in timings:
        if entry.get("driver") in drivers and entry.get("port") in ("RXDATA0", "RXDATA1"):
            for endpoint in entry.get("endpoints", []):
                hop = Hop(design, endpoint["cell"], endpoint["port"])
                hop.arrival = arrival(endpoint)
                compared.append((entry, hop))

    # chip database query
    every = [hop for clock, data in hops.values() for hop in clock + data] + [hop for _, hop in compared]
    request = {"nets": {hop.net: hop.routing for hop in every},
               "bel_pins": sorted({pin for hop in every for pin in (hop.source, hop.sink)})}
    answer = run_query(nextpnr, design.settings, request)
    try:
        terms = [delay_model(design, iologic, answer, database, compared)]
        modelled = True
    except CheckError as error:
        print("rgmii_check: %s" % error, file=sys.stderr)
        terms = [("IDDRX1F output nets against the report", "-", "report, FAIL")]
        modelled = False

    # IOLOGIC and buffer figures
    setup, hold = database.setup_hold("IOLOGIC:MODE=IDDRX1F", "DI")
    clock_to_out = database.path("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")

    def buffer(pad, source, sink):
        io_type = design.cells[pad]["attributes"].get("IO_TYPE")
        if io_type is None:
            raise CheckError("%s has no IO_TYPE" % pad)
        return database.path("PIO:IOTYPE=" + io_type, source, sink)

    # 2: receive window
    low_bound = setup / 1000.0 - WINDOW_NS
    high_bound = WINDOW_NS - hold / 1000.0
    bound = "%.3f to %.3f" % (low_bound, high_bound)
    clock_pad = design.pad(RECEIVE_CLOCK)
    inputs = []
    delays = []
    for port in RECEIVE:
        try:
            if port not in hops:
                raise CheckError("has no paths")
            clock, data = hops[port]
            if clock[0].driver != (clock_pad, "O"):
                raise CheckError("is not clocked from the %s pad" % RECEIVE_CLOCK)
            clock_parts = [buffer(clock_pad, "PAD", "PADDI")] + [hop.price(answer, database) for hop in clock]
            data_parts = [buffer(design.pad(port), "PAD", "PADDI")] + [hop.price(answer, database) for hop in data]
            taps = input_taps(design, iologic[port])
            delays.append(taps)
            data_parts.append((taps * DELAY_TAP_PS, taps * DELAY_TAP_PS))
        except CheckError as error:
            print("rgmii_check: %s %s" % (port, error), file=sys.stderr)
            rows.append((2, port, "-", bound, False))
            continue
        inputs += [clock_parts[0], data_parts[0]]
        d_clock = total(clock_parts)
        d_data = total(data_parts)
        difference = (d_clock[0] - d_data[1], d_clock[1] - d_data[0])
        met = difference[0] / 1000.0 >= low_bound and difference[1] / 1000.0 <= high_bound
        rows.append((2, port, "D_clock %s, D_data %s, difference %s" % (span(d_clock), span(d_data),
                                                                        span(difference)), bound, met))

    # 3: transmit skew. Clock-to-pad runs from the clock ball where a pad
    # drives the clock, and the difference leaves out the shared clock input
    # so that its spread does not count twice.
    bound = "%.3f to %.3f" % (-TRANSMIT_SKEW_NS, TRANSMIT_SKEW_NS)
    clock_to_pad = {}
    for port in [TRANSMIT_CLOCK] + TRANSMIT:
        try:
            if port not in hops:
                raise CheckError("has no paths")
            clock, data = hops[port]
            pad = design.pad(port)
            shared = [hop.price(answer, database) for hop in clock[:-1]]
            if design.cells[clock[0].driver[0]]["type"] == "TRELLIS_IO":
                shared.append(buffer(clock[0].driver[0], "PAD", "PADDI"))
            own = [hop.price(answer, database) for hop in clock[-1:] + data]
            own += [clock_to_out, buffer(pad, "PADDO", "PAD")]
            attributes = design.cells[pad]["attributes"]
            clock_to_pad[port] = (total(shared + own), total(own), clock[0].driver, clock[-1].driver,
                                  attributes.get("IO_TYPE"), attributes.get("SLEWRATE"))
        except CheckError as error:
            print("rgmii_check: %s %s" % (port, error), file=sys.stderr)
    reference = clock_to_pad.get(TRANSMIT_CLOCK)
    for port in TRANSMIT:
        pin = clock_to_pad.get(port)
        if pin is None or reference is None or pin[2:] != reference[2:]:
            if pin and reference:
                print("rgmii_check: %s has clock source, DCCA, I/O type and slew %s, %s has %s" % (
                    port, pin[2:], TRANSMIT_CLOCK, reference[2:]), file=sys.stderr)
            rows.append((3, port, "-", bound, False))
            continue
        skew = (pin[1][0] - reference[1][1], pin[1][1] - reference[1][0])
        met = max(abs(skew[0]), abs(skew[1])) / 1000.0 <= TRANSMIT_SKEW_NS
        rows.append((3, port, "clock-to-pad %s, %s %s, difference %s" % (
            span(pin[0]), TRANSMIT_CLOCK, span(reference[0]), span(skew)), bound, met))

    # figures and their sources
    terms += figure_terms(hops)
    if inputs:
        terms.append(("Input buffer PAD to PADDI", span((min(part[0] for part in inputs),
                                                         max(part[1] for part in inputs))), "timing database"))
    if delays:
        terms.append(("DELAYF on the data input, %s" % counted(sorted(set(delays)), "tap"),
                      span((min(delays) * DELAY_TAP_PS, max(delays) * DELAY_TAP_PS)),
                      "assumed, %d ps a tap" % DELAY_TAP_PS))
    terms.append(("IDDRX1F set-up and hold of D, rising CLK",
                  "%.3f and %.3f" % (setup / 1000.0, hold / 1000.0), "timing database"))
    terms.append(("IDDRX1F set-up and hold of D, falling CLK",
                  "%.3f and %.3f" % (setup / 1000.0, hold / 1000.0), "assumed equal to rising CLK"))
    terms.append(("ODDRX1F CLK to IOLDO", span(clock_to_out), "timing database"))
    if reference:
        terms.append(("Output buffer PADDO to PAD, %s slew %s" % reference[4:],
                      span(buffer(design.pad(TRANSMIT_CLOCK), "PADDO", "PAD")),
                      "timing database, slew not modelled"))

    ok = modelled and len(rows) == 2 * len(RECEIVE) + 2 * len(TRANSMIT) + 1 and all(row[4] for row in rows)
    return rows, terms, ok


def run_tool(tool, check_run):
    """Command line of a pin check: one routed run in, two tables out, exit
    status 1 on a failed check or an unreadable run."""
    parser = argparse.ArgumentParser(prog=tool)
    parser.add_argument("routed", help="routed JSON of one run")
    parser.add_argument("report", help="nextpnr --report JSON of the same run")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5")
    parser.add_argument("--trellis-db", help="Project Trellis database folder")
    args = parser.parse_args()

    try:
        rows, terms, ok = check_run(args.routed, args.report, args.nextpnr, args.trellis_db)
    except CheckError as error:
        sys.exit("%s: %s" % (tool, error))
    except (OSError, ValueError, KeyError, TypeError, IndexError, AttributeError) as error:
        sys.exit("%s: cannot read the run: %s: %s" % (tool, type(error).__name__, error))

    run = "/".join(os.path.abspath(args.routed).split(os.sep)[-3:-1])
    print("| Run | Check | Item | Figures ns | Bound ns | Result |")
    print("|---|---|---|---|---|---|")
    for number, item, figures, bound, met in sorted(rows, key=lambda row: row[0]):
        print("| %s | %d | %s | %s | %s | %s |" % (run, number, item, figures, bound, "met" if met else "FAIL"))
    print()
    print("| Run | Term | Value ns | Source |")
    print("|---|---|---|---|")
    for term in terms:
        print("| %s | %s | %s | %s |" % ((run,) + term))
    if not ok:
        sys.exit(1)


if "ctx" in globals():
    query(globals()["ctx"])
elif __name__ == "__main__":
    run_tool("rgmii_check", check)
