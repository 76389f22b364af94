# Reference model

The model computes, bit for bit, what the board must send for a given input. It counts the
allowed REs of every symbol around the LTE CRS and the reserved resources, derives G and the E of each codeblock
(38.212 section 5.4.2.1), selects bits from k0 in the compacted circular buffer with
wraparound, interleaves them (38.212 section 5.4.2.2) and scatters the Qm-bit groups layer by
layer onto the allowed REs. It also builds the input link frames and the output symbol frames
with their CRC-32, and carries its own 8b/10b tables (IEEE 802.3 clause 36) for round-trip
tests.

You run it with the repository's `model` directory on the Python path. Python 3.11 with PyYAML
is needed, and pytest for the unit tests.

```
PYTHONPATH=model python3 -m fallow_model.gen tests/cases/ci_crs_ports.yaml build/cases/ci_crs_ports
PYTHONPATH=model python3 -m pytest -q model/tests
```

The generator prints G, C, the range of E, Ncb' and k0 for every carrier and slot, and stops
with an error if a descriptor is invalid without being marked as bad, or if a slot would load an
input link above 97%.

| Module | Contents |
|---|---|
| `nr.py` | descriptor, derived sizes (K, N, F, Ncb'), symbol start times, status bits |
| `remap.py` | RE availability with CRS, DMRS, reserved resources and the allocation, per-symbol counts |
| `patterns.py` | pattern registers, the availability test of a selected pattern, and the host-side forms: `csi_rs_pattern` (38.211 Table 7.4.1.5.3-1), `lte_sync_pattern` (LTE FDD PSS, SSS and PBCH) and `ssb_pattern` |
| `commits.py` | the pattern shadows, banks, fills, switches and pending COMMITs replayed over a case |
| `ratematch.py` | k0, E split, filler compaction, selection, interleaving, and the plain selection loop of 38.212 used as a cross-check |
| `slot.py` | one carrier's slot from circular buffers to its 14 symbol frames |
| `frames.py` | input and output frame formats, CRC-32 |
| `line8b10b.py` | 8b/10b encode and decode |
| `scenario.py`, `gen.py` | scenario files and the case generator |
| `prbs.py` | PRBS-7 (x^7 + x^6 + 1) generator and the lane checker with its snapshot fields |
| `host.py` | the board host's margining procedures: test modes, trims, snapshots and the eye scan |
| `board.py` | the lane model and a register model of the margining that the procedures run on |
| `host_runner.py` | the host scripts and their runner on the testbench's host pipes |
| `margining.py` | the margining and clock fault keys, planned on the register model |

## Scenario files

A scenario lives in `tests/cases/NAME.yaml`. Cases whose name starts with `ci_` run in CI. The
generator turns it into a case directory with `events.txt`, `params.txt`, `link0.txt`,
`link1.txt` and `expect0.txt` to `expect3.txt`.

| Key | Meaning | Default |
|---|---|---|
| `seed` | seed of the codeblock contents | 1 |
| `slots` | number of slots, one strobe each | required |
| `warmup` | slots at the start whose frames are not compared | 2 |
| `start` | `frame` and `slot` number of slot index 0 | 0 and 0 |
| `r0` | release offset in core cycles, written over QSPI and read back when not 7,650 | 7,650 |
| `window` | strobe window in core cycles, written over QSPI when not 90 | 90 |
| `irq_mask` | IRQ_MASK, written over QSPI when not 0 | 0 |
| `commit` | `slot` and `at_us` of the host's first COMMIT, 20 to 990 us into the slot, and `at_bind` for a write that starts up to 2 us before the strobe and switches in the cycle in which the run-ahead sender's held descriptors of that slot are bound | 110 us after the first strobe |
| `count_slots` | the register sweep expects every per-carrier counter as the model counts it, which needs a case without resets, link or strobe faults, input errors and bad, early or renumbered descriptors | false |
| `ppm` | clock error of input links 0 and 1 | 0 and 0 |
| `lane_skew_seed` | seed of the random lane phase at power-up | `seed` |
| `first_strobe_us` | time of the first strobe | 40 |
| `crs` | per carrier `ports`, `vshift`, `lte_rbs`, `lte_dc`, committed during slot 0 | no CRS |
| `crs_changes` | list of `slot`, `carrier`, `at_us` and the changed CRS fields | none |
| `descriptor` | descriptor fields shared by every carrier | see below |
| `carriers` | per carrier descriptor fields, `absent`, and per-slot `slots` overrides | none |
| `errors` | list of `carrier`, `slot`, `cb` (index or `desc`), `kind` (`crc` or `lost_start`) and `exact` | none |
| `strobes` | `missing` slot indices, `stray` strobes (`slot`, `at_us`) and `moved` (`from`, `shift_us`) | none |
| `clock_stops` | list of `link`, `slot`, `at_us`, `duration_us` and `marks_next` | none |
| `resets` | list of `kind` (`pin`, `pll_a` or `pll_b`), `slot`, `at_us`, `duration_us`, `marks_next` and, for `pin`, the `commit` (`slot` and `at_us`) of the reloaded configuration | none |
| `lane_errors` | list of `link`, `lane`, `slot`, `at_us`, `count` (invalid code groups), `marks_next` and `loses` (the `carrier` and `slot` of each descriptor the burst takes) | none |
| `stale_frames` | list of `link`, `slot` and `count`: the last `count` codeblocks of each carrier of that slot are sent again after the next slot's descriptors | none |
| `sender` | `at_strobe`: each slot's input begins at its slot start, `run_ahead`: a slot's input may begin once the slot before is sent and R0 into it has passed | `at_strobe` |
| `rx_dropped` | per carrier, the RX_CB_DROPPED count that the register sweep expects (carriers left out are only read) | none |
| `counters` | per counter (`desc_bound`, `desc_dropped`, `cb_dropped`, `slot_empty`, `slot_error`, `bad_desc`, `frame_late`, `crc_error`, `overflow`, `missing_cb`, `rx_dropped`) and carrier, the count that the register sweep expects | none |
| `host` | extra host accesses, each `slot`, `at_us` and either `read` and `expect` (with an optional `mask` of the bits checked), `write` and `data`, or `irq` and the level the pin must have (addresses and values as numbers). An R0 write within 1,000 to 20,000 is loaded at the next slot start. | none |
| `late_frames` | list of `slot`, `symbol`, `carriers` (all four when left out), `optional` and `incomplete`: frames that find their channel busy at their release, expected whole with LATE, with `optional: true` frames that may leave on time or wait with LATE, and with `incomplete: true` frames that wait and then run out of written words | none |
| `patterns` | per carrier, `prb` (index 0 to 3) and `re` (index 0 to 7) maps of patterns, written with the initial configuration and committed with it | all zero |
| `pattern_changes` | list of `slot`, `at_us` (20 to 999.5, default 50), `carrier` and the changed `prb` and `re` patterns, written before `at_us` and committed at `at_us` | none |
| `eye_model` | 1 for the testbench's eye model of the input lanes (eye of 1,100 ps), needed by any lane offset outside the release 1.3 window and by the eye scan | 0 |
| `lane_offset` | list of `link`, `lane`, `ps` (data that much later, negative earlier) and the time it starts | none |
| `lane_eye` | list of `link`, `lane`, `ps` (the lane's eye) and the time it starts, with `eye_model` only | 1,100 ps |
| `sender_test` | list of `link`, the time it starts and `duration_us`: the sender sends PRBS-7 on every lane | none |
| `bit_errors` | list of `link`, `lane`, the time, `period` (bits) and `count`, inside a `sender_test` of the link | none |
| `lane_stuck` | list of `link`, `lane`, the time, `duration_us` and `level`, with `eye_model` only, because the lane changes at any phase of its bit when it sticks and when it comes back | none |
| `pll_stop` | list of `pll` (`A` or `B`), `slot`, `at_us`, `duration_us` and `marks_next`: the PLL's outputs stop with its lock | none |
| `ref_stop` | list of `slot`, `at_us`, `duration_us` and `marks_next`: the reference stops, and with it both PLLs | none |
| `ref_start` | microseconds from power-up at which the reference starts | 0 |
| `oscg_percent` | offset of the on-chip oscillator from its nominal frequency, within 15 % | 0 |
| `loopback` | 1 to drive input link 1 from output link 0's pins, with lanes 4 to 7 low | 0 |
| `tx_clock_phase` | list of `link`, the time and `ps`: the testbench checks the forwarded clock that much after the data. Without `ps` the generator takes 1,000 ps plus 25 ps a tap of the clock trim in force | none |
| `host_script` | list of `name`, `slot`, `at_us` and the script's arguments (see Link margining) | none |

The descriptor fields are `prb` (`all`, a number, a list or a string such as `"2,5-9"`), `s`,
`l` (default 14 - s), `dmrs` (list of symbols, default `[2]`), `cdm_groups` (1 or 2), `mbsfn`,
`qm`, `layers`, `bg`, `zc`, `kp` or `fillers` (default no fillers), `ncb` (a number or `full`),
`rv`, `c` and `reserve` (the pattern selection of bytes 30 and 31, bits 0 to 3 for PRB patterns and 4
to 11 for RE patterns, default 0). A list given for a numeric field is indexed by the slot index modulo its length, so
`rv: [0, 2, 3, 1]` steps through every rv. `mbsfn` is either a flag or a pattern such as
`{subframes: [1, 8], frames: even}`, which sets the flag in subframes 1 and 8 of even radio
frames only. A carrier may carry `renumber: {from: SLOT, offset: N}`, which moves the DU's frame and
slot numbers by N slots from that slot on (N of 2 or more, modulo 10,240). A per-slot override can be `absent` (no descriptor is sent), can carry
`bad: {field: value}`, which sends the descriptor with that field out of range (a `prb` value is
written as for the descriptor, so `bad: {prb: "0-84"}` with Qm 10 and 4 layers breaks the symbol limit), or `early: true`,
which sends the descriptor after the last frame of the slot before. `bad: {reserve: 0x1000}` sends a
descriptor with a bit of 12 to 15 set.

## Patterns

A PRB and symbol pattern is written as `{prb: "20-25", symbols: [5, 6]}`, with `prb` in the same forms
as the descriptor's. An RE pattern is written as `{first: 0, count: 106, step: every, subcarriers: [0,
4, 8], symbols: [5, 9]}`, with `step` one of `every`, `even`, `odd` and `none`. An empty map clears a
pattern. Three forms compute a pattern from what it protects:

| Form | Kind | Fields |
|---|---|---|
| `lte_sync` | PRB | `subframe` (0 or 5), and `lte_dc` and `lte_rbs`, which default to the carrier's CRS configuration at the COMMIT |
| `ssb` | PRB | `first_prb`, `first_symbol` and `subcarrier_offset` (k_SSB, 0 to 11) |
| `csi_rs` | RE | `row` (1 to 18), `k` (the list k_0, k_1, ...), `l0`, `l1`, `density` (3, 1 or 0.5), `parity` (`even` or `odd` CRB, density 0.5 only), `crb_offset` (the CRB of carrier PRB 0), `rb_start` and `rb_count` (carrier PRBs) |

The host writes every word of each listed pattern and reads it back before the COMMIT that takes
it. The initial patterns go ahead of the CRS load, 0.6 us an access, and the ID read moves earlier
by as much. The words of a change go just before its CRS writes, 8 us before its COMMIT. A CRS change
and a pattern change in the same slot with the same `at_us` share one COMMIT. After a board reset
the host writes every nonzero word that it had written before, and the COMMIT comes after them.

The model follows the register file to the cycle. A COMMIT is taken in the cycle in which the
register file applies its write (T), 310 ns after the host starts the write, unless it is pending.
The bank is then filled until T + 31 and the switch S = T + 32 makes it current and loads CRS_ACTIVE
and CONFIGURED with the CRS that the COMMIT took at its write. A descriptor bound in S or later
takes the new tables and CRS, one bound earlier the old ones, and COMMIT_STATUS shows the COMMIT
from its write until S - 1. A slot uses its bank from its bind until its last frame is released
(slot start + R0 + 83,578 + 8 core cycles) when it has a good descriptor, its carrier is configured
and its `reserve` is nonzero. A COMMIT written while the other bank is in use, while a fill runs or
from S to S + 3 is pending, and it is taken in the first cycle in which no fill runs, the guard has
run out and the other bank is free, so S + 4 at the earliest. A COMMIT written while one is
pending joins it and replaces the CRS to be taken. A pattern write is refused while a COMMIT is
pending. One that comes during a fill is taken, after the fill's copy of the shadow, so the next
COMMIT takes it. A pending COMMIT may wait across a bind, which then takes the current bank. A core
reset alone ends every slot's use of its bank, so a pending COMMIT is taken a few cycles later, and
a fill runs on through it. A board reset stops a fill and clears the tables, the banks and the
pending state.

A bind counts 82 ns after its slot's strobe. The run-ahead sender's held descriptors are bound
then, and a descriptor that arrives with its slot is bound within 20 us of the strobe. A read
counts 152 ns after the host starts it.

The generator stops with an error when a pattern write that it makes falls in a pending window,
because the board would refuse it. A pattern write that the case itself makes in `host` is modelled
instead: inside a window it is refused and the shadow keeps its value, otherwise it is taken. The
generator also stops when a COMMIT, a pattern write, a read of COMMIT_STATUS, CRS_ACTIVE, IRQ_STATUS
or a pattern word, a bind or a core reset falls so close to a take, a switch, the end of a guard or
the end of a slot's bank use that its outcome depends on the exact cycle: 23 ns from a fill taken
at a write, whose cycles follow the write, and 67 ns from a pending take and the fill after it,
whose cycle follows a strobe. A COMMIT at a bind is the exception, and the testbench checks that
its switch and the binds meet. The generator also stops when such an access falls anywhere within
2 us of a COMMIT whose switch depends on a fault (a reset, a link or strobe fault or an input error
in the slot or the one before), and when a case that selects patterns writes R0 itself.

The generator writes to `params.txt` how many COMMITs, pattern writes, core resets and held binds
fall in a fill, and how many pending COMMITs the switch guard decides. The testbench counts the
same events in the RTL and fails the case when they differ, which checks the model's timing.

## Link margining

A time of the margining keys is `at_us` into `slot`, or `at_us` from power-up when the entry
names no slot. The host procedures of `host.py` are written against a host that writes, reads and
waits in board time. The eye scan follows the interface's register steps. It puts the link in test
mode, steps all eight trims together over the 128 taps of the link's range (-11 to 116 on link 0,
-29 to 98 on link 1), takes a snapshot with clear and one without around each dwell, and counts a
tap as error-free for a lane when it shows no error, a lock and no drop. The lane's trim becomes
the centre of its widest error-free run that touches neither end of the range, the lower middle
and the lower run on a tie, and a lane without such a run keeps its trim.

The testbench runs a script through its host pipes, and `tests/run_case.sh` starts the runner
beside the simulator for a case with `host_script 1` in its `params.txt`:

```
PYTHONPATH=model python3 -m fallow_model.host_runner CMD_FIFO ANSWER_FIFO CASE_DIR
```

The runner opens both pipes for reading and writing, so it never waits on the testbench's open,
keeps a transcript in `CASE_DIR/host_runner.log`, and ends when the testbench writes `end` or when
its parent process has gone. A script checks its own results and sends `fail` on a mismatch. Each
takes `key=value` arguments, and the generator adds those that the case implies and a `deadline`,
by which the script must end.

| Script | Arguments | Checks |
|---|---|---|
| `eye_scan` | `link`, `dwell` (bits a tap, default 65,536), `offsets` and `eyes` of the lane model | every tap at least two taps from the edge of a modelled eye as the model has it (so a skewed lane fails at zero trims), every trim within two taps of the model's centre, a lane whose eyes the range cuts not found with its trim kept, and the trims read back |
| `trims` | `link`, `trims` (eight values) | the trims applied in test mode and read back |
| `rx_test`, `tx_test` | `link`, `test` (1 or 0), for `tx_test` also `discarded` | the test mode taken, and the discarded frames |
| `tx_clock_trim` | `link`, `trim` (at most 20 taps) | the trim applied in test mode and read back |
| `prbs_check` | `link`, `errors` (`lane:count`), `stuck`, `dropped`, `errors_from`, `errors_to` | cleared before the planted errors and read after them, every lane locked with exactly its planted count, stuck lanes with no pattern, a drop only on the lanes listed |
| `code_errors` | `links`, `errors` and `extra` (`link.lane:count`), `errors_from`, `errors_to` | the code errors of each lane in normal operation, each burst's code groups and at most one disparity error more (`extra` counts the bursts), because the receiver takes its running disparity from the invalid group |
| `loopback` | `dwell` | output link 0 and input link 1 in test mode, lanes 0 to 3 locked without errors, lanes 4 to 7 with no pattern |
| `registers` | operations `w:ADDR:DATA`, `r:ADDR:VALUE[:MASK]`, `p:ADDR:VALUE[:MASK[:TIMEOUT_US]]` (poll), `x:ADDR` and `d:NS` | each read |

In the scenario a script's entry gives its `name`, `slot`, `at_us` and arguments. For `eye_scan`
the generator fills in the lane model at the script's start, for `prbs_check` the planted errors
and stuck lanes of the link after the start (and before `read`, a time, when given), and for
`code_errors` the `lane_errors` between the start and `read`. An eye scan and a PRBS check need a
`sender_test` of their link over the whole script.

The generator runs every script on the register model of `board.py`, in time order with the case's
own writes to the margining registers (except those that a reset refuses) and its board resets.
The model takes 390 ns a write, 550 ns a read, 260 ns a level exchange round and 256 ns a tap, holds
an input link's levels while its forwarded clock is stopped, and changes an output link's test mode
only from the end of a slot's last frame to the next symbol 0 release. When R0 has fallen and the
next slot's symbol 0 comes before that end, the change waits for the end of the later slot's last
frame. A script that fails on the model stops the generator. The deadline is the model's end plus
15 % of the time spent in accesses plus 2 us. The generator also stops when a QSPI access of the
event list falls in a script, which would hold it back, and when two scripts overlap.

An input link is out of alignment while it is in test mode (from its script's start to its
deadline), while its sender sends the pattern, while a lane is stuck, under `loopback` (link 1,
the whole run) and while a lane samples less than two taps clear of its eye's closed region at the
trims in force. Those are zero until a script leaves test mode with others, and after a clock stop
the trims written by then. Without `eye_model` a lane closer than 850 ps to a data change stops the
generator, because the testbench would fail the run. The frames of both carriers of such a link
carry flag bit 0 from the slot in which the outage starts to the slot after the one in which it
ends, and the ALIGN_LOSS count of the link is not checked.

An output link's test mode discards whole slots. A slot's frames on both carriers of the link carry
flag bit 2 when its symbol 0 release falls after the earliest time at which the entry request can
reach the link and no later than the latest time of the exit request, each widened by 3 us. The
`tx_test` script that leaves test mode checks TX_DISCARDED (28 frames a slot) when no request came
within 3 us of a symbol 0 release and no transmit reset came in between.

`pll_stop` and `ref_stop` act on the frames as the lock losses do, from the slot of the stop to the
slot after the one in which PLL A has locked again, 5 us after its outputs return (1 us later after
a reference stop). A stop of PLL A, or of the reference, counts in CORE_RESET. The host makes no
register file access from the stop until 2 us after that lock, and then reads IRQ_STATUS with bit 5
set, CORE_RESET, LINK_STATUS with bit 6 set, R0, WINDOW, IRQ_MASK, every CRS_ACTIVE and the ID. A
fill running at the stop pauses with the clock, so its switch moves by the stop's length and every
access near it keeps the 2 us margin of a fault. The reads after a COMMIT that fall in a stop move
after it.

A case that uses any of these keys reads in its last slot LINK_TEST, LINK_TEST_STATUS,
TX_CLOCK_TRIM and every RX_TRIM as the register model leaves them, TX_DISCARDED when it is known,
CLOCK_STATUS as 0xF, and the snapshot and clock event registers without a check. The host's read of
LINK_STATUS in the warm-up leaves out the aligned bit of a link that may be out of alignment, and
is left out when a script runs then. A `lane_errors` burst counts in ALIGN_LOSS with four or more
code groups. One of three is followed by a disparity error when the lane's running disparity was
positive, which makes the fourth error in 16 characters, so ALIGN_LOSS of that link is then not
checked, and a shorter burst keeps the lane aligned.

## Expected frames

The host events read the ID register 100 us after the first strobe, write R0 and read it back,
load CRS_SHADOW of every carrier, WINDOW and IRQ_MASK, and commit the configuration 110 us after
the first strobe unless `commit` moves it. COMMIT_STATUS is read 1 us after every COMMIT, with the
pending bit and the current bank of each carrier as the model replays them (0x00000F00 after the
first COMMIT of a case that selects no pattern). Every carrier is unconfigured until that COMMIT switches, so
every slot bound before it (slot 0 by default) is expected empty with EMPTY, whatever its
descriptor. CRS_ACTIVE reads 0 before the COMMIT, which the host checks when the COMMIT comes well
after the load, and the configuration with bit 31 (CONFIGURED) after it. The host expects
LINK_STATUS to read 0x7F 500 us into the last warm-up slot. A change listed for slot n is committed `at_us` after strobe n, after the
descriptor of slot n has been bound, so it applies from slot n + 1.

After a renumbering the board drops the first descriptor, whose number is off its count, and sends
that slot empty under its own numbers. The next descriptor at the same offset reloads the count
and is bound. An error with `exact: true` must fail its slot before the first release, so every
frame of that carrier and slot is expected as an empty frame with EMPTY and INPUT_ERROR, and no
other frame is marked for it. A slot that a lane error `loses` is expected the same way, because
the receive side reports the alignment loss although no slot of that carrier is open.

A moved strobe comes `shift_us` later (20 to 900 us) or earlier (-10 to -900 us) from strobe index
`from` on. The flywheel takes the moved strobes as strays and keeps the old phase, with a missing
strobe in each slot, until the third stray re-acquires. After an earlier move that is strobe `from` + 2,
which starts slot `from` + 2, so slot `from` + 1 is shortened by the shift. After a later move the old
phase holds for slots `from` to `from` + 2, and strobe `from` + 2 starts slot `from` + 3. Slot
`from` + 2 then lasts only the shift, and from there on slot n starts at strobe n - 1. The host
expects the missing, stray and re-acquisition counts (two, two and one after an earlier move, three,
two and one after a later one).

The re-acquiring strobe starts the slot after the shortened one. Every release of the shortened slot
and of the slot before it whose nominal time (slot start + R0 + t_k) comes at least 50 ns after that
strobe is expected as a short frame with the status of the full frame plus CUT (0x20). It carries
flag bit 3 (released early). The last release before the strobe may carry ABORTED, because its data
can still be in writing, so it gets flag bit 0. A release within 50 ns of the strobe may fall on
either side and gets flag bits 0 and 2 with the full frame.

The board loads R0 at each slot start, so the model times each slot's releases, the cut of a
re-acquisition and the end of the run with the R0 of that slot. A host R0 write in `host` counts from
310 ns after its start, must not come within 2 us of a slot start and cannot be combined with a
reset. The register sweep expects the R0 that the last write left.

Two releases of one carrier in the same core cycle (symbol 13 of a slot and symbol 0 of the next,
when R0 falls by exactly 6,422 cycles) share the carrier's channel, so one of them waits. Either
may go first, and both are listed in `late_frames` with `optional: true`. Each is expected as the
full frame and carries flag bit 5. The testbench takes it as an on-time frame, or, when it arrives
with LATE, as a frame that waited for its channel.

A frame listed in `late_frames` is expected with LATE added to its status and its CRC word made
again, and carries flag bit 4, so it is placed by its header and checked to leave as its channel
frees. The generator does not work out the channel's occupancy itself, so the scenario lists the
frames that the reacquisition figures of the specification make late.

A data frame listed with `incomplete: true` waits for its channel and then runs out of written
words, so it goes on at its declared length with zeros from the first word not written. It is
expected as the full frame with LATE, like any other listed frame, and also carries flag bit 6. The
testbench then takes zeros from any word after H6 to the trailer, because the model does not time
the frame writer against the channel. A frame without data cannot be listed this way.

In the last slot of every case the host writes an R0 of 500 and a WINDOW of 7,000, which must both
be ignored, sets IRQ_MASK to 0xFF and back to the case's mask, clears IRQ_STATUS and reads every
register once, then COMMIT_STATUS and every pattern word of the carriers that have patterns.
VERSION (0x00010004), CORE_RESET, the CRS registers, the unused words, an unmapped
and an unaligned address (both read as 0), the strobe counters, the alignment and clock loss
counters of each link and the counts that the scenario lists (`rx_dropped`, `counters`,
`count_slots`) are checked, counted from the last board reset, so they include the warm-up slots
and whatever came before a PLL A lock loss. The other counters are only read.

A PLL A lock loss (`pll_a`) resets the core alone, which keeps the register file, and must last at
least 3 us. During it the host reads the ID and expects its value, reads LINK_STATUS with bit 6
(core running) clear, and writes an R0 2,000 cycles below the case's, which the board must refuse.
Its first access after the reset writes CRS_SHADOW of carrier 0 with another v-shift in the cycle
the reset releases. The host then reads IRQ_STATUS with bits 5 (core reset) and 7 (refused write)
set, CORE_RESET, LINK_STATUS with bit 6 set, R0, WINDOW and IRQ_MASK as the case set them, and the
new CRS_SHADOW, writes the shadow back and reads every CRS_ACTIVE as committed. It loads nothing
again and commits nothing.

The board reset (`pin`) clears the register file. A read during it is not checked and an R0 write
during it is lost. The host's first access after it writes CRS_SHADOW of carrier 0 in the cycle
the reset releases, and it then loads the rest of the configuration, commits it (as late as the
reset's `commit` says) and reads CRS_ACTIVE, R0 and the ID back. The slots bound before that
COMMIT are expected empty. During a PLL B lock loss the host reads LINK_STATUS as 0x5F.

The frames of the warm-up slots carry flag bit 1 and are not compared. With the run-ahead sender so
do the frames of the slot after a core reset's slot, because that slot's descriptor went out before
the reset and the board has no slot count when its first frames leave. Flag bit 0 (a marked
frame is also accepted) is set on both carriers of a link for the slot that an injected error or
a clock stop hits and for the slot after it (only its own slot when the stop's `marks_next` is
false), and on every carrier for a slot whose strobe is missing. After a clock stop the run-ahead
sender waits for rdy to fall and rise on both carriers of the link and then sends the slot ahead
again from its descriptor. A lane error sets it on both carriers of its link for its slot, and for the next slot
unless `marks_next` is false. Flag bit 2 (the frame may be absent or cut) and bit 0 are set on
every carrier for the slot of a reset and the slot after it (only its own slot when `marks_next`
is false), because all four carriers share the core and the transmit clock. Every other frame must
match word for word. A stray or missing strobe changes only the
strobe pin, and the sender keeps its nominal 1 ms schedule.

Frames are synthesized (npos = 0, no Qm, layers or PRB bitmap) for symbols outside [S, S+L),
for every symbol of a slot with C = 0 (status 0), for a slot without a descriptor and every slot
of an unconfigured carrier (EMPTY), and for a bad descriptor or a slot with fewer data REs than
codeblocks (EMPTY and BAD_DESCRIPTOR). A
symbol inside [S, S+L) with no allowed RE, such as a DMRS symbol with two CDM groups, is a full
frame with an all-zero mask.
