# fallow-rm

fallow-rm is the FPGA image of a DSS rate-matching board. It performs NR PDSCH rate matching around
LTE CRS and host-defined reserved resources (LTE PSS, SSS and PBCH, NR SSB, CSI-RS) for four carriers
on an LFE5U-85F-8 in CABGA756, written in SystemVerilog. Codeblocks arrive
on two 8-lane LVDS input links, and one symbol frame per carrier and OFDM symbol leaves on two 4-lane
LVDS output links. A QSPI slave gives the host the configuration, counters and link status, a
PRBS-7 test mode on every link, an eye scan and a delay trim for every input lane and output clock,
and a clock monitor that it can read with the core clock stopped.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | data path, RE availability, rate matching, scatter, timing and R0, sizes and margins, slot timing, errors, resets, link margining, clock monitor |
| [doc/interface.rst](doc/interface.rst) | ports, link formats, sender obligations, symbol frames, QSPI protocol, register map, link margining and eye scan, clock monitor, concurrent requests |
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
Icarus Verilog, Python 3.11 with pytest and PyYAML, and GNU make. `.ci/run` and `make release` both
run `flow/prerequisites.sh`, which installs whatever is missing from Debian and PyPI and stops,
naming the tool, when something is still missing (`RELEASE_INSTALL=0` makes the release only
check).

## Test

The test command is

    make -j4 test

It checks the pins against the Trellis database and against the pin lines of release 1.0, lints the whole RTL with Verilator `-Wall`, runs
the reference model's unit tests, the unit testbenches and every short-frame case
(`tests/cases/ci_*.yaml`) in Verilator, runs the planted faults, synthesizes the whole design with
synth_ecp5, packs it for the device and checks the clock-domain crossings of the netlist.

## Full-size runs

| Target | What it does |
|---|---|
| `make pnr SEED=n` | place and route on one seed, reports and bitstream under build/pnr/ |
| `make seeds PNR_MODE=release` | seeds 1 to 4 side by side without `--timing-allow-fail`, each stopped after `PNR_TIME_LIMIT` s (4,500 by default) and then reported as a miss, followed by a timing summary; `SEEDS="5 6 7 8"` picks other seeds |
| `make crossings SEED=n` | crossings of the routed run with their routed delays |
| `make fourstate` | short four-state run in Icarus, no unknown control output after reset |
| `make gate-sim` | smoke test of the synthesized netlist in Verilator |
| `tests/coverage.sh` | line coverage of the CI cases, fails under 90% |
| `tests/run_cases.sh verilator tests/cases/full_frame.yaml` | a full 10 ms frame of four carriers |
| `tests/run_cases.sh verilator tests/cases/full_frame_qam1024.yaml` | a full 10 ms frame of four carriers at Qm = 10 near 500 kbit a slot |
| `tests/run_cases.sh verilator tests/cases/full_frame_dss.yaml` | a full 10 ms frame of four carriers with a DSS pattern schedule (PSS, SSS and PBCH in slots 0 and 5, SSB, TRS, CSI-RS) |
| `tests/run_cases.sh verilator tests/cases/qam1024_matrix.yaml` | every bit-exact case class at Qm = 10 |
| `tests/run_cases.sh verilator tests/cases/front_loaded*.yaml` | front-loaded full slots, with input at the strobe and run ahead |
| `tests/run_cases.sh verilator tests/cases/eye_scan.yaml` | eye scan of input link 0 over all 128 taps with the full dwell of 65,536 bits a tap, skewed lanes trimmed, then every frame exact |
| `tests/run_cases.sh verilator tests/cases/tx_test_mode_r0.yaml tests/cases/fill_core_reset.yaml` | output test mode requested at several points of a slot at R0 = 20,000, and PLL A lock losses 7 and 25 cycles into a pattern fill |
| `make release` | all of the above and the other full-size cases from a clean checkout, seeds 1 to 8 placed and routed while the simulations run |

Results land under `build/`, which you can point at a cache folder with a symbolic link. A stage
is redone when the content of its inputs changes.

## Status

Release 1.4.2 is commit 2b458fc. It mends three defects of release 1.4.1 (runs/2026-12-23-defect-mends-1.4.2.md):

- a frame of the newer slot released before the older slot's last written frame, after R0 is
  lowered, which left LATE without its data. Each carrier's symbol buffer now holds four frames,
  and each release names the frame slot that the transmit link reads (A-5 in
  doc/design_review.rst);
- FRAME_LATE, which counted a frame twice when it both waited for its channel and ran out of
  written words, or was released late and found its channel busy;
- the stored codeblocks of a Q < C slot, which were counted nowhere and are counted in CB_DROPPED
  again.

