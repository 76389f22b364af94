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

`run_case.sh` builds the simulator once and rebuilds only when a source file or the script changes. It prints the failures and the per-slot progress, and passes only when the log ends with `N passed, 0 failed`. `run_cases.sh` generates each case, builds once and runs the cases side by side. It skips the full-size cases (`full_frame*.yaml`, `front_loaded*.yaml` and `qam1024_matrix.yaml`) unless you name them.

| Setting | Meaning |
|---|---|
| `FALLOW_TB_BUILD` | build and log directory, default `build/tb` (one subdirectory per simulator) |
| `FALLOW_TB_RTL` | replaces the RTL file list, for example with a stub |
| `FALLOW_TB_JOBS` | parallel runs of `run_cases.sh`, default half the cores |
| `FALLOW_TB_DEFINES` | macros to define in the build, for example `FALLOW_TB_NETLIST`, which `tests/gate/run.sh` sets |
| `FALLOW_TB_COVERAGE=1` | Verilator build with line coverage, each run writes `<case>.cov.dat` for `verilator_coverage` |
| `+case=DIR` | case directory, passed by the runner |
| `+fine_skew` | gives every input lane its own offset of up to 145 ps from the centre of the eye, lanes 0 and 1 at the two ends (about half the speed) |
| `+fine_skew_ps=N` | as `+fine_skew` with offsets of up to N ps |

The log of a run is `build/tb/<simulator>/<case>.log`. In Verilator a 1 ms slot of the full design with four carriers at full rate takes about 8 s on one core, and the build about 30 s. Icarus needs about two minutes a slot with the testbench alone, so keep its runs short.

## Coverage

`tests/coverage.sh` runs every CI case with `FALLOW_TB_COVERAGE=1`, merges the data with `verilator_coverage` and prints the line coverage of each RTL file and in total. It fails when a case fails, when a case wrote no data or when the total is under 90% (`FALLOW_COVERAGE_MIN` changes the mark). Every point of Verilator's line coverage counts, which is each statement block and each arm of a branch, summed over the instances of its module as `verilator_coverage --annotate` shows it. Two kinds of point are left out of the total and printed apart. The functions listed in `tests/coverage_waivers.txt` only fill localparam tables, so they run during elaboration and never in simulation. A block that holds a `return` statement is never counted by Verilator 5.046 even when it runs, so such a block with a count of zero is left out as well. The line `all points, nothing left out` gives the plain figure. `tests/coverage_report.py --uncovered` lists the points never hit.

## Case files

