# Slot control: descriptor push off the receive reset

With the release 1.2 netlist of 452a055, clk_core met at 110.27, 110.72, 108.31 and 105.24 MHz on
seeds 1 to 4, against 116.63, 114.22, 113.29 and 108.59 MHz in release 1.1. On seeds 3 and 4 the
worst clk_core path started at carrier 2's registered receive crossing reset (`local_link_xrst`,
carrier_core.sv) and ran through slot control's descriptor decision into an entry of its live list
(slot_ctrl.sv, the live-list always block). The source flop carries a name that synthesis took
from an unrelated net, and its source attribute and D input identify it. Release 1.0 had the same
path on carrier 3.

```
Info: Max frequency for clock '$glbnet$clk_core': 105.24 MHz (PASS at 90.00 MHz)      (seed 4)
Info:   clk-to-q  0.40  0.40 Source g_carrier[2].core.selector.accept_..._TRELLIS_FF_Q.Q
Info:    routing  2.60  3.00 Net regs.event_in_..._TRELLIS_FF_DI_Q[1] (65,65) -> (116,60)
Info:    routing  1.50  6.48 Net timer.bind_deadline_TRELLIS_FF_DI_2_Q_LUT4_B_Z[3] (116,60) -> (98,68)
Info: 1.84 ns logic, 7.67 ns routing
```

## Cause

The push was the deepest branch of the decision chain. The reset, which fans out to every enable of
the descriptor and event logic, entered the first of eight LUT levels, followed by the slot number
check, the slot start and the branch terms, and only then the push, the OR with the empty-slot push,
the live-list write decode and the entry update. The seeds 1 and 2 paths lie in the frame writer
(context queue entry into the scatter start, and the symbol index into the release data).

## Fix

The descriptor push is formed outside the chain from two new flags, and the chain keeps only the
drop, count and mismatch outcomes. `push_ready` is registered in the offset state from the start,
the count, the slot number check and a zero offset, which do not change while the descriptor waits
in the decide state. `live_space` is a register whose next value follows from the live-list count
and the push and pop of the cycle. A second change compares a late descriptor's offset with the
mismatch offset plus one (`mismatch_offset_late`, kept beside the mismatch offset) instead of
subtracting once more before the compare. Each of the three new registers has a simulation check
against the expression it replaces, which was seen to fail on a mutated copy in the slot timing
testbench. The outcome is unchanged in every cycle, and the cost is 16 flops per carrier.

## Out of context

`flow/ooc.sh OUT carrier_core 120 "1 2 3 4" rtl/pkg/*.sv rtl/common/*.sv rtl/core/*.sv`, post-route
MHz from the nextpnr logs.

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|
| 452a055 | 122.87 | 128.39 | 121.04 | 124.50 | 4,925 | 4,169 |
| 93a339e (push flag, space flag) | 127.02 | 123.73 | 132.78 | 127.18 | 4,924 | 4,171 |
| df12add (late offset compare) | 126.21 | 123.82 | 125.68 | 126.17 | 4,932 | 4,185 |

Before the change seeds 1 and 3 were limited inside slot control (the late offset compare and the
push into the live list), seeds 2 and 4 by the frame writer. On df12add seeds 1, 3 and 4 are
limited by the frame writer's state into its claim and release tracking and its buffer write.
Seed 2 is limited by slot control's codeblock release (pointer and forwarded flag into the queue
count), 8.08 ns with 5.63 ns of routing.

## Full device

`make pnr SEED=3 PNR_MODE=release` and `SEED=4` side by side on df12add. Synthesis gave 34,421 LUT4
and 30,553 flops (34,378 and 30,489 on 452a055).

| Seed | clk_core on 452a055 | clk_core on df12add | Release 1.1 | rx_word_clk[0] | rx_word_clk[1] | tx_word_clk | Hold |
|---|---|---|---|---|---|---|---|
| 3 | 108.31 | 116.86 | 113.29 | 141.64 | 138.89 | 137.68 | met |
| 4 | 105.24 | 113.11 | 108.59 | 143.16 | 130.96 | 146.31 | met |

Both seeds meet every clock. The worst clk_core paths have moved to the frame writer of carriers 1
and 0 (8.56 and 8.84 ns, 6.72 and 5.80 ns of routing).

```
Info: Max frequency for clock '$glbnet$clk_core': 113.11 MHz (PASS at 90.00 MHz)      (seed 4)
Info:      setup  0.00  8.84 Source g_carrier[0].core.writer.frame_late_TRELLIS_FF_Q.DI
```

## Not checked

Seeds 1 and 2 were not placed and routed on df12add. Neither the 17 CI cases nor the slot timing
testbench bring the live list above two contexts, and the carrier core testbench passes with the
three-context branch of the space flag broken. Its branches for three and four live contexts
therefore rest on the argument next to the register. The full-size cases were not run. The
codeblock release path and the frame writer paths are unchanged.