Release 1.4.1 (commit d6a7ec4, runs/2026-12-23-release-1.4.1.md) mended five defects of release
1.4, which added link margining and a clock monitor (runs/2026-12-22-release-1.4.md). VERSION
still reads 0x00010004. Pins, clock frequencies, link formats and the envelope are those of release
1.3.

The mends were laid out anew (synthesis, place and route), so there is no ECO script or patch.
`make release` ran as one command on commit 2b458fc from a fresh clone with no build folder
(runs/2026-12-23-release-1.4.2.md). A first release run on c6747b4, with the same RTL, constraints
and place-and-route inputs, failed its test and coverage steps on a new check of the frame checkers,
whose upper bound of FRAME_LATE left out the frames of an output test mode, and was cut off during
its last steps. Commit f0f7fb9 mends the check, and commit 2b458fc makes seed 1 the committed seed
because seed 4 missed rx_word_clk[1] (known issue 52). The figures below come from the release run
on 2b458fc unless a line names another. Later commits change only the crossing checker, the
planted-fault table, the time limits of the case runner and the planted faults, and documents.

| Check | Result | Source |
|---|---|---|
| `make test` | 53 of 53 cases and every unit testbench pass; the step failed on planted fault row 11 (known issue 53), and the netlist crossing check after it did not run in the step (see the crossings line), 5352 s beside all eight seeds | release run |
| `.ci/run` from a fresh clone with an empty HOME | passed in 74 min 16 s on 15 cores, alone: 53 of 53 cases, planted faults 25 caught and row 11 missed as listed (known issue 43) | commit 05af810, runs/2026-12-23-ci-load.md |
| short-frame cases, bit for bit at the pins | 53 of 53 pass, 4 of them new: `ci_newer_slot_data`, `ci_interleave_four_frames`, `ci_frame_late_once`, `ci_too_few_dropped`; each fails on release 1.4.1 | `make sim-ci` in `make test`, runs/2026-12-23-defect-mends-1.4.2.md |
| eye scan (input lanes skewed beyond the release 1.3 window: 700 ps early, 650 ps late, 2,600 ps late on link 0, and 900 ps late, 300 ps early, 2,450 ps early on link 1, all 128 taps, 65,536 bits a tap) | the skewed lanes fail at zero trims, every chosen trim lies within two taps of the lane model's eye centre, and every frame of both links is exact from the second slot after each scan while the other link stays exact | `eye_scan.yaml` (2,184 frames), `ci_eye_scan.yaml` (short dwell) |
| eye cut by the range, clock loss on a trimmed link, lane stuck low, planted bit errors, code errors in normal operation, loopback of output link 0 into input link 1 | not found with the trim kept; exact within two slots with no host write; no pattern; counted exactly once each; counted on the right lane; four lanes locked error-free and four with no pattern | `ci_eye_cut`, `ci_trim_clock_loss`, `ci_prbs_errors`, `ci_lane_code_errors`, `ci_loopback` |
| output test mode (entry and exit requested at several points of a slot, at the default R0, at R0 = 20,000 and while two slots' releases interleave; output clock trim) | never part of a slot, the pattern checked error-free by the testbench, TX_DISCARDED equal to the frames absent, the other output link exact, the forwarded clock at the trimmed phase | `ci_tx_test_mode`, `tx_test_mode_r0`, `ci_tx_test_interleave` |
| test-mode and trim writes during receive, transmit and core resets | taken again after each reset of the link domain, refused during a core reset | `ci_margin_resets` |
| reference stopped and restarted, PLL A stopped during a pattern fill, power-up without the reference | monitor read and cleared over QSPI while clk_core is stopped, the fill switches 32 running core cycles after its take, the missing reference read at power-up | `ci_reference_stop`, `ci_reference_absent` |
| unit testbenches | 9 of 9 pass | `make unit-test` in `make test` |
| full 10 ms frames | 560 of 560 frames bit-exact in each, none late; symbol 0 at most 138.111 us (DSS frame) and 137.291 us (Qm = 10) after the strobe | `full_frame.yaml`, `full_frame_dss.yaml`, `full_frame_qam1024.yaml` |
| other full-size cases, including the Qm = 10 matrix and the eye scan | 13 of 13 pass | release step `full-size` |
| heaviest front-loaded slot with input at the strobe | 168 passed, 56 LATE as in release 1.2 (known issue 6) | `front_loaded_full_at_strobe.yaml` |
| pins | every site, I/O buffer and bank line that of release 1.0 | `make pins` |
| line coverage of the CI cases | 97.0% | `tests/coverage.sh` |
| four-state run in Icarus, no unknown control output | 56 of 56 frames, the self-test catches the unreset interrupt registers | `make fourstate` |
| gate-level smoke test of the synthesized netlist | passes | `make gate-sim` |
| planted faults | 25 of 26 run caught and row 11 missed (known issue 53), row 26 listed as equivalent and not run; rows 25 to 27 are drawn from the mended lines, and row 23, missed in release 1.4.1, is caught by `ci_too_few_dropped` | `make faults` in `make test`; row 11 again with its listed miss on 79965da |
| carrier core alone at 120 MHz | 117.38, 123.29, 127.93 and 122.49 MHz on seeds 1 to 4, seed 1 missing on the mapper's divider start (known issue 50) | `flow/ooc.sh` on 2b458fc, runs/2026-12-23-release-1.4.2.md |
| receive and transmit links alone at 167 MHz | rx_link 160.41, 173.58, 164.64 and 168.46 MHz, missing on seeds 1 and 3 (known issue 35), tx_link 196.19, 205.59, 204.29 and 199.88 MHz, on seeds 1 to 4 | `flow/ooc.sh` on 2b458fc |
| place and route of the full device, seeds 1 to 8, no allow-fail | seeds 1, 2 and 5 to 8 meet every clock, setup and hold: clk_core 103.52, 102.25, 101.62, 113.64, 104.92 and 106.62 MHz (90 MHz, aim 100), tx_word_clk 152.49, 150.01, 151.29, 146.76, 144.53 and 152.37 MHz (125 MHz, aim 142.9), rx_word_clk at least 135.78 MHz (125 MHz). Seeds 3 and 4 miss rx_word_clk[1] at 121.85 and 123.21 MHz (known issue 52), and seed 3 misses the tx_word_clk aim at 141.14 MHz. No hold violation on any seed, router1 561 to 1,699 s on a loaded machine (306 to 653 s in the first run), no stall | release steps `seeds`, `seeds-margin` and `router-margin`, all three FAILED on seeds 3 and 4 |
| clock-domain crossings | every crossing listed, recognised and within its bound on the netlist (237 groups, 38 rows) and on seeds 1 to 4 routed; the output crossing's word-clock ends catch the core reset within 2.806 to 5.332 ns (bound 16 ns). The release run's step failed on the checker, whose self-test named the Gray count of the one-frame buffer and which took the four frame-read toggles for a binary bus; commits c7cd523 and a540a55 mend it | `make crossings-netlist` and release step `crossings` on a540a55, with the release run's netlist and routed seeds |
| bitstream | packs, 1,502,157 bytes, seed 1 | release step `bitstream` |
| utilization after placement | 60,266 logic cells (72%), 40,356 FF (48%), 129 EBR, 4 MULT18 on seed 1; synthesis 43,960 LUT4 and 40,356 FF, 1,648 LUT4 and 1,882 FF over release 1.4.1, and 24 EBR more for the four-frame symbol buffers (known issue 44) | nextpnr, seed 1 |

Not met or not run: seeds 3 and 4 miss rx_word_clk[1] by up to 3.15 MHz, so the release's own rule
of four seeds of four fails, while the committed seed and five others meet every clock (known issue
52), and seed 3 misses the tx_word_clk aim of 142.9 MHz at 141.14 MHz (known issue 42). No CI case
reaches a full list of live slot contexts, so planted fault row 11 is missed and now listed, and the
release run's test step failed on it (known issue 53). The carrier core alone misses 120 MHz on one
seed of four and the receive link alone misses 167 MHz on two (known issues 50 and 35). The
margining is over its LUT and flip-flop budget (known issue 34), the input-budget case keeps its 56
LATE frames (known issue 6), and CI is over its aim of about 20 minutes (known issue 43). Nothing
has been measured on hardware.

## Known issues

1. Place and route: the release 1.4.2 netlist routes with router1 on all eight seeds of the
   release (seeds 1 to 8, release mode) in 306 to 653 s in the first release run, and in 561 to
   1,699 s in the second, beside the test step, with no stall (runs/2026-12-23-release-1.4.2.md). On the netlist before it, which differs only in the
   transmit channel's drop compare, router1 stalled on seed 7 for about 1,000 s within one
   20,000-iteration stretch, and the run was stopped
   (runs/2026-12-23-defect-mends-1.4.2.md). Release 1.4.1 routed in 266 to 467 s. Release 1.4 routed in 259 to 558 s, with a slowest stretch
   of 30 s a thousand iterations on seed 4 (runs/2026-12-22-release-1.4.md). On each of three netlists of
   release 1.3 (runs/2026-12-21-pattern-memory.md), one of them with the mask memories in LUT RAM,
   router1 stalled on one seed of four at 20 to 140 s a thousand iterations, so a change of the
   netlist can still bring a stall back. Router2 routed such a stalled placement in 212 s but missed
   rx_word_clk[1] (114.57 MHz) and left clk_core at 93.98 MHz, so it is not used. A per-carrier
   region floorplan stalls nextpnr 0.11.1's static placer and is not used. On one placement of a
   pre-release netlist the receive link reset, used as data in the deframer, set rx_word_clk[1] at
   115.75 MHz, and on one of release 1.4 its shared flop, placed across the device, set 108.68 MHz
   before the link took a local copy (runs/2026-12-22-margining.md). On the first netlist of the
   1.4.1 mends that local copy, placed 65 rows from the compactor, set rx_word_clk[1] at 121.74 MHz
   on seed 1, so the compactor and the margin control now have copies of their own
   (runs/2026-12-22-defect-mends.md).
2. nextpnr does not time these fabric paths into the clock and DDR cells against the device's own
   figures: the CLKDIVF RST inputs (`g_rx_clock[0].control.divider_reset`,
   `g_rx_clock[1].control.divider_reset`, `serializers.divider_reset`) and the ECLKSYNCB STOP inputs
   (`g_rx_clock[0].control.stop`, `g_rx_clock[1].control.stop`, `serializers.stop`), which it treats
   as unclocked endpoints; the IDDRX2F RST inputs (from the receive divider resets) and the ODDRX2F
   RST inputs (from `serializers.divider_reset`), which come from the reference domain; and the
   ODDRX2F D0 to D3 inputs (`g_tx[0].link.lane_bits`, `g_tx[1].link.lane_bits`) and the IDDRX2F Q
   outputs, which it times with fixed placeholder figures (0.1 ns setup, 0 hold, 0.5 ns clock to
   output) instead of the device's. The same placeholder figures time the DELAYF control pins
   (LOADN, MOVE, DIRECTION) and CFLAG of the 16 input lanes and two output clock lanes. The reset,
   stop and delay control paths are quasi-static and sequenced by the link clock controllers and the
   delay controllers. The 250 MHz edge clocks have no fabric path. The centring of the output clock
   rests on an assumed 25 ps a DELAYF tap (40 taps at a trim of zero), and the input sampling on the
   DELAYF centring modes at a trim of zero. The trims and the eye scan let a board host measure
   and correct both, but nothing has been measured on hardware (doc/io_timing.rst).
3. The QSPI budget rests on assumed clock-tree, buffer, board and host figures. Writes have 1.54 ns
   of setup, which needs a host clock-to-out of at most 4 ns. The host must release the IO lines
   before the 7th dummy cycle, and after edge 22 the lines are undriven.
4. Both output links share one edge clock, one CLKDIVF and one transmit reset (A-2 in
   doc/design_review.rst), because nextpnr places both right-side dividers on CLKDIV0. A PLL B fault
   stops all four carriers' output.
5. clk_ref reaches PLL B on its dedicated path, but reaches the DCCA that feeds PLL A and the link
   clock controllers over about 50 rows of general routing, because B29 is not a clock input pin.
   The jitter this adds at PLL A is unknown. A stopped reference oscillator stalls the reference
   domain. The clock monitor on the on-chip oscillator flags it within 62.2 us at the slow end of the
   oscillator's assumed 15 % tolerance, and the host can read and clear the monitor while clk_core is
   stopped. The tolerance is assumed, not taken from a measured part.
6. A front-loaded slot at the whole input budget (`front_loaded_full_at_strobe.yaml`, 59
   codeblocks, symbols 0 to 11 full) with input at the strobe sends 14 frames a slot LATE, about 35
   to 40 us behind. This is a limit of the board's input budget, recorded in the specification.
   With the run-ahead sender the same slot is exact (`front_loaded_full.yaml`), but its smallest
   lead of a data write over its read is 59.1 ns, in a slot without lead.
7. Run-ahead needs the sender's cooperation: its R0 must be at least the board's (the board reset
   restores 7,650, and the sender takes a new R0 only after reading it back), after a receive reset it must send the slot ahead again, which the rdy pins alone
   do not tell it, and around a strobe moved later beyond the window it must start at the strobe
   until the board reacquires. A sender whose R0 stays below the board's is bound one slot early,
   with a good status. After an early first descriptor, one slot goes out a slot early and two go
   out empty before the renumbering.
8. One alignment loss that takes slot n's last codeblocks while that slot is open and slot n + 1's
   descriptor leaves slot n + 1 EMPTY without INPUT_ERROR. An error for no slot after the deadline
   marks the next slot even when the sender left it out on purpose. "Arrives" for binding means
   when the core reads the descriptor from the event FIFO, so a backed-up FIFO or a small R0 can
   make a descriptor sent before the deadline count as late. Renumberings by -1, 0 or +1 slot are
   not relearned.
9. After a reacquisition with R0 below 5,430 cycles, symbol 0 of the new slot can leave up to
   49.2 us late, marked LATE. `ci_busy_channel.yaml` reaches this at the top level with R0 = 1,000
   cycles: symbol 0 of the new slot leaves whole 6.9 to 12.6 us after its release, 120 ns after
   the end of the frame before it, with LATE, and FRAME_LATE counts it. `ci_release_burst.yaml`
   issues 16 releases at once into a busy channel (R0 = 20,000 cycles, reacquisition 25 us into
   the slot), and all 16 leave as short frames with CUT. The release FIFO took all 16 without
   stalling the frame writer, because its output register and skid entry hold two entries beyond
   the 15 of its memory, and no reacquisition issues more than 16. The frame writer's hold when the
   FIFO is full is therefore never reached by any case. FRAME_LATE counts each frame with LATE
   once, whether its data were late or its channel was busy.
10. The receive and transmit domains' first access after a reset is the first one their protocol
    allows (the first codeblock after rdy rises, the next symbol's release). No test sends into a
    receive domain before rdy rises. A core reset alone finishes an output frame in flight at its
    declared length, with the words after the reset as zeros and ABORTED, and the rest of that slot
    is not sent. A frame cut before its H6 leaves, and a core reset at every word-clock cycle of a
    frame in flight, are tested only in the transmit unit testbench. The board reset and a PLL B
    lock loss still stop a frame in flight without its end column. The frame checkers compare the
    frames that leave with LATE with FRAME_LATE in every case, from below and from above.
11. The release-spread bound of 51.1 ns is checked in simulation, where the routed skew of the
    release crossing and PLL jitter do not exist. The strobe's phase term is exercised only by
    `strobe_phase.yaml`, outside CI.
12. `worst_first_symbol.yaml` carries 0.8% less input for symbol 0 than the derivation, because
    codeblocks come in whole numbers, and its straddling codeblock has only 2 REs in symbol 0, so
    the derivation's selection term is not exercised at the same time.
13. The receive link is three times the plan's LUT estimate (10,650 against 3,600) because it holds
    the filler compaction and eight 8b/10b decoders. The 1024QAM symbol-size check adds 280 LUT4 a
    link out of context (runs/2026-12-21-qam-ooc.md). The reserved resources add 3,367 logic cells
    (release 1.2's 51,117 to 54,484, 65%) against the plan's 5,000, 5,297 flip-flops (30,605 to
    35,902, 42%), within the revised budget of about 36,700, and nine EBR (96 to 105): the eight
    mask-unit memories and the shadow read-back. The plan's LUT RAM is not used for the masks,
    but each carrier's shadow keeps its PRB bitmaps and RE fields in 40 DPR16X4, 160 in all, which
    the plan does not have.
14. The testbench checks the input sampling window only in its IDDRX2F model (850 ps either side
    of each edge, the input budget less the sender skew). The models have no trace mismatch, jitter
    or DELAYG error, so the fine lane skew (`+fine_skew`, at most 145 ps) moves only the sender's
    term of the budget, and it runs outside CI. Later strobe moves of under 20 us are rejected by
    the model and untested. The frame checkers place each slot's frames with the R0 of the board's
    register at the slot start, which the testbench follows through host writes and the board reset,
    so a write that ends within a few hundred nanoseconds of a slot start can fall on either side
    of it.
15. Qm changing between consecutive jobs with groups in flight is tested only in the selector's
    unit testbench, because the mapper finishes every job of a slot before it starts the next slot.
    `ci_qm_change.yaml` changes Qm from slot to slot on every carrier. The plan's three-word RE
    positions do not occur (RL-9 in doc/design_review.rst).
16. A planted-fault check is stopped when one of its processes has used 900 s of processor time,
    or when none of its processes has run for 600 s, and the stop counts as a catch. A fault that
    only makes a simulation slower than that would count as caught.
17. At the first edge of a receive crossing reset a carrier can still make one store write, because
    the store write enable is no longer gated by the reset (runs/2026-12-21-qam-seeds.md). A store
    monitor in the testbench checks in every case that each word the selector reads is the write
    that its codeblock made after the last receive reset. In the CI cases such a write happens once
    (carrier 2 in `ci_core_reset.yaml`, when the stopped link clock restarts) and its word is never
    read before it is written again. The monitor is off in the gate-level run, and a codeblock
    whose last word is the one left out is reported as wholly stale.
18. The planted faults of the bit selector are drawn from the whole file, because its only change
    for 1024QAM is its row count, which is not a candidate line.
19. The register file is kept through a core reset, but it runs on clk_core from PLL A. It keeps its
    contents through a lock loss only if PLL A's output stays within timing meanwhile, which has
    not been characterized. A glitching clock could corrupt a register or a count, and only R0 and
    WINDOW are checked again when the core leaves reset.
20. Events that happen in the core while it is in reset (code errors, alignment losses and dropped
    codeblocks) are not counted. Clock losses and late frames are. A write is admitted from a
    two-flop view of the core reset, so a write in the first two cycles of a core reset can still
    be applied, whole, and the first two cycles after it are refused. WINDOW written legally and
    then left at or above a later R0 - 16 is set back to 90 at the next core reset. A pending
    COMMIT can be taken, and a fill can switch, while the core is in reset, so CRS_ACTIVE can change
    then.
21. Slot control's live list reaches three contexts only in `ci_reacquire_mid_frame.yaml` (a
    re-acquisition while the writer pads out the last frame of the slot before, at R0 = 20,000),
    which also catches planted fault 11. Four contexts cannot occur (R3-2 in
    doc/design_review.rst), so the space flag never falls and its four-context branch is logic that
    nothing reaches. It is kept with its simulation check.
22. The output crossing's reset assumes that its word-clock end catches a core reset less than
    about 16 ns after the core end. The crossing check measures the routed arrival on every seed and
    fails above the bound, but nextpnr does not constrain the path. The figure it reads is the
    latest arrival of any start flop of the bridge, so it is conservative. A frame that runs out of
    data in the two or three word-clock cycles before its cut flag is marked LATE and counted, but
    no case places a frame in that window.
23. An input error for a slot of an unconfigured carrier is handled as for a bad-descriptor slot,
    and can mark a later empty slot INPUT_ERROR. `ci_commit_at_bind.yaml` places its COMMIT in the
    switch in the bind cycle through an 11 ns window of the write's start time (593 to 582 ns before
    the strobe), so a change of the QSPI model, the strobe path or the decision latency needs that
    time recalibrated (the case fails loudly when the switch and the binds part).
24. Two COMMITs between the same two slot starts, at R0 of 6,422 cycles or more and with patterns
    selected, leave the second pending across the next bind, which then binds the first COMMIT's
    tables and CRS, and the bind a slot later takes the second's. The interface makes the host leave
    a slot start between them. The register file's unit test shows this behaviour and the model
    follows it, but no top-level case runs it.
25. The four-cycle hold of a bank after a switch (DR-20) is swept cycle by cycle only in the
    register file's unit testbench, with the carrier core's use-flag latency and slot control
    modelled there, not run. At the top level `ci_fill_write.yaml` reaches one take at S + 4. The
    assertion that no fill writes a bank that a live slot uses, and the testbench check that no
    scan reads a bank being filled or a word written after its slot's bind, run in every top-level
    case.
26. The host-side pattern functions of the model cover the LTE PSS, SSS and PBCH for FDD with the
    LTE subframe aligned to the NR slot, clip silently to PRBs 0 to 105, take a CSI-RS resource's
    k_i values rather than its bitmap without checking each row's allowed forms, take rb_start in
    carrier PRBs, and take an SSB subcarrier offset of 0 to 11.
27. The model times COMMITs with offsets fitted to the testbench's QSPI and strobe timing (a write
    counts 310 ns after CS_n falls, a COMMIT_STATUS read 152 ns, a held bind 82 ns after the
    strobe) and ends a slot's bank use at its last release plus 8 cycles, which the RTL's take
    follows 4 to 5 ns later. The generator refuses a case whose outcome depends on an exact cycle
    (within 23 ns of a take at a write, 67 ns of a pending take, 2 us around a fault window), and the
    testbench's count of fills, takes at S + 4 and writes in a fill fails loudly if the timing moves.
