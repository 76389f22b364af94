Clock and reset plan
====================

Logic runs in seven clock domains: the reference clock, the core clock, the transmit word clock, the
word clock of each input link, the host's SCK and the on-chip oscillator clock of the clock monitor.
Two PLLs derive the core clock and the transmit edge clock from the 25 MHz reference. Each input link brings its own forwarded clock. The fabric
never runs at 250 MHz, because every edge clock drives only the I/O gearing cells and a CLKDIVF that
makes the 125 MHz word clock of its link. The reference domain holds only the link clock
controllers, so the links keep running while the core is reset. Data cross between domains only
through the synchronizers listed at the end of this document.

Clocks
------

=================  =========  ==============================  ==================  ==================================
Clock              Frequency  Source                          Primitive           Placement
=================  =========  ==============================  ==================  ==================================
clk_ref            25 MHz     oscillator on pin B29           input buffer        bank 1, URC_GPLL1T_IN,
                                                                                  dedicated input of PLL B
clk_ref_global     25 MHz     clk_ref                         DCCA                global, link clock control
                                                                                  and PLL A
clk_core           90 MHz     PLL A from clk_ref_global       EHXPLLL             X124/Y94 (EHXPLL_LR), global
clk_tx_edge        250 MHz    PLL B from clk_ref              EHXPLLL, ECLKSYNCB  X125/Y4 (EHXPLL_UR), ECLKSYNC0 of
                                                                                  bank 2, ECLK0 of banks 2 and 3
tx_word_clk        125 MHz    clk_tx_edge divided by 2        CLKDIVF             CLKDIV0 at X126/Y46, global
rx0 edge clock     250 MHz    rx0_clk on pin P6 (PCLKT7_0)    ECLKSYNCB           ECLKSYNC0 of bank 7, ECLK0
rx_word_clk[0]     125 MHz    rx0 edge clock divided by 2     CLKDIVF             CLKDIV0 at X0/Y46, global
rx1 edge clock     250 MHz    rx1_clk on pin R7 (PCLKT6_0)    ECLKBRIDGECS,       bridge 1, ECLK1 of bank 6
                                                              ECLKSYNCB
rx_word_clk[1]     125 MHz    rx1 edge clock divided by 2     CLKDIVF             CLKDIV1 at X0/Y46, global
qspi_sck           <= 50 MHz  host, on pin A18 (PCLKT1_0)     input buffer        global, runs only during a
                                                                                  transaction
osc_clk            77.5 MHz   OSCG, 310 MHz / 4               OSCG                clock monitor, timed at 89.125 MHz
=================  =========  ==============================  ==================  ==================================

Every global clock passes a DCCA. The RTL instantiates the one of clk_ref_global and nextpnr
inserts the others. The FREQUENCY constraints of ``constraints/fallow_rm.lpf`` cover every clock of
the table, and nextpnr derives clk_ref_global and the edge-clock nets from them. osc_clk is
constrained at the fast end of the oscillator's tolerance (see Clock monitor below).

The PLLs use internal feedback and have their RST input tied low. A BEL attribute fixes each PLL at
its site.

=====  ========  ==========  =========  =========  =======  ===========
PLL    CLKI_DIV  CLKFB_DIV   CLKOP_DIV  VCO        CLKOP    Lock output
=====  ========  ==========  =========  =========  =======  ===========
A      5         18          7          630 MHz    90 MHz   core reset
B      1         10          2          500 MHz    250 MHz  transmit clock control
=====  ========  ==========  =========  =========  =======  ===========

Two PLLs are needed because a VCO that gives both 90 and 250 MHz runs at a multiple of 2,250 MHz,
far above the 400 to 800 MHz range.

