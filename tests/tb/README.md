# Top-level testbench

The testbench drives `fallow_rm_top` at its pins. Two link senders feed the input links, a QSPI host, a slot strobe and the reset pin follow the case's event list, and two receivers decode the output links and hand each carrier's columns to a frame checker. The ECP5 clock and I/O cells of the top are replaced by the behavioural models in `ecp5_cells.sv`, so the RTL runs unchanged. Everything is plain SystemVerilog that builds in Verilator (`--binary --timing`) and in Icarus (`-g2012`).

## Running a case

A case directory is made by the reference model from a scenario file:

```
PYTHONPATH=model python3 -m fallow_model.gen tests/cases/ci_crc_error.yaml build/tb/cases/ci_crc_error
tests/run_case.sh build/tb/cases/ci_crc_error            # Verilator
tests/run_case.sh build/tb/cases/ci_crc_error icarus     # Icarus, four-state
tests/run_cases.sh                                       # every CI case, in parallel
```

`run_case.sh` builds the simulator once and rebuilds only when a source file or the script changes. It prints the failures and the per-slot progress, and passes only when the log ends with `N passed, 0 failed`. `run_cases.sh` generates each case, builds once and runs the cases side by side. It skips `full_frame.yaml` unless you name it.

| Setting | Meaning |
|---|---|
| `FALLOW_TB_BUILD` | build and log directory, default `build/tb` (one subdirectory per simulator) |
| `FALLOW_TB_RTL` | replaces the RTL file list, for example with a stub |
| `FALLOW_TB_JOBS` | parallel runs of `run_cases.sh`, default half the cores |
| `FALLOW_TB_COVERAGE=1` | Verilator build with line coverage, each run writes `<case>.cov.dat` for `verilator_coverage` |
| `+case=DIR` | case directory, passed by the runner |
| `+fine_skew` | gives every input lane its own sub-bit delay as well (about half the speed) |

The log of a run is `build/tb/<simulator>/<case>.log`. In Verilator a 1 ms slot of the full design with four carriers at full rate takes about 8 s on one core, and the build about 30 s. Icarus needs about two minutes a slot with the testbench alone, so keep its runs short.

## Case files

| File | Contents |
|---|---|
| `params.txt` | `ppm0`, `ppm1`, `lane_skew_seed`, `r0` and the slot counts, one `name value` a line |
| `events.txt` | time-ordered `strobe`, `reset_pin`, `rx_clock_stop`, `qspi_write`, `qspi_read` and `end` lines, times in ns |
| `link0.txt`, `link1.txt` | the input frames in the preferred sending order, each a `frame` line and its columns in hex (header, payload, CRC) |
| `expect0.txt` to `expect3.txt` | the expected symbol frames of each carrier, each a `frame` line with slot, symbol, length and flags, then its words |

Slot indices count the slots of the flywheel from the first strobe, so a slot whose strobe is missing keeps its index.

## Stimulus

| Source | Behaviour |
|---|---|
| Reference clock | 25 MHz, exact, from time zero |
| Reset pin | low for the first 100 ns, then low for each `reset_pin` event |
| Slot strobe | a 100 ns pulse at each `strobe` event |
| QSPI host | mode 0 at 50 MHz, all phases on four lines, 10 ns CS_n setup and at least 100 ns CS_n high between accesses. An access waits for the previous one to finish. |
| Input link senders | one per link, described below |
| Clock stops | `rx_clock_stop` freezes the forwarded clock and the lanes of one link |

Each sender runs at 500 Mb/s a lane with its own clock error (`ppm0`, `ppm1`) against the reference, a forwarded clock edge in the middle of every bit, and a lane skew of -2 to +2 bits drawn from `lane_skew_seed` at power-up. Its start phase is random as well. Every lane has its own 8b/10b running disparity, starting at RD-.

Frames are taken from `link<l>.txt` in file order, and at least two idle columns separate two frames. A frame of slot s waits for slot s to start and is dropped once slot s+1 has started. Descriptors are never held. A codeblock frame waits while its carrier's `rdy` pin is low. The pin is sampled once per column (20 ns) into two flops, and a frame starts freely only while both are high. After each fall seen by the first flop exactly one more codeblock frame of that carrier may start, so the sender uses the whole permitted overshoot and never more. The sender prints, per slot, the frames it sent, dropped and held.

## Checks

The receivers sample the four lanes on both edges of the forwarded clock, align each lane on the K28.5 and K28.1 idle commas and decode with their own tables. The idle marks split the columns between the two channels. The frame checkers parse the frames and place each one by its start time, as the slot and symbol whose release time is nearest.

| Check | Fails on |
|---|---|
| Frame content | any word that differs from `expect<c>.txt`, or a different length |
| Marked frames | a frame with flag bit 0 may instead carry a valid CRC, the expected H0 and a trailer status with EMPTY, INPUT_ERROR, LATE or ABORTED |
| Warm-up frames | flag bit 1, never compared and may be missing |
| Missing frame | an expected frame that never arrived |
| Extra frame | a frame with no expected entry, or a second frame for the same slot and symbol |
| Broken frame | a code error, idle or start column inside a frame, or data outside a frame |
| Release time | each compared frame's start column, less the strobe time and the nominal release time (R0 + start of symbol k), must lie within 60 ns of all the others. The largest set that fits is kept and the frames outside it fail. |
| Output eye | a data edge within 0.4 ns of a forwarded clock edge, except within 1 us of a code error (reset or restart of the link) |
| Unknown outputs | an X or Z on `irq`, `rdy` or the output link pins from 20 us on, sampled every microsecond (four-state simulators only) |
| Register reads | a `qspi_read` whose value differs from the expected one (`x` is not checked) |

The slot starts are worked out from the strobe list as the design's flywheel sees them. The first strobe sets the phase, a strobe within the window of the expected time re-phases it, a missing one is replaced 1 ms after the previous start, and three stray strobes 1 ms apart re-acquire. Host writes to R0 and WINDOW are followed. A run with no compared frame fails.

The run ends with `N passed, M failed`, where N is the number of compared frames that passed and M counts the failed frames and every other failed check. Any failure ends the simulation with `$fatal`.

## Cell models

| Cell | Model |
|---|---|
| EHXPLLL | measures CLKI, runs each enabled output at CLKI x CLKFB_DIV / CLKI_DIV x (feedback divider / output divider), with CPHASE and FPHASE taken relative to the feedback output. LOCK rises 5 us after the outputs start and falls with RST or STDBY. |
| ECLKSYNCB | gates ECLKI with STOP, taken while the clock is low |
| CLKDIVF | DIV "2.0" only, CDIVX low in RST, ALIGNWD slips one input cycle |
| IDDRX2F | samples on both ECLK edges and presents the last four bits on SCLK, Q0 earliest. ALIGNWD slips one bit. |
| ODDRX2F | captures D0 to D3 on SCLK and sends them in the next SCLK cycle, D0 first |
| DELAYG | transport delay of DEL_VALUE x 25 ps in USER_DEFINED mode. The other modes compensate a clock-tree delay that the models do not have, so they add none. |
| DCCA | clock gate whose CE is taken while CLKI is low |
| ECLKBRIDGECS | selects CLK0 or CLK1 with SEL |

## Limits

The models have no setup, hold or metastability behaviour of their own, so clock-domain crossings are only exercised for function, not for timing. The input lanes are always sampled in the middle of the eye unless `+fine_skew` is given, which moves each lane by up to 0.3 bit. The Icarus build needs RTL that Icarus can parse.
