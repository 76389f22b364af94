# Timing on every seed: slot control decision paths

On commit 3b68921 the release-mode result depended on the seed. Seeds 2, 3 and 4 met every clock
with 1.0 to 2.0 ns left on clk_core, and seed 1 never finished routing. This record covers the
cause, the change to `slot_ctrl` in commit c33027f and the release-mode run of all four seeds on
that netlist.

## Cause

Seed 1 was placed and routed again on the 3b68921 netlist with the release command of
`flow/pnr.sh`. Its placement estimate missed three clocks, and the router stalled with about
12,600 arcs left, ripping up half of every batch of 1,000 arcs at 30 to 58 s a batch. It was
stopped after 1,162 s of routing.

```
Info: Max frequency for clock         '$glbnet$rx_word_clk[1]': 103.22 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock         '$glbnet$rx_word_clk[0]': 123.82 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_core': 75.02 MHz (FAIL at 90.00 MHz)
Info:     251000 |    40206     205420 |  499   501 |     12575|      47.88    1162.22|
```

The same seed placed alone (`--no-route`) shows where it congests. Carrier 0's mapper and selector
sit in rows Y48 to Y74, in the lower half, while carrier 2's symbol buffer sits in rows Y36 to Y46,
in the upper half (5th to 95th percentile of the cell rows). The right-hand middle rows therefore
carry the output side of both carriers and of transmit link 0. An estimate of wire demand (each
net's half-perimeter spread over its bounding box) puts the two hottest 8 x 8 tile blocks at
X40-X55, Y80-Y87 (carrier 3's mapper and selector over carrier 2's store, 72 per tile) and
X104-X111, Y40-Y47 (carrier 0's writer and buffer with carrier 2's buffer, 67 per tile). The
hottest block of the routable seed 4 is 58.

The critical paths that the timing-driven placer weighs most ran through a few high-fanout enables
in `slot_ctrl`. The log names their cells after neighbouring nets (`abort_tag`, `abort_now`,
`selector.accept`), but the endpoints of the worst paths of seeds 2 and 3 are the 64 `forwarded`
flags, whose D input is the codeblock handshake:

* An error report's tag was compared with the four live tags in READ_ERROR itself, and the match
  went through `err_hit`, `fail_head` and `retract` into the write enable of the `forwarded` flags
  (9 LUT levels and 7.7 to 8.1 ns of routing).
* The queue's full flag was a pointer subtraction in front of `ev_rready`, `pop` and every
  descriptor register enable (the critical path of seed 4).
* Out of context, the next paths were the descriptor decision, which compared the 14-bit offset
  with 0, 1 and the last mismatch in READ_DECIDE.

## Fix

Commit c33027f changes only these paths and keeps every output of `slot_ctrl` the same in every
cycle.

| Change | Before | After |
|---|---|---|
| error tag compare | in READ_ERROR | in the cycle the error beat is popped, four registered results |
| queue full | `(cb_wp - cb_rp) == 64` | bit 6 of its own entry count |
| `forwarded` write enable | waits for the retract decision | every decide and offer cycle at `cb_pp` |
| offset compares | in READ_DECIDE | registered in READ_CALC_OFFSET |

The early tag compare is exact because no descriptor is pushed while a beat is popped, and an
empty context pushed in that cycle has no data and cannot match. The count is exact because it
moves with both pointers and resets with them. Two simulation-only checks in `slot_ctrl` stop the
run if either premise fails. A mutant that drops the release from the count was stopped by the
second check at the first release.

The new module was run in lockstep against the 3b68921 module under random traffic (16 seeds of
60 slots, 80.7 million cycles, 728 bound descriptors, 10,258 error reports, 281 aborts, 122 link
resets, 14,512 cycles with a full queue), and every output agreed in every cycle. The same bench
failed on each of five planted mutants (full at 63 entries, a 10-bit tag compare, the forwarded
write in the decide state only, an offset-one compare against 2, a count without releases). The
unit testbenches of `slot_ctrl` and `carrier_core`, the nine CI cases and `make lint` pass.

The lockstep bench, its random traffic generator and the five mutants were not kept in the
repository, so the agreement figures above cannot be rerun from it. The two simulation-only checks
in `slot_ctrl` and the unit testbenches are what remains of this check.

Out of context at 120 MHz (`flow/ooc.sh`):

| Unit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| carrier_core, 3b68921 | 117.80 | 114.80 | 120.13 |
| carrier_core, c33027f | 123.90 | 120.19 | 120.82 |
| slot_ctrl, 3b68921 | 127.23 | | |
| slot_ctrl, c33027f | 134.28 | 131.80 | 132.77 |

## Result

`make seeds PNR_MODE=release` on the c33027f netlist (32,549 LUT4, 28,628 FF), each seed on its own
core with a 4,500 s limit. Figures in MHz after routing.

| Seed | Commit | clk_core | rx_word_clk[0] | rx_word_clk[1] | tx_word_clk | qspi_sck | Hold | Routing | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 3b68921 | 75.02 (placement) | 123.82 (placement) | 103.22 (placement) | 150.74 (placement) | 109.00 (placement) | | stopped after 1,162 s | miss |
| 2 | 3b68921 | 102.70 | 140.15 | 145.33 | 146.03 | 119.53 | 0 | 262 s | met |
| 3 | 3b68921 | 98.69 | 142.86 | 143.35 | 147.45 | 117.29 | 0 | 333 s | met |
| 4 | 3b68921 | 109.47 | 143.45 | 141.66 | 141.34 | 120.57 | 0 | 267 s | met |
| 1 | c33027f | 111.62 | 140.29 | 145.03 | 148.77 | 133.51 | 0 | 313 s | met |
| 2 | c33027f | 107.69 | 139.98 | 137.57 | 140.00 | 107.20 | 0 | 284 s | met |
| 3 | c33027f | 105.46 | 129.85 | 144.91 | 135.34 | 116.85 | 0 | 655 s | met |
| 4 | c33027f | 103.63 | 145.58 | 146.20 | 141.96 | 120.51 | 0 | 847 s | met |

```
build/pnr/seed4/report.json
  $glbnet$clk_core                              90.00       103.63  met
  hold violations                                   0               met
timing: 4 of 4 runs meet every clock
```

The least clk_core slack is now 1.46 ns (seed 4), against a miss before. The worst paths have moved
to the frame writer's symbol decode (seed 2), the scatter start (seed 4) and the live list of
`slot_ctrl` (seed 3), each with 7.5 to 7.7 ns of routing. The hottest 8 x 8 block is 59 to 64 per
tile on every seed, against 72 on the old seed 1. Seed 4 stays the committed seed, so
runs/placement.png is unchanged. `make crossings SEED=4` on this run found every crossing within
its bound, the largest being 5.76 ns on a receive reset bridge against 8 ns. `make -j4 test` passed
on the same tree.

## What failed or was not checked

A band per carrier was tried through `--pre-place` regions (`ctx.createRectangularRegion` and
`ctx.constrainCellToRegion`). With nextpnr 0.11.1's static placer it never finished placement. The
first version left carrier 3's band without a multiplier row (the lowest is Y58), and the placer
stalled in its strict legalisation of 186 cells. With the multipliers left free it stalled in the
final legalisation of all 46,196 cells, for 5 to 11 minutes on each of the four seeds, until the
runs were stopped. No region is set, and the change above did not need one.

The time limit of `flow/pnr.sh` was tried at 60 s through `flow/release.sh` with
`RELEASE_STEPS="synth seeds"`. All four seeds stopped with status 124 and were listed as misses.

Placement and routing times above were taken with six to seven nextpnr processes on the machine,
so they are longer than on an idle one. Seed 4 still needed 847 s of routing, with a placement
estimate of 84.62 MHz, so its congestion is lower but not gone.

The other release steps were run one by one on the same tree and passed: the full-frame run (560
frames compared, none failed), coverage (96.3%, 90.6% counting every point, slot_ctrl 91.7%), the
four-state run (56 of 56) and the gate-level run on the new netlist (56 of 56). `make release` was
not run as one command.
