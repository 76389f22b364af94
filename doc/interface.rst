fallow-rm interface
===================

This document gives everything that you see at the board's pins and registers: the ports, both link
formats, the sender's obligations, the symbol frames, the host protocol and the register map.

Ports
-----

LVDS ports are listed by their true (P) pin. The complement pin is implied by the pair.

==============  =====  =====  ==========  ====================================================
Port            Dir    Width  Standard    Function
==============  =====  =====  ==========  ====================================================
clk_ref         in     1      LVCMOS33    25 MHz reference oscillator
rst_n           in     1      LVCMOS33    board reset, asynchronous, active low
slot_strobe     in     1      LVCMOS33    slot strobe from the radio timing unit, rising edge
irq             out    1      LVCMOS33    interrupt, active high
qspi_sck        in     1      LVCMOS33    host QSPI clock, up to 50 MHz
qspi_cs_n       in     1      LVCMOS33    host QSPI chip select, active low
qspi_io         inout  4      LVCMOS33    host QSPI data
rx0_clk         in     1      LVDS        input link 0 forwarded clock, 250 MHz
rx0_data        in     8      LVDS        input link 0 lanes, 500 Mb/s
rx1_clk         in     1      LVDS        input link 1 forwarded clock, 250 MHz
rx1_data        in     8      LVDS        input link 1 lanes, 500 Mb/s
rdy             out    4      LVCMOS25    ready of carrier c (bit c), high when the sender may send
tx0_clk         out    1      LVDS        output link 0 forwarded clock, 250 MHz
tx0_data        out    4      LVDS        output link 0 lanes, 500 Mb/s
tx1_clk         out    1      LVDS        output link 1 forwarded clock, 250 MHz
tx1_data        out    4      LVDS        output link 1 lanes, 500 Mb/s
==============  =====  =====  ==========  ====================================================

Line coding
-----------

Every lane of every link runs at 500 Mb/s, double data rate on a 250 MHz forwarded clock whose edges
sit in the middle of the 2 ns bit (centre-aligned). Every lane is 8b/10b coded as in IEEE 802.3
clause 36, with its own running disparity starting negative, and each code group is sent bit a
first. A column is one character on every lane of the link, and lane i carries byte i of the column.

===========  ===============================================================
Character    Use
===========  ===============================================================
K28.5        idle column of an input link, idle column of output channel 0
K28.1        idle column of output channel 1
K27.7        start column
K29.7        end column
===========  ===============================================================

The receiver aligns each lane on the K28.5 comma. Input lanes may be skewed by up to 2 bit periods
against each other at the pins. At zero trims every lane must be centre-aligned to the forwarded
clock within the input budget of the I/O timing document, and the skew is absorbed in whole bits.
The trims of each lane's input delay (see Link margining) move its sampling point in taps.

Input link
----------

An input link has eight lanes, so a column holds 64 bits (byte i of the little-endian column is lane
i). A frame is a start column, a header column, the payload columns, a CRC column and an end column.
At least two idle columns separate two frames. The CRC column holds the CRC-32 of IEEE 802.3 (the
reflected polynomial 0xEDB88320, initial value and final XOR all ones, as zlib computes it) over the
header and payload bytes in transmission order, little-endian in bytes 0 to 3. Bytes 4 to 7 are zero
and are not covered.

=========  ==============================================================
Byte       Header field
=========  ==============================================================
0          frame type: 1 descriptor, 2 codeblock
1          carrier, 0 to 3 (link 0 carries 0 and 1, link 1 carries 2 and 3)
2 to 3     frame number, 0 to 1,023
4          slot number, 0 to 9
5          codeblock index, 0 to 63 (0 in a descriptor)
6 to 7     payload length in columns (4 for a descriptor, ceil(Ncb / 64) for a codeblock)
=========  ==============================================================

The descriptor payload is 32 bytes. Bit b of the payload is bit b mod 8 of byte b / 8.

==========  ======================================================================
Bytes       Field
==========  ======================================================================
0 to 13     PRB bitmap, bit p set when PRB p (0 to 105) is allocated, bits 106 to 111 zero
14          first symbol S (0 to 13)
15          number of symbols L (1 to 14), S + L <= 14
16 to 17    DMRS symbol bitmap, bit l set when symbol l holds DMRS, bits 14 and 15 zero
18          bit 0: two CDM groups without data (0 means one), bit 1: MBSFN subframe, others zero
19          Qm (2, 4, 6, 8 or 10)
20          layers (1 to 4)
21          base graph (1 or 2)
22 to 23    Zc (2 to 384)
24 to 25    K'
26 to 27    Ncb
28          redundancy version (0 to 3)
29          number of codeblocks C (0 to 64)
30 to 31    reserved-resource selection (16 bits, little-endian): bits 0 to 3 select PRB
            and symbol patterns 0 to 3, bits 4 to 11 select RE patterns 0 to 7, bits 12 to
            15 zero
==========  ======================================================================

A descriptor is bad when a field is out of its range (bits 12 to 15 of bytes 30 and 31 included),
when K' < 2 Zc or K' > K, when the fillers do not lie inside the buffer (fs + F > Ncb), when Ncb > N
or when Ncb - F < 64. It is also bad when C > 0 and nPRB x 12 x layers x Qm exceeds 40,704 bits,
with nPRB the number of bits set in the PRB bitmap (the symbol limit of the specification). At
Qm = 10 this allows four layers over at most 84 PRBs. A bad descriptor makes an empty slot (status EMPTY and
BAD_DESCRIPTOR) and is counted in BAD_DESC and SLOT_EMPTY, not in DESC_BOUND.
The symbol limit does not apply when C = 0, so a descriptor that keeps Qm = 10, four layers and all
106 PRBs with C = 0 is good, and its slot goes out with status zero.

The selected patterns apply to this slot alone and come from the carrier's pattern tables (see
Reserved resources). A descriptor that leaves bytes 30 and 31 at zero is rate-matched around the
DMRS and the LTE CRS only, as in release 1.2. Because reserved REs carry no data, a slot whose
patterns leave fewer REs than codeblocks (Q < C) is a bad descriptor.

