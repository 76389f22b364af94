Pin, bank and floorplan
=======================

The board's signals use 70 of the 365 I/O of the LFE5U-85F in CABGA756. The input links sit on the
left side and the output links on the right, in banks at 2.5 V, because the encoder and the
modulator are on those sides of the board. The host, the slot strobe, the reset and the reference
oscillator share bank 1 at 3.3 V on the top edge. The pins are fixed in
``constraints/fallow_rm.lpf``, and ``flow/check_pins.py`` checks every port against this plan and
the Trellis database.

Release 1.1 keeps the pins of release 1.0. ``flow/check_release_pins.py`` compares every LOCATE,
IOBUF and BANK line of the constraints with ``constraints/fallow_rm_1.0_pins.txt`` and fails on any
line added, removed or changed, so a new site, I/O type, pull mode, drive or termination is caught.
The reference holds the same lines of the release 1.0 constraints (commit 7aed212) and was written
by ``flow/make_release_pins.py``, which is the only step that needs git. Its self-test moves
rx0_data[3] from K6 to K7, drops the termination of rx1_data[5], adds a pin and removes one, each in
a copy of the constraints, and fails unless the check flags each change. ``make pins`` runs both.

Banks
-----

====  ===================  =====  ==========================================  ====
Bank  Side                 VCCIO  Contents                                    Pins
====  ===================  =====  ==========================================  ====
1     top, right half      3.3 V  QSPI, slot strobe, rst_n, irq, clk_ref      10
2     right, upper         2.5 V  output link 0                               10
3     right, lower         2.5 V  output link 1                               10
6     left, lower          2.5 V  input link 1, rdy[2] and rdy[3]             20
7     left, upper          2.5 V  input link 0, rdy[0] and rdy[1]             20
====  ===================  =====  ==========================================  ====

The other banks carry no signal of the design. nextpnr takes each bank's voltage from the IO_TYPE
of its pins and ignores the BANK lines of the constraint file, so the board must supply the voltages
above. No pin uses a reference voltage.

Pins
----

LVDS ports are named by their true pad. The complement pin belongs to the same pair and must not be
used for anything else. Every output pair is a true LVDS pair (an A pad of banks 2 and 3), and every
input uses the on-chip 100 ohm differential termination. The output pairs are terminated at the
modulation device.

===========  ===  ====  ==================  =============  ========  ====================
Port         Pin  Bank  Pad and complement  Function       Standard  Termination or drive
===========  ===  ====  ==================  =============  ========  ====================
clk_ref      B29  1     PT121A              URC_GPLL1T_IN  LVCMOS33  none
rst_n        F20  1     PT85B                              LVCMOS33  pull-up
slot_strobe  D20  1     PT85A                              LVCMOS33  pull-down
irq          A22  1     PT87A                              LVCMOS33  8 mA
qspi_sck     A18  1     PT71A               PCLKT1_0       LVCMOS33  none
qspi_cs_n    C19  1     PT78A                              LVCMOS33  pull-up
qspi_io[0]   D19  1     PT78B                              LVCMOS33  8 mA
qspi_io[1]   E19  1     PT80A                              LVCMOS33  8 mA
qspi_io[2]   F19  1     PT80B                              LVCMOS33  8 mA
qspi_io[3]   A20  1     PT83A                              LVCMOS33  8 mA
rx0_clk      P6   7     PL44C, P7           PCLKT7_0       LVDS      100 ohm on chip
rx0_data[0]  N6   7     PL44A, N7           PCLKT7_1       LVDS      100 ohm on chip
rx0_data[1]  N3   7     PL41A, N4           GR_PCLK7_1     LVDS      100 ohm on chip
rx0_data[2]  L7   7     PL41C, L6           GR_PCLK7_0     LVDS      100 ohm on chip
rx0_data[3]  K6   7     PL38A, K7                          LVDS      100 ohm on chip
rx0_data[4]  K5   7     PL38C, L4                          LVDS      100 ohm on chip
rx0_data[5]  H6   7     PL35A, H5                          LVDS      100 ohm on chip
rx0_data[6]  L2   7     PL32A, L3                          LVDS      100 ohm on chip
rx0_data[7]  J4   7     PL32C, K4                          LVDS      100 ohm on chip
rdy[0]       K1   7     PL29C                              LVCMOS25  none
rdy[1]       L1   7     PL29D                              LVCMOS25  none
rx1_clk      R7   6     PL47C, T7           PCLKT6_0       LVDS      100 ohm on chip
rx1_data[0]  P5   6     PL47A, P4           PCLKT6_1       LVDS      100 ohm on chip
rx1_data[1]  R6   6     PL50A, T6           GR_PCLK6_0     LVDS      100 ohm on chip
rx1_data[2]  U6   6     PL50C, U7           GR_PCLK6_1     LVDS      100 ohm on chip
rx1_data[3]  R4   6     PL53A, T5                          LVDS      100 ohm on chip
rx1_data[4]  T4   6     PL53C, U5                          LVDS      100 ohm on chip
rx1_data[5]  V6   6     PL56C, V7                          LVDS      100 ohm on chip
rx1_data[6]  P2   6     PL59A, P3                          LVDS      100 ohm on chip
rx1_data[7]  R3   6     PL59C, T3                          LVDS      100 ohm on chip
rdy[2]       U2   6     PL62C                              LVCMOS25  none
rdy[3]       U3   6     PL62D                              LVCMOS25  none
tx0_clk      K27  2     PR38A, K26                         LVDS      at the receiver
tx0_data[0]  L31  2     PR32A, L30                         LVDS      at the receiver
tx0_data[1]  H27  2     PR35A, H28                         LVDS      at the receiver
tx0_data[2]  N30  2     PR41A, N29          GR_PCLK2_1     LVDS      at the receiver
tx0_data[3]  N27  2     PR44A, N26          PCLKT2_1       LVDS      at the receiver
tx1_clk      R29  3     PR53A, T28                         LVDS      at the receiver
tx1_data[0]  P28  3     PR47A, P29          PCLKT3_1       LVDS      at the receiver
tx1_data[1]  R27  3     PR50A, T27          GR_PCLK3_0     LVDS      at the receiver
tx1_data[2]  P31  3     PR59A, P30                         LVDS      at the receiver
tx1_data[3]  N32  3     PR62A, P32                         LVDS      at the receiver
===========  ===  ====  ==================  =============  ========  ====================

