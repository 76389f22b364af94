I/O timing
==========

nextpnr reports the delays between the pads and the first flops but checks them against no external
constraint, and it does not time the delay through the DELAYG and DELAYF cells. The budgets below therefore close every external
interface by hand. Every figure marked (assumed) is a typical value that has not been measured, and
nothing in this document has been checked on hardware. Replace each assumed figure with the
datasheet or board value before you sign off a board.

Input links
-----------

Each lane runs at 500 Mb/s, so a bit lasts 2.0 ns (one UI). The sender forwards a 250 MHz clock
whose edges sit in the middle of every bit at its pins. The clock enters on the bank's PCLKT pin and
drives the edge clock, and each lane is captured by an IDDRX2F on both edges of it. The IDDRX2F
hands four bits to the 125 MHz word clock every cycle, the earliest in Q0.

Each data lane passes a DELAYF before its IDDRX2F. At its start value the DELAYF adds the insertion
delay of the clock through the edge-clock tree, so the sampling edge stays in the middle of the bit,
as the DELAYG of release 1.3 did. nextpnr packs the DELAYF into the IOLOGIC of the pad and writes
the tap count of DEL_MODE into the 7-bit DEL_VALUE of that IOLOGIC, which you can read in the routed
configuration (``fallow_rm.config`` of ``make pnr``). The configuration holds no other delay
setting, so a centred mode is nothing but a start value. DEL_VALUE is left at the symbolic DELAY0,
because a numeric value replaces the start value that nextpnr derives from the mode. The routed
configuration of seed 4 of commit 34fe802 holds 11 taps on the eight lanes of link 0, 29 on those
of link 1 and 40 on the two output clock lanes.

========  ===================  =====  ============  ===========================================
Link      DEL_MODE             Start  Trim          Delay at 25 ps a tap (assumed)
========  ===================  =====  ============  ===========================================
0         ECLK_CENTERED        11     -11 to +116   0.28 ns at the start, 0 to 3.18 ns in all
1         ECLKBRIDGE_CENTERED  29     -29 to +98    0.73 ns at the start, 0 to 3.18 ns in all
========  ===================  =====  ============  ===========================================

Trims
~~~~~

The delay controller of each link works on the link's word clock. After every reset of that domain
it holds LOADN low until 8 cycles after the reset, which loads the start value, and then steps each
lane to its trim, a signed number of taps from the start value (RX_TRIM). The DELAYF steps one tap
at the falling edge of MOVE, in the direction that DIRECTION has at that edge (low adds delay). The
controller sets DIRECTION, raises MOVE 8 cycles later and lowers it 8 cycles after that, so a tap
takes 32 cycles (256 ns) and all eight lanes step together. At tap 0 or 127 in the direction of
travel the DELAYF raises CFLAG and ignores MOVE. The controller then stops that lane and reports its
limit instead of the trim as reached, so a trim outside the range of the table leaves the lane at
the end of its range.

The lanes move only while the link carries no frames, in test mode and in the realignment after a
reset of the link's domain or after test mode. The realignment holds the lane decoders, deskew and
deframer in reset until every lane has reached its trim or its limit. A trim that you write while
the link is aligned is taken at once but applied at the link's next test mode or realignment. The
lanes are held because a step moves the sampling point while data pass, and the bits around it may
be wrong.

LOADN, MOVE and DIRECTION reach the IOLOGIC over general routing, and CFLAG leaves it the same way.
nextpnr times these nets as if they were register pins of the IOLOGIC on its clock, which for the
input lanes is the word clock at SCLK of the IDDRX2F, with a fixed setup time of 0.1 ns and a
clock-to-output time of 0.5 ns that do not come from the timing database. The DELAYF has no such
register, so these checks say nothing about the cell. The controller keeps the paths quasi-static
instead. Outside a reset, every control input is held for at least 8 word-clock cycles (64 ns) on
both sides of a change of any other, and CFLAG is sampled through a flop 8 cycles after the last
change that can move it. No route on the device comes near 64 ns.

Eye scan
~~~~~~~~

The trims let the host measure the eye of every lane and centre the lane in it. The host puts the
link in test mode while the sender sends PRBS-7 on every lane, so that each lane's checker counts
bit errors, and steps all eight lanes together through every trim of the range. At each trim it
clears the counters, dwells for 65,536 bits (131 us) and reads the snapshot. The interface gives the
procedure in register terms. A trim is error-free for a lane when the snapshot shows no errors, a
lock and no dropped lock. The centre of the widest error-free run that touches neither end of the
range becomes the lane's trim, and a lane without such a run is reported as not found and keeps its
trim. The range of 3.2 ns holds a whole eye of up to 1.2 ns at any phase, and the scan takes about
20 ms a link.

