# Release 1.4

Release 1.4 adds link margining (a DELAYF on every input lane and output clock lane with host
trims, PRBS-7 test modes on both link sides, per-lane error counters with a snapshot and an eye
scan) and a clock monitor on the on-chip oscillator, and is commit c8f9756. `make release` ran on
it once as one command, from a fresh clone with no build folder, on 15 cores, and took 127 min 6 s
with a clean-clone CI run beside it for its first 34 minutes. The release now places and routes
seeds 5 to 8 beside seeds 1 to 4 and requires all four of seeds 1 to 4 to meet every clock. Its
summary is below. Every step passed except input-limit, the case kept to show the limit of the
input budget (README known issue 6).

Commit c8f9756, started 2026-12-22 01:38 UTC.

| Step | Result | Time | Figures |
|---|---|---|---|
| synth | passed | 881 s | DP16KD 105 LUT4 42005 MULT18X18D 4 TRELLIS_FF 38331 |
| test | passed | 2790 s | make test: all stages passed |
| full-frame | passed | 178 s | 1 cases, 0 failed |
| full-frame-qam1024 | passed | 176 s | strobe to end of symbol 0: largest 137.291 us (carrier 2 slot 1), limit 150 us 560 passed, 0 failed |
| full-frame-dss | passed | 179 s | strobe to end of symbol 0: largest 138.111 us (carrier 1 slot 1), limit 150 us 560 passed, 0 failed |
| full-size | passed | 1179 s | 13 cases, 0 failed |
| input-limit | FAILED | 91 s | 168 passed, 56 failed |
| coverage | passed | 888 s | line coverage 97.0% meets 90.0% |
| fourstate | passed | 596 s | fourstate: passed, 56 passed, 0 failed |
| gate-sim | passed | 588 s | gate: passed in 564 s, build included |
| seeds | passed | 6665 s | seed 1: met seed 2: met seed 3: met seed 4: met |
| seeds-margin | passed | 6665 s | seed 5: met seed 6: met seed 7: met seed 8: met |
| router-margin | passed | 5 s | seeds missed of eight: 0 |
| crossings | passed | 72 s | seed 1: passed, catch the core reset within 4.610 ns; seed 2: passed, catch the core reset within 4.920 ns; seed 3: passed, catch the core reset within 3.085 ns; seed 4: passed, catch the core reset within 5.797 ns; |
| bitstream | passed | 2 s | 1411567 bytes |

The run printed "1 step(s) failed" and ended with exit status 2. The seeds steps' time runs until
the release waits for them after gate-sim. `make test` took 2790 s because eight seeds and a CI
run shared the machine with it. The symbol 0 latencies are 16 ns above release 1.3's (137.275 and
138.095 us), because the transmit domain now leaves its reset after its clock lanes are trimmed,
which moves the phase of its column schedule. The frames themselves are unchanged.

The CI run beside it (`.ci/run` from a fresh clone of c8f9756 with an empty HOME) passed in 33 min
32 s, against an aim of about 20 minutes on a quiet machine. `ci_fill_core_reset` moved out of CI
into the full-size runs as `fill_core_reset.yaml` to make room for the ten new CI cases.

## Seeds

All eight seeds meet every clock, setup and hold, with no allow-fail, and none stalled in router1.
Seed 4 is the committed seed. Post-route MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | 90 | 112.17 | 101.33 | 111.59 | 113.16 | 101.37 | 103.33 | 100.44 | 113.78 |
| tx_word_clk | 125 | 151.54 | 158.93 | 145.05 | 140.35 | 153.14 | 150.24 | 147.73 | 154.37 |
| rx_word_clk[0] | 125 | 146.58 | 136.33 | 143.84 | 144.18 | 136.22 | 144.97 | 144.38 | 137.32 |
| rx_word_clk[1] | 125 | 137.53 | 141.16 | 138.66 | 131.18 | 141.84 | 126.77 | 141.80 | 128.55 |
| qspi_sck | 50 | 207.68 | 210.13 | 207.73 | 189.21 | 196.43 | 185.56 | 193.24 | 190.69 |
| osc_clk | 89.125 | 263.92 | 260.62 | 273.37 | 270.34 | 263.23 | 299.04 | 252.53 | 260.69 |
| clk_ref_global | 25 | 210.44 | 214.50 | 203.71 | 198.02 | 212.99 | 192.46 | 198.81 | 211.73 |
| router1 time | | 289 s | 259 s | 290 s | 558 s | 260 s | 261 s | 413 s | 275 s |

clk_core keeps the 100 MHz aim on every seed. tx_word_clk keeps the 142.9 MHz aim on seven seeds
and misses it on seed 4, the committed seed, at 140.35 MHz. That path is release 1.3 logic, the
read pointer of carrier 2's release FIFO in the frame buffer, 2.16 ns logic and 4.97 ns routing:

```
Info:   clk-to-q  0.40  0.40 Source g_carrier[2].buffer.release_fifo.rbin_next_CCU2C_S1_A0_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q
...
Info:      logic  0.18  3.95 Source g_carrier[2].buffer.release_fifo.rgray_next_LUT4_Z.F
...
Info: 2.16 ns logic, 4.97 ns routing
```

The seeds ran with seeds 5 to 8, `make test` and a clean-clone CI run beside them on 15 cores, so
router1 times are longer than on a quiet machine. No seed stalled. The slowest stretches were seed
4 at up to 30 s a thousand iterations for about 3,000 iterations near 99,000, and seed 7 at up to
25 s near 38,000, against 5 to 8 s elsewhere. The stalls of release 1.3's earlier netlists ran at
20 to 140 s a thousand iterations for many thousands of iterations and did not finish.

Utilization on seed 4: 57,947 of 83,640 logic cells (69%), 38,331 FF (45%), 105 EBR, 392
DPR16X4. Against release 1.3 (54,484 logic cells, 35,902 FF) the margining and the clock monitor
add 3,463 logic cells and 2,429 FF, over the plan's budget of about 2,000 LUTs and 2,000 FF
(README known issue 34).

## Eye scan

`eye_scan.yaml` scans both input links, one after the other, over all 128 taps with 65,536 bits a
tap. On link 0, lane 1 leaves 700 ps early, lane 4 650 ps late and lane 6 2,600 ps late, and on link
1, lane 0 900 ps late, lane 3 300 ps early and lane 7 2,450 ps early. The host procedure of the
model ran through the testbench's pipes. Those lanes failed at zero trims, every chosen trim lay
within two taps of the lane model's eye centre (link 1: lanes 0, 3 and 7 at 44, 12 and 18 taps),
and 2,184 frames passed with none failed. From the host transcript of link 1, one character a tap
from -29 to +98, `x` with errors:

```
> note lane 0: trim 44  ...............xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx...........................................xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
> note lane 3: trim 12  xxxxxxxxxxxxxxxxxxxx...........................................xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx............................
> note lane 7: trim 18  xxxxxxxxxxxxxxxxxxxxxxxxxx...........................................xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx......................
```

Each eye is 43 taps of error-free trims, the 1,100 ps of the lane model less the closed edge, and
repeats every 80 taps.

## Not run

Nothing of this release was run on hardware. The placement picture (runs/placement.png) is of
seed 4.
