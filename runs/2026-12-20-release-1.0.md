# Release 1.0: make release on 7aed212

`make release` ran once as one command on commit 7aed212, in a fresh clone of the repository with no
build folder, from 22:16 to 23:10 UTC (53 min 29 s on 15 cores). The design is that of 5dc319e,
and 7aed212 adds only documents and the full-size steps of the release script. Every step passed
except `input-limit`, which runs the one case that is expected to fail.

## Summary

| Step | Result | Time | Figures |
|---|---|---|---|
| synth | passed | 655 s | DP16KD 96, LUT4 33322, MULT18X18D 4, TRELLIS_FF 28953 |
| test | passed | 583 s | make test: all stages passed |
| full-frame | passed | 119 s | 1 cases, 0 failed (560 frames) |
| full-size | passed | 166 s | 9 cases, 0 failed |
| input-limit | FAILED | 72 s | 168 passed, 56 failed (the summary left this cell empty; the figure is from the case's log) |
| coverage | passed | 283 s | line coverage 96.4% meets 90.0% |
| fourstate | passed | 540 s | fourstate: passed, 56 passed, 0 failed |
| gate-sim | passed | 729 s | gate: passed in 693 s, build included |
| seeds | passed | 2529 s | seed 1: met, seed 2: met, seed 3: met, seed 4: met |
| crossings | passed | 22 s | every crossing is listed and recognised, and within its bound |
| bitstream | passed | 4 s | 1233788 bytes |

The `input-limit` step runs `tests/cases/front_loaded_full_at_strobe.yaml`: 59 codeblocks a carrier
on symbols 0 to 11 with input that begins at the strobe. Its 56 failures are the LATE frames of
symbols 8 to 11 that the specification records as a limit of the input budget. The same slot with
the run-ahead sender (`front_loaded_full.yaml`) is in the `full-size` step and passes.

## Place and route

Release mode, no `--timing-allow-fail`, each seed on its own core with a 4,500 s limit. Figures in MHz
after routing. No seed reports a hold violation.

| Seed | clk_core | rx_word_clk[0] | rx_word_clk[1] | tx_word_clk | qspi_sck | clk_ref_global | clk_core after placement | Routing |
|---|---|---|---|---|---|---|---|---|
| 1 | 99.52 | 142.53 | 132.82 | 152.60 | 227.01 | 210.17 | 77.25 | 230 s |
| 2 | 95.54 | 144.76 | 144.09 | 151.54 | 210.30 | 202.76 | 73.78 | 1,945 s |
| 3 | 100.88 | 145.18 | 146.78 | 150.49 | 224.72 | 231.75 | 79.53 | 342 s |
| 4 (committed) | 103.97 | 141.68 | 138.77 | 153.61 | 219.01 | 187.76 | 83.42 | 233 s |

Targets: clk_core 90, word clocks 125, qspi_sck 50, clk_ref_global 25 MHz. Seed 4 uses 49,740 of
83,640 LUT and carry cells (59%), 28,953 flip-flops, 96 of 208 EBR and 4 of 156 multipliers.

The worst clk_core path of seed 4 runs from a receive reset bridge's core end through the
descriptor decision of carrier 3's slot control into its live list, 9.62 ns with 7.96 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source g_carrier[2].cb_drop_sync.dst_rst_TRELLIS_FF_Q.Q
Info:    routing  3.18  3.58 Net g_carrier[2].link_xrst (32,72) -> (74,45)
...
Info:      setup  0.00  9.62 Source g_carrier[3].core.control.live_pop_..._TRELLIS_FF_Q_1.DI
Info: 1.65 ns logic, 7.96 ns routing
```

Seed 2 is the slow one: the router worked through about 190,000 congested arcs for 1,945 s before
it converged, and it keeps 0.65 ns on clk_core. The same netlist was placed and routed once before
the release in a separate build folder with identical results on every seed, which shows that the
flow is repeatable from a clean checkout.

The crossings of seed 4 are all within their bounds. The largest routed delay is 5.70 ns against
8 ns, on the receive status bridge of link 1 into the core reset.

runs/placement.png shows the placement of seed 4 (carrier 0 red, 1 green, 2 yellow, 3 blue, receive
links orange and purple, transmit links cyan and magenta, host registers lime, slot timer pink).

## Not checked

Nothing was measured on hardware. The fabric paths into the clock dividers, edge-clock gates and
DDR cells that nextpnr does not time are listed in the README's known issues.
