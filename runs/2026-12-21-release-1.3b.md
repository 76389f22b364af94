# Release 1.3

Release 1.3 adds reserved resources (per-carrier PRB and symbol patterns and RE patterns selected
by descriptor bytes 30 and 31), with both pattern banks held in a block RAM in each RE mask unit and
filled from the register file after a COMMIT is taken, and is commit 6a2fea1. `make release` ran on
it once as one command, from a fresh clone with no build folder, on 15 cores, and took 74 min 3 s
with a clean-clone CI run beside it for its first 24 minutes. Its summary is below. Every step
passed except input-limit, the case kept to show the limit of the input budget (README known
issue 6). The earlier attempt on 02ad9b2 did not route (runs/2026-12-21-release-1.3.md).

Commit 6a2fea1, started 2026-12-21 20:45 UTC.

| Step | Result | Time | Figures |
|---|---|---|---|
| synth | passed | 481 s | DP16KD 105 LUT4 39562 MULT18X18D 4 TRELLIS_FF 35902 |
| test | passed | 1668 s | make test: all stages passed |
| full-frame | passed | 168 s | 1 cases, 0 failed |
| full-frame-qam1024 | passed | 131 s | strobe to end of symbol 0: largest 137.275 us (carrier 2 slot 1), limit 150 us 560 passed, 0 failed |
| full-frame-dss | passed | 145 s | strobe to end of symbol 0: largest 138.095 us (carrier 1 slot 1), limit 150 us 560 passed, 0 failed |
| full-size | passed | 237 s | 10 cases, 0 failed |
| input-limit | FAILED | 73 s | 168 passed, 56 failed |
| coverage | passed | 474 s | line coverage 96.8% meets 90.0% |
| fourstate | passed | 387 s | fourstate: passed, 56 passed, 0 failed |
| gate-sim | passed | 610 s | gate: passed in 583 s, build included |
| seeds | passed | 3893 s | seed 1: met seed 2: met seed 3: met seed 4: met |
| crossings | passed | 67 s | seed 1: passed, catch the core reset within 2.623 ns; seed 2: passed, catch the core reset within 2.956 ns; seed 3: passed, catch the core reset within 2.898 ns; seed 4: passed, catch the core reset within 2.613 ns; |
| bitstream | passed | 2 s | 1354561 bytes |

The run printed "1 step(s) failed" and ended with exit status 2. The seeds step's time runs until
the release waits for it after gate-sim. All four seeds had finished about 30 minutes after they
started.

## Seeds

All four seeds meet every clock, setup and hold, with no allow-fail. Seed 4 is the committed seed.
Post-route MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 106.01 | 104.21 | 106.75 | 102.22 |
| tx_word_clk | 125 | 152.00 | 146.01 | 145.92 | 152.46 |
| rx_word_clk[0] | 125 | 142.47 | 148.46 | 143.82 | 142.17 |
| rx_word_clk[1] | 125 | 139.45 | 141.60 | 139.80 | 135.03 |
| qspi_sck | 50 | 216.17 | 208.86 | 209.38 | 216.78 |
| clk_ref_global | 25 | 181.69 | 185.70 | 197.01 | 205.55 |
| router1 time | | 894 s | 493 s | 430 s | 435 s |

The seeds repeat, iteration for iteration, a development run of the same netlist
(runs/2026-12-21-pattern-memory.md). clk_core keeps the 100 MHz aim on every seed and tx_word_clk
the 142.9 MHz aim. clk_core fell from release 1.2's 107.52 to 117.40 MHz. Its worst path on seed 4
runs from slot control's `live_pop` into the enable of `cb_pp` in carrier 0, 7.77 of 9.79 ns in
routing:

```
Info:   clk-to-q  0.40  0.40 Source g_carrier[0].core.control.live_pop_TRELLIS_FF_CE_DI_TRELLIS_FF_DI.Q
Info:                          Sink g_carrier[0].core.control.cb_pp_TRELLIS_FF_Q_4.CE
Info: 2.02 ns logic, 7.77 ns routing
```

Seed 1 spent about 200 s at up to 80 s a thousand iterations near 48,000 arcs before it recovered,
the kind of slowdown that stalled one seed in four on three earlier netlists (README known issue 1).

Utilization on seed 4: 54,484 of 83,640 logic cells (65%), 35,902 FF (42%), 105 EBR, 392 DPR16X4,
4 MULT18, against release 1.2's 51,117, 30,605 and 96 EBR.

## Other figures

| Check | Result |
|---|---|
| full 10 ms DSS frame | 560 of 560, none late, strobe to end of symbol 0 at most 138.095 us |
| full 10 ms frame of release 1.0 | 560 of 560, at most 138.095 us |
| full 10 ms frame at Qm = 10 | 560 of 560, none late, at most 137.275 us |
| other full-size cases | 10 of 10 |
| input-limit (front_loaded_full_at_strobe) | 168 passed, 56 LATE, as in releases 1.0 to 1.2 |
| short-frame cases in `make test` | 32 of 32, three of them new (`ci_patterns_words`, `ci_fill_core_reset`, `ci_fill_write`) and `ci_commit_at_bind` retimed to the switch |
| planted faults | 19 of 19 caught |
| crossings | every seed passes; the output crossing's word-clock ends catch the core reset within 2.613 to 2.956 ns of the 16 ns bound |
| bitstream | 1,354,561 bytes, seed 4 |
| `.ci/run` beside it, fresh clone, empty HOME | passed in 1,411 s |

## Not checked

Nothing was measured on hardware. The VERSION register still reads 0x00010003, because no image of
02ad9b2 exists. The carrier core alone was timed on the release RTL outside the release run
(131.11, 131.70, 122.04 and 131.08 MHz at 120 MHz, runs/2026-12-21-pattern-memory.md).
