# RE mask with reserved resources: carrier core out of context

The RE mask now registers the pattern gates at the scan's start and loads a 106-bit blocked-PRB
bitmap and eight RE-pattern range trackers in the next cycle. Both mask units of a carrier core (the
count in the RE mapper and the scan in the frame writer's scatter) carry this logic. Because the
released worst clk_core path already ran through the frame writer's scatter, the carrier core was
placed and routed alone at 120 MHz before the full device, seeds 1 to 4 side by side, with

    flow/ooc.sh OUT carrier_core 120 "1 2 3 4" rtl/pkg/fallow_pkg.sv rtl/core/*.sv

Figures are post-route Fmax in MHz from the nextpnr logs.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|---|---|
| a7977d7 (release 1.2 core) | 122.06 | 124.78 | 127.70 | 108.53 | 4,900 | 862 | 4,185 | 1 |
| 9bf55a5 (patterns in the mask) | 128.01 | 119.09 | 126.82 | 128.72 | 8,184 | 965 | 4,990 | 1 |
| 9bf55a5 with the early claim | 124.44 | 127.68 | 121.68 | 119.86 | 8,142 | 1,021 | 4,991 | 1 |
| 74a11e8 (early claim, last word flag) | 124.80 | 125.93 | 124.67 | 130.12 | 8,153 | 1,018 | 4,994 | 1 |
| 9ec8cee (smaller blocked load and trackers, LTE edges on four bits) | 129.75 | 130.04 | 125.45 | 123.41 | 7,602 | 687 | 5,008 | 1 |

## Cause

The release 1.2 core already missed 120 MHz on seed 4, in slot control's push into its context
register and live list (9.21 ns, 7.56 ns of routing). The masks add about 3,250 LUT4 and 800 flops,
and the next failures were again control paths of the frame writer that do not touch the masks. On
seed 2 of 9bf55a5 the writer's state ran through the released-symbol lookup and the free-slot count
into the claim and the enables of its claimed-frame bits (8.40 ns, 6.38 ns of routing). With the
claim taken early, seed 4 failed from the word index through the compare with the frame length that
ends the padding, into the enable of the symbol register (8.35 ns, 5.84 ns of routing).

```
ERROR: Max frequency for clock 'clk': 119.09 MHz (FAIL at 120.00 MHz)      (9bf55a5, seed 2)
Info: 2.02 ns logic, 6.38 ns routing
```

## Fix

The writer now forms `claim_ready` a cycle ahead from the release lookup, the free-slot count and
the transmit reset. A writer that stays in W_FRAME keeps its entry and symbol, so only a tick of the
current cycle is checked again at the claim. The first claim of a frame comes one cycle later. The
last padding word is found from registered compares of the previous word index with the frame
length, selected by that cycle's write. Both have simulation checks against the direct expressions,
which fire on a mutated copy in the carrier core testbench. On 74a11e8 every seed meets 120 MHz with
4.67 to 10.12 MHz to spare. Seeds 1, 3 and 4 are limited by the push from slot control's context
register into its live list, seed 2 by slot control's codeblock queue count. No worst path runs
through a mask unit.

```
Info: Max frequency for clock 'clk': 124.67 MHz (PASS at 120.00 MHz)      (74a11e8, seed 3)
Info: 1.65 ns logic, 6.37 ns routing
```

## Size

Each mask unit grows from 344 to 1,928 LUT4 and from 239 to 615 flops when synthesized alone. The
blocked-PRB bitmap takes about 840 LUT4 (eight gated bitmap bits and the shift for each PRB) and the
eight range trackers about 740. This is four times the 400 LUT4 per unit of the release plan, so the
four carrier cores together gain about 13,000 LUT4.

## Not checked

The pattern banks are ports of the unit here, so the paths from the bank flops of the register file
into the gates and the load are not timed. They belong to the full device run, which was not made.

The last row is the carrier core of release 1.3. Its RE mask ORs the gated bitmaps into its own
shifted register, cleared at start, and compares each RE range against a registered next PRB index
with the range's end added at load. Alone the unit meets 120 MHz on every seed, but on the full
device its blocked-PRB load is what keeps the router from converging
(runs/2026-12-21-pattern-routing.md).
