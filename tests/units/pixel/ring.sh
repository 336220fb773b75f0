#!/usr/bin/env bash
# Window ring equivalence

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/pixel
build=$root/build/units/pixel/ring
clocks=60000

for argument in "$@"; do
  case $argument in
    --long) clocks=600000 ;;
    *) echo "usage: $0 [--long]"; exit 2 ;;
  esac
done

rm -rf "$build"
mkdir -p "$build"
passed=0
failed=0

# Build and run one copy of the ring: name, source, seed
run_ring() {
  local name=$1 source=$2 seed=$3
  if ! iverilog -g2012 -o "$build/$name.vvp" "$here/tb_window_ring.sv" "$source" \
       > "$build/$name.build.log" 2>&1; then
    echo "[ring] $name did not build, see $build/$name.build.log"
    return 2
  fi
  timeout 300 vvp -n "$build/$name.vvp" +clocks=$clocks +seed="$seed" > "$build/$name.log" 2>&1
  grep '^\[ring\]' "$build/$name.log" | sed "s/^\[ring\]/[ring] $name:/"
  grep -q '^PASS window_ring$' "$build/$name.log" && return 0
  grep -q '^FAIL window_ring$' "$build/$name.log" && return 1
  echo "[ring] $name ended without a verdict"
  return 2
}

# Count a run as passed when it ended as it must: name, status, expected status
count() {
  if [ "$2" -eq "$3" ]; then
    passed=$((passed + 1))
    echo "[ring] $1 ended as it must"
  else
    failed=$((failed + 1))
    echo "[ring] $1 FAILED"
  fi
}

# Compare the RTL with the shifting ring on two seeds
for seed in 1 2; do
  run_ring "equivalence_$seed" "$root/rtl/pixel/window_ring.sv" $seed
  count "equivalence_$seed" $? 0
done

# Plant a pointer that wraps one entry early and expect a mismatch. The
# head pointer is also checked by itself, the read pointer only through the
# entries.
for pointer in head_index head_next; do
  name=short_$pointer
  planted=$build/window_ring_$name.sv
  sed "s/$pointer == 6'(ENTRIES - 1)/$pointer == 6'(ENTRIES - 2)/" "$root/rtl/pixel/window_ring.sv" > "$planted"
  if cmp -s "$planted" "$root/rtl/pixel/window_ring.sv"; then
    echo "[ring] the wrap of $pointer was not found in window_ring.sv, nothing was planted"
    failed=$((failed + 1))
    continue
  fi
  run_ring "$name" "$planted" 1
  count "$name (planted, must fail)" $? 1
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