28. Planted faults in the RE mask's selection bit for PRB patterns fail only `ci_patterns_lte.yaml`
    and `ci_patterns_commit.yaml`, because the other pattern cases never leave a defined PRB
    pattern unselected. A fault that reads every pattern from bank 0 fails every case, but only
    because every slot uses bank 1 after the first COMMIT. `full_frame_dss.yaml` was not run
    against planted faults. The changed lines of slot control offer no candidate to the fault
    drawing, so its row is drawn from the carrier core's use flags.
29. A fill pauses while clk_core is stopped (DR-28). The PLL model keeps clk_core running through a
    `pll_unlock`, and stops it for a `pll_stop`. `ci_reference_stop.yaml` stops PLL A for 20 us
    during a pattern fill, whose switch then comes 32 running core cycles after its take.
    `fill_core_reset.yaml`, now a full-size case, places its lock losses 7 and 25 cycles into a
    fill with the clock running.
30. A read issued straight after a COMMIT write can be taken before the switch and returns the old
    CRS_ACTIVE and CONFIGURED. The interface tells the host to poll COMMIT_STATUS first. A write held
    during a fill and applied at S + 1 to S + 3 instead of at the end of S would not be seen by any
    test, because only the next fill, at S + 4 at the earliest, shows the shadow.
