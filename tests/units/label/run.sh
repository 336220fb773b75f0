#!/usr/bin/env bash
# Label domain unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/label
build=$root/build/units/label
long=0

for argument in "$@"; do
  case $argument in
    --long) long=1 ;;
    *) echo "usage: $0 [--long]"; exit 2 ;;
  esac
done

rm -rf "$build/cases" "$build/random" "$build/sketches" "$build/runs" "$build/resets"
mkdir -p "$build/cases" "$build/random" "$build/sketches" "$build/runs" "$build/resets"

# Build the testbench
jobs=$(nproc)
echo "[label] building the testbench with Verilator"
sources=("$root/rtl/common/fg_pkg.sv" "$root/rtl/label/label_pkg.sv" "$root/rtl/common/ram_sdp.sv" "$root/rtl/common/reset_copy.sv")
for source in "$root"/rtl/label/*.sv; do
  [ "$source" = "$root/rtl/label/label_pkg.sv" ] || sources+=("$source")
done
if ! verilator --binary --timing --timescale 1ns/1ps -O2 -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
     -MAKEFLAGS "OPT_FAST=-O2" --top-module tb_label_domain -Mdir "$build/obj" -o sim \
     "${sources[@]}" "$here/tb_label_domain.sv" > "$build/build.log" 2>&1; then
  echo "[label] the testbench did not build, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
simulator=$build/obj/sim

# Convert the directed cases with the model, the 9,000-line streak only in the long set
directed=()
sketches=()
for sketch in "$root"/tests/cases/labeler/*.txt; do
  name=$(basename "$sketch" .txt)
  if [ "$name" = long_streak_absorbed_specks ] && [ $long -eq 0 ]; then
    continue
  fi
  directed+=("$name")
  sketches+=("$sketch")
done

# Draw the worst-line sketches, 512 runs a line on every head
cat > "$build/sketches/worst_line_unions.txt" <<'EOF'
lines 0 41
comb dark 1 37 4 0 512 7 3
comb dark 1 37 4 s0 512 7 3
comb dark 1 37 4 s1 512 7 3
comb dark 1 37 4 s2 512 7 3
comb dark 2 38 4 3 512 7 4
comb dark 2 38 4 s0+3 512 7 4
comb dark 2 38 4 s1+3 512 7 4
comb dark 2 38 4 s2+3 512 7 4
comb dark 3 39 4 0 512 7 3
comb dark 3 39 4 s0 512 7 3
comb dark 3 39 4 s1 512 7 3
comb dark 3 39 4 s2 512 7 3
EOF
cat > "$build/sketches/worst_line_closes.txt" <<'EOF'
lines 0 13
comb bright 1 11 2 0 512 7 2
comb bright 1 11 2 s0 512 7 2
comb bright 1 11 2 s1 512 7 2
comb bright 1 11 2 s2 512 7 2
comb bright 2 12 2 4 512 7 1
comb bright 2 12 2 s0+4 512 7 1
comb bright 2 12 2 s1+4 512 7 1
comb bright 2 12 2 s2+4 512 7 1
EOF

echo "[label] converting ${#directed[@]} directed and 2 worst-line cases with the model"
if ! (cd "$root/model" && python3 -m fgmodel.blobs "${sketches[@]}" "$build"/sketches/*.txt \
        --output "$build/cases") > "$build/model.log" 2>&1; then
  echo "[label] the model failed on the directed cases, see $build/model.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Write the cases around a domain reset, with their line ends and records from the model
echo "[label] writing the cases around a domain reset with the model"
if ! python3 "$here/reset_cases.py" "$build/resets" --sketches "$build/sketches" --cuts \
     > "$build/resets.log" 2>&1; then
  echo "[label] the model failed on the cases around a reset, see $build/resets.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Draw the seeded random webs, some near 16-bit and 32-bit line number wraps
random_count=32
random_lines=32
if [ $long -eq 1 ]; then
  random_count=200
  random_lines=96
fi
echo "[label] drawing random webs"
{
  python3 "$here/compare.py" random "$build/random" --seed 0 --count "$random_count" --lines "$random_lines"
  python3 "$here/compare.py" random "$build/random" --seed 1000 --count 8 --first-line 65520
  python3 "$here/compare.py" random "$build/random" --seed 2000 --count 4 --first-line 4294967200
  python3 "$here/compare.py" random "$build/random" --seed 3000 --count 2 --lines 256 --first-line 4000
  python3 "$here/compare.py" random "$build/random" --seed 900 --count 1 --first-line 70000
} > "$build/random.log" 2>&1
if ! (cd "$root/model" && python3 -m fgmodel.blobs "$build"/random/*/ --output "$build/random") \
     >> "$build/random.log" 2>&1; then
  echo "[label] the model failed on the random webs, see $build/random.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run one case in the background: name, case folder, plusargs, then compare options
