# Link margining and clock monitor: unit timing and the first full-device runs

Release 1.4 adds a DELAYF per input lane and per output clock lane, a delay controller per link,
a PRBS-7 checker and error counter per input lane with a snapshot, PRBS-7 generators and a
slot-boundary test mode on the output links, three level exchanges between the register file and
the link domains, and a clock monitor on the on-chip oscillator.

## Units out of context

`flow/ooc.sh OUT rx_link 167 "1 2 3 4" rtl/pkg/*.sv rtl/common/*.sv rtl/rx/*.sv` and the same for
`tx_link` and `tx_margin`, post-route MHz.

| Unit and RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|
| rx_link, release 1.3 (62e7db8) | 172.35 | 169.69 | 173.04 | 167.98 | 4,282 | 347 | 3,197 |
| rx_link, first cut (c1f1f95) | 145.07 | 151.24 | 147.93 | 136.30 | | | |
| rx_link, checker decisions and controller flags registered (5d39dba) | 161.71 | 155.11 | 162.97 | 165.62 | 4,992 | 538 | 3,858 |
| rx_link, controller compares registered, one step adder (cd983d3) | 156.40 | 173.28 | 172.15 | 168.44 | 4,945 | 499 | 3,876 |
| tx_link, release 1.3 (62e7db8) | 209.51 | 199.12 | 197.90 | 210.93 | 1,437 | 136 | 1,145 |
| tx_link with test mode (9b1aa60) | 187.97 | 190.26 | 194.97 | 180.15 | 1,489 | 136 | 1,183 |
| tx_margin (9b1aa60) | 175.99 | 179.15 | 172.09 | 157.21 | 112 | 30 | 69 |
| tx_margin, controller compares registered | 212.18 | 217.58 | 219.30 | 201.65 | 110 | 30 | 73 |

The first receive cut put the controller's signed compare of trim and applied value and the
checkers' next-state decisions on the critical paths (6.0 to 6.45 ns). Both are now registered, a
cycle later, and the remaining miss of rx_link on seed 1 (156.40 MHz) is release 1.3 logic, the
deframer's payload decision fed by the deskew (1.65 ns logic, 4.74 ns routing), which the larger
unit spreads out. The transmit link meets 167 MHz on every seed. Its worst path is the framer's
discard compare of release 1.3.

## Full device

`make seeds PNR_MODE=dev` (seeds 1 to 4 side by side, allow-fail), post-route MHz. Targets:
clk_core 90, tx_word_clk 125 (aim 142.9), rx_word_clk 125, osc_clk 89.125.

| Netlist | Seed | clk_core | tx_word_clk | rx_word_clk[0] | rx_word_clk[1] | osc_clk | router1 |
|---|---|---|---|---|---|---|---|
| 1ba2bf6 | 1 | 103.41 | **94.63** | 138.20 | 136.76 | 246.24 | 425 s |
| | 2 | 115.83 | **93.58** | 147.19 | **124.55** | 297.80 | 262 s |
| | 3 | 115.55 | **101.53** | 142.11 | 132.28 | 320.10 | 273 s |
| | 4 | 107.26 | **112.37** | 146.91 | 142.37 | 245.34 | 275 s |
| 61f5b6e | 1 | 103.92 | 141.06 | 140.43 | 135.12 | 257.67 | 519 s |
| | 2 | 94.73 | 132.80 | 134.10 | 131.68 | 284.74 | 244 s |
| | 3 | 109.65 | 160.49 | 135.50 | **108.68** | 270.49 | 258 s |
| | 4 | 109.61 | 146.69 | 142.57 | 134.25 | 270.78 | 252 s |
| 34fe802 | 1 | 109.91 | 153.66 | 134.99 | 133.49 | 241.49 | 463 s |
| | 2 | 113.65 | 155.69 | 142.17 | 141.80 | 241.55 | 285 s |
| | 3 | 109.35 | 153.02 | 143.62 | 140.94 | 304.97 | 261 s |
| | 4 | 106.71 | 155.64 | 143.80 | 144.80 | 231.05 | 387 s |

Synthesis of 1ba2bf6: 41,967 LUT4, 5,079 CCU2C, 38,325 FF, 105 DP16KD, 392 DPR16X4 (release 1.3:
39,562, 4,712, 35,902, 105, 392). No seed stalled in router1.

**tx_word_clk on 1ba2bf6.** The test request ran from the level exchange's held trims through the
controller's settled flag and the margin control into the link's mode decision and on to the clock
enables of every encoder of the link, across the device:

```
Info:   clk-to-q  0.40  0.40 Source tx_exchange.dst_data_TRELLIS_FF_Q_4.Q
...
Info:    routing  3.22  8.87 Net g_tx[1].link.test_next_LUT4_Z_D[3] (89,19) -> (117,56)
...
Info:      setup  0.00 10.69 Source g_tx[1].link.lane[3].character[1].encoder.flip_LUT4_C_Z_TRELLIS_FF_DI.CE
Info: 2.02 ns logic, 8.67 ns routing
```

The request is a level, so 61f5b6e registers it in the margin control and again at the link. The
transmit clock then met 125 MHz on every seed.

**rx_word_clk[1] on 61f5b6e.** The input link's domain reset comes from one flop that also resets
the crossings into the core, and on seed 3 it was placed 40 columns and 80 rows from link 1:

```
Info:   clk-to-q  0.40  0.40 Source g_carrier[2].rx_bridge.a_rst_TRELLIS_FF_Q.Q
Info:    routing  5.45  5.85 Net rx_rst[1] (65,9) -> (25,89)
...
Info:      setup  0.00  9.20 Source g_rx[1].link.compact.head_TRELLIS_FF_Q.CE
Info: 1.12 ns logic, 8.09 ns routing
```

34fe802 gives the link a local copy of its reset, set asynchronously and released a cycle later,
for its own logic, and resets the carriers from their crossing reset alone, which already contains
the link reset. Seed 2 of the same run had the same source on the carriers' reset path
(124.55 MHz on 1ba2bf6). clk_core on seed 2 of 61f5b6e (94.73 MHz) ran through the register
file's new address decode (1.84 ns logic, 8.72 ns routing); on 34fe802 the lowest seed is
106.71 MHz, and that path was not changed.

On 34fe802 every seed meets every clock, setup and hold, with clk_core at least 106.71 MHz and
tx_word_clk at least 153.02 MHz. The release netlist (c8f9756) differs from it in the level
exchange's answer flag and link-side synchronizer, which a four-state run and a unit test asked
for, and its placements differ with it. runs/2026-12-22-release-1.4.md gives its figures, with
tx_word_clk at 140.35 MHz on seed 4 in a release 1.3 path.