The budget below holds at zero trims. After a scan the sampling point sits in the middle of the eye
measured on the board, which removes the static part of the sender skew, the trace mismatch and the
compensation error, but not their drift with temperature after the scan.

Sampling window
~~~~~~~~~~~~~~~

The sampling window is half a UI on each side of the clock edge.

========================================================  =========  =======
Item                                                      Each side  Note
========================================================  =========  =======
half UI                                                   1,000 ps
sender skew between clock and data at its pins            150 ps     assumed
board trace mismatch between clock and a lane             50 ps      assumed
jitter and intersymbol interference not shared by clock   150 ps     assumed
DELAYF compensation error over process and temperature    200 ps     assumed
IDDRX2F setup or hold in the centred mode                 300 ps     assumed
margin                                                    150 ps
========================================================  =========  =======

The testbench checks this window in its IDDRX2F model. A data change less than 850 ps before or
after an edge of the edge clock fails the run, and the bit sampled at that edge is made random. The
850 ps are the half UI less the sender skew, so they hold every other item of the table. The models
have no trace mismatch, jitter or DELAYF error. The DELAYF model delays by 25 ps a tap in every
mode, and for the centred modes the testbench delays the forwarded clock of the link by the start
value, so at zero trims a lane samples exactly as in release 1.3 and only the testbench sender moves
a data edge against the clock. By default it puts every data edge exactly half a UI from the clock
edges. With ``+fine_skew`` each lane gets its own offset of up to 145 ps from the centre of the eye,
and lanes 0 and 1 of each link sit at the two ends. The 5 ps below the budget's 150 ps allow for the
simulator's 1 ps time step and for bits shortened by a sender running 100 ppm fast.
``+fine_skew_ps=155`` puts those two lanes 5 ps beyond the budget, and the run fails.

With ``eye_model 1`` in a case's ``params.txt`` the model makes the sampled bit random when a data
change lies within 450 ps of an edge (the jitter and the setup or hold of the table) and does not
fail the run. The eye is then 1,100 ps (44 taps) wide, as wide as the budget's, so a scan in the
testbench sees the eye that the board is designed for.

The lanes may be skewed by up to 2 UI against each other at the pins. At zero trims every lane must
meet the window above against the one forwarded clock, so skew between lanes is tolerated in whole
bits, plus the fraction that the sender skew of the budget covers. A scan also takes out the
fraction, because each lane is trimmed to its own eye. A trim of up to a whole UI later only moves
the bit that the IDDRX2F samples first, which the lane's comma alignment and the deskew absorb, and
it counts against the deskew's queue. The whole bits are removed in logic. Each lane finds its own
comma position, so the word clock may cut its bits at any point, and the deskew queues up to eight
characters a lane and lines the lanes up on the start column. A start column that still waits for a
lane after seven word clock cycles is dropped. A skew of 2 UI and a trim of 1 UI together are 0.3 of
a character, well inside the queue.

Output links
------------

Each lane leaves through an ODDRX2F on the shared transmit edge clock, D0 first. The forwarded clock
is a fifth lane of the same kind that sends the pattern 1010, so it has an edge at every bit
boundary. The clock lane then passes a DELAYF in USER_DEFINED mode, which starts at 40 taps
(DEL_VALUE 40) and moves the clock edges to the middle of the bit, because half a UI is 1,000 ps
and a tap is 25 ps (assumed). Every data lane passes a DELAYG at zero taps, so the two paths differ
only by the taps of the clock lane.

At a trim of zero the modulation device therefore sees a 250 MHz clock with each edge nominally
1.0 ns after a data transition, and samples on both edges.

========================================================  =========  =======
Item                                                      Each side  Note
========================================================  =========  =======
half UI                                                   1,000 ps
tap delay variation, 40 taps at 25 ps, 20%                200 ps     assumed
skew between the ODDRX2F outputs of one bank              100 ps     assumed
duty-cycle distortion of the clock lane                   50 ps      assumed
PLL B jitter                                              50 ps      assumed
board trace mismatch between clock and a lane             50 ps      assumed
data valid around each clock edge at the receiver         550 ps
========================================================  =========  =======

The modulation device must need less than 550 ps of setup and of hold at its pins. The two output
links share one edge clock, but each forwards its own clock from the bank of its data, so the skew
between the links does not matter. The first line of the budget is the reason for the clock trim
below: once you have measured the clock phase on your board, you can move the clock edges back to
the middle of the eye.

