#!/usr/bin/env python3
# ============================================================================
# io_check.py : lane and marker pin timing of a routed design
# ============================================================================
"""Check the lane and marker budget of the pins and clocks document on one
routed nextpnr run. The paths are followed and priced as in rgmii_check.py,
whose chip database query and path classes are used here."""

import json
import math
import os
import re
import sys

from rgmii_check import (DELAY_TAP_PS, integer, run_tool, CheckError, Database, Design, Hop, arrival, counted,
                         delay_model, figure_terms, input_taps, run_query, site, span, total, trellis_root)

INPUT_LANES = ["rx_lane[%d]" % lane for lane in range(24)]
OUTPUT_LANES = ["tx_lane[%d]" % lane for lane in range(8)]
MARKER = "event_marker"
MACHINE_CLOCK = "machine_clk"
MARKER_MODE = "IREG_OREG"
MARKER_TIMING_CELL = "IOLOGIC:MODE=IREG"

# PLL_L drives the left banks, PLL_R the right banks
EDGE_PLL = {2: "EHXPLL_LR", 3: "EHXPLL_LR", 6: "EHXPLL_LL", 7: "EHXPLL_LL"}

# ---------------------------------------------------------------- budget figures

BIT_PS = 25000.0 / 12
SCAN_SETTINGS = 16
SCAN_STEP_TAPS = 8
SCAN_SPAN_PS = (SCAN_SETTINGS - 1) * SCAN_STEP_TAPS * DELAY_TAP_PS

# The receiver window keeps two bits beyond the upstream skew, the word
# clock start-up and the marker crossing. They take the scan span and the
# spread of clock against data among the lanes of one bank.
SPARE_BITS = 2
INPUT_SPREAD_PS = SPARE_BITS * BIT_PS - SCAN_SPAN_PS

# assumed, the specification gives the next layer's receiver no figure
OUTPUT_SHARE_BITS = 1
OUTPUT_SPREAD_PS = OUTPUT_SHARE_BITS * BIT_PS

# assumed upstream and board figures of the marker
MACHINE_PERIOD_PS = 25000
MARKER_CHANGE_PS = (1000, 4000)
MARKER_SKEW_PS = 500
MARKER_WINDOW_PS = (MARKER_CHANGE_PS[1] + MARKER_SKEW_PS,
                    MACHINE_PERIOD_PS + MARKER_CHANGE_PS[0] - MARKER_SKEW_PS)

# assumed, the timing database has no PLL
PLL_PHASE_ERROR_PS = 250


def spread(values):
    return max(value[1] for value in values) - min(value[0] for value in values)


class EdgeDatabase(Database):
    def __init__(self, root, settings):
        super().__init__(root, settings)
        device = settings["arch.type"].upper().replace("_", "-")
        metadata = json.load(open(os.path.join(root, device, "iodb.json")))["pio_metadata"]
        self.banks = {(pio["col"], pio["row"]): pio["bank"] for pio in metadata}
        self.functions = {(pio["col"], pio["row"], pio["pio"]): pio.get("function", "") for pio in metadata}

    def bank(self, bel):
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match or (int(match.group(1)), int(match.group(2))) not in self.banks:
            raise CheckError("no bank for %s in the Trellis I/O database" % bel)
        return self.banks[(int(match.group(1)), int(match.group(2)))]

    def dedicated_pll(self, bel):
        """PLL site whose reference input is this pad's dedicated path."""
        match = re.match(r"X(\d+)/Y(\d+)/PIO([A-D])$", bel)
        function = self.functions.get((int(match.group(1)), int(match.group(2)), match.group(3))) if match else None
        corner = re.match(r"([UL][LR])C_GPLL\dT_IN$", function or "")
        if not corner:
            raise CheckError("pad %s is not a dedicated PLL input (%s)" % (bel, function or "no function"))
        return "EHXPLL_" + corner.group(1)

    def global_parent(self, wire):
        """nextpnr's edge clock router stops at BNK_ECLK<n> of an I/O tile,
        which the bank's edge clock reaches without a pip."""
        match = re.match(r"X(\d+)/Y(\d+)/BNK_ECLK(\d)$", wire)
        if not match:
            return super().global_parent(wire)
        bank = self.banks.get((int(match.group(1)), int(match.group(2))))
        return None if bank is None else "X0/Y0/G_BANK%dECLK%s" % (bank, match.group(3))


