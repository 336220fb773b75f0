#!/usr/bin/env bash
# Synthesis of the whole design
set -euo pipefail

out=$1
shift
mkdir -p "$out"
echo "synth: yosys on $# files into $out"

# Read, elaborate and map, with the project's carry chain map in place of
# the stock one. The complement pins of the LVDS pairs are implied by
# IO_TYPE=LVDS, so their ports are removed before place and route.
export TMPDIR=/tmp
here=$(cd "$(dirname "$0")" && pwd)
yosys -l "$out/yosys.log" -q -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_slang --top frame_grabber_top $*
  synth_ecp5 -nowidelut -top frame_grabber_top -run begin:map_gates
  techmap -map +/techmap.v -map $here/carry_map.v
  opt -fast
  synth_ecp5 -nowidelut -top frame_grabber_top -run map_ffs:
  delete -port frame_grabber_top/head_*_n
  write_json $out/frame_grabber_chains.json
  tee -o $out/utilisation.txt stat
"

# Free the carry chain ends
python3 "$here/carry_ends.py" "$out/frame_grabber_chains.json" "$out/frame_grabber.json" | sed 's/^/synth: /'
rm -f "$out/frame_grabber_chains.json"

# Summarise cell use
grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|IDDR71B|DELAYF|TRELLIS_IO|Number of cells" "$out/utilisation.txt" | sed 's/^/synth: /'
