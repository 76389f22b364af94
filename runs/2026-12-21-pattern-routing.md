# Reserved resources on the full device: routing does not converge

With the reserved-resource patterns, the carrier core meets 120 MHz out of context on all four seeds
(runs/2026-12-21-mask-ooc.md), but the full device does not route. Each run below used
`flow/pnr.sh` (static placer, router1) on the synthesized netlist of the named commit, four seeds
side by side on one 15-core machine, and was stopped by hand or by the 4,500 s limit.

| Run | Netlist | LUT4 / CCU2C / FF (yosys) | COMB / FF (nextpnr) | clk_core after placement, seeds 1 to 4 | Routing |
|---|---|---|---|---|---|
| 1 | 313a0a1, first merge | 50,374 / 6,462 / 43,877 | 80% / 52% | 66.71, 70.16, 78.06, 72.69 MHz | 110,000 to 240,000 arcs left after 1,500 to 2,300 s, stopped |
| 2 | 8b92ad9, smaller mask and read-back RAM | not recorded | not recorded | 63.50, 60.95, 65.36, 59.78 MHz | 208,000 to 263,000 arcs left after 700 s, stopped |
| 3 | 0df32bb, shadow writes registered per carrier (release 1.3 netlist) | 45,834 / 4,895 / 44,090 | 72% / 52% | 79.85, 72.13, 78.30, 84.37 MHz | 210,000 to 250,000 of 268,284 arcs left after 2,200 s, stopped |

Release 1.2 placed at 74 to 83 MHz and routed 199,535 arcs in 230 to 1,945 s, about 1 s a thousand
router iterations. Run 3 spends 20 to 90 s a thousand iterations, and a third of its iterations rip
up other nets.

## Cause

Router2 on run 3's placement of seed 4 (`--router router2 --router2-heatmap`) wrote the congestion
by net of its first iteration. Summed by unit, the four RE mappers carry 30% of it (15,010 to
21,085 each) and the two receive links 14%. Within carrier 1's mapper, 9,907 of 21,085 come from the
nets of the count mask unit's blocked-PRB register, which loads 106 bits in one cycle, each the OR of
eight gated bank bits (four PRB patterns in two banks) and its shifted neighbour. That gives each
mask unit about 1,700 bank inputs and 850 gate fan-outs in a block of about 1,650 LUTs. Router2 itself
did not converge either (5,162 overused wires at iteration 11, 5,500 at iteration 13).

```
  9907 g_carrier[1].core.mapper.scan.blocked
  3207 g_carrier[1].core.mapper.scan.g_track
  1704 g_carrier[1].core.mapper.scan.re_gate
   885 g_carrier[1].core.mapper.scan.prb_gate
```

A diagnostic netlist, run 3's source with the blocked-PRB load tied to zero (so PRB patterns have
no effect, not a candidate for release), confirms it. On seed 4 it placed at 104.12 MHz and routed
in 469 s, 1 s a thousand iterations as in release 1.2, with every clock met:

| Netlist | clk_core | rx_word_clk[0] | rx_word_clk[1] | tx_word_clk | qspi_sck | clk_ref_global |
|---|---|---|---|---|---|---|
| run 3 without the blocked-PRB load, seed 4 | 112.51 | 133.30 | 145.43 | 151.24 | 203.50 | 203.17 |

Run 1's share of the register file came from the read-back mux, which pulled every shadow and bank
flop of the four carriers to one place. Run 2 read the shadows back from one block RAM instead, and
run 3 registered each carrier's shadow write beside its tables, which raised the placement estimate
by 6 to 24 MHz but left the routing where it was.

## Fix not yet made

The blocked-PRB register needs its bitmaps stored next to each mask unit and written over a narrow
bus. Either a per-PRB membership table of the four PRB patterns in distributed RAM (128 entries of
4 bits per bank, read at the PRB index) or a flop copy of both banks' bitmaps in each mask unit,
filled from the register file's bank in 16 words of 32 bits after a COMMIT is taken, would do. A
scan of a new bank starts at least 28 cycles after the take (the bind, the context register, the
datapath entry and the count's divide), so a 16-cycle fill ends before it. Neither was built in
this release.