# ---------------------------------------------------------------- netlist walk

def driver(design, cell, port, kind, pin):
    bit = design.bit(cell, port)
    if bit not in design.drivers:
        raise CheckError("%s %s has no driver" % (cell, port))
    source, source_pin = design.drivers[bit]
    if design.cells[source]["type"] != kind or source_pin != pin:
        raise CheckError("%s %s is driven by %s %s, not by a %s %s" % (
            cell, port, design.cells[source]["type"], source_pin, kind, pin))
    return source


def fabric_driven(design, cell, port):
    bits = design.cells[cell]["connections"].get(port, [])
    if len(bits) != 1 or bits[0] not in design.drivers:
        return False
    return not design.drivers[bits[0]][0].startswith("$PACKER_")


def input_iologic(design, port):
    pad = design.pad(port)
    bits = design.cells[pad]["connections"].get("O", [])
    found = [cell for cell, pin in design.sinks.get(bits[0] if len(bits) == 1 else None, [])
             if pin == "PADDI" and design.cells[cell]["type"] == "IOLOGIC"]
    if len(found) != 1:
        raise CheckError("no IOLOGIC on pad %s" % pad)
    cell = found[0]
    parameters = design.cells[cell]["parameters"]
    faults = []
    if parameters.get("MODE") != "IDDRXN" or parameters.get("IDDRXN.MODE") != "IDDRX2":
        faults.append("not in IDDRX2 mode")
    if not all(design.cells[cell]["connections"].get("RXDATA%d" % index) for index in range(4)):
        faults.append("an RXDATA output unused")
    if "DELAY.DEL_VALUE" not in parameters:
        faults.append("no DELAYF")
    faults += ["%s not driven from the fabric" % pin for pin in ("MOVE", "LOADN", "DIRECTION")
               if not fabric_driven(design, cell, pin)]
    return pad, cell, faults


def output_iologic(design, port):
    pad = design.pad(port)
    bits = design.cells[pad]["connections"].get("IOLDO", [])
    cell, pin = design.drivers.get(bits[0] if len(bits) == 1 else None, (None, None))
    if pin != "IOLDO" or design.cells[cell]["type"] != "IOLOGIC":
        raise CheckError("no IOLOGIC drives pad %s" % pad)
    parameters = design.cells[cell]["parameters"]
    faults = []
    if parameters.get("MODE") != "ODDRXN" or parameters.get("ODDRXN.MODE") != "ODDRX2":
        faults.append("not in ODDRX2 mode")
    if not all(design.cells[cell]["connections"].get("TXDATA%d" % index) for index in range(4)):
        faults.append("a TXDATA input unconnected")
    if design.cells[pad]["parameters"].get("DATAMUX_ODDR") != "IOLDO":
        faults.append("pad not on IOLDO")
    return pad, cell, faults


def edge_clock(design, database, cell, pad):
    """Gate, buffer and PLL of the ECLK of one IOLOGIC, and the word clock
    divider of its SCLK, all of the pad's own bank."""
    bank = database.bank(design.bel(pad))
    buffer = driver(design, cell, "ECLK", "TRELLIS_ECLKBUF", "ECLKO")
    gate = driver(design, buffer, "ECLKI", "ECLKSYNCB", "ECLKO")
    pll = driver(design, gate, "ECLKI", "EHXPLLL", "CLKOP")
    if not design.bel(gate).endswith("_BK%d" % bank):
        raise CheckError("edge clock gate %s is not in bank %d" % (design.bel(gate), bank))
    if not design.bel(pll).endswith(EDGE_PLL.get(bank, "none")):
        raise CheckError("edge clock from %s, not from the PLL of bank %d" % (design.bel(pll), bank))

    global_buffer = driver(design, cell, "CLK", "DCCA", "CLKO")
    divider = driver(design, global_buffer, "CLKI", "CLKDIVF", "CDIVX")
    divider_input = design.drivers.get(design.bit(divider, "CLKI"), (None, None))[0]
    if divider_input is not None and design.cells[divider_input]["type"] == "TRELLIS_ECLKBUF":
        divider_input = driver(design, divider_input, "ECLKI", "ECLKSYNCB", "ECLKO")
    else:
        divider_input = driver(design, divider, "CLKI", "ECLKSYNCB", "ECLKO")
    if not design.bel(divider_input).endswith("_BK%d" % bank) or \
            driver(design, divider_input, "ECLKI", "EHXPLLL", "CLKOP") != pll:
        raise CheckError("word clock %s is not divided from the edge clock of bank %d" % (
            design.bel(divider), bank))
    return bank, gate, buffer, pll, divider


