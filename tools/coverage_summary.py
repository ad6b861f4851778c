#!/usr/bin/env python3
# ============================================================================
# coverage_summary.py : line coverage per RTL file from an lcov file
# ============================================================================

import argparse
import glob
import os
import re
import sys

BAR = 90.0
BLOCKS = 20
DIRECTIVE = re.compile(r"^\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)")
PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|always_latch|initial|final|function|"
                        r"task)\b")


class InputError(Exception):
    pass


# ============================================================================
# lcov records
# ============================================================================

def read_info(path):
    """Hit count per line, per source file as written in the SF lines."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    files = {}
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("SF:"):
            if current is not None:
                raise InputError(f"{path}:{number}: SF inside the record of {current}")
            current = line[3:]
            files.setdefault(current, {})
        elif line == "end_of_record":
            if current is None:
                raise InputError(f"{path}:{number}: end_of_record outside a record")
            current = None
        elif line.startswith("DA:"):
            fields = line[3:].split(",")
            if current is None or len(fields) < 2 or not fields[0].isdigit() or \
                    not fields[1].isdigit():
                raise InputError(f"{path}:{number}: bad line record '{line}'")
            lines = files[current]
            lines[int(fields[0])] = lines.get(int(fields[0]), 0) + int(fields[1])
        elif re.match(r"^[A-Z]+:", line) or line.startswith("TN:"):
            continue
        else:
            raise InputError(f"{path}:{number}: not an lcov line '{line}'")

    if current is not None:
        raise InputError(f"{path}: record of {current} has no end_of_record")
    if not files:
        raise InputError(f"{path}: no source file records")
    return files


# ============================================================================
# simulation-only checks
# ============================================================================

def check_lines(path):
    """Lines inside `ifndef SYNTHESIS, ahead of its `else or `elsif."""
    try:
        with open(path) as handle:
            source = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    stack = []
    excluded = set()
    for number, line in enumerate(source, 1):
        match = DIRECTIVE.match(line)
        if match:
            directive, name = match.groups()
            if directive in ("ifdef", "ifndef"):
                stack.append(directive == "ifndef" and name == "SYNTHESIS")
            elif not stack:
                raise InputError(f"{path}:{number}: `{directive} without `ifdef")
            elif directive == "endif":
                stack.pop()
            else:
                stack[-1] = False
            continue
        if any(stack):
            excluded.add(number)
    if stack:
        raise InputError(f"{path}: `ifdef without `endif")
    return excluded


# ============================================================================
# files without line points
# ============================================================================

def source_text(path):
    """Source without comments."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def structural(name, root, expected):
    """True for a file of continuous assignments and instances only, whose
    modules are instantiated in another RTL file. Line coverage counts
    procedural statements, so such a file has no record."""
    text = source_text(os.path.join(root, name))
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if PROCEDURAL.search(text) or not modules:
        return False
    others = [source_text(os.path.join(root, other)) for other in expected if other != name]
    return all(any(re.search(rf"\b{module}\b", other) for other in others)
               for module in modules)


# ============================================================================
# tables
# ============================================================================

class Tally:
    def __init__(self):
        self.lines = 0
        self.hit = 0

    def add(self, counts):
        self.lines += len(counts)
        self.hit += sum(1 for count in counts.values() if count > 0)

    def percent(self):
        return 100.0 * self.hit / self.lines if self.lines else 0.0

    def row(self, name):
        return f"| {name} | {self.lines} | {self.hit} | {self.percent():.1f} |"


def table(title, rows):
    out = [title, "", "| Source | Lines | Hit | Coverage (%) |", "|---|---:|---:|---:|"]
    return out + rows + [""]


def uncovered_blocks(name, counts):
    """Runs of unhit lines with no hit line between them."""
    blocks = []
    first = last = None
    size = 0
    for line in sorted(counts):
        if counts[line] == 0:
            if first is None:
                first = line
                size = 0
            last = line
            size += 1
        elif first is not None:
            blocks.append((size, name, first, last))
            first = None
    if first is not None:
        blocks.append((size, name, first, last))
    return blocks


# ============================================================================
# main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="line coverage of the RTL from an lcov file")
    parser.add_argument("info", help="lcov file from verilator_coverage --write-info")
    parser.add_argument("--root", default=os.path.join(os.path.dirname(__file__), ".."),
                        help="repository root, the folder holding rtl/")
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)

    try:
        records = read_info(arguments.info)

        # source paths relative to the root
        files = {}
        for source, counts in records.items():
            path = source if os.path.isabs(source) else os.path.join(root, source)
            name = os.path.relpath(os.path.normpath(path), root)
            merged = files.setdefault(name, {})
            for line, count in counts.items():
                merged[line] = merged.get(line, 0) + count

        # RTL lines, checks set apart
        design = {}
        checks = {}
        others = {}
        for name, counts in files.items():
            if not name.startswith("rtl/"):
                others[name] = counts
                continue
            excluded = check_lines(os.path.join(root, name))
            design[name] = {line: count for line, count in counts.items() if line not in excluded}
            checks[name] = {line: count for line, count in counts.items() if line in excluded}
    except InputError as error:
        print(f"coverage_summary: {error}")
        return 1

    # every RTL file has a record unless it holds no procedural code
    expected = sorted(os.path.relpath(path, root)
                      for path in glob.glob(os.path.join(root, "rtl/*/*.v")))
    if not expected:
        print(f"coverage_summary: no rtl/*/*.v under {root}")
        return 1
    try:
        absent = [name for name in expected if name not in design]
        plain = [name for name in absent if structural(name, root, expected)]
    except InputError as error:
        print(f"coverage_summary: {error}")
        return 1
    missing = [name for name in absent if name not in plain]

    # per file and per folder
    total = Tally()
    folders = {}
    file_rows = []
    for name in sorted(design):
        tally = Tally()
        tally.add(design[name])
        total.add(design[name])
        folders.setdefault(os.path.dirname(name), Tally()).add(design[name])
        file_rows.append(tally.row(name))
    folder_rows = [folders[name].row(name) for name in sorted(folders)]
    folder_rows.append(total.row("**total**"))

    checks_tally = Tally()
    for counts in checks.values():
        checks_tally.add(counts)
    other_rows = []
    for name in sorted(others):
        tally = Tally()
        tally.add(others[name])
        other_rows.append(tally.row(name))

    blocks = []
    for name in design:
        blocks.extend(uncovered_blocks(name, design[name]))
    blocks.sort(key=lambda block: (-block[0], block[1], block[2]))

    # report
    out = ["# Line coverage of the RTL", ""]
    out += table("The figures per folder are listed below.", folder_rows)
    out += table("The figures per RTL file are listed below.", file_rows)
    with_checks = Tally()
    with_checks.lines = total.lines + checks_tally.lines
    with_checks.hit = total.hit + checks_tally.hit
    out += [f"Lines inside `ifndef SYNTHESIS checks are left out of the total. "
            f"{checks_tally.hit} of their {checks_tally.lines} lines were hit, and with them "
            f"the total would be {with_checks.percent():.1f}%.", ""]
    if plain:
        out += ["These files hold continuous assignments and instances only, which line "
                "coverage does not count: " + ", ".join(plain) + ".", ""]
    if other_rows:
        out += table("Sources outside rtl/ are left out of the total.", other_rows)
    out += ["The largest uncovered blocks are listed below.", "",
            "| Source | Lines | Unhit lines |", "|---|---|---:|"]
    for size, name, first, last in blocks[:BLOCKS]:
        span = f"{first}" if first == last else f"{first}-{last}"
        out.append(f"| {name} | {span} | {size} |")
    out.append("")

    out.append(f"Line coverage {total.percent():.1f}% of {total.lines} lines, bar {BAR:.1f}%.")
    out.append("")
    failures = [f"FAIL {name} has no coverage record" for name in missing]
    if total.lines == 0:
        failures.append("FAIL no RTL lines in the coverage")
    elif 100.0 * total.hit < BAR * total.lines:
        failures.append(f"FAIL line coverage {total.percent():.1f}% is below {BAR:.1f}%")
    out += failures or [f"PASS line coverage {total.percent():.1f}%, bar {BAR:.1f}%"]
    status = 1 if failures else 0
    print("\n".join(out))
    return status


if __name__ == "__main__":
    sys.exit(main())
