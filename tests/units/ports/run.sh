#!/usr/bin/env bash
# Board slow interface unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/ports
build=$root/build/units/ports

for argument in "$@"; do
  case $argument in
    --long) ;;
    *) echo "usage: $0 [--long]"; exit 2 ;;
  esac
done

rm -rf "$build"
mkdir -p "$build/planted"

echo "[ports] building the testbench with Icarus"
if ! iverilog -g2012 -s tb_board_registers -o "$build/sim.vvp" \
     "$root/rtl/common/fg_pkg.sv" "$root/rtl/common/sync_bits.sv" "$root/rtl/host/byte_fifo.sv" \
     "$root/rtl/host/setup_uart.sv" "$root/rtl/host/spi_master.sv" "$root/rtl/host/i2c_master.sv" \
     "$root/rtl/host/board_registers.sv" "$root/sim/ecp5/USRMCLK.sv" "$here/tb_board_registers.sv" \
     > "$build/build.log" 2>&1; then
  echo "[ports] the testbench did not build, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run every section, showing the checks as they come
echo "[ports] running the testbench"
timeout 600 vvp -n "$build/sim.vvp" > "$build/sim.log" 2>&1 &
simulation=$!
shown=0
while kill -0 $simulation 2>/dev/null; do
  lines=$(grep -c '^\[tb\]' "$build/sim.log")
  if [ "$lines" -gt "$shown" ]; then
    grep '^\[tb\]' "$build/sim.log" | tail -n +$((shown + 1)) | sed 's/^\[tb\]/[ports]/'
    shown=$lines
  fi
  sleep 1
done
wait $simulation
status=$?
grep '^\[tb\]' "$build/sim.log" | tail -n +$((shown + 1)) | sed 's/^\[tb\]/[ports]/'
tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
if [ -z "$tally" ] || [ $status -ne 0 ]; then
  echo "[ports] the testbench did not run to its end, counted as one failure"
  passed=0
  failed=1
else
  passed=$(echo "$tally" | cut -d' ' -f1)
  failed=$(echo "$tally" | cut -d' ' -f3)
fi

# Show that each group of checks fails on a planted fault at the pins or the bus
planted=(uart_listen:uart:uart_transmit uart_baud:uart:uart_receive flash_mode:flash:flash_jedec_id
         i2c_stretch:i2c:i2c_clock_stretching i2c_ack:i2c:i2c_write early_access:reset:reset_first_access)
for entry in "${planted[@]}"; do
  IFS=: read -r fault section check <<< "$entry"
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    wait -n
  done
  timeout 600 vvp -n "$build/sim.vvp" "+fault=$fault" "+only=$section" > "$build/planted/$fault.log" 2>&1 &
done
wait
for entry in "${planted[@]}"; do
  IFS=: read -r fault section check <<< "$entry"
  if grep -q "^\[tb\] FAIL $check:" "$build/planted/$fault.log"; then
    passed=$((passed + 1))
    echo "[ports] planted $fault: caught by $check"
  else
    failed=$((failed + 1))
    echo "[ports] planted $fault: NOT caught by $check"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
