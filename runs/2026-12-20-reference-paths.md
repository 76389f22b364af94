# Reference clock paths to the two PLLs

Pin B29 (PT121A) is listed in the Trellis I/O database of the LFE5U-85F as URC_GPLL1T_IN, the
dedicated reference input of the upper-right PLL. nextpnr names that PLL site EHXPLL_UR at X125/Y4.
The clock plan claimed that clk_ref reached both PLLs over general routing. This run checks where
the reference goes once PLL B is fixed at that site and PLL A takes clk_ref_global from the global
network.

## Before

No full routed run of the earlier clock structure was kept. A two-PLL design with the same
structure (the pin net feeding the CLKI of both PLLs, nothing else on it) was routed with the same
nextpnr 0.11.1 for the same device. nextpnr's packer placed PLL B at EHXPLL_UR on its own, because
its CLKI came from the pad, and routed it over the dedicated path. PLL A at EHXPLL_LR got the pin
over general routing, 15 V06 segments down column X124 from Y1 to Y91.

```
X121/Y1/JQ0 | X121/Y0/0_0_JDIA->0_1_JQ0
X124/Y1/H06E0003 | X121/Y1/0_0_JQ0->3_0_H06E0003
X124/Y4/V06S0003 | X124/Y1/0_0_H06E0003->0_3_V06S0003
...
X124/Y94/JCLK1 | X124/Y94/0_-1_V02S0701->0_0_JCLK1
X124/Y94/CLKI_PLL | X124/Y95/0_-1_PLLCSOUT_PLLREFCS->0_-1_CLKI_PLL
```

When the same design also clocked a few flops from the pin, nextpnr promoted the pin net to a
global and moved both PLL inputs onto it, PLL B included. The RTL therefore puts the DCCA of
clk_ref_global in itself and keeps the pin net free of other loads.

## Run

`flow/pnr.sh build/pnr/seed4 4` (dev mode, static placer, seed 4) on the netlist of commit
4fb6c67. The later commit 7f8e91c changes only the frame writer.

```
Info:     promoting clock net clk_ref_global to global network
Info: Max frequency for clock                 'clk_ref_global': 229.83 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_core': 103.30 MHz (PASS at 90.00 MHz)
timing: 1 of 1 runs meet every clock
```

Both BEL attributes were honoured (`plls.pll_tx` at X125/Y4/EHXPLL_UR, `plls.pll_core` at
X124/Y94/EHXPLL_LR) and the DCCA went to X123/Y46/RDCC0. The routed JSON gives these paths.

PLL B, dedicated path from the pad into the reference mux:

```
X125/Y4/JREFCLK0_4 | X126/Y4/-5_-4_JPADDIA_PIO->-1_0_JREFCLK0_4
X125/Y4/REFCLK0 | X126/Y4/-1_0_JREFCLK0_4->-1_0_REFCLK0
X125/Y4/CLK0_PLLREFCS | X126/Y4/-1_0_REFCLK0->-1_0_CLK0_PLLREFCS
X125/Y4/PLLCSOUT_PLLREFCS | X125/Y4/0_0_CLK0_PLLREFCS->0_0_PLLCSOUT_PLLREFCS
X125/Y4/CLKI_PLL | X126/Y4/-1_0_PLLCSOUT_PLLREFCS->-1_0_CLKI_PLL
```

Pad to the DCCA, general routing (8 V06 segments down column X121, then V01, two H02 and the CIB
input of the right-side clock mux):

```
X121/Y0/JDIA | X121/Y0/0_0_JPADDIA_PIO->0_0_JDIA
X121/Y1/JQ0 | X121/Y0/0_0_JDIA->0_1_JQ0
X121/Y4/V06S0003 | X121/Y1/0_0_JQ0->0_3_V06S0003
...
X121/Y49/V01S0100 | X121/Y49/0_-3_V06S0303->0_0_V01S0100
X125/Y50/JD7 | X125/Y50/-1_0_H02E0201->0_0_JD7
X0/Y0/G_JLRQPCLKCIB0 | X123/Y46/2_4_JD7->-123_-46_G_JLRQPCLKCIB0
X0/Y0/G_CLKI_RDCC0 | X123/Y46/-123_-46_G_RDCC0CLKI->-123_-46_G_CLKI_RDCC0
```

PLL A, from the global network into the PLL tile's JCLK0 input:

```
X0/Y0/G_HPFW0000 | X123/Y46/-123_-46_G_CLKO_RDCC0->-123_-46_G_HPFW0000
X0/Y0/G_LRPCLK5 | X68/Y70/-68_-70_G_HPFW0000->-68_-70_G_LRPCLK5
X113/Y70/G_VPTX0500 | X113/Y70/0_0_G_HPRX0500->0_0_G_VPTX0500
X114/Y94/R_HPBX0500 | X114/Y94/0_0_G_VPTX0500->0_0_R_HPBX0500
X124/Y94/JCLK0 | X124/Y94/0_0_G_HPBX0500->0_0_JCLK0
X124/Y94/CLKI_PLL | X124/Y95/0_-1_PLLCSOUT_PLLREFCS->0_-1_CLKI_PLL
```

| Reference path | Before (two-PLL design) | After (this run) |
|---|---|---|
| pin to PLL B (EHXPLL_UR) | dedicated, placed by the packer | dedicated, placed by a BEL attribute |
| pin to PLL A (EHXPLL_LR) | general routing, 15 V06 segments | global network from the DCCA |
| pin to the DCCA | none | general routing, 8 V06 segments |

The crossing check with routed delays (`flow/check_crossings.py` with `--report` and `--routed` of
this run) passed. The new rows stay well within their bounds, with the largest delays 1.38 ns
(row 22), 1.06 ns (row 23), 0.94 ns (row 11) and 3.55 ns (row 13, against 40 ns).

## Open points

B29 is not a PCLK input, so the device has no path from this pad onto a global clock without the
CIB hop, and PLL A's reference still passes about 50 rows of general routing before the DCCA. Its
jitter contribution is not characterized. Only seed 4 was run, in dev mode, and no release-mode
seed set was run on this netlist.
