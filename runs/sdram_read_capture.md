# SDRAM read capture one memory clock late

An SDR SDRAM that takes a READ on its clock edge n at CAS latency 3 drives the word from tAC after
edge n + 2 until tOH after edge n + 3. The project's device model put the READ into slot CL - 1 of
its read pipe and drove it a clock later, from tAC after edge n + 3, and masked it with the DQM of
three clocks before. The controller had been set to that model (`READ_LATENCY` 5) and the I/O
timing page took edge n + 3 as the launching edge, so no simulation could see the fault.

## Fix

- The model drives each read word from tAC after edge n + CL - 1, masks it with the DQM registered
  two clocks before the edge at which it is available, and reports a WRITE while an unmasked read
  word is on the bus at the WRITE's edge or the next. A testbench of the model alone
  (`tests/units/memory/tb_sdram_model.sv`, six cases) runs in the memory runner, and again with the
  late timing, where every case must fail.
- The memory testbench compares every word on `read_data` with the word that the devices hold at the
  READ's address (`read_words`).
- The controller captures at `READ_LATENCY` = CAS latency + 1 (4), 32 ns after the READ leaves its
  I/O register. With the SDRAM clock phase of 4.0 ns the word is valid at the pins from 29.9 ns to
  34.0 ns, which leaves the 0.6 ns setup and 0.5 ns hold of the I/O timing page's table.

## Runs

| Run | Model, `READ_LATENCY` | Result |
|---|---|---|
| `tests/units/memory/run.sh` | corrected model, 5 | 158 passed, 34 failed: `thumbnails` and `read_words` in each of the 17 reading runs |
| `tests/top/run.sh short` | corrected model, 5 | 2,810 passed, 19 failed: all 18 thumbnails (blob 0: 486 of 512 bytes wrong, first 0x70 for 0x73) and "no thumbnail matched" |
| `tests/units/memory/run.sh` | corrected model, 4 | 192 passed, 0 failed |
| `tests/top/run.sh short` | corrected model, 4 | 2,829 passed, 0 failed, 18 thumbnails byte for byte |

With the capture late, each returned word was the next READ's word (ci_short, memory clock 54,469:
`0x707571736e707470` where the READ's word was `0x6f73716e75737573`) and the last word of a segment
read a released bus. The planted faults of the memory runner are still caught: CAS latency 2 forced
on the devices (`thumbnails`, a word a clock early), the clock lag of 4.0 ns (`thumbnails`, the
inverse word between tOH and tAC) and `break_read_words`.

Not run with the corrected model before the fix: the resets, long and netlist modes. The testbench
cannot see the FPGA's DQ output enable, so bus contention between the FPGA and the devices is not
checked.