The codeblock payload is the circular buffer d[0] to d[Ncb - 1] of 38.212 section 5.4.2.1, bit k of
the payload being d[k], with the filler positions sent as zeros and zero padding to a whole column.

Sender obligations
~~~~~~~~~~~~~~~~~~

* Each carrier's input for a slot is its descriptor followed by its codeblocks in index order.
* The two carriers of a link are interleaved frame by frame.
* Slot n's input begins at strobe n, or earlier under the run-ahead rule below.
* A carrier's codeblock frames wait while its rdy pin is low. After rdy falls the sender may finish
  the frame in flight and start at most one more frame of that carrier, which is at most 50,816
  bits (assumed sender figure).
* Descriptor frames never wait for rdy.
* Once strobe n + 1 has passed, the sender drops the unsent frames of slot n.
* A slot's input bits (the sum of Ncb over its codeblocks) stay within three times its output bits
  G, which leave out the reserved REs. The input budget assumes this ratio, so the DU must count the
  slot's reserved REs when it chooses the code rate.

Under the run-ahead rule the sender may begin slot n + 1's input early, once every frame of slot n
has been sent and strobe n plus R0 has passed, with R0 read from the R0 register. It never runs more than one slot
ahead, so slot n + 1's input never begins before strobe n + R0. The board's bind deadline of slot n
lies R0 - 16 core cycles after the slot start, so the sender's mark always falls after it.

The board holds a descriptor that names the next slot until that slot starts and binds it then.
Its codeblocks go into the store behind the current slot's, bounded by rdy, and the datapath starts
them when the slot starts. Input that begins exactly at the strobe stays legal. The latency limit of
the first symbol frame (150 us) is stated for that case, and the specification's Timing section
gives what run-ahead adds to the input budget.

The mark keeps its margin to the deadline only when the sender also keeps to these rules:

* The sender's R0 must never be smaller than the board's. The board reset (rst_n) restores R0 to
  its default of 7,650 cycles, so after one the sender uses 7,650. A core reset alone keeps R0.
* The sender takes a new R0 only after the host has read it back from the board. A write that the
  board refused (IRQ_STATUS bit 7) or ignored (out of range) then reads back the old value, and the
  sender keeps it.
* The board loads R0 at each slot start. After the host changes R0, the sender uses the larger of
  the old and the new value for the slot in progress, and the new value from the next slot on.
* The sender times its mark from its nominal start of slot n, which is the last strobe it sent
  plus 1 ms for every slot since. That is where the flywheel places a slot whose strobe is missing.

A descriptor of the next slot that arrives before the current slot's bind deadline is still held
while the board has a slot count. As the first descriptor after a reset, however, it sets the count
to its own number, so that slot goes out one slot early. The board then binds correctly again from
the third slot on (see Slot numbering and binding in the specification).

A receive reset clears the store and the event FIFO of both carriers of the link, and with them the
next slot's descriptor and codeblocks if the sender had already sent them. It happens when the
link's forwarded clock stops (see Errors and recovery in the specification). The board holds rdy of
both carriers of the link low from the reset until the clock runs again and the lanes are aligned,
counts the reset in CLOCK_LOSS and shows it in LINK_STATUS (clock present low). After its forwarded
clock has stopped, the sender waits until it has seen rdy of both carriers low and then high again.
If the next slot's strobe has not passed by then, it sends that slot's input again from its
descriptor, and the board holds or binds it as usual. The rdy pins alone do not tell a receive reset
from a long stall of the store, so the sender learns of the stop from its own clock output or from
the host.

Moving the strobe later by more than the window is a limit of run-ahead. The board takes the moved
strobes as strays and keeps the old phase until the third one re-acquires. A run-ahead sender that
times its marks from the moved strobes has its next slots bound on the old phase, so they go out up
to the size of the move early with good status, and the slot that the re-acquisition cuts goes out
empty. With input at the strobe the same move costs two empty slots and no early ones, so send at
the strobe from the slot before a move until the board has re-acquired (three slots). A strobe moved
earlier is not affected.


Output link
-----------

An output link has four lanes, so a column holds one 32-bit word (byte i is lane i). Columns alternate
between channel 0, which carries the link's even carrier, and channel 1, which carries the odd one.
Idle columns mark the parity: K28.5 on channel 0 and K28.1 on channel 1. Each channel therefore has
0.8 Gb/s.

One symbol frame is sent on a carrier's channel for every symbol of every slot. A frame is a start
column, the header words H0 to H6, the mask words, the data words, the trailer word, the CRC word and
an end column.

=====  ===================================================================================
Word   Content
=====  ===================================================================================
H0     byte 0 carrier, byte 1 symbol (0 to 13), byte 2 slot number, byte 3 zero
H1     bits 15 to 0 frame number, byte 2 Qm (2 to 10), byte 3 layers (both zero when npos = 0)
H2-H5  PRB bitmap, bit j of H2 is PRB j, bit j of H3 is PRB 32 + j and so on, zero when npos = 0
H6     bits 15 to 0 npos, bits 31 to 16 ndw
=====  ===================================================================================

A data symbol has npos = 12 x nPRB RE positions, numbered in frequency order over the allocated PRBs,
and every other frame has npos = 0. The mask has ceil(npos / 32) words, and bit p (bit p mod 32 of
word p / 32) is set when position p carries data. The data field has ndw = ceil(npos x W / 32) words
with W = Nl x Qm (2 to 40 bits), and position p occupies field bits p W to p W + W - 1 (bit b is
bit b mod 32 of word b / 32). Layer v's Qm-bit group occupies bits v Qm to v Qm + Qm - 1 of its
position. Positions without data and the padding are zero. Because of the symbol limit, npos x W is
at most 40,704 and ndw at most 1,272. The CRC word is the CRC-32 of the input link over H0 to the
trailer, byte 0 of each word first, little-endian.