31. The first COMMIT of an unconfigured carrier with binds in S - 1 and S + 1 is checked in the
    register file's unit test. At the top level only `ci_commit_at_bind.yaml` puts a switch in the
    bind cycle itself.
32. A scan that starts on a word-boundary step of the scan before it once took the next word of
    the old scan (fixed in bb70a8f). The top level never restarts a scan part way through, so only
    the mask unit test reaches that case. The mask unit's simulation flag `mem_read` marks the
    boundary cycle, while the word used was read a cycle earlier at the same address.
33. In the carrier-core unit test (`tests/unit/mapper/run.sh`) only seeds 2 and 4 to 7 reserve REs,
    the swapped-bank run rests on seed 4, and the test takes its bank-word packing from the mask
    unit test's generator, so an error in that packing would pass both. Its late-event time moved
    from cycle 900 to 1,000, because the pattern load of each scan moves its second frame from cycle
    857 to 929. The planted faults of the mask unit test are judged in Verilator only.
34. The link margining and clock monitor add 2,405 LUT4, 367 carry cells and 2,423 flip-flops to
    the synthesized netlist (39,562 to 41,967 LUT4, 35,902 to 38,325 FF), against the plan's
    budget of about 2,000 LUTs and 2,000 flip-flops. Most of the flip-flops are in the 16 lane
    checkers with their snapshots (1,008), the level exchanges (558, three copies of the levels per
    link), the delay controllers (262) and the register file (246). The register file's new decode
    and read paths add 783 LUT4.