Both output links share one edge clock, one CLKDIVF and one word clock. nextpnr gives both right-side
banks ECLK0 and puts both dividers on CLKDIV0, so bank 3 takes its edge clock from bank 2 over the
neighbour-bank path. Input link 1 goes through ECLKBRIDGECS, which is the only path on which nextpnr
places it on ECLK1 and CLKDIV1, next to link 0 on ECLK0 and CLKDIV0.

Reference paths
---------------

Pin B29 is the dedicated input (URC_GPLL1T_IN) of the upper-right PLL. PLL B is placed there, so
clk_ref reaches it over the pad's dedicated path into the PLL reference mux and no fabric. PLL B gets
the dedicated input because its 250 MHz edge clock times the output link bits, and the upper-right
site is next to bank 2, where that edge clock is used. The 90 MHz core clock has no I/O timing.

PLL A takes clk_ref_global from the primary clock network, which enters the PLL tile through its
JCLK0 input. Cascading PLL A from a PLL B output would give exact rates (250 MHz / 25 x 9 = 90 MHz),
but it would tie the core clock to PLL B, so that a PLL B lock loss could also reset the core. The
pin net drives only PLL B and the DCCA, because nextpnr moves every load of a pin net that it
promotes to a global, the PLL B input included.

Note that B29 is not a PCLK input, so the hop from the pad to the DCCA is general routing. The
jitter that this hop adds at the PLL A input is not characterized. The routed path is recorded in
the run record of the reference paths under ``runs/``.

Edge-clock start-up
-------------------

Each link's edge clock and divider are started in the same order at power-up and after every loss of
the clock. A controller per clock (``link_clock_control``) in the reference domain drives the STOP
input of the ECLKSYNCB and the RST input of the CLKDIVF and of the link's gearing cells.

=====  ==========================================================  ===================
Step   Action                                                       Length
=====  ==========================================================  ===================
1      stop the edge clock                                          8 reference cycles
2      assert the divider reset                                     8 reference cycles
3      release the divider reset while the edge clock is stopped    8 reference cycles
4      restart the edge clock                                       8 reference cycles
5      probe the word clock                                         32 reference cycles
=====  ==========================================================  ===================

One pass takes 64 reference cycles (2.56 us). The probe passes when at least four toggles of a
divide-by-16 counter in the word clock reach the reference domain in the 32 cycles. Each level of
that counter bit lasts 64 ns at 125 MHz, longer than the 40 ns reference period, so no toggle is
lost to sampling. The transmit controller also requires PLL B to be locked. Because a stopped edge
clock cannot be observed, the first good probe only confirms that the clock is present, and the
sequence runs once more. The clock is accepted after the second good probe, so a link is running
about 5.2 us after its clock appears.

While running, the same count is checked in every 32-cycle window. A window with fewer than four
toggles, or a lost PLL B lock on the transmit side, marks the clock as lost. The controller then
raises IRQ_STATUS bit 4 (and counts CLOCK_LOSS for an input link), resets the link's domain and
starts the sequence again. A stopped word clock is therefore seen within two windows (2.56 us). The
monitor flags any word clock below about 25 MHz.

Clock monitor
-------------

The clock monitor (``clock_monitor``) runs on the on-chip oscillator, so it keeps working when the
reference, either PLL or clk_core stops. It watches four inputs, each through two flops on osc_clk:

- the reference toggle, bit 3 of a free-running counter on clk_ref_global (each level 320 ns);
- the core toggle, bit 3 of a free-running counter on clk_core (each level 88.9 ns);
- the LOCK outputs of PLL A and PLL B.

Neither counter has a reset, so both run through every reset of the design. A clock counts as
running while its toggle changed in the last detection window of WINDOW oscillator cycles. The
host reaches the monitor's registers (0x800 to 0x8FF) through its own request path in the QSPI
slave, and the monitor's interrupt is ORed with the register file's onto the irq pin.

The OSCG divides a nominal 310 MHz by DIV. Its tolerance is assumed to be +/-15 % (datasheet figure,
not measured here). Two limits set DIV and WINDOW:

