#!/usr/bin/env bash
# Builds the testbench in Verilator and runs each bench run, or the runs given
set -u
cd "$(dirname "$0")/.."

# BENCH_BUILD, BENCH_FILES and BENCH_RTL move the build, the file list and
# the RTL elsewhere, BENCH_JOBS sets the build threads, BENCH_L sets the beat
# size (BEAT_QUADS, 4 or 8), and arguments replace the list of runs. A beat
# size other than 4 builds in its own folder unless BENCH_BUILD is given.
beat_quads=${BENCH_L:-4}
if [ "$beat_quads" = 4 ]; then
  build=${BENCH_BUILD:-build/bench}
else
  build=${BENCH_BUILD:-build/bench_l$beat_quads}
fi
files=${BENCH_FILES:-tb/pixel_packer_tb.f}
rtl=${BENCH_RTL:-rtl}
jobs=${BENCH_JOBS:-4}
period_ns=0.769
runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=close"
  "+test=tile"
  "+test=tile_pins"
  "+test=ordering"
  "+test=ring"
  "+test=latency"
  "+test=reset"
  "+test=waves"
  "+test=starvation"
  "+test=random +seed=2 +macro_strict"
  "+test=window_room"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

mkdir -p "$build"
sed "s#^rtl/#$rtl/#" "$files" > "$build/files.f"

# The block is instantiated with its own default beat size, which a copy of
# its top module sets for another size
if [ "$beat_quads" != 4 ]; then
  sed "s/parameter  int BEAT_QUADS = 4,/parameter  int BEAT_QUADS = $beat_quads,/" \
    "$rtl/pixel_packer.sv" > "$build/pixel_packer.sv"
  if ! grep -q "parameter  int BEAT_QUADS = $beat_quads," "$build/pixel_packer.sv"; then
    echo "build failed: no BEAT_QUADS default to set in $rtl/pixel_packer.sv"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  sed -i "s#^$rtl/pixel_packer.sv\$#$build/pixel_packer.sv#" "$build/files.f"
  if ! grep -qx "$build/pixel_packer.sv" "$build/files.f"; then
    echo "build failed: $rtl/pixel_packer.sv is not in $files"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
fi
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module pixel_packer_tb -GL="$beat_quads" -f "$build/files.f" \
    --Mdir "$build/obj" -o pixel_packer_tb > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
total_ms=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s%N)
  timeout 120 "$build/obj/pixel_packer_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  elapsed_ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$(( total_ms + elapsed_ms ))
  # Verilator's own closing report lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
    grep '^ERROR' "$log" | head -n 5
  fi
  grep '^FIGURE' "$log"
  echo "$verdict $name ${elapsed_ms} ms"
done
echo "all runs ${total_ms} ms"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