35. Out of context at 167 MHz the receive link of release 1.4.2 reaches 160.41, 173.58, 164.64 and
    168.46 MHz on seeds 1 to 4 (runs/2026-12-23-release-1.4.2.md). Seed 1 misses on the
    deframer's payload decision from its state, seed 3 on a lane's code-group cut into the decode
    (known issue 52). Both are logic of release 1.3. In the full device rx_word_clk[1] misses 125
    MHz on seeds 3 and 4 of release 1.4.2.
36. An output link's test mode is entered only while both channels are between slots, which after
    a transmit reset includes the state before the first frame. A test mode requested across a
    mid-slot transmit reset is therefore entered right after the reset, and the rest of the slot
    that the reset cut is discarded. The testbench leaves slots that a transmit reset meets out of
    its whole-slot check, and `ci_margin_resets.yaml` keeps its transmit reset in the gap between
    slots. After a core reset that cuts a slot, test mode waits for the next whole slot.
37. The trims and test modes reach the links only through clk_core, so a link domain that is reset
    while clk_core is stopped stays held until the core clock returns, and the output links do not
    leave a PLL B lock loss while PLL A is also unlocked. A large trim also lengthens a link's start
    after each reset, by 256 ns a tap, up to 30 us for +116 taps.
38. The host scripts allow a lane one code error more than planted for each burst of invalid code
    groups, and ALIGN_LOSS is not checked on a link whose case has a burst of three or an outage. A
    lane model that is stuck needs the eye model, because its edge falls at any phase.
