# Release 1.3, failed attempt on 02ad9b2

This attempt did not produce release 1.3: no seed routed, so 02ad9b2 has no image. Release 1.3 is
the later commit 6a2fea1 (runs/2026-12-21-release-1.3b.md), which keeps the pattern banks in the
mask units.

The attempt added reserved resources (per-carrier PRB and symbol patterns and RE patterns selected
by descriptor bytes 30 and 31) on commit 02ad9b2. `make release` ran on it once as one command,
from a fresh clone with no build folder, on 15 cores, and took 107 min 33 s with a clean-clone CI
run beside it for its first 20 minutes. Its summary is below. Every simulation step passed except
input-limit, the case kept to show the limit of the input budget (README known issue 6). No seed
finished routing within its 4,500 s limit, so the crossing check of the routed design and the
bitstream had nothing to work on (README known issue 1).

Commit 02ad9b2, started 2026-12-21 15:06 UTC.

| Step | Result | Time | Figures |
|---|---|---|---|
| synth | passed | 1132 s | DP16KD 97 LUT4 45834 MULT18X18D 4 TRELLIS_FF 44090 |
| test | passed | 1777 s | make test: all stages passed |
| full-frame | passed | 234 s | 1 cases, 0 failed |
| full-frame-qam1024 | passed | 235 s | strobe to end of symbol 0: largest 137.275 us (carrier 2 slot 1), limit 150 us 560 passed, 0 failed |
| full-frame-dss | passed | 259 s | strobe to end of symbol 0: largest 138.095 us (carrier 1 slot 1), limit 150 us 560 passed, 0 failed |
| full-size | passed | 353 s | 10 cases, 0 failed |
| input-limit | FAILED | 113 s | 168 passed, 56 failed |
| coverage | passed | 752 s | line coverage 96.7% meets 90.0% |
| fourstate | passed | 662 s | fourstate: passed, 56 passed, 0 failed |
| gate-sim | passed | 935 s | gate: passed in 889 s, build included |
| seeds | FAILED | 5320 s | seed 1: missed or failed (status 124) seed 2: missed or failed (status 124) seed 3: missed or failed (status 124) seed 4: missed or failed (status 124) |
| crossings | FAILED | 0 s | seed 1: no routed design, not checked seed 2: no routed design, not checked seed 3: no routed design, not checked seed 4: no routed design, not checked |
| bitstream | FAILED | 0 s |  |

The run printed "4 step(s) failed" and ended with exit status 2.

The seeds step's time runs until the release waits for it after gate-sim.

## Seeds

Each seed ran `flow/pnr.sh` in release mode (static placer, router1, no allow-fail) and was stopped
at the 4,500 s limit while routing. The placement estimates and the router's progress match the
development runs of the same netlist (run 3 of runs/2026-12-21-pattern-routing.md), which were
stopped by hand after about 2,200 s of routing.

| Seed | clk_core after placement | Router iterations | Arcs left of 268,284 | Routing time at the last report |
|---|---|---|---|---|
| 1 | 79.85 MHz | 202,000 | 213,834 | 3,532 s |
| 2 | 72.13 MHz | 120,000 | 220,742 | 3,544 s |
| 3 | 78.30 MHz | 137,000 | 247,356 | 3,556 s |
| 4 (committed) | 84.37 MHz | 208,000 | 211,699 | 3,518 s |

```
Info:     208000 |    67248     140751 |  425   575 |    211699|      82.68    3518.29|   (seed 4)
```

Each seed's status file holds 124, the exit status of the time limit.

The cause and the fix are in runs/2026-12-21-pattern-routing.md. With the RE mask's blocked-PRB load
tied to zero, the same source routes seed 4 in 469 s with every clock met (clk_core 112.51 MHz).
The placement picture in runs/placement.png is still release 1.2's seed 4, because release 1.3 has
no routed design.

## Beside the release

`.ci/run` from a fresh clone of 02ad9b2 with an empty HOME passed in 1,227 s (20 min 27 s), with
the release's synthesis, test step and seeds running on the same machine.
