# Release-mode place and route, seeds 1 to 4

Two release-mode runs were made with `make seeds PNR_MODE=release`, which leaves out
`--timing-allow-fail`, so nextpnr itself fails a seed that misses any clock or hold check. Each seed
ran on its own core with `--placer static`.

## Run A, commit 687d5ac

| Seed | clk_core | rx_word_clk[0] | rx_word_clk[1] | tx_word_clk | qspi_sck | Hold | Result |
|---|---|---|---|---|---|---|---|
| 1 | 77.26 | 140.13 | 141.72 | 137.34 | 116.69 | 0 | fail |
| 2 | 90.23 | 138.03 | 146.69 | 136.93 | 131.75 | 0 | pass |
| 3 | 100.75 | 145.29 | 142.31 | 126.79 | 107.34 | 0 | pass |
| 4 | 88.25 | 137.08 | 138.16 | 133.10 | 109.46 | 0 | fail |

The receive-clock misses of the previous run were gone. Seeds 2 and 4 were limited on clk_core by
the event FIFO's EBR output feeding slot_ctrl's beat decode in the same cycle:

```
Info:   clk-to-q  4.26  4.26 Source g_carrier[1].event_fifo.mem.0.0.DOB14
Info:    routing  1.35  5.61 Net g_carrier[1].ev_rdata[32] (28,22) -> (40,21)
Info:      logic  0.18  5.79 Source g_carrier[1].core.control.cb_write_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_CE_Q_LUT4_Z.F
...
Info:      setup  0.00  11.33 Source g_carrier[1].core.control.desc_drop_..._TRELLIS_FF_Q.CE
Info: 5.16 ns logic, 6.17 ns routing
```

Seed 1 was limited by an abort from slot_ctrl reaching the selector's accept logic over 10.9 ns of
routing (12.94 ns in all).

Fix (commit 3b68921): the FIFO output is registered behind one skid entry, so the EBR's 4.26 ns
clock-to-out and the reader's decode never share a cycle, and the reader's ready no longer reaches
the memory address.

## Run B, commit 3b68921 (the committed design)

| Seed | clk_core | rx_word_clk[0] | rx_word_clk[1] | tx_word_clk | qspi_sck | Hold | Result |
|---|---|---|---|---|---|---|---|
| 1 | see below | | | | | | not finished |
| 2 | 102.70 | 140.15 | 145.33 | 146.03 | 119.53 | 0 | pass |
| 3 | 98.69 | 142.86 | 143.35 | 147.45 | 117.29 | 0 | pass |
| 4 | 109.47 | 143.45 | 141.66 | 141.34 | 120.57 | 0 | pass |

Seed 4 is the committed seed (`SEED ?= 4` in the Makefile). Seeds 2 and 3 meet every clock too.
Seed 1 placed with an estimate that missed clk_core (75.02 MHz) and both receive clocks. Its router
was still ripping up congested arcs after 2,500 s on the last thousand arcs, and it was stopped, so
it is counted as a miss.
nextpnr has no fabric path on the 250 MHz edge clocks; their budget is in doc/io_timing.rst.

```
Info: Max frequency for clock '$glbnet$qspi_sck$TRELLIS_IO_IN': 120.57 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock         '$glbnet$rx_word_clk[1]': 141.66 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock         '$glbnet$rx_word_clk[0]': 143.45 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock            '$glbnet$tx_word_clk': 141.34 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_core': 109.47 MHz (PASS at 90.00 MHz)
```

The clk_core critical path of seed 4 now runs from the selector's accept logic into slot_ctrl's
codeblock presentation (9.14 ns, 6.83 ns of it routing), which leaves 2.0 ns.

Utilization of seed 4 (`flow/unit_utilization.py`), the plan's figures in brackets:

| Unit | LUT (plan) | FF | EBR (plan) | MULT18 (plan) |
|---|---|---|---|---|
| Receive link | 10,650 (3,600) | 6,355 | 0 (4) | 0 (0) |
| Codeblock store | 844 (6,000) | 1,134 | 68 (64) | 0 (0) |
| Bit selector and interleaver | 4,865 (16,800) | 4,632 | 0 (8) | 0 (16) |
| Symbol frame assembler | 11,637 (4,800) | 4,217 | 24 (24) | 0 (0) |
| RE mapper, scatter, slot control | 13,286 (15,200) | 9,721 | 4 (16) | 4 (8) |
| Transmit link | 2,844 (2,800) | 1,759 | 0 (8) | 0 (0) |
| Host registers, slot timing, glue | 4,494 (2,400) | 754 | 0 (2) | 0 (0) |
| Total | 48,620 (51,600) | 28,572 | 96 (126) | 4 (24) |

That is 58% of the 83,640 LUTs, 46% of the 208 EBR and 3% of the 156 multipliers.

`flow/check_crossings.py` on seed 4 found every crossing listed and within its bound. The largest
routed delays are 5.12 ns on a reset bridge and 4.08 ns on the release FIFO's data, both against
8 ns. Three paths have no routed delay in the report and are listed as such by the script.

runs/placement.png shows seed 4 (carrier 0 red, 1 green, 2 yellow, 3 blue, receive links orange
and purple, transmit links cyan and magenta).