The trailer's byte 0 is the frame status, and bytes 1 to 3 are zero.

===  ==============  =========================================================================
Bit  Name            Set when
===  ==============  =========================================================================
0    EMPTY           the slot has no data: no descriptor was bound, the descriptor was bad,
                     the slot failed, or the carrier is unconfigured (see Register map)
1    INPUT_ERROR     the slot failed on its input link (CRC, code, alignment, clock, overflow,
                     missing codeblock)
2    BAD_DESCRIPTOR  the slot's descriptor was bad
3    LATE            the frame's data was not complete when the transmit link read it, or the
                     frame started later than its release because the channel was busy
4    ABORTED         the frame was cut by a failure while it was being written, or by a core
                     reset while it was being sent
5    CUT             a reacquisition of the strobe cut the slot short and released the frame
                     at once, without data
===  ==============  =========================================================================

A status of zero marks a good frame. Symbols outside [S, S + L) of a good slot and every symbol of a
slot with C = 0 have npos = 0 and status zero.

A frame whose writing has not begun at its release leaves at once as a frame without data (npos 0)
with LATE, and its data is dropped. A frame that runs out of written words while it is sent goes on
at its declared length with zeros from the first word not written, and with LATE.

Frames at a core reset
~~~~~~~~~~~~~~~~~~~~~~

While the output link runs, every frame leaves whole. A core reset alone (a PLL A lock loss) clears
the symbol buffer and the releases but not the output link, so a frame that is leaving is finished at
the length its H6 declares. Its status is in the trailer, after the data, and its header may already
have gone out. The frame is completed as follows:

* Every word that the channel reads from the symbol buffer after the reset begins is sent as zero.
  The word read just before it can still go out as read.
* If H6 is among the zero words, npos and ndw are zero, so the trailer follows H6.
* The trailer carries ABORTED together with the status of the release. It carries LATE only when
  FRAME_LATE counts the frame.
* The CRC word covers the words as sent, and the end column follows.

A frame that does not come from the buffer (an empty or CUT frame, for example) is sent unchanged.
No frame starts while the core is in reset. The rest of the slot is not sent, because the slot timer
waits for the next strobe, and the next slot can go out empty (see Resets in the specification).
The board reset and a PLL B lock loss reset the output link itself, and then the frame in flight
stops at once and the link restarts with idle columns.

Release timing
~~~~~~~~~~~~~~

The start column of symbol k's frame leaves the board at the strobe plus R0 plus t_k (see the
specification) plus a fixed pipeline delay. The delay is the same in every slot within one core cycle
and one column of the channel (51 ns together). Frames marked CUT leave early, one after another, and
a frame that leaves later than its release is marked LATE.

Host interface
--------------

The host reaches the registers through a QSPI slave in SPI mode 0. Every phase uses all four lines,
most significant nibble first, with IO3 carrying the nibble's most significant bit.

===========  ============  ======================================================================
Command      Code          Phases after the command byte (2 SCK cycles)
===========  ============  ======================================================================
write        0x38          16-bit address (4 cycles), 32 data bits (8 cycles)
read         0xEB          16-bit address (4 cycles), 8 dummy cycles, 32 data bits from the board
===========  ============  ======================================================================

The board samples command, address and write data on the rising SCK edge, and the host launches them
on the falling edge. Read data are launched on rising edges as well, each nibble on the edge at which
the host samples the previous one, so a host that samples on the rising edge reads at full speed.
The logic is cleared while CS_n is high, so each transaction starts with the command.

The read turns the bus around during the dummy cycles. Rising SCK edges are counted from 0 at the
first command edge.

==================  ==========================================================================
Rising SCK edge     Read transaction
==================  ==========================================================================
0 and 1             command, driven by the host
2 to 5              address, driven by the host, which then releases the IO lines
6 to 11             first six dummy cycles, the lines are not driven
12                  seventh dummy cycle, the board turns its drivers on
13                  last dummy cycle, the board launches the most significant nibble
14 to 21            the host samples one nibble at each edge, and the board launches the next
                    one at the same edge up to edge 20
22                  the board releases the lines if CS_n is still low
==================  ==========================================================================

The host must release the IO lines before edge 12. The board keeps the last nibble on the lines
until CS_n rises or edge 22 arrives, and it releases them as soon as CS_n rises, so CS_n may rise at
the host's last sampling edge or at any time after it. The following host figures are assumed, not
measured.

================================================  ========
Host timing (assumed)                             Value
================================================  ========
SCK frequency                                     <= 50 MHz
CS_n low to first SCK rising edge                 >= 10 ns
CS_n high between transactions                    >= 100 ns
setup of read data before the rising SCK edge     <= 2.0 ns
hold of read data after the rising SCK edge       <= 1.0 ns
================================================  ========

The I/O timing budget derives the read margins from these figures.

The request reaches the core through a toggle and two flops, about 33 ns, and the address and data
stay in their flops until the next transaction, so the 100 ns gap covers the capture. The 8 dummy
cycles (160 ns at 50 MHz from edge 5 to edge 13) cover the read. While the core domain is in reset a write is refused
and a read returns the register value (see Register map).

Addresses 0x800 to 0x8FF go to the clock monitor instead, over a request path of their own on the
oscillator clock, and every other address goes to the register file alone. You can therefore read
and clear the monitor while clk_core is stopped or the board reset is held (see Clock monitor). The
monitor answers a read within three oscillator cycles (45.5 ns at the slow end of the oscillator's
tolerance), which the dummy cycles also cover.

Register map
------------

Registers are 32 bits wide at word-aligned byte addresses. Counters wrap at 2^32, except the
snapshot counters of the input lanes, which saturate. An unmapped or unaligned address reads 0 and
ignores writes.

