# First place and route of the full design

This run placed and routed the whole design, all four carriers at full width, on the LFE5U-85F-8
in CABGA756 with the committed constraints. It was made from commit 27fd4df (RTL as landed with the
carrier core and testbench) by `make synth` and `flow/pnr.sh build/pnr/seed1 1`, with
`--placer static` and `--timing-allow-fail` so that the reports would be written even on a miss.
Synthesis took 10 minutes and nextpnr 16 minutes (static placer, 323 s of annealing refinement,
413 s of routing). The bitstream packed.

## Result

Every clock met its constraint on seed 1, and nextpnr reported no hold violation (it prints its
hold line only when there is one).

| Clock | Target | After placement | After routing |
|---|---|---|---|
| clk_core | 90 MHz | 75.13 MHz (fail) | 99.74 MHz |
| rx_word_clk[0] | 125 MHz | 127.49 MHz | 132.22 MHz |
| rx_word_clk[1] | 125 MHz | 130.68 MHz | 139.84 MHz |
| tx_word_clk | 125 MHz | 168.01 MHz | 144.30 MHz |
| qspi_sck | 50 MHz | 113.61 MHz | 115.29 MHz |

The 250 MHz edge clocks drive only IDDRX2F and ODDRX2F cells, so nextpnr has no fabric path to
report for them. Their budget is in doc/io_timing.rst.

```
Info: 	          TRELLIS_IO:      42/    365    11%
Info: 	              DP16KD:      96/    208    46%
Info: 	          MULT18X18D:       4/    156     2%
Info: 	             EHXPLLL:       2/      4    50%
Info: 	          TRELLIS_FF:   27928/  83640    33%
Info: 	        TRELLIS_COMB:   47644/  83640    56%
Info: Max frequency for clock               '$glbnet$clk_core': 99.74 MHz (PASS at 90.00 MHz)
```

## Utilization against the plan

From `flow/unit_utilization.py build/pnr/seed1/routed.json`; the plan's figures are in brackets.

| Unit | LUT (plan) | FF | EBR (plan) | MULT18 (plan) |
|---|---|---|---|---|
| Receive link | 10,477 (3,600) | 6,271 | 0 (4) | 0 (0) |
| Codeblock store | 546 (6,000) | 700 | 68 (64) | 0 (0) |
| Bit selector and interleaver | 4,617 (16,800) | 4,504 | 0 (8) | 0 (16) |
| Symbol frame assembler | 10,465 (4,800) | 3,800 | 24 (24) | 0 (0) |
| RE mapper, scatter, slot control | 14,447 (15,200) | 10,102 | 4 (16) | 4 (8) |
| Transmit link | 2,872 (2,800) | 1,758 | 0 (8) | 0 (0) |
| Host registers, slot timing, glue | 4,220 (2,400) | 793 | 0 (2) | 0 (0) |
| Total | 47,644 (51,600) | 27,928 | 96 (126) | 4 (24) |

The receive link holds the filler compaction that the plan put in the store, and its eight 8b/10b
decoders and two 64-bit shifters make it three times its estimate. The selector needs no EBR and
no multiplier because its row buffers are flops and the row starts are formed by repeated addition.
The assembler line includes the frame writer, which the plan counted with the scatter.

## Critical path of clk_core

```
Info:   clk-to-q  0.40  0.40 Source timer.sym_index_TRELLIS_FF_Q_1.Q
Info:    routing  2.02  2.41 Net sym_index[1] (94,18) -> (87,44)
Info:      logic  0.18  2.59 Source g_carrier[0].core.writer.entry_kind_LUT4_Z_C_LUT4_D_Z_LUT4_Z_2.F
Info:    routing  1.84  4.43 Net g_carrier[0].core.writer.entry_kind_LUT4_Z_C_LUT4_D_Z[1] (87,44) -> (87,74)
...
Info:    routing  1.89  9.73 Net g_carrier[2].core.writer.entry_status_LUT4_Z_D[0] (89,77) -> (89,35)
Info:      setup  0.00  10.03 Source g_carrier[3].core.writer.entry_status_...TRELLIS_FF_Q_1.DI
Info: 1.84 ns logic, 8.19 ns routing
```

The path starts at the slot timer's symbol index and crosses the device three times, because
synthesis merged the four carriers' identical decodes of the index into one shared cone. It leaves
1.1 ns of the 11.1 ns period.

## Placement

runs/placement.png shows the placed cells of seed 1 (one pixel block per tile, made with
`flow/placement_png.py`): carrier 0 red, carrier 1 green, carrier 2 yellow, carrier 3 blue, receive
link 0 orange, receive link 1 purple, transmit link 0 cyan, transmit link 1 magenta, host and timer
light green and pink, unnamed glue teal. The carriers settled in horizontal bands between the left
input banks and the right output banks, as the floorplan intended, without any region constraint.

## What the next run changes

Each carrier core now registers the slot timer's outputs itself, with a keep attribute on that
register so that synthesis cannot merge the four copies. This adds one core cycle to every release,
the same for every symbol, and removes the path above.

Not checked by this run: the routed delay of each clock-domain crossing against its bound, and the
I/O timing of the edge-clocked cells, which nextpnr does not time.