def pll_phase(design, pll, output):
    """Phase of a PLL output against CLKOP, which the feedback aligns with CLKI."""
    parameters = design.cells[pll]["parameters"]
    if parameters.get("FEEDBK_PATH") != "CLKOP":
        raise CheckError("%s does not feed back from CLKOP" % pll)
    if "FREQUENCY_PIN_CLKI" not in design.cells[pll]["attributes"]:
        raise CheckError("%s has no FREQUENCY_PIN_CLKI" % pll)
    reference = float(design.cells[pll]["attributes"]["FREQUENCY_PIN_CLKI"])
    vco = reference / integer(parameters["CLKI_DIV"]) * integer(parameters["CLKFB_DIV"]) * \
        integer(parameters["CLKOP_DIV"])

    def phase(name):
        steps = integer(parameters[name + "_CPHASE"]) - (integer(parameters[name + "_DIV"]) - 1) + \
            integer(parameters.get(name + "_FPHASE", "0")) / 8.0
        return steps * 1e6 / vco

    frequency = vco / integer(parameters[output + "_DIV"])
    return phase(output) - phase("CLKOP"), frequency, reference


def marker_register(design):
    """The register that takes the marker pad, with its placement faults."""
    pad = design.pad(MARKER)
    bits = design.cells[pad]["connections"].get("O", [])
    sinks = design.sinks.get(bits[0] if len(bits) == 1 else None, [])
    if len(sinks) != 1:
        raise CheckError("pad %s drives %d cell inputs, not one" % (pad, len(sinks)))
    cell, pin = sinks[0]
    kind = design.cells[cell]["type"]
    if kind == "TRELLIS_FF":
        return pad, cell, ["a slice flip-flop, not the IOLOGIC of its pad"]
    if kind != "IOLOGIC" or pin != "PADDI":
        raise CheckError("pad %s drives %s %s, not an IOLOGIC PADDI" % (pad, kind, pin))

    parameters = design.cells[cell]["parameters"]
    connections = design.cells[cell]["connections"]
    faults = []
    if parameters.get("MODE") != MARKER_MODE or parameters.get("FF.INREGMODE") != "FF":
        faults.append("not in %s mode with a flip-flop" % MARKER_MODE)
    if parameters.get("CLKIMUX") != "CLK":
        faults.append("CLK inverted")
    if not connections.get("INFF"):
        faults.append("INFF unused")
    if design.drivers.get(design.bit(cell, "DI")) != (cell, "INDD"):
        faults.append("DI not from its own DELAYF")
    if "DELAY.DEL_VALUE" not in parameters:
        faults.append("no DELAYF")
    faults += ["DELAYF %s driven from the fabric" % pin for pin in ("MOVE", "LOADN", "DIRECTION")
               if fabric_driven(design, cell, pin)]
    if site(design.bel(cell)) is None or site(design.bel(cell)) != site(design.bel(pad)):
        faults.append("not on the site of its pad")
    return pad, cell, faults


def marker_clock(design, database, cell):
    """Global buffer and PLL of the marker register's clock, with the faults
    of the PLL's place."""
    global_buffer = driver(design, cell, "CLK", "DCCA", "CLKO")
    pll = driver(design, global_buffer, "CLKI", "EHXPLLL", "CLKOS")
    if driver(design, pll, "CLKFB", "EHXPLLL", "CLKOP") != pll:
        raise CheckError("%s feeds back from another PLL" % design.bel(pll))
    clock_pad = design.pad(MACHINE_CLOCK)
    if design.drivers.get(design.bit(pll, "CLKI")) != (clock_pad, "O"):
        raise CheckError("%s CLKI is not the %s pad" % (design.bel(pll), MACHINE_CLOCK))
    if design.cells[pll]["parameters"].get("CLKOS_ENABLE") != "ENABLED":
        raise CheckError("%s CLKOS is not enabled" % design.bel(pll))
    phase, frequency, reference = pll_phase(design, pll, "CLKOS")
    if abs(frequency - reference) > 1e-6:
        raise CheckError("event clock %.3f MHz differs from the machine clock" % frequency)
    expected = database.dedicated_pll(design.bel(clock_pad))
    faults = []
    if not design.bel(pll).endswith("/" + expected):
        faults.append("not %s on the dedicated input of %s" % (expected, MACHINE_CLOCK))
    return global_buffer, pll, phase, faults