39. The testbench's eye model has a fixed eye of 1,100 ps (or a per-lane width) with random bits
    outside it, and no jitter distribution, so the eye scan finds edges that are sharp to the tap.
    The chosen trims of `ci_eye_scan.yaml` are checked to within two taps of the model's centre.
40. The clock monitor sets the reference-stopped event at the end of every window without a
    change, so a clear does not hold while the reference stays stopped. Its live status reads 0 for
    the first window after its reset even with the reference running. The core-clock event is set
    only after the core clock has run once since the monitor reset. SNAPSHOT's done bit reads 1
    after the board reset, and a second request before the first is done replaces it.
41. A board reset shorter than a level-exchange round could let a link side take the levels while
    the source is loading them. The board reset comes from rst_n through a synchronizer and lasts
    far longer, so this is not reached.
42. tx_word_clk misses its aim of 142.9 MHz on seed 3 of release 1.4.2 at 141.14 MHz and keeps it on
    the other seven (144.53 to 152.72 MHz). Its worst path there runs from the framer's drop
    state through the next-word select into a flop of the late count (7.09 ns, 5.25 ns of it
    routing). Two netlists of the four-slot buffer before the release missed the aim on every seed,
    first through a multiplier that synthesis made of the frame slot address (126.10 MHz) and then
    through the drop compare into the slot bases (131.54 to 142.76 MHz); both were mended
    (runs/2026-12-23-defect-mends-1.4.2.md).