names=()
run_case() {
  local name=$1 folder=$2 plusargs=$3
  shift 3
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  (
    # shellcheck disable=SC2086
    timeout 900 "$simulator" +case="$folder" +capture="$build/runs/$name.capture" $plusargs \
      > "$build/runs/$name.log" 2>&1
    python3 "$here/compare.py" check "$build/runs/$name.capture" "$folder" --name "$name" "$@" \
      > "$build/runs/$name.compare" 2>&1
    if grep -q "^PASS $name\$" "$build/runs/$name.compare"; then
      echo "[label] $name passed"
    else
      echo "[label] $name FAILED, see $build/runs/$name.compare"
    fi
  ) &
}

# Directed cases, clean and then with stalls and backpressure
for name in "${directed[@]}"; do
  run_case "$name" "$build/cases/$name" "+seed=1"
done
for name in "${directed[@]}"; do
  case $name in
    seam_scratch_specks|seam_streak_cuts*|long_streak_absorbed_specks)
      [ $long -eq 1 ] || continue ;;
  esac
  run_case "${name}_stalled" "$build/cases/$name" "+seed=7 +stall=30 +full=20" --drops-allowed
done

# Record FIFO short of room for about 100 clocks at a time, so records are dropped and counted
for name in back_to_back_full_lines slot_exhaustion diagonal_scratch_busy_line; do
  run_case "${name}_held" "$build/cases/$name" "+seed=11 +full=2 +full_hold=99" --drops-allowed
done

# Record FIFO full across several line ends, as if the stream read nothing, so those line ends
# are skipped and the next one carries their drops. One window crosses line 65,536.
run_case back_to_back_full_lines_no_room "$build/cases/back_to_back_full_lines" \
  "+seed=13 +no_room_after=2 +no_room_lines=2" --drops-allowed
run_case random_3000_no_room "$build/random/random_3000_4000" \
  "+seed=13 +stall=30 +no_room_after=100 +no_room_lines=3" --drops-allowed
run_case random_1000_no_room "$build/random/random_1000_65520" \
  "+seed=17 +no_room_after=12 +no_room_lines=5" --drops-allowed

