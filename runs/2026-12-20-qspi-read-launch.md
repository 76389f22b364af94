# QSPI read data launched on the rising edge

The QSPI slave launched read data on the falling SCK edge. A standard mode-0 host samples on the
next rising edge, 10 ns later, and the path from its SCK edge to data at its pin is up to 10.36 ns
by the I/O timing budget, so the read missed setup by 2.36 ns at 50 MHz. Commit 052f9b1 launches
each nibble on the rising edge at which the host samples the previous one, turns the drivers on a
period before the first nibble and holds the last nibble until CS_n rises. Every SCK flop now works
on the rising edge.

The run was made from commit 052f9b1 with `make synth` and `make pnr SEED=4` (development mode,
`--timing-allow-fail`, static placer). nextpnr took 17 minutes. Every clock met its target and
no hold violation was reported. The bitstream packed.

```
Info: Max frequency for clock '$glbnet$qspi_sck$TRELLIS_IO_IN': 223.11 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_core': 95.68 MHz (PASS at 90.00 MHz)
Info: Max delay posedge $glbnet$clk_core               -> posedge $glbnet$qspi_sck$TRELLIS_IO_IN: 1.84 ns
Info: Max delay posedge $glbnet$qspi_sck$TRELLIS_IO_IN -> <async>                               : 4.79 ns
```

The QSPI figures below are read from the detailed net timings of `report.json`. The earlier column
is the seed 4 run of commit 3b68921.

| Figure | 3b68921, falling-edge launch | 052f9b1, rising-edge launch |
|---|---|---|
| qspi_sck | 120.57 MHz | 223.11 MHz |
| read flop to I/O cell data input | 2.42 to 2.75 ns | 2.46 to 2.86 ns |
| enable flop to I/O cell enable | 3.24 to 3.62 ns | 3.96 to 4.79 ns |
| CS_n input cell to I/O cell enable | 4.71 to 5.02 ns | 3.70 to 4.47 ns |
| I/O cell to SCK flop | 1.67 to 3.38 ns | 1.80 to 3.46 ns |
| read setup at 50 MHz, budget | -2.36 ns | 7.64 ns |
| read hold, budget | 13.46 ns | 3.46 ns |

clk_core fell from 109.47 to 95.68 MHz on this seed. Its critical path runs through the bit
selector of carrier 0 and does not touch the host logic, so the drop comes from the new placement
of a changed netlist. The other seeds were not run.

nextpnr gives 0.25 ns from the SCK input cell to the clock buffer and no delay on the primary clock
tree, and it does not time the input and output buffers. Those parts of the budget stay assumed and
nothing was measured on hardware.