====================  =================  ======  ==============================================================
Address               Name               Access  Content
====================  =================  ======  ==============================================================
0x000                 ID                 RO      0x46524D31
0x004                 CONTROL            WO      bit 0 COMMIT: for every carrier, take CRS_SHADOW, fill the pattern
                                                 bank that is not current from the pattern shadow, then switch
                                                 CRS_ACTIVE, the current bank and CONFIGURED at once, 32 core cycles
                                                 after the COMMIT is taken (see Pattern tables)
0x008                 R0                 RW      release offset in core cycles, board reset 7,650, writes outside
                                                 1,000 to 20,000 are ignored
0x00C                 WINDOW             RW      strobe window in core cycles, board reset 90, writes of 6,000 or
                                                 more or of R0 - 16 or more are ignored
0x010                 IRQ_STATUS         RW1C    bit 0 slot error, 1 late frame, 2 strobe missing or stray,
                                                 3 alignment loss, 4 input or transmit clock loss, 5 core
                                                 reset, 6 bad descriptor, 7 refused write
0x014                 IRQ_MASK           RW      irq is high when a set IRQ_STATUS bit is enabled here, bits 7-0,
                                                 board reset 0
0x018                 LINK_STATUS        RO      bit 0 rx0 aligned, 1 rx1 aligned, 2 rx0 clock present,
                                                 3 rx1 clock present, 4 timing locked, 5 tx clock running,
                                                 6 core running (out of reset)
0x01C                 VERSION            RO      release number, bits 31-16 major, 15-0 minor: 0x00010004
0x020                 STROBE_MISSING     RO      missing strobes
0x024                 STROBE_STRAY       RO      stray strobes
0x028                 REACQUIRE          RO      reacquisitions of the strobe phase
0x02C                 CORE_RESET         RO      core resets alone (PLL A lock losses) since the board reset
0x030                 COMMIT_STATUS      RO      bit c: carrier c has a COMMIT pending or filling, from the COMMIT
                                                 write to the cycle before its switch, bit 8 + c: carrier c's
                                                 current pattern bank, which changes at the switch
0x100 + 0x40 c        CRS_SHADOW         RW      bits 2-0 ports (0, 1, 2, 4), 6-4 v-shift, 14-8 LTE RBs,
                                                 27-16 LTE DC subcarrier, board reset 0
0x104 + 0x40 c        CRS_ACTIVE         RO      as CRS_SHADOW, and bit 31 CONFIGURED (a COMMIT has switched since
                                                 the board reset)
0x108 + 0x40 c        DESC_BOUND         RO      descriptors bound, counted once the slot's REs are counted
                                                 (a few microseconds after the bind)
0x10C + 0x40 c        DESC_DROPPED       RO      descriptors dropped (past, duplicate, late)
0x110 + 0x40 c        CB_DROPPED         RO      stored codeblocks that the core discards (slot not bound or
                                                 failed, not a slot cut by a reacquisition)
0x114 + 0x40 c        SLOT_EMPTY         RO      slots sent empty
0x118 + 0x40 c        SLOT_ERROR         RO      slots failed on an input error
0x11C + 0x40 c        BAD_DESC           RO      bad descriptors
0x120 + 0x40 c        FRAME_LATE         RO      frames with LATE, each counted once, also when an output test
                                                 mode discards them
0x124 + 0x40 c        CRC_ERROR          RO      frames with a CRC error
0x128 + 0x40 c        OVERFLOW           RO      store overflows
0x12C + 0x40 c        MISSING_CB         RO      missing codeblocks
0x130 + 0x40 c        RX_CB_DROPPED      RO      codeblock frames with a good CRC that the receive link does not
                                                 store (other slot, no open slot, wrong index, store full)
0x200 + 0x10 l        CODE_ERROR         RO      columns of input link l with a code or disparity error, free
                                                 from the first error of a burst until the link has aligned
                                                 again
0x204 + 0x10 l        ALIGN_LOSS         RO      alignment losses of input link l
0x208 + 0x10 l        CLOCK_LOSS         RO      forwarded clock losses of input link l
0x400 + 0x80 c        PATTERN            RW      carrier c's pattern shadow, 32 words (see Pattern tables), board
                                                 reset 0
0x600                 LINK_TEST          RW      test mode, bit 0 input link 0, 1 input link 1, 4 output link 0,
                                                 5 output link 1, board reset 0 (see Link margining)
0x604                 LINK_TEST_STATUS   RO      bits 0-1 input link l in test mode, 4-5 output link l sending
                                                 the pattern, 8-9 input link l trims applied, 12-13 output link
                                                 l clock trim applied, 16-17 input link l snapshot done
0x608                 SNAPSHOT           W/R     write: bit 0 link l, bit 1 clear, requests a snapshot of input
                                                 link l. Read: bit 0 link and bit 1 clear of the last request,
                                                 bit 8 its snapshot done. Board reset 0
0x60C                 TX_CLOCK_TRIM      RW      bits 7-0 output link 0, 15-8 output link 1 clock trim, signed
                                                 taps, board reset 0. Read adds bits 16-17 reached and 20-21
                                                 limit of link l
0x610 + 4 l           TX_DISCARDED       RO      frames of output link l read out and discarded in test mode
0x640 + 0x20 l + 4 i  RX_TRIM            RW      bits 7-0 trim of input link l lane i, signed taps, board reset
                                                 0. Read adds bit 16 reached and bit 17 limit
0x680 + 0x20 l + 4 i  SNAP_LANE          RO      snapshot of input link l lane i: bits 15-0 errors, 16 locked,
                                                 17 dropped, 18 no pattern
0x6C0 + 4 l           SNAP_BITS          RO      bits observed on each lane of input link l at its snapshot
0x800                 CLOCK_STATUS       RO      bit 0 reference running, 1 PLL A locked, 2 PLL B locked, 3 core
                                                 clock running (see Clock monitor)
0x804                 CLOCK_EVENTS       RW1C    bit 0 reference stopped, 1 PLL A lock lost, 2 PLL B lock lost,
                                                 3 core clock stopped, monitor reset 0
0x808                 CLOCK_MASK         RW      irq is also high when a set CLOCK_EVENTS bit is enabled here,
                                                 bits 3-0, monitor reset 0