The clock lane runs whenever the edge clock runs, also between frames. It stops during the transmit
start-up sequence, about 5.2 us after power-up and after every loss of the transmit clock, and both
links stop together. After the clock returns the modulation device must find the K28.5 and K28.1
idle columns again.

Clock trim
~~~~~~~~~~

You set the phase of each output clock with a signed trim in taps (TX_CLOCK_TRIM), counted from the
start value of 40 taps. A positive trim delays the clock edges against the data. The DELAYF holds
0 to 127 taps, so the trim runs from -40 to +87 taps, -1.0 ns to +2.175 ns at the assumed tap size.
A trim beyond that range stops the cell at its end and reports the limit.

==========================  ===============================================================
Register                    Use for the output clock
==========================  ===============================================================
TX_CLOCK_TRIM               trim of each link in bits 7-0 and 15-8, reached and limit flags
LINK_TEST_STATUS 12-13      the trim of link l is applied (reached or at the limit)
==========================  ===============================================================

A delay controller in the transmit word-clock domain drives the DELAYF of each link. After every
transmit reset it holds LOADN low for 8 word-clock cycles, which loads the 40 taps, and then steps
the cell one tap at a time towards the trim. A step takes 32 word-clock cycles (256 ns): DIRECTION
is set, MOVE rises 8 cycles later and falls 8 cycles after that, and the cell steps at the fall.
nextpnr times these inputs of the DELAYF as register pins of the IOLOGIC on the word clock, with
fixed figures of 0.1 ns setup and 0.5 ns clock to output rather than measured ones. Each of them is
held for at least 64 ns before the next one changes, so they are quasi-static and those figures do
not matter.

A clock lane moves only while its link sends no frames:

* After a transmit reset, the whole transmit domain stays in reset until the register levels have
  arrived from the core and both clock lanes have reached their trims (or their limits) for a
  whole step period. Only then can the first frame start. The data lanes are low meanwhile. A trim
  of +87 taps adds 22.3 us to the transmit start-up, and a trim of zero less than 1 us.
* In test mode (below), the clock lane of that link steps to its trim while the link sends the
  test pattern. The link leaves test mode only once its clock lane has reached the trim.

A trim that you write at any other time is kept and takes effect at the next test mode of that
link or at the next transmit reset. Because the register levels are taken again after every reset
of the transmit domain, a trimmed clock is trimmed again after a loss of the transmit clock without
any host action. The transmit domain waits for those levels, so it does not leave reset while
clk_core is stopped.

Test mode
~~~~~~~~~

When you set the test-mode bit of an output link (LINK_TEST bit 4 + l), the link sends the PRBS-7
pattern (x^7 + x^6 + 1) on its four data lanes at 500 Mb/s, without 8b/10b coding, and its clock
lane keeps running. LINK_TEST_STATUS bit 4 + l is set while the link sends the pattern. Each lane
runs its own generator, whose state holds the last seven bits with the latest in bit 0. The next
bit is bit 5 XOR bit 6 of the state, so b[n] = b[n-6] XOR b[n-7]. At each entry into test mode
every lane starts from its own state, and the first bit that it sends is the one that this state
predicts. The bits leave in time order through D0 to D3 of the ODDRX2F, as data do.

====  =====
Lane  Start
====  =====
0     0x01
1     0x22
2     0x44
3     0x08
====  =====

The link enters and leaves test mode only between two slots, so the modulation device never
receives part of a slot. Both channels must be idle with no release waiting, and the last frame of
each must have been symbol 13 of its slot, or no frame at all since the transmit reset. Symbol 13
of a slot is released after the next strobe, so the change comes after that frame and before
symbol 0 of the next slot, R0 after that strobe. It therefore takes effect within one slot (1 ms)
of your write. When you leave test mode while the clock lane is still stepping, the link leaves at
the first slot boundary after the trim is reached. The pattern replaces whole pairs of columns, so
it starts and ends on a character boundary of every lane.

In test mode the carriers keep running. Every frame is read from the symbol buffer and retired as
usual, and it is counted in TX_DISCARDED instead of being sent. A late frame is still counted in
FRAME_LATE. The running disparity of each lane is held while the pattern is sent, so the 8b/10b
stream after test mode continues from the last character before it. The first columns after test
mode are idle columns.

To scan the phase of an output clock, you keep its link in test mode, step the trim through its
range and check the pattern at the receiving end for each trim, either in the modulation device or
in an input link of the board through a loopback fixture.

QSPI host bus
-------------

