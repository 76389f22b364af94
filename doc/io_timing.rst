I/O timing
==========

nextpnr reports the delays between the pads and the first flops but checks them against no external
constraint, and it does not time the DELAYG cells. The budgets below therefore close every external
interface by hand. Every figure marked (assumed) is a typical value that has not been measured, and
nothing in this document has been checked on hardware. Replace each assumed figure with the
datasheet or board value before you sign off a board.

Input links
-----------

Each lane runs at 500 Mb/s, so a bit lasts 2.0 ns (one UI). The sender forwards a 250 MHz clock
whose edges sit in the middle of every bit at its pins. The clock enters on the bank's PCLKT pin and
drives the edge clock, and each lane is captured by an IDDRX2F on both edges of it. The IDDRX2F
hands four bits to the 125 MHz word clock every cycle, the earliest in Q0.

Each data lane passes a DELAYG that adds the insertion delay of the clock through the edge-clock
tree, so the sampling edge stays in the middle of the bit at the IDDRX2F. nextpnr derives the tap
count from the mode, and you can read it as DEL_VALUE of each IOLOGIC in the routed configuration
(``fallow_rm.config`` of ``make pnr``).

========  ===================  ====  =================================
Link      DEL_MODE             Taps  Delay at 25 ps a tap (assumed)
========  ===================  ====  =================================
0         ECLK_CENTERED        11    0.28 ns
1         ECLKBRIDGE_CENTERED  29    0.73 ns
========  ===================  ====  =================================

DEL_VALUE is left at the symbolic DELAY0, because a numeric value replaces the delay that nextpnr
derives from the mode. The delays are fixed. Nothing in the RTL adjusts them at run time.

The sampling window is half a UI on each side of the clock edge.

========================================================  =========  =======
Item                                                      Each side  Note
========================================================  =========  =======
half UI                                                   1,000 ps
sender skew between clock and data at its pins            150 ps     assumed
board trace mismatch between clock and a lane             50 ps      assumed
jitter and intersymbol interference not shared by clock   150 ps     assumed
DELAYG compensation error over process and temperature    200 ps     assumed
IDDRX2F setup or hold in the centred mode                 300 ps     assumed
margin                                                    150 ps
========================================================  =========  =======

The lanes may be skewed by up to 2 UI against each other at the pins. Because the data delays are
fixed, every lane must still meet the window above against the one forwarded clock. Skew between
lanes is therefore tolerated in whole bits, plus the fraction that the sender skew of the budget
covers. The whole bits are removed in logic. Each lane finds its own comma position, so the word clock may cut its bits at any point, and
the deskew queues up to eight characters a lane and lines the lanes up on the start column. A start
column that still waits for a lane after seven word clock cycles is dropped. A skew of 2 UI is a
fifth of a character, well inside the queue.

Output links
------------

Each lane leaves through an ODDRX2F on the shared transmit edge clock, D0 first. The forwarded clock
is a fifth lane of the same kind that sends the pattern 1010, so it has an edge at every bit
boundary. A DELAYG of 40 taps then moves the clock edges to the middle of the bit, and every data
lane passes a DELAYG at zero taps so that the two paths differ only by those 40 taps.

The modulation device therefore sees a 250 MHz clock with each edge nominally 1.0 ns after a data
transition, and samples on both edges.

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
between the links does not matter.

The clock lane runs whenever the edge clock runs, also between frames. It stops during the transmit
start-up sequence, about 5.2 us after power-up and after every loss of the transmit clock, and both
links stop together. After the clock returns the modulation device must find the K28.5 and K28.1
idle columns again.

QSPI host bus
-------------

The host bus runs in SPI mode 0 at up to 50 MHz, so an SCK period is 20 ns. SCK enters on PCLKT1_0
and drives a global clock. The board samples the IO lines on the rising edge and launches read data
on the falling edge.

For the command, address and write data the host launches on the falling edge, and the board
samples half a period later.

============================================================  ========  ========  =======
Item                                                          Setup     Hold      Note
============================================================  ========  ========  =======
half period                                                   10.0 ns   10.0 ns
host clock to output, 4.0 ns maximum, 0 minimum               -4.0 ns   0         assumed
board skew between SCK and the IO lines                       -0.5 ns   -0.5 ns   assumed
SCK insertion to the flops less the IO input path, 0 to 4 ns  0         -4.0 ns   assumed
flop setup or hold                                            -0.5 ns   -0.5 ns   assumed
margin                                                        5.0 ns    5.0 ns
============================================================  ========  ========  =======

Read data are the tight case. The board launches each nibble on a falling edge, and in standard
mode 0 the host samples it on the next rising edge, only 10 ns later.

========================================================================  =================
Item                                                                      Standard sampling
========================================================================  =================
half period                                                               10.0 ns
SCK pad to flop, clock to output, route and output buffer (estimated)     -6.0 to -9.0 ns
board trace (assumed)                                                     -0.5 ns
host input setup (assumed)                                                -2.0 ns
margin                                                                    +1.5 to -1.5 ns
========================================================================  =================

This is marginal, and it fails at the pessimistic end of the estimate. The plan therefore assumes that
the host samples read data half a period late, on the falling edge at which the board launches the
next nibble, as QSPI controllers allow with a read sample delay. The setup time then grows to
20 ns - 9.0 ns - 0.5 ns - 2.0 ns = 8.5 ns. The hold time is the board's smallest clock-to-pad delay
(4 ns, assumed) less the host's hold (1 ns, assumed), which leaves 3 ns. A host that samples on the
rising edge must run reads with a half period of at least 11.5 ns, which is 40 MHz with 1 ns of
margin.

The following host figures are assumed as well.

=================================================  ==========  ================================
Figure                                             Value       Reason
=================================================  ==========  ================================
CS_n low before the first rising SCK edge          >= 10 ns    release of the asynchronous
                                                               clear of the shift logic
CS_n high between transactions                     >= 100 ns   spacing of requests to the core
dummy cycles of a read                             8           160 ns for the register read
                                                               (67 ns) and the bus turnaround
=================================================  ==========  ================================

The board drives the IO lines from the falling edge of the last dummy cycle to the falling edge
after the last data cycle, and it releases them as soon as CS_n rises. CS_n may rise at any time
after the last SCK edge of a transaction.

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
clock start-up. The 25 MHz reference reaches both PLLs over general routing, so its jitter at the
PLL inputs is not characterized (see the clock and reset plan). The input links may drift against
the reference, and the testbench runs them at up to 100 ppm from it.
