#!/usr/bin/env bash
# ============================================================================
# lint_check.sh : make lint must fail on a planted syntax error
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/lint_check.XXXXXX") || exit 1
trap 'rm -rf "$work"' EXIT
status=0

# the Makefile, the RTL and the files it includes
copy() {
    mkdir -p "$1" && cp -R "$root/Makefile" "$root/rtl" "$root/sim" "$1/"
}

# The copy's recipe runs on its own, without the calling make's variables.
lint() {
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$1" lint BUILD="$2" > "$3" 2>&1
}

# ---------------------------------------------------------------- clean copy
copy "$work/clean" || exit 1
mkdir -p "$work/clean_build"
if lint "$work/clean" "$work/clean_build" "$work/clean.log"; then
    echo "lint-check: the clean copy lints with exit 0"
else
    echo "lint-check: FAIL, the clean copy does not lint"
    tail -n 20 "$work/clean.log"
    status=1
fi

# ---------------------------------------------------------------- planted error
# The build folder does not exist yet, so the log cannot be written where the
# recipe puts it.
copy "$work/planted" || exit 1
planted=rtl/clk/reset_sync.v
printf 'module lint_check_planted;\n    wire [3:0 broken;\nendmodule\n' >> "$work/planted/$planted"
if lint "$work/planted" "$work/planted/missing/build" "$work/planted.log"; then
    echo "lint-check: FAIL, make lint exits 0 on a syntax error in $planted" \
         "with its build folder missing"
    status=1
else
    echo "lint-check: make lint fails on a syntax error with its build folder missing"
fi
# the planted error must be one that verilator reports
if verilator --lint-only -Wno-fatal "$work/planted/$planted" > "$work/alone.log" 2>&1 ||
   ! grep -q "^%Error.*reset_sync.v" "$work/alone.log"; then
    echo "lint-check: FAIL, verilator does not report the planted error in $planted"
    tail -n 20 "$work/alone.log"
    status=1
fi

exit $status
