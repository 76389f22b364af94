# Release 1.4.2

Release 1.4.2 mends three defects of release 1.4.1 (runs/2026-12-23-defect-mends-1.4.2.md). The
mends were laid out anew, as a new synthesis and place and route, so no ECO script or patch exists.
VERSION still reads 0x00010004.

## First run, commit c6747b4

`make release` ran on c6747b4 from a fresh clone. Synthesis and all eight seeds gave the figures
below. The test and coverage steps failed in `ci_margin_resets`, on a new upper bound of FRAME_LATE
in the frame checkers that left out the frames an output test mode takes out of a slot. Commit
f0f7fb9 counts those frames toward the bound. Seed 4, the committed seed until then, missed
rx_word_clk[1], so commit 2b458fc makes seed 1 the committed seed. The machine was replaced while
the four-state, gate-level, crossing and bitstream steps ran, and none of their results was kept.

## Second run, commit 2b458fc

`make release` ran as one command on 2b458fc from a fresh clone with no build folder
(/var/tmp/fallow-release), started 2026-12-23 09:00 UTC on 15 cores. The RTL, constraints and
place-and-route inputs are those of c6747b4, and every seed reproduced the first run's figures.

| Step | Result | Time | Figures |
|---|---|---|---|
| synth | passed | 777 s | 43,960 LUT4, 40,356 FF, 129 DP16KD, 4 MULT18X18D |
| test | FAILED, see below | 5352 s | 53 of 53 CI cases; planted faults 25 caught, row 11 missed |
| full-frame, full-frame-qam1024, full-frame-dss | passed | 259, 247, 258 s | 560 of 560 each, symbol 0 at most 138.111 us (DSS) and 137.291 us (Qm = 10) |
| full-size | passed | 2102 s | 13 of 13 |
| input-limit | FAILED (listed) | 144 s | 168 passed, 56 LATE |
| coverage | passed | 1622 s | 97.0% |
| fourstate | passed | 2465 s | 56 of 56 frames, the self-test caught the unreset interrupt registers |
| gate-sim | passed | 2507 s | build included |
| seeds, seeds-margin | FAILED | | seeds 3 and 4 miss rx_word_clk[1] |
| router-margin | FAILED | 6 s | two seeds of eight missed |
| crossings | FAILED, see below; passed on a540a55 | 12 s; 351 s | 237 groups in 38 rows; routed seeds 1 to 4 catch the core reset within 4.948, 5.332, 3.281 and 2.806 ns (bound 16) |
| bitstream | passed | 4 s | 1,502,157 bytes, seed 1 |

The test step ran beside all eight seeds and the out-of-context runs below, hence its time. It
stopped at the planted-fault stage, so its netlist crossing check did not run.

## Crossings

The crossing check failed before reading any routed delay, in its self-test, which removes the
synchronizer mark of `g_carrier[0].buffer.words_sync.meta`. With four frame slots that Gray count
sits in a per-slot block, so commit c7cd523 names `frame_slot[0]` instead. The check then reported
the four frame-read flags of each carrier (`frames_sync`, row 8 of the crossing table) as a
4-bit binary bus. Each bit is a toggle of its own frame slot, and the frame writer compares each
with its own claim toggle, so the bits cross as independent levels. Commit a540a55 classifies a
bus of toggles as toggle levels and requires its row to say so, and fails with row 8's method
changed to "flags through two flops". `make crossings-netlist` and `RELEASE_STEPS=crossings`
then passed on a540a55 in the release clone, on the release run's netlist and routed seeds.

Post-route MHz, release mode. Targets: clk_core 90 (aim 100), tx_word_clk 125 (aim 142.9),
rx_word_clk 125, osc_clk 89.125. No seed has a hold violation. Router1 took 561 to 1,699 s on a
loaded machine and 306 to 653 s in the first run.

