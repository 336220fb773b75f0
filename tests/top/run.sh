#!/usr/bin/env bash
# Top-level testbench runner

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/top
mode=${1:-short}
export PYTHONPATH=$root/model

case $mode in
  short|powerup|long|resets|xcheck|xnetlist|netlist|coverage) ;;
  *) echo "usage: $0 short|powerup|long|resets|xcheck|xnetlist|netlist|coverage"; exit 2 ;;
esac

build=${TOP_BUILD:-$root/build/top/$mode}
mkdir -p "$build"
build=$(cd "$build" && pwd)
started=$(date +%s)

# RTL in dependency order, packages first
rtl_dir=${TOP_RTL_DIR:-$root/rtl}
packages=("$rtl_dir/common/fg_pkg.sv")
for package in "$rtl_dir"/*/*_pkg.sv; do
  [ "$package" = "$rtl_dir/common/fg_pkg.sv" ] || packages+=("$package")
done
sources=("${packages[@]}")
for file in "$rtl_dir"/*/*.sv; do
  case $file in *_pkg.sv) ;; *) sources+=("$file") ;; esac
done
# shellcheck disable=SC2206
extra=(${TOP_EXTRA_FILES:-})
models=("$root"/sim/ecp5/*.sv)
bench=("$root/tests/models/sdram_model.sv" "$root/tests/models/setup_port_model.sv" "$root/tests/models/spi_flash_model.sv"
       "$root/tests/models/i2c_sensor_model.sv" "$here/head_model.sv" "$here/rgmii_host.sv" "$here/tb_top.sv")
monitor=$here/fifo_monitor.sv

# The power-up run starts the short run's program from random values, which
# Verilator gives only to a build with unique initial values
short_options=(--x-initial unique "$monitor")

# Head timing on a quarter-bit grid: whole-bit word phases per head, lane
# skews of 0, 1/4 and 1/2 bit, and one common phase wander
timing=(
  +head0_timing=2,0,150,1500,0,446,893,446,0
  +head1_timing=5,0,150,1500,893,0,446,0,446
  +head2_timing=8,0,150,1500,446,893,0,893,893
  +head3_timing=11,0,150,1500,0,0,893,446,446
)

verilator_build() {
  local directory=$1
  shift
  echo "[top] building with Verilator in $directory"
  verilator --binary --timing -O3 -j "${TOP_JOBS:-2}" --threads "${TOP_THREADS:-1}" --timescale 1ps/1fs \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -I"$rtl_dir/clocks" --top-module tb_top -Mdir "$directory" -o sim \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" "$@" \
    "${sources[@]}" "${extra[@]}" "${models[@]}" "${bench[@]}" > "$directory.build.log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    grep -E "^%Error" "$directory.build.log" | head -20
    echo "[top] build failed, see $directory.build.log"
  fi
  return $status
}

prepare() {
  echo "[top] preparing the case, the model run and the host requests"
  # shellcheck disable=SC2086
  python3 "$here/host_script.py" prepare --out "$build" "$@" ${TOP_PREPARE_OPTIONS:-}
}

run_simulation() {
  local binary=$1
  shift
  # shellcheck disable=SC2206
  local options=(${TOP_OPTIONS:-} +web_prefix="$build/head" +head_schedule="$build/schedule.txt"
                 +frames="$build/frames.txt" +capture="$build/capture.txt" +summary="$build/testbench.txt"
                 +seam_log="$build/seams.txt" +flash_image="$build/flash.hex"
                 "${timing[@]}" "$@")
  echo "[top] options: ${options[*]}"
  timeout "${TOP_TIMEOUT:-3600}" "$binary" "${options[@]}" 2>&1 | tee "$build/simulation.log" |
    grep --line-buffered -E "^\[(tb|head|host|records|xcheck|pins)\]|FAIL|Error|error|Assertion"
  return "${PIPESTATUS[0]}"
}

# Start vvp from a launcher, as run_simulation puts the options after the program.
# A crash and a host script that does not finish fail.
four_state_run() {
  printf '#!/bin/sh\nexec vvp -n "%s" "$@"\n' "$build/sim.vvp" > "$build/sim"
  chmod +x "$build/sim"
  run_simulation "$build/sim" +xcheck_us=10 +drain_us=5 "$@"
  local simulation=$?
  local failed=0
  [ $simulation -eq 0 ] || { echo "[top] simulation ended with status $simulation"; failed=1; }
  grep -q "^\[tb\] done" "$build/simulation.log" || { echo "[top] the host script did not finish"; failed=1; }
  return $failed
}

# The netlist modes read the synthesized design
netlist=${TOP_NETLIST:-$root/build/synth/frame_grabber.json}

require_netlist() {
  if [ ! -f "$netlist" ]; then
    echo "[top] $netlist is missing, run make synth first"
    echo "0 passed, 1 failed"
    exit 1
  fi
}

verdict() {
  local failed=$1
  local seconds=$(( $(date +%s) - started ))
  echo "[top] $mode run took $seconds s of wall time"
  [ "$failed" -eq 0 ]
}

case $mode in
  short)
    prepare --case "${TOP_CASE:-$root/tests/cases/webs/ci_short.json}" --mode short || exit 1
    verilator_build "$build/obj" "${short_options[@]}" || { echo "0 passed, 1 failed"; exit 1; }
    run_simulation "$build/obj/sim" +timeout_us=12000 +encoder_counts=400 +phy_ppm=100
    simulation=$?
    python3 "$here/host_script.py" check --out "$build"
    checked=$?
    [ $simulation -eq 0 ] || echo "[top] simulation ended with status $simulation"
    verdict $((simulation + checked))
    ;;

  powerup)
    prepare --case "${TOP_CASE:-$root/tests/cases/webs/powerup.json}" --mode powerup --pixels || exit 1

    # Take the short run's program, and build it first when it is missing or older than a source
    short_build=${TOP_SHORT_BUILD:-$root/build/top/short}
    program=$short_build/obj/sim
    if [ -x "$program" ] && [ -z "$(find "${sources[@]}" "${extra[@]}" "${models[@]}" "${bench[@]}" "$monitor" \
                                      "$0" -newer "$program" 2>/dev/null | head -1)" ]; then
      echo "[top] taking the short run's program $program"
    else
      mkdir -p "$short_build"
      verilator_build "$short_build/obj" "${short_options[@]}" || { echo "0 passed, 1 failed"; exit 1; }
    fi

    # Play the case once per seed, every register without an initial value started at random
    prepared=$build
    passed=0
    failed=0
    results=()
    for seed in ${TOP_SEEDS:-2 3 6 8}; do
      build=$prepared/seed$seed
      mkdir -p "$build"
      rm -f "$build"/{capture.txt,testbench.txt,seams.txt,simulation.log,check.log} "$build"/pixels?.txt
      for file in model case.json plan.json frames.txt schedule.txt flash.hex head0.words head1.words head2.words \
                  head3.words; do
        ln -sfn "$prepared/$file" "$build/$file"
      done
      # Count the SDRAM devices' errors instead of stopping at the first, so that every check runs
      echo "[top] seed $seed: random start"
      TOP_TIMEOUT=${TOP_TIMEOUT:-900} run_simulation "$program" +verilator+rand+reset+2 +verilator+seed+"$seed" \
        +verilator+error+limit+100000 +dump_pixels="$build/pixels" +timeout_us=1500 +phy_ppm=100
      simulation=$?
      python3 "$here/host_script.py" check --out "$build" 2>&1 | tee "$build/check.log"
      [ $simulation -eq 0 ] || echo "[top] seed $seed: simulation ended with status $simulation"
      counts=$(tail -1 "$build/check.log")
      if [[ $counts =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        passed=$((passed + BASH_REMATCH[1]))
        failed=$((failed + BASH_REMATCH[2] + (simulation != 0)))
        names=$(sed -nE 's/^\[check\] ([a-z_]+): FAILED$/\1/p' "$build/check.log" | tr '\n' ' ')
        [ $simulation -eq 0 ] || names+="simulation "
        results+=("seed $seed: ${names:-none}")
      else
        echo "[top] seed $seed: the checker gave no verdict"
        failed=$((failed + 1))
        results+=("seed $seed: no verdict")
      fi
    done
    build=$prepared

    # List the failed checks of every seed
    for result in "${results[@]}"; do echo "[top] failed checks of $result"; done
    echo "$passed passed, $failed failed"
    verdict "$failed"
    ;;

  long)
    # Triggers come from the encoder, four counts a line at 30,000 lines a second
    case_file=${TOP_CASE:-$root/tests/cases/webs/full_web.json}
    lines=${TOP_LINES:-5000}
    prepare --case "$case_file" --mode long --backdoor --play-lines "$lines" || exit 1
    verilator_build "$build/obj" +define+BACKDOOR_COEFFICIENTS "$monitor" || { echo "0 passed, 1 failed"; exit 1; }
    run_simulation "$build/obj/sim" +backdoor_coefficients="$build/model/coefficients" \
      +timeout_us=$(( lines * 34 + 3000 )) +progress_us=5000 +phy_ppm=100 +fifo_report \
      +encoder_counts=$(( 4 * lines + 2 )) +encoder_period_ns=8333.333 +encoder_start_us=600
    simulation=$?
    python3 "$here/host_script.py" check --out "$build"
    checked=$?
    verdict $((simulation + checked))
    ;;

  resets)
    prepare --case "${TOP_CASE:-$root/tests/cases/webs/pixel_reset_plus16.json}" --mode resets || exit 1
    verilator_build "$build/obj" "$monitor" || { echo "0 passed, 1 failed"; exit 1; }
    # shellcheck disable=SC2046
    run_simulation "$build/obj/sim" +timeout_us=8000 +phy_ppm=100 $(cat "$build/plusargs.txt")
    simulation=$?
    python3 "$here/host_script.py" check --out "$build"
    checked=$?
    [ $simulation -eq 0 ] || echo "[top] simulation ended with status $simulation"
    verdict $((simulation + checked))
    ;;

  coverage)
    prepare --case "${TOP_CASE:-$root/tests/cases/webs/ci_short.json}" --mode short || exit 1
    verilator_build "$build/obj" --coverage-line "$monitor" || { echo "0 passed, 1 failed"; exit 1; }
    rm -f "$build/coverage.dat"
    run_simulation "$build/obj/sim" +timeout_us=12000 +encoder_counts=400 +verilator+coverage+file+"$build/coverage.dat"
    python3 "$here/host_script.py" check --out "$build" > "$build/check.log"
    tail -1 "$build/check.log"
    verilator_coverage --write-info "$build/coverage.info" "$build/coverage.dat" > /dev/null ||
      { echo "[top] verilator_coverage could not read $build/coverage.dat"; echo "0 passed, 1 failed"; exit 1; }
    python3 - "$build/coverage.info" "$rtl_dir" <<'EOF'
import sys
from collections import defaultdict
from pathlib import Path

info, rtl = sys.argv[1], Path(sys.argv[2]).resolve()
lines = defaultdict(dict)
name = None
for text in open(info):
    text = text.strip()
    if text.startswith("SF:"):
        name = Path(text[3:]).resolve()
    elif text.startswith("DA:") and name is not None:
        number, count = text[3:].split(",")[:2]
        lines[name][int(number)] = max(lines[name].get(int(number), 0), int(count))
total_hit = total_lines = 0
for path in sorted(lines):
    if rtl not in path.parents:
        continue
    hit = sum(1 for count in lines[path].values() if count > 0)
    total_hit += hit
    total_lines += len(lines[path])
    print(f"[coverage] {100.0 * hit / len(lines[path]):5.1f}%  {hit:5d} of {len(lines[path]):5d}  "
          f"{path.relative_to(rtl)}")
if not total_lines:
    print("[coverage] no RTL lines in the coverage data")
    sys.exit(1)
seen = {path for path in lines if rtl in path.parents}
for path in sorted(rtl.rglob("*.sv")):
    if path not in seen and not path.name.endswith("_pkg.sv"):
        print(f"[coverage] no coverage points (not elaborated, or no statements): {path.relative_to(rtl)}")
share = 100.0 * total_hit / total_lines
print(f"[coverage] total {share:.1f}% of {total_lines} RTL lines, target 90%")
print("1 passed, 0 failed" if share >= 90.0 else "0 passed, 1 failed")
sys.exit(0 if share >= 90.0 else 1)
EOF
    verdict $?
    ;;

  xcheck)
    prepare --case "${TOP_CASE:-$root/tests/cases/webs/ci_short.json}" --mode short || exit 1

    # Keep the first three requests of the short run (ARP, OPEN and the reset values)
    awk '/^frame / && ++requests > 3 {exit} {print} END {print "end"}' "$build/frames.txt" > "$build/frames.head"
    mv "$build/frames.head" "$build/frames.txt"

    # List every line that Icarus refuses or crashes on. Its notes on constant
    # selects in always_comb only widen a sensitivity list and are not refusals.
    # Leave the SDRAM devices out, whose 64 MiB array Icarus would hold in four states
    echo "[top] building with Icarus Verilog, without the SDRAM devices"
    bench=("${bench[@]:1}")
    if ! iverilog -g2012 -s tb_top -o "$build/sim.vvp" -I"$rtl_dir/clocks" -DNO_SDRAM_DEVICES \
         "${sources[@]}" "${extra[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
      grep -E "^[^:]+:[0-9]+: (error|sorry|syntax error|assert)" "$build/build.log" | grep -v "constant selects" |
        sort -t: -k1,1 -k2,2n -u | while IFS=: read -r file line kind _; do
          echo "[top] refused ${file#"$root"/}:$line:$kind: $(sed -n "${line}p" "$file" | sed 's/^ *//' | cut -c1-72)"
        done
      echo "[top] Icarus could not compile the design, see $build/build.log"
      echo "0 passed, 1 failed"
      exit 1
    fi

    four_state_run +timeout_us=150 +progress_us=20
    failed=$?
    grep -q "^\[xcheck\] PASS" "$build/simulation.log" || failed=1
    if [ $failed -eq 0 ]; then echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; fi
    verdict $failed
    ;;

  xnetlist)
    require_netlist

    # Find the registers that the RTL gives an initial value, and mark their flip-flops in the netlist
    echo "[top] reading the initial values of the RTL registers"
    python3 "$root/scripts/carry_ends.py" --simulation "$netlist" "$build/netlist_ends.json" | sed 's/^/[top] /'
    [ "${PIPESTATUS[0]}" -eq 0 ] || { echo "0 passed, 1 failed"; exit 1; }
    yosys -q -l "$build/initial_values.log" -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang --top frame_grabber_top \
      ${sources[*]}; hierarchy -top frame_grabber_top; flatten; tee -q -o $build/initial_values.il dump a:init" ||
      { echo "[top] Yosys could not read the RTL, see $build/initial_values.log"; echo "0 passed, 1 failed"; exit 1; }
    python3 "$here/start_values.py" "$build/netlist_ends.json" "$build/initial_values.il" "$build/netlist_start.json" |
      sed 's/^/[top] /'
    [ "${PIPESTATUS[0]}" -eq 0 ] || { echo "0 passed, 1 failed"; exit 1; }

    # Start a flip-flop unknown unless it is marked
    library=$(yosys-config --datdir)/ecp5
    mkdir -p "$build/cells"
    cp "$library"/*.vh "$build/cells/"
    python3 - "$library/cells_sim.v" "$build/cells/cells_sim.v" "$build/cells/common_sim.vh" <<'EOF' ||
import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"\(\*\s*blackbox\s*\*\)\s*module\s+DP16KD\b.*?\bendmodule", "", text, flags=re.S)
if count != 1:
    sys.exit(f"[top] expected one DP16KD black box in {sys.argv[1]}, found {count}")
open(sys.argv[2], "w").write(text)
common = open(sys.argv[3]).read()
common, count = re.subn(r"(module TRELLIS_FF\(.*?\);\n)(.*?)\tinitial Q = srval;",
                        r"\1\tparameter KNOWN_START = 0;\n\2\tinitial Q = KNOWN_START ? srval : 1'bx;", common,
                        flags=re.S)
if count != 1:
    sys.exit(f"[top] expected one TRELLIS_FF start value in {sys.argv[3]}, found {count}")
# Icarus takes the start of a set or reset that is high from the beginning as a rising
# edge at time 0, which the device never sees, so the asynchronous flip-flop ignores it.
# The library has no timescale, so $time counts whole seconds there and $realtime is used.
common, count = re.subn(r"(always @\(posedge muxclk, posedge muxlsr\)\n)(\t+)if \(muxlsr\)",
                        r"\1\2if ($realtime == 0.0)\n\2\t;\n\2else if (muxlsr)", common)
if count != 1:
    sys.exit(f"[top] expected one asynchronous TRELLIS_FF process in {sys.argv[3]}, found {count}")
open(sys.argv[3], "w").write(common)
print(f"[top] cell library from {sys.argv[1]}, TRELLIS_FF started unknown unless marked")
EOF
      { echo "0 passed, 1 failed"; exit 1; }
    yosys -q -p "read_json $build/netlist_start.json; rename -hide; write_verilog -noattr $build/frame_grabber_netlist.v" ||
      { echo "0 passed, 1 failed"; exit 1; }

    # Play the power-up run's pins up to its reads of the kept values and of the reset values
    prepare --case "${TOP_CASE:-$root/tests/cases/webs/powerup.json}" --mode powerup || exit 1
    awk '/^frame / && ++requests > 4 {exit} {print} END {print "end"}' "$build/frames.txt" > "$build/frames.head"
    mv "$build/frames.head" "$build/frames.txt"
    python3 - "$build/plan.json" <<'EOF' || { echo "0 passed, 1 failed"; exit 1; }
import json
import sys

plan = json.load(open(sys.argv[1]))
plan["requests"] = plan["requests"][:4]
json.dump(plan, open(sys.argv[1], "w"), indent=1)
EOF

    # The library's files include each other, so NO_INCLUDES keeps one copy of each cell
    echo "[top] building with Icarus Verilog, without the SDRAM devices"
    bench=("${bench[@]:1}")
    if ! iverilog -g2012 -s tb_top -o "$build/sim.vvp" -I"$build/cells" -DNETLIST -DNO_SDRAM_DEVICES -DNO_INCLUDES \
         "$build/frame_grabber_netlist.v" "$build/cells/cells_sim.v" "$(yosys-config --datdir)/simcells.v" \
         "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
      grep -E "error|sorry" "$build/build.log" | head -20
      echo "[top] Icarus could not compile the netlist, see $build/build.log"
      echo "0 passed, 1 failed"
      exit 1
    fi
    four_state_run +timeout_us=200 +progress_us=10
    failed=$?

    # Judge the pin samples and the answers
    python3 "$here/host_script.py" known --out "$build" | tee "$build/check.log"
    [ "${PIPESTATUS[0]}" -eq 0 ] || failed=1
    if [ $failed -eq 0 ]; then echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; fi
    verdict $failed
    ;;

  netlist)
    require_netlist
    # Hide the internal names, which no check reads, to halve the Verilog and shorten the build
    echo "[top] writing $netlist back to Verilog"
    python3 "$root/scripts/carry_ends.py" --simulation "$netlist" "$build/frame_grabber_netlist.json" |
      sed 's/^/[top] /'
    [ "${PIPESTATUS[0]}" -eq 0 ] || { echo "0 passed, 1 failed"; exit 1; }
    yosys -q -p "read_json $build/frame_grabber_netlist.json; rename -hide; write_verilog -noattr $build/frame_grabber_netlist.v" ||
      { echo "0 passed, 1 failed"; exit 1; }

    # Take the Yosys cell library without its empty DP16KD, which sim/ecp5 models
    library=$(yosys-config --datdir)/ecp5
    python3 - "$library/cells_sim.v" "$build/cells_sim.v" <<'EOF' || { echo "0 passed, 1 failed"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
text, count = re.subn(r"\(\*\s*blackbox\s*\*\)\s*module\s+DP16KD\b.*?\bendmodule", "", text, flags=re.S)
if count != 1:
    sys.exit(f"[top] expected one DP16KD black box in {sys.argv[1]}, found {count}")
open(sys.argv[2], "w").write(text)
print(f"[top] cell library from {sys.argv[1]}, DP16KD and MULT18X18D from sim/ecp5")
EOF

    prepare --case "${TOP_CASE:-$root/tests/cases/webs/ci_short.json}" --mode smoke --play-lines 24 || exit 1
    sources=("$build/frame_grabber_netlist.v")
    extra=("$build/cells_sim.v" "$(yosys-config --datdir)/simcells.v")

    # Read the undefined INITVAL bits of the LUT RAMs as zero, and skip the DFG
    # optimizer, which takes a fifth of the conversion time on the netlist
    verilator_build "$build/obj" -DNETLIST -I"$library" -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-assign 0 -fno-dfg \
      --output-split 20000 --output-split-cfuncs 2000 ||
      { echo "0 passed, 1 failed"; exit 1; }
    run_simulation "$build/obj/sim" +timeout_us=3000 +phy_ppm=100
    simulation=$?
    python3 "$here/host_script.py" check --out "$build"
    checked=$?
    verdict $((simulation + checked))
    ;;
esac
