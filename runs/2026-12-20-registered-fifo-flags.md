# Registered FIFO flags: a fix that moved the path

After the first full run, seeds 2 and 4 of the same netlist missed rx_word_clk by up to 0.2 ns
(121.89 and 123.76 MHz against 125). Both critical paths started at the event FIFO's Gray read
pointer, ran through the combinational full compare into the receive link's beat logic and ended
in a LUT-RAM read. The fix in commit 0ce8586 registered the FIFO's full and not-empty flags, and
each carrier core registered the slot timer's outputs (the clk_core path of the first run).

The release-mode run of that netlist (`make seeds PNR_MODE=release`, no `--timing-allow-fail`)
missed rx_word_clk[1] on both seeds that finished. Seeds 2 and 4 were stopped during routing once
the cause was known.

| Seed | clk_core | rx_word_clk[0] | rx_word_clk[1] | tx_word_clk | qspi_sck |
|---|---|---|---|---|---|
| 1 | 98.21 | 137.31 | 116.12 (fail) | 138.95 | 139.66 |
| 3 | 96.02 | 133.30 | 103.81 (fail) | 130.07 | 120.69 |

```
Info:   clk-to-q  0.40  0.40 Source g_carrier[2].rx_bridge.a_rst_TRELLIS_FF_Q.Q
Info:    routing  2.81  3.20 Net rx_rst[1] (59,32) -> (38,69)
Info:      logic  0.18  3.38 Source g_rx[1].link.g_carrier[0].carrier.rst_LUT4_Z.F
...
Info:      setup  0.00  9.63 Source g_carrier[3].event_fifo.push_LUT4_Z_B_TRELLIS_FF_Q_1.DI
Info: 2.41 ns logic, 7.22 ns routing
```

The registered full flag was computed from the next write pointer, so it waited for this cycle's
push. The push comes from the receive link's beat logic, about ten levels after the carrier's
crossing reset, and the path now ended at the full flop instead of the LUT-RAM. The clk_core path
of the first run was gone (96 to 98 MHz, limited elsewhere).

## Fix

Commit 687d5ac computes the full flag from registered pointers only. The FIFO keeps the Gray value
of the next write pointer in a register and reports full when one entry is free, which leaves room
for the single write that can land before the flag rises. The FIFO unit test now runs at depths 4,
16 and 512 and stops on a time-out. With the one-entry margin removed it fails (2,608 of 3,000
words drained before the time-out). The result of the next run is in
2026-12-20-release-seeds.md.
