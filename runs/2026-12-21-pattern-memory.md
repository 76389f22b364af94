# Pattern banks in the mask units: out of context and full device

The release 1.3 attempt on 02ad9b2 did not route because each of the eight RE mask units loaded a
106-bit blocked-PRB register in one cycle from eight gated bank bitmaps
(runs/2026-12-21-pattern-routing.md). The banks now live in a 64 x 32 memory in each mask unit,
filled over one 32-bit bus per carrier after a COMMIT is taken, and each scan reads its symbol
word, eight RE words and PRB words 0 and 1 at the symbol's start and then one PRB word ahead.

## Carrier core out of context

`flow/ooc.sh OUT carrier_core 120 "1 2 3 4" rtl/pkg/*.sv rtl/common/*.sv rtl/core/*.sv`,
post-route Fmax in MHz.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|---|
| 9ec8cee (release 1.3 attempt) | 129.75 | 130.04 | 125.45 | 123.41 | 7,602 | 5,008 | 1 | |
| a8d65d5 (block RAM, read data used straight) | 121.94 | 111.28 | 117.18 | 111.64 | 5,643 | 5,076 | 3 | 11 |
| ac470cf (read data registered once more) | 131.49 | 122.31 | 123.32 | 129.25 | 5,658 | 5,140 | 3 | 11 |
| LUT RAM instead of block RAM | 122.87 | 130.80 | 126.09 | 130.38 | 5,787 | 5,131 | 1 | 75 |
| 6a2fea1 (release RTL, block RAM) | 131.11 | 131.70 | 122.04 | 131.08 | 5,659 | 5,140 | 3 | 11 |

The first memory build failed on the block RAM's output: without its output register the
DP16KD takes 4.10 ns clock to output, and the RE-record fields then ran through the tracker loads
(`mapper.scan.bank_mem.0.0.DOA8` to `g_track[4].odd_on`, 8.99 ns on seed 2). A second register on
the read data fixed it, at one more load cycle a symbol.

## Full device

Seeds 1 to 4 side by side, `flow/pnr.sh` in development mode (allow-fail, 4,500 s limit), post-route
MHz.

| Netlist | Seed | clk_core | tx_word_clk | rx_word_clk[0] | rx_word_clk[1] | qspi_sck | clk_ref | Route |
|---|---|---|---|---|---|---|---|---|
| ac470cf, block RAM | 1 | | | | | | | stopped by hand after 1,877 s of routing, 204,620 arcs left |
| | 2 | 107.41 | 149.77 | 139.80 | 142.35 | 213.90 | 212.45 | met |
| | 3 | 113.86 | 147.32 | 139.84 | 136.50 | 189.21 | 201.25 | met |
| | 4 | 112.18 | 155.26 | 142.73 | 131.32 | 199.92 | 204.62 | met |
| bb70a8f, block RAM | 1 | 110.50 | 152.95 | 143.04 | 136.39 | 207.34 | 210.48 | met |
| | 2 | 111.47 | 147.56 | 142.43 | 147.04 | 186.92 | 188.47 | met |
| | 3 | | | | | | | stopped by hand after 1,363 s of routing, 30,668 arcs left |
| | 4 | 114.97 | 139.33 | 141.58 | 140.96 | 183.79 | 201.53 | met |
| bb70a8f, mask memory in LUT RAM | 1 | 114.53 | 145.69 | 140.57 | 137.74 | 200.40 | 194.55 | met |
| | 2 | | | | | | | stopped by hand after 972 s of routing, 190,357 arcs left |
| | 3 | 110.18 | 144.57 | 148.94 | 136.84 | 205.55 | 216.08 | met |
| | 4 | 116.63 | 163.27 | 135.80 | 137.31 | 226.24 | 197.86 | met |
| 83c3285, shadow in LUT RAM | 1 | 106.01 | 152.00 | 142.47 | 139.45 | 216.17 | 181.69 | met, routed in 835 s |
| | 2 | 104.21 | 146.01 | 148.46 | 141.60 | 208.86 | 185.70 | met, 462 s |
| | 3 | 106.75 | 145.92 | 143.82 | 139.80 | 209.38 | 197.01 | met, 404 s |
| | 4 | 102.22 | 152.46 | 142.17 | 135.03 | 216.78 | 205.55 | met, 384 s |

