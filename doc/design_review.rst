Design review
=============

The architecture was reviewed before any design work by working concrete cases through it: rates,
buffer depths, clock crossings, resources and pins. Every finding below comes with the case that
fails. Findings DR-1 to DR-12 come from that review. SR-1 to SR-6 come from a second reading of the
plan, in which nothing was run. A-1 to A-4 record the architecture changes made since, each with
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
     - ``tests/unit/selector/run.sh`` runs the selector with ten rows. The full-rate run at
       Qm = 10 is open until the 1024QAM release.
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

The review also worked through the following and found them sound: the link budgets (3.0 of
3.15 Gb/s in, 1.18 of 1.6 Gb/s out), compacted indexing with k0 inside the fillers and under
LBRM, the 32-bit window supply at every Qm, wrapping when E is much larger than Ncb', the
first-symbol latency with the cut-through reader behind the fill, the LUT, EBR and multiplier sums,
the two-PLL argument, and the pin names and banks against the Trellis database. The CI run time was
not assessed.
