# fallow-rm

fallow-rm is the FPGA image of a DSS rate-matching board. It performs NR PDSCH rate matching around
LTE CRS for four carriers on an LFE5U-85F-8 in CABGA756, written in SystemVerilog. Codeblocks arrive
on two 8-lane LVDS input links, and one symbol frame per carrier and OFDM symbol leaves on two 4-lane
LVDS output links. A QSPI slave gives the host the configuration, counters and link status.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | data path, RE availability, rate matching, scatter, timing and R0, sizes and margins, slot timing, errors, resets |
| [doc/interface.rst](doc/interface.rst) | ports, link formats, sender obligations, symbol frames, QSPI protocol, register map, concurrent requests |
| [doc/clocking.rst](doc/clocking.rst) | clock and reset plan, every clock-domain crossing |
| [doc/pinout.rst](doc/pinout.rst) | pin and bank plan, floorplan |
| [doc/io_timing.rst](doc/io_timing.rst) | timing budget of each external interface, assumed figures marked |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [tests/tb/README.md](tests/tb/README.md) | the top-level testbench and its case files |
| [model/README.md](model/README.md) | the bit-exact reference model and the scenario format |
| [runs/](runs/) | records of the implementation runs |

## Layout

| Folder | Content |
|---|---|
| rtl/ | the design: rx/ receive link, core/ carrier datapath and slot timing, tx/ symbol buffer and transmit link, host/ QSPI and registers, top/ clocks, I/O and top level, common/ crossing library |
| constraints/ | pin constraints (LPF) |
| model/ | Python reference model and its unit tests |
| tests/ | top-level testbench, case files, unit testbenches, coverage, planted faults |
| flow/ | synthesis, place-and-route and report scripts |

## Tools

You need Yosys with read_slang, nextpnr-ecp5 with the Trellis database, ecppack, Verilator 5,
Icarus Verilog, Python 3.11 with pytest and PyYAML, and GNU make. `.ci/run` installs whatever is
missing from Debian and PyPI and then runs the test command.

## Test

The test command is

    make -j4 test

It checks the pins against the Trellis database, lints the whole RTL with Verilator `-Wall`, runs
the reference model's unit tests, the unit testbenches and every short-frame case
(`tests/cases/ci_*.yaml`) in Verilator, runs the planted faults, synthesizes the whole design with
synth_ecp5, packs it for the device and checks the clock-domain crossings of the netlist.

## Full-size runs

| Target | What it does |
|---|---|
| `make pnr SEED=n` | place and route on one seed, reports and bitstream under build/pnr/ |
| `make seeds PNR_MODE=release` | seeds 1 to 4 side by side without `--timing-allow-fail`, then a timing summary |
| `make crossings SEED=n` | crossings of the routed run with their routed delays |
| `make fourstate` | short four-state run in Icarus, no unknown control output after reset |
| `make gate-sim` | smoke test of the synthesized netlist in Verilator |
| `tests/coverage.sh` | line coverage of the CI cases, fails under 90% |
| `tests/run_cases.sh verilator tests/cases/full_frame.yaml` | a full 10 ms frame of four carriers |
| `make release` | all of the above from a clean checkout |

Results land under `build/`, which you can point at a cache folder with a symbolic link. A stage
is redone when the content of its inputs changes.

## Status

The figures below come from commit 3b68921 (the design as committed here; later commits change
only documents and flow defaults) unless a line names another.

