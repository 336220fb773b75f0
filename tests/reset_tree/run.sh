#!/usr/bin/env bash
# Reset copies through synthesis
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/reset_tree
mkdir -p "$out"
failed=0

# Synthesize the probe as the flow does, with and without keep on the copies,
# and with loads moved off the leaves
for variant in keep no_keep wrong_depth on_root; do
  define=""
  case $variant in
    no_keep) define="-DNO_KEEP" ;;
    wrong_depth) define="-DWRONG_DEPTH" ;;
    on_root) define="-DON_ROOT" ;;
  esac
  echo "reset_tree: synthesizing the $variant probe"
  yosys -q -l "$out/$variant.log" -p "
    read_verilog -lib +/ecp5/cells_bb.v
    read_slang $define --top copies $root/tests/cases/reset_tree/copies.sv
    synth_ecp5 -nowidelut -top copies -run begin:map_gates
    techmap -map +/techmap.v -map $root/scripts/carry_map.v
    opt -fast
    synth_ecp5 -nowidelut -top copies -run map_ffs:
    opt_merge
    opt_dff
    opt_clean
    write_json $out/$variant.json
  "
done

# Every copy kept: 6 roots, 12 branches, 24 leaves of 8 loads each
echo "reset_tree: checking the kept copies"
if python3 "$root/scripts/reset_loads.py" "$out/keep.json" --limit 8 --depth 2 > "$out/keep.txt"; then
  copies=$(grep -c " copy " "$out/keep.txt" || true)
  if [ "$copies" -eq 36 ]; then
    echo "reset_tree: PASS keep, 36 copies, every reset net within 8 pins, every load at depth 2"
  else
    echo "reset_tree: FAIL keep, $copies copies instead of 36"
    failed=1
  fi
else
  echo "reset_tree: FAIL keep, a reset net is over 8 pins or a load off depth 2"
  failed=1
fi

# Without keep the copies merge, and the check must catch it
echo "reset_tree: checking the merged copies"
if python3 "$root/scripts/reset_loads.py" "$out/no_keep.json" --limit 8 > "$out/no_keep.txt" \
    2> "$out/no_keep.err"; then
  echo "reset_tree: FAIL no_keep, the merged copies passed the limit"
  failed=1
elif grep -q "FAILED: 6 reset nets over 8 pins" "$out/no_keep.err"; then
  echo "reset_tree: PASS no_keep, merged copies caught"
else
  echo "reset_tree: FAIL no_keep, the check stopped for another reason"
  cat "$out/no_keep.err"
  failed=1
fi

# Loads on a branch or on the domain reset must fail the depth check
for variant in wrong_depth on_root; do
  echo "reset_tree: checking the $variant probe"
  if python3 "$root/scripts/reset_loads.py" "$out/$variant.json" --limit 8 --depth 2 > "$out/$variant.txt" \
      2> "$out/$variant.err"; then
    echo "reset_tree: FAIL $variant, loads off depth 2 passed"
    failed=1
  elif grep -q "FAILED: .*1 reset nets with loads off depth 2" "$out/$variant.err"; then
    echo "reset_tree: PASS $variant, $(grep "not copies" "$out/$variant.err" | sed 's/^reset_loads: //')"
  else
    echo "reset_tree: FAIL $variant, the check stopped for another reason"
    cat "$out/$variant.err"
    failed=1
  fi
done

exit $failed
