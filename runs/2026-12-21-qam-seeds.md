# 1024QAM on the full device: merged reset flops

The first full-device runs with ten selector rows showed that the new logic itself was not the
limit. The worst paths of every clock that missed or came close started at a reset flop that
synthesis had merged across carriers, or at a link reset used as data far from its source. This
record covers four runs of `make seeds PNR_MODE=release` (seeds 1 to 4 side by side, no
allow-fail, 4,500 s limit each). Figures are post-route MHz from the nextpnr logs.

## First run: ten rows and the registered receive reset (71213ac)

Synthesis gave 34,409 LUT4 and 29,973 flops. clk_core met on every seed, but seed 3 missed
rx_word_clk[1], and routing took 545 to 1,185 s from placement estimates of 83.8 to 96.2 MHz.

```
ERROR: Max frequency for clock '$glbnet$rx_word_clk[1]': 119.37 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source g_carrier[2].rx_bridge.a_rst_TRELLIS_FF_Q.Q
Info:    routing  3.56  3.96 Net rx_rst[1] (15,18) -> (37,69)
Info:    routing  1.89  6.02 Net g_rx[1].link.carrier_reset[0] (37,69) -> (37,35)
Info:    routing  2.05  8.25 Net g_carrier[2].store.bank_odd.we (37,35) -> (69,46)
```

The link reset went through a LUT into the write enable of every store EBR. A separate dev-mode
run of the registered receive reset alone (on the release 1.0 datapath) had also found that the
selector's start flag (`alive`), identical in all four carriers, was merged into one flop that
gated every carrier's job handshake, and that the core ends of the four transmit bridges were
merged the same way and drove 48 data loads in the four frame writers.

## Second run: kept flags and synchronizers (161f6b7)

The selector's start flag and every reset synchronizer carry a keep attribute, so each instance
has its own flop next to its loads. The netlist holds four distinct transmit bridge core ends
instead of one. Synthesis gave 34,400 LUT4 and 30,016 flops.

| Seed | clk_core | rx_word_clk[0] | rx_word_clk[1] | tx_word_clk | Routing |
|---|---|---|---|---|---|
| 1 | 116.74 | 136.91 | 138.89 | 133.98 | 248 s |
| 2 | 111.94 | 144.70 | 130.48 | 139.80 | 251 s |
| 3 | 108.62 | 136.76 | 115.75 (miss) | 136.87 | 427 s |
| 4 | 110.57 | 142.98 | 135.61 | 139.30 | 249 s |

clk_core gained 7 to 15 MHz on every seed and routing became two to four times faster. Seed 3
still missed rx_word_clk[1], again from the link reset, this time used as data in the deframer:

```
Info:   clk-to-q  0.40  0.40 Source g_carrier[2].rx_bridge.a_rst_TRELLIS_FF_Q.Q
Info:    routing  4.64  5.03 Net rx_rst[1] (56,20) -> (21,78)
Info: 1.48 ns logic, 7.16 ns routing
```

## Third run: store write enable (41bad68)

The store write enable is no longer gated by the link reset in `rx_link`. The carrier's own
register already clears it at the first edge of a reset, and the one write that edge can still make
is rewritten before the core reads that word again.

| Seed | clk_core | rx_word_clk[0] | rx_word_clk[1] | tx_word_clk | qspi_sck | clk_ref_global | Hold |
|---|---|---|---|---|---|---|---|
| 1 | 116.63 | 144.84 | 149.45 | 137.99 | 214.82 | 213.54 | met |
| 2 | 114.22 | 148.32 | 135.37 | 129.82 | 214.09 | 212.68 | met |
| 3 | 113.29 | 139.04 | 147.25 | 129.63 | 223.91 | 205.21 | met |
| 4 | 108.59 | 147.10 | 140.69 | 136.87 | 213.49 | 211.10 | met |

Every seed meets every clock. The worst clk_core paths are now inside the carrier cores (slot
control's offset and live list, the symbol index, the entry queue), with 5.8 to 7.2 ns of routing,
and none starts at a reset. The worst tx_word_clk path of seeds 2 and 3 is the 8b/10b encoder's
disparity chain, twelve LUT levels inside one lane (2.38 ns logic, 5.34 ns routing), which leaves
0.29 ns.

## Fourth run: link reset synchronized inside each receive link (74d762a)

The deframer path of the second run is not touched by the third run's change, so each receive link
now synchronizes its reset again with its own keep-protected synchronizer, and every synchronous
use in the link starts from it.

| Seed | clk_core | rx_word_clk[0] | rx_word_clk[1] | tx_word_clk | Hold |
|---|---|---|---|---|---|
| 1 | 98.54 | 144.99 | 143.06 | 127.29 | met |
| 2 | 108.61 | 134.12 | 145.12 | 143.35 | met |
| 3 | still routing after 707 s from an 88.28 MHz estimate when the change was dropped | | | | |
| 4 | 104.69 | 140.55 | 144.45 | 137.53 | met |

The seeds met no better than the third run's. clk_core lost 8 to 12 MHz on seeds 1 and 4, with
lower placement estimates, and tx_word_clk kept 0.14 ns on seed 1. The change was reverted in
53c4bb6, so the release design is that of the third run, whose four seeds all met. The deframer's
use of the link reset stays a possible worst path of rx_word_clk on other placements.

## Not checked

Only the third run's netlist had all four seeds meet. The second run's seed 3 path shows that the
link reset can still reach the receive clocks' worst path. No per-carrier region was tried.
