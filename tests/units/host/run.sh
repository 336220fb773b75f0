#!/usr/bin/env bash
# Host interface unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/host
build=${HOST_BUILD:-$root/build/units/host}
long=0

for argument in "$@"; do
  case $argument in
    --long) long=1 ;;
    *) echo "usage: $0 [--long]"; exit 2 ;;
  esac
done

rm -rf "$build/runs"
mkdir -p "$build/runs"
jobs=$(nproc)

# Write the scenarios while the testbench builds
runs=(control resets stream thumbnails)
[ $long -eq 1 ] && runs+=(wrap)
for name in "${runs[@]}"; do
  python3 "$here/host.py" write "$name" "$build/runs/$name" > "$build/runs/$name.write.log" 2>&1 &
done

sources=("$root/sim/ecp5/IDDRX1F.sv" "$root/sim/ecp5/ODDRX1F.sv" "$root/sim/ecp5/USRMCLK.sv" "$root/sim/ecp5/DP16KD.sv"
         "$root/rtl/common/fg_pkg.sv" "$root/rtl/host/host_pkg.sv" "$root/rtl/common/sync_bits.sv" "$root/rtl/common/reset_copy.sv"
         "$root/rtl/common/async_fifo.sv" "$root/rtl/common/ram_sdp.sv" "$root/rtl/common/ram_sdp_registered.sv")
for file in "$root"/rtl/host/*.sv; do
  [ "$(basename "$file")" = host_pkg.sv ] || sources+=("$file")
done
sources+=("$here/tb_host_domain.sv")

verilate() {
  local folder=$1
  shift
  verilator --binary --timing --timescale 1ps/1fs -O2 -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-ZERODLY -MAKEFLAGS "OPT_FAST=-O2" --top-module tb_host_domain -Mdir "$folder" -o sim "$@" \
    "${sources[@]}"
}

# The thumbnails run needs the thumbnails_dropped input. Without it the other runs are built apart, and
# every check of the thumbnails run counts as failed.
echo "[host] building the testbench with Verilator"
simulator=$build/obj/sim
unbuilt=""
if ! verilate "$build/obj" +define+THUMBNAILS_DROPPED_PORT > "$build/build.log" 2>&1; then
  echo "[host] the testbench with the thumbnails_dropped port did not build, see $build/build.log"
  grep -m 3 '%Error' "$build/build.log" | sed 's/^/    /'
  unbuilt=thumbnails
  echo "[host] building the testbench without the port for the other runs"
  simulator=$build/obj_base/sim
  if ! verilate "$build/obj_base" > "$build/build_base.log" 2>&1; then
    echo "[host] the testbench did not build, see $build/build_base.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi
wait

# Simulate every run at once
for name in "${runs[@]}"; do
  cat "$build/runs/$name.write.log"
  folder=$build/runs/$name
  if [ ! -f "$folder/plusargs.txt" ]; then
    echo "[host] $name: the scenario was not written"
    continue
  fi
  [ "$name" = "$unbuilt" ] && continue
  (
    # shellcheck disable=SC2046
    timeout 3000 "$simulator" $(cat "$folder/plusargs.txt") > "$folder/sim.log" 2>&1
    echo $? > "$folder/sim.status"
  ) &
done

# Show each run's progress as it goes
for name in "${runs[@]}"; do
  [ "$name" = "$unbuilt" ] && continue
  shown=0
  while [ -f "$build/runs/$name/plusargs.txt" ]; do
    finished=0
    [ -f "$build/runs/$name/sim.status" ] && finished=1
    lines=$(grep -c '^\[tb\]' "$build/runs/$name/sim.log" 2>/dev/null)
    if [ "${lines:-0}" -gt "$shown" ]; then
      grep '^\[tb\]' "$build/runs/$name/sim.log" | tail -n +$((shown + 1)) | sed "s/^\[tb\]/[host] $name:/"
      shown=$lines
    fi
    [ $finished -eq 1 ] && break
    sleep 2
  done
done
wait

# Check each run against the interface page
passed=0
failed=0
for name in "${runs[@]}"; do
  folder=$build/runs/$name
  if [ "$name" = "$unbuilt" ]; then
    cases=$(python3 "$here/host.py" cases "$name" "$folder" --all 2>/dev/null)
    for case in ${cases:-build}; do
      echo "[$name] FAIL $case (not built)"
      failed=$((failed + 1))
    done
    continue
  fi
  python3 "$here/host.py" check "$name" "$folder" 2>&1 | tee "$folder/check.log"
  tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$folder/check.log" | tail -n 1)
  if [ -z "$tally" ] || [ "$(cat "$folder/sim.status" 2>/dev/null)" != 0 ]; then
    echo "[host] $name did not run to its end, counted as one failure"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$tally" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$tally" | cut -d' ' -f3)))
done

# Show that every check fails on a planted fault in the captured traffic
planted=(control:wire control:headers control:arp control:destinations control:tb control:outputs
         control:phy resets:reset_timing resets:release resets:destinations stream:stream_headers
         stream:stream_records stream:stream_flush stream:latency stream:dropped stream:drain
         stream:host_mac stream:host_mac:window
         thumbnails:thumbnail_entries thumbnails:thumbnail_groups thumbnails:records_first
         thumbnails:thumbnail_latency thumbnails:thumbnails_off thumbnails:thumbnail_count
         thumbnails:thumbnail_reset)
for name in "${runs[@]}"; do
  [ -f "$build/runs/$name/expected.pickle" ] || continue
  for case in $(python3 "$here/host.py" cases "$name" "$build/runs/$name"); do
    planted+=("$name:answers:$case")
  done
done
mkdir -p "$build/runs/planted"
for entry in "${planted[@]}"; do
  name=${entry%%:*}
  fault=${entry#*:}
  [ -f "$build/runs/$name/events.txt" ] || continue
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  (
    python3 "$here/host.py" check "$name" "$build/runs/$name" --break "$fault" > "$build/runs/planted/$entry.log" 2>&1
    echo $? > "$build/runs/planted/$entry.status"
  ) &
done
wait
for entry in "${planted[@]}"; do
  status=$(cat "$build/runs/planted/$entry.status" 2>/dev/null)
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "[host] planted $entry: caught"
  elif [ -z "$status" ]; then
    failed=$((failed + 1))
    echo "[host] planted $entry: not run, no capture"
  else
    failed=$((failed + 1))
    echo "[host] planted $entry: NOT caught"
    tail -n 3 "$build/runs/planted/$entry.log" 2>/dev/null | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