====================  =================  ======  ==============================================================

The register file, the counters and the request path from the QSPI slave into it are reset by the
board reset (rst_n) alone, so a core reset alone (a PLL A lock loss) keeps the configuration, the
interrupt mask and status and every count. When the core leaves such a reset it runs with the
committed CRS_ACTIVE and the host's R0 and WINDOW, CORE_RESET counts one and IRQ_STATUS bit 5 is set,
and every carrier is exact again from the second slot after the reset with no host access. The core
reset that follows the board reset is not counted.

While the core is in reset, reads return the register values, and every write is refused: no
register changes, and IRQ_STATUS bit 7 is set. During the board reset, which also resets the core, a
read returns all ones (0xFFFFFFFF) instead, because the read data register is held at that value.
A write is admitted only when a two-flop synchronizer
of the core reset shows the core out of reset, which it does two core cycles after the core reset
ends, and an admitted write is applied whole. A write in the first two cycles of a core reset can
still be admitted. Events that happen in the core while it is in reset (a code error, an alignment
loss, a late frame or a dropped codeblock) are not counted, except an input clock loss. When the core leaves a reset, an
R0 or WINDOW outside its write range is set back to its board-reset value.

After the board reset every carrier is unconfigured until the switch of its first COMMIT, which is
distinct from a configuration with zero CRS ports. An unconfigured carrier sends every slot as an
empty slot with status EMPTY, whatever its descriptor, and drops the slot's codeblocks. The slot is
counted in SLOT_EMPTY and its codeblocks in CB_DROPPED, and its descriptor is not counted in
DESC_BOUND. An unconfigured carrier uses no pattern bank, so its first COMMIT is taken in its write
cycle T and switches in cycle S = T + 32 (see Pattern tables). A slot whose descriptor is bound in S
or later is rate-matched with the committed CRS_ACTIVE and patterns, and one bound in S - 1 or
earlier still goes out empty.

A bad descriptor sets IRQ_STATUS bit 6 besides BAD_DESC. Every event reaches the counters and
IRQ_STATUS two core cycles after it happens in the core.

Pattern tables
--------------

Each carrier keeps four PRB and symbol patterns and eight RE patterns, which the descriptor's bytes
30 and 31 select slot by slot. An RE of an allocated PRB p (the carrier's PRB index, 0 to 105) at
subcarrier k (0 to 11) of that PRB and symbol l is reserved when one of the following holds, and a
reserved RE carries no data.

* A selected PRB and symbol pattern has bit p of its PRB bitmap and bit l of its symbol bitmap set.
* A selected RE pattern has first <= p < first + count, p on its step, bit k of its subcarrier
  mask and bit l of its symbol bitmap set. Step 0 takes every PRB, 1 the even PRBs, 2 the odd PRBs,
  and 3 none.

Reserved REs remain RE positions of the symbol frame, so npos is still 12 x nPRB and only their
mask bits and data are zero. An RE that is DMRS, CRS or reserved for several reasons is counted once.
A symbol inside [S, S + L) whose REs are all reserved goes out with its npos positions, no data and
status zero.

The host writes a pattern shadow of 32 words per carrier at 0x400 + 0x80 c. Bits that the table
does not name are ignored on write and read as 0.

=============  ===============================================================================
Offset         Content
=============  ===============================================================================
0x00 + 0x10 p  PRB and symbol pattern p (0 to 3): bit j is PRB j, for PRBs 0 to 31
0x04 + 0x10 p  PRBs 32 to 63
0x08 + 0x10 p  PRBs 64 to 95
0x0C + 0x10 p  bits 9-0 PRBs 96 to 105, bits 29-16 symbol bitmap (bit 16 + l is symbol l)
0x40 + 0x08 r  RE pattern r (0 to 7): bits 6-0 first PRB, 14-8 PRB count, 17-16 step
0x44 + 0x08 r  bits 11-0 subcarrier mask (bit k is subcarrier k), bits 29-16 symbol bitmap
=============  ===============================================================================

Each carrier has two pattern banks, one of them current. Both RE mask units of the carrier hold
both banks in a memory of their own, and the scan of every symbol reads its patterns from there. A
bound slot keeps the bank that was current at its bind, together with its CRS copy.

A COMMIT is taken for a carrier when the bank that is not current is free, normally in the COMMIT's
own write cycle. Call the cycle of the take T. The board then fills that bank from the pattern
shadow, one 32-bit word a cycle, and switches. The switch cycle S = T + 32 is the first cycle in
which the filled bank is current, CRS_ACTIVE holds the COMMIT's CRS values and CONFIGURED is set. A
descriptor bound in S or later takes the new patterns and CRS, and one bound in S - 1 or earlier
takes the old ones. No slot reads a bank while it is filled, so no slot sees a bank change.

S - T is 32 core cycles (355.6 ns). The shortest QSPI write transaction is 10 ns of CS_n setup, 14
SCK cycles of 20 ns and 100 ns with CS_n high, which is 390 ns or 35.1 core cycles. A fill is
therefore shorter than one write transaction, and at most one host write can arrive while it runs.

A slot uses its bank from its bind until its last frame is released, and only when its descriptor
passed the checks at the bind (C = 0 and Q < C included) and selects at least one pattern. The bank
that stops being current at a switch also counts as used from S to S + 3, because the use of a slot
bound in S - 1 reaches the COMMIT decision that much later. A COMMIT written while the bank it would
fill is used, or while a fill runs, is pending. It is taken in the first cycle in which no fill runs
and the bank that is not current is free, so after a switch it is taken at S + 4 at the earliest.
COMMIT_STATUS bit c reads 1 from the COMMIT's write until the cycle before its own switch and 0 from
that switch on, unless another COMMIT is pending by then. Bit 8 + c changes at the switch.
A read issued straight after a COMMIT write can be taken before S and then returns the old
CRS_ACTIVE and CONFIGURED, so poll COMMIT_STATUS until bit c clears before you read them back.

While a COMMIT is pending, every write to the carrier's pattern shadow is refused (IRQ_STATUS bit 7,
the shadow keeps its value). A fill refuses nothing. A pattern write admitted during a fill waits
and is applied to the shadow at the end of S, so the fill under way leaves it out and the next
COMMIT takes it. Its word reads back with the new value as soon as the write is admitted.
CRS_SHADOW writes are always accepted.

