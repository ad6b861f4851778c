#!/usr/bin/env python3
# ============================================================================
# mutate.py : planted-fault check of the project's own checks
# ============================================================================
"""Draw fault rows into tests/mutations.tsv and run them.

Each row names a file, a line, an operator from the fixed list below and the
make targets that build and check the mutant. A run copies the tracked tree,
applies one fault, builds it and expects the check to fail.
"""

import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE = "tests/mutations.tsv"
COLUMNS = ["id", "file", "line", "operator", "digest", "build", "check", "note"]

# ---------------------------------------------------------------- operators
COMPARE = re.compile(r"(?<![<>=!])(>=|<=|>|<)(?![<>=])")
EQUALITY = re.compile(r"(==|!=)")
LOGIC = re.compile(r"(&&|\|\|)")
DECIMAL = re.compile(r"(?<![\w'.])(\d+)(?![\w.'])")
SIZED = re.compile(r"(\d+'d)(\d+)")
INVERT = re.compile(r"[~!](?!=)")


def _expression_line(text):
    code = text.split("//")[0]
    return ("if" in code or "?" in code or "assign" in code or "=" in code) and "`define" not in code


def _flip_compare(text):
    code = text.split("//")[0]
    if not re.search(r"\bif\b|\?|\bassign\b", code):
        return None
    match = COMPARE.search(code)
    if not match:
        return None
    swap = {">=": ">", ">": ">=", "<=": "<", "<": "<="}
    operator = match.group(1)
    # a bare <= outside if/?: is a nonblocking assignment
    if operator == "<=" and not re.search(r"\bif\s*\(.*<=|\?.*<=|\(.*<=.*\)\s*\?", code):
        return None
    return text[:match.start(1)] + swap[operator] + text[match.end(1):]


def _flip_equality(text):
    code = text.split("//")[0]
    match = EQUALITY.search(code)
    if not match:
        return None
    swap = {"==": "!=", "!=": "=="}
    return text[:match.start(1)] + swap[match.group(1)] + text[match.end(1):]


def _flip_logic(text):
    code = text.split("//")[0]
    match = LOGIC.search(code)
    if not match:
        return None
    swap = {"&&": "||", "||": "&&"}
    return text[:match.start(1)] + swap[match.group(1)] + text[match.end(1):]


def _increment_constant(text):
    code = text.split("//")[0]
    if not _expression_line(code) or re.match(r"\s*(input|output|wire|reg|localparam|parameter)\b", code):
        return None
    match = SIZED.search(code)
    if match:
        return text[:match.start(2)] + str(int(match.group(2)) + 1) + text[match.end(2):]
    for match in DECIMAL.finditer(code):
        before = code[:match.start(1)]
        if before.rstrip().endswith("[") or before.rstrip().endswith(":"):
            continue
        return text[:match.start(1)] + str(int(match.group(1)) + 1) + text[match.end(1):]
    return None


def _drop_invert(text):
    code = text.split("//")[0]
    if not _expression_line(code):
        return None
    match = INVERT.search(code)
    if not match:
        return None
    return text[:match.start()] + text[match.end():]


def _lpf_iotype(text):
    if "IO_TYPE=LVDS" not in text:
        return None
    return text.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)


def _lpf_termination(text):
    if "DIFFRESISTOR=100" not in text:
        return None
    return text.replace("DIFFRESISTOR=100", "DIFFRESISTOR=OFF", 1)


def _lpf_frequency(text):
    match = re.search(r"FREQUENCY\s+(PORT|NET)\s+\"[^\"]+\"\s+([\d.]+)\s*MHz", text, re.IGNORECASE)
    if not match:
        return None
    halved = "%g" % (float(match.group(2)) / 2)
    return text[:match.start(2)] + halved + text[match.end(2):]


def _flow_speed(text):
    if "--speed" not in text:
        return None
    return re.sub(r"--speed\s+(\$\(\w+\)|\d)", "--speed 6", text, count=1)


OPERATORS = {
    "compare-flip": _flip_compare,
    "equality-flip": _flip_equality,
    "logic-flip": _flip_logic,
    "constant-increment": _increment_constant,
    "invert-drop": _drop_invert,
    "lpf-iotype": _lpf_iotype,
    "lpf-termination": _lpf_termination,
    "lpf-frequency": _lpf_frequency,
    "flow-speed": _flow_speed,
}


