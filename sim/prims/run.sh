#!/bin/sh
# ============================================================================
# run.sh : clock, reset and phase counter benches
# ============================================================================
# usage: sim/prims/run.sh

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/clk
mkdir -p "$out"
cd "$root"

clock_sources="rtl/clk/reset_sync.v rtl/clk/clock_monitor.v rtl/clk/clock_reset.v rtl/clk/event_phase.v
               sim/prims/EHXPLLL.v sim/prims/ECLKSYNCB.v sim/prims/CLKDIVF.v sim/prims/DELAYF.v"
status=0

run() {
    name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1 && grep -q "^PASS" "$out/$name.log"; then
        echo "$name: PASS"
    else
        echo "$name: FAIL, see $out/$name.log"
        status=1
    fi
}

# ---------------------------------------------------------------- Icarus
iverilog -g2012 -Wall -Wno-timescale -I rtl/common -o "$out/tb_event_phase.vvp" \
    sim/prims/tb_event_phase.v rtl/clk/event_phase.v
run event_phase vvp -n "$out/tb_event_phase.vvp"

iverilog -g2012 -Wall -Wno-timescale -I rtl/common -o "$out/tb_clock_reset.vvp" \
    sim/prims/tb_clock_reset.v $clock_sources
run clock_reset_grade8 vvp -n "$out/tb_clock_reset.vvp"

iverilog -g2012 -Wall -Wno-timescale -I rtl/common -DPF_GRADE7 -o "$out/tb_clock_reset_grade7.vvp" \
    sim/prims/tb_clock_reset.v $clock_sources
run clock_reset_grade7 vvp -n "$out/tb_clock_reset_grade7.vvp"

# ---------------------------------------------------------------- Verilator
# the primitive models schedule their clocks, so --timing is required
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl/common \
    --top-module tb_clock_reset -Mdir "$out/verilator" \
    sim/prims/tb_clock_reset.v $clock_sources > "$out/verilator_build.log" 2>&1
run clock_reset_verilator "$out/verilator/Vtb_clock_reset"

# ---------------------------------------------------------------- lint
lint_rtl() {
    verilator --lint-only -Wall --timing --timescale 1ps/1ps -Irtl/common --top-module clock_reset $clock_sources &&
    verilator --lint-only -Wall --top-module event_phase rtl/clk/event_phase.v &&
    verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module lane_in_phy \
        rtl/io/lane_in_phy.v sim/prims/DELAYF.v sim/prims/IDDRX2F.v &&
    verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module lane_out_phy \
        rtl/io/lane_out_phy.v sim/prims/ODDRX2F.v &&
    echo PASS
}
run lint lint_rtl

exit $status
