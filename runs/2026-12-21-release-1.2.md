# Release 1.2

Release 1.2 keeps the configuration through a core reset and hardens the resets, and is commit
0f1e382. `make release` ran on it once as one command, from a fresh clone with no build folder, on
15 cores, and took 89 min 20 s with a clean-clone CI run beside it for its first 14 minutes. Its
summary is below. Every step passed except input-limit, the case kept to show the limit of the
input budget (README known issue 6).

Commit 0f1e382, started 2026-12-21 09:07 UTC.

| Step | Result | Time | Figures |
|---|---|---|---|
| synth | passed | 827 s | DP16KD 96 LUT4 34495 MULT18X18D 4 TRELLIS_FF 30605 |
| test | passed | 1349 s | make test: all stages passed |
| full-frame | passed | 224 s | 1 cases, 0 failed |
| full-frame-qam1024 | passed | 219 s | strobe to end of symbol 0: largest 137.275 us (carrier 2 slot 1), limit 150 us 560 passed, 0 failed |
| full-size | passed | 427 s | 10 cases, 0 failed |
| input-limit | FAILED | 100 s | 168 passed, 56 failed |
| coverage | passed | 502 s | line coverage 96.3% meets 90.0% |
| fourstate | passed | 873 s | fourstate: passed, 56 passed, 0 failed |
| gate-sim | passed | 817 s | gate: passed in 777 s, build included |
| seeds | passed | 4511 s | seed 1: met seed 2: met seed 3: met seed 4: met |
| crossings | passed | 19 s | crossings: every crossing is listed and recognised, and within its bound |
| bitstream | passed | 2 s | 1251487 bytes |

The run printed "1 step(s) failed" and ended with exit status 2. The seeds step's time runs until
the release waits for it after gate-sim. All four seeds had finished about 40 minutes after the
start.

## First attempt

The same command had run half an hour earlier on a819e63, whose RTL is the same. Its clean-clone CI
run beside it failed in the planted faults: row 10 (the hold of the output crossing bridge) and row
11 (the live-list space check of slot control) were not caught.

```
10   rtl/tx/tx_reset_bridge.sv:37       logic_swap           MISSED                                 43
11   rtl/core/slot_ctrl.sv:785          constant_off_by_one  MISSED                                252
```

The release was stopped before its test step ended. Commit 0f1e382 adds a release-order check of
each bridge to the transmit unit testbench, which catches row 10 (seen to fail on the planted fault:
"core end of the crossing released before its word-clock end"). Row 11 changes the simulation check
itself, which is evaluated differently only with three or more live contexts, and no case reaches
that (README known issue 21). It stays in the table as a listed miss, which the fault run requires to
stay missed, and a planted note on a caught row was seen to fail that rule.

## Seeds

All four seeds meet every clock, setup and hold, with no allow-fail. Seed 4 is the committed seed.
Post-route MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 107.52 | 117.40 | 114.94 | 112.32 |
| rx_word_clk[0] | 125 | 149.90 | 147.12 | 148.04 | 142.71 |
| rx_word_clk[1] | 125 | 146.13 | 140.81 | 136.05 | 150.06 |
| tx_word_clk | 125 | 154.89 | 151.91 | 162.81 | 162.42 |
| qspi_sck | 50 | 212.27 | 206.02 | 192.01 | 221.98 |
| clk_ref_global | 25 | 193.80 | 210.70 | 200.92 | 204.62 |

tx_word_clk keeps at least 1.42 ns on every seed (151.91 MHz, target 142.9 MHz), against 0.29 ns in
release 1.1, after the encoder and word-count changes of runs/2026-12-21-tx-margin.md. clk_core on
the committed seed rose from 108.59 to 112.32 MHz, and seeds 2 and 3 gained 3.2 and 1.7 MHz, but
seed 1 fell from 116.63 to 107.52 MHz, 1.07 MHz below release 1.1's worst seed. Its worst path lies
in carrier 2's frame writer, unchanged since release 1.1, with 7.28 of 9.30 ns in routing:

```
Info:   clk-to-q  0.40  0.40 Source g_carrier[2].core.writer.scatter_unit.write_mode...
Info:    routing  1.12  1.51 Net timer.sym_flush...
Info:    routing  1.39  6.72 Net g_carrier[2].core.writer.scatter_unit.write_mode...
Info: 2.02 ns logic, 7.28 ns routing
```

Utilization on seed 4: 51,117 of 83,640 LUT (61%), 30,605 FF, 96 EBR, 4 MULT18.

## Other figures

| Check | Result |
|---|---|
| full 10 ms frame of release 1.0 | 560 of 560, strobe to end of symbol 0 at most 138.095 us, release spread 35.6 ns of 51.1 ns, as in release 1.1 |
| full 10 ms frame at Qm = 10 | 560 of 560, none late, at most 137.275 us, as in release 1.1 |
| other full-size cases | 10 of 10, strobe_phase spread 40.6 ns as in release 1.1 |
| input-limit (front_loaded_full_at_strobe) | 168 passed, 56 LATE, as in releases 1.0 and 1.1 |
| short-frame cases in `make test` | 21 of 21, four of them new (`ci_core_reset_kept`, `ci_unconfigured`, `ci_busy_channel`, `ci_release_burst`) |
| planted faults | 10 caught, row 11 missed as listed |
| crossings, seed 4 | every crossing listed, recognised and within its bound, worst 6.19 of 8 ns |
| bitstream | 1,251,487 bytes |

## Not checked

Nothing was measured on hardware. The register file's behaviour through a real PLL A lock loss
depends on PLL A's output during the loss, which no model here has (README known issue 19).