| Check | Result | Source |
|---|---|---|
| `make -j4 test` from a clean clone with an empty HOME (`.ci/run`) | passed in 9 min 56 s on 15 cores | commit e4f748c |
| short-frame cases, bit for bit at the pins | 9 of 9 pass (224 or 236 frames each) | `make sim-ci` |
| all eleven top-level cases, including `pll_a_unlock` and `short_slot` | 11 of 11 pass | `tests/run_cases.sh` |
| full 10 ms frame, four carriers at up to 498 kbit a slot | 560 of 560 frames bit-exact, none late | `full_frame.yaml` |
| CRC errors on link 0, link 1's carriers bit-exact | passes | `ci_crc_error.yaml` |
| line coverage of the CI cases | 96.3% (90.5% counting every point) | `tests/coverage.sh` |
| four-state run in Icarus, no unknown control output | 56 of 56 frames | `make fourstate` |
| gate-level smoke test of the synthesized netlist | 56 of 56 frames bit for bit | `make gate-sim` |
| planted faults | 4 of 4 caught | `make faults` |
| pin and bank check | 456 checks pass, 0 fail | `make pins` |
| place and route, committed seed 4, no allow-fail | every clock met, hold met | runs/2026-12-20-release-seeds.md |
| other seeds | 2 and 3 meet every clock, 1 misses | runs/2026-12-20-release-seeds.md |
| clock-domain crossings, seed 4 | all listed, recognised and within bound (worst 5.12 ns of 8 ns) | `make crossings` |
| utilization | 48,620 LUT (58%), 28,572 FF, 96 EBR, 4 MULT18 | seed 4 |

| Clock | Target | Seed 4 |
|---|---|---|
| clk_core | 90 MHz | 109.47 MHz |
| rx_word_clk[0], rx_word_clk[1] | 125 MHz | 143.45, 141.66 MHz |
| tx_word_clk | 125 MHz | 141.34 MHz |
| qspi_sck | 50 MHz | 120.57 MHz |

Not run at this commit: `make release` as one command. Its steps were run one by one, with the
results above.

## Known issues

1. Seed 1 misses clk_core on both release runs (77.26 MHz on 687d5ac, its 3b68921 run did not
   finish routing). Seeds 2, 3 and 4 meet every clock on 3b68921, and the slack left on clk_core is
   2.0 ns on seed 4 and 1.0 ns on seed 3, so timing still depends on the seed.
2. The 250 MHz edge clocks and the IDDRX2F and ODDRX2F cells are not timed by nextpnr. The
   centring of the output clock rests on an assumed 25 ps a DELAYG tap (40 taps), and the input
   sampling on the DELAYG centring modes. Nothing here has been measured on hardware
   (doc/io_timing.rst).
3. QSPI reads at 50 MHz have between +1.5 and -1.5 ns of margin with data launched on the falling
   SCK edge. They need a host that samples half a period late, or SCK at 40 MHz or less.
4. Both output links share one edge clock, one CLKDIVF and one transmit reset (A-2 in
   doc/design_review.rst), because nextpnr places both right-side dividers on CLKDIV0. A PLL B fault
   stops all four carriers' output.
5. clk_ref reaches both PLLs over general routing, not a dedicated path, so its jitter at the PLLs
   is unknown.
6. A core reset also resets both receive domains and the transmit domain, because their clock
   control runs in the core. The core domain cannot be reset alone.
7. The receive link ignores codeblocks of other slots without counting them, because it has no
   counter port. CB_DROPPED counts only the codeblocks the core drops.
8. A buffered frame is released once its first header word is written, and H1 to H6 follow one a
   core cycle. This is safe because the transmit link reads one word a channel column (40 ns)
   against one written every 11.1 ns, but no check enforces it.
9. The receive link is three times the plan's LUT estimate (10,650 against 3,600) because it holds
   the filler compaction and eight 8b/10b decoders. The totals stay under the plan's 51,600.
10. The gate-level run's release-time spread is 55.6 ns against the testbench's 60 ns limit
    (46.7 ns in RTL simulation).
11. The testbench's optional fine lane skew (`+fine_skew`) passes only because the cell models have
    no setup or hold time.
12. The testbench can move the strobe earlier only, not later.
13. 1024QAM (Qm = 10) is not built. The selector elaborates and passes its unit test with ten rows,
    and nothing else has been run at Qm = 10.
14. `make release` has not been run as one command from a clean checkout; its steps were run
    one by one as listed above.
