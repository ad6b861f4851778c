#!/bin/sh
# ============================================================================
# run.sh : timed lane receiver bench, default case and phase sweep
# ============================================================================
# usage: [LANE_RX_TIMED_OUT=folder] sim/lane_rx_timed/run.sh

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${LANE_RX_TIMED_OUT:-$root/build/clk/lane_rx_timed}
mkdir -p "$out"
cd "$root"

sources="sim/lane_rx_timed/tb_lane_rx_timed.v rtl/lane/lane_rx.v rtl/lane/lane_mem.v rtl/common/flag_copy.v rtl/io/lane_in_phy.v
         rtl/clk/reset_pipe.v rtl/clk/reset_sync.v rtl/clk/clock_monitor.v rtl/clk/clock_reset.v rtl/clk/event_phase.v
         sim/prims/EHXPLLL.v sim/prims/ECLKSYNCB.v sim/prims/CLKDIVF.v sim/prims/DELAYF.v
         sim/prims/IDDRX2F.v sim/prims/ODDRX2F.v"

for file in $sources; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file missing"
        exit 1
    fi
done

# ---------------------------------------------------------------- cases
# Name and defines: the full scenario, an eye jump, frames before the
# nominal start, both ends of the search window, jumps of 19 bits across
# the whole window, the two longest centre moves (reload and 56 taps up,
# 56 taps down) and then lane 1 phases. The tap windows leave a single
# good setting, 7 or 8, in the middle of the eye. At the default lane
# phases the offset is the skew plus one, and the default jump moves lane 0
# two bits later. A lane locked at offset 11 whose frames jump to -8 is
# judged in the cycle where the next frame is found.
cases="default:-DEXPECT_OFFSET0=4 -DEXPECT_OFFSET1=8 -DEXPECT_JUMP_OFFSET0=6
eye_jump:-DJUMP_PS=3125 -DJUMP_MOVES_EYE
negative_skew:-DLANE0_SKEW=-7 -DLANE1_SKEW=-3 -DEXPECT_OFFSET0=-6 -DEXPECT_OFFSET1=-2 -DEXPECT_JUMP_OFFSET0=-4
window_edges:-DLANE0_SKEW=-9 -DLANE1_SKEW=10 -DEXPECT_OFFSET0=-8 -DEXPECT_OFFSET1=11 -DEXPECT_JUMP_OFFSET0=-6
jump_to_earliest:-DLANE0_SKEW=10 -DJUMP_PS=-39583 -DEXPECT_OFFSET0=11 -DEXPECT_OFFSET1=8 -DEXPECT_JUMP_OFFSET0=-8
jump_to_latest:-DLANE0_SKEW=-9 -DJUMP_PS=39583 -DEXPECT_OFFSET0=-8 -DEXPECT_OFFSET1=8 -DEXPECT_JUMP_OFFSET0=11
centre_up:-DACQUIRE_ONLY -DLANE1_PHASE_PS=1570 -DEYE_LOW_TAP=48 -DEYE_HIGH_TAP=60 -DEXPECT_TAP=56
centre_down:-DACQUIRE_ONLY -DLANE1_PHASE_PS=1570 -DEYE_LOW_TAP=56 -DEYE_HIGH_TAP=68 -DEXPECT_TAP=64"
for phase in 0 200 400 600 800 1000 1200 1400 1600 1800 2000; do
    cases="$cases
phase_$phase:-DACQUIRE_ONLY -DLANE1_PHASE_PS=$phase"
done

echo "$cases" > "$out/cases.txt"
while IFS=: read -r name defines; do
    iverilog -g2012 -Wno-timescale -DPF_PRIMS_TIMED -I rtl/common -s tb_lane_rx_timed \
        $defines -o "$out/$name.vvp" $sources > "$out/$name.build.log" 2>&1 || {
        echo "$name: FAIL (build)" > "$out/$name.result"
        continue
    }
    ( vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
      if grep -q "^PASS" "$out/$name.log"; then
          echo "$name: PASS" > "$out/$name.result"
      else
          echo "$name: FAIL $(grep -m1 '^FAIL' "$out/$name.log")" > "$out/$name.result"
      fi ) &
done < "$out/cases.txt"
wait

# ---------------------------------------------------------------- summary
status=0
for result in "$out"/*.result; do
    cat "$result"
    grep -q ": PASS" "$result" || status=1
done
rm -f "$out"/*.result
exit $status
