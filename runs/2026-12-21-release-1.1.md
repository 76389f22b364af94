# Release 1.1

Release 1.1 adds 1024QAM (Qm = 10) and is commit b3d0d3f. `make release` ran on it once as one
command, from a fresh clone with no build folder, on 15 cores, and took 76 min 16 s. Its summary is
below. Every step passed except input-limit, the case kept to show the limit of the input budget
(README known issue 6).

Commit b3d0d3f, started 2026-12-21 04:28 UTC.

| Step | Result | Time | Figures |
|---|---|---|---|
| synth | passed | 635 s | DP16KD 96 LUT4 34421 MULT18X18D 4 TRELLIS_FF 30016 |
| test | passed | 1077 s | make test: all stages passed |
| full-frame | passed | 238 s | 1 cases, 0 failed |
| full-frame-qam1024 | passed | 205 s | strobe to end of symbol 0: largest 137.275 us (carrier 2 slot 0), limit 150 us 560 passed, 0 failed |
| full-size | passed | 408 s | 10 cases, 0 failed |
| input-limit | FAILED | 119 s | 168 passed, 56 failed |
| coverage | passed | 426 s | line coverage 96.2% meets 90.0% |
| fourstate | passed | 666 s | fourstate: passed, 56 passed, 0 failed |
| gate-sim | passed | 777 s | gate: passed in 737 s, build included |
| seeds | passed | 3916 s | seed 1: met seed 2: met seed 3: met seed 4: met |
| crossings | passed | 21 s | crossings: every crossing is listed and recognised, and within its bound |
| bitstream | passed | 3 s | 1248790 bytes |

The run printed "1 step(s) failed" and ended with exit status 2, after 4,576 s.

## First attempt

The same command had run an hour earlier on 398fc17, whose design and netlist are identical
(synthesis output of the same MD5), and took 61 min 46 s. Every other step gave the figures of the
run above, but fourstate failed in 0 s because Icarus could not compile the frame checker's new
header check (a part-select of a queue element, `inside` and a string ternary). The self-test of the four-state run reported
it as a failure for another reason, so nothing passed silently.

```
tests/tb/frame_checker.sv:64: syntax error
tests/tb/frame_checker.sv:138: sorry: "inside" expressions not supported yet.
fourstate: FAIL, the self-test failed for another reason
```

Commit b3d0d3f rewrites those lines in plain SystemVerilog. `make fourstate` then passed (56 of 56)
and three cases in Verilator passed unchanged, and the release was run again from a fresh clone.

## Seeds

All four seeds meet every clock, setup and hold, with no allow-fail. Seed 4 is the committed seed.
Post-route MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 90 | 116.63 | 114.22 | 113.29 | 108.59 |
| rx_word_clk[0] | 125 | 144.84 | 148.32 | 139.04 | 147.10 |
| rx_word_clk[1] | 125 | 149.45 | 135.37 | 147.25 | 140.69 |
| tx_word_clk | 125 | 137.99 | 129.82 | 129.63 | 136.87 |
| qspi_sck | 50 | 214.82 | 214.09 | 223.91 | 213.49 |
| clk_ref_global | 25 | 213.54 | 212.68 | 205.21 | 211.10 |
| Routing | | 556 s | 347 s | 384 s | 311 s |

Against release 1.0, clk_core gained 4.6 to 18.7 MHz on every seed (least margin 1.90 ns on seed 4,
against 0.65 ns on seed 2 before), because the merged reset flops were kept apart
(runs/2026-12-21-qam-seeds.md). tx_word_clk lost 14 to 21 MHz and keeps 0.29 ns on seeds 2 and 3,
on the 8b/10b encoder's disparity chain (README known issue 1). Utilization on seed 4: 51,053 of
83,640 LUT (61%), 30,016 FF, 96 EBR, 4 MULT18.

## Other figures

| Check | Result |
|---|---|
| full 10 ms frame at Qm = 10, four carriers (4 x 84 and 3 x 106 PRBs, 660 Qm = 10 data frames) | 560 of 560, none late, strobe to end of symbol 0 at most 137.275 us |
| full 10 ms frame of release 1.0 | 560 of 560, at most 138.095 us, release spread 35.6 ns of 51.1 ns |
| Qm = 10 matrix | 672 of 672 |
| other full-size cases (release 1.0 set) | 9 of 9, strobe_phase spread 40.6 ns |
| input-limit (front_loaded_full_at_strobe) | 168 passed, 56 LATE, as in release 1.0 |
| crossings, seed 4 | every crossing listed, recognised and within its bound, worst 5.50 of 8 ns |
| bitstream | 1,248,790 bytes |

## Not checked

Nothing was measured on hardware. The seeds of this run were compared with those of the first attempt
and of the third seed run in runs/2026-12-21-qam-seeds.md, which used the same netlist. Every
clock figure is the same to the last digit, and the placement picture is identical. Only the
routing times differ with the load on the machine.
