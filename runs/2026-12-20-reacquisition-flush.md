# Slot after a reacquisition under full load

The full-size case `tests/cases/front_loaded_strobe_late.yaml` moves the strobe 300 us later from
slot 2 on, with front-loaded slots at full rate on all four carriers. The flywheel keeps slots 2 to 4
at the old phase, and the third stray strobe, 300 us into slot 4, reacquires and starts slot 5. It
was run with `tests/run_cases.sh verilator tests/cases/front_loaded_strobe_late.yaml`, first on
commit bcc6309 and then on the fix.

## Cause

The reacquisition issued the pending releases of slot 4 at once. Symbol 3 was in flight, symbol 4
was already claimed in the symbol buffer and went out as a full frame, and symbols 5 to 13 followed
as short frames. On carriers 0 and 2 this held the channel until about 110 us into slot 5, so
symbol 0 of slot 5 left 25.28 us late and symbol 1 6.41 us late, both with a good status.

```
FAIL carrier 0 slot 5 symbol 0: frame ends 163.335 us after the strobe, limit 150 us
FAIL carrier 0 slot 5 symbol 0: released 25280.0 ns off the others
FAIL carrier 0 slot 5 symbol 1: released 6413.3 ns off the others
276 passed, 6 failed
```

## Fix

Every release that a reacquisition issues at once now goes out as a short frame with the new CUT
status. A frame already claimed in the buffer becomes a discard entry, which the transmit link
answers with the short frame while it drops the buffered one once the writer has finished it. The
channel is then free after the frame in flight and 0.52 us per short frame. A release that still
finds its channel busy, which needs an R0 below 5,430 cycles, is sent whole and marked LATE. The
specification's Reacquisition section derives the bound.

| Figure | bcc6309 | Fix |
|---|---|---|
| compared frames | 276 passed, 6 failed | 280 passed, 0 failed |
| slot 5 symbol 0, release off the others | 25,280 ns (carriers 0 and 2) | within the 35.6 ns spread |
| strobe to end of symbol 0, largest | 163.335 us (slot 5) | 138.075 us (slot 0) |
| release spread, each carrier | 54 of 56 frames within 35.6 ns | 60 of 60 frames within 35.6 ns |
| slot 4 symbols 4 to 13 | full or LATE frames, not compared exactly | short CUT frames, compared word for word |

On carriers 1 and 3 the frame in flight (symbol 3) was still being written at the reacquisition and
went out whole with ABORTED, which the testbench now allows for the last release before the cut.

## Other runs

The twelve short-frame cases (`ci_*.yaml`) and `pll_a_unlock`, `run_ahead_reset`, `short_slot` and
`strobe_phase` all pass on the fix. The new expectations fail on the RTL of bcc6309 in
`ci_strobe_late` (a full frame with good status and LATE frames where short CUT frames are
expected). The transmit unit testbench covers the discard and the late mark, and fails when either
the wait for the discarded frame or the mark is removed. A reacquisition with an R0 below 5,430
cycles, and the 16 releases at once that an R0 above 14,644 cycles allows, were not simulated.
