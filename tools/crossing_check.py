#!/usr/bin/env python3
# ============================================================================
# crossing_check.py : routed clock-crossing delays against their bound
# ============================================================================
"""Read the report.json of routed nextpnr runs and check every endpoint that
is captured by another clock than the one that launched its path. The
detailed net timings give the arrival time of every endpoint with its
launching clock, so each crossing endpoint is seen, not only the worst path
of a pair of clocks.

Every crossing of the image is a synchronizer input or a multi-bit value
held stable and qualified by a synchronized level, and both must arrive
within one destination clock period (interface document, clock-domain
crossings). The start-up resets of the lane gearboxes are released while the
edge clocks are stopped, which bounds them by the 16 control cycles before
the clocks start (pins and clocks document, start-up sequence). The
gearboxes' reset is raised at a halt while the clocks run, and its
asynchronous assertion needs no bound."""

import argparse
import json
import os
import re
import sys

# the Ethernet and machine clocks are not in the fmax list of every run
PERIODS_NS = {
    "rgmii_rxc": 8.0,
    "ref_clk_125": 8.0,
    "machine_clk": 25.0,
}

# driver pattern, bound in ns, reason
EXCEPTIONS = [
    (r"clocks\.gearing_rst", 128.0, "gearbox reset, released 16 control cycles before the edge clocks start"),
    (r"clocks\.edge_stop", 128.0, "edge clock stop, held 16 control cycles in the start-up sequence"),
    (r"clocks\.ddr_hold", 128.0, "gearbox reset, released with gearing_rst and raised at a halt, where only its assertion counts"),
]


def clock_name(event):
    match = re.match(r"(posedge|negedge) (\S+)$", event or "")
    if not match:
        return None
    return match.group(2).replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def arrival(delay):
    return max(delay) if isinstance(delay, list) else float(delay)


def check(path, rows):
    report = json.load(open(path))
    run = os.path.basename(os.path.dirname(os.path.abspath(path)))
    nets = report.get("detailed_net_timings")
    if not nets:
        print("crossing_check: no detailed net timings in %s (run nextpnr with "
              "--detailed-timing-report)" % path)
        return False

    periods = dict(PERIODS_NS)
    for net, figures in report.get("fmax", {}).items():
        periods[clock_name("posedge " + net)] = 1000.0 / figures["constraint"]

    worst = {}
    for net in nets:
        source = clock_name(net.get("event"))
        for endpoint in net.get("endpoints", []):
            sink = clock_name(endpoint.get("event"))
            if source == sink:
                continue
            if source is None or sink is None:
                key = (net.get("event") or "<async>", endpoint.get("event") or "<async>", "pin or asynchronous")
                bound = None
            else:
                exception = next((e for e in EXCEPTIONS if re.match(e[0], net["driver"])), None)
                if exception:
                    key = (source, sink, exception[2])
                    bound = exception[1]
                else:
                    if sink not in periods:
                        print("crossing_check: no period for clock %s in %s" % (sink, path))
                        return False
                    key = (source, sink, "one destination period")
                    bound = periods[sink]
            delay = arrival(endpoint["delay"])
            count, old, _, _ = worst.get(key, (0, -1.0, None, None))
            if delay > old:
                worst[key] = (count + 1, delay, bound, net["driver"] + " -> " + endpoint["cell"])
            else:
                worst[key] = (count + 1, old, worst[key][2], worst[key][3])

    ok = True
    pairs = 0
    for (source, sink, rule), (count, delay, bound, where) in sorted(worst.items()):
        if bound is None:
            result = "listed"
        else:
            pairs += 1
            result = "met" if delay <= bound else "FAIL"
            ok &= delay <= bound
        rows.append("| %s | %s | %s | %d | %.2f | %s | %s | %s |" % (
            run, source, sink, count, delay, "-" if bound is None else "%.2f" % bound, rule, result))
        if result == "FAIL":
            print("crossing_check: %s %s -> %s %.2f ns over %.2f ns at %s" % (run, source, sink, delay,
                                                                             bound, where),
                  file=sys.stderr)
    if pairs == 0:
        print("crossing_check: no clock-to-clock endpoint in %s" % path)
        return False
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="+")
    args = parser.parse_args()

    rows = []
    ok = True
    for path in args.report:
        ok &= check(path, rows)
    print("| Run | From | To | Endpoints | Worst arrival ns | Bound ns | Rule | Result |")
    print("|---|---|---|---|---|---|---|---|")
    for row in rows:
        print(row)
    if not ok:
        sys.exit(1)


if __name__ == "__main__":
    main()