| File | Contents |
|---|---|
| `params.txt` | `ppm0`, `ppm1`, `lane_skew_seed`, `r0`, the slot counts, `run_ahead` (the senders' rule, 0 or 1) `switch_at_bind` (1 when the first COMMIT must switch in the cycle of the binds of its slot), `bank_reads` (1 when some slot scans with patterns) and the model's counts of fill events (`commits_in_fill`, `writes_in_fill`, `resets_in_fill`, `binds_in_fill`, `guard_takes`), one `name value` a line |
| `events.txt` | time-ordered event lines, times in ns (see below) |
| `link0.txt`, `link1.txt` | the input frames in the preferred sending order, each a `frame` line and its columns in hex (header, payload, CRC) |
| `expect0.txt` to `expect3.txt` | the expected symbol frames of each carrier, each a `frame` line with slot, symbol, length and flags, then its words |

Slot indices count the slots of the flywheel from the first strobe, so a slot whose strobe is missing keeps its index. A strobe that moves later by more than the window is re-acquired at its third stray strobe, which cuts the third slot of the old phase short, so from then on slot n starts at strobe n - 1.

| Event | Meaning |
|---|---|
| `strobe T` | a slot strobe pulse |
| `reset_pin T DURATION` | `rst_n` low |
| `pll_unlock A\|B T DURATION` | LOCK of PLL A (core) or PLL B (transmit) low while its outputs keep running |
| `rx_clock_stop LINK T DURATION` | the forwarded clock and lanes of one input link frozen |
| `lane_error LINK LANE T COUNT` | COUNT invalid code groups in a row on one lane, from the first payload column at or after T |
| `qspi_write T ADDR DATA`, `qspi_read T ADDR EXPECT` | a host access, EXPECT `x` is not checked |
| `qspi_write_release T ADDR DATA`, `qspi_read_release T ADDR EXPECT` | a host access that waits after T for the core reset to release and starts in that cycle |
| `qspi_read_mask T ADDR EXPECT MASK` | a read that checks only the bits set in MASK |
| `irq T LEVEL` | the level that the `irq` pin must have at T |
| `end T` | end of the run |

## Stimulus

| Source | Behaviour |
|---|---|
| Reference clock | 25 MHz, exact, from time zero |
| Reset pin | low for the first 100 ns, then low for each `reset_pin` event |
| Slot strobe | a 100 ns pulse at each `strobe` event |
| QSPI host | mode 0 at 50 MHz, all phases on four lines, 10 ns CS_n setup and at least 100 ns CS_n high between accesses. Read data are sampled on the host's rising SCK edge. SCK and CS_n reach the board's flops 4.0 ns after the host drives them, and read data reach the host 6.36 ns after the board's flops change, the largest delays of the I/O timing budget. Both delays are applied at the pins because the RTL has none. An access waits for the previous one to finish. |
| Input link senders | one per link, described below |
| Clock stops | `rx_clock_stop` freezes the forwarded clock and the lanes of one link |
| Lock losses | `pll_unlock` drops LOCK of one PLL model. PLL A resets the core alone while the links keep running, PLL B resets the transmit domain alone. |
| Lane errors | `lane_error` replaces code groups of one lane with 0000000000, which is invalid in either disparity, and keeps the lane's running disparity. Four errors within 16 characters drop the lane's alignment. |

Each sender runs at 500 Mb/s a lane with its own clock error (`ppm0`, `ppm1`) against the reference, a forwarded clock edge in the middle of every bit, and a lane skew of -2 to +2 bits drawn from `lane_skew_seed` at power-up. Its start phase is random as well. Every lane has its own 8b/10b running disparity, starting at RD-.

The senders and receivers do not decode descriptors or symbol frames, so they take every Qm (10 included) and every W up to 40 bits without change.

Frames are taken from `link<l>.txt` in file order, and at least two idle columns separate two frames. A frame of slot s waits for slot s to start and is dropped once slot s+1 has started. Descriptors are never held. A codeblock frame waits while its carrier's `rdy` pin is low. The pin is sampled once per column (20 ns) into two flops, and a frame starts freely only while both are high. After each fall seen by the first flop exactly one more codeblock frame of that carrier may start, so the sender uses the whole permitted overshoot and never more.

With `run_ahead 1` (scenario key `sender: run_ahead`) the sender may also start the frames of slot s+1 before slot s+1 starts. It does so once every frame of slot s on its link has been sent or dropped and R0 has passed since the start of slot s. The sender keeps its own R0, as the interface's sender obligations require. It takes a new value only from a host read of the R0 register, so a write that the board refused or ignored is never taken, and it returns to the default of 7,650 at the board reset (`rst_n`) alone. For slot s it uses the larger of the R0 it had at the start of slot s and its current one. With an R0 that the board holds too, the mark lies 16 core cycles after the bind deadline of slot s. The sender never runs more than one slot ahead, and the `rdy` and drop rules stay as above. After an `rx_clock_stop` on its link it waits until it has seen `rdy` of both carriers low and then high again, and then sends the frames of slot s+1 that it had already sent once more, from the descriptor, because the receive reset cleared them. The default, `run_ahead 0`, starts each slot's input at its slot start.

Slot starts are those of the flywheel (see Checks), so a sender follows a moved strobe once the flywheel has re-acquired it. Once a slot has ended and its last frame is out or dropped, the sender prints the frames it sent, dropped and held, and when its first frame started and its last frame ended, relative to the slot start. A slot that began before its slot start under the default rule, before the board's R0 into the slot before, or before the last frame of the slot before ended, is counted as a failure. The board's R0 is the value that the board loaded at the start of the slot before, which the testbench follows from the writes that the core saw out of reset and from the board reset.

## Checks

The receivers sample the four lanes on both edges of the forwarded clock, align each lane on the K28.5 and K28.1 idle commas and decode with their own tables. The idle marks split the columns between the two channels. The frame checkers parse the frames and place each one by its start time, as the slot and symbol whose release time is nearest.

| Check | Fails on |
|---|---|
| Frame content | any word that differs from `expect<c>.txt`, or a different length |
| Whole frames | any frame, warm-up frames included, that is cut short (a code error, idle or start column inside it) although no transmit reset, reset pin or PLL B lock loss came while it was leaving, and any whole frame whose CRC word is wrong or whose length differs from the 7 + ceil(npos / 32) + ndw + 2 words that its H6 declares |
| Frames at a core reset | a frame that was leaving when the core reset began and that differs from its expected frame without ABORTED in its status. The run prints each such frame with its length and status. |
| Frame header | a whole frame with a good CRC whose header breaks the interface rules, whatever `expect<c>.txt` holds. A data frame must have a Qm of 2, 4, 6, 8 or 10, 1 to 4 layers, npos of 12 for each PRB set in H2 to H5, at most 40,704 data bits, ndw = ceil(npos x W / 32) with W = Nl x Qm and a length of 9 + ceil(npos / 32) + ndw words. A frame without data must have 9 words and zero Qm, layers, PRB bitmap and ndw. A frame finished with ABORTED at a core reset is left out. |
| Marked frames | a frame with flag bit 0 may instead be whole with a valid CRC, the expected H0 and a trailer status with EMPTY, INPUT_ERROR, LATE, ABORTED or CUT |
| Warm-up frames | flag bit 1, never compared and may be missing |
| Frames that may be absent | flag bit 2, set for the slots hit by a reset and for a release within 50 ns of a re-acquisition. Such a frame may be missing or cut short by a transmit reset, and when it arrives whole it is compared as its other flags say. |
| Early frames | flag bit 3, set for the releases that a re-acquisition issues at once. Such a frame must arrive whole and match, or with flag bit 0 be a short frame (9 words) with the expected H0 and CUT in its status. |
| Frames that wait for their channel | flag bit 4, set for a release that finds its channel busy. Such a frame must match, LATE included, must leave more than the release bound and a column after its release, and must start at most four columns after the end column of the frame before it, which is the next column start after the two idle columns. The run prints how late it left. |
| Placement by header | a frame with flag bit 2, 3 or 4 is not timed. A frame whose H0 names another symbol or slot than the release nearest to its start is taken as the unseen frame with flag bit 2, 3 or 4 that its H0 names, in that slot, the one after it or one of the two before. With a large R0 the releases that a re-acquisition issues at once lie nearer to the slot before their own. |
| Missing frame | an expected frame that never arrived |
| Extra frame | a frame with no expected entry, or a second frame for the same slot and symbol |
| Broken frame | a code error, idle or start column inside a frame, or data outside a frame |
| Release time | each compared frame's start column, less the strobe time and the nominal release time (R0 + start of symbol k), must lie within the release bound of the specification's Timing section (51.1 ns) of the other frames of its carrier. The largest set that fits is kept and the frames outside it fail. |
| First-symbol latency | a symbol 0 frame whose end column comes more than 150 us after its slot's strobe. Frames with flag bit 2, 3 or 4 are not timed. The limit holds for an R0 of up to 97 us (8,730 cycles) by the specification's derivation of R0, so a slot that started with a larger R0 is printed and not held to it. |
| Late frame count | per carrier, fewer counted late frames in the FRAME_LATE value that the host read last than whole frames that left with LATE since the last board reset and at least 1 us before that read, together with the frames that a core reset finished with ABORTED and LATE. A run in which FRAME_LATE was not read after the last core reset fails. |
| Symbol buffer | a header, data or trailer word that the transmit link reads before the frame writer has written it for the current frame, a frame that the link retires before its trailer without a late mark, or a late mark on a frame whose words were all read. A data word read after the frame's late mark is allowed and counted. A discarded frame is read at H6 alone, which must have been written for that frame, and may be retired only after the writer has written its trailer. A retire that follows no read of H0 or H6 fails. The late mark of a frame that waited for its channel, which comes before the frame's first read, is not seen by this check. |
| Codeblock store | a store word that the selector reads and that is not the write the receive link made for that codeblock in the receive epoch in which it published the codeblock. The monitor keeps a shadow of each store with the number and receive epoch of the last write of every word, and a write made while the receive crossing reset is applied gets no epoch. A codeblock is one run of consecutive writes that ends with its last word, so a word left out of the run (never written, last written at an edge of a receive reset, written before the reset or by an earlier frame) fails when it is read, and so does a word written again after the codeblock was published. Both words of every window count as read, because every window lies inside its codeblock's stored words. The monitor also fails a codeblock location that the core takes from its event FIFO without a matching publication since the last receive reset, a selector job for no codeblock the core has taken, and a read outside the codeblock of the job in fetch or the one before. Reads of a codeblock published before the last receive reset are counted and not checked, because that reset fails the codeblock's slot. |
| Output eye | a data edge within 0.4 ns of a forwarded clock edge, except within 1 us of a code error (reset or restart of the link) |
| Ready in reset | a `rdy` pin high while the core or its link's receive domain has been in reset for more than 100 ns, sampled every 250 ns |
| Core reset alone | from the start of a PLL A lock loss until 2 us after the core reset ends, an input link that loses its lane alignment (the `aligned` output of its receive link, watched every 5 ns), a link that was not aligned when the lock loss began, or any assertion of a receive or transmit reset. A link whose forwarded clock the case stops in that time is left out of the alignment and receive reset checks. |
| Unknown outputs | an X or Z on `irq`, `rdy` or the output link pins from 20 us on, sampled every microsecond (four-state simulators only) |
| Register reads | a `qspi_read` whose value differs from the expected one (`x` is not checked), or a `qspi_read_mask` that differs in a bit of its mask |
| Interrupt pin | an `irq` event that finds the pin at the other level |
| Host accesses | an access or `irq` check of the event list that never ran, for example one waiting for a reset release that did not come |
| Pattern bank reads | a memory read of either RE mask unit, for a scan of a slot that has data and selects a pattern, that reads a bank while its carrier fills that bank, or a word last written in or after the cycle in which that slot was bound, or never written since the board reset. The bind cycle of each frame and slot number is taken from slot control's push of the descriptor. A case with `bank_reads 1` fails when no read was checked. |
| Fills | a switch that comes other than 32 core cycles after its take, or a count of COMMITs, admitted pattern writes, core resets and binds that fall in a running fill, or of takes 4 cycles after a switch (the end of the switch guard), that differs from the model's count in `params.txt` |
| Switch at the bind | with `switch_at_bind 1`, a first switch that does not fall in the cycle in which all four carriers bind |

The slot starts are worked out from the strobe list as the design's flywheel sees them. The first strobe sets the phase, a strobe within the window of the expected time re-phases it, a missing one is replaced 1 ms after the previous start, and three stray strobes 1 ms apart re-acquire. Host writes to R0 and WINDOW are followed. The board loads R0 at each slot start, so the frame checkers place and time each slot's frames with the R0 of the board's register at that slot's start, which begins at the reset value of 7,650 cycles and follows the host writes that the core takes and the board reset. A write that ends within a few hundred nanoseconds of a slot start can fall on either side of it. A run with no compared frame fails.

The release bound is `RELEASE_TOLERANCE_NS` in `fallow_tb_pkg.sv`, one core cycle plus one column. Carriers are checked apart because channel 1 of a link sends its columns 20 ns after channel 0. The run prints each carrier's spread, the number of data frames of each Qm that passed the header check, and the largest latency from a strobe to the end of a symbol 0 frame for each carrier and overall. The symbol buffer monitors print, per carrier and for the run, the smallest lead of a write over the transmit link's read of the same word, for data, header and trailer words apart. The data figure shows how close a case came to a late frame. The codeblock store monitors print, per carrier, the words written, the writes made at an edge of a receive reset, the codeblocks published and taken by the core, and the word reads checked and left unchecked.

The run prints every take, switch and fill event with its core cycle, and the numbers of bank reads checked and of reads by scans without patterns.

The bank check was seen to fail on a planted fault. `tests/tb/plant_bank_fault.sh` copies the RTL, moves the current-bank flip of `pattern_tables` to the cycle after the take (the fill still writes the bank that was not current, and CRS_ACTIVE, CONFIGURED and the `switching` pulse keep their cycles), turns the RTL's own bank assertions into prints and runs `ci_fill_write` on the copy. Slot 4 then binds the bank that the fill decided by the switch guard is still writing. All 280 compared frames matched, because that fill writes the same patterns, and the run failed on the bank check alone:

```
   4040.404 us FAIL carrier 0 count scan of slot 640.6 (bound in cycle 363584) reads word 14 of bank 0, last written in cycle 363588
FAIL 2184 scan reads of a bank being filled or written after the slot's bind
280 passed, 1 failed
```

The script passes only when the run fails on the bank check, so it can be run again after a change to the check. The fill checks were each seen to fail once as well, by hand: `ci_fill_write` on a copy of the RTL whose switch comes 31 cycles after the take (`FILL_LAST` of 29) failed with `FAIL carrier 0 switched 31 cycles after its take, not 32` at every COMMIT, and the same case with `commits_in_fill 3` written into its `params.txt` failed with `FAIL the model expects COMMITs in a fill 3, ...` while all 280 frames matched. The switch-at-bind check failed on `ci_commit_at_bind` with its COMMIT still timed for the write to meet the binds (`FAIL the first switch met the binds of 0 carriers, not all four`).

The run ends with `N passed, M failed`, where N is the number of compared frames that passed and M counts the failed frames and every other failed check. Any failure ends the simulation with `$fatal`.

## Cell models

| Cell | Model |
|---|---|
| EHXPLLL | measures CLKI, runs each enabled output at CLKI x CLKFB_DIV / CLKI_DIV x (feedback divider / output divider), with CPHASE and FPHASE taken relative to the feedback output. LOCK rises 5 us after the outputs start and falls with RST or STDBY, or while `pll_unlock` asks for it. The model whose CLKOP runs below 200 MHz is PLL A. |
| ECLKSYNCB | gates ECLKI with STOP, taken while the clock is low |
| CLKDIVF | DIV "2.0" only, CDIVX low in RST, ALIGNWD slips one input cycle |
| IDDRX2F | samples on both ECLK edges and presents the last four bits on SCLK, Q0 earliest. ALIGNWD slips one bit. A data change less than 850 ps before or after an ECLK edge, the input window of the I/O timing budget less its sender skew, fails the run and makes the bit of that edge random. |
| ODDRX2F | captures D0 to D3 on SCLK and sends them in the next SCLK cycle, D0 first |
| DELAYG | transport delay of DEL_VALUE x 25 ps in USER_DEFINED mode. The other modes compensate a clock-tree delay that the models do not have, so they add none. |
| DCCA | clock gate whose CE is taken while CLKI is low |
| ECLKBRIDGECS | selects CLK0 or CLK1 with SEL |

## Limits

The core, transmit and receive resets are watched through their hierarchical names in the top (`core_rst`, `tx_rst`, `rx_rst`), and the lane alignment of both links through `rx_aligned_raw`. The gate-level run (`tests/gate/run.sh`) defines `FALLOW_TB_NETLIST`, because the netlist does not keep every one of these names, and the testbench then takes the core reset from `rst_n` and the PLL A lock loss, released two core cycles later, and skips the ready check of the receive domains. A netlist run of a case with a PLL A lock loss fails, because the core-alone check cannot run. The codeblock store monitors watch the store ports (`store_we`, `store_waddr`, `g_carrier[c].store_re`, `store_raddr_even`, `store_raddr_odd`), both ends of each event FIFO (`ev_wvalid`, `ev_wready`, `ev_wdata`, `g_carrier[c].ev_rvalid`, `ev_rready`, `ev_rdata`), the selector's job handshake (`g_carrier[c].core.job_valid`, `job_ready`, `job_base`, `job_ncbp`) and the receive crossing resets (`rx_rst`, `rx_xrst_pair`, `g_carrier[c].link_xrst`), and are left out under `FALLOW_TB_NETLIST` as well. The symbol buffer monitors watch the write port (`g_carrier[c].fb_we`, `fb_waddr`, `fb_wdata`), the read port (`fb_re`, `fb_raddr`), the frame retire and late pulses (`fb_frame_read`, `tx_late_raw`) and the buffer's resets in the top. The bank checks watch each carrier's `regs.g_pattern[c].tables` (`take`, `filling`, `switching`, `pending`, `current`, `write`), `regs.commit`, the binds (`g_carrier[c].core.control.push_desc` with `desc.frame` and `desc.slot`) and the simulation-only ports of both RE mask units (`core.mapper.scan` and `core.writer.scatter_unit.scan`: `mem_write`, `mem_write_addr`, `mem_read`, `mem_read_addr`, `scan_ctx`). They are all named in one place in `fallow_rm_tb.sv` and are left out under `FALLOW_TB_NETLIST`, where a case that expects a fill event or a bank read fails. Apart from the sampling window of the IDDRX2F, the models have no setup, hold or metastability behaviour, so clock-domain crossings are only exercised for function, not for timing. The models add no trace mismatch, jitter or DELAYG error, so the sender's offset is the only skew inside that window. The input lanes are sampled in the middle of the eye unless `+fine_skew` is given, which runs outside CI. The Icarus build needs RTL that Icarus can parse.
