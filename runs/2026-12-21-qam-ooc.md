# 1024QAM: out-of-context timing of the core units

Ten selector rows and a 10-bit group widen the bit selector and the scatter on clk_core, which kept
0.65 ns of slack on its worst release 1.0 seed. Before the full device, the carrier core (with its
ten rows), the scatter and the selector were each placed and routed alone at 120 MHz, seeds 1 to 4
side by side, with `flow/ooc.sh` (`nextpnr-ecp5 --out-of-context --placer static`). The commands
were

    flow/ooc.sh OUT carrier_core 120 "1 2 3 4" rtl/pkg/*.sv rtl/common/*.sv rtl/core/*.sv
    flow/ooc.sh OUT scatter 120 "1 2 3 4" rtl/pkg/fallow_pkg.sv rtl/core/re_mask.sv rtl/core/scatter.sv
    flow/ooc.sh OUT bit_selector 120 "1 2 3 4" rtl/core/bit_selector.sv

on commit 0ae9b88 (release 1.0 RTL, eight rows), 848b1c3 (ten rows) and 0e7a617 (ten rows, scatter
start registered). The selector and the scatter alone take their ROWS default, which is 10 from
848b1c3. The receive link, which holds the new descriptor check, was run the same way at 167 MHz.

| Unit | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|---|
| carrier_core, 8 rows | 0ae9b88 | 124.08 | 118.71 | 117.44 | 119.99 | 4,764 | 4,004 |
| carrier_core, 10 rows | 848b1c3 | 112.71 | 112.98 | 127.26 | 124.32 | 4,920 | 4,166 |
| carrier_core, 10 rows | 0e7a617 | 125.66 | 125.49 | 123.72 | 127.70 | 4,912 | 4,168 |
| scatter, 8 rows | 0ae9b88 | 144.63 | 155.67 | 157.90 | 158.10 | 587 | 374 |
| scatter, 10 rows | 848b1c3 | 152.60 | 159.24 | 151.88 | 153.89 | 595 | 374 |
| scatter, 10 rows | 0e7a617 | 150.74 | 142.63 | 145.52 | 146.58 | 591 | 376 |
| bit_selector, 8 rows | 0ae9b88 | 170.42 | 177.24 | 174.31 | 171.97 | 1,105 | 1,066 |
| bit_selector, 10 rows | 848b1c3 and later | 167.50 | 174.61 | 167.81 | 166.00 | 1,240 | 1,228 |
| rx_link (167 MHz target) | 0ae9b88 | 172.86 | 169.81 | 167.20 | 168.27 | 4,017 | 3,029 |
| rx_link (167 MHz target) | 0e7a617 | 178.03 | 169.49 | 177.49 | 175.50 | 4,297 | 3,209 |

Figures are post-route Fmax in MHz from the nextpnr logs. The receive link gains 280 LUT4 and 180
flops with the symbol-size check. 106 of those flops are PRB bitmap bits of the deframer's
descriptor register, which synthesis removed before because nothing read them (132 of its bits
were flops before, 238 after).

## Cause

The release 1.0 RTL already missed 120 MHz on seeds 2, 3 and 4 when timed alone. With ten rows,
seeds 1 and 2 fell to 112.7 and 113.0 MHz. None of the failing paths runs through the selector rings,
the wider group mask or the packing shifter. All are control paths of about ten LUT levels in which
routing takes three quarters of the delay. On seed 1 the path starts at the frame writer's state
register and runs through its release decision into the scatter start, which fans out to the
scatter's fill, pack and queue registers and back into the writer. Seed 4 ended in the scatter's
fill register by the same route. Seed 2 ran through slot control's descriptor decision into its
list of live contexts.

```
Info: Max frequency for clock 'clk': 112.71 MHz (FAIL at 120.00 MHz)      (848b1c3, seed 1)
Info:    routing  1.26  6.68 Net writer.scatter_unit.start_LUT4_Z_D[1] (84,62) -> (66,65)
Info: 2.02 ns logic, 6.86 ns routing
```

## Fix

Commit 0e7a617 registers the scatter's start and write mode, so a symbol starts one core cycle after
the writer asks for it and the writer's decision ends at a single flop. The carrier core then meets
120 MHz on every seed, with 3.7 to 7.7 MHz to spare. Its worst paths are now inside slot control
(seeds 1 to 3) and the frame writer's own state (seed 4), at 123.7 MHz and above.

```
Info: Max frequency for clock 'clk': 123.72 MHz (PASS at 120.00 MHz)      (0e7a617, seed 3)
Info:    routing  1.32  4.30 Net control.desc_drop_LUT4_Z_D_LUT4_Z_B_LUT4_D_Z_LUT4_D_1_Z[3] (54,53) -> (65,57)
Info:    routing  1.13  6.38 Net control.ctx_TRELLIS_FF_Q_CE[2] (65,56) -> (52,56)
```

Alone, the scatter's worst path on every run is the RE mask's compare of the LTE band edge
(`re_mask.sv`, d_low to at_or_above_low, 2.9 ns of logic), which neither change touches. Its spread
from 142.6 to 159.2 MHz comes from the routing of that path (3.4 to 4.1 ns).

## Not checked

The full device was not placed and routed, so the clk_core margin of the complete image with ten
rows is unknown. Slot control's decision paths, which now limit the carrier core, were not changed.