Every COMMIT write loads each carrier's pending CRS copy from CRS_SHADOW, so a second COMMIT while
one is pending replaces the CRS values to be taken. At the take the fill takes those values into a
copy of its own, which the switch applies. A COMMIT written during a fill therefore changes only
the pending copy, and the switch applies the CRS of the COMMIT that was taken.

A COMMIT that follows an earlier one across a slot start can be pending from that slot's bind until
the slot bound before the earlier COMMIT's switch has released its last frame. That is
R0 + 83,578 - 90,000 core cycles after the slot start, 13.6 us at the default R0, 150.9 us at
R0 = 20,000, and never for R0 below 6,422 cycles, so such a COMMIT is taken before the next bind.
Two COMMITs between the same two slot starts are different, and what counts is the first slot start
at or after the first COMMIT's switch. A second COMMIT written before that slot start stays pending
across it when R0 is 6,422 or more and patterns are selected. That slot binds the first COMMIT's
patterns and CRS, and the second takes effect one slot later. The host must therefore leave a slot
start between a COMMIT's switch and the next COMMIT when it wants their patterns in consecutive
slots. With bytes 30 and 31 at zero no slot uses a bank, and a COMMIT is taken in its write cycle,
except one written during a fill or from S to S + 3, which is taken at S + 4.

A fill that has started always runs to its switch. A core reset alone does not stop it, and it
pauses while the core clock is stopped, so an admitted COMMIT is never lost. A core reset alone also
keeps the shadows, the banks, the current-bank bits and a pending COMMIT, which is taken once the
reset has cleared the slots. The board reset stops a fill and clears the shadows, the current-bank
bits, the CRS copies and any pending COMMIT, so every carrier is unconfigured until its next COMMIT
switches. It leaves the bank memories undefined until a fill writes them, and no slot reads a bank
before that.

Link margining
--------------

Every input data lane passes a delay cell whose tap you set, and so does the forwarded clock of
every output link. You can send and check a test pattern on every lane, measure the eye of each
input lane, and move its sampling point to the centre of the eye. The output clock's edges move
against its data in the same way. At zero trims the board samples and sends exactly as release 1.3
did.

Trims
~~~~~

A trim is a signed number of taps relative to the delay's start value, about 25 ps a tap (assumed).
The delay has 128 taps (0 to 127), so the range of a trim depends on the start value.

===================  ===========  ============
Delay                Start        Trim range
===================  ===========  ============
input link 0 lanes   11 taps      -11 to +116
input link 1 lanes   29 taps      -29 to +98
output clock lanes   40 taps      -40 to +87
===================  ===========  ============

The delay moves one tap every 32 word-clock cycles (256 ns), so it crosses the whole range in about
33 us. A lane reports reached (RX_TRIM bit 16, TX_CLOCK_TRIM bit 16 + l) when its delay equals the
trim. A lane asked for a trim beyond its range stops at the end and reports limit (RX_TRIM bit 17,
TX_CLOCK_TRIM bit 20 + l). A trim later by up to a whole UI (80 taps) only moves the bit that is
sampled first, which the comma alignment and the deskew absorb.

A delay moves only while its link carries no frames:

* an input link while it is in test mode, and in the realignment after a reset of its receive domain
  or after it leaves test mode, which waits for the delays before the comma search starts;
* an output link while it is in test mode, and in the transmit start-up after a reset of the
  transmit domain, which waits for both clock delays before the first frame.

A trim written at any other time is kept and applied at the next of these. The trims and test modes
are levels in the register file, and the register file exchanges them with each link domain in
rounds of about 8 core cycles and 5 word-clock cycles (130 ns). A link domain therefore takes them
again after every reset of its own, so a trimmed lane is trimmed again after a clock loss with no
host action.

LINK_TEST_STATUS bit 8 + l reads 1 when the last round with input link l took the current RX_TRIM
value of every lane of the link and the link reported every delay settled (reached or at its limit).
Bit 12 + l applies the same rule to the clock trim of output link l. After you write a trim, poll
that bit before you rely on the new sampling point. While a link domain is in reset, its rounds
return nothing settled and no test mode taken. While its clock is stopped no round completes, and
the status bits and the reached and limit flags keep the values of the last round.

The margining registers are on the board reset and follow the admission rules of the register file.
A core reset alone keeps them, and a write while the core is in reset is refused.

Test modes
~~~~~~~~~~

LINK_TEST bit l puts input link l in test mode. The link then acts on its carriers as a lock loss
does: an open slot fails, the rdy pins of its carriers fall, descriptors are ignored, and ALIGN_LOSS
and IRQ_STATUS bit 3 count and flag the loss. Its lanes are held, its delays move to their trims,
and each lane's checker compares the raw bits with PRBS-7. LINK_TEST_STATUS bit l reads 1 once the
link has taken test mode. While it is set, the sender must send PRBS-7 on all eight lanes. When you
clear the bit, the link moves its delays to the stored trims and realigns as after a lock loss.
PRBS-7 that still arrives can make a lane align and lose it again, which ALIGN_LOSS counts, so
return the sender to idle columns before you clear the bit. The link's carriers are exact again
within two slots of the sender's return to normal traffic, with no other host action.

