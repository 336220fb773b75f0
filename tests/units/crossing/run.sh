#!/usr/bin/env bash
# Crossing block and register bridge unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/crossing
build=${CROSSING_BUILD:-$root/build/units/crossing}
cases=40

for argument in "$@"; do
  case $argument in
    --long) cases=400 ;;
    *) echo "usage: $0 [--long]"; exit 2 ;;
  esac
done

mkdir -p "$build"
common=("$root/rtl/common/fg_pkg.sv" "$root/rtl/common/sync_bits.sv" "$root/rtl/common/reset_sync.sv")
benches=(tb_crossings tb_register_bridge)
declare -A sources=(
  [tb_crossings]="$root/rtl/common/sync_value.sv $root/rtl/common/ram_sdp.sv $root/rtl/common/async_fifo.sv
                  $root/rtl/top/crossings.sv"
  [tb_register_bridge]="$root/rtl/host/register_bridge.sv"
)

# Build each testbench with a routing skew of up to 6 ns on every
# synchroniser input and a 0.5 ns window in which a changing bit resolves
# either way. The skew is within the routed bound of the shortest period
# that a crossing meets.
passed=0
failed=0
for bench in "${benches[@]}"; do
  echo "[crossing] building $bench with Verilator"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ps/1fs -O2 -Wno-fatal -Wno-lint -Wno-style \
       +define+SYNC_SKEW=6000 +define+SYNC_WINDOW=500 -I"$here" --top-module "$bench" \
       -Mdir "$build/$bench" -o sim "${common[@]}" ${sources[$bench]} "$here/$bench.sv" \
       > "$build/$bench.build.log" 2>&1; then
    echo "[crossing] $bench did not build, see $build/$bench.build.log"
    grep -m 3 '%Error' "$build/$bench.build.log" | sed 's/^/    /'
    failed=$((failed + 1))
    continue
  fi

  # Run the reset cases and keep the tally
  echo "[crossing] running $bench with $cases trials a case"
  timeout 900 "$build/$bench/sim" +cases=$cases > "$build/$bench.log" 2>&1
  status=$?
  grep '^\[tb\]' "$build/$bench.log" | sed "s/^\[tb\]/[crossing] $bench:/"
  tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$bench.log" | tail -n 1)
  if [ -z "$tally" ] || [ $status -ne 0 ]; then
    echo "[crossing] $bench did not run to its end (status $status)"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$tally" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$tally" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