def io_type(design, pad):
    kind = design.cells[pad]["attributes"].get("IO_TYPE")
    if kind is None:
        raise CheckError("%s has no IO_TYPE" % pad)
    return "PIO:IOTYPE=" + kind


# ---------------------------------------------------------------- checks

def check(routed, report_path, nextpnr, trellis_db):
    design = Design(routed)
    report = json.load(open(report_path))
    timings = report.get("detailed_net_timings")
    if not timings:
        raise CheckError("no detailed net timings in %s (run nextpnr with --detailed-timing-report)"
                         % report_path)
    database = EdgeDatabase(trellis_root(trellis_db), design.settings)

    # 1 and 2: own IOLOGIC, own edge and word clocks
    rows = []
    lanes = {}
    for port in INPUT_LANES + OUTPUT_LANES:
        receive = port in INPUT_LANES
        kind = "IDDRX2F" if receive else "ODDRX2F"
        item = port + (" IDDRX2F and DELAYF" if receive else " ODDRX2F")
        try:
            pad, cell, faults = (input_iologic if receive else output_iologic)(design, port)
        except CheckError as error:
            rows.append((1, item, str(error), "own pad", False))
            rows.append((2, port + " clocks", "-", "own bank", False))
            continue
        placed = site(design.bel(cell)) is not None and site(design.bel(cell)) == site(design.bel(pad))
        rows.append((1, item, "%s, pad %s%s" % (design.bel(cell), design.bel(pad),
                                                "".join(", " + fault for fault in faults)),
                     "own pad", placed and not faults))
        try:
            bank, gate, buffer, pll, divider = edge_clock(design, database, cell, pad)
            clock = [Hop(design, buffer, "ECLKI", "edge clock gate to buffer"),
                     Hop(design, cell, "ECLK", "edge clock buffer to %s ECLK" % kind)]
            if receive:
                data = [Hop(design, cell, "PADDI", "data pad to DELAYF"),
                        Hop(design, cell, "DI", "DELAYF to IDDRX2F D")]
            else:
                data = [Hop(design, pad, "IOLDO", "ODDRX2F to pad")]
        except CheckError as error:
            rows.append((2, port + " clocks", str(error), "own bank", False))
            continue
        lanes[port] = {"pad": pad, "cell": cell, "bank": bank, "gate": gate, "pll": pll,
                       "divider": divider, "clock": clock, "data": data, "row": len(rows)}
        rows.append(None)

    # 1 and 2: marker register and event clock
    marker = None
    item = MARKER + " %s and DELAYF" % MARKER_MODE
    try:
        marker_pad, register, faults = marker_register(design)
        rows.append((1, item, "%s, pad %s%s" % (design.bel(register), design.bel(marker_pad),
                                                "".join(", " + fault for fault in faults)),
                     "own pad", not faults))
    except CheckError as error:
        rows.append((1, item, str(error), "own pad", False))
        register = None
    clock_bound = "PLL on the %s dedicated input" % MACHINE_CLOCK
    rows.append((2, MARKER + " clock", "-", clock_bound, False))
    if register is not None:
        try:
            global_buffer, pll, phase, clock_faults = marker_clock(design, database, register)
            marker = {"pad": marker_pad, "cell": register, "pll": pll, "phase": phase,
                      "buffer": global_buffer, "row": len(rows) - 1, "faults": clock_faults,
                      "clock": [Hop(design, pll, "CLKI", "%s pad to PLL CLKI" % MACHINE_CLOCK),
                                Hop(design, global_buffer, "CLKI", "PLL CLKOS to DCCA"),
                                Hop(design, register, "CLK", "DCCA to %s register CLK" % MARKER)],
                      "feedback": Hop(design, pll, "CLKFB", "PLL feedback, CLKOP to CLKFB"),
                      "data": []}
            if not faults:
                marker["data"] = [Hop(design, register, "PADDI", "%s pad to DELAYF" % MARKER),
                                  Hop(design, register, "DI", "DELAYF to %s IREG D" % MARKER)]
            rows[-1] = (2, MARKER + " clock", "%s CLKOS, %s%s, route to CLKI not priced" % (
                design.bel(pll).split("/")[-1], design.bel(global_buffer).split("/")[-1],
                "".join(", " + fault for fault in clock_faults)), clock_bound, False)
        except CheckError as error:
            rows[-1] = (2, MARKER + " clock", str(error), clock_bound, False)

    # report entries priced for the comparison
    compared = []
    receivers = {lanes[port]["cell"] for port in INPUT_LANES if port in lanes}
    if marker and marker["data"]:
        receivers.add(marker["cell"])
    for entry in timings:
        if entry.get("driver") in receivers and entry.get("port") in ("RXDATA0", "RXDATA1", "RXDATA2",
                                                                     "RXDATA3", "INDD"):
            for endpoint in entry.get("endpoints", []):
                hop = Hop(design, endpoint["cell"], endpoint["port"])
                hop.arrival = arrival(endpoint)
                compared.append((entry, hop))

    # chip database query
    every = [hop for lane in lanes.values() for hop in lane["clock"] + lane["data"]]
    if marker:
        every += marker["clock"] + [marker["feedback"]] + marker["data"]
    every += [hop for _, hop in compared]
    request = {"nets": {hop.net: hop.routing for hop in every},
               "bel_pins": sorted({pin for hop in every for pin in (hop.source, hop.sink)})}
    answer = run_query(nextpnr, design.settings, request)

    # The edge clock routes hold no wire of their source, so the buffer's
    # output wire is entered as the target of the BNK_ECLK join.
    for lane in lanes.values():
        hop = lane["clock"][1]
        answer["nets"][hop.net].setdefault(answer["bel_pins"][":".join(hop.source)], None)

    # routed delays against the report
    terms = []
    modelled = True
    try:
        timed = {entry["driver"] for entry, _ in compared}
        missing = [port for port in INPUT_LANES if port in lanes and lanes[port]["cell"] not in timed]
        if missing:
            raise CheckError("report has no timed IDDRX2F output of %s" % ", ".join(missing))
        if marker and marker["data"] and marker["cell"] not in timed:
            raise CheckError("report has no timed DELAYF output of %s" % MARKER)
        _, deviation, source = delay_model(design, {}, answer, database, compared)
        terms.append(("IDDRX2F output and DELAYF nets against the report, %d endpoints" % len(compared),
                      deviation, source))
    except CheckError as error:
        print("io_check: %s" % error, file=sys.stderr)
        terms.append(("Routed nets against the report", "-", "report, FAIL"))
        modelled = False

    # database figures
    buffer_in = database.path("PIO:IOTYPE=LVDS", "PAD", "PADDI")
    buffer_out = database.path("PIO:IOTYPE=LVDS", "PADDO", "PAD")
    setup, hold = database.setup_hold("IOLOGIC:MODE=IDDRX2F", "DI")
    clock_to_out = database.path("IOLOGIC:MODE=ODDRX2F", "ECLK", "IOLDO")

    def lane_paths(port):
        lane = lanes[port]
        clock = [hop.price(answer, database) for hop in lane["clock"]]
        data = [hop.price(answer, database) for hop in lane["data"]]
        if any(hop.known[1] for hop in lane["clock"]):
            raise CheckError("edge clock leaves the edge clock wires")
        rows[lane["row"]] = (2, port + " clocks", "bank %d, %s, %s, gate to ECLK %s" % (
            lane["bank"], design.bel(lane["gate"]).split("/")[-1], design.bel(lane["divider"]).split("/")[-1],
            span(total(clock))), "own bank, edge clock wires", True)
        return clock, data

    # 2 and 3: input lanes, clock against data per bank
    differences = {}
    for port in INPUT_LANES:
        if port not in lanes:
            continue
        lane = lanes[port]
        try:
            clock, data = lane_paths(port)
            taps = input_taps(design, lane["cell"])
            d_clock = total(clock)
            d_data = total([buffer_in] + data + [(taps * DELAY_TAP_PS, taps * DELAY_TAP_PS)])
        except CheckError as error:
            rows[lane["row"]] = (2, port + " clocks", str(error), "own bank", False)
            continue
        lane["taps"] = taps
        lane["difference"] = (d_clock[0] - d_data[1], d_clock[1] - d_data[0])
        lane["figures"] = (d_clock, d_data)
        differences.setdefault(lane["bank"], []).append(lane["difference"])

    bound = "bank spread at most %.3f" % (INPUT_SPREAD_PS / 1000.0)
    for port in INPUT_LANES:
        lane = lanes.get(port)
        if lane is None or "difference" not in lane:
            rows.append((3, port, "-", bound, False))
            continue
        bank_spread = spread(differences[lane["bank"]])
        rows.append((3, port, "D_clock %s, D_data %s, difference %s, bank %d spread %.3f" % (
            span(lane["figures"][0]), span(lane["figures"][1]), span(lane["difference"]), lane["bank"],
            bank_spread / 1000.0), bound, bank_spread <= INPUT_SPREAD_PS))

    # 2 and 4: output lanes, gate to ball
    to_ball = {}
    for port in OUTPUT_LANES:
        if port not in lanes:
            continue
        lane = lanes[port]
        try:
            clock, data = lane_paths(port)
        except CheckError as error:
            rows[lane["row"]] = (2, port + " clocks", str(error), "own bank", False)
            continue
        to_ball[port] = total(clock + [clock_to_out] + data + [buffer_out])

    bound = "spread at most %.3f" % (OUTPUT_SPREAD_PS / 1000.0)
    output_spread = spread(list(to_ball.values())) if to_ball else None
    for port in OUTPUT_LANES:
        if port not in to_ball or len(to_ball) != len(OUTPUT_LANES):
            rows.append((4, port, span(to_ball[port]) if port in to_ball else "-", bound, False))
            continue
        rows.append((4, port, "gate to ball %s, spread of %d lanes %.3f" % (
            span(to_ball[port]), len(to_ball), output_spread / 1000.0), bound,
            output_spread <= OUTPUT_SPREAD_PS))

    # 2 and 5: marker sampling point at the balls
    register_setup, register_hold = database.setup_hold(MARKER_TIMING_CELL, "DI")
    bound = "%.3f to %.3f, modulo %.3f" % (MARKER_WINDOW_PS[0] / 1000.0, MARKER_WINDOW_PS[1] / 1000.0,
                                           MACHINE_PERIOD_PS / 1000.0)
    try:
        if marker is None:
            raise CheckError("has no clock path")
        reference = marker["clock"][0].price(answer, database)
        if marker["clock"][0].known[1]:
            marker["faults"].append("reached over fabric pips")
        rows[marker["row"]] = (2, MARKER + " clock", "%s CLKOS, %s, %s pad to CLKI %s%s" % (
            design.bel(marker["pll"]).split("/")[-1], design.bel(marker["buffer"]).split("/")[-1],
            MACHINE_CLOCK, span(reference), "".join(", " + fault for fault in marker["faults"])),
            clock_bound, not marker["faults"])
        if not marker["data"] or marker["faults"]:
            raise CheckError("is not taken as checks 1 and 2 require")

        marker["taps"] = input_taps(design, marker["cell"])
        delay = marker["taps"] * DELAY_TAP_PS
        feedback = marker["feedback"].price(answer, database)
        clock = [database.path(io_type(design, design.pad(MACHINE_CLOCK)), "PAD", "PADDI"), reference]
        clock += [hop.price(answer, database) for hop in marker["clock"][1:]]
        clock += [(-feedback[1], -feedback[0]),
                  (marker["phase"] - PLL_PHASE_ERROR_PS, marker["phase"] + PLL_PHASE_ERROR_PS)]
        data = [database.path(io_type(design, marker["pad"]), "PAD", "PADDI"), (delay, delay)]
        data += [hop.price(answer, database) for hop in marker["data"]]
        d_clock = total(clock)
        d_data = total(data)
        sample = (d_clock[0] - d_data[1], d_clock[1] - d_data[0])
        needed = (sample[0] - register_setup, sample[1] + register_hold)
        shift = math.ceil((MARKER_WINDOW_PS[0] - needed[0]) / MACHINE_PERIOD_PS) * MACHINE_PERIOD_PS
        needed = (needed[0] + shift, needed[1] + shift)
        margins = (needed[0] - MARKER_WINDOW_PS[0], MARKER_WINDOW_PS[1] - needed[1])
        figures = "D_clock %s, D_data %s, sample %s, needs %s, margins %.3f and %.3f" % (
            span(d_clock), span(d_data), span(sample), span(needed), margins[0] / 1000.0, margins[1] / 1000.0)
        rows.append((5, MARKER + " capture", figures, bound, min(margins) >= 0))
    except CheckError as error:
        print("io_check: marker %s" % error, file=sys.stderr)
        rows.append((5, MARKER + " capture", "-", bound, False))

    # figures and their sources
    groups = {port: (lane["clock"], lane["data"]) for port, lane in lanes.items()}
    if marker:
        groups[MARKER] = (marker["clock"] + [marker["feedback"]], marker["data"])
    terms += figure_terms(groups)
    terms.append(("ECLKSYNCB and edge clock buffer, ECLKI to ECLKO", "0.000", "assumed, nextpnr holds 0"))
    terms.append(("Input buffer LVDS, PAD to PADDI", span(buffer_in), "timing database"))
    taps = sorted({lane["taps"] for lane in lanes.values() if "taps" in lane})
    if taps:
        terms.append(("DELAYF at DEL_VALUE, %s" % counted(taps, "tap"),
                      span((taps[0] * DELAY_TAP_PS, taps[-1] * DELAY_TAP_PS)),
                      "assumed, %d ps a tap" % DELAY_TAP_PS))
    terms.append(("DELAYF scan, %d settings %d taps apart" % (SCAN_SETTINGS, SCAN_STEP_TAPS),
                  "%.3f span" % (SCAN_SPAN_PS / 1000.0), "assumed, %d ps a tap" % DELAY_TAP_PS))
    aperture = "%.3f and %.3f" % (setup / 1000.0, hold / 1000.0)
    terms.append(("IDDRX2F set-up and hold of D, rising ECLK", aperture, "timing database"))
    terms.append(("IDDRX2F set-up and hold of D, falling ECLK", aperture, "assumed equal to rising ECLK"))
    terms.append(("ODDRX2F ECLK to IOLDO", span(clock_to_out), "timing database"))
    terms.append(("Output buffer LVDS, PADDO to PAD", span(buffer_out), "timing database"))
    if marker:
        terms.append(("PLL CLKOS against CLKI, feedback route subtracted",
                      "%.3f plus or minus %.3f" % (marker["phase"] / 1000.0, PLL_PHASE_ERROR_PS / 1000.0),
                      "assumed, no PLL in the timing database"))
        for port in (MACHINE_CLOCK, MARKER):
            kind = io_type(design, design.pad(port))
            if kind != "PIO:IOTYPE=LVDS":
                terms.append(("Input buffer %s of %s, PAD to PADDI" % (kind.split("=")[1], port),
                              span(database.path(kind, "PAD", "PADDI")), "timing database"))
    if marker and "taps" in marker:
        terms.append(("%s DELAYF at DEL_VALUE, %s" % (MARKER, counted([marker["taps"]], "tap")),
                      span((marker["taps"] * DELAY_TAP_PS,) * 2), "assumed, %d ps a tap" % DELAY_TAP_PS))
    terms.append(("%s DI set-up and hold, rising CLK" % MARKER_TIMING_CELL, "%.3f and %.3f" % (
        register_setup / 1000.0, register_hold / 1000.0), "timing database"))

    expected = 2 * len(INPUT_LANES) + 2 * len(OUTPUT_LANES) + len(INPUT_LANES) + len(OUTPUT_LANES) + 3
    complete = all(row is not None for row in rows) and len(rows) == expected
    ok = modelled and complete and all(row[4] for row in rows)
    return [row for row in rows if row is not None], terms, ok


if __name__ == "__main__":
    run_tool("io_check", check)
