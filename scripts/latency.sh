#!/usr/bin/env bash
#===============================================================================
# latency.sh: depth latency, point latency and frame clear time
#===============================================================================
# Usage: [LATENCY_OUT=<folder>] scripts/latency.sh [BENCH_LOG]
# BENCH_LOG is the workload run of the sign-off bench, which prints
# cycles_per_pixel and point_latency. The depth latency comes from
# tb/dpe_depth_tb.v, built and run here on three cases.

set -euo pipefail
cd "$(dirname "$0")/.."

bench_log=${1:-build/signoff/bench/bench/run.test=workload.log}
out=${LATENCY_OUT:-build/latency}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
depth_bound=40
point_extra=16
frame_bound_ms=1.0

fail() {
    echo "latency: FAIL, $*"
    exit 1
}

[ -f "$bench_log" ] || fail "no workload log $bench_log, run 'make bench' first"
[ -f "$cells" ] || fail "no ASAP7 cell models at $cells"

#-------------------------------------------------------------------------------
# Depth pipeline bench
#-------------------------------------------------------------------------------
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -j 4 --Mdir "$out/obj" --top-module dpe_depth_tb -o bench \
    tb/dpe_depth_tb.v rtl/*.v rtl/models/*.v "$cells" > "$out/build.log" 2>&1 \
    || fail "dpe_depth_tb does not build, see $out/build.log"

# Every case checks that all its pixels share one latency of at most the
# bound. Each case must also have run whole frames, so that no pixel of a
# frame goes unmeasured.
depth_lines=()
depth_max=0
for name in workload corners stalls; do
    log=$out/depth_$name.log
    timeout 300 "$out/obj/bench" +case=$name +period_ns=1 > "$log" 2>&1 || true
    grep -q '^BENCH PASS' "$log" || fail "depth bench case $name, see $log"
    summary=$(sed -n 's/^case [a-z]*: \([0-9]*\) pixels of \([0-9]*\) x \([0-9]*\), every one \([0-9]*\) cycles .*/\1 \2 \3 \4/p' "$log")
    [ -n "$summary" ] || fail "no pixel count in $log"
    read -r pixels width height latency <<< "$summary"
    frame=$((width * height))
    [ "$frame" -gt 0 ] && [ "$pixels" -ge "$frame" ] && [ $((pixels % frame)) -eq 0 ] \
        || fail "depth bench case $name measured $pixels pixels, not whole $width x $height frames"
    if [ "$latency" -gt "$depth_max" ]; then
        depth_max=$latency
    fi
    depth_lines+=("$(printf '%-34s %8s %8s' "depth latency, $name (cycles)" "$latency" "$depth_bound")")
    depth_lines+=("$(printf '%-34s %8s' "  pixels, whole $width x $height frames" "$pixels")")
done
depth=$(sed -n 's/^FIGURE depth_latency \([0-9]*\)$/\1/p' "$out/depth_workload.log")
[ -n "$depth" ] || fail "no depth_latency in $out/depth_workload.log"

#-------------------------------------------------------------------------------
# Top bench figures
#-------------------------------------------------------------------------------
per_pixel=$(sed -n 's/^FIGURE cycles_per_pixel \([0-9.]*\)$/\1/p' "$bench_log")
point=$(sed -n 's/^FIGURE point_latency \([0-9]*\)$/\1/p' "$bench_log")
[ -n "$per_pixel" ] || fail "no cycles_per_pixel in $bench_log"
[ -n "$point" ] || fail "no point_latency in $bench_log"
grep -q '^BENCH PASS' "$bench_log" || fail "the workload run did not pass"

# Every point of the workload frames is checked against its bound.
summary=$(sed -n 's/^case 0: \([0-9]*\) x \([0-9]*\), \([0-9]*\) frames,.*/\1 \2 \3/p' "$bench_log")
points=$(sed -n 's/^\([0-9]*\) points checked in .*/\1/p' "$bench_log")
[ -n "$summary" ] && [ -n "$points" ] || fail "no frame size or point count in $bench_log"
read -r width height frames <<< "$summary"
[ "$points" -eq $((width * height * frames)) ] \
    || fail "$points points checked, not the $((width * height * frames)) of $frames frames of $width x $height"

# The point leaves (W + 1) slots after its distance, plus the point stage.
slot=$(python3 -c "import math; print(math.ceil(float('$per_pixel')))")
point_stage=$((point - depth))

# A 512 x 424 frame clears when its last point leaves, which is (W + 1) flush
# slots and the point latency after beat 1 of its last pixel.
clear_cycles=$(python3 -c "print((512 * 424 - 1) * float('$per_pixel') + (512 + 1) * $slot + $point)")
frame_ms=$(python3 -c "print('%.3f' % ($clear_cycles / 1e6))")

printf '%-34s %8s %8s\n' figure value bound
printf '%s\n' "${depth_lines[@]}"
printf '%-34s %8s %8s\n' "point stage after last neighbor" "$point_stage" "$((point_extra - slot))"
printf '%-34s %8s %8s\n' "point after distance, beyond a row" "$((slot + point_stage))" "$point_extra"
printf '%-34s %8s\n' "  points, whole $width x $height frames" "$points"
printf '%-34s %8s %8s\n' "cycles per pixel" "$per_pixel" "$slot"
printf '%-34s %8s %8s\n' "512 x 424 frame clear (ms)" "$frame_ms" "$frame_bound_ms"

[ "$depth_max" -le "$depth_bound" ] || fail "depth latency $depth_max over $depth_bound"
[ $((slot + point_stage)) -le "$point_extra" ] || fail "point latency beyond a row $((slot + point_stage)) over $point_extra"
python3 -c "import sys; sys.exit(0 if $frame_ms <= $frame_bound_ms else 1)" || fail "frame clear $frame_ms ms over $frame_bound_ms"
echo "latency: PASS"