Each forwarded input clock sits on its bank's PCLKT pin, which reaches the bank's edge clock
directly. SCK uses the PCLKT pin of bank 1 and goes on a global clock. clk_ref uses the dedicated
input of the upper-right PLL, where PLL B is placed, and reaches PLL A and the reference logic
through a global clock. Note that rst_n and slot_strobe share one pair, as do qspi_cs_n and qspi_io[0],
and rdy[0] and rdy[1]. These pins are single-ended, so sharing a pair has no effect.

Floorplan
---------

In nextpnr's grid the device spans 127 columns (X0 to X126) and 96 rows (Y0 to Y95). The I/O of
both link sides gather around the middle rows.

=======================================  ==========================================
Site                                     Position
=======================================  ==========================================
input link 0 and rdy[0..1]               X0, Y29 to Y44
input link 1 and rdy[2..3]               X0, Y47 to Y62
output link 0                            X126, Y32 to Y44
output link 1                            X126, Y47 to Y62
bank 1 pins                              Y0, X71 to X121
left dividers (both input links)         X0/Y46
right divider (both output links)        X126/Y46
PLL B (250 MHz), EHXPLL_UR               X125/Y4
PLL A (90 MHz), EHXPLL_LR                X124/Y94
EBR rows, 52 blocks each                 Y22, Y46, Y70, Y82 (X4 to X120)
multiplier rows, 52 each                 Y10, Y34, Y58
=======================================  ==========================================

Each carrier owns at least 29 EBR at a clock crossing: 16 for its codeblock store, 12 for its symbol
buffer and 1 for its event FIFO. The intended placement follows the data from left to right.

* Carriers 0 and 1 run through the upper half of the device, from bank 7 to bank 2, and use the EBR
  rows Y22 and Y46 and the multiplier row Y34.
* Carriers 2 and 3 run through the lower half, from bank 6 to bank 3, and use the EBR rows Y70 and
  Y82 and the multiplier row Y58.
* Each carrier's codeblock store and event FIFO sit at the left end of its EBR rows (27 of the 52
  blocks of a row lie left of the centre), and its symbol buffer at the right end.
* The receive link logic stays next to its input bank, and the transmit link logic next to the
  right divider.
* The host registers and the slot timer sit near bank 1 at the top edge.

The store write side runs on the 125 MHz receive word clock and the symbol buffer read side on the
transmit word clock, so these paths stay short. The long paths lie in the core domain at 90 MHz,
between the store read ports and the symbol buffer write ports, where the selector and the scatter
are pipelined. Each half of the device offers 104 EBR, against 58 for the crossing memories of its
two carriers and the plan's estimate of 62 for everything in that half.

No placement region is set. On one seed of an earlier netlist the placer moved one carrier's core
and another carrier's symbol buffer across the middle rows, and the router did not converge. A band
region per carrier, set through nextpnr's ``--pre-place`` script, stalled the static placer in its
final legalisation. The slot controller's worst enables were taken off their long paths instead,
after which all four seeds route and meet every clock (runs/2026-12-20-seed-independent-timing.md).

``runs/placement.png`` shows the placement of the committed seed 1 in the release 1.4.2 run
(runs/2026-12-23-release-1.4.2.md): carrier 0 red, 1 green, 2 yellow and 3 blue, the receive links
orange and purple, the transmit links cyan and magenta, the host registers lime and the slot timer
pink. One pixel block stands for one tile. Carrier 0 took the top right, carrier 1 the bottom rows,
carrier 3 a band across the middle and carrier 2 the rows on both sides of it, so the intended
halves above are a guide, not a constraint.