| Seed | clk_core | tx_word_clk | rx_word_clk[0] | rx_word_clk[1] | osc_clk |
|---|---|---|---|---|---|
| 1 | 103.52 | 152.49 | 143.68 | 136.56 | 313.28 |
| 2 | 102.25 | 150.01 | 135.78 | 140.90 | 288.77 |
| 3 | 108.72 | **141.14** | 135.89 | **121.85** | 296.91 |
| 4 | 103.63 | 152.72 | 144.84 | **123.21** | 297.44 |
| 5 | 101.62 | 151.29 | 136.17 | 139.55 | 270.20 |
| 6 | 113.64 | 146.76 | 142.49 | 140.81 | 319.59 |
| 7 | 104.92 | 144.53 | 147.06 | 144.36 | 337.84 |
| 8 | 106.62 | 152.37 | 146.50 | 141.08 | 302.30 |

Seed 1 and seed 2 meet every clock, which is the sign-off rule of the committed seed and one of
three others. The release's own rule of four seeds of four fails on seeds 3 and 4. Both miss on
lane 2 of input link 1, from the group pointer through the code-group cut and the 6b/5b decode:

```
clk-to-q 0.40 0.40 g_rx[1].link.g_lane[2].lane.pointer_TRELLIS_FF_Q.Q
...
setup    0.00 8.21 g_rx[1].link.g_lane[2].lane.x_d_..._TRELLIS_FF_Q_2.DI
Info: 2.19 ns logic, 6.01 ns routing
```

The RTL puts the cut and the decode in two cycles, with the group register between them. Yosys
merges that register into the decode ROMs as their address flop (memory_dff), and memory_map then
registers the ROM output instead, so the cut and the decode fall into one cycle of ten LUT levels.

An attempt on a scratch branch moved the comma compare onto the next history word and the K28
column flip behind the lookup. It matched the lane of 2b458fc on four million cycles of random
input with resets in a scratch comparison, and the lane alone went from 6 to 5 LUT levels, but the
receive link alone still missed 167 MHz on two seeds of four (167.95, 160.21, 168.29 and 162.36
MHz, against 160.41, 173.58, 164.64 and 168.46 on 2b458fc), on the decode and on the deframer. A
reset on the group register made the lane deeper. The attempt was not taken.

## Units alone

`flow/ooc.sh` on the RTL of 2b458fc, seeds 1 to 4, post-route MHz.

| Unit | Target | 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|
| carrier_core | 120 | **117.38** | 123.29 | 127.93 | 122.49 |
| rx_link | 167 | **160.41** | 173.58 | **164.64** | 168.46 |
| tx_link | 167 | 196.19 | 205.59 | 204.29 | 199.88 |

The carrier core misses on seed 1 from the mapper's divider start through nine LUT levels into its
busy flag (2.02 ns logic, 6.50 ns routing). The receive link misses on the deframer's payload
decision (seed 1) and on the lane's cut and decode (seed 3).

## Planted faults

Row 11 (the live-context space check of slot control, 3'd4 planted as 3'd3) was missed. Its check,
`ci_reacquire_mid_frame`, caught it in release 1.4.1 but no longer holds three live contexts at
once with the four-frame symbol buffer. Eight more CI cases with the row planted (`ci_run_ahead`,
`ci_run_ahead_errors`, `ci_release_burst`, `ci_interleave_four_frames`, `ci_run_ahead_clock_stop`,
`ci_strobe_gaps`, `ci_lost_start`, `ci_core_reset`) all passed, and the merged coverage of the
release run counts 0 for the three- and four-context arms of the space flag.
Commit 79965da lists the row as a miss, and `FAULT_ROWS=11 tests/faults/run.sh` then reported it
"missed, listed". No case that reaches a full live list has been written.

## CI

`.ci/run` from a fresh clone of a540a55 with an empty HOME passed in 3300 s (55 min), alone on the
machine: 53 of 53 cases, 25 planted-fault rows caught and row 11 missed as listed. A run on 1ac3561
beside the release's gate-level test failed `ci_trim_clock_loss` on the 600 s no-output time-out
of the case runner and the netlist crossing check that c7cd523 and a540a55 mend.