# ---------------------------------------------------------------- table
def digest(text):
    return hashlib.sha1(text.strip().encode()).hexdigest()[:12]


def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as handle:
        for raw in handle:
            if raw.startswith("#") or not raw.strip():
                continue
            fields = raw.rstrip("\n").split("\t")
            if len(fields) < len(COLUMNS) - 1:
                sys.exit("mutate: malformed row: %r" % raw)
            fields += [""] * (len(COLUMNS) - len(fields))
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def draw(args):
    rows = read_table()
    used = {(row["file"], row["line"]) for row in rows}
    rng = random.Random(hashlib.sha256(args.seed.encode()).hexdigest())
    candidates = []
    for path in sorted(args.files):
        with open(path) as handle:
            lines = handle.read().split("\n")
        for number, text in enumerate(lines, 1):
            if (path, str(number)) in used:
                continue
            if text.strip().startswith(("//", "#")):
                continue
            for name in args.operators:
                if OPERATORS[name](text) not in (None, text):
                    candidates.append((path, number, name, text))
    if len(candidates) < args.count:
        sys.exit("mutate: only %d candidate lines" % len(candidates))
    picked = rng.sample(candidates, args.count)
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    new_table = not os.path.exists(TABLE)
    with open(TABLE, "a") as handle:
        if new_table:
            handle.write("# generated rows are drawn by tools/mutate.py draw; rows are only added\n")
            handle.write("#" + "\t".join(COLUMNS) + "\n")
        for path, number, name, text in picked:
            handle.write("\t".join([str(next_id), path, str(number), name, digest(text),
                                    args.build, args.check, ""]) + "\n")
            print("drew %d: %s:%d %s" % (next_id, path, number, name))
            next_id += 1


# ---------------------------------------------------------------- run
def copy_tree(destination):
    files = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    for path in files.decode().split("\0"):
        if not path or not os.path.isfile(path):
            continue
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)


def apply(row, root):
    path = os.path.join(root, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = int(row["line"]) - 1
    if index >= len(lines) or digest(lines[index]) != row["digest"]:
        # A line moved by edits above it is still the drawn line, provided
        # its text occurs exactly once in the file.
        moved = [number for number, text in enumerate(lines) if digest(text) == row["digest"]]
        if len(moved) != 1:
            return "line gone"
        index = moved[0]
    mutated = OPERATORS[row["operator"]](lines[index])
    if mutated in (None, lines[index]):
        return "operator no longer applies"
    lines[index] = mutated
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def run_make(root, target, log):
    if target in ("", "-"):
        return 0
    build = os.path.join(root, "build")
    command = ["make", "-C", root, target, "BUILD=" + build]
    with open(log, "a") as handle:
        handle.write("$ %s\n" % " ".join(command))
        handle.flush()
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                              timeout=1800).returncode


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("mutate: no rows in %s" % TABLE)
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    os.makedirs(args.logs, exist_ok=True)
    failures = 0
    killed = 0
    for row in rows:
        label = "%s %s:%s %s" % (row["id"], row["file"], row["line"], row["operator"])
        if row["note"].startswith("equivalent"):
            print("listed   %s (%s)" % (label, row["note"]))
            continue
        root = tempfile.mkdtemp(prefix="mutant%s_" % row["id"], dir=args.scratch)
        log = os.path.join(args.logs, "mutant%s.log" % row["id"])
        open(log, "w").close()
        try:
            copy_tree(root)
            problem = apply(row, root)
            if problem:
                print("INVALID  %s: %s" % (label, problem))
                failures += 1
                continue
            if run_make(root, row["build"], log) != 0:
                print("INVALID  %s: mutant does not build, see %s" % (label, log))
                failures += 1
                continue
            if run_make(root, row["check"], log) != 0:
                print("killed   %s by %s" % (label, row["check"]))
                killed += 1
            else:
                print("SURVIVED %s: %s passed, see %s" % (label, row["check"], log))
                failures += 1
        finally:
            shutil.rmtree(root, ignore_errors=True)
    print("%d passed, %d failed" % (killed, failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--operators", nargs="+", choices=sorted(OPERATORS), required=True)
    drawing.add_argument("--build", default="-")
    drawing.add_argument("--check", required=True)
    drawing.add_argument("files", nargs="+")
    running = commands.add_parser("run")
    running.add_argument("--only", nargs="*")
    running.add_argument("--logs", default="build/mutants")
    running.add_argument("--scratch", default=None)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
