Design review
=============

The architecture was reviewed before any design work by working concrete cases through it: rates,
buffer depths, clock crossings, resources and pins. Every finding below comes with the case that
fails. Findings DR-1 to DR-12 come from that review, DR-13 and DR-14 from a review of the
1024QAM change, DR-15 to DR-19 from a review of the release 1.2 plan, DR-20 to DR-24 from a review
of the release 1.3 plan, and DR-25 to DR-29 from a review of its pattern storage as revised after
the first routing attempt. DR-30 to DR-34 come from a review of the link margining and clock
monitor of release 1.4. SR-1 to SR-6 come from a second reading of the plan, in which nothing
was run. A-1 to A-5 record the architecture changes made since, each with
the case worked against it.

A finding is serious when it loses a slot or sends wrong data with a good status, and moderate when
it costs margin or a corner case. A change whose case does not fail is marked none.

The last column names the test or run that covers the finding. Unit testbenches are run by their
own script (for example ``tests/unit/rx/run.sh``). A case file under ``tests/cases/`` is run with
``tests/run_cases.sh verilator tests/cases/<case>.yaml``, and ``make sim-ci`` runs every ``ci_``
case. Where a part of a finding has no test yet, the row says so.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - The store read pointer crossed as an address that jumped a whole codeblock (seven Gray bits
       at once) in a ring of 6,144 words, so the receive side could see a pointer past its own
       write pointer and drop a good slot. The symbol buffer's fill pointer jumped the same way at
       each frame.
     - serious
     - Every count that crosses moves by one step and wraps at a power of two. The core returns a
       7-bit count of released codeblocks and the receive side keeps their lengths. The symbol
       buffer publishes a 12-bit count of written words, and the transmit side returns a 3-bit
       count of frames read. The ring is 8,192 words.
     - ``tests/cases/ci_ready_drift.yaml`` (ready toggling at the threshold with the link clocks
       at +100 and -100 ppm), ``tests/unit/rx/run.sh``, ``tests/unit/tx/run.sh``
   * - DR-2
     - A receive reset alone put the event FIFO's write pointer back to 0 while the core kept its
       own, so stale entries went out with good status. A core reset alone left ready high, and a
       reset toggle flop repeated the last host write.
     - serious
     - Each crossing has a reset bridge that asserts both ends when either domain resets and
       releases each end on its own clock. The QSPI request flops reset with the core, together
       with the synchronizer that watches them.
     - ``tests/cases/ci_crc_error.yaml`` (link 0 clock stopped in mid-traffic),
       ``tests/unit/rx/run.sh`` (crossing reset of one carrier), ``tests/unit/timing/run.sh``
       (crossing reset with a codeblock in flight), ``tests/unit/mapper/run.sh`` (variant
       ``+tx_reset``), ``tests/unit/top/run.sh`` (core reset and the first access after it).
       ``tests/cases/ci_resets.yaml`` (reset pin in mid-traffic with a read during the reset and a
       write in the first cycle after it, PLL B lock lost in mid-traffic),
       ``tests/cases/pll_a_unlock.yaml`` (PLL A lock lost, outside CI). A core reset also resets
       every link domain, so the core cannot be reset alone.
   * - DR-3
     - The QSPI logic released its reset on SCK, which runs only during a transaction, so the
       first two SCK edges were lost and a read could decode as a write.
     - serious
     - The shift logic keeps no state between transactions and is cleared asynchronously while
       CS_n is high.
     - ``tests/unit/top/run.sh`` (access in the first cycle after reset, and every access after a
       CS_n rise)
   * - DR-4
     - After a realignment late in slot n, a held-back codeblock 49 of slot n arrived after
       descriptor n+1 and was stored as codeblock 0 of slot n+1, which went out wrong with good
       status. A long fault also left a sender queue that took many times the fault to drain.
     - serious
     - Every frame header carries the frame, slot and codeblock index, the receiver commits only
       the codeblock it expects next, and the sender drops a slot's unsent frames once the next
       strobe has passed.
     - ``tests/cases/ci_lost_start.yaml``, ``tests/cases/ci_crc_error.yaml``,
       ``tests/unit/rx/run.sh``, ``tests/cases/ci_link_faults.yaml`` (alignment lost late in a
       slot while ready holds 36 codeblocks back; the held codeblocks are sent again after the
       next descriptor and that slot must be exact)
   * - DR-5
     - A missing strobe delayed every later slot by one slot for good, an extra strobe restarted
       the schedule in mid-slot, and no descriptor could describe a slot without PDSCH.
     - serious
     - A 1 ms flywheel is re-phased only by strobes inside the window, missing and stray strobes
       are counted, C = 0 is allowed, descriptors bind by frame and slot number, and a slot with
       nothing bound by its deadline goes out as a marked empty slot.
     - ``tests/cases/ci_strobe_gaps.yaml``, ``tests/cases/ci_rate_match.yaml`` (C = 0 and an
       absent descriptor), ``tests/unit/timing/run.sh``
   * - DR-6
     - The receive domain was held in reset while its lanes were unaligned, which also stopped the
       comma search, so the link never came up.
     - serious
     - Only a missing forwarded clock resets the receive domain. While unaligned, the deframer,
       CRC check and write sides are idle and ready is low.
     - Every top-level case (random lane skew and start phase at power-up),
       ``tests/unit/rx/run.sh`` (code error burst in a codeblock, then the next slot after
       realignment), ``tests/cases/ci_link_faults.yaml`` (a code error burst on one lane of link 1
       in mid-slot, with link 0 exact throughout)
   * - DR-7
     - Ready fell just after a 25,344-bit frame started, the sender started one more, and 50,688
       bits arrived against 32,768 free, so the slot was lost each time ready fell.
     - serious
     - The sender's overshoot is at most 50,816 bits, the ring holds 8,192 words (16 EBR) and
       ready is low below 1,800 free words.
     - ``tests/cases/ci_ready_drift.yaml`` (the testbench sender uses the full overshoot),
       ``tests/unit/rx/run.sh`` (ring filled past its size)
   * - DR-8
     - A full 4-layer 1024QAM symbol of 50,880 bits needs 96 us of input link time per 71.4 us
       symbol, so symbols go late from the second one.
     - serious
     - The 40,704-bit symbol limit holds for every Qm, so 1024QAM runs on up to 3 layers over
       106 PRBs or 4 layers over up to 84 PRBs.
     - ``tests/cases/full_frame_qam1024.yaml`` (four carriers at Qm = 10 near 500 kbit a slot,
       release step ``full-frame-qam1024``), ``ci_qam1024_limit.yaml`` (4 layers over 84 PRBs
       exact, 85 PRBs rejected)
   * - DR-9
     - A 10-bit MBSFN bitmap and a slot number of 0 to 19 could not follow an LTE MBSFN pattern
       that spans frames, so G was 38,400 bits wrong in every other frame.
     - serious
     - The descriptor carries a per-slot MBSFN flag set by the DU, the frame number and a slot
       number of 0 to 9.
     - ``tests/cases/ci_mbsfn_rv.yaml``
   * - DR-10
     - A CRS change committed after a descriptor was counted made the scatter mask REs that G had
       not excluded, and every later symbol shifted.
     - moderate
     - The CRS configuration is copied into the slot context at binding, and counting and masking
       both use the copy.
     - ``tests/cases/ci_crs_ports.yaml``
   * - DR-11
     - A 1024QAM frame of about 1,635 words did not fit twice into a 3,072-word symbol buffer.
     - moderate
     - Closed by DR-8, which keeps the largest frame at 1,320 words.
     - none needed
   * - DR-12
     - With R0 = 70 us a slot with data in symbols 0 to 2 had 1 to 5 us to spare, and full
       symbols on both carriers lose about 6 us each.
     - moderate
     - R0 defaults to 85 us, and the specification derives how many consecutive full symbols it
       absorbs.
     - ``tests/cases/full_frame.yaml``, run outside CI
   * - DR-13
     - A descriptor with C = 0 that keeps Qm = 10, 4 layers and 106 PRBs from a template failed the
       symbol limit, so an empty slot went out with BAD_DESCRIPTOR and was counted.
     - minor
     - The limit applies only when C > 0.
     - ``tests/cases/ci_qam1024_limit.yaml`` (empty slot, status zero, BAD_DESC not counted),
       ``tests/unit/rx/run.sh``
   * - DR-14
     - The scatter had been timed only inside a carrier core before the wider 1024QAM fields were
       added to it.
     - note
     - The carrier core with ten rows, the scatter and the selector are each timed alone at
       120 MHz on four seeds before the full device.
     - ``flow/ooc.sh``, runs/2026-12-21-qam-ooc.md
   * - DR-15
     - The plan dropped the sender's fallback to the default R0. After a board reset, or an R0
       write dropped during a core reset, the board runs with 7,650 while the sender uses 5,000, so
       its first run-ahead descriptor arrives about 2,600 cycles before the bind deadline and
       slots go out one slot early with good status.
     - serious
     - The sender falls back to 7,650 after a board reset only, and takes a new R0 only after the
       host has read it back, which also catches a refused or ignored write (interface, Sender
       obligations).
     - ``tests/cases/ci_core_reset_kept.yaml`` with the testbench's run-ahead sender, which takes R0
       from a read of the register only. A sender that takes the written value starts slot 4's
       input 72.8 us into slot 3, one with the release 1.1 rule 85 us in, against the board's mark
       at 95 us, and 58 checks fail.
   * - DR-16
     - After a board reset CRS_ACTIVE is zero, a valid pattern without CRS, so slots bound before
       the host configures are rate-matched over the LTE CRS with good status. A CRS_SHADOW write
       and COMMIT dropped during a core reset leave the old pattern silently.
     - serious
     - Each carrier is unconfigured until the first COMMIT after the board reset and sends marked
       empty slots (EMPTY, codeblocks dropped). CRS_ACTIVE bit 31 shows the state. A refused write
       sets IRQ_STATUS bit 7.
     - ``tests/cases/ci_unconfigured.yaml`` (on the release 1.1 RTL 122 of 248 checks fail),
       ``tests/unit/top/run.sh`` (refused writes flagged)
   * - DR-17
     - With the register file kept but the request path's core end on the core reset, the address
       and data flops clear at slightly different times during a write: an IRQ_MASK write can
       decode as a COMMIT, a WINDOW write as an R0 write, and R0 can tear to zero, which puts every
       release about 364 us after the slot start with good status.
     - serious
     - The request path is on the board reset. A write is admitted whole or refused by a two-flop
       synchronizer of the core reset on the board reset, and R0 and WINDOW are set back to their
       defaults during a core reset if they are out of range.
     - ``tests/unit/top/run.sh`` (``host_reset_tb``: the core reset in each of cycles 0 to 48 of an
       R0, WINDOW, IRQ_MASK, CRS_SHADOW and COMMIT write, 490 trials, every register old or new
       and whole; the release 1.1 host files fail 7,956 checks, and a register file on the core
       reset is kept as a must-fail run)
   * - DR-18
     - A toggle crossing cleared by the core reset with skew between its flops glitches its output
       pulse into a kept counter's adder while the carry settles, so a count can jump. A link clock
       loss during a core reset is never counted, because the reference-side toggles reset with the
       core.
     - minor
     - Every event passes two board-reset flops before the counters and IRQ_STATUS. The clock-loss
       toggles and the late-frame toggles are off the core reset.
     - ``tests/cases/ci_core_reset_kept.yaml`` (a link 1 clock loss inside the core reset counted in
       CLOCK_LOSS and IRQ_STATUS bit 4; release 1.1 counts neither), ``tests/unit/top/run.sh``.
       The glitch itself is not simulated, because the models have no metastability.
   * - DR-19
     - A synchronized cut flag lags the asynchronously cleared buffer count by two cycles, so a
       column step in between sets LATE, and an aborted frame carries LATE that FRAME_LATE does not
       count.
     - minor
     - The cut flag, the framer's view of the buffer counts and the buffer's read side take one
       copy of the output crossing reset that asserts on a word-clock edge (``tx_reset_bridge``).
       The late toggles reset with the output link and the board, so a frame marked late as a
       core reset begins is counted.
     - ``tests/unit/tx/run.sh`` (a core reset at each of 125 word-clock offsets of a frame in
       flight and three phases, 750 frames a channel; with the buffer's read side cleared ahead of
       the cut flag, the DR-19 case, it fails 90 times), the frame checkers' FRAME_LATE comparison
       in every case
   * - DR-20
     - COMMIT 1 makes bank B current, a carrier binds its next slot with B, and COMMIT 2, admitted
       a cycle later before the use flag shows B in use, overwrites B. The slot then counts with
       one table and scatters with another, and later slots go out misaligned with status zero.
     - serious
     - A COMMIT writes only the bank that is not current and that no live slot uses. The use flags
       pass a register in the carrier core and two board-reset flops, so a bank counts as used
       for four cycles after it stops being current, one more than the flags need.
     - ``tests/unit/top/run.sh`` (a second COMMIT from 4 cycles before to 10 cycles after a switch
       with a bind in the switch cycle; fails with a guard of two cycles), the top-level
       assertion that no bank is written under a live slot that uses it, in every case
   * - DR-21
     - With the CRS banked with the patterns, a CRS_SHADOW write while a COMMIT is pending is
       refused, so a release 1.2 host sequence loses a CRS change and a carrier keeps the old CRS
       with status zero.
     - moderate
     - Only pattern shadow writes are refused while a COMMIT is pending. The COMMIT takes the CRS
       values at its write, and CRS_ACTIVE changes with the current bank when it is taken.
     - ``tests/cases/ci_patterns_commit.yaml`` (a CRS_SHADOW write accepted and a pattern write
       refused and flagged inside the pending window), ``tests/unit/top/run.sh``
   * - DR-22
     - The blocked-PRB load starts at the slot context select in the frame writer's scatter and
       ORs the gated bitmaps in the same cycle, on a unit whose scatter already carries the worst
       clk_core path of release 1.2.
     - moderate
     - The RE mask registers the pattern gates (selection, symbol bit, bank) at its start and loads
       the patterns in the next cycle, so each scan begins a cycle later and the output keeps its
       two stages. The carrier core is timed alone at 120 MHz.
     - ``runs/2026-12-21-mask-ooc.md`` (carrier core alone, four seeds), ``tests/unit/mask/run.sh``.
       The blocked-PRB load was later removed with the bank memories of DR-25.
   * - DR-23
     - A second COMMIT a slot after the first, or 50 us after the strobe at the default R0, never
       goes pending, so a test placed there does not reach the pending path.
     - minor
     - The interface states the window: 13.6 us after the slot start at the default R0, 150.9 us at
       R0 = 20,000 and none below 6,422 cycles.
     - ``tests/cases/ci_patterns_commit.yaml`` (R0 = 20,000, a COMMIT 20 us after the slot start,
       COMMIT_STATUS read pending), the top-level assertion that no slot binds while its
       carrier's COMMIT is pending
   * - DR-24
     - A slot whose REs are mostly reserved has a small E but the same Ncb, so the input budget
       of three input bits per output bit holds only if the DU counts the reserved REs when it
       chooses the code rate.
     - note
     - The interface states it as a sender obligation beside the input budget.
     - none, a sender rule
   * - DR-25
     - The revised plan fetched the PRB word of the next PRB one cycle ahead of the step. The
       memory output is registered, so when the count steps to PRB 88, word 10 (PRBs 80 to 87) is
       still on it. A pattern on PRBs 86 to 105 then leaves PRB 88 free in the count, which steps
       every cycle, while the scatter, which stalls, blocks it, and the positions no longer add up
       to E. No step loads PRB 0, so a pattern from PRB 0 leaves PRB 0 free in both scans.
     - serious
     - The mask unit holds the word of the PRB it is in, fetches the next word during it and takes
       it at the word boundary. Word 0 is read before the first PRB. A stall can no longer move a
       bit to another PRB, and PRB 0 is blocked like the others.
     - tests/unit/mask/run.sh (PRB patterns on every word edge and at PRBs 0 and 105 under random stalls, nine planted faults), ci_patterns_words
   * - DR-26
     - CONFIGURED was set at the take. After a board reset the host writes a 2-port CRS and an SSB
       pattern and commits at T. A descriptor bound at T + 20, before the switch, runs with no CRS
       ports and an unfilled bank and goes out with status zero.
     - serious
     - CONFIGURED, CRS_ACTIVE and the current bank all change at the switch, S = T + 32. The
       interface states that a bind in S takes the new state and a bind in S - 1 the old one.
     - tests/unit/top/run.sh (first COMMIT of unconfigured carriers, binds in S - 1, S and S + 1), ci_commit_at_bind
   * - DR-27
     - Each carrier held one CRS copy, reloaded by every COMMIT write. COMMIT 1 with CRS 1 is taken
       at T, COMMIT 2 with CRS 2 arrives during the fill and goes pending, and COMMIT 1's switch
       applies CRS 2 with COMMIT 1's patterns, a slot before the interface and the model have it.
     - serious
     - At the take the CRS values move into a register of the fill, and the switch applies that
       register. A later COMMIT writes only the pending copy.
     - tests/unit/top/run.sh (second COMMIT in every cycle of a fill and its guard), ci_fill_write
   * - DR-28
     - A core reset ended a fill without a switch. The take had already cleared the pending bit,
       so a PLL A lock loss during the fill dropped the COMMIT, and the carrier ran on with the old
       CRS and patterns and status zero, although configuration survives a core reset.
     - serious
     - The fill sequencer and its CRS copy reset with the board reset only, and the bus register
       at each mask unit and the bank memory have no reset. A fill that has started always reaches
       its switch, pausing while the core clock is stopped.
     - tests/unit/top/run.sh (core reset at eight points of a fill), fill_core_reset
   * - DR-29
     - The switch now comes 32 cycles after the take and one QSPI write lasts about 35 core cycles,
       so a pattern write sent straight after a COMMIT could meet it still in progress and be
       refused, where the first implementation accepted it.
     - moderate
     - Only a pending COMMIT refuses pattern writes. A write during a fill waits and is applied at
       the end of the switch cycle. The fill is shorter than the shortest write (32 against 35.1
       core cycles), so at most one write waits. The interface gives the fill length to the cycle.
     - tests/unit/top/run.sh (pattern write after a COMMIT), ci_fill_write
   * - DR-30
     - The board powers up without the 25 MHz reference. The QSPI request flops are reset by the
       board reset, which is synchronized on clk_core and is never released without PLL A's clock,
       so the host cannot read that the reference is missing.
     - serious
     - The clock monitor and the QSPI slave's path to it run on the on-chip oscillator and are
       reset from the reset pin through a synchronizer on that clock. The board reset never
       touches them.
     - ``ci_reference_absent``, ``ci_reference_stop``, tests/unit/margin/run.sh (clock monitor)
   * - DR-31
     - A self-synchronizing PRBS-7 checker shows no error on a lane stuck low, so an open lane of a
       loopback fixture scans as good, and it counts each bit error three times.
     - serious
     - Each lane checker seeds its own generator from the lane, refuses the all-zero seed, verifies
       32 bits before it locks, counts every mismatched bit once and drops its lock at four errors
       in a window of 32 bits. A lane that never locks reads no pattern.
     - ``ci_prbs_errors``, ``ci_loopback``, tests/unit/margin/run.sh (lane checker)
   * - DR-32
     - An eye of about 44 taps repeats every 80 taps. Scanning link 0 from -11 to +80 taps shows two
       cut eyes, and the centre of the longer one is up to 200 ps off.
     - serious
     - The scan covers all 128 taps and takes the centre only of an error-free run that touches
       neither end. A lane with no such run is reported as not found and keeps its trim. The
       testbench's eye model is 1,100 ps (44 taps) wide, as the budget gives.
     - ``ci_eye_scan``, ``eye_scan``, ``ci_eye_cut``, model/tests (scan rule)
   * - DR-33
     - A lane that needs a trim of +64 loses it when its link's sender restarts, because the
       receive reset clears that end of the trim crossing, and the link never aligns again without
       a host write.
     - serious
     - Trims and test-mode bits are levels in the register file, and a level exchange per link
       loads them again within one round after every reset of the link domain. The link side
       holds its lanes until the trims are reached.
     - ``ci_trim_clock_loss``, ``ci_margin_resets``, tests/unit/margin/run.sh (level exchange)
   * - DR-34
     - Symbol 13 of a slot is released after the next strobe, so an output test mode that starts or
       ends at a slot start or a frame gap sends part of a slot.
     - minor
     - An output link enters and leaves test mode only while both of its channels are between
       slots: idle, no release queued, and the last frame completed was symbol 13 or none since
       the link reset. Frames meanwhile are read, discarded and counted in TX_DISCARDED.
     - ``ci_tx_test_mode``, ``tx_test_mode_r0``, ``ci_tx_test_interleave``, tests/unit/tx/run.sh (test mode)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - SR-1
     - A bit error in a start column hid one codeblock, which was not a listed error, so the
       carrier stalled waiting for it or stored the next one in its place.
     - serious
     - A codeblock with an unexpected index fails the slot as a missing codeblock and the rest of
       the slot is ignored. A descriptor that arrives while the previous slot still lacks
       codeblocks is preceded by a missing-codeblock error for that slot. The datapath gives up a
       slot that still lacks codeblocks at its last release.
     - ``tests/cases/ci_lost_start.yaml`` (a middle and a last codeblock lost),
       ``tests/unit/rx/run.sh``, ``tests/unit/mapper/run.sh`` (variant ``+missing_cb``),
       ``tests/unit/timing/run.sh``
   * - SR-2
     - Raising CS_n cleared the QSPI request toggle, address and data, so a CS_n rise right after
       the last SCK edge lost a write or added one.
     - serious
     - The request toggle, address and data sit in flops that CS_n does not clear and that reset
       with the core.
     - ``tests/unit/top/run.sh`` (CS_n raised a quarter period after the last edge)
   * - SR-3
     - A strobe that moved outside the window was ignored for good, so the board never followed
       the new timing.
     - serious
     - Three consecutive stray strobes, each one period (within the window) after the previous
       one, re-acquire, and the third sets the phase. Releases still pending for earlier slots
       are issued at once.
     - ``tests/unit/timing/run.sh`` (strobe moved by 300 us, with and without a known count),
       ``tests/cases/ci_resets.yaml`` (strobe moved 300 us early at the pins, reacquired)
   * - SR-4
     - Nothing told the board which frame and slot number a strobe starts, so no descriptor could
       be bound after power-up.
     - serious
     - Each carrier counts frame and slot numbers. The first good descriptor after a reset or a
       re-acquisition sets the count, and two consecutive good descriptors at the same offset
       reload it.
     - ``tests/unit/timing/run.sh``, and every top-level case, which starts at a nonzero frame
       and slot
   * - SR-5
     - The phase of the link clocks was not specified, and the output clock could only leave
       edge-aligned with its data.
     - serious
     - Both links carry a centre-aligned forwarded clock. The inputs use centred DELAYG modes and
       the output clock is delayed by 40 taps (A-4).
     - Output eye check of the top-level testbench in every case. It is not checked on hardware,
       and nextpnr does not time the I/O delays.
   * - SR-6
     - A link error near a slot boundary was charged to whichever slot the core held at that
       moment, which could empty the wrong slot.
     - serious
     - The receive side tags every error with the frame and slot of the last descriptor it
       accepted and sends it through the event FIFO in order. An error with no open slot carries
       a tag that names no slot. The core fails only the context with that tag.
     - ``tests/unit/timing/run.sh`` (error for the previous slot after the next descriptor),
       ``tests/cases/ci_link_faults.yaml`` (CRC error in the first codeblock of a slot while the
       previous slot's symbol 13 is pending), ``tests/cases/ci_crc_error.yaml``,
       ``tests/cases/ci_lost_start.yaml``

Architecture changes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A-1
     - The selector emits one Qm-bit group a cycle instead of 8 bits a cycle. At Qm = 2 that is
       180 Mb/s, below the 500 Mb/s a carrier must sustain.
     - none
     - At Qm = 2 and 4 the grid itself caps a carrier at 143 and 285 Mb/s, and one group a cycle
       gives 540 and 720 Mb/s at Qm = 6 and 8. The arithmetic is in the specification's
       Throughput section.
     - ``tests/unit/selector/run.sh``, ``tests/cases/full_frame.yaml``
   * - A-2
     - Both output links share one edge clock, one CLKDIVF and one transmit word clock, because
       nextpnr places both right-side dividers on CLKDIV0. A lost PLL B lock or word clock now
       stops both output links, and one transmit reset covers all four carriers.
     - moderate
     - Accepted. Both links were fed by PLL B before, so no independent fault is lost. Bank 3
       takes the edge clock over the neighbour-bank path, and each link forwards its own clock
       from the bank of its data.
     - ``make pnr`` (placement of the edge clocks and divider), ``tests/unit/top/run.sh`` (link
       clock control), ``tests/unit/mapper/run.sh`` (variant ``+tx_reset``)
   * - A-3
     - Input link 1's edge clock goes through ECLKBRIDGECS, the only path on which nextpnr puts it
       on ECLK1 and CLKDIV1. The bridge lengthens the clock's insertion delay, so the data delay
       of link 0 would sample link 1 off centre.
     - moderate
     - Link 1's data use DELAYG in ECLKBRIDGE_CENTERED mode (29 taps against 11 on link 0).
     - ``make pnr`` (DEL_VALUE of each IOLOGIC in the routed ``fallow_rm.config``). The sampling
       point is not checked on hardware.
   * - A-4
     - The output forwarded clock is centred by a 40-tap output DELAYG, set for an assumed 25 ps
       a tap. The tap delay moves with process, voltage and temperature, so the clock edge moves
       off the bit centre.
     - moderate
     - Accepted within the output budget of the I/O timing document. The data lanes pass a DELAYG
       at zero taps so that only the 40 taps differ.
     - Output eye check of the top-level testbench, which models 25 ps a tap. The real tap delay
       is not checked on hardware.
   * - A-5
     - The symbol buffer held two frames, read in claim order. After R0 is lowered from 20,000 to
       1,000 cycles, the older slot's symbols 12 and 13 are released after the newer slot's
       symbol 0, whose frame could then not be claimed before its release and left LATE without
       data, although its input had been stored before the slot started.
     - serious
     - Each carrier's buffer holds four frames (12 EBR instead of 6), each release names the frame
       slot that the transmit link reads, and the link returns each slot once its frame has left.
       The specification's Symbol buffer section derives the four from the worst interleaving.
     - ``tests/cases/ci_newer_slot_data.yaml``, ``tests/cases/ci_interleave_four_frames.yaml``,
       ``tests/unit/tx/run.sh`` (frames read out of claim order)

Closure reading
---------------

CR-1 to CR-11 come from a reading of the complete design before release, in which nothing was run.
Each was then run as its row says. RA-1 to
RA-6 come from a review of the run-ahead sender rule (CR-3) that worked cases through the changed
interface and specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - CR-1
     - The 150 us limit from the strobe to the end of the first symbol frame was derived (138 us)
       and never measured, so a change that pushed symbol 0 past it would pass every test.
     - moderate
     - The frame checker times every slot of every carrier from its strobe to the end column of
       the symbol 0 frame, fails above 150 us and prints the largest figure.
     - ``tests/cases/worst_first_symbol.yaml`` and ``full_frame.yaml`` (138.095 us each at 5dc319e), every
       top-level case
   * - CR-2
     - The specification promised one core cycle and one column of release spread (51.1 ns), but
       the testbench accepted 60 ns over all carriers pooled. The gate-level 55.6 ns was a
       35.6 ns spread plus the fixed 20 ns offset of channel 1's columns.
     - moderate
     - The Timing section derives the spread term by term: strobe synchronizer 11.1 ns, release
       crossing and column wait together 40 ns, because every column starts on a word-clock edge.
       The testbench checks each carrier against exactly 51.1 ns.
     - Every top-level case (35.6 ns), ``tests/cases/strobe_phase.yaml`` (40.6 ns)
   * - CR-3
     - A front-loaded slot on both carriers of a link with input at the strobe. The slot of the
       reading (C = 55, 461,696 bits, symbols 0 to 11) is not late, because the cut-through reader
       needs a symbol's last word only 52.9 us after its release. The heaviest slot within the
       input budget (C = 59, no CRS, link at -100 ppm) sends 14 frames a slot LATE (symbols 8 to 11),
       about 35 to 40 us behind, which no R0 under the 150 us limit absorbs.
     - serious
     - Run-ahead sender rule: slot n + 1's input may begin once slot n is sent and strobe n + R0 has
       passed, bounded by rdy and the store. The same slot is then exact with input up to 173 us
       ahead of its strobe. Input at the strobe stays legal, and such a slot is a limit of the
       input budget, recorded in the specification.
     - ``front_loaded.yaml``, ``front_loaded_full.yaml``, ``front_loaded_at_strobe.yaml`` (pass),
       ``front_loaded_full_at_strobe.yaml`` (fails as stated), ``tests/cases/ci_run_ahead.yaml``
   * - CR-4
     - A PLL A lock loss or an rst_n pulse reset the core and restarted the clock start-up of every
       link, because the link clock controllers ran on the core clock. The core could not be reset
       alone.
     - serious
     - The controllers run on a global copy of clk_ref in a reference domain reset only by rst_n
       and configuration. rst_n is the board reset. A PLL A lock loss resets the core and the core
       ends of its crossings, while lane alignment, deframing and the serializers keep running.
       Clock status returns through synchronizers behind a reset bridge. The frame writer no longer
       pads a header that an abort cuts, which sent a 9-word frame with a good status.
     - ``tests/cases/ci_core_reset.yaml`` (links checked aligned, no link reset, every carrier exact
       in the next two slots), ``ci_resets.yaml``
   * - CR-5
     - Read data launched on the falling SCK edge reach a mode-0 host that samples on the rising
       edge up to 10.36 ns later, against a 10 ns half period and 2 ns host setup at 50 MHz, so
       each nibble is read one place late with no error shown.
     - serious
     - Each nibble leaves on the rising edge at which the host samples the previous one. The
       budget gives 7.64 ns of setup and 3.46 ns of hold.
     - ``tests/unit/top/run.sh`` (rising-edge sampler at both ends of the budget, fails 8 ns beyond
       it), every top-level case
   * - CR-6
     - clk_ref on B29, the upper-right PLL's dedicated input, reached both PLLs over general
       routing with no PLL placement fixed. Any fabric load on clk_ref moves both PLL inputs onto
       the global network.
     - moderate
     - PLL B is fixed at the upper-right site on the dedicated input. PLL A is fixed at the
       lower-right site and fed from the global network through a DCCA. The pad-to-DCCA hop stays
       general routing, because B29 is not a clock input pin. A cascade from PLL B was rejected,
       because a PLL B lock loss would then reset the core.
     - ``runs/2026-12-20-reference-paths.md`` (routed path of clk_ref)
   * - CR-7
     - Timing depended on the seed: seed 1 never finished routing and seed 3 kept 1.0 ns on
       clk_core. The worst paths ran from slot control's error-tag compare and queue-full
       subtraction into 64 flag enables and every descriptor enable.
     - moderate
     - Slot control compares error tags when the beat is popped, keeps a queue count whose top bit
       is the full flag, writes the forwarded flags without waiting for the retract decision and
       registers the offset compares. Every output is unchanged in every cycle. Each seed stops at
       a time limit and is then reported as a miss. A per-carrier region floorplan stalled the
       placer and is not used.
     - ``runs/2026-12-20-seed-independent-timing.md`` (all four seeds meet every clock)
   * - CR-8
     - A strobe that moves 300 us later looks first like a missing strobe and then like strays.
       The testbench could move the strobe earlier only, so this had never run. Under full load the
       cut slot's frames still held the channel, and symbol 0 of the next slot left 25.3 us late
       with a good status.
     - serious
     - The model and testbench follow later moves. The releases that a reacquisition issues at once
       go out as short frames with status CUT, and a frame already claimed in the symbol buffer
       is discarded once written. A release that finds its channel busy is sent whole and marked
       LATE, so no frame leaves late with a good status. With R0 of at least 5,430 cycles the new
       slot leaves on time (specification, Reacquisition).
     - ``tests/cases/ci_strobe_late.yaml`` (3 missing, 2 stray, 1 reacquisition),
       ``front_loaded_strobe_late.yaml``, ``ci_busy_channel.yaml`` (a release into a busy channel
       leaves whole with LATE and is counted), ``ci_release_burst.yaml`` (16 releases at once),
       ``tests/unit/tx/run.sh``, ``tests/unit/timing/run.sh``
   * - CR-9
     - A frame is released at its first header word, and nothing checked that every header,
       data and trailer word is in the symbol buffer before the transmit link reads it.
     - moderate
     - A monitor per carrier watches the buffer's ports, fails a word read before it was written
       for its frame, checks the design's late marks against what was read and prints the
       smallest lead of a write over its read.
     - Every top-level case except the gate-level run (smallest data lead 26.6 us on a
       front-loaded slot)
   * - CR-10
     - Codeblocks of another slot and those behind a failed one were dropped by the receive link
       without any count.
     - moderate
     - RX_CB_DROPPED per carrier, crossed by toggle.
     - ``tests/unit/rx/run.sh``, ``tests/unit/top/run.sh``, ``ci_crc_error.yaml``,
       ``ci_link_faults.yaml``
   * - CR-11
     - The testbench rebuilt on file dates and place and route read build/synth whatever BUILD
       said, so a fresh checkout beside a cached build could run an old design.
     - moderate
     - The testbench build, synthesis, pack and each seed are keyed on a hash of their inputs'
       content and command line and must find their outputs.
     - ``make test`` (a touch keeps the build, a content change rebuilds it)
   * - RA-1
     - After a reset, a run-ahead sender's first descriptor arrives after the bind deadline and
       names the next slot. It set the count to its own slot, was dropped as late, and the carrier
       sent only empty slots from then on.
     - serious
     - A descriptor that sets or reloads the count after the bind deadline names the next slot.
     - ``tests/unit/timing/run.sh`` (run-ahead sections), ``tests/cases/run_ahead_reset.yaml``
   * - RA-2
     - The first descriptor after a reset names the next slot but arrives before the deadline,
       because the sender's R0 is smaller than the board's (a core reset restores the default).
       It was bound one slot early, and every later descriptor was dropped for good.
     - serious
     - A late descriptor of the current slot goes on to the mismatch test, so two consecutive
       descriptors renumber the carrier. The interface requires the sender's R0 to be at least
       the board's and states that a core reset restores 7,650. One slot still goes out a slot
       early with a good status and two go out empty before the renumbering.
     - ``tests/unit/timing/run.sh`` (sender-limit sections, renumbered within two slots)
   * - RA-3
     - A forwarded-clock loss after slot n's input was complete, with slot n's last codeblock still
       in the selector. The receive ring restarts at word 0, and run-ahead input overwrote that
       codeblock, so slot n's last symbols went out wrong with a good status.
     - serious
     - At a receive reset the carrier datapath fails every slot whose codeblocks are not all
       selected (EMPTY and INPUT_ERROR).
     - ``tests/unit/mapper/run.sh`` (variant ``+link_reset``)
   * - RA-4
     - A receive reset, an alignment loss with no open slot or a CRC error in a held descriptor
       loses the next slot's descriptor, and that slot went out EMPTY without INPUT_ERROR, like a
       slot the sender left out.
     - moderate
     - The receive link reports an alignment loss with no open slot as an error for no slot, and
       slot control marks the next slot's empty frames with INPUT_ERROR on an error that no live
       slot owns. One alignment loss that takes slot n's last codeblocks while it is open and slot
       n + 1's descriptor still leaves n + 1 unmarked.
     - ``tests/cases/ci_run_ahead_errors.yaml``, ``tests/unit/timing/run.sh``,
       ``tests/unit/rx/run.sh``
   * - RA-5
     - Under run-ahead a lost forwarded clock clears the slot ahead as well as the current one, so
       one link fault costs two slots.
     - serious
     - The interface requires the sender to send the slot ahead again from its descriptor once rdy
       is back after a receive reset, if its strobe has not passed. The board binds it. The rdy
       pins alone cannot tell a receive reset from a long store stall, so the sender must know
       that its forwarded clock stopped.
     - ``tests/cases/ci_run_ahead_clock_stop.yaml`` (the slot ahead exact)
   * - RA-6
     - The strobe moves later beyond the window while the sender times its mark from the strobe
       pin. The sender's slots then bind on the board's old phase and leave early until the board
       reacquires.
     - moderate
     - Recorded as a limit in the interface: around a strobe move the sender starts at the strobe
       until the board has reacquired.
     - None at the top level, because the testbench's sender follows the board's slot starts.

The run-ahead review also found sound: a held descriptor with its codeblocks queued behind it, a
missing codeblock of the held slot, core and receive resets with a held descriptor pending, a
missing strobe, a strobe moved earlier, and the budgets (lead, store bound, rdy overshoot, event
FIFO at 333 of 512 entries, codeblock tables).

Reset of each domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Domain
     - Reset alone in mid-traffic
     - First access after it ends
   * - core
     - ``ci_core_reset.yaml``: PLL A lock loss 87 us into a slot while the symbol 0 frame of every
       carrier is leaving, each frame finished whole with ABORTED, links checked aligned, every
       carrier exact in the next two slots
     - host write in the core cycle the reset releases (``qspi_write_release``), read back after
       COMMIT
   * - rx word, link 0 and link 1
     - ``ci_core_reset.yaml``: each link's forwarded clock stopped for 10 us in the same slot,
       ``ci_crc_error.yaml``: link 0 stopped for 20 us
     - the first codeblock the sender starts once rdy rises. No test sends before rdy rises.
   * - tx word
     - ``ci_resets.yaml``: PLL B lock loss for 10 us, LINK_STATUS read during it, next slot exact
     - the first release at the next symbol
   * - QSPI
     - ``tests/unit/top/run.sh``: CS_n raised in mid-command and right after the last edge
     - the first command edge after CS_n falls
   * - reference
     - only together with every other domain, through rst_n (``ci_resets.yaml``)
     - as for the core

The review also worked through the following and found them sound: the link budgets (3.0 of
3.15 Gb/s in, 1.18 of 1.6 Gb/s out), compacted indexing with k0 inside the fillers and under
LBRM, the 32-bit window supply at every Qm, wrapping when E is much larger than Ncb', the
first-symbol latency with the cut-through reader behind the fill, the LUT, EBR and multiplier sums,
the two-PLL argument, and the pin names and banks against the Trellis database. The CI run time was
not assessed.

Release reading
---------------

RL-1 to RL-8 come from a reading of release 1.0 and a run of ``make release`` on a clean clone.
RL-9 comes from building the 1024QAM change. Each row names the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RL-1
     - A PLL A lock loss resets the core alone while a symbol frame is leaving. The framer reset with
       the transmit end of the crossing and sent idles, so the modulator saw the frame stop without
       its trailer, CRC and end column (46 words of each carrier's symbol 0 frame with the lock
       loss 87 us into a slot).
     - moderate
     - The framer resets with the tx word domain and only its buffer side with the crossing. A
       frame in flight at a core reset reads nothing more from the buffer and is finished at the
       length its H6 declares, with the remaining words zero, ABORTED in the trailer, a CRC over
       the words as sent and an end column. The interface gives what the modulator sees,
       including a reset before H6 has left.
     - ``tests/cases/ci_core_reset.yaml`` (every carrier's frame in flight, ABORTED), with the
       frame checker failing every frame that no transmit reset cut and that is not whole at the
       length its H6 declares with a good CRC, and a frame in flight at a core reset that differs
       without ABORTED. ``tests/unit/tx/run.sh`` (core reset alone in mid-frame).
   * - RL-2
     - The fine lane skew of the testbench (``+fine_skew``) passed at any skew, because the
       IDDRX2F model had no setup or hold time. It also moved lanes up to 300 ps from the centre
       of the eye, twice the sender skew of the input budget.
     - moderate
     - The IDDRX2F model fails the run on a data change less than 850 ps before or after an edge,
       the input window less the sender skew (I/O timing, Input links), and samples a random bit.
       ``+fine_skew`` offsets each lane by up to 145 ps, lanes 0 and 1 at the two ends.
     - ``ci_rate_match`` with ``+fine_skew`` passes, and with ``+fine_skew_ps=155`` fails. Both
       are run by hand on the testbench binary, outside CI.
   * - RL-3
     - The worst clk_core path of the committed seed began at the core end of a receive reset
       bridge, which slot control and the carrier datapath use as a synchronous input. Synthesis
       merges the identical bridges of a link into one flop, so the reset crossed the device
       (3.18 ns of routing) before slot control's descriptor decision.
     - moderate
     - Each carrier core registers the reset next to its loads and keeps its copy apart from the
       other carriers'. The event FIFO and the released and dropped codeblock crossings keep the
       direct reset, so the core logic sees it one cycle later. The event FIFO offers no beat
       while the copy is high, and the released count is zero when its crossing leaves reset.
       Simulation checks both in the carrier core.
     - Both checks in ``tests/cases/ci_crc_error.yaml``, ``ci_core_reset.yaml`` and
       ``ci_run_ahead_clock_stop.yaml`` (forwarded clocks stopped), ``ci_resets.yaml``,
       ``run_ahead_reset.yaml`` and ``pll_a_unlock.yaml`` (board and core resets) and
       ``tests/unit/mapper/run.sh`` (variant ``+link_reset``), ``flow/ooc.sh`` on the carrier core
       at 120 MHz
   * - RL-4
     - The transmit channel sizes a discarded frame from its H6, read five columns after the entry
       is taken, and drops the frame once the word count passes that size. The symbol buffer
       monitor checked that read like any other but did not follow the drop, so a drop before the
       writer had finished the frame, or one without an H6 read, went unseen, although the next
       frame's base depends on it.
     - moderate
     - The monitor takes an H6 read without an H0 read as a discarded frame, names it so when the
       read comes before the write, and fails its drop while the frame's trailer is not yet
       written. A retire that follows no read of H0 or H6 fails as well.
     - Every top-level case except the gate-level run, ``tests/cases/ci_strobe_late.yaml``
       (one discarded frame a carrier), ``ci_resets.yaml`` (two)
   * - RL-5
     - The drop of a discarded frame and the retire of a buffered one both move a channel's frame
       base and frame slot. They never fall in one cycle only because a buffered entry waits while
       a discarded frame is in the buffer. Both at once would skip a frame and misplace every later
       frame of the carrier.
     - moderate
     - A simulation assertion in the channel, left out of synthesis, fails the run when both fall
       in one cycle.
     - Every top-level case in Verilator and Icarus, ``tests/unit/tx/run.sh``
   * - RL-6
     - The transmit unit testbench pooled both channels' release latencies against 60 ns, above
       the 51.1 ns of the specification (Release spread).
     - moderate
     - Each channel is checked on its own against 51.1 ns.
     - ``tests/unit/tx/run.sh`` (35.0 and 30.5 ns)
   * - RL-7
     - The lockstep bench that compared the registered slot control with the earlier one over
       80.7 million cycles, and decided that timing fix, is not in the repository, so the run
       record's agreement figures cannot be rerun.
     - minor
     - The run record says plainly that the bench, its traffic generator and its mutants were not
       kept. The two simulation checks in slot control and the unit testbenches remain.
     - ``runs/2026-12-20-seed-independent-timing.md``
   * - RL-8
     - ``make release`` on a clean clone, on a machine without pytest. Synthesis ran for 643 s,
       the test step then failed in 6 s (No module named pytest), and the release went on for an
       hour to end failed.
     - moderate
     - ``flow/prerequisites.sh`` checks make, git, timeout, Yosys with read_slang, nextpnr-ecp5,
       ecppack, Verilator 5, Icarus Verilog and python3 with pytest and PyYAML, installs what is
       missing from Debian and PyPI as CI did, and fails naming whatever is still missing. CI and
       the release both run it, the release before its first step.
     - ``flow/release.sh`` with ``RELEASE_INSTALL=0`` and a PATH without verilator, or with a
       python3 without pytest, stops before synthesis. Not run in CI.
   * - RL-9
     - The plan gives the scatter RE positions of 40 bits that can span three 32-bit words. A
       frame's data field starts on a word boundary, so a 40-bit position starts at bit 0, 8, 16 or
       24 of a word and ends by bit 63. No position spans three words at any Qm.
     - note
     - No three-word path is built. The scatter keeps two-word writes.
     - ``tests/unit/mapper/run.sh`` and ``tests/unit/selector/run.sh`` (a position from bit 24 whose
       first group crosses a word boundary)

Release 1.2 reading
-------------------

R2-1 to R2-6 come from reading release 1.1 as a product, and R2-7 and R2-8 from building release
1.2. The release 1.1 RTL is commit 675b1dd.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R2-1
     - A PLL A lock loss reset the register file with the core. CRS_ACTIVE went to zero, so every
       later slot was rate-matched over the LTE CRS with good status, and with IRQ_MASK cleared the
       host was not interrupted. The testbench hid it because its host reloaded everything after
       each reset.
     - serious
     - The register file, the counters and the request path are on the board reset alone (DR-15
       to DR-18). CORE_RESET and IRQ_STATUS bit 5 tell the host that a core reset happened.
     - ``tests/cases/ci_core_reset_kept.yaml``: CRS ports 1, 2 and 4, a non-default R0, WINDOW and
       IRQ_MASK, one host access in the first cycle after the reset and no reload. Every carrier is
       exact in slot 4, irq rises with bit 5 and CORE_RESET reads 1. On the release 1.1 RTL 98 of
       154 checks fail: R0, WINDOW, IRQ_MASK and CRS_ACTIVE read their reset values and every
       frame of slot 4 is rate-matched without CRS.
   * - R2-2
     - The transmit channel's cut flag was set asynchronously by the crossing reset and read by
       framer flops outside that reset, and the buffer counts cleared the same way.
     - moderate
     - As DR-19. Every reset-domain crossing is listed with its reader in the clock and reset
       plan.
     - as DR-19
   * - R2-3
     - tx_word_clk kept 0.29 ns on seeds 2 and 3, on the 8b/10b encoder's running-disparity chain
       of twelve LUT levels.
     - moderate
     - The encoder forms both codes of each character and the disparity flip ahead, and the link
       picks them with the running disparity. The lane bits are unchanged and no word-clock cycle
       is added. The full device's next worst path, the Gray decode of the written-word count, is
       decoded over two word-clock cycles.
     - ``runs/2026-12-21-tx-margin.md`` (tx_link alone 197.90 to 210.93 MHz at 190 MHz), the seeds
       of the release 1.2 run, ``tests/unit/tx/run.sh``
   * - R2-4
     - A bad descriptor raised no interrupt bit, so the interrupt check of
       ``ci_qam1024_limit.yaml`` could not fail.
     - minor
     - IRQ_STATUS bit 6 is set by a bad descriptor.
     - ``tests/cases/ci_qam1024_limit.yaml`` (irq low in slot 2 and high in slot 3, IRQ_STATUS
       0x40). On the release 1.1 RTL irq stays low and IRQ_STATUS reads 0.
   * - R2-5
     - The ungated store write at the first edge of a receive reset, the release FIFO with 16
       releases at once, the busy-channel LATE mark at the top level and the frame checker's use
       of the current R0 were argued, not checked.
     - moderate
     - A store monitor in the testbench, a case for each release corner and per-slot R0 in the
       frame checkers. The release FIFO holds 17 entries with its output register and skid entry,
       so the 16 releases never hold the frame writer.
     - ``tests/tb/store_monitor.sv`` in every case (with the 61st store write after each reset
       suppressed it fails on all four carriers of ``ci_core_reset.yaml``),
       ``ci_release_burst.yaml`` (a checker with the current R0 fails it), ``ci_busy_channel.yaml``
   * - R2-6
     - The host could not tell which image was loaded.
     - minor
     - A read-only VERSION register gives the release number (0x00010002).
     - every case's final register sweep
   * - R2-7
     - With the release 1.2 register file, clk_core met at 105.24 MHz on seed 4, below release
       1.1's 108.59. The worst path started at a carrier's registered receive reset and ran through
       slot control's descriptor decision, eight LUT levels, into its live list.
     - moderate
     - The descriptor push is formed from a flag registered with the offset and a registered
       live-list space flag, and a late descriptor's offset is compared with the mismatch offset
       plus one kept beside it. Each new register has a simulation check against the expression it
       replaces.
     - ``runs/2026-12-21-slot-control-push.md`` (seeds 3 and 4 at 116.86 and 113.11 MHz), the seeds
       of the release 1.2 run. The live-list space flag's three-context branch is not reached by
       any test.
   * - R2-8
     - With the output crossing's word-clock end asserting on a clock edge, a frame that runs out
       of data in the two or three word-clock cycles before its cut flag is marked LATE, but the
       late toggle's core end was already in reset, so FRAME_LATE did not count it.
     - minor
     - The late toggles take the output link reset and the board reset through a bridge of their
       own, so the pulse is counted whatever the core reset does.
     - argued. The frame checkers compare LATE frames with FRAME_LATE in every case, and no case
       places a frame running out of data in that window.

Release 1.3 reading
-------------------

R3-1 to R3-6 come from reading release 1.2 (commit 0f1e382) as a product before the reserved
resources were added.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R3-1
     - clk_core on seed 1 fell to 107.52 MHz, below release 1.1's worst seed, on the frame
       writer's scatter path (7.28 of 9.30 ns in routing), and the reserved resources add logic to
       that unit.
     - moderate
     - The pattern gates are registered at the scan's start (DR-22). Alone at 120 MHz the carrier
       core then failed in the frame writer's claim and padding control, so the claim is prepared
       a cycle ahead and the last padding word found from registered compares, each with a
       simulation check.
     - ``runs/2026-12-21-mask-ooc.md`` (the carrier core alone meets 120 MHz on four seeds). The
       first implementation did not route, because of the blocked-PRB load of the RE mask
       (``runs/2026-12-21-pattern-routing.md``). With the banks in the mask units' memories every
       seed routes and meets every clock (``runs/2026-12-21-release-1.3b.md``).
   * - R3-2
     - No case brought slot control's live list to three contexts, so its space flag branch and
       planted fault 11 were unchecked.
     - moderate
     - ``ci_reacquire_mid_frame.yaml`` holds three live contexts in every carrier for about 7.5 us
       (a re-acquisition while the writer pads out the last frame of the slot before at R0 =
       20,000). Four contexts cannot occur, because a push at three needs the context register's
       ready, which rises only in the cycle in which a finished context leaves the list. The space
       flag therefore never falls, and its branch stays with its simulation check.
     - ``tests/cases/ci_reacquire_mid_frame.yaml``, planted fault row 11, now caught
   * - R3-3
     - The output crossing reset's bound (the word-clock end catches a core reset less than about
       16 ns after the core end) rested on one routed delay.
     - minor
     - The crossing check reads the routed arrival of the core reset at every transmit bridge's
       word-clock end and fails above the bound, which it takes from the clock and reset plan.
       The release runs it on every routed seed.
     - ``make crossings`` (its self-test fails a 0.1 ns bound), release step ``crossings``
   * - R3-4
     - A host read during the board reset returns all ones, which the interface did not state.
     - minor
     - The interface states it.
     - none, a documented value. The generator does not read during a board reset.
   * - R3-5
     - A board reset in mid-run followed by a late COMMIT, and a COMMIT in the cycle of an
       unconfigured carrier's first bind, were not simulated at the top level.
     - minor
     - Both are cases. The second times its COMMIT write to land in the cycle of every carrier's
       first bind, and the testbench fails the case unless the write and all four binds fall in
       one core cycle.
     - ``tests/cases/ci_board_reset_commit.yaml``, ``tests/cases/ci_commit_at_bind.yaml``
   * - R3-6
     - The transmit count's synchronizer, the QSPI tasks of the two host testbenches and the
       testbench's R0 history were each written twice.
     - note
     - ``gray_sync`` takes a two-cycle decode option in place of its copy (shown equivalent by
       induction in Yosys), both host testbenches include one set of QSPI tasks, and the
       testbench keeps one R0 history with one lookup.
     - ``tests/unit/tx/run.sh``, ``tests/unit/top/run.sh``, every case