The host bus runs in SPI mode 0 at up to 50 MHz, so an SCK period is 20 ns. SCK enters on PCLKT1_0
and drives a primary clock, and every QSPI flop of the board works on its rising edge. The board
samples command, address and write data on the rising edge. It launches each read nibble on the
rising edge at which the host samples the previous one. A host that samples on the rising edge, as
standard mode 0 does, therefore gets a whole period of setup, and its hold comes from the board's
smallest clock-to-pad delay.

nextpnr times the fabric part of these paths but not the input and output buffers, and it does not
model the primary clock tree. It gives 0.25 ns from the SCK input cell to the clock buffer and no
delay after it. The figures marked nextpnr come from the seed 4 run of commit 052f9b1
(runs/2026-12-20-qspi-read-launch.md). Every other figure is assumed.

Read data
~~~~~~~~~

The read path runs from a rising SCK edge at the host's pin to the new nibble at the host's pin.

=====================================================  ========  ========  ========
Item                                                   Minimum   Maximum   Source
=====================================================  ========  ========  ========
board trace of SCK                                     0.0 ns    0.5 ns    assumed
SCK input buffer and primary clock tree to the flops   1.0 ns    3.5 ns    assumed
clock to output and route to the I/O cell              2.46 ns   2.86 ns   nextpnr
LVCMOS33 output buffer, 8 mA                           1.0 ns    3.0 ns    assumed
board trace of the IO line                             0.0 ns    0.5 ns    assumed
SCK edge to data at the host                           4.46 ns   10.36 ns
=====================================================  ========  ========  ========

The host's setup and hold are assumed to be at most 2.0 ns and 1.0 ns.

===========================================  ========
Check at 50 MHz                              Margin
===========================================  ========
setup, 20.0 ns - 10.36 ns - 2.0 ns           7.64 ns
hold, 4.46 ns - 1.0 ns                       3.46 ns
===========================================  ========

At these figures the launch on the falling edge, which the design used before, left
10.0 ns - 10.36 ns - 2.0 ns = -2.36 ns of setup. The hold does not depend on the SCK frequency,
and the setup would allow a standard host to read at up to 80 MHz.

The bus is turned around during the dummy cycles (see the host protocol). The board turns its
drivers on at the rising edge of the seventh dummy cycle, a whole period before it launches the
first nibble. The enable path from that flop to the I/O cell is at most 4.79 ns (nextpnr). With an
output enable time of 3.0 ns (assumed) the lines are driven at most 12.3 ns after that edge, before
the first nibble is launched, so the first nibble sees only the data path above. The host must
release the lines before that edge.

The board holds the last nibble after the host's last sampling edge and releases the lines when
CS_n rises, so CS_n may rise at that edge or at any time after it. The path from the CS_n input cell
through the enable logic to the I/O cell is 3.70 to 4.47 ns (nextpnr). With an input buffer of at
least 0.5 ns and an output disable time of at least 1.0 ns (both assumed), the last nibble stays
on the line for at least 5.2 ns after CS_n reaches the pin, against the host's 1.0 ns of hold.

The host testbench (``tests/unit/top/run.sh``) runs every register access at both ends of this
budget. It delays SCK to the board's flops by 1.0 and 4.0 ns, the board's output by 3.46 and
5.86 ns, the IO trace by 0.0 and 0.5 ns and CS_n to the enable logic by 1.5 and 4.0 ns, and it
checks the host's setup and hold at every read nibble. Its CS_n release at the minimum end
(4.96 ns) is shorter than the budget's figure. The same test with 8 ns added to the output path
must fail. The falling-edge launch fails it at the maximum end, where the data change 0.36 ns after
the host's edge.

Read requests
~~~~~~~~~~~~~

A read request leaves the SCK domain at rising edge 5 and its data are loaded into the shift
register at edge 13, so the request has the 8 dummy periods, 160 ns at 50 MHz. Both edges reach the
flops through the same SCK tree, so its delay cancels. Addresses 0x800 to 0x8FF are served by the
clock monitor on the oscillator clock and every other address by the register file on clk_core. In
both, the request toggle passes two flops, and the addressed register is then loaded and held until
the next request, so the shift register takes it as held data. The toggle can arrive just after an
edge, so catching it costs up to one whole period. The register file then needs four more core
periods (synchronizer, request capture and two read stages), 5 x 11.1 ns in all. The monitor loads
its read register in the cycle in which the synchronizer shows the toggle, 3 periods in all, which
take 45.5 ns at the slow end of the oscillator's tolerance (65.9 MHz, see Clock monitor in the
interface).