LINK_TEST bit 4 + l puts output link l in test mode. The link enters and leaves test mode only
between slots, when both channels are idle with no release pending and the last frame that each
channel completed was symbol 13 of the latest slot whose symbol 0 it has sent (or none since the
reset), so the modulation device never receives
part of a frame or part of a slot. In test mode each of the four data lanes sends PRBS-7 raw at
500 Mb/s, and the clock lane keeps running. Each lane starts from its own generator state, loaded at
entry (lane 0 0x01, lane 1 0x22, lane 2 0x44, lane 3 0x08), so neighbouring lanes differ, and a
receiver must seed its checker from the received bits. The carriers keep running. Their frames are
read out of the symbol buffer and discarded, and TX_DISCARDED counts each frame that a channel
completes in test mode. LINK_TEST_STATUS bit 4 + l reads 1 while the link sends the pattern.

The pattern is PRBS-7 (x^7 + x^6 + 1), b[n] = b[n-6] XOR b[n-7], sent without 8b/10b. Neither test
mode touches the other link of its side, the shared transmit edge clock or the PLLs. Both are cleared
by the board reset and kept through a core reset.

Counters and snapshots
~~~~~~~~~~~~~~~~~~~~~~

Each input lane has a checker with an error counter, and each input link counts the bits observed on
each lane, 4 a word-clock cycle (500 Mb/s). The error counters saturate at 0xFFFF and the bit count
at 0xFFFFFFFF (after 8.6 s). They are cleared by a snapshot with its clear bit set and by a reset of
the link's receive domain, and never otherwise.

In test mode the checker seeds its own generator from seven received bits, refusing an all-zero
seed, and then requires 32 further bits to match before it locks. Once locked, it counts each bit
that differs from its generator once. It drops its lock and seeds again when 4 or more bits fail in
one window of 32 bits (8 words). The windows follow each other without gaps from the lock, and the
errors of the window that drops the lock stay counted. Before the lock nothing is counted. In normal
operation the checker counts each character with a code or disparity error once. A change of test
mode returns the checker to seeding.

A write to SNAPSHOT with bit 0 = l flips the snapshot request of input link l and sets its clear
bit to bit 1 of the write. At the next round the link copies the counters of all eight lanes and the
bit count into SNAP_LANE and SNAP_BITS at one word-clock edge. When the clear bit is set, it clears
the counters at that same edge, and events in that cycle count after the clear. The snapshot then
holds until the link's next snapshot, so the host reads it as stable data.

=====  ==========  ======================================================================
Bit    Field       Meaning
=====  ==========  ======================================================================
15-0   errors      bit errors (test mode) or character errors (normal operation)
16     locked      the checker was locked at the snapshot edge
17     dropped     the checker dropped a lock since the last clear
18     no pattern  the checker has not been locked at any time since the last clear
=====  ==========  ======================================================================

A lane passes an interval when errors = 0, locked = 1 and dropped = 0 in the snapshot that ends it.
Its bit error rate over the interval between a snapshot with clear and the next snapshot is errors
divided by SNAP_BITS. A lane that is stuck or open never locks and reports no pattern.

The snapshot of link l is done when the link has answered the last request, and LINK_TEST_STATUS
bit 16 + l and SNAPSHOT bit 8 (for the link of the last request) then read 1. Both read 1 after the
board reset. Wait for done before you read SNAP_LANE and SNAP_BITS and before you request the next
snapshot of the link, because a second request before the first is done can cancel it. A reset of
the receive domain sets the link's own copy of the request back to 0, so the first round after it
takes a snapshot when the request reads 1. That snapshot only refreshes SNAP_LANE and SNAP_BITS.

Eye scan
~~~~~~~~

To find the best trim of every lane of input link l, with a dwell of 65,536 bits a tap (131 us):

#. Set LINK_TEST bit l, leaving the other bits, and wait until LINK_TEST_STATUS bit l reads 1. The
   sender must send PRBS-7 on every lane from then on.
#. For each trim t from the lowest to the highest of the link's range (see Trims):

   #. Write t to RX_TRIM of all eight lanes and wait until LINK_TEST_STATUS bit 8 + l reads 1. A lane
      whose range does not reach t stays at its limit.
   #. Write SNAPSHOT with bit 0 = l and bit 1 = 1, and wait until SNAPSHOT bit 8 reads 1.
   #. Wait for the dwell.
   #. Write SNAPSHOT with bit 0 = l and bit 1 = 0, and wait until SNAPSHOT bit 8 reads 1.
   #. Read SNAP_LANE of the eight lanes and SNAP_BITS. Tap t is error-free for lane i when errors
      = 0, locked = 1 and dropped = 0.

#. For each lane, take the widest run of error-free taps that touches neither end of the range. Its
   centre becomes the lane's trim, the lower of the two middle taps for an even run and the lower
   run when two are equally wide. A lane without such a run is reported as not found and keeps its
   trim, because an eye cut by the range would give a centre up to a quarter of an eye off.
#. Write the chosen trims and wait until LINK_TEST_STATUS bit 8 + l reads 1. Return the sender to
   idle columns, then clear LINK_TEST bit l.

The range of 128 taps (3.2 ns at 25 ps a tap) holds a whole eye of up to 1.2 ns at any phase. With
the eight lanes scanned in parallel, a link takes about 20 ms. The output clock phase is scanned in
the same way on the receiving device, or on a loopback fixture that connects output link 0 to lanes
0 to 3 of input link 1 with both links in test mode.

Clock monitor
-------------

A monitor on the on-chip oscillator watches the 25 MHz reference, the lock of PLL A and PLL B and the
core clock. It keeps its registers on the oscillator clock, so you can read and clear them while
clk_core is stopped. The monitor and its request path in the QSPI slave are reset from rst_n through
a synchronizer on the oscillator clock, never by the board reset, which is released on clk_core and
so never ends when the reference is missing from power-up.

The oscillator runs at 310 MHz / 4, 77.5 MHz nominal, with a tolerance of +/-15 % (assumed). The
monitor judges the clocks in detection windows of 2,048 oscillator cycles.

==========================  ==========  ==========  ==========
Figure                      -15 %       nominal     +15 %
==========================  ==========  ==========  ==========
oscillator                  65.9 MHz    77.5 MHz    89.1 MHz
window                      31.1 us     26.4 us     23.0 us
stop flagged within         62.2 us     52.9 us     46.0 us
read answered within        45.5 ns     38.7 ns     33.7 ns
==========================  ==========  ==========  ==========