43. CI (`.ci/run`) took 64 min 12 s to 74 min 16 s from a fresh clone on commits 9cbcfcf,
    061dc4d and 05af810, against an aim of about 20 minutes. The runs kept 12.5 to 13.7 of the 15
    cores busy on average, with 880 to 950 min of processor time, so only less work would shorten
    them. The work is mostly Verilator builds and simulations of the top-level testbench: one
    build and 53 cases for the short-frame stage, and for the planted faults one build and 25
    cases on the unmutated tree and a build and one to four cases for each of 17 rows. A CI run
    of 270fbee failed on time limits that a busy machine overran, which 9cbcfcf and 061dc4d mend
    (runs/2026-12-23-ci-load.md). The planted-fault baseline repeats 25 of the short-frame cases
    on the same tree.
44. Each carrier's symbol buffer holds four frames in 12 EBR, so that the newer slot's frames keep
    their data when two slots' releases interleave (specification, Symbol buffer). The design
    uses 129 of the device's 208 EBR against the plan's estimate of 110, with 12 a carrier for the
    symbol frame assembler against the plan's 6. No case has all four frame slots holding
    frames of the largest size at once: `ci_interleave_four_frames.yaml` fills the four slots
    with frames of 14 to 207 words.
45. The slot timer issues one event a cycle. After R0 is lowered, an event of the new slot that
    falls in the cycle of one of the slot before follows it a cycle later (11.1 ns), outside the
    release-spread derivation, which assumes an unchanged R0. In `ci_release_same_cycle.yaml` the
    later frame also waits for its channel and leaves with LATE.
