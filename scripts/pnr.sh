#!/usr/bin/env bash
# Place and route on the LFE5U-85F
set -uo pipefail

netlist=$1
out=$2
seed=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
# Placer and router options: the committed file, then any given after the seed
options_file=${PNR_OPTIONS:-$root/constraints/pnr_options}
[ -f "$options_file" ] || { echo "pnr: $options_file is missing"; exit 1; }
mapfile -t options < <(grep -v '^[[:space:]]*\(#\|$\)' "$options_file")
options+=("$@")
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/report.json" "$out/frame_grabber.config" "$out/frame_grabber.bit" "$out/placement.csv"

# Record the tool, the hold check depends on its analyser
nextpnr-ecp5 --version 2>&1 | tail -n 1 > "$out/nextpnr.version"
echo "pnr: $(cat "$out/nextpnr.version"), seed $seed, options ${options[*]}, $netlist into $out"

# Stop router2 after 15 iterations without a new fewest overuse, and keep the curve
python3 "$root/scripts/route_watch.py" "$out/nextpnr.log" "$out/overuse.csv" --patience 15 > "$out/route_watch.log" 2>&1 &
watch_pid=$!

# Place and route, showing the phases only
PLACEMENT_CSV="$out/placement.csv" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --lpf "$root/constraints/frame_grabber.lpf" --json "$netlist" \
  "${options[@]}" --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/frame_grabber.config" --pre-place "$root/constraints/floorplan.py" \
  --pre-route "$root/scripts/placement_dump.py" \
  --log "$out/nextpnr.log" 2>&1 \
  | grep --line-buffered -E "^(Info: (Packing|Running|Routing|Placed|Program)|ERROR)" \
  | sed -u 's/^/pnr: /'
nextpnr_status=${PIPESTATUS[0]}
echo "pnr: nextpnr exit code $nextpnr_status"
failed=$nextpnr_status
wait "$watch_pid"
watch_status=$?
sed 's/^/pnr: /' "$out/route_watch.log"
if [ "$watch_status" -ne 0 ] && [ "$watch_status" -ne 2 ]; then
  echo "pnr: route watcher failed with exit code $watch_status"
  failed=1
fi

# Check that every clock reached a global network, which nextpnr does not
echo "pnr: global networks"
python3 "$root/scripts/global_check.py" "$out/nextpnr.log" | sed 's/^/pnr:   /'
[ "${PIPESTATUS[0]}" -eq 0 ] || failed=1

# Check utilisation, every clock and every crossing
echo "pnr: utilisation"
python3 "$root/scripts/utilisation.py" "$out/nextpnr.log" | sed 's/^/pnr:   /'
[ "${PIPESTATUS[0]}" -eq 0 ] || failed=1

echo "pnr: timing check"
python3 "$root/scripts/timing_check.py" "$out/report.json" "$out/nextpnr.log" | sed 's/^/pnr:   /'
[ "${PIPESTATUS[0]}" -eq 0 ] || failed=1

echo "pnr: crossing check"
python3 "$root/scripts/cdc_check.py" "$out/report.json" "$out/nextpnr.log" | sed 's/^/pnr:   /'
[ "${PIPESTATUS[0]}" -eq 0 ] || failed=1

# Draw the placement
python3 "$root/scripts/placement_map.py" "$out/placement.csv" "$out/placement.png" | sed 's/^/pnr: /'
[ "${PIPESTATUS[0]}" -eq 0 ] || failed=1

# Check the units against the floorplan
echo "pnr: floorplan check"
python3 "$root/scripts/floorplan_check.py" "$out/placement.csv" | sed 's/^/pnr:   /'
[ "${PIPESTATUS[0]}" -eq 0 ] || failed=1

# Pack the bitstream
echo "pnr: ecppack"
if ecppack "$out/frame_grabber.config" "$out/frame_grabber.bit"; then
  echo "pnr: $out/frame_grabber.bit, $(stat -c %s "$out/frame_grabber.bit") bytes"
else
  echo "pnr: ecppack failed"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "pnr: seed $seed FAILED"
  exit 1
fi
echo "pnr: seed $seed passed"