The reference and the core clock each drive a free counter, and the monitor watches its bit 3, which
changes every 320 ns on the reference and every 88.9 ns on the core clock. A clock counts as running
(CLOCK_STATUS bit 0 or 3) when that bit changed in the last window. A window without a change clears
the running bit and sets the event bit in CLOCK_EVENTS. A stop is therefore flagged at the end of the
first whole window after the synchronizer last showed a change, within two windows and three
oscillator cycles of the stop, which is 62.2 us at the slow end and below the 100 us limit. A running reference changes its bit at least 71 times in a window, so it is
never flagged at either end of the tolerance.

The reference's event bit is set at the end of every window without a change, so while the
reference stays stopped a clear holds only until the next window ends. The core clock's event bit
follows the same rule, but only once the core clock has been seen running since the monitor reset,
because PLL A locks after the monitor leaves reset. CLOCK_STATUS bits 1 and 2 are the PLL lock
signals after two flops, and CLOCK_EVENTS bits 1 and 2 are set when they fall. An event wins over a
clear of the same bit in the same cycle. The irq pin is high while a set IRQ_STATUS bit is enabled
in IRQ_MASK or a set CLOCK_EVENTS bit is enabled in CLOCK_MASK.

After the monitor reset CLOCK_EVENTS and CLOCK_MASK are 0, the running bits read 0 until the end of
the first window, and a read during the reset returns all ones. A board that powers up without the
reference shows CLOCK_EVENTS bit 0 within two windows, while the board reset is still held.

Accesses to any other address need clk_core. While it is stopped, a read of such an address
returns the last value that the register file loaded (all ones while the board reset is held), and
a write waits for the clock and is refused if the core is still in reset by then. Make at most one
such access while CLOCK_STATUS bit 3 reads 0, because a further access can cancel a waiting write,
which is then neither applied nor flagged.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Requests that meet
     - Outcome
   * - COMMIT taken in the cycle of a descriptor bind
     - the bind takes the old CRS_ACTIVE and bank, and so does every bind up to S - 1
   * - descriptor bind in the switch cycle S
     - the bind takes the new CRS_ACTIVE and bank
   * - COMMIT while the bank it would fill is in use
     - the COMMIT is pending, pattern shadow writes of the carrier are refused and CRS_SHADOW
       writes accepted
   * - pattern shadow write in the cycle a pending COMMIT is taken
     - the write is refused and flagged
   * - COMMIT during a fill
     - the COMMIT is pending and keeps its CRS apart from the fill's. It is decided after the
       switch and taken at S + 4 at the earliest.
   * - pattern shadow write during a fill
     - the write is accepted, applied at the end of S and left out of that fill. Read-back returns
       the new value at once.
   * - second COMMIT before the first slot start at or after the first COMMIT's switch
     - with R0 of 6,422 or more and patterns selected, the second COMMIT stays pending across that
       bind, which takes the first COMMIT's patterns and CRS
   * - COMMIT while a slot is being counted or scattered
     - no effect on that slot, which uses its own copy
   * - first COMMIT of an unconfigured carrier and a descriptor bind
     - a bind in S or later is rate-matched with the new configuration, and one in S - 1 or earlier
       goes out empty
   * - core reset alone during a fill
     - the fill runs on to its switch, pausing while the core clock is stopped
   * - board reset during a fill
     - the fill stops, and the carrier is unconfigured until its next COMMIT switches
   * - counter read in the cycle the counter increments
     - the read returns the value before the increment
   * - IRQ_STATUS write-one-to-clear and a new event
     - the event wins and the bit stays set
   * - descriptor and a reset of its rx or core domain
     - the descriptor is lost and the slot goes empty
   * - two descriptors for one slot
     - the first is bound, the second dropped and counted
   * - strobe inside the window and the flywheel's expected time in the same cycle
     - the strobe sets the phase
   * - two error events for one slot
     - the slot fails once, both are counted
   * - error in the input of a held next slot
     - that slot fails when it starts, the current slot is not affected
   * - held descriptor and a reset of its rx domain
     - the descriptor and the stored codeblocks are lost, and the slot goes out empty with
       INPUT_ERROR
   * - reacquisition and a frame of the cut slot in flight
     - the frame is sent whole, the cut slot's pending releases follow as short frames with CUT
   * - a release and a busy channel (after a reacquisition with R0 below 5,430 cycles)
     - the frame is sent whole once the channel is free, marked LATE
   * - core reset alone and a frame in flight
     - the frame is sent at its declared length with the words after the reset as zeros and
       ABORTED
   * - host write and a core reset
     - the write is applied whole if the synchronized core reset shows the core running, or
       refused and flagged
   * - core reset and an event in the same cycle
     - the event is counted if it reached the register file's input flops before the reset
   * - core reset alone and an input clock loss
     - the loss is counted in CLOCK_LOSS and flagged
   * - trim written while the input link is aligned
     - the trim is kept and applied in the next test mode or realignment after a receive reset, and
       LINK_TEST_STATUS bit 8 + l reads 0 until then
   * - trim or test mode written and a reset of the link's domain
     - the link takes the current levels in the first round after its reset
   * - second SNAPSHOT request for a link before the first is done
     - the link takes none, one or both snapshots, and done can read 1 without a new snapshot
   * - snapshot request and a reset of the link's receive domain
     - the counters are cleared by the reset, and the snapshot holds only what was counted after it
   * - output test mode requested in the middle of a slot
     - the link enters or leaves test mode after the last frame of the slot, before the first frame
       of the next
   * - margining write and a core reset
     - as for every register file write: applied whole or refused and flagged
   * - CLOCK_EVENTS write-one-to-clear and a new event
     - the event wins and the bit stays set
   * - monitor access while clk_core is stopped or the board reset is held
     - the monitor answers as usual
