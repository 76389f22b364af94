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

`run_case.sh` builds the simulator once and rebuilds only when a source file or the script changes. It prints the failures and the per-slot progress, and passes only when the log ends with `N passed, 0 failed`. `run_cases.sh` generates each case, builds once and runs the cases side by side. It skips the full-size cases (`full_frame*.yaml`, `front_loaded*.yaml`, `qam1024_matrix.yaml` and `eye_scan.yaml`) unless you name them.

| Setting | Meaning |
|---|---|
| `FALLOW_TB_BUILD` | build and log directory, default `build/tb` (one subdirectory per simulator) |
| `FALLOW_TB_RTL` | replaces the RTL file list, for example with a stub |
| `FALLOW_TB_JOBS` | parallel runs of `run_cases.sh`, default half the cores |
| `FALLOW_TB_DEFINES` | macros to define in the build, for example `FALLOW_TB_NETLIST`, which `tests/gate/run.sh` sets |
| `FALLOW_TB_COVERAGE=1` | Verilator build with line coverage, each run writes `<case>.cov.dat` for `verilator_coverage` |
| `FALLOW_TB_PLUSARGS` | plusargs added to the run, for example `+fine_skew` |
| `FALLOW_TB_HOST_RUNNER` | replaces the host runner's command (see Host scripts) |
| `FALLOW_TB_HOST_TIMEOUT` | seconds in which the simulator neither writes a log line nor runs, after which a run with the host pipes is stopped, default 600 |
| `+case=DIR` | case directory, passed by the runner |
| `+fine_skew` | gives every input lane its own offset of up to 145 ps from the centre of the eye, lanes 0 and 1 at the two ends (about half the speed) |
| `+fine_skew_ps=N` | as `+fine_skew` with offsets of up to N ps |

The log of a run is `build/tb/<simulator>/<case>.log`. In Verilator a 1 ms slot of the full design with four carriers at full rate takes about 9 s on one core, and the build about 30 s. Icarus needs about two minutes a slot with the testbench alone, so keep its runs short.

## Coverage

`tests/coverage.sh` runs every CI case with `FALLOW_TB_COVERAGE=1`, merges the data with `verilator_coverage` and prints the line coverage of each RTL file and in total. It fails when a case fails, when a case wrote no data or when the total is under 90% (`FALLOW_COVERAGE_MIN` changes the mark). Every point of Verilator's line coverage counts, which is each statement block and each arm of a branch, summed over the instances of its module as `verilator_coverage --annotate` shows it. Two kinds of point are left out of the total and printed apart. The functions listed in `tests/coverage_waivers.txt` only fill localparam tables, so they run during elaboration and never in simulation. A block that holds a `return` statement is never counted by Verilator 5.046 even when it runs, so such a block with a count of zero is left out as well. The line `all points, nothing left out` gives the plain figure. `tests/coverage_report.py --uncovered` lists the points never hit.

## Case files

