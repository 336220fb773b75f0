#!/usr/bin/env bash
# Head link receiver unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/link
build=$root/build/units/link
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

# Build the testbench. The model files are compiled at -O1, because gcc takes
# twice as long at -O2 on the test sequence coroutine and the runs are no faster.
echo "[link] building the testbench with Verilator"
sources=("$root"/sim/ecp5/*.sv "$root/rtl/common/fg_pkg.sv" "$root/rtl/common/ram_sdp.sv"
         "$root/rtl/common/async_fifo.sv" "$root/rtl/common/reset_sync.sv" "$root/rtl/common/sync_bits.sv" "$root/rtl/common/reset_copy.sv"
         "$root/rtl/link/lane_receiver.sv" "$root/rtl/link/link_trainer.sv" "$root/rtl/link/link_receiver.sv"
         "$root/rtl/link/link_registers.sv" "$here/tb_link_receiver.sv")
if ! verilator --binary --timing --timescale 1ps/1fs -O2 -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
     -MAKEFLAGS "OPT_FAST=-O1" --top-module tb_link_receiver -Mdir "$build/obj" -o sim \
     "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "[link] the testbench did not build, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
simulator=$build/obj/sim

# Draw the runs: every bit position at several sub-bit phases with lane skews
# within half a bit, then one data lane a whole bit early or late, then a head
# that returns in the middle of a line at the full line rate, some with
# pixels that copy the training word
fractions="0.1 0.35 0.6 0.85"
[ $long -eq 1 ] && fractions="0.05 0.2 0.35 0.5 0.65 0.8 0.95"
python3 - "$fractions" > "$build/runs.txt" <<'EOF'
import random
import sys

bit = 25000 / 14
draw = random.Random(2024)
fractions = [float(value) for value in sys.argv[1].split()]
for position in range(7):
    for fraction in fractions:
        skews = [round(draw.uniform(-0.5, 0.5) * bit) for _ in range(5)]
        print(f"phase_{position}_{int(fraction * 100):02d} {round((position + fraction) * bit)} {' '.join(map(str, skews))}")
    for fraction in fractions[::2]:
        phase = round((position + fraction) * bit)
        quarter = [round(draw.uniform(-0.25, 0.25) * bit) for _ in range(5)]
        late = quarter[:3] + [round(bit)] + quarter[4:]
        early = [-round(bit)] + quarter[1:]
        print(f"late_lane3_{position}_{int(fraction * 100):02d} {phase} {' '.join(map(str, late))}")
        print(f"early_lane0_{position}_{int(fraction * 100):02d} {phase} {' '.join(map(str, early))}")
for position in range(7):
    phase = round((position + draw.uniform(0, 1)) * bit)
    for words in (1150, 1350):
        skews = [round(draw.uniform(-0.5, 0.5) * bit) for _ in range(5)]
        print(f"return_{position}_{words} {phase} {' '.join(map(str, skews))} +returning={words}")
for words in (600, 1250):
    skews = [0, 0, 0, round(bit), 0] if words == 600 else [-round(bit), 0, 0, 0, 0]
    print(f"return_skewed_{words} 900 {' '.join(map(str, skews))} +returning={words}")
for phase, words in ((900, 1250), (900, 1350), (1200, 1000), (1800, 1250)):
    print(f"return_training_pixels_{phase}_{words} {phase} 0 120 0 -200 90 +returning={words} +training_pixels")
EOF
echo "[link] $(grep -vc '^return' "$build/runs.txt") runs of lock, lines, clock lane failures, word errors, stopped head and retraining"
echo "[link] $(grep -c '^return' "$build/runs.txt") runs of a head returning mid-line"

# Run one case in the background: name, plusargs, and "broken" for a run that must fail
names=()
run_case() {
  local name=$1 plusargs=$2 kind=${3:-sweep}
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  (
    # shellcheck disable=SC2086
    timeout 300 "$simulator" $plusargs > "$build/runs/$name.log" 2>&1
    if [ "$kind" = broken ]; then
      if grep -q '^FAIL$' "$build/runs/$name.log"; then
        echo "PASS" > "$build/runs/$name.verdict"
        echo "[link] $name: the check failed on its wrong expectation, as it must"
      else
        echo "FAIL" > "$build/runs/$name.verdict"
        echo "[link] $name: the check passed a wrong expectation"
      fi
    elif [ "$(tail -n 20 "$build/runs/$name.log" | grep -c '^PASS$')" -eq 1 ]; then
      echo "PASS" > "$build/runs/$name.verdict"
    else
      echo "FAIL" > "$build/runs/$name.verdict"
      echo "[link] $name FAILED, see $build/runs/$name.log"
    fi
  ) &
}

while read -r name phase s0 s1 s2 s3 s4 returning; do
  run_case "$name" "${returning:-+full} +phase=$phase +skew0=$s0 +skew1=$s1 +skew2=$s2 +skew3=$s3 +skew4=$s4"
done < "$build/runs.txt"

# Show that each check fails on a wrong expectation
for check in lock_time words marker register margin prefix retrains clock_run error_window; do
  run_case "broken_$check" "+full +phase=900 +break=$check" broken
done
wait
echo "[link] sweep and broken checks done"

# Tally, with the lock times
passed=0
failed=0
for name in "${names[@]}"; do
  if grep -q "^PASS" "$build/runs/$name.verdict" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "    FAIL $name"
    grep "ERROR" "$build/runs/$name.log" 2>/dev/null | head -3 | sed 's/^/      /'
  fi
done
for kind in "first training" "retraining after the clock lane loss" "retraining after the error window" \
            "retraining after the error burst" "retraining after the stop" "returning head" \
            "returning head, training pixels"; do
  grep -h "\] $kind: locked after" "$build"/runs/[!b]*.log | sed 's/.*locked after \([0-9]*\) link clocks.*/\1/' \
    | sort -n | awk -v kind="$kind" '{ v[NR] = $1 } END { if (NR) printf "[link] %s: lock after %d to %d link clocks in %d runs\n", kind, v[1], v[NR], NR }'
  grep -h "\] $kind: smallest margin" "$build"/runs/[!b]*.log | sed 's/.*smallest margin \([0-9]*\) ps.*/\1/' \
    | sort -n | head -1 | awk -v kind="$kind" '{ printf "[link] %s: smallest data lane margin %d ps\n", kind, $1 }'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