- A monitor read loads its data at most three oscillator cycles after the request toggle changes
  (two synchronizer flops and the read register). The QSPI slave shifts it out eight SCK periods
  after it raised the toggle, 160 ns at 50 MHz, so three periods at the slow end must leave room
  for the routed paths.
- A stopped clock must be flagged within 100 us, which takes at most two windows at the slow end,
  and a running reference must never be flagged, so a window at the fast end must hold many
  toggle levels.

===  ==============  ==============  ===========================  ===============================
DIV  Slow end (MHz)  Fast end (MHz)  Read latency, slow end (ns)  Fits
===  ==============  ==============  ===========================  ===============================
2    131.8           178.3           22.8                         no, 178 MHz in the fabric
4    65.9            89.1            45.5                         yes, 114 ns left of 160 ns
8    32.9            44.6            91.1                         yes, 69 ns left of 160 ns
16   16.5            22.3            182.1                        no, beyond 160 ns
===  ==============  ==============  ===========================  ===============================

DIV is 4 (77.5 MHz nominal), which keeps more than two thirds of the read window for routing and
times like clk_core at its fast end (89.125 MHz, the FREQUENCY constraint of osc_clk). nextpnr
derives the nominal 77.5 MHz from DIV and warns that the constraint overrides it, which is
intended. WINDOW is
2,048 cycles, 31.1 us at the slow end and 23.0 us at the fast end. A stop is flagged within two
windows (62.2 us) at the slow end, and a running reference changes its toggle at least 71 times in
the shortest window. The core toggle's 88.9 ns levels are longer than the slowest oscillator period
(15.2 ns), so no level is lost to sampling. A PLL lock loss is flagged three oscillator cycles
after LOCK falls.

Lane delay controls
-------------------

Each input data lane and each output clock lane passes a DELAYF. A delay controller
(``delay_control``) in the link's word-clock domain drives its LOADN, MOVE and DIRECTION inputs from
flops and reads its CFLAG output through one flop. nextpnr does not time these nets, so the
controller changes only one of the inputs at a time and holds every level for 8 word-clock cycles
(64 ns):

=========  ====================================================  ================================
Input      Sequence                                              Held
=========  ====================================================  ================================
LOADN      low for 8 cycles after each reset of the domain       8 cycles before the first step
DIRECTION  set at the start of a 32-cycle step period            8 cycles before MOVE rises
MOVE       rises 8 cycles after DIRECTION, falls 8 cycles later  8 cycles high, the step at the fall
CFLAG      registered every cycle, used just before MOVE rises   at least 7 cycles after it changed
=========  ====================================================  ================================

Any routed skew below 64 ns between these nets keeps the order in which the cell sees them. The
crossing check lists them as untimed paths into and out of the I/O logic.

Reset domains
-------------

Every reset is asserted asynchronously. The resets of the clocked domains are released by a two-flop
synchronizer on their own clock, and every synchronizer starts asserted after configuration. The
QSPI logic has no free-running clock, so its resets are released directly.

==================  ====================================================  =====================================
Domain              Reset while                                           Released
==================  ====================================================  =====================================
reference           rst_n is low, and after configuration                 two clk_ref_global edges after rst_n
                                                                          rises
board (core clock)  rst_n is low                                          two clk_core edges after rst_n rises
core                rst_n is low or PLL A is unlocked                     two clk_core edges after both clear
rx word, per link   the link's clock controller is not running (board     two rx word clock edges after the
                    reset, forwarded clock missing, start-up not done)    controller accepts the clock
tx word (domain)    the transmit clock controller is not running (board   two tx_word_clk edges after the
                    reset, PLL B unlocked, word clock missing)            controller accepts the clock
tx word (links)     the tx word domain is in reset, or the transmit       one tx_word_clk edge after the
                    margin control is not yet ready                       margin control is ready