# Random webs, stall and backpressure mix drawn from the seed
for folder in "$build"/random/random_*/; do
  name=$(basename "$folder")
  seed=${name#random_}
  seed=${seed%%_*}
  [ "$seed" = 900 ] && continue
  stall=$(( (seed % 2) * 30 ))
  full=$(( (seed / 2 % 2) * 20 ))
  drops=()
  [ $full -eq 0 ] || drops=(--drops-allowed)
  run_case "$name" "$folder" "+seed=$seed +stall=$stall +full=$full" "${drops[@]}"
done

# Worst lines, fed one line every 2,500 clocks, then as fast as they are read. The labeler must
# resolve a line within the line time and the merger must keep pace, while the record latency may
# reach two line times.
budget=2500
latency=5000
for name in worst_line_unions worst_line_closes; do
  run_case "$name" "$build/cases/$name" "+line_period=$budget" --budget "$budget" --latency "$latency"
  run_case "${name}_throughput" "$build/cases/$name" "" --budget "$budget" --spacing "$budget"
done

# Flush and line-number entries. The flush of the closes case must end its flush line within
# the budgets page's 7,666 clocks of the flush entry.
for folder in "$build"/resets/*/; do
  name=$(basename "$folder")
  options=()
  [ "$name" = flush_worst_line_closes ] && options=(--flush-budget 7666)
  run_case "$name" "$folder" "+seed=3" "${options[@]}"
done
run_case flush_lost_lines_stalled "$build/resets/flush_lost_lines" "+seed=9 +stall=30 +full=20" --drops-allowed

# Resets in mid-traffic, with entries shown while reset is held
run_case reset_during_record_burst "$build/cases/back_to_back_full_lines" \
  "+seed=3 +full=20 +show_in_reset +reset_entries=1000 +reset_cycles=12 +after=$build/random/random_900_70000" \
  --after "$build/random/random_900_70000" --drops-allowed
run_case reset_during_lines "$build/cases/label_reuse_seam" \
  "+seed=5 +stall=30 +show_in_reset +reset_entries=40 +reset_cycles=3 +after=$build/cases/u_shape_two_seams" \
  --after "$build/cases/u_shape_two_seams"

wait

# Check that the checker fails on bad captures
reference=u_shape_two_seams
checks=(checker_missing_record checker_record_after_line_end checker_drop_miscounted
        checker_drop_without_backpressure checker_over_budget checker_over_latency
        checker_missing_mark checker_extra_mark checker_record_mark checker_over_flush_budget
        checker_carried_drops_lost checker_skip_unmarked)
awk '/^R/ && !dropped { dropped = 1; next } 1' "$build/runs/$reference.capture" \
  > "$build/runs/checker_missing_record.capture"
awk '/^R/ && !held { held = $0; next } { print } /^E/ && held && !moved { print held; moved = 1 }' \
  "$build/runs/$reference.capture" > "$build/runs/checker_record_after_line_end.capture"
awk '/^E/ && !done { $4 = $4 + 1; done = 1 } 1' "$build/runs/$reference.capture" \
  > "$build/runs/checker_drop_miscounted.capture"
awk '/^R/ && !dropped { dropped = 1; next } /^E/ && dropped && !done { $4 = $4 + 1; done = 1 } 1' \
  "$build/runs/$reference.capture" > "$build/runs/checker_drop_without_backpressure.capture"
awk '/^M/ && !done { done = 1; next } 1' "$build/runs/flush_between_lines.capture" \
  > "$build/runs/checker_missing_mark.capture"
awk '{ print } /^E/ && !done { print "M " $2; done = 1 }' "$build/runs/flush_between_lines.capture" \
  > "$build/runs/checker_extra_mark.capture"
python3 -c '
import sys
lines = open(sys.argv[1]).read().splitlines()
for index, text in enumerate(lines):
    fields = text.split()
    if fields[0] == "R" and int(fields[2], 16) >> 20 & 1:
        lines[index] = f"R {fields[1]} {int(fields[2], 16) ^ 1 << 20:064x}"
        break
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
' "$build/runs/flush_between_lines.capture" "$build/runs/checker_record_mark.capture"
cp "$build/runs/flush_worst_line_closes.capture" "$build/runs/checker_over_flush_budget.capture"
awk '/^K/ { skipped = 1 } /^E/ && skipped && !done { $4 = 0; done = 1 } 1' \
  "$build/runs/random_3000_no_room.capture" > "$build/runs/checker_carried_drops_lost.capture"
awk '/^K/ && !done { done = 1; next } 1' \
  "$build/runs/random_3000_no_room.capture" > "$build/runs/checker_skip_unmarked.capture"
cp "$build/runs/$reference.capture" "$build/runs/checker_over_budget.capture"
cp "$build/runs/$reference.capture" "$build/runs/checker_over_latency.capture"
for name in "${checks[@]}"; do
  options=()
  [ "$name" = checker_drop_miscounted ] && options=(--drops-allowed)
  [ "$name" = checker_over_budget ] && options=(--budget 20)
  [ "$name" = checker_over_latency ] && options=(--latency 100)
  [ "$name" = checker_over_flush_budget ] && options=(--flush-budget 100)
  case_folder=$build/cases/$reference
  case $name in
    checker_*_mark) case_folder=$build/resets/flush_between_lines ;;
    checker_over_flush_budget) case_folder=$build/resets/flush_worst_line_closes ;;
    checker_carried_drops_lost|checker_skip_unmarked)
      case_folder=$build/random/random_3000_4000
      options=(--drops-allowed) ;;
  esac
  python3 "$here/compare.py" check "$build/runs/$name.capture" "$case_folder" --name "$name" \
    "${options[@]}" > "$build/runs/$name.compare" 2>&1
  if grep -q "^FAIL $name\$" "$build/runs/$name.compare"; then
    echo "[label] $name: the checker refused the bad capture, as it must"
    echo "PASS $name" > "$build/runs/$name.verdict"
  else
    echo "[label] $name: the checker accepted a bad capture"
    echo "FAIL $name" > "$build/runs/$name.verdict"
  fi
done

# Tally
passed=0
failed=0
echo "[label] results"
for name in "${names[@]}"; do
  if grep -q "^PASS $name\$" "$build/runs/$name.compare" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "    FAIL $name"
    grep -E "^  (testbench|missing|unexpected|record|line end of|[0-9]+ (lines|of))" "$build/runs/$name.compare" 2>/dev/null \
      | head -3 | sed 's/^/      /'
  fi
done
for name in "${checks[@]}"; do
  if grep -q "^PASS" "$build/runs/$name.verdict"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "    FAIL $name"
  fi
done

echo "[label] worst lines: WORST_LINE_CYCLES and line-end spacing at most $budget," \
     "first run to line end at most $latency"
flush=$(grep -o "[0-9]* label clocks from the first flush" "$build/runs/flush_worst_line_closes.compare" | grep -o "^[0-9]*")
echo "    flush of flush_worst_line_closes: ${flush:-not measured} clocks to the flush line's line end, at most 7666"
for name in worst_line_unions worst_line_closes; do
  worst=$(grep -o "worst line [0-9]*: [0-9]*" "$build/runs/$name.compare" | grep -o "[0-9]*$")
  register=$(grep -o "WORST_LINE_CYCLES at most [0-9]*" "$build/runs/$name.compare" | grep -o "[0-9]*$")
  spacing=$(grep -o "line ends at most [0-9]*" "$build/runs/${name}_throughput.compare" | grep -o "[0-9]*$")
  echo "    $name: WORST_LINE_CYCLES ${register:-not read}, line ends ${spacing:-not measured} clocks" \
       "apart unpaced, ${worst:-not measured} clocks from first run to line end paced"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