46. DESC_BOUND now counts a slot when the datapath has counted its REs, a few microseconds after the
    bind, so that a slot with Q < C is not counted. A core reset in that interval leaves a bound
    slot uncounted. No case reads DESC_BOUND in that interval.
47. Slot control leaves out of CB_DROPPED the codeblocks that a slot cut by a reacquisition leaves
    in the store, by a flag on the slot's entry in its list of four live contexts. A stale codeblock
    passed over after that entry has been reused by a later slot would be counted again. Reuse needs
    four new contexts, at least one R0 later, while the passing takes at most about 200 cycles, so
    no case can reach it.
48. No case reads CB_DROPPED after a slot has failed on its input, because its count depends on
    which codeblocks the datapath had taken. `ci_too_few_dropped.yaml` reads it after a Q < C
    slot, which catches planted fault row 23 (the cut flag of slot control set for every give-up).
49. A second register-file access while clk_core is stopped can cancel a waiting write, which is
    then neither applied nor flagged (interface, Clock monitor). The host must make at most one
    such access while CLOCK_STATUS bit 3 reads 0.
50. clk_core keeps its aim of 100 MHz on every seed of release 1.4.2 (101.62 to 113.64 MHz). The
    carrier core alone misses 120 MHz on seed 1 at 117.38 MHz, on the mapper's path from the divider
    start through nine LUT levels into its busy flag (2.02 ns logic, 6.50 ns routing). On release
    1.4.1 it missed on seed 3 at 115.87 MHz on slot control's codeblock presentation, and clk_core
    missed its aim on seed 3 at 99.16 MHz. Neither cone is changed by release 1.4.2, so either can
    set the clock again on another netlist.
51. No top-level case sends a frame that the frame writer releases without data (its writing not
    begun at the release) while its channel is busy. That such a frame counts once in FRAME_LATE
    is checked only in the transmit unit testbench (`tests/unit/tx/run.sh`), with a synthesized
    LATE entry behind a busy channel.
52. rx_word_clk[1] misses 125 MHz on seeds 3 and 4 of release 1.4.2 at 121.85 and 123.21 MHz, so
    the release's rule that seeds 1 to 4 all meet every clock, and at most one of eight misses,
    fails. The committed seed is therefore seed 1, which with seeds 2 and 5 to 8 meets every clock,
    and the sign-off rule of the committed seed and one of three others holds. Both misses are the
    same path of input link 1's lane 2, from the group pointer through the code-group cut and the
    6b/5b decode, ten LUT levels (8.12 and 8.21 ns), logic of release 1.3. The RTL has a register
    between the cut and the decode, but synthesis merges it into the decode ROMs as their address
    flop and then registers the ROM output, so both fall into one cycle. Moving the comma compare
    and the K28 column flip out of that cycle did not bring the receive link alone to 167 MHz and
    was not taken (runs/2026-12-23-release-1.4.2.md). Keeping the decode out of ROM inference has
    not been tried.
53. No CI case holds three or four live slot contexts at once, so the full-list hold of slot
    control (its space flag with three and four contexts) is never reached: the coverage of the
    release run counts 0 for both arms. Release 1.4.1 reached it in `ci_reacquire_mid_frame`,
    which no longer does with the four-frame symbol buffer. A case that holds four slots' input
    while their frames wait has not been written. Planted fault
    row 11, which breaks the space flag's self-check, is therefore missed and listed as such in
    `tests/faults/table.tsv`.
54. A host runner that fails at start can leave the testbench waiting in its first read of the
    command pipe, so the case fails only after `FALLOW_TB_HOST_TIMEOUT` (600 s by default) instead
    of at once. This was seen with a runner command that failed on its arguments. The likely cause
    is that the runner ended before the testbench opened the pipe, and a named pipe drops the
    `runner_exit` line that `tests/run_case.sh` writes when no process holds it open.
