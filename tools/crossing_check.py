#!/usr/bin/env python3
# ============================================================================
# crossing_check.py : routed clock-crossing delays against their bound
# ============================================================================
"""Read the report.json of a routed nextpnr run and check the worst routed
path of every pair of clock domains against the crossing bound. Every
crossing of the image is a synchronizer input or a multi-bit value held
stable and qualified by a synchronized level, and both must arrive within
one destination clock period. nextpnr does not time these paths against a
constraint, but it does report the worst path of each pair."""

import argparse
import json
import os
import re
import sys

# the two Ethernet clocks and the machine clock pin are not in the fmax list
# of every run, so their periods are given here
PERIODS_NS = {
    "rgmii_rxc": 8.0,
    "ref_clk_125": 8.0,
    "machine_clk": 25.0,
}


def clock_name(event):
    match = re.match(r"(posedge|negedge) (\S+)$", event)
    if not match:
        return None
    name = match.group(2).replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="+")
    args = parser.parse_args()

    failed = False
    print("| Run | From | To | Worst path ns | Bound ns | Result |")
    print("|---|---|---|---|---|---|")
    for path in args.report:
        report = json.load(open(path))
        run = os.path.basename(os.path.dirname(os.path.abspath(path)))
        periods = dict(PERIODS_NS)
        for net, figures in report.get("fmax", {}).items():
            name = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
            periods[name] = 1000.0 / figures["constraint"]

        pairs = 0
        for entry in report.get("critical_paths", []):
            source, sink = clock_name(entry["from"]), clock_name(entry["to"])
            if entry["from"] == entry["to"]:
                continue
            delay = sum(step["delay"] for step in entry["path"])
            if source is None or sink is None:
                # a pin or an asynchronous reset: listed, bounded elsewhere
                print("| %s | %s | %s | %.2f | none | listed |" % (run, entry["from"], entry["to"],
                                                                   delay))
                continue
            if sink not in periods:
                print("crossing_check: no period for clock %s in %s" % (sink, path))
                failed = True
                continue
            bound = periods[sink]
            pairs += 1
            result = "met" if delay <= bound else "FAIL"
            failed |= delay > bound
            print("| %s | %s | %s | %.2f | %.2f | %s |" % (run, source, sink, delay, bound, result))
        if pairs == 0:
            print("crossing_check: no clock-to-clock path in %s" % path)
            failed = True

    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
