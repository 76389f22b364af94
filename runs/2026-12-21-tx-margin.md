# Transmit word-clock margin and the output crossing reset

Release 1.1 met tx_word_clk on every seed, but with only 0.29 ns to spare on seeds 2 and 3
(129.63 MHz against 125 MHz). Release 1.2 asks for 1 ns on every seed (142.9 MHz), and for the
transmit link out of context about a third above that, near 190 MHz. The unit runs used

    flow/ooc.sh OUT tx_link 190 "1 2 3 4" rtl/pkg/*.sv rtl/tx/encoder_8b10b.sv rtl/tx/tx_channel.sv rtl/tx/tx_link.sv

and the whole device `make synth` and `make pnr SEED=n` for seeds 1 to 4 side by side, in the
development mode, which passes `--timing-allow-fail` but met every clock here.

## Cause

Synthesis maps the whole device in one ABC run, whose delay target is the depth of the slowest
paths (clk_core control paths 15 to 17 cells deep). Every shorter logic cone is then rebuilt for
area up to that depth, whatever its clock. In the release 1.1 netlist the encoder's sub-block
lookup reached 11 LUT levels and the 12-bit Gray decode of the written-word count 9. Timed alone,
the transmit link missed 190 MHz on every seed, on the same lookup (six levels there, seeds 1 and
3) and on the framer's entry and discard logic (seeds 2 and 4).

```
Info: Max frequency for clock 'clk': 174.40 MHz (FAIL at 190.00 MHz)      (675b1dd, seed 4)
Info: 1.48 ns logic, 3.83 ns routing                                       (675b1dd, seed 1, encoder lookup)
```

## Fix

- cefc482: the encoder indexes constant class tables by x and y, forms the RD- and RD+ codes and
  the disparity flip a cycle later, and the lane picks both characters of its column pair with the
  running disparity in phase 3. The shift register still loads in phase 4, so the lane bits leave
  in the same cycles as before.
- e5f3fc8: the output crossing's word-clock end asserts on the word clock and the framer clears its
  buffer view synchronously (the cut flag part of this run's review finding). It moved the OOC
  figures as well.
- f9259ac: in the first whole-device runs of e5f3fc8 the encoder stayed at four levels, but the
  Gray decode of the word count became a chain of eleven LUTs (142.94 MHz on seed 2). The decode
  now takes two cycles, half a count each first, so no cone has more than six inputs. The framer
  sees a written word 8 ns later.

| tx_link alone at 190 MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|
| 675b1dd, release 1.1 | 188.50 | 181.00 | 183.86 | 174.40 | 1,561 | 136 | 993 |
| cefc482, encoder | 194.67 | 193.72 | 198.89 | 197.16 | 1,434 | 136 | 1,145 |
| e5f3fc8, synchronized cut flag | 219.54 | 196.27 | 198.29 | 203.38 | 1,440 | 136 | 1,145 |
| f9259ac | 209.51 | 199.12 | 197.90 | 210.93 | 1,437 | 136 | 1,145 |

The worst paths of f9259ac alone are the framer's discard compare into the frame base (seeds 2
and 3). One ABC pass of the 675b1dd run stopped on an internal assertion, and Yosys kept the mapping
from before that pass, so its figures may be a little low.

| Whole device, tx_word_clk | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| release 1.1 (release run) | 137.99 | 129.82 | 129.63 | 136.87 |
| e5f3fc8 | not run | 142.94 | 150.69 | not run |
| f9259ac | 157.73 | 157.55 | 152.25 | 170.56 |

Every clock of f9259ac met on all four seeds, hold too: clk_core 119.19, 110.36, 111.61 and 112.54
MHz, rx_word_clk[0] 147.82, 138.73, 136.17 and 143.74 MHz, rx_word_clk[1] 142.69, 147.41, 143.64
and 140.13 MHz. `make crossings SEED=4` passed. The worst tx_word_clk path is now the framer's
take into the release FIFO's read side (6.34 to 6.57 ns, eight levels).

```
Info: Max frequency for clock '$glbnet$tx_word_clk': 152.25 MHz (PASS at 125.00 MHz)   (f9259ac, seed 3)
Info: 1.84 ns logic, 4.73 ns routing
```

Synthesis of the whole device (`make synth`) gives 34,318 LUT4, 5,853 CCU2C and 30,376 flops
against 34,421, 5,813 and 30,016 for 675b1dd, and nextpnr 51,038 TRELLIS_COMB.

## Checks

The lane bits of the old and the new transmit link were compared cycle by cycle on random frames
for 2,000,000 word-clock cycles (7,630 frames on channel 0) and did not differ, and the same
comparison with the second character picked by the wrong disparity differed in 877,509 cycles.
The 17 CI cases give logs identical to those of 675b1dd apart from file paths: every frame, the
release residuals (35.6 ns), the largest strobe to end of symbol 0 and the smallest write leads.

## Not checked

Seeds 1 and 4 of e5f3fc8 were not placed. The full-size cases and the release-mode seed runs were
not run on this change.