Utilization after placement (bb70a8f): 54,856 logic cells (65%), 38,366 FF (45%), 105 EBR, against
60,310, 44,090 and 97 in the release 1.3 attempt. Synthesis gave 40,949 LUT4, 4,707 CCU2C and 232
DPR16X4.

Every routed seed meets every clock, but on each netlist one seed of four stalls in router1 (20
to 140 s a thousand iterations against about 1.5 s on the others):

```
Info:     280000 |    44373     231276 |  553   447 |     30165|     142.31    1131.27|   (bb70a8f, seed 3)
```

Router2 on the stalled placement of ac470cf seed 1 converged in 212 s (43 iterations, no overused
wire), so the placement is routable, but its timing fell short (clk_core 93.98 MHz, tx_word_clk
135.85 MHz, rx_word_clk[1] 114.57 MHz against 125 MHz), so router1 stays.

## Cause

Router2's first-iteration congestion map of that placement has no single hot unit: the two
receive links lead (15,343 and 14,735), then the carrier units at 4,600 to 5,900 each, where the
release 1.3 attempt's count mask units had 15,000 to 21,000. Summed by row, the hottest rows are
the three either side of the block-RAM rows 22, 46 and 70, which hold the eight mask-unit memories
beside the frame buffers, while row 82, which holds 40 codeblock-store and buffer memories but no
mask memory, is not among them. Each mask memory brings about 80 data and address pins into a
block-RAM row, next to the mapper and writer logic that already gathers there.

## First fix: mask memory in LUT RAM

The mask memory was mapped to LUT RAM (32 DPR16X4 a unit) instead of a block RAM, with the same
two read registers, to take its pins out of the block-RAM rows. Seeds 1, 3 and 4 routed and met
every clock, seed 2 stalled as before, and the logic cells rose to 56,930 (68%). The block RAM was
kept.

## Second fix: shadow in LUT RAM

Router2's second-iteration map of the same placement puts each carrier's pattern tables
(2,284 to 2,480) level with whole carrier units, in a smaller area beside the register file. Of
their 809 LUT4 a carrier alone, 759 were the 29-way multiplexer that picks each bank word out of
816 shadow flops by the fill's word count. Each carrier now keeps its PRB bitmaps (a 4 x 32
memory a pattern) and RE fields (8 x 18 and 8 x 12) in LUT RAM read at the word count, so a PRB
word is a byte select of four memory outputs. Only the symbol bits stay in flops. A word reads as
0 until a write has been applied to it since the board reset, because LUT RAM cannot be cleared.
Alone, the pattern tables fall from 809 to 462 LUT4 and from 940 to 324 FF, with 40 DPR16X4, and
the register file's unit test, which checks every bus word in its cycle, passes unchanged.

With the shadow in LUT RAM every seed routes and meets every clock, setup and hold, with no stall
longer than the one on seed 1 (80 s a thousand iterations near 48,000 arcs, then 1 s again).
Utilization after placement on seed 4 is 54,484 logic cells (65%), 35,902 FF (42%), 105 EBR and 392
DPR16X4. The worst clk_core path, on seed 4, runs from slot control's `live_pop` to the enable of
`cb_pp` (9.79 ns, 7.77 ns of routing). The release run repeats these seeds on the same netlist.


## New top-level cases against planted faults

Each new case was run once on a copy of 6a2fea1 with one planted line, and each failed:

| Case | Planted line | First failure |
|---|---|---|
| `ci_patterns_words.yaml` | re_mask.sv: the held next PRB word loaded only at the load (`if (load_count == 4'd13)`) | `carrier 2 slot 2 symbol 0: word 45 is 7e900f32, expected 56dcc914` |
| `ci_fill_core_reset.yaml` | host_regs.sv: the pattern tables reset by `board_rst \|\| core_rst` | `qspi read 0104 = 813e3221, expected 813e3252` |
| `ci_fill_write.yaml` | pattern_tables.sv: the switch at T + 1 (tests/tb/plant_bank_fault.sh) | 2,184 scan reads of a bank being filled or of a word written after the slot's bind |