| File | Contents |
|---|---|
| `params.txt` | `ppm0`, `ppm1`, `lane_skew_seed`, `r0`, the slot counts, `run_ahead` (the senders' rule, 0 or 1) `switch_at_bind` (1 when the first COMMIT must switch in the cycle of the binds of its slot), `bank_reads` (1 when some slot scans with patterns) and the model's counts of fill events (`commits_in_fill`, `writes_in_fill`, `resets_in_fill`, `binds_in_fill`, `guard_takes`), one `name value` a line |
| `events.txt` | time-ordered event lines, times in ns (see below) |
| `link0.txt`, `link1.txt` | the input frames in the preferred sending order, each a `frame` line and its columns in hex (header, payload, CRC) |
| `expect0.txt` to `expect3.txt` | the expected symbol frames of each carrier, each a `frame` line with slot, symbol, length and flags, then its words |

The clocks, the lane model and the host pipes take these keys of `params.txt`:

| Key | Meaning |
|---|---|
| `eye_model 1` | the IDDRX2F model in eye mode (see Cell models). The default, 0, keeps the 850 ps window that fails the run. |
| `ref_start NS` | the reference starts at NS instead of at time zero, a power-up without the reference |
| `oscg_percent P` | the OSCG model runs P percent off its nominal 310 MHz / DIV |
| `loopback 1` | output link 0's pins drive input link 1's clock and lanes 0 to 3, lanes 4 to 7 stay low |
| `host_script 1` | the case runs host scripts, and `run_case.sh` starts the host runner beside the simulator |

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
| `pll_stop A\|B T DURATION` | the outputs of PLL A or PLL B stop and LOCK falls, then the PLL starts again as at power-up |
| `ref_stop T DURATION` | the 25 MHz reference stops low and restarts, and both PLLs lose it |
| `lane_offset T LINK LANE PS` | from T the data of one input lane leave PS ps later than the centred position, earlier when negative, by any amount up to 40,000 ps |
| `lane_eye T LINK LANE PS` | in eye mode, the eye of one input lane is PS ps wide from T |
| `sender_test LINK T DURATION` | the sender of one input link sends raw PRBS-7 on all eight lanes for DURATION ns |
| `bit_errors LINK LANE T PERIOD COUNT` | while the sender sends the pattern, one bit of the lane is inverted every PERIOD bits from T, COUNT times |
| `lane_stuck LINK LANE T DURATION LEVEL` | one input lane held at LEVEL (0 or 1) |
| `tx_clock_phase LINK T PS` | the forwarded clock of output link LINK is checked for a microsecond from T to lie PS ps after the data edges |
| `host_script T NAME ARGS...` | the model's host procedure NAME runs with ARGS over the host pipes |
| `end T` | end of the run |

## Stimulus

| Source | Behaviour |
|---|---|
| Reference clock | 25 MHz, exact, from time zero or from `ref_start`. A `ref_stop` holds it low from the next falling edge for its duration. |
| Reset pin | low for the first 100 ns, then low for each `reset_pin` event |
| Slot strobe | a 100 ns pulse at each `strobe` event |
| QSPI host | mode 0 at 50 MHz, all phases on four lines, 10 ns CS_n setup and at least 100 ns CS_n high between accesses. Read data are sampled on the host's rising SCK edge. SCK and CS_n reach the board's flops 4.0 ns after the host drives them, and read data reach the host 6.36 ns after the board's flops change, the largest delays of the I/O timing budget. Both delays are applied at the pins because the RTL has none. An access waits for the previous one to finish. |
| Input link senders | one per link, described below |
| Clock stops | `rx_clock_stop` freezes the forwarded clock and the lanes of one link |
| Lock losses | `pll_unlock` drops LOCK of one PLL model. PLL A resets the core alone while the links keep running, PLL B resets the transmit domain alone. |
| PLL stops | `pll_stop` stops the outputs of one PLL model as well, so a stop of PLL A stops `clk_core` |
| Loopback fixture | with `loopback 1`, output link 0's clock, delayed by the edge-clock insertion of input link 1, and its four lanes drive input link 1, whose lanes 4 to 7 are low and whose sender is cut off |
| Lane errors | `lane_error` replaces code groups of one lane with 0000000000, which is invalid in either disparity, and keeps the lane's running disparity. Four errors within 16 characters drop the lane's alignment. |

Each sender runs at 500 Mb/s a lane with its own clock error (`ppm0`, `ppm1`) against the reference, a forwarded clock edge in the middle of every bit, and a lane skew of -2 to +2 bits drawn from `lane_skew_seed` at power-up. Its start phase is random as well. Every lane has its own 8b/10b running disparity, starting at RD-.

Each sender also delays its forwarded clock by the edge-clock insertion that its link's DELAYF mode compensates, the mode's start value times 25 ps: 275 ps for link 0 (ECLK_CENTERED, 11 taps) and 725 ps for link 1 (ECLKBRIDGE_CENTERED, 29 taps). A lane's DELAYF at its start value then gives back exactly the sampling of release 1.3. The start values are those that the DELAYF models report, so a design with DELAYG on its lanes gets no insertion.

A `lane_offset` moves one lane's data from its time on, through a transport delay line per lane. So that negative offsets can be delayed too, every lane and the clock of that link are delayed by the most negative offset of the case, which moves the whole link and changes nothing at the board. A change of offset applies to the edges that leave after it, and an edge that would overtake one still in flight removes that one. Lanes stuck by `lane_stuck` take their level and give it up at the sender's next bit edge, so the hold itself adds no data change inside the sampling window. Without offsets and `+fine_skew` the delay lines carry no edges.

A `sender_test` starts and ends at column boundaries. From the first boundary at or after T the sender sends PRBS-7 (x^7 + x^6 + 1) raw on every lane, each lane from its own phase 15 bits after the lane before, with the forwarded clock running. A frame on the link at T is cut, and the frames of every slot that starts during the test are dropped. After DURATION the sender goes back to idles and frames by the usual rules, so the rest of the slot in progress is dropped once the next slot has started. `bit_errors` counts the bits of its lane from the first one at or after T while the pattern runs, inverts the first and then one every PERIOD bits, and the sender prints the number planted at the end of the test.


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
| Frames that may wait | flag bit 5, set for two releases of a carrier in the same core cycle. Such a frame is placed by its header. It must match and meet the release bound, or arrive with LATE and pass as a frame with flag bit 4 whose expected status has LATE added and its CRC made again. |
| Frames that run out of words | flag bit 6, set for a frame that runs out of written words while it is sent. Such a frame may arrive whole with a good CRC and the expected length, matching its expected words up to a word after H6, zero from there to the trailer and with the expected trailer. The run prints the word from which it is zero, or that it arrived as listed. |
| Placement by header | a frame with flag bit 2, 3 or 4 is not timed. A frame whose H0 names another symbol or slot than the release nearest to its start is taken as the unseen frame with flag bit 2, 3, 4 or 5 that its H0 names, in that slot, the one after it or one of the two before. With a large R0 the releases that a re-acquisition issues at once lie nearer to the slot before their own. |
| Missing frame | an expected frame that never arrived |
| Extra frame | a frame with no expected entry, or a second frame for the same slot and symbol |
| Broken frame | a code error, idle or start column inside a frame, or data outside a frame |
| Output test pattern | while `test_active` of an output link's `tx_link` is high, each of its four lanes is checked for PRBS-7 instead of being decoded. Each lane's checker seeds from seven received bits, refusing all zeros, locks after predicting 32 bits in a row and from then on counts every mismatch. A lane that never locks in a test mode, or any counted bit error, fails. The run prints, per lane, the bits to the lock, the bits checked and the errors. |
| Whole slots around an output test mode | for each carrier of an output link that was in test mode, every slot whose release window (first release to last release plus 60 us) meets a test mode must arrive whole or be absent, without its warm-up frames. A slot that a transmit reset, the reset pin, a PLL B lock loss or stop or a reference stop also meets is printed and not judged, because the reset may take frames of its own. |
| Discarded frames | the frames absent from the judged slots of an output link must equal the growth of its TX_DISCARDED between the last read before the link's first test mode (zero from the board reset without one) and the last read more than 1 us after its last test mode. Without that read, or with a slot left unjudged for a reset, both figures are printed. |
| Clock phase | at a `tx_clock_phase` event, every forwarded clock edge of the next microsecond that follows a data edge of any lane by less than a UI must lie PS ps (modulo the UI) after it, within +/-30 ps. Fewer than 50 such edges fail as well. |
| Lane delays | an input lane whose DELAYF hands its delay over without exactly one IDDRX2F to apply it, or in eye mode an IDDRX2F that its instance name does not place on a link and lane |
| Host scripts | a script that sends `fail`, each line counting as one failure, a command that does not parse, a pipe that cannot be opened or read, a runner that ends before the script sends `done`, a script still running at the end of the run, a `host_script` event that never ran, a runner that ends with a nonzero status or outlives the simulation by 120 s, and a run in which the simulator neither writes a line nor runs for `FALLOW_TB_HOST_TIMEOUT` seconds |
| Release time | each compared frame's start column, less the strobe time and the nominal release time (R0 + start of symbol k), must lie within the release bound of the specification's Timing section (51.1 ns) of the other frames of its carrier. The largest set that fits is kept and the frames outside it fail. |
| First-symbol latency | a symbol 0 frame whose end column comes more than 150 us after its slot's strobe. Frames with flag bit 2, 3 or 4 are not timed. The limit holds for an R0 of up to 97 us (8,730 cycles) by the specification's derivation of R0, so a slot that started with a larger R0 is printed and not held to it. |
| Late frame count | per carrier, fewer counted late frames in the FRAME_LATE value that the host read last than whole frames that left with LATE since the last board reset and at least 1 us before that read, together with the frames that a core reset finished with ABORTED and LATE, or more than the whole frames that left with LATE since the last board reset and at most 1 us after that read together with the frames allowed to be absent. A run in which FRAME_LATE was not read after the last core reset fails. |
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

When an output link enters test mode its receiver stops decoding at once and checks the pattern. The lanes still carry idles for a few bits, which only seed the checkers again. When it leaves, the receiver waits one column, so that the tail of the pattern cannot lock a lane at a false comma, and then aligns each lane on the idle commas and the channels on the idle marks as at power-up. No column reaches the frame checkers in between. A frame that was leaving when the link entered test mode is therefore cut by the first idle column after it, and fails. A step of the forwarded clock's DELAYF that carries the clock across a data edge slips one bit, so a mismatch within 200 ns of a change of the clock phase seeds the checker again and is counted apart instead of as an error. The setup and hold check of the output pins is off while a lane is not aligned on commas, which includes test mode, because a clock trim scanned in test mode passes through the data edges.

In eye mode the run prints, per lane of each input link, the smallest distance of a data edge from a sampling instant over the frames that the sender sent while no bit of that link was sampled in the closed part of its eye, and the number of frames in which one was. A lane whose distance stays above the closed half-width (450 ps for the default eye) sat inside its eye for every such frame, which shows where a trim put it.

## Host scripts

The host procedures of the eye scan and the other margining steps are written once in the reference model. A `host_script` event runs one of them through two named pipes, which `run_case.sh` creates in a temporary directory when `params.txt` has `host_script 1`, and passes to the simulator as `+host_command=PATH` and `+host_answer=PATH`. It starts `python3 -m fallow_model.host_runner COMMAND_PIPE ANSWER_PIPE CASE_DIR` beside the simulator (or the command in `FALLOW_TB_HOST_RUNNER`, which gets the same three arguments), waits for it after the simulation and fails the run when it ends with a nonzero status.

Every line is ASCII and ends with a newline, and the testbench flushes the answer pipe after each. When a `host_script` event fires, the testbench writes `start NAME ARGS...` on the answer pipe and then takes commands from the command pipe, answering each one:

| Command | Answer | Action |
|---|---|---|
| `write ADDR DATA` | `ok T` | a QSPI write, address and data in hex |
| `read ADDR` | `value DATA T` | a QSPI read, DATA as eight hex digits |
| `wait NS` | `ok T` | simulation time passes |
| `note TEXT` | `ok T` | the text is printed |
| `fail TEXT` | `ok T` | the text is printed and counted as a failed check |
| `done` | none | the script ends |

T is the simulation time in whole nanoseconds when the answer is written. The accesses of a script are printed like those of the event list and followed in the same way, so a script's R0 and FRAME_LATE reads, its TX_DISCARDED reads and its LINK_TEST writes count for the checks. QSPI events of the event list that come while a script runs wait for its `done`. At the end of the run the testbench writes `end`.

The testbench opens both pipes for reading and writing, which never blocks on a named pipe, so the runner may open them in either order. A read of the command pipe stops the whole simulation until the runner answers, and the pipe never reports the runner's end, so `run_case.sh` writes `runner_exit STATUS` into the command pipe when the runner ends. The testbench reads that line in place of a command and fails the script. A runner that stays alive without answering leaves the simulator waiting in the read, with its log unchanged and no processor time used, and `run_case.sh` stops the simulator after `FALLOW_TB_HOST_TIMEOUT` seconds of that. The simulator's output is line-buffered, so its log grows with every line also on a busy machine. Scripts may not write WINDOW, because the slot plan is made from the event list before the run.


The bank check was seen to fail on a planted fault. `tests/tb/plant_bank_fault.sh` copies the RTL, moves the current-bank flip of `pattern_tables` to the cycle after the take (the fill still writes the bank that was not current, and CRS_ACTIVE, CONFIGURED and the `switching` pulse keep their cycles), turns the RTL's own bank assertions into prints and runs `ci_fill_write` on the copy. Slot 4 then binds the bank that the fill decided by the switch guard is still writing. All 280 compared frames matched, because that fill writes the same patterns, and the run failed on the bank check alone:

```
   4040.404 us FAIL carrier 0 count scan of slot 640.6 (bound in cycle 363584) reads word 14 of bank 0, last written in cycle 363588
FAIL 2184 scan reads of a bank being filled or written after the slot's bind
280 passed, 1 failed
```

The script passes only when the run fails on the bank check, so it can be run again after a change to the check. The fill checks were each seen to fail once as well, by hand: `ci_fill_write` on a copy of the RTL whose switch comes 31 cycles after the take (`FILL_LAST` of 29) failed with `FAIL carrier 0 switched 31 cycles after its take, not 32` at every COMMIT, and the same case with `commits_in_fill 3` written into its `params.txt` failed with `FAIL the model expects COMMITs in a fill 3, ...` while all 280 frames matched. The switch-at-bind check failed on `ci_commit_at_bind` with its COMMIT still timed for the write to meet the binds (`FAIL the first switch met the binds of 0 carriers, not all four`).

The checks of release 1.4 were each seen to fail once, on copies of the RTL with one line changed or on case files changed by hand. `ci_tx_test_mode` failed with one bit of lane 2's pattern inverted whenever its generator passed 7'h15 (`FAIL tx0 lane 2: test pattern bit error after 261 bits checked`), with the test mode taken without waiting for both channels to be between slots (`FAIL carrier 0 slot 2: 5 of 14 frames arrived near an output test mode, a slot must arrive whole or not at all`, besides frames cut at the entry), with channel 1's discard pulse left out (`FAIL output link 0: 56 frames absent from the slots of its test modes, TX_DISCARDED grew by 28 (0 to 28)`) and with its last clock phase expected at 850 ps instead of 800 (`FAIL tx0: clock edges 800 to 800 ps after the data edges, expected 850 +/- 30 ps`). `short_slot` in eye mode failed with the input lanes' generate block renamed (`FAIL eye model: 16 IDDRX2F cells not placed on a link and lane by their instance name`, while its frames still passed through DELAYF delay lines) and with a second IDDRX2F on every lane (`FAIL 16 input lanes without exactly one DELAYF and one IDDRX2F`). A stand-in runner given in `FALLOW_TB_HOST_RUNNER` failed the run by sending `fail`, an unknown command, no `done`, by ending with status 3 and by never answering (stopped after the time-out).

The check of frames that run out of words was seen to fail on `ci_frame_late_once`, with the expected file of each carrier changed by hand in one way: the frame listed with flag bit 4 alone (`FAIL carrier 0 slot 3 symbol 0: word 683 is 00000000, expected ae8ffca0 (1321 words, 1321 expected, CRC good, status 08)`), a mask word and a data word ahead of the zeros changed (`word 10 is ffffffff, expected fffffffe` on carrier 1, `word 100 is 1892a698, expected 1892a699` on carrier 2), and LATE taken out of the expected trailer (`word 47 is 00000000, expected 17d13843` on carrier 3).

The run ends with `N passed, M failed`, where N is the number of compared frames that passed and M counts the failed frames and every other failed check. Any failure ends the simulation with `$fatal`.

## Cell models

| Cell | Model |
|---|---|
| EHXPLLL | measures CLKI, runs each enabled output at CLKI x CLKFB_DIV / CLKI_DIV x (feedback divider / output divider), with CPHASE and FPHASE taken relative to the feedback output. LOCK rises 5 us after the outputs start and falls with RST or STDBY, or while `pll_unlock` asks for it. RST, STDBY, a `pll_stop` or a CLKI without a rising edge for 2.5 of its periods (seen within 100 ns) stop the outputs after their high phase and drop LOCK. The PLL then starts again as at power-up: it measures two CLKI periods, starts the outputs four CLKI edges later and raises LOCK 5 us after that. The model whose CLKOP runs below 200 MHz is PLL A. |
| ECLKSYNCB | gates ECLKI with STOP, taken while the clock is low |
| CLKDIVF | DIV "2.0" only, CDIVX low in RST, ALIGNWD slips one input cycle |
| IDDRX2F | samples on both ECLK edges and presents the last four bits on SCLK, Q0 earliest. ALIGNWD slips one bit. Each edge samples the data as they were the delay of its lane's DELAYF before it (see DELAYF). A data change less than 850 ps before or after that sampling instant, the input window of the I/O timing budget less its sender skew, fails the run and makes the bit random. In eye mode (`eye_model 1`) a change within 450 ps of the sampling instant (jitter and ISI of 150 ps and 300 ps of setup or hold, from the I/O budget) makes the bit random without failing, so the eye is 1,100 ps, 44 taps. A `lane_eye` event sets a lane's eye to PS ps, closing (2,000 - PS) / 2 ps on each side of every data change. The lane is found by its instance name (`g_rx_clock[l]` and `g_lane[i]`). |
| DELAYF | a 7-bit tap register. LOADN low loads the start value, DEL_VALUE in USER_DEFINED mode, 11 taps in ECLK_CENTERED and 29 in ECLKBRIDGE_CENTERED. At each fall of MOVE with LOADN high the register steps once, up with DIRECTION 0 and down with 1, unless it is at 127 or 0 in that direction, where CFLAG is high. The delay is taps x 25 ps in every mode. The DELAYF of an input lane, found by its instance name, passes its input through and hands its delay to the IDDRX2F of the same lane, because a delayed edge would otherwise take a time step of its own in the whole design (16 s instead of 13 s for a 1 ms case). A step then moves the sampling instant by one tap, so no edge is sent twice. Any other DELAYF, the output clock lanes included, is a transport delay line in which the edges in flight keep their times and an edge that would overtake an earlier one removes it. |
| OSCG | runs at 310 MHz / DIV, `oscg_percent` percent off, from time zero |
| ODDRX2F | captures D0 to D3 on SCLK and sends them in the next SCLK cycle, D0 first |
| DELAYG | transport delay of DEL_VALUE x 25 ps in USER_DEFINED mode. The other modes compensate a clock-tree delay that the models do not have, so they add none. Without DELAYF on the input lanes the senders add no clock insertion either. |
| DCCA | clock gate whose CE is taken while CLKI is low |
| ECLKBRIDGECS | selects CLK0 or CLK1 with SEL |

## Limits

The core, transmit and receive resets are watched through their hierarchical names in the top (`core_rst`, `tx_rst`, `rx_rst`), and the lane alignment of both links through `rx_aligned_raw`. The gate-level run (`tests/gate/run.sh`) defines `FALLOW_TB_NETLIST`, because the netlist does not keep every one of these names, and the testbench then takes the core reset from `rst_n` and the PLL A lock loss, released two core cycles later, and skips the ready check of the receive domains. A netlist run of a case with a PLL A lock loss fails, because the core-alone check cannot run. The codeblock store monitors watch the store ports (`store_we`, `store_waddr`, `g_carrier[c].store_re`, `store_raddr_even`, `store_raddr_odd`), both ends of each event FIFO (`ev_wvalid`, `ev_wready`, `ev_wdata`, `g_carrier[c].ev_rvalid`, `ev_rready`, `ev_rdata`), the selector's job handshake (`g_carrier[c].core.job_valid`, `job_ready`, `job_base`, `job_ncbp`) and the receive crossing resets (`rx_rst`, `rx_xrst_pair`, `g_carrier[c].link_xrst`), and are left out under `FALLOW_TB_NETLIST` as well. The symbol buffer monitors watch the write port (`g_carrier[c].fb_we`, `fb_waddr`, `fb_wdata`), the read port (`fb_re`, `fb_raddr`), the frame retire and late pulses (`fb_frame_read`, `tx_late_raw`) and the buffer's resets in the top. The bank checks watch each carrier's `regs.g_pattern[c].tables` (`take`, `filling`, `switching`, `pending`, `current`, `write`), `regs.commit`, the binds (`g_carrier[c].core.control.push_desc` with `desc.frame` and `desc.slot`) and the simulation-only ports of both RE mask units (`core.mapper.scan` and `core.writer.scatter_unit.scan`: `mem_write`, `mem_write_addr`, `mem_read`, `mem_read_addr`, `scan_ctx`). They are all named in one place in `fallow_rm_tb.sv` and are left out under `FALLOW_TB_NETLIST`, where a case that expects a fill event or a bank read fails. Apart from the sampling window of the IDDRX2F, the models have no setup, hold or metastability behaviour, so clock-domain crossings are only exercised for function, not for timing. The models add no trace mismatch, jitter or DELAYG error, so the sender's offset is the only skew inside that window. The input lanes are sampled in the middle of the eye unless `+fine_skew` is given, which runs outside CI. The Icarus build needs RTL that Icarus can parse.

The output links' test state is taken from `g_tx[l].link.test_active` in the top. A netlist run ties it low, so a netlist run of a case with an output test mode fails on broken frames. The core-alone check leaves out the alignment of an input link that was in test mode, in a sender test or fed by the loopback fixture within 100 us of the lock loss, which it follows from the LINK_TEST writes of the event list and of the scripts. The whole-slot check needs the expected files to list the frames of every slot that a test mode may discard, with flag bit 2, and it cannot tell a frame discarded in test mode from one lost to a reset in the same slot, so such a slot is not judged.

The lane models leave out much of the hardware. The DELAYF taps are exactly 25 ps, with no step error, no spread between cells and no insertion delay beyond the one that the centred modes compensate, which the senders add exactly. The hand-over of an input lane's delay to its IDDRX2F rests on the instance names; where they do not parse, as a netlist may have it, the DELAYF is a delay line and the run is slower, with the same result. In eye mode the closed part of the eye is a fixed band around every data change, the same for both edges and every bit, and a bit sampled in it is drawn at random, so there is no jitter distribution, ISI pattern or BER slope, and an eye edge that falls exactly on a tap goes by the rounding to 1 ps. The PLL model keeps no frequency when CLKI stops and restarts without memory of its old phase, with a fixed 5 us lock time. The OSCG model has no jitter and no drift. The loopback fixture adds no trace delay.