oscillator          rst_n is low, and after configuration                 two osc_clk edges after rst_n rises
QSPI shift logic    CS_n is high                                          when CS_n falls
QSPI request flops  rst_n is low                                          with the board reset
QSPI monitor path   rst_n is low                                          with the oscillator reset
==================  ====================================================  =====================================

The rst_n pin is the board reset. It resets the reference domain, which restarts both clock
controllers, so it resets every domain. The oscillator domain takes rst_n through a synchronizer of
its own on osc_clk, never through the board reset, because the board reset is released on clk_core
and never ends while the reference is missing. The monitor and its request path therefore leave
reset at power-up without the reference.

The transmit margin control (``tx_margin``) and the destination side of its level exchange run on
the tx word domain reset alone. The rest of the transmit domain takes tx_rst, a flop that the domain
reset sets at once and that is cleared on tx_word_clk when the margin control reports ready, which
it does once it has taken the trims from the register file and both clock lanes have reached them
or their limit. No frame therefore starts before the clock lanes are trimmed. At a trim of 87 taps
this takes up to 87 steps of 32 word-clock cycles (22.3 us) after the domain reset ends. The core
clock must run for the trims to arrive, so the output links stay in reset while clk_core is
stopped. A PLL A lock loss resets the core alone. The clock
controllers, the lane alignment and deframing of both input links and the transmit serializers keep
running, and only the crossings of the core are cleared at both ends (see below). A receive or
transmit domain can be reset alone by its clock. Loss of lane alignment never resets the receive
domain, because the comma search and bit slip must keep running.

The pattern fill of each carrier runs on clk_core from the register file, on the board reset, to the
carrier's two RE mask units, whose scans are on the core reset. The fill bus (write enable, 6-bit
address and 32-bit data) leaves board-reset flops and is registered once at each mask unit in flops
without reset, so the long path to the farthest carrier has a whole core cycle. The bank memory that
the registered bus writes has no reset either. The fill and the memories are therefore on the board
reset alone, and a fill that has started runs on through a core reset and pauses while clk_core is
stopped.

Crossing resets
---------------

Each crossing takes its reset from a reset bridge (``reset_bridge``). The bridge asserts both of its
outputs as soon as either domain reset is asserted, and releases each output two edges of its own
clock after both domain resets are low. A Gray count or toggle therefore never sees one end restart
while the other keeps its old value. An end whose clock has stopped stays in reset until its clock
returns.

============  ==========  ==========  ================================================================
Bridge        Side A      Side B      Serves
============  ==========  ==========  ================================================================
clock status  reference   core        clock loss toggles of the three link clocks, with the board reset
                                      on the core side
link status   rx word     core        aligned level, code error and alignment loss toggles (per link)
receive       rx word     core        event FIFO, released-codeblock count, dropped-codeblock toggle,
                                      store writes and ready of the carrier, abort of its open slots
                                      (per carrier)
transmit      core        tx word     symbol buffer counts, release FIFO, frame writer accounting and
                                      the carrier's transmit framer (per carrier)
late frame    tx word     core        late frame toggles of the four carriers and discarded frame
                                      toggles of both output links, with the board reset on the core
                                      side
============  ==========  ==========  ================================================================

The level exchanges of the trims and test modes take no bridge. The source end in the register file
is on the board reset. At the destination only the held levels and their valid flag take the link's
domain reset. Its request synchronizer, acknowledge and returned status have no reset, so a reset
of the link domain at any point of a round neither loses nor invents an acknowledge, and the rounds
go on, which loads the levels again within one round (about 8 core and 5 word-clock cycles) after
the reset ends. An answer from a link side that has not loaded since its reset returns the status
but takes nothing at the source. The status is sampled four word-clock cycles after each load,
when every registered flag of the link side follows the new levels.

