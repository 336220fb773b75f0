#!/usr/bin/env bash
# Memory domain unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/memory
build=$root/build/units_memory
long=0

for argument in "$@"; do
  case $argument in
    --long) long=1 ;;
    *) echo "usage: $0 [--long]"; exit 2 ;;
  esac
done

rm -rf "$build/runs" "$build/webs"
mkdir -p "$build/runs" "$build/webs"
jobs=$(nproc)

# Run the model on the webs while the testbench builds
echo "[memory] running the model on 5 webs"
(
  for web in ci_short offset_target_slew head_lost_midline; do
    PYTHONPATH=$root/model python3 -m fgmodel run "$root/tests/cases/webs/$web.json" --out "$build/webs/$web" \
      > "$build/webs/$web.log" 2>&1 &
  done
  for web in offsets_plus16 offsets_minus16; do
    PYTHONPATH=$root/model python3 -m fgmodel run "$root/tests/cases/webs/$web.json" --out "$build/webs/$web" \
      --pixels > "$build/webs/$web.log" 2>&1 &
  done
  wait
) &
model_job=$!

echo "[memory] building the testbench with Verilator"
sources=("$root/rtl/common/fg_pkg.sv" "$root/rtl/common/sync_bits.sv" "$root/rtl/common/reset_sync.sv" "$root/rtl/common/reset_copy.sv"
         "$root/rtl/common/async_fifo.sv" "$root/rtl/common/ram_sdp.sv" "$root/rtl/common/ram_sdp_registered.sv"
         "$root/sim/ecp5/DP16KD.sv" "$root"/rtl/memory/*.sv
         "$root/rtl/host/memory_registers.sv" "$root/tests/models/sdram_model.sv" "$here/tb_memory_domain.sv")
if ! verilator --binary --timing --timescale 1ns/1ps -O2 -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
     -Wno-INITIALDLY -Wno-ZERODLY -MAKEFLAGS "OPT_FAST=-O2" --top-module tb_memory_domain -Mdir "$build/obj" \
     -o sim "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "[memory] the testbench did not build, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Test the SDRAM model's read timing on its own, then with every case expecting it a clock late
echo "[memory] building and running the SDRAM model test"
model_cases=(read_cl3 read_cl2 dqm_read_latency write_after_read write_after_read_ends write_after_masked_read)
if verilator --binary --timing --timescale 1ns/1ps -O1 -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
     -Wno-ZERODLY --top-module tb_sdram_model -Mdir "$build/model_obj" -o sim "$root/tests/models/sdram_model.sv" \
     "$here/tb_sdram_model.sv" > "$build/model_build.log" 2>&1; then
  timeout 60 "$build/model_obj/sim" +verilator+error+limit+1000000 > "$build/model_test.log" 2>&1
  timeout 60 "$build/model_obj/sim" +verilator+error+limit+1000000 +break=late > "$build/model_test_late.log" 2>&1
else
  echo "[memory] the SDRAM model test did not build, see $build/model_build.log"
  : > "$build/model_test.log"
  : > "$build/model_test_late.log"
fi

wait $model_job
for web in ci_short offset_target_slew head_lost_midline offsets_plus16 offsets_minus16; do
  if [ ! -f "$build/webs/$web/history.u8" ]; then
    echo "[memory] the model failed on $web, see $build/webs/$web.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Write one run's inputs: name, web, then the options of memory.py prepare
prepare() {
  local name=$1 web=$2
  shift 2
  python3 "$here/memory.py" prepare "$build/webs/$web" "$build/runs/$name" "$@" | sed 's/^/[memory] /'
}

# Simulate one run in the background: name, then plusargs
simulate() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  (
    timeout 1200 "$build/obj/sim" +folder="$build/runs/$name" +verilator+error+limit+1000000 "$@" \
      > "$build/runs/$name/sim.log" 2>&1
    echo $? > "$build/runs/$name/sim.status"
    echo "[memory] $name simulated, $(grep -c '^ERROR' "$build/runs/$name/sim.log") testbench errors"
  ) &
}

# Each run: its name, the checks that it must pass, the options of the checker and of the testbench
all=history,thumbnails,order,protocol,registers,reset,bandwidth,setup,read_words
runs=()
declare -A checks_of options_of plusargs_of
add_run() {
  local name=$1
  runs+=("$name")
  checks_of[$name]=$2
  options_of[$name]=$3
  plusargs_of[$name]=$4
}

# Stitching, ring and thumbnails on the model's webs
prepare ci_short ci_short --lines 48 --model-records --thumb 32 16
add_run ci_short $all "" "+thumb_width=32 +thumb_height=16"
prepare offset_slew_wrap offset_target_slew --lines 40 --first-line 4070 --model-records --draw 1 \
  --draw-from 30 --lag 0 10 --thumb 64 16 --clipped 38 --seed 2
add_run offset_slew_wrap $all "" "+thumb_width=64 +thumb_height=16"
prepare lost_midline head_lost_midline --lines 32 --first-line 65530 --model-records --lost 1:14:700 \
  --thumb 16 8 --seed 3
add_run lost_midline $all "" "+thumb_width=16 +thumb_height=8"
prepare offsets_plus16 offsets_plus16 --sources 0:24 --lines 24 --draw 2 --draw-from 8 --lag 0 6 \
  --thumb 256 8 --seed 4
add_run offsets_plus16 $all "" "+thumb_width=256 +thumb_height=8"
prepare offsets_minus16 offsets_minus16 --sources 0:24 --lines 48 --first-line 9000 --draw 2 --draw-from 20 \
  --lag 16 30 --thumb 8 32 --seed 5
add_run offsets_minus16 $all "" "+thumb_width=8 +thumb_height=32"
prepare stalled ci_short --lines 48 --model-records --draw 1 --draw-from 20 --thumb 64 32 --seed 6
add_run stalled $all "" "+thumb_width=64 +thumb_height=32 +stall=60 +seed=6"

# Full line rate with the thumbnail stream saturated, then faster lines
prepare rate_30k offsets_plus16 --sources 0:24 --lines 100 --period 3333 --draw 2 --draw-from 66 \
  --draw-until 90 --lag 34 40 --thumb 64 64 --seed 7
add_run rate_30k $all "" "+thumb_width=64 +thumb_height=64"
prepare rate_39k offsets_plus16 --sources 0:24 --lines 60 --period 2570 --draw 10 --draw-from 10 \
  --draw-until 22 --delay 50 --lag 8 30 --thumb 64 8 --seed 8
add_run rate_39k $all "" "+thumb_width=64 +thumb_height=8"
sweep=(2150)
[ $long -eq 1 ] && sweep=(2300 2150 2100 2075)
for period in "${sweep[@]}"; do
  prepare rate_full_$period offsets_plus16 --sources 0:24 --lines 60 --period "$period" --density full \
    --draw 10 --draw-from 10 --draw-until 22 --delay 50 --lag 8 30 --thumb 64 8 --seed 9
  add_run rate_full_$period $all "" "+thumb_width=64 +thumb_height=8"
done

# Resets in mid-traffic
prepare reset_memory_midline ci_short --lines 48 --model-records --draw 1 --draw-from 10 --lag 0 12 \
  --thumb 32 16 --seed 10
add_run reset_memory_midline $all "" "+thumb_width=32 +thumb_height=16 +memory_reset_row=20 \
+memory_reset_word=1000 +memory_reset_clocks=24 +overruns_seen"
prepare reset_memory_line_end ci_short --lines 40 --model-records --draw 1 --draw-from 10 --lag 0 12 \
  --thumb 32 16 --seed 11
add_run reset_memory_line_end $all "" "+thumb_width=32 +thumb_height=16 +memory_reset_row=20 \
+memory_reset_word=2047 +memory_reset_clocks=24 +start_at_release +overruns_seen"
prepare reset_pixel ci_short --lines 40 --restart 17 --draw 1 --draw-from 26 --lag 0 4 --thumb 32 8 \
  --untouched 3000 --seed 12
add_run reset_pixel $all "" "+thumb_width=32 +thumb_height=8 +pixel_reset_row=16 +pixel_reset_word=900 \
+pixel_reset_clocks=30 +garbage_in_reset +restart_gap=8"
prepare reset_pixel_first_clock ci_short --lines 24 --restart 17 --thumb 32 8 --seed 12
add_run reset_pixel_first_clock history "" "+thumb_width=32 +thumb_height=8 +pixel_reset_row=16 \
+pixel_reset_word=900 +pixel_reset_clocks=30"

# More requests than the queue holds, records two clocks apart, and a link that takes nothing
prepare queue_full ci_short --lines 40 --burst 5 150 --spacing 32 --lag -20 -10 --thumb 8 8 --seed 13
add_run queue_full $all --queue-full "+thumb_width=8 +thumb_height=8"
prepare queue_gaps ci_short --lines 40 --burst 5 400 --spacing 32 --lag -20 -10 --line-ends 0.6 --thumb 8 8 \
  --seed 18
add_run queue_gaps $all --queue-full "+thumb_width=8 +thumb_height=8"
prepare records_close ci_short --lines 40 --burst 24 40 --spacing 2 --lag 10 14 --thumb 8 8 --seed 14
add_run records_close $all "" "+thumb_width=8 +thumb_height=8"
prepare link_full offsets_plus16 --sources 0:24 --lines 330 --period 2150 --density full --draw 1 \
  --draw-from 12 --draw-until 40 --lag 10 20 --thumb 64 8 --dump-limit 60 --seed 15
add_run link_full $all --link-full "+thumb_width=64 +thumb_height=8 +ready_low_row=20 +ready_low_rows=290"

# The window of a blob 610 lines long, whose last row was written 300 lines before its record came
prepare long_blob offsets_plus16 --sources 0:24 --lines 640 --period 2150 --density full --long-blob 630 20 610 \
  --thumb 64 8 --dump-limit 60 --seed 17
add_run long_blob $all "" "+thumb_width=64 +thumb_height=8"

# Windows overwritten in the ring, more than 4,096 lines on
if [ $long -eq 1 ]; then
  prepare overwritten offsets_plus16 --sources 0:24 --lines 4200 --period 2150 --density full \
    --old 4180 4110 4150 8 --thumb 64 8 --dump-limit 200 --seed 16
  add_run overwritten $all "" "+thumb_width=64 +thumb_height=8"
fi

# Broken inputs, each of which must make the named check fail
prepare break_timing ci_short --lines 24 --model-records --draw 3 --draw-from 18 --lag 16 18 --thumb 32 16
prepare break_reset ci_short --lines 30 --model-records --thumb 32 16
prepare break_overload offsets_plus16 --sources 0:24 --lines 40 --period 1600 --density full --draw 10 \
  --draw-from 10 --lag 8 30 --thumb 64 8
declare -A broken_plusargs=(
  [t_rcd]="+sdram_t_rcd=30" [t_rp]="+sdram_t_rp=30" [t_ras]="+sdram_t_ras=70" [t_rc]="+sdram_t_rc=90"
  [t_wr]="+sdram_t_wr=40" [t_rrd]="+sdram_t_rrd=20" [t_rfc]="+sdram_t_rfc=80"
  [refresh]="+sdram_t_refi=6000" [init]="+sdram_init_refreshes=9" [power_up]="+sdram_power_up=5000"
  [cas_clock]="+sdram_t_ck_cl3=9.0" [cas_latency]="+sdram_cas_latency=2" [clock_phase]="+clock_lag=4.0"
  [registers]="+break=registers" [setup]="+limit=2000")
for name in "${!broken_plusargs[@]}"; do
  cp -r "$build/runs/break_timing" "$build/runs/break_$name"
done
rm -rf "$build/runs/break_timing"

# Simulate everything, as many at once as there are cores, the longest runs first
slow=(overwritten long_blob link_full rate_30k)
declare -A started
for name in "${slow[@]}" "${runs[@]}"; do
  [ -n "${plusargs_of[$name]+set}" ] && [ -z "${started[$name]+set}" ] || continue
  started[$name]=1
  # shellcheck disable=SC2086
  simulate "$name" ${plusargs_of[$name]}
done
for name in "${!broken_plusargs[@]}"; do
  # shellcheck disable=SC2086
  simulate break_$name +thumb_width=32 +thumb_height=16 ${broken_plusargs[$name]}
done
simulate break_reset +thumb_width=32 +thumb_height=16 +memory_reset_row=12 +memory_reset_word=1000 \
  +memory_reset_clocks=24 +overruns_seen +break=reset
simulate break_overload +thumb_width=64 +thumb_height=8
wait

# Check every run, all at once
echo "[memory] checking"
for name in "${runs[@]}"; do
  # shellcheck disable=SC2086
  python3 "$here/memory.py" check "$build/runs/$name" --checks "${checks_of[$name]}" ${options_of[$name]} \
    > "$build/runs/$name.check" 2>&1 &
done

# A broken input passes when the named check fails
broken=()
check_broken() {
  local name=$1 folder=$2 check=$3
  shift 3
  broken+=("$name:$check")
  python3 "$here/memory.py" check "$build/runs/$folder" --checks "$check" --name "$name" "$@" \
    > "$build/runs/$name.check" 2>&1 &
}
check_broken break_history offsets_plus16 history --break history
check_broken break_seam offsets_plus16 history --break seam
check_broken break_metadata offsets_minus16 history --break metadata
check_broken break_thumbnail ci_short thumbnails --break thumbnail
check_broken break_thumbnail_header offsets_plus16 thumbnails --break thumbnail_header
check_broken break_dropped offset_slew_wrap thumbnails --break dropped
check_broken break_order offset_slew_wrap order --break order
check_broken break_lost queue_gaps thumbnails --queue-full --break lost
for name in t_rcd t_rp t_ras t_rc t_wr t_rrd t_rfc refresh init power_up cas_clock; do
  check_broken break_$name break_$name protocol
done
check_broken break_cas_latency break_cas_latency thumbnails
check_broken break_read_words break_cas_latency read_words
check_broken break_clock_phase break_clock_phase thumbnails
check_broken break_registers break_registers registers
check_broken break_setup break_setup setup
check_broken break_reset break_reset reset
check_broken break_overload break_overload bandwidth
wait

# Read the listed misses, known RTL faults that stay in the tally
declare -A listed
while read -r item reason; do
  [ -n "$item" ] && [ "${item:0:1}" != "#" ] && listed[$item]=$reason
done < "$here/listed_misses.txt"

# Tally
passed=0
failed=0
listed_count=0
misses=()
for name in "${runs[@]}"; do
  grep -v '^PASS' "$build/runs/$name.check" | sed 's/^/[memory] /'
  for check in ${checks_of[$name]//,/ }; do
    if grep -q "^PASS $name:$check\$" "$build/runs/$name.check"; then
      if [ -n "${listed[$name:$check]+set}" ]; then
        failed=$((failed + 1))
        misses+=("$name:$check (listed as a miss but passes, take it off the list)")
      else
        passed=$((passed + 1))
      fi
    elif [ -n "${listed[$name:$check]+set}" ]; then
      listed_count=$((listed_count + 1))
      echo "[memory] LISTED MISS $name:$check, ${listed[$name:$check]}"
    else
      failed=$((failed + 1))
      misses+=("$name:$check")
    fi
  done
done
for item in "${broken[@]}"; do
  name=${item%%:*}
  check=${item#*:}
  if grep -q "^FAIL $name:$check\$" "$build/runs/$name.check"; then
    echo "[memory] $name: $check failed, as it must"
    passed=$((passed + 1))
  else
    echo "[memory] $name: $check did not fail"
    failed=$((failed + 1))
    misses+=("$name:$check (did not fail)")
  fi
done

for name in "${model_cases[@]}"; do
  if grep -q "^PASS $name\$" "$build/model_test.log" && grep -q '^\[tb\] finished' "$build/model_test.log"; then
    passed=$((passed + 1))
  else
    grep "^FAIL $name:" "$build/model_test.log" | sed 's/^/[memory] model test: /'
    failed=$((failed + 1))
    misses+=("model_test:$name")
  fi
  if grep -q "^FAIL $name:" "$build/model_test_late.log"; then
    echo "[memory] model test $name failed on the late timing, as it must"
    passed=$((passed + 1))
  else
    echo "[memory] model test $name did not fail on the late timing"
    failed=$((failed + 1))
    misses+=("model_test_late:$name (did not fail)")
  fi
done

for miss in "${misses[@]}"; do
  echo "[memory] FAIL $miss"
done
echo "[memory] $listed_count listed misses"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
