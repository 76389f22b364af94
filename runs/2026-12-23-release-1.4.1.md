# Release 1.4.1

Release 1.4.1 mends five defects of release 1.4 (runs/2026-12-22-defect-mends.md). The mends were
laid out anew, as a new synthesis and place and route, so no ECO script or patch exists. VERSION
still reads 0x00010004, because the register map did not change.

`make release` ran once as one command on commit 1744463, from a fresh clone with no build folder
(/var/tmp/fallow-release), started 2026-12-23 00:40 UTC, 127 min on 15 cores. It ended with two
failed steps:

- input-limit, 168 passed and 56 LATE, the listed limit of the input budget (known issue 6).
- fourstate. The self-test build's simulator did not run, so the run stopped with "the self-test
  failed for another reason". A frame-checker change of this release used a bit select of a queue
  element, which Icarus refuses, and then a queue local to a task, on which vvp crashed at start.
  Commits 01f182d and d6a7ec4 keep the changed status word and CRC in variables. They change
  tests/tb/frame_checker.sv alone, so the RTL, constraints, flow and netlist are those of 1744463.
  `RELEASE_STEPS=fourstate make release` then ran on d6a7ec4 from a fresh clone.

Release 1.4.1 is therefore commit d6a7ec4. Every step below ran on 1744463, except the four-state
run and the CI run, which ran on d6a7ec4. The test, coverage and full-size steps were not repeated
on d6a7ec4. The changed check acts only on frames flagged as allowed to wait
(`ci_release_same_cycle.yaml`), and that case passes on d6a7ec4 in CI.

| Step | Result | Time | Figures |
|---|---|---|---|
| synth | passed | 495 s | 42,312 LUT4, 38,474 FF, 105 DP16KD, 4 MULT18X18D |
| test | passed | 2656 s | 49 of 49 CI cases, planted faults 23 caught and row 23 missed as listed |
| full-frame, full-frame-qam1024, full-frame-dss | passed | 195, 188, 209 s | 560 of 560 each, symbol 0 at most 138.111 us (DSS) and 137.291 us (Qm = 10) |
| full-size | passed | 1263 s | 13 of 13 |
| input-limit | FAILED (listed) | 94 s | 168 passed, 56 LATE |
| coverage | passed | 952 s | 97.1% |
| fourstate | FAILED on 1744463, see above; passed on d6a7ec4 | 1 s; 1781 s for the run | 56 of 56 frames, the self-test caught the unreset interrupt registers |
| gate-sim | passed | 602 s | |
| seeds, seeds-margin | passed | 6160 s | seeds 1 to 8 meet every clock |
| router-margin | passed | 5 s | no seed of eight stalled |
| crossings | passed | 74 s | 221 groups in 38 rows; routed seeds 1 to 4 catch the core reset within 3.744, 3.867, 2.659 and 2.976 ns (bound 16) |
| bitstream | passed | 2 s | 1,411,689 bytes, seed 4 |

Post-route MHz, release mode. Targets: clk_core 90 (aim 100), tx_word_clk 125 (aim 142.9),
rx_word_clk 125, osc_clk 89.125. Every seed has no hold violation.

| Seed | clk_core | tx_word_clk | rx_word_clk[0] | rx_word_clk[1] | osc_clk | router1 |
|---|---|---|---|---|---|---|
| 1 | 104.46 | 163.19 | 143.35 | 142.84 | 287.69 | 266 s |
| 2 | 103.58 | 150.85 | 140.35 | 136.09 | 260.76 | 290 s |
| 3 | **99.16** | 150.11 | 129.89 | 143.72 | 281.37 | 452 s |
| 4 | 104.62 | 154.89 | 141.34 | 143.23 | 226.45 | 467 s |
| 5 | 108.59 | 150.26 | 128.06 | 134.17 | 280.74 | 310 s |
| 6 | 108.59 | 146.03 | 145.14 | 133.37 | 294.64 | 393 s |
| 7 | 105.62 | 164.93 | 138.79 | 135.69 | 287.03 | 323 s |
| 8 | 108.58 | 153.87 | 139.76 | 142.37 | 320.62 | 368 s |

Against release 1.4, tx_word_clk now keeps its aim on every seed (seed 4 140.35 to 154.89 MHz).
clk_core misses its aim on seed 3 (99.16 MHz), and the lowest clk_core went from 100.44 to 99.16
MHz. The placement of seed 4 is runs/placement.png. Utilization after placement on seed 4: 58,382
of 83,640 logic cells (70%) and 38,474 FF (46%), 105 of 208 EBR. That is +435 logic cells and +143
FF over release 1.4.

CI: `.ci/run` from a fresh clone of d6a7ec4 with an empty HOME passed in 1998 s (33 min 18 s), 49
of 49 cases and every planted-fault row as listed, with the four-state run beside it for its first
22 minutes.