While the receive side of a carrier's bridge is asserted, its store writes, event writes and ready
output are forced low. A descriptor whose header arrived before that side released is ignored,
because the link keeps receiving through a reset of the carrier alone. While the transmit side of a
transmit bridge is asserted, the carrier's framer takes no release and reads nothing from the symbol
buffer. The framer itself resets with the tx word domain, so a frame in flight at a core reset is
finished at its declared length with ABORTED (see Output link in the interface) and the link stays
aligned. While the core side is asserted, the slot controller fails the open slots with
EMPTY and INPUT_ERROR and drops its codeblock bookkeeping, and the carrier datapath fails every slot
whose codeblocks are not all selected, because the store restarts at word 0 after the reset. While
the core side of a transmit bridge is asserted, the frame writer drops the frames in flight and pushes no release.

The crossing ends take the core side of a receive bridge directly. Slot control and the slot check
of the carrier datapath take a registered copy made in each carrier core, so they act one core cycle
after the crossing ends. The event FIFO's read side is in reset by then and offers no beat, which a
simulation check confirms. Every reset synchronizer carries a keep attribute, because synthesis
would otherwise merge the identical bridges of the four carriers into one flop whose fan-out
crosses the device.

The transmit bridge (``tx_reset_bridge``) differs from the others. Its word-clock end asserts on a
word-clock edge, two flops behind a synchronizer of either reset, so that the framer's cut flag,
its view of the buffer counts and the buffer's read side all clear in the same cycle. A transmit
reset sets it at once, because the word clock can stop with it. Its core end is held from the first
edge of either reset until the word-clock end has released.

Reset-domain crossings
----------------------

A reset that is asserted asynchronously in one block while flops of another block keep running is
a crossing of its own. The table lists each with its readers.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Reset
     - Reader
     - Why either value is safe
   * - core reset
     - register file (write admission, refused-write bit, CORE_RESET, IRQ_STATUS bit 5, LINK_STATUS
       bit 6, the R0 and WINDOW check), on the board reset
     - two-flop synchronizer on clk_core. A write is admitted or refused whole.
   * - core reset, core ends of the crossings
     - event pulses into the counters and IRQ_STATUS
     - two board-reset flops on clk_core before the adders, so a pulse cut or a toggle glitched by
       the reset reaches only the first
   * - core reset
     - pattern-bank use flags of each carrier core, read by the COMMIT decision of the register
       file
     - two board-reset flops on clk_core. The reset clears the flags, which is their true value,
       because it also clears every slot that could use a bank.
   * - board reset
     - CRS_ACTIVE, the configured state, the current-bank bits, R0 and WINDOW read by slot control
       and the slot timer
     - these change only on a clock edge, except at the board reset, which asserts the core reset
       on the same rst_n edge
   * - board reset
     - fill bus register and bank memory of each RE mask unit, without reset
     - the reset can tear a word in flight, which then lands at any address of either bank. The
       banks are undefined after a board reset anyway. No slot binds a bank before the carrier's
       first COMMIT has written all 29 words of the bank that it makes current, and the other bank
       is written by the next fill before a slot can use it.
   * - core reset
     - RE mask unit scan, which reads the bank memory beside the fill's write port
     - the core reset reaches neither the fill bus nor the write port, so a fill writes every word
       through it. A fill writes only a bank that no live slot uses, so a scan never reads a word
       being written, and a scan cut by the reset only reads.
   * - core reset
     - LINK_STATUS bits 0, 1 and 4 read by the register file
     - sampled only during an access, and either value is a correct answer
   * - core end of an output crossing
     - Gray count synchronizer and release FIFO pointer synchronizer on tx_word_clk
     - two-flop synchronizers. A torn first sample needs four more edges to reach a framer flop,
       and the word-clock end clears all of them within three edges. This holds while the
       word-clock end catches the reset less than about 16 ns after the core end. The path is not
       constrained, and the routed crossing check fails when the core reset reaches the
       word-clock end later than that after the core reset flop's clock edge.
   * - word-clock end of an output crossing
     - buffer read side (asynchronous clear) and the framer (synchronous clear, same cycle)
     - the framer takes nothing in the reset cycle, so it never reads the cleared flops then
   * - transmit reset alone
     - frame writer (claim count, write enables, release valid), synchronous on clk_core
     - the reset lasts many cycles and each reader clears or holds, so a flop that misses the first
       edge converges one cycle later
   * - transmit reset
     - ODDRX2F inputs and the encoder stage flops, which have no reset
     - the frame in flight stops, and the encoder flops reach the lanes only through the select
       stage and shift register, which are in reset
   * - board reset
     - QSPI request flops on SCK
     - row 20 below. A core reset alone does not reach them.
   * - rx word or tx word domain reset
     - source end of the link's level exchange, on the board reset
     - the destination's handshake keeps running through the reset, so no round ends early. A
       round answered while the link side is in reset or not yet loaded returns its status (nothing
       settled, no test mode taken) and takes nothing.
   * - board reset
     - destination end of each level exchange (held levels)
     - the board reset comes only from rst_n, which also resets every link domain through the
       reference domain, so the held levels clear as well. The destination's handshake has no
       reset and answers the source's first round after the board reset with the cleared levels.
   * - rx word domain reset
     - snapshot registers, read as held data by the register file
     - a read that meets the reset can return a mix of old values and zeros. The reset also clears
       the snapshot echo, so the host sees the snapshot as not done.
   * - tx word domain reset
     - tx_rst flop and everything on it
     - tx_rst is set asynchronously with the domain reset and cleared on tx_word_clk, so the links
       leave reset on a clock edge after the margin control, which is already running
   * - oscillator reset
     - QSPI monitor request flops on SCK
     - row 36 below. An access that overlaps the release of the oscillator reset can be lost.

