#!/usr/bin/env bash
# Primitive model tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=normal
simulator=verilator

for argument in "$@"; do
  case $argument in
    --mutate) mode=mutate ;;
    --icarus) simulator=icarus ;;
    *) echo "usage: $0 [--mutate] [--icarus]"; exit 2 ;;
  esac
done

build=$root/build/prims/$simulator-$mode
mkdir -p "$build"
models=("$root"/sim/ecp5/*.sv)
tests=(tb_ehxplll tb_eclksyncb tb_clkdivf tb_delayf tb_iddr71b tb_ddrx1 tb_dp16kd tb_mult18x18d)
defines=()
if [ "$mode" = mutate ]; then
  defines=(-DBREAK)
fi

passed=0
failed=0

# record one outcome, inverted in mutation mode
record() {
  local name=$1 outcome=$2
  if [ "$mode" = mutate ]; then
    if [ "$outcome" = fail ]; then
      echo "[run] $name failed on its broken expectation, as it must"
      passed=$((passed + 1))
    else
      echo "[run] $name did not fail on its broken expectation"
      failed=$((failed + 1))
    fi
  elif [ "$outcome" = pass ]; then
    echo "[run] $name passed"
    passed=$((passed + 1))
  else
    echo "[run] $name FAILED, see $build/$name.log"
    failed=$((failed + 1))
  fi
}

# interface against the Yosys black boxes
interface_flags=()
if [ "$mode" = mutate ]; then
  interface_flags=(--mutate)
fi
echo "[run] check_interface"
if python3 "$root/tests/prims/check_interface.py" "${interface_flags[@]}" > "$build/check_interface.log" 2>&1 &&
   grep -q "^PASS check_interface" "$build/check_interface.log"; then
  record check_interface pass
elif grep -q "^FAIL check_interface" "$build/check_interface.log"; then
  record check_interface fail
else
  echo "[run] check_interface did not run"
  failed=$((failed + 1))
fi

for test in "${tests[@]}"; do
  echo "[run] $test: building with $simulator"
  sources=("${models[@]}" "$root/tests/prims/clock_meter.sv" "$root/tests/prims/$test.sv")
  if [ "$simulator" = verilator ]; then
    verilator --binary --timing -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-BLKSEQ -Wno-PINCONNECTEMPTY \
      --top-module "$test" -Mdir "$build/$test" -o sim "${defines[@]/#-D/+define+}" \
      "${sources[@]}" > "$build/$test.build.log" 2>&1
    built=$?
    binary=("$build/$test/sim")
  else
    iverilog -g2012 -s "$test" -o "$build/$test.vvp" "${defines[@]}" "${sources[@]}" > "$build/$test.build.log" 2>&1
    built=$?
    binary=(vvp -n "$build/$test.vvp")
  fi

  # a build failure is never a pass, in either mode
  if [ $built -ne 0 ]; then
    echo "[run] $test did not build, see $build/$test.build.log"
    failed=$((failed + 1))
    continue
  fi

  echo "[run] $test: running"
  timeout 600 "${binary[@]}" > "$build/$test.log" 2>&1
  status=$?
  grep -E "^\[$test\]" "$build/$test.log" | sed 's/^/    /'
  if [ $status -eq 0 ] && grep -q "^PASS $test" "$build/$test.log"; then
    record "$test" pass
  elif grep -q "FAIL $test" "$build/$test.log"; then
    record "$test" fail
  else
    echo "[run] $test ended without a verdict (exit $status)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
