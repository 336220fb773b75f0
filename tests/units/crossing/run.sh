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
common=("$root/rtl/common/fg_pkg.sv" "$root/rtl/common/sync_bits.sv" "$root/rtl/common/reset_sync.sv"
        "$root/rtl/common/reset_copy.sv")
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

# Build the first-access testbench on the ports as they are, and on copies
# in which each plusarg +plant_<name> makes one port take a transfer in reset
first_sources=("$root/rtl/common/ram_sdp.sv" "$root/rtl/common/ram_sdp_registered.sv" "$root/sim/ecp5/DP16KD.sv"
               "$here/fifo_port.sv" "$here/bridge_port.sv" "$here/tb_first_access.sv")
planted=$build/planted
mkdir -p "$planted"
echo "[crossing] planting faults in copies of async_fifo and register_bridge"
if ! python3 "$here/plant.py" "$root" "$planted"; then
  echo "[crossing] the faults could not be planted, counted as one failure"
  failed=$((failed + 1))
fi

first_built=()
for variant in ports planted; do
  if [ $variant = ports ]; then
    ports=("$root/rtl/common/async_fifo.sv" "$root/rtl/host/register_bridge.sv")
  else
    ports=("$planted/async_fifo.sv" "$planted/register_bridge.sv")
  fi
  echo "[crossing] building tb_first_access on the $variant with Verilator"
  if verilator --binary --timing --timescale 1ps/1fs -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style \
       +define+SYNC_SKEW=6000 +define+SYNC_WINDOW=500 -I"$here" --top-module tb_first_access \
       -Mdir "$build/tb_first_access_$variant" -o sim "${common[@]}" "${ports[@]}" "${first_sources[@]}" \
       > "$build/tb_first_access_$variant.build.log" 2>&1; then
    first_built+=("$variant")
  else
    echo "[crossing] tb_first_access on the $variant did not build, see $build/tb_first_access_$variant.build.log"
    grep -m 3 '%Error' "$build/tb_first_access_$variant.build.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

# Run the first accesses and tally them, apart from the listed misses
declare -A listed
while read -r item reason; do
  [ -n "$item" ] && [ "${item:0:1}" != "#" ] && listed[$item]=$reason
done < "$here/listed_misses.txt"

if [[ " ${first_built[*]} " == *" ports "* ]]; then
  echo "[crossing] running tb_first_access with $cases resets of each domain"
  timeout 900 "$build/tb_first_access_ports/sim" +cases=$cases > "$build/tb_first_access.log" 2>&1
  status=$?
  grep '^\[tb\]' "$build/tb_first_access.log" | grep -v -E '^\[tb\] (PASS|FAIL) [a-z_]+\.[a-z_]+$' |
    sed 's/^\[tb\]/[crossing] tb_first_access:/'
  if ! grep -q -E '^[0-9]+ passed, [0-9]+ failed$' "$build/tb_first_access.log" || [ $status -ne 0 ]; then
    echo "[crossing] tb_first_access did not run to its end (status $status)"
    failed=$((failed + 1))
  else
    listed_count=0
    while read -r verdict check; do
      if [ "$verdict" = PASS ] && [ -n "${listed[$check]+set}" ]; then
        echo "[crossing] FAIL $check is listed as a miss but passes, take it off the list"
        failed=$((failed + 1))
      elif [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
      elif [ -n "${listed[$check]+set}" ]; then
        listed_count=$((listed_count + 1))
        echo "[crossing] LISTED MISS $check, ${listed[$check]}"
      else
        echo "[crossing] FAIL $check"
        failed=$((failed + 1))
      fi
    done < <(sed -n -E 's/^\[tb\] (PASS|FAIL) ([a-z_]+\.[a-z_]+)$/\1 \2/p' "$build/tb_first_access.log")
    for check in "${!listed[@]}"; do
      if ! grep -q -E "^\[tb\] (PASS|FAIL) $check\$" "$build/tb_first_access.log"; then
        echo "[crossing] FAIL listed miss $check was not run"
        failed=$((failed + 1))
      fi
    done
    echo "[crossing] $listed_count listed misses"
  fi
else
  failed=$((failed + 1))
fi

# Show that every reset check fails on a port that takes a transfer in reset
fifos="link_left_fifo link_right_fifo run_fifo history_fifo record_fifo frame_fifo"
bridges="bridge_link_left bridge_link_right bridge_pixel bridge_label"
declare -A must_fail=(
  [fifo_write_in_reset]=$(for port in $fifos; do echo -n "$port.write_release $port.words "; done)
  [fifo_read_in_reset]=$(for port in $fifos; do echo -n "$port.read_release $port.words "; done)
  [bridge_memory_in_reset]=$(for port in $bridges; do echo -n "$port.memory_reset "; done)
  [bridge_destination_in_reset]=$(for port in $bridges; do echo -n "$port.destination_reset "; done)
)
for plant in fifo_write_in_reset fifo_read_in_reset bridge_memory_in_reset bridge_destination_in_reset; do
  if [[ " ${first_built[*]} " != *" planted "* ]]; then
    echo "[crossing] planted $plant: not run, counted as one failure"
    failed=$((failed + 1))
    continue
  fi
  timeout 900 "$build/tb_first_access_planted/sim" +cases=8 "+plant_$plant" > "$planted/$plant.log" 2>&1
  missed=()
  for check in ${must_fail[$plant]}; do
    grep -q "^\[tb\] FAIL $check\$" "$planted/$plant.log" || missed+=("$check")
  done
  if [ ${#missed[@]} -eq 0 ]; then
    echo "[crossing] planted $plant: caught by $(echo ${must_fail[$plant]} | wc -w) checks"
    passed=$((passed + 1))
  else
    echo "[crossing] planted $plant: NOT caught by ${missed[*]}, see $planted/$plant.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