Clock-domain crossings
----------------------

The table lists every crossing of the RTL. Rows marked per link or per carrier occur two or four
times.

.. list-table::
   :header-rows: 1
   :widths: 5 11 11 22 16 35

   * - Row
     - From
     - To
     - Signal
     - Method
     - Bound
   * - 1
     - rx word
     - core
     - lane alignment level, per link
     - two flops
     - level, held for many cycles
   * - 2
     - rx word
     - core
     - code error and alignment loss pulses, per link, and dropped-codeblock pulse, per carrier
     - toggle
     - pulses at least 16 ns apart (one per column), against the 11.1 ns core period. A dropped
       codeblock pulses once per frame, and frames are at least six columns (120 ns) apart.
   * - 3
     - rx word (read pointer core)
     - core (read pointer rx word)
     - event FIFO beats, 36 bits, per carrier
     - dual-clock FIFO, 512 deep in EBR, Gray pointers through two flops each way
     - Gray pointer skew below the source period (8 ns for the write pointer, 11.1 ns for the
       read pointer). A written entry has one read period to reach the read register before its
       pointer is seen.
   * - 4
     - rx word
     - core
     - codeblock store, 8,192 words, per carrier
     - dual-clock EBR, held by protocol
     - A codeblock is read only after its location beat has crossed in row 3, and its words are
       rewritten only after row 5 frees them.
   * - 5
     - core
     - rx word
     - released-codeblock count, 7 bits, per carrier
     - Gray count
     - steps of one per core cycle at most, at most 64 outstanding of 128 codes, skew below
       11.1 ns
   * - 6
     - core
     - tx word
     - symbol buffer, 6,144 words, per carrier
     - dual-clock EBR, held by protocol
     - A word is read only after row 7 counts it as written, and a frame slot is written again only
       after row 8 returns it.
   * - 7
     - core
     - tx word
     - written-word count, 12 bits, per frame slot (four a carrier)
     - Gray count
     - steps of one per core cycle at most, wraps at 4,096 against at most 1,536 words in a frame
       slot, skew below 11.1 ns. The transmit side decodes the synchronized count over two
       word-clock cycles.
   * - 8
     - tx word
     - core
     - frame-read flags, one per frame slot (four a carrier)
     - toggle levels through two flops
     - Each flag toggles once between two claims of its slot, so the four cross as independent
       levels, delay below 11.1 ns.
   * - 9
     - core (read pointer tx word)
     - tx word (read pointer core)
     - release entries, 30 bits, per carrier
     - dual-clock FIFO, 16 deep in LUT RAM, Gray pointers through two flops each way
     - as row 3
   * - 10
     - tx word
     - core
     - late frame pulse, per carrier
     - toggle
     - at most one pulse per frame, frames at least 440 ns apart. Both ends reset with the output
       link and the board, not with the core.
   * - 11
     - rx word, tx word
     - reference
     - word clock activity (divide-by-16 counter bit), per clock
     - two flops
     - each level lasts 64 ns, 1.6 reference periods
   * - 12
     - reference, or the far side of a bridge
     - rx word, tx word, or the near side of a bridge
     - link domain reset (controller running) per clock, and either domain reset of every reset
       bridge
     - reset synchronizer
     - asserted at once, released after two word clock edges. The word-clock end of an output
       crossing asserts on a word-clock edge, two or three edges after a core reset begins.
   * - 13
     - reference
     - edge clock cells
     - STOP, divider reset, per clock
     - sequenced by the start-up controller
     - 8 reference cycles (320 ns) between steps, divider reset released only while the edge clock
       is stopped
   * - 14
     - PLL B
     - reference
     - lock
     - two flops
     - level
   * - 15
     - pin, PLL A
     - core, reference, oscillator
     - rst_n, lock (board reset and core reset of the core clock, reference reset, oscillator
       reset)
     - reset synchronizer
     - asserted at once, released after two edges of the destination clock
   * - 16
     - pin
     - core
     - slot strobe
     - two flops and rising-edge detect
     - strobe high for at least two core cycles (22 ns)
   * - 17
     - SCK
     - core
     - QSPI request toggle
     - toggle, two flops and edge detect
     - requests at least 210 ns apart (100 ns of CS_n high, 10 ns of CS_n setup and five SCK periods
       at 50 MHz)
   * - 18
     - SCK
     - core
     - request type, address and write data
     - held by protocol
     - stable from the toggle until the next request and captured in the cycle in which the
       toggle is seen. Paths shorter than one core period (11.1 ns).
   * - 19
     - core
     - SCK
     - read data, 32 bits
     - held by protocol
     - settles about 6 core cycles (67 ns) after the request and is loaded 8 SCK periods
       (160 ns at 50 MHz) after it, which leaves about 90 ns for the synchronizer and the routed
       paths
   * - 20
     - core
     - SCK
     - board reset of the request flops
     - asynchronous reset
     - none. An access that overlaps the release of the board reset can be lost. A core reset alone
       does not reach these flops.
   * - 21
     - CS_n pin
     - SCK
     - clear of the shift logic
     - asynchronous reset
     - CS_n low at least 10 ns (assumed host figure) before the first rising SCK edge
   * - 22
     - reference
     - core
     - clock running level, per clock
     - two flops
     - level, held for at least one start-up pass (2.56 us)
   * - 23
     - reference
     - core
     - clock loss pulse, per clock
     - toggle
     - at most one pulse per start-up pass (2.56 us), each toggle level held for 40 ns against the
       11.1 ns core period
   * - 24
     - core
     - rx word, tx word
     - level exchange request, per input link and one for the output links
     - toggle, two flops and edge detect
     - one request in flight, each level held until its acknowledge returns, at least 5 word-clock
       cycles (40 ns)
   * - 25
     - core
     - rx word, tx word
     - trims, test modes and snapshot request (67 bits per input link, 18 bits for the output links)
     - held by protocol
     - stable from one core cycle before the request toggle until the acknowledge, and loaded at
       least two word-clock cycles after the toggle is seen. Paths shorter than two word-clock
       periods (16 ns).
   * - 26
     - rx word, tx word
     - core
     - level exchange acknowledge, per exchange
     - toggle, two flops
     - one acknowledge per request, each level held until the next request, at least 8 core
       cycles (89 ns)
   * - 27
     - rx word, tx word
     - core
     - link status (19 bits per input link, 8 bits for the output links) and the flag that the
       answering side had loaded since its reset
     - held by protocol
     - latched at the edge that toggles the acknowledge and taken two core cycles after the
       acknowledge is seen. Paths shorter than two core periods (22.2 ns).
   * - 28
     - rx word
     - core
     - snapshot counters (eight lanes of 19 bits and the 32-bit bits count), per input link
     - held by protocol
     - copied at one edge no later than the snapshot echo of row 27 leaves, and unchanged until
       the next snapshot request, which the host sends only after it has read them. The read mux
       samples them at least one QSPI request (210 ns) after the echo is seen.
   * - 29
     - tx word
     - core
     - discarded frame pulse, per output link
     - toggle
     - at most one pulse per frame, frames at least 440 ns apart. Both ends reset like row 10.
   * - 30
     - reference
     - oscillator
     - reference toggle (bit 3 of a free counter)
     - two flops
     - each level lasts 320 ns, 21 oscillator periods at the slow end
   * - 31
     - core
     - oscillator
     - core toggle (bit 3 of a free counter)
     - two flops
     - each level lasts 88.9 ns, 5.9 oscillator periods at the slow end
   * - 32
     - PLL A, PLL B
     - oscillator
     - lock
     - two flops
     - level, a fall is an event
   * - 33
     - SCK
     - oscillator
     - QSPI monitor request toggle
     - toggle, two flops and edge detect
     - requests at least 210 ns apart, against 15.2 ns oscillator periods at the slow end
   * - 34
     - SCK
     - oscillator
     - monitor request type, address and write data
     - held by protocol
     - stable from the toggle until the next request and used in the cycle in which the toggle
       is seen. Paths shorter than one oscillator period at the fast end (11.2 ns).
   * - 35
     - oscillator
     - SCK
     - monitor read data, 32 bits
     - held by protocol
     - loaded at most three oscillator cycles (45.5 ns at the slow end) after the request toggle
       changes and shifted out 8 SCK periods (160 ns at 50 MHz) after it, which leaves about
       110 ns for the synchronizer and the routed paths
   * - 36
     - oscillator
     - SCK
     - oscillator reset of the monitor request flops
     - asynchronous reset
     - none. An access that overlaps the release of the oscillator reset can be lost.
   * - 37
     - rx word, tx word
     - delay cells
     - DELAYF LOADN, MOVE and DIRECTION, per input data lane and output clock lane
     - sequenced by the delay controller
     - one input changes at a time and every level is held for 8 word-clock cycles (64 ns). Not
       timed by nextpnr.
   * - 38
     - delay cells
     - rx word, tx word
     - DELAYF CFLAG, per input data lane and output clock lane
     - sequenced by the delay controller, one flop
     - used at least 7 word-clock cycles after the last DIRECTION change or step. Not timed by
       nextpnr.

Every flop of the SCK domain works on the rising edge, so the paths from the command and the cycle
count to the read shift register have a whole SCK period (20 ns at 50 MHz). nextpnr times these
paths as part of the SCK clock.

The gearing between each edge clock and its word clock happens inside the IDDRX2F and ODDRX2F cells.
The start-up sequence fixes its phase, and the comma search finds the character boundary, so it is
not listed as a crossing.

A bound on Gray pointer or Gray count skew is met when the largest routed delay between the source
flops and the first synchronizer flop stays below the period given. nextpnr reports the largest
delay between each pair of clocks in the ``Max delay`` lines of its log, and these are compared with
the bounds for every release.
