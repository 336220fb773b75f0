#!/usr/bin/env bash
# Pixel domain unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/pixel
build=$root/build/units/pixel
long=0

for argument in "$@"; do
  case $argument in
    --long) long=1 ;;
    *) echo "usage: $0 [--long]"; exit 2 ;;
  esac
done

rm -rf "$build/runs" "$build/checker"
mkdir -p "$build/webs" "$build/runs" "$build/checker"
jobs=$(nproc)

# Check the window ring against the shifting ring
ring_options=()
[ $long -eq 1 ] && ring_options=(--long)
bash "$here/ring.sh" "${ring_options[@]}" 2>&1 | tee "$build/ring.log"
ring_tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/ring.log" | tail -n 1)

# Build the testbench
echo "[pixel] building the testbench with Verilator"
sources=("$root/rtl/common/fg_pkg.sv" "$root/rtl/common/sync_bits.sv" "$root/rtl/common/ram_sdp.sv" "$root/rtl/common/reset_copy.sv"
         "$root"/rtl/pixel/*.sv "$here/tb_pixel_domain.sv")
if ! verilator --binary --timing --timescale 1ns/1ps -O2 -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
     -MAKEFLAGS "OPT_FAST=-O2" --top-module tb_pixel_domain -Mdir "$build/obj" -o sim \
     "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "[pixel] the testbench did not build, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
simulator=$build/obj/sim

# Run the model on every web
webs=(ci_short plain_web_hold_short offset_target_slew head_blank_reload head_lost_midline
      run_overflow_short seam_straddlers pixel_reset_offsets)
if [ $long -eq 1 ]; then
  webs+=(burst_back_to_back head_unplugged seam_drift_steps plain_web_hold)
fi
echo "[pixel] running the model on ${#webs[@]} webs"
for web in "${webs[@]}"; do
  (
    cd "$root" && PYTHONPATH=model timeout 600 python3 -m fgmodel run "tests/cases/webs/$web.json" \
      --out "$build/webs/$web" --no-pixels > "$build/webs/$web.log" 2>&1
    # The records need the labeler model, the run dumps are written before it is called
    status=$?
    if [ $status -ne 0 ] && [ $status -ne 2 ]; then
      echo "[pixel] the model failed on $web, see $build/webs/$web.log"
    fi
  ) &
done
wait

# Run one test in the background: name, web, plusargs, then compare options
names=()
run_test() {
  local name=$1 web=$2 plusargs=$3
  shift 3
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  (
    mkdir -p "$build/runs/$name"
    # shellcheck disable=SC2086
    timeout 600 "$simulator" +case="$build/webs/$web" +out="$build/runs/$name" $plusargs \
      > "$build/runs/$name.log" 2>&1
    python3 "$here/compare.py" check "$build/runs/$name" "$build/webs/$web" --name "$name" "$@" \
      > "$build/runs/$name.compare" 2>&1
    if grep -q "^PASS $name\$" "$build/runs/$name.compare"; then
      echo "[pixel] $name passed"
    else
      echo "[pixel] $name FAILED, see $build/runs/$name.compare"
    fi
  ) &
}

run_test seams_short ci_short ""
run_test correlator_hold plain_web_hold_short ""
run_test offset_slew offset_target_slew ""
run_test head_blank head_blank_reload ""
run_test head_lost_midline head_lost_midline "+loss_head=1 +loss_line=14 +loss_word=700 +loss_lines=3"
run_test run_overflow run_overflow_short ""
run_test reset_midline ci_short "+reset_line=20 +reset_word=1000" --restart 20
run_test reset_offsets pixel_reset_offsets "+reset_line=24 +reset_word=1000"
run_test label_reset ci_short "+label_reset_line=12 +label_reset_word=700 +label_reset_lines=3"
run_test label_then_pixel_reset ci_short "+label_reset_line=6 +label_reset_word=300 +label_reset_lines=1 +reset_line=20 +reset_word=1000" --restart 20
run_test slow_trigger head_blank_reload "+period=3333"
run_test seam_straddlers seam_straddlers ""
if [ $long -eq 1 ]; then
  run_test burst_back_to_back burst_back_to_back ""
  run_test head_unplugged head_unplugged ""
  run_test seam_drift_steps seam_drift_steps ""
  run_test plain_web_hold plain_web_hold ""
fi

# Show that the testbench's own checks fail on a wrong expectation
tb_checks=()
run_broken() {
  local name=$1 web=$2 plusargs=$3
  tb_checks+=("$name")
  (
    mkdir -p "$build/checker/$name"
    # shellcheck disable=SC2086
    timeout 300 "$simulator" +case="$build/webs/$web" +out="$build/checker/$name" $plusargs \
      > "$build/checker/$name.log" 2>&1
    if grep -q "^errors [1-9]" "$build/checker/$name/status.txt" 2>/dev/null; then
      echo "[pixel] $name: the testbench reported the wrong expectation, as it must"
      echo "PASS" > "$build/checker/$name.verdict"
    else
      echo "[pixel] $name: the testbench did not notice the wrong expectation"
      echo "FAIL" > "$build/checker/$name.verdict"
    fi
  ) &
}

run_broken tb_trigger_tag ci_short "+lines=3 +break=tag"
run_broken tb_link_fifo_depth head_blank_reload "+lines=14 +break=fifo"
run_broken tb_first_access ci_short "+lines=3 +break=first_access +reset_line=1 +reset_word=500"
run_broken tb_trigger_parity ci_short "+lines=3 +break=parity"
run_broken tb_lockstep ci_short "+lines=3 +break=lockstep"
run_broken tb_last_peak ci_short "+lines=16 +break=last_peak"
run_broken tb_register_status ci_short "+lines=3 +break=status"
run_broken tb_stream ci_short "+lines=3 +break=stream"
wait

# Show that the checker passes a correct capture and fails each broken one
python3 "$here/compare.py" fake "$build/webs/ci_short" "$build/checker/correct" > /dev/null
checks=(checker_correct checker_run_value checker_lost_line checker_seam_gain checker_window
        checker_register checker_testbench_error checker_unfinished checker_seam_jump
        checker_flush_entry checker_line_number)
for name in "${checks[@]}"; do
  [ "$name" = checker_correct ] && continue
  cp -r "$build/checker/correct" "$build/checker/$name"
done
sed -i '0,/^R /s/^\(R [0-9]* [0-9]* [0-9]* [0-9]*\) \([0-9]*\)$/\1 1\2/' "$build/checker/checker_run_value/runs2.txt"
sed -i '0,/^L /{/^L /d}' "$build/checker/checker_lost_line/runs0.txt"
sed -i '5s/ \([0-9]*\)$/ 1\1/' "$build/checker/checker_seam_gain/seams.txt"
sed -i '1s/^\([0-9]* [0-9]*\) 1 /\1 0 /' "$build/checker/checker_window/windows.txt"
sed -i 's/^MISSED_LINES 3 1$/MISSED_LINES 3 2/' "$build/checker/checker_register/registers.txt"
echo "errors 1" > "$build/checker/checker_testbench_error/status.txt"
echo "done" >> "$build/checker/checker_testbench_error/status.txt"
echo "errors 0" > "$build/checker/checker_unfinished/status.txt"
sed -i '6s/^\([0-9]*\) \([-0-9]*\) /\1 2 /' "$build/checker/checker_seam_jump/seams.txt"
sed -i '1s/^F 0 /F 1 /' "$build/checker/checker_flush_entry/runs1.txt"
rm -rf "$build/checker/checker_line_number"
cp -r "$build/runs/label_reset" "$build/checker/checker_line_number"
sed -i 's/^N \([0-9]*\)$/N 1\1/' "$build/checker/checker_line_number/runs2.txt"
for name in "${checks[@]}"; do
  folder=$build/checker/$name
  [ "$name" = checker_correct ] && folder=$build/checker/correct
  python3 "$here/compare.py" check "$folder" "$build/webs/ci_short" --name "$name" \
    > "$build/checker/$name.compare" 2>&1
  if [ "$name" = checker_correct ]; then
    verdict=PASS
    grep -q "^PASS $name\$" "$build/checker/$name.compare" || verdict=FAIL
  else
    verdict=FAIL
    grep -q "^FAIL $name\$" "$build/checker/$name.compare" && verdict=PASS
  fi

  # Make sure the slew check itself saw the jump, not only the model comparison
  if [ "$name" = checker_seam_jump ] && ! grep -q "^  seam slew: 2 difference" "$build/checker/$name.compare"; then
    verdict=FAIL
  fi
  echo "$verdict" > "$build/checker/$name.verdict"
  if [ $verdict = PASS ]; then
    echo "[pixel] $name: the checker gave the right verdict"
  else
    echo "[pixel] $name: the checker gave the wrong verdict, see $build/checker/$name.compare"
  fi
done

# Tally
passed=0
failed=0
echo "[pixel] results"
for name in "${names[@]}"; do
  if grep -q "^PASS $name\$" "$build/runs/$name.compare" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "    FAIL $name"
    grep -E "^    " "$build/runs/$name.compare" 2>/dev/null | head -3 | sed 's/^    /      /'
  fi
done
for name in "${tb_checks[@]}" "${checks[@]}"; do
  if grep -q "^PASS" "$build/checker/$name.verdict" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "    FAIL $name"
  fi
done

if [ -z "$ring_tally" ]; then
  failed=$((failed + 1))
  echo "    FAIL window ring, no tally"
else
  passed=$((passed + $(echo "$ring_tally" | cut -d' ' -f1)))
  ring_failed=$(echo "$ring_tally" | cut -d' ' -f3)
  failed=$((failed + ring_failed))
  [ "$ring_failed" -eq 0 ] || echo "    FAIL window ring, $ring_failed of its checks"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