=====================================================  =============  =============  ========
Item                                                   Register file  Clock monitor  Source
=====================================================  =============  =============  ========
8 SCK periods, edge 5 to edge 13                       160.0 ns       160.0 ns
SCK period error over the 8 periods                    -1.0 ns        -1.0 ns        assumed
toggle flop to the first synchronizer flop             -3.0 ns        -3.0 ns        assumed
catch, synchronize and load                            -55.6 ns       -45.5 ns
read register to the shift register, with setup        -4.0 ns        -4.0 ns        assumed
margin                                                 96.4 ns        106.5 ns
=====================================================  =============  =============  ========

The monitor keeps a positive margin down to an oscillator of about 20 MHz, so the choice of its
divider is not tight on this side. Its fast end (89.1 MHz) is the frequency that its logic must
close at.

The host testbench runs its monitor reads with the oscillator 15 % slow at the maximum delay
corner and 15 % fast at the minimum corner. With the oscillator 80 % slow (15.5 MHz, three periods
in 194 ns) the reads return the previous value and the test must fail.

Command, address and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the command, address and write data the host launches on the falling edge, and the board
samples half a period later. The clock path is the SCK trace and clock tree above, and the data
path is the host's clock to output, the IO trace, the input buffer and the route to the flop.

=========================================================  ========  ========  ========
Item                                                       Setup     Hold      Source
=========================================================  ========  ========  ========
half period                                                10.0 ns   10.0 ns
host clock to output, 0 to 4.0 ns                          -4.0 ns   0         assumed
board skew between SCK and the IO lines, 0.5 ns            -0.5 ns   -0.5 ns   assumed
LVCMOS33 input buffer, 0.5 to 1.0 ns                       -1.0 ns   0.5 ns    assumed
route from the I/O cell to the flop, 1.80 to 3.46 ns       -3.46 ns  1.80 ns   nextpnr
SCK input buffer and clock tree, 1.0 to 3.5 ns             1.0 ns    -3.5 ns   assumed
flop setup or hold                                         -0.5 ns   -0.5 ns   assumed
margin                                                     1.54 ns   7.80 ns
=========================================================  ========  ========  ========

The setup margin rests on the half period, so the host's SCK must be high and low for at least
10 ns each.

The following host figures are assumed as well.

=================================================  ==========  ================================
Figure                                             Value       Reason
=================================================  ==========  ================================
CS_n low before the first rising SCK edge          >= 10 ns    release of the asynchronous
                                                               clear of the shift logic
CS_n high between transactions                     >= 100 ns   spacing of requests to the core
                                                               and to the clock monitor
dummy cycles of a read                             8           160 ns for the read request
                                                               (see Read requests) and the bus
                                                               turnaround
=================================================  ==========  ================================

Slot strobe
-----------

The strobe is an asynchronous LVCMOS33 input. The core takes it through two flops and acts on its
rising edge, so the pulse must stay high for at least two core cycles (22 ns). A pulse width of at
least 100 ns from the radio timing unit is assumed. The delay from the pin to the flywheel is fixed
to within one core cycle (11.1 ns).

A strobe within the window of the expected time (register WINDOW, default 90 core cycles, 1 us)
re-phases the flywheel. Together with one column of the output channel (40 ns), a frame's start
column leaves within 51 ns of its nominal time, measured from the strobe of its slot.

Ready outputs
-------------

Each rdy pin is driven from a flop in its link's receive word clock domain, and it is forced low at
once while the carrier's receive side is in reset. It is asynchronous to the sender, which must take
it through its own synchronizer. No setup or hold time applies at the pin.

The budget of this interface is counted in bits, not in nanoseconds. Ready falls when fewer than
1,800 words (57,600 bits) of the carrier's store are free. After the fall the sender may finish the
frame in flight and start one more, at most 50,816 bits (1,588 words, assumed sender figure). The
sender's own reaction time is part of that figure. The remaining 212 words (6,784 bits, 2.1 us at
the link's 3.2 Gb/s) cover the words still in the receive pipeline when ready is computed and the
delay from that decision to the pin, which is far shorter.

Reset and reference
-------------------

rst_n is asynchronous and active low, with a pull-up. Any low level that reaches the reset
synchronizer resets the board, so the board must keep the pin free of glitches. The core leaves
reset two core cycles after rst_n is high and PLL A is locked, and the links follow after their
clock start-up. The 25 MHz reference reaches PLL B on its dedicated path and PLL A over general
routing, so its jitter at the PLL A input is not characterized (see the clock and reset plan). The
input links may drift against the reference, and the testbench runs them at up to 100 ppm from it.
