fallow-rm specification
=======================

The fallow-rm board rate-matches LDPC-encoded codeblocks for four NR carriers around the LTE
cell-specific reference signals (CRS) of a dynamic spectrum sharing cell. It sits between the LDPC
encoder device and the modulation and precoding device. Each carrier takes one PDSCH codeword a slot
from an input link, and every OFDM symbol of every slot leaves as one symbol frame on an output link.

Carriers 0 and 1 enter on input link 0 and leave on output link 0. Carriers 2 and 3 use link 1 on
both sides. Every carrier has its own pipeline and every link its own clock domain, so a fault on
one link reaches only the two carriers behind it.

Data path of one carrier
------------------------

You feed a carrier with a slot descriptor followed by the full circular buffer of every codeblock
(38.212 section 5.4.2.1, filler positions sent as zeros). The board then works through five steps.

1. The receive link checks each frame's CRC and writes the codeblock into the carrier's codeblock
   store. It drops the filler bits on the way, so the store holds the compacted buffer.
2. The RE mapper counts the resource elements (REs) that may carry PDSCH in every symbol, using
   the descriptor and the carrier's CRS configuration. From the counts it derives G, both values of
   E, k0 and the compacted buffer length.
3. The bit selector reads each codeblock with Qm row pointers and emits the interleaved sequence one
   Qm-bit group a cycle (38.212 sections 5.4.2.1 and 5.4.2.2).
4. The scatter places the groups, layer by layer, on the allowed RE positions of each symbol and
   continues across codeblock boundaries. It writes one symbol frame per data symbol into the
   carrier's symbol buffer.
5. The assembler releases each symbol frame at a fixed time after the slot strobe, and the transmit
   link sends it cut-through.

Envelope
--------

The cell uses 15 kHz subcarrier spacing, so a slot lasts 1 ms and holds 14 symbols. Within that,
each carrier supports the following.

======================================  =================================================
Item                                    Range
======================================  =================================================
Carrier width                           up to 106 PRBs (1,272 subcarriers)
Codewords                               one PDSCH codeword a slot
PRB allocation                          any bitmap of the 106 PRBs, non-interleaved VRB to PRB
PDSCH symbols                           first symbol S of 0 to 13, length L of 1 to 14, S + L <= 14
Modulation order Qm                     2, 4, 6, 8, 10
Layers Nl                               1 to 4
DMRS                                    type 1, one or two CDM groups without data
Codeblocks C                            0 to 64 (0 is a slot without PDSCH)
Base graph, Zc, K', Ncb                 as 38.212 section 5.3.2, Ncb given by the encoder
Redundancy version                      0 to 3
Largest symbol                          40,704 data bits (106 x 12 x 4 x 8)
Symbol limit                            nPRB x 12 x Nl x Qm <= 40,704 when C > 0
======================================  =================================================

The symbol limit counts every RE position of the allocated PRBs, whether or not it carries data.
For Qm of 8 or less every descriptor meets it. At Qm = 10 you can send up to three layers over any
PRB set and four layers over at most 84 PRBs (40,320 bits). A descriptor with C > 0 beyond the limit
is a bad descriptor, so its slot goes out empty with BAD_DESCRIPTOR and is counted. A slot with
C = 0 has no data, so the limit does not apply to it, whatever its Qm, layers and PRB bitmap hold.
Such a slot goes out with status zero and is counted in DESC_BOUND alone. The limit is derived
under Timing.

Qm can change from one slot to the next on every carrier, and the two carriers of a link can use
different values. Each slot takes its Qm from its own descriptor, so no idle slot is needed between
two modulation orders.

Rate matching around PT-RS is outside the envelope. Scrambling is left to the
modulation device.

RE availability
---------------

An RE at NR subcarrier n (n = 12 x PRB + subcarrier, 0 to 1,271) and symbol l carries data when all
of these hold:

* the slot has C > 0, l lies in [S, S + L) and the PRB is allocated,
* the RE is not DMRS,
* the RE is not LTE CRS.

On a DMRS symbol (its bit set in the descriptor's DMRS bitmap) no RE carries data when two CDM
groups are without data. With one CDM group without data, the even subcarriers hold DMRS of CDM
group 0 (38.211 section 7.4.1.1.2) and the odd ones carry data.

The CRS pattern follows 36.211 section 6.10.1.2 as 38.214 section 5.1.4.2 uses it for rate matching.
The host gives each carrier four values: the LTE port count (1, 2 or 4, or 0 when no CRS is to be
excluded), the v-shift (0 to 5), the LTE bandwidth in RBs and the position of the LTE DC subcarrier
on the NR grid. The LTE subcarrier index k of NR subcarrier n is found as follows, with base =
lte_dc - 6 x lte_rbs.

* For n < lte_dc, k = n - base.
* For n > lte_dc, k = n - base - 1.
* The DC subcarrier itself (n = lte_dc) never holds CRS.

Only 0 <= k < 12 x lte_rbs can hold CRS. The CRS symbols of a normal subframe are 0, 4, 7 and 11
for one or two ports, plus 1 and 8 for four ports. In an MBSFN subframe only the non-MBSFN region
holds CRS, which is symbol 0 for one or two ports and symbols 0 and 1 for four ports.

=============  ==========================  =====================================
Ports          Symbols                     CRS subcarriers
=============  ==========================  =====================================
1              0 and 7                     k mod 6 = v-shift
1              4 and 11                    k mod 6 = (v-shift + 3) mod 6
2 or 4         every CRS symbol            k mod 3 = v-shift mod 3
=============  ==========================  =====================================

The DU sets the MBSFN flag in each slot's descriptor, because an LTE MBSFN pattern can span several
radio frames. The CRS configuration is copied into the slot's context when its descriptor is bound,
and both the count and the scatter use that copy. A configuration that you commit takes effect at
its switch, 32 core cycles after the COMMIT is taken, so it applies to every slot bound from then on
(see Pattern tables in the interface).

Reserved resources
------------------

A DSS cell has more that the PDSCH must step around than the CRS: the LTE synchronization signals
and PBCH, the NR SS/PBCH block and the NR CSI-RS. Each carrier therefore holds two kinds of reserved
resource pattern, which the host writes and commits, and each slot's descriptor selects the ones
that apply to it (38.214 section 5.1.4, with a period of one slot because the DU chooses the slots).

=========================  ======  =================================================================
Kind                       Count   Fields
=========================  ======  =================================================================
PRB and symbol pattern     4       PRB bitmap (PRBs 0 to 105), symbol bitmap (symbols 0 to 13)
RE pattern                 8       first PRB, PRB count, PRB step, subcarrier mask (subcarriers 0 to
                                   11 of a PRB), symbol bitmap
=========================  ======  =================================================================

The PRB step of an RE pattern is 0 (every PRB), 1 (even PRBs), 2 (odd PRBs) or 3 (no PRB), by the
carrier's PRB index. Descriptor bytes 30 and 31 hold the selection as a little-endian 16-bit field.
Bits 0 to 3 select PRB and symbol patterns 0 to 3 and bits 4 to 11 select RE patterns 0 to 7. A
descriptor with any of bits 12 to 15 set is a bad descriptor.

An RE of an allocated PRB p, subcarrier k (0 to 11 within the PRB) and symbol l in [S, S + L)
carries data when it is not DMRS, not LTE CRS and not reserved. It is reserved when either of these
holds:

* a selected PRB and symbol pattern has bit p of its PRB bitmap and bit l of its symbol bitmap,
* a selected RE pattern has first <= p < first + count, p on its step, bit k of its subcarrier mask
  and bit l of its symbol bitmap.

An RE that is excluded for several reasons counts once. Reserved REs stay RE positions of the
symbol frame (npos is still 12 x nPRB), with their mask bits and data zero, so the modulation device
places data from the mask as before. A symbol whose REs are all reserved goes out with its npos
positions and no data. A slot whose Q falls below C is a bad descriptor, as with the CRS alone. A
slot that selects no pattern gets exactly the result of release 1.2. Patterns only remove REs, so
when you choose the code rate you must count the reserved REs to stay within the input budget.

The host writes shadow copies of the patterns, and COMMIT takes them together with the CRS
configuration. A slot's context keeps the patterns that were current when its descriptor was bound,
and both the count and the scatter use them, so a change applies from the next slot on, as for the
CRS. Each carrier has two pattern banks, and each of its two RE mask units holds both in a 64 x 32
memory of its own. A COMMIT is taken when no bound slot uses the bank that is not current. The
board then fills that bank from the shadow and switches 32 core cycles after the take, making the
bank current together with the committed CRS. While a slot that selects patterns still holds the
other bank, the COMMIT waits (pending), and the carrier's pattern shadow refuses writes. Pattern
tables in the interface gives the cycle of every step, the pending window and the registers.

At the start of each symbol's scan the mask unit reads the symbol's pattern bits and the eight RE
patterns from its memory, which takes about 12 cycles. It then reads the PRB bitmaps one word of
eight PRBs at a time, a word ahead of the scan, which keeps its one PRB a cycle.

Forming the patterns
~~~~~~~~~~~~~~~~~~~~

The reference model computes every pattern below (``model/fallow_model/patterns.py``), and a scenario
can name them by these forms (``lte_sync``, ``ssb`` and ``csi_rs``).

**LTE PSS, SSS and PBCH.** In an FDD LTE cell (36.211, Evolved Universal Terrestrial Radio Access,
Physical channels and modulation) the PSS takes the last symbol of slots 0 and 10 (section
6.11.1.2), the SSS the symbol before it (section 6.11.2.2) and the PBCH the first four symbols of
slot 1 (section 6.6.4). With the LTE subframe aligned to the NR slot at 15 kHz, these are NR symbols
5 and 6 of subframes 0 and 5, and symbols 7 to 10 of subframe 0. All three occupy the 72 subcarriers
around the LTE DC, the PSS and SSS with their 10 unused subcarriers included. On the NR grid these
are subcarriers lte_dc - 36 to lte_dc + 36 without the DC, where lte_dc is the CRS configuration's
value. You therefore set two PRB and symbol patterns, both with PRBs floor((lte_dc - 36) / 12) to
floor((lte_dc + 36) / 12), clipped to PRBs 0 to 105. One has symbols 5 to 10 and goes with subframe
0, the other has symbols 5 and 6 and goes with subframe 5. With lte_dc = 636 both cover PRBs 50 to 56.

**SS/PBCH block.** An SS/PBCH block takes 240 subcarriers over 4 symbols (38.211, NR, Physical
channels and modulation, section 7.4.3.1 and Table 7.4.3.1-1). Its subcarrier 0 is subcarrier
k_SSB of a PRB, so the block covers 20 PRBs when k_SSB is 0 and 21 otherwise. You set a PRB and
symbol pattern with those PRBs and the four symbols from the block's first symbol, which for 15 kHz
(case A of 38.213 section 4.1) is 2 or 8. Select it in the slots of the SSB burst.

**CSI-RS.** Each row of 38.211 Table 7.4.1.5.3-1 (section 7.4.1.5.3) gives CDM groups at
(k-bar, l-bar) with offsets k' and l'. Every row applies the same symbols to every k, so a resource's
REs in one PRB are a set of subcarriers times a set of symbols, and one RE pattern holds one
resource.

* The subcarrier mask has k-bar + k' for every entry of the row. The values k_0, k_1 and so on come
  from the resource's frequency-domain bitmap as section 7.4.1.5.3 states (row 1: f(i), row 2: f(i),
  row 4: 4 f(i), the other rows: 2 f(i)).
* The symbol bitmap has l-bar + l' for every entry. Rows 5, 7 and 11 use l0 and l0 + 1, rows 13
  and 16 use l0, l0 + 1, l1 and l1 + 1, rows 14 and 17 use l0 and l1 with l' = 0 and 1, and rows
  15 and 18 use l0 to l0 + 3.
* Density 3 (row 1) and density 1 give step 0. Density 0.5 places the resource in even or odd
  common resource blocks. With carrier PRB p at CRB p + crb_offset, even CRBs are even PRBs when
  crb_offset is even, so you set step 1 for them, and step 2 otherwise (the other way round for odd
  CRBs).
* First and count give the resource's RBs in carrier PRBs, its first CRB minus crb_offset.

The examples below cover the whole carrier with crb_offset = 0.

========================================================  =================  ==========  ====
Resource                                                  Subcarriers        Symbols     Step
========================================================  =================  ==========  ====
TRS, row 1, k0 = 1, l0 = 5, density 3                     1, 5, 9            5           0
Row 18 (32 ports), k = 0, 2, 4, 6, l0 = 5, odd CRBs       0 to 7             5 to 8      2
Row 13 (24 ports), k = 0, 4, 8, l0 = 4, l1 = 8            0, 1, 4, 5, 8, 9   4, 5, 8, 9  0
========================================================  =================  ==========  ====

A zero-power CSI-RS resource uses the same table, so it takes an RE pattern in the same way. The two
TRS resources of one slot share their subcarriers, so you can give them one RE pattern with both
symbols set.

Rate matching
-------------

Let N_RE(l) be the number of data REs of symbol l and Q the sum over the slot. Then
G = Q x Nl x Qm. Codeblock r of C gets E_r = Nl x Qm x floor(Q / C) when
r <= C - (Q mod C) - 1, and Nl x Qm x ceil(Q / C) otherwise (38.212 section 5.4.2.1). A descriptor
with C > 0 and Q < C would give a codeblock no bits and is rejected as a bad descriptor.

The circular buffer of 38.212 has N = 66 Zc bits for base graph 1 and 50 Zc for base graph 2, of
which the encoder sends Ncb. The F = K - K' filler bits (K = 22 Zc or 10 Zc) occupy buffer positions
fs to fs + F - 1, with fs = K' - 2 Zc. The store keeps the compacted buffer d' of
Ncb' = Ncb - F bits with the fillers removed.

The starting position k0 follows 38.212 section 5.4.2.1.

===  ===============================  ===============================
rv   base graph 1                     base graph 2
===  ===============================  ===============================
0    0                                0
1    floor(17 Ncb / (66 Zc)) Zc       floor(13 Ncb / (50 Zc)) Zc
2    floor(33 Ncb / (66 Zc)) Zc       floor(25 Ncb / (50 Zc)) Zc
3    floor(56 Ncb / (66 Zc)) Zc       floor(43 Ncb / (50 Zc)) Zc
===  ===============================  ===============================

In the compacted buffer the start becomes k0' = k0 when k0 <= fs, fs when k0 falls inside the filler
range, and k0 - F when k0 >= fs + F. Selection skipping fillers and wrapping at Ncb is then
e_k = d'[(k0' + k) mod Ncb'] for k = 0 to E - 1. Puncturing (E < Ncb') and repetition (E > Ncb')
need no special case.

The interleaver of 38.212 section 5.4.2.2 writes e row by row into Qm rows of E / Qm columns and
reads it column by column, so f[i + j Qm] = e[i E / Qm + j]. Row i therefore starts at compacted
position (k0' + i E / Qm) mod Ncb' and advances by one a group. Because E is a multiple of Nl x Qm,
E / Qm = Nl x floor(Q / C) or Nl x ceil(Q / C) and needs no division by Qm.

Scatter and layer mapping
-------------------------

The rate-matched outputs of all codeblocks are concatenated, codeblock 0 first (38.212 section
5.5), and cut into Qm-bit groups. Group bit i is f[j Qm + i] of the codeblock's output, so bit 0 comes
from row 0. Each group is one modulation symbol, and the layer mapping of 38.211 section 7.3.1.3
sends symbol Nl m + v to layer v. The RE mapping of 38.211 section 7.3.1.5 fills the allowed REs in
increasing subcarrier order within a symbol, symbol by symbol. An allowed RE therefore takes Nl
consecutive groups, and layer v's group occupies bits v Qm to v Qm + Qm - 1 of the RE's W = Nl x Qm
bits. A codeblock ends on an RE boundary, often in mid-symbol, and the next codeblock starts at the
next allowed RE.

Each data symbol (l in [S, S + L) of a slot with data) becomes one symbol frame that holds every RE
position of the allocated PRBs in frequency order, npos = 12 x nPRB positions of W bits each, with
zeros at the positions that the mask marks as not allowed. The frame layout is given in the interface
specification.

Throughput
----------

The selector emits one Qm-bit group a cycle and the scatter takes one a cycle. A symbol holds at most
1,272 RE positions times Nl layers, which is 5,088 groups, so no symbol takes more than 5,088 cycles
(56.5 us at 90 MHz) against its 71.4 us. At Qm = 10 the symbol limit allows at most 4,032 groups
(four layers over 84 PRBs), which take 44.8 us. One group a cycle gives 900 Mb/s at Qm = 10,
720 Mb/s at Qm = 8 and 540 Mb/s at Qm = 6, above the 500 Mb/s to sustain. At Qm = 2 and 4 the grid
itself caps a carrier at 10,176 and 20,352 bits a symbol (143 and 285 Mb/s), so the same rate covers
every modulation order. The mask of a symbol is produced 12 positions a cycle, in at most 106 cycles
after about 12 cycles that load the symbol's patterns, and each codeblock change costs the selector
a few cycles of prefetch.

The selector reads one 32-bit window of the store a cycle, in turn for each of its Qm rows. A row
therefore gets 32 bits every Qm cycles and uses Qm bits in that time, at most 10 of the 32, so no
row starves. The first round of a codeblock takes Qm window reads, ten at Qm = 10.

Timing
------

The core clock runs at 90 MHz, so a slot is 90,000 core cycles. Symbol k of a slot is released at the
slot start plus R0 plus the start time t_k of symbol k (38.211 section 5.3.1). At 15 kHz symbols 0 and
7 last 2,208 samples at 30.72 MHz and the others 2,192. The offsets are rounded down to core cycles
as floor(samples x 375 / 128).

===  ========  ============  ===  ========  ============
k    Samples   Core cycles   k    Samples   Core cycles
===  ========  ============  ===  ========  ============
0    0         0             7    15,360    45,000
1    2,208     6,468         8    17,568    51,468
2    4,400     12,890        9    19,760    57,890
3    6,592     19,312        10   21,952    64,312
4    8,784     25,734        11   24,144    70,734
5    10,976    32,156        12   26,336    77,156
6    13,168    38,578        13   28,528    83,578
===  ========  ============  ===  ========  ============

Every release is counted in core cycles from the slot start, and the transmit link starts the frame
at its channel's next character column. The latency from the strobe to each symbol frame of a carrier
is therefore the same in every slot within 51.1 ns, derived below.

Release spread
~~~~~~~~~~~~~~

PLL A and PLL B run from the same reference, so a slot is exactly 90,000 core cycles and 25,000
columns and the two clocks keep their phase. Only the following steps can move a release against the
strobe.

==============================================================  ===================
Step                                                            Moves a release by
==============================================================  ===================
strobe synchronizer, first core edge after the strobe           0 to 11.1 ns
slot timer, release counters and frame writer                   none
release FIFO, first transmit word-clock edge after the push     0 to 8 ns
wait for phase 0 of the channel's five-cycle column             0 to 32 ns
8b/10b encoder, gearing and output serializer                   none
==============================================================  ===================

The slot timer counts fixed numbers of core cycles from the captured strobe. It issues at most one
event a cycle, and because WINDOW stays below 6,000 cycles the bind deadline of a slot never falls
in the cycle of symbol 13 of the slot before, so no event waits while R0 stays the same. After R0
has been lowered by 6,300 cycles or more, an event of the new slot can fall in the cycle of one of
the slot before. It then follows one cycle later, which moves that release by 11.1 ns, and the
slot's later events keep their times. The frame writer pushes the release entry in the
cycle after the tick, into a FIFO that never fills. After the first word-clock edge the push passes
a fixed path of two synchronizer flops, the registered empty flag, the output register and the
channel's pending flag, and the channel then starts the frame at its next column. Every column start
is a word-clock edge, so the crossing and the column wait together move a release by at most one
column (40 ns), not 48 ns. The spread of one carrier is therefore one core cycle plus one column,
11.1 + 40 = 51.1 ns. A transmit reset restarts the word-clock divider and the column phase, and the
new phase stays within the same column term.

Channel 1 of a link sends each column half a column pair (20 ns) after channel 0, so the frames of
carriers 1 and 3 leave a fixed 20 ns after those of carriers 0 and 2. This offset is constant and is
not part of the spread. The testbench checks every carrier's releases against the 51.1 ns bound on
its own.

The bound holds for the logic with ideal routing. In the device each push changes another bit of the
release FIFO's Gray write pointer, and the routed delays of those five bits differ, so their largest
difference adds to the spread, as do the setup window of the synchronizer flops and the jitter of
the PLLs. The difference is at most the largest routed delay of the crossing, which the crossings
check of a routed run compares with its bound (row 9 of the clock and reset plan). A simulation has
no routed delays and sees the 51.1 ns bound alone.

The latency to the end of the first symbol frame must stay under 150 us. The testbench times every
slot of every carrier from the strobe to the end column of the symbol 0 frame and fails a frame
that ends later.

Derivation of R0
~~~~~~~~~~~~~~~~

The input link carries 3.2 Gb/s of payload. A codeblock frame of 396 payload columns spends six more
columns on start, header, CRC, end and the two idle columns, so the link delivers 3.15 Gb/s of
codeblock bits. The derivation takes input that begins at the strobe, which is the case for which
the 150 us latency limit is stated. In the worst case the input for symbol 0 of both carriers is
3 x 40,704 bits each plus one 25,344-bit codeblock that straddles into symbol 1.

========================================================================  ========
First-symbol latency, worst case                                          Time
========================================================================  ========
input for symbol 0 of both carriers, 2 x (3 x 40,704 + 25,344) bits       92 us
selection of the last codeblock's share, 8,448 bits at 6 bits a cycle     16 us
crossings and setup                                                       2 us
data complete                                                             110 us
release R0                                                                85 us
transmit one frame on its channel, 42.3 kbit at 0.8 Gb/s                   53 us
end of the first symbol frame                                             138 us
========================================================================  ========

The frame is sent cut-through. The reader starts 25 us before the data is complete but drains at
0.8 Gb/s against a fill of at least 0.53 Gb/s, so it stays behind the fill. Store-and-forward would
end at 163 us and miss the 150 us limit. With cut-through the first frame needs R0 >= 70 us, and it
ends at R0 + 53 us, so the 150 us limit allows R0 up to 97 us.

A symbol of 40,704 bits on both carriers needs 2 x 3 x 40,704 = 244,224 input bits, which take 77.5 us
of link time at 3.15 Gb/s against the 71.4 us symbol. Each such symbol therefore uses 6.1 us of slack.
R0 = 85 us leaves 15 us over the 70 us the first symbol needs, which absorbs two further full symbols
(12.2 us). A run of full symbols that starts at symbol 0 is therefore released on time for three
symbols, and the fourth goes out late. Lighter symbols ahead of the run let the input get ahead by
up to the store and the two frame buffers, and then longer runs are absorbed. The full-frame case
(tests/cases/full_frame.yaml) releases eleven consecutive full symbols (symbols 3 to 13 of its MBSFN
slots) on time. A slot of 500 kbit a carrier spread over its data symbols needs 3.0 of the
3.15 Gb/s and never falls behind. R0 is a register (default 7,650 core cycles, which is 85 us).

Symbol limit
~~~~~~~~~~~~

The symbol limit of 40,704 bits keeps R0, the first-symbol latency, the input budget, the symbol
buffer and the output link budget as derived above for Qm of 8 or less. Four layers of Qm = 10 over
106 PRBs would break them. The table compares that symbol with the largest one that the limit
allows at Qm = 10. Frames count H0 to the CRC word, and the channel time adds the start and end
columns at 40 ns each. The input time is for both carriers of a link at three input bits per output
bit.

=============================================  ====================  ====================
Qm = 10, four layers                           106 PRBs              84 PRBs
=============================================  ====================  ====================
data bits a symbol                             50,880                40,320
symbol frame                                   1,639 words           1,301 words
time on the 0.8 Gb/s channel                   65.6 us               52.1 us
end of the first symbol frame at R0 = 85 us    150.6 us              137.1 us
input link time a symbol, 71.4 us available    96.9 us               76.8 us
=============================================  ====================  ====================

With 106 PRBs the first frame would end after the 150 us limit even with its data complete at the
release. Each such symbol would also take 25.5 us more input link time than the symbol lasts, more
than the 15 us of slack that R0 leaves, so the second of two in a row would go late. Its frame would
not fit in the 1,536 words that the symbol buffer keeps for a frame either. With 84 PRBs every
figure stays within those derived for 40,704 bits.

Input budget with input at the strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Input that begins at the strobe cannot carry every slot that the envelope allows, because a slot
that puts its data in the first symbols needs its input faster than the link delivers it. Take a
front-loaded slot on both carriers of a link: 106 PRBs, Qm = 8, four layers, data on symbols 0 to
11, one DMRS symbol (3) with one CDM group without data, and one CRS port on a 25-RB LTE carrier
(50 CRS REs on symbols 0, 4, 7 and 11). It holds 461,696 bits a carrier. The slack left after each
symbol is counted as in the derivation above, from the 15 us that R0 leaves after a full symbol 0.
Symbol 0 of this slot carries 1,600 bits a carrier less than a full one, which adds 3 us. The
figures are arithmetic, not a simulation result.

=======  ==========================  ==========  =================
Symbol   Content (bits a carrier)    Input time  Slack
=======  ==========================  ==========  =================
0        CRS symbol, 39,104          74.5 us     18.0 us
1, 2     full symbols, 40,704        77.5 us     11.9, 5.8 us
3        DMRS symbol, 20,352         38.8 us     38.5 us
4        CRS symbol                  74.5 us     35.4 us
5, 6     full symbols                77.5 us     29.3, 23.2 us
7        CRS symbol                  74.5 us     20.2 us
8 to 10  full symbols                77.5 us     14.1, 8.0, 1.9 us
11       CRS symbol                  74.5 us     -1.2 us
=======  ==========================  ==========  =================

By this count symbol 11 would be 1.2 us late. The count is conservative, because the cut-through
reader needs a symbol's last word only about 52.9 us after its release, not at the release. In
simulation (``tests/cases/front_loaded_at_strobe.yaml``) this slot goes out exact with input at the
strobe, with at least 26.6 us between a data word's write and its read, and it still passes with R0
lowered to 75 us. The heaviest front-loaded slot within the input budget,
``tests/cases/front_loaded_full_at_strobe.yaml`` (59 codeblocks, 468,096 bits on symbols 0 to 11
without CRS, the link at -100 ppm), needs 82.5 us of link time a symbol and sends symbols 8 to 11
LATE by about 35 to 40 us with input at the strobe. No R0 under the 150 us limit absorbs that, so
such a slot with input at the strobe is a limit of the board's input budget. The run-ahead input of
the next section removes it when the slot before leaves link time to spare.

Run-ahead input
~~~~~~~~~~~~~~~

A sender that follows the run-ahead rule of the interface specification starts slot n + 1's input
as soon as slot n's is sent, no earlier than strobe n + R0. The link time that slot n leaves unused
becomes a lead of slot n + 1's input over the strobe. Each microsecond of lead adds one microsecond
of slack to every symbol of slot n + 1, because that much of its input is already in the store when
the slot starts.

====================================================  ==========
Run-ahead figure (arithmetic)                         Value
====================================================  ==========
link time of a slot of 500 kbit a carrier             952 us
lead built by one such slot                           48 us
link time of the front-loaded slot above              879 us
lead built by one front-loaded slot                   121 us
lead that the stores hold, 2 x 6,392 words            130 us
full symbols absorbed after symbol 0, 48 us lead      10, from (15 + 48) / 6.1
====================================================  ==========

The lead grows by the unused link time of every slot and is carried from slot to slot. It is bounded
by rdy, so it never exceeds what the two carriers' stores take below their ready marks (6,392 words
each, 130 us of link time), less the words of slot n that are still stored when slot n + 1's input
starts. A slot of 500 kbit spread over all 14 symbols still holds its last symbol's codeblocks at
the strobe, which leaves room for about 3,000 words a carrier (61 us), more than the 48 us it
builds. With small codeblocks the table's ready mark of 56 entries bounds the lead instead.

The front-loaded slot needs 1.2 us of lead, so it is released on time after a slot of 500 kbit a
carrier spread over its symbols (48 us) and after another front-loaded slot (121 us). A slot whose
last symbols are full keeps its own last frames waiting for rdy until its last symbol frees the
store, and the lead it leaves can then be much smaller. That case is not worked out here.

Run-ahead does not change the release times. A held descriptor is bound at the slot start, and the
RE count of the new slot takes about 24 core cycles for the DC division, about 122 cycles a data
symbol for the scan (12 of them to load the symbol's patterns) and three more divisions, which is at
most about 1,900 cycles (21 us). Selection starts after the count and after the last codeblock of
the slot before, so with the whole of symbol 0 already in the store its data is complete by about
78 us, before the release at R0 = 85 us.

Sizes and margins
-----------------

Codeblock store
~~~~~~~~~~~~~~~

Each carrier's store is a ring of 8,192 words of 32 bits in two banks of eight EBR, one for even and
one for odd word addresses. A codeblock is stored from a word boundary as d'[0] to d'[Ncb' - 1],
followed by d'[0] to d'[31] again and zero padding to a whole word. Its length is
ceil((Ncb' + 32) / 32) words, at most 793. The repeated head lets a row pointer read any 32-bit
window at position p < Ncb' with one even-word and one odd-word read, and wrap with one subtraction.
Ncb' must be at least 64.

The ready output of a carrier goes low when fewer than 1,800 words (57,600 bits) are free. After the
fall the sender may finish the frame in flight and start one more, which is at most 50,816 bits
(1,588 words), and the receive pipeline holds a few more words. Below the mark the ring still takes
6,392 words, which is eight codeblocks of the largest Ncb (6,344 words). The table of stored
codeblocks has 64 entries, and ready also goes low when 56 of them are in use.

Under run-ahead the store holds the current slot's remaining codeblocks and the next slot's early
ones together, and ready bounds both alike. While the next slot's descriptor is held, the core reads
nothing behind it from the carrier's event FIFO. A slot's events are at most 9 descriptor beats and
2 x 64 codeblock beats, plus one error beat per failed frame, so the 512-entry FIFO takes a whole
held slot. Every codeblock of the current slot was read from the FIFO before the held descriptor,
and the current slot frees its store words as its symbols are written, so a next slot that waits
in the store cannot stall the current one. The codeblock queue of the core has the same 64 entries
as the receive side's table, so it never fills ahead of it.

Symbol buffer
~~~~~~~~~~~~~

Each carrier's symbol buffer holds four frames of 1,536 words in 12 EBR (6,144 words). The largest
frame is 7 header words, 40 mask words, 1,272 data words and a status word (1,320 words). At Qm = 10
the largest is 7 header words, 32 mask words, 1,260 data words and the status word (1,300 words, four
layers over 84 PRBs). Frames without data (symbols outside the allocation and the frames of an empty
slot) use no buffer, because the transmit link builds them itself.

The frame writer claims a free frame slot for each data frame and writes the frame ahead of its
release. The release entry names the frame slot, and the transmit link reads the frame from there and
frees the slot once the frame has left. Frames can therefore wait in any order, which happens when
the releases of two slots interleave after R0 has been lowered (Slot timing). Four frame slots cover
the worst case. With R0 lowered from 20,000 to 1,000 cycles, the older slot's symbols 11, 12 and 13
are released 734, 7,156 and 13,578 cycles into the newer slot, and the newer slot's symbols 0, 1 and
2 at 1,000, 7,468 and 13,890 cycles. At the release of symbol 0, the frame of symbol 11 can still be
on the channel (4,761 cycles for the largest frame) and the frames of symbols 12 and 13 are written
and waiting, so symbol 0 takes the fourth slot. The older slot's symbol 10 was released 5,688 cycles
before the newer slot started, and its frame has left by then. The channel clears the backlog by 18.5
us a symbol, and no later release finds more than three frames held.

Link budgets
~~~~~~~~~~~~

The input link needs 3.0 Gb/s against 3.15 Gb/s after framing, which leaves 5%. An output channel
carries 0.8 Gb/s, and the largest frame of 1,321 words with its CRC, plus the start and end columns,
takes 52.9 us of the 71.4 us symbol. The largest frame at Qm = 10 takes 52.1 us.

Slot timing
-----------

The slot timer runs a 1 ms flywheel in the core domain. After a core reset it is in acquisition, and
the first strobe sets the phase. Once locked, a strobe within the window (register WINDOW, default 90
core cycles, 1 us) of the expected time sets the phase of the next slot. The flywheel starts the
slot at the expected time, and an early or late strobe inside the window moves that slot's bind
deadline and releases so that they are timed from the strobe. When no strobe has come by the end of
the window, the slot keeps the expected time and a missing strobe is counted. A strobe outside the window is counted as stray and ignored. Three consecutive stray strobes,
each one period (within the window) after the previous one, show that the strobe has moved, and the
third sets the new phase and counts a reacquisition. Every slot's bind deadline (R0 - 16 cycles) and
releases are timed from that slot's own start, also when they fall after the next slot has started.
After R0 has been lowered by more than about 6,300 cycles, the releases of the two slots interleave.
Each release names its slot and the frame slot of its data, so every frame leaves in release order
with its own slot's numbers and data (Symbol buffer).
WINDOW must stay below 6,000 cycles and below R0 - 16, so that a slot's deadline and releases never
pass each other. The one exception is a reacquisition. The deadlines and releases still pending for
earlier slots are then issued at once, one a core cycle, before the new slot starts. Three idle
cycles follow each such bind deadline, so that the empty context of a slot without a descriptor is
in place for its releases.

Reacquisition
~~~~~~~~~~~~~

Every release that a reacquisition issues at once goes out as a short frame without data, marked
CUT (H0 and H1 as in an empty slot, the status the frame would otherwise carry plus CUT, never LATE).
When the frame writer has already claimed the frame in the symbol buffer, the transmit link sends the
short frame instead and drops the buffered one once the writer has finished it. Frames that read the
buffer wait for that. The writer gives up the cut slot at its symbol 13 release, so it finishes a
frame still being written with zeros and ABORTED within 1,322 core cycles (14.7 us). The frame in
flight at the reacquisition is sent whole, with ABORTED when its data was still being written. A cut
slot is no input error, so it is not counted in SLOT_ERROR, and the stored codeblocks it leaves are
not counted in CB_DROPPED.

The channel is therefore free at most 53.0 us after the reacquisition for the frame in flight and
its two idle columns, plus 0.52 us (13 columns) for each short frame. The cut slot pends at most its
14 releases. Symbol 13 of the slot before is also pending when the reacquisition comes less than
R0 - 6,422 cycles into the cut slot, and symbol 12 when it comes less than R0 - 12,844 cycles in. A
later move comes at least 20 us (1,800 cycles) in, so up to R0 = 8,221 cycles the channel is free
60.3 us after the reacquisition. The first release of the new slot comes R0 later.

=================================  ==============  ===============  ===========================
R0                                 Short frames    Channel free by  Symbol 0 of the new slot
=================================  ==============  ===============  ===========================
7,650 cycles (85 us, default)      at most 14      60.3 us          on time, 24.7 us to spare
5,430 cycles (60.3 us)             at most 14      60.3 us          on time
1,000 cycles (11.1 us, smallest)   at most 14      60.3 us          up to 49.2 us late, marked
=================================  ==============  ===============  ===========================

With R0 of at least 5,430 cycles every frame of the new slot leaves on time, and below that the frame
in flight bounds how late symbol 0 can be. A buffered frame of the new slot also waits until the
discarded frame has been finished and dropped, which takes at most 14.7 us plus the crossing. A
release entry that finds its channel busy at a column is sent whole and marked LATE, so no frame
leaves late with a good status. Symbol 1 is released 71.9 us after symbol 0 and is on time for every
R0. CUT frames queue behind each other by design and are not marked.

The release FIFO holds 15 entries in its memory and two more in its output register and skid
entry. An R0 above 14,644 cycles (162.7 us) with a reacquisition less than R0 - 12,844 cycles into
the slot issues 16 releases at once, which the FIFO takes while the channel is busy, so the frame
writer never holds a release.

Slot numbering and binding
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each carrier keeps its own frame and slot count, which advances at every slot start. A descriptor
is bound to the current slot when its frame and slot number equal the count and it arrives before
the slot's bind deadline. A descriptor that names the next slot, as a run-ahead sender sends it, is
held until that slot starts and bound at its start. The core reads nothing behind a held descriptor
from the event FIFO, so its codeblocks and any error of its input reach the core after the bind.
Every other descriptor, and a second one for a slot, is dropped and counted. A slot with no
descriptor bound by its deadline is sent as a marked empty slot.

The first CRC-good descriptor after a reset, or after a reacquisition that shortens a slot to less
than 84,000 cycles, sets the count. When it arrives before the current slot's bind deadline it names
the current slot, and when it arrives later it names the next one. Two consecutive good descriptors
whose numbers differ from the count by the same offset reload it, which also covers a reacquisition
that lengthens a slot. Their offsets are taken the same way, one less for a descriptor that arrives
after the deadline, so a run-ahead sender and one that starts at the strobe reload alike. A
descriptor arrives when the core reads it from the event FIFO. The slot starts a few core cycles
after the strobe pin, because the strobe passes two flops and an edge detect, so the bind deadline
falls about 12 core cycles before strobe + R0. A run-ahead descriptor starts at that mark at the
earliest, and its frame alone lasts eight columns (160 ns, 14 core cycles) before the CRC check, so
it always arrives after the deadline. Offsets of 0 and 1 are read as a bind and a hold, so a
renumbering by one slot is not relearned this way.

A sender whose R0 is smaller than the board's breaks that margin. This happens when a core reset
restores R0 to 7,650 cycles after the host had written a smaller value, or when an R0 write is in
flight. Its first descriptor after a reset then arrives before the deadline and sets the count one
slot ahead, so that slot goes out one slot early. Its later descriptors arrive after the deadline
and name the current slot by the count. Such a late descriptor is not dropped at once but goes to
the reload test. The first one is dropped, and the second reloads the count and is held, so the
board binds correctly again from the third slot after the first descriptor. The two slots before it
go out empty, the second under the number that is then bound once more.

The rule relies on the sender never sending a slot's descriptor after that slot's bind deadline. A
late descriptor of the current slot taken as the first one after a reset sets the count one slot
behind, and every later slot is then bound one slot late, because the offsets stay consistent and do
not trigger a reload.

Errors and recovery
-------------------

An error costs only the slot that owned the bad frame, on the carriers of the link where it happened.
The receive link tags every error with the frame and slot number of the last descriptor that it
accepted for the carrier and sends it through the carrier's event FIFO, behind the events it already
sent, so the core marks exactly that slot.

Under run-ahead the last accepted descriptor is the held one of the next slot. An error in that
slot's input before its strobe (a CRC error, a missing codeblock, a code error burst or a lost
alignment) is tagged with the next slot and waits in the FIFO behind its descriptor. The core reads
it after the slot is bound, so it fails that slot and leaves the current one untouched, also when it
falls on the slot boundary. A CRC error in the held descriptor itself costs only the next slot, whose
codeblocks then find no descriptor and are dropped.

A slot is open from its descriptor until its last codeblock is stored. The receive link also reports
an error that no open slot owns, with a tag that names no slot. Such an error is a frame that fails
its check (a broken descriptor, for example), or an alignment loss, while the carrier has no open
slot. An alignment loss can take a whole descriptor frame of the slot ahead. The core marks the slot
that is not yet bound, which is the current one before the bind deadline and the next one after it.
The mark sets INPUT_ERROR only if that slot goes out empty, so a slot that later binds a good
descriptor is sent unchanged. A broken frame reaches only its own carrier, and an alignment loss
reaches both carriers of the link. Note that a slot the sender leaves out after such an error also
goes out with INPUT_ERROR.

============================================  =======================================================
Event                                         Result
============================================  =======================================================
CRC error in a descriptor                     descriptor dropped, the slot is empty (input error)
CRC error in a codeblock                      slot failed (input error)
codeblock index other than the expected one   slot failed (missing codeblock)
new descriptor before all C codeblocks        previous slot failed (missing codeblock)
code error burst or lost alignment            open slots of both carriers of the link failed, an
                                              unbound slot marked if it goes out empty
lost forwarded clock                          open slots of both carriers failed, rx domain reset,
                                              a held descriptor lost
store overflow                                slot failed (input error)
bad descriptor                                slot empty (bad descriptor)
data incomplete when a frame is read          that frame marked late
channel busy at a frame's release             that frame sent whole when the channel is free,
                                              marked late
============================================  =======================================================

A failed slot's frames that were complete before the failure go out unchanged, because they hold
only bits of codeblocks that arrived intact. The frame being written is finished with zeros and
marked ABORTED alone. Every later data frame of the slot, and every frame without data released
after the failure, is sent on time with EMPTY and INPUT_ERROR. The store drops the slot's remaining
codeblocks. The link realigns on the comma columns on its own, and the carriers start again with the
next descriptor, so they recover within two slots with no host action. No error on link 0 changes a
bit of carriers 2 and 3, and the other way round.

A lost forwarded clock resets the rx domain, which clears the store and the event FIFO, so a held
descriptor and the next slot's stored codeblocks are lost with it. When the reset comes after the
current slot's bind deadline, the next slot is sent empty with INPUT_ERROR unless a new descriptor is
bound for it. The sender must send that input again when the next slot's strobe has not passed (see
Sender obligations in the interface), and the board then holds and binds it as usual. A run-ahead
sender that does not send it again loses two slots to one clock loss. Every slot of the carrier
whose codeblocks are not all selected fails as well, including one whose last codeblocks are still
in the selector, because the store restarts at word 0 and the next input would overwrite them.

A single code error inside a frame fails that frame as a CRC error does, and counts in CODE_ERROR,
not in CRC_ERROR. Four code errors (characters with a code or disparity error) within 16 characters
on one lane count as a burst, which drops that lane's alignment and with it the link's.

A codeblock frame that passes its CRC check but is not stored (it names another slot than the
carrier's last accepted descriptor, its slot has failed or is complete, its index is not the expected
one or the store is full) is counted in RX_CB_DROPPED. A stored codeblock that the core discards
is counted in CB_DROPPED.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released on its own clock. A reset
on either side of a crossing asserts both ends at once, and each end releases on its own clock, so no
Gray count or toggle sees a one-sided jump. While a domain is in reset its ports accept no transfer.

The output crossing of each carrier differs in timing. A core reset asserts its word-clock end on
the second or third word-clock edge, so that the framer's cut flag, its view of the buffer counts
and the buffer's read side all change in the same cycle, and its core end stays asserted until the
word-clock end has released. A transmit reset asserts both ends at once.

============  ==============================  ==========================================================
Domain        Reset by                        Effect
============  ==============================  ==========================================================
reference     rst_n, configuration            link clock controllers restarted, so every link domain is
                                              reset and its clock started again, about 5.2 us after
                                              rst_n rises
board         rst_n, on the core clock        register file, counters and the host request path
                                              cleared, a pattern fill stopped, every carrier
                                              unconfigured
core          rst_n, PLL A lock               all slot state cleared, timer back in acquisition, host
                                              writes refused. Both ends of every core crossing are
                                              cleared: ready low, store and event FIFO write sides
                                              held, transmit framers taking no release. A frame in
                                              flight ends whole with ABORTED.
tx word       rst_n, PLL B lock,              the link sends nothing, the core drops its frames in
              word clock missing              flight and pushes no release. The framers stay in reset
                                              until both clock lanes have reached their trims.
rx word       rst_n, forwarded clock          ready low, both carriers' open slots failed, their store
              missing                         and event FIFO cleared, a held descriptor lost, the lanes
                                              held until every lane has reached its trim
oscillator    rst_n, on the oscillator clock  clock monitor and the QSPI slave's path to it cleared,
                                              never by the board reset
QSPI          CS_n high                       command decoding cleared between transactions
============  ==============================  ==========================================================

The rst_n pin is the board reset. It resets the reference domain and the core, and with them every
link domain. A PLL A lock loss resets the core alone.
The link clocks keep running, both input links keep their lane alignment and the output links keep
sending idle columns, so no link has to align again. A symbol frame in flight when the core reset
starts is finished at its declared length with ABORTED (see Output link in the interface), and the
slot in which the reset falls and the slot after it can be lost or go out empty. Every carrier is
exact again from the second slot after the reset. Loss of lane alignment does not reset the rx
domain, because the comma search and bit slip must keep running. It holds the deframer, the CRC
check and the store and FIFO write sides idle and ready low until the lanes align again.

The QSPI logic keeps no state between transactions. It is cleared asynchronously while CS_n is high,
so its first SCK edge is already a command edge. Its request toggle, address and write data sit in
flops that CS_n does not clear and that reset with the board reset, so raising CS_n right after the
last SCK edge neither loses the request nor adds one, and a core reset alone cannot tear a request.

The register file is kept through a core reset alone (see Register map in the interface), and so
are the pattern banks in the RE mask units. A pattern fill that has started runs on to its switch. A
carrier is exact again from the second slot after such a reset because the core uses the committed
CRS pattern, R0 and WINDOW as soon as it leaves the reset. Every event into the counters and
IRQ_STATUS passes two flops on the board reset, so an event flop cleared by the core reset can
disturb only the first of them, and the clock-loss toggles from the reference domain are not reset
by the core reset, so an input clock lost during a core reset is still counted.

Link margining
--------------

Every input data lane passes a DELAYF in the DEL_MODE of release 1.3, and every output link's
forwarded clock passes a DELAYF that starts at 40 taps. The host writes a signed trim in taps for
each input lane and each output clock, and the register file keeps trims and test-mode bits as
levels on the board reset. A level exchange per input link and one for the output side carries
them to the link's word clock and brings the link's status back. It runs rounds without pause, and
its link-side handshake has no reset, so after every reset of a link domain the levels are loaded
again within one round (about 8 core cycles and 5 word-clock cycles) with no host action.

A delay controller per link steps each lane one tap at a time. A step takes 32 word-clock cycles
(256 ns): DIRECTION settles for 8 cycles, MOVE is high for 8 and the cell steps at its fall. A lane
moves only while its link carries no frames: during the realignment after a reset and in test
mode. The input lanes stay held in reset until every lane has reached its trim or its limit, and
the transmit framers stay in reset until both clock lanes have, so a trim of +116 taps adds up to
30 us to the start of a link. A trim written while a link carries frames waits for the link's next
test mode or reset.

An input link in test mode holds its decoders, deskew and deframer in reset, so its carriers see a
lock loss, and its lane checkers compare PRBS-7 (x^7 + x^6 + 1). Each checker seeds from seven
received bits, refuses the all-zero seed, locks after 32 matching bits, counts every mismatched bit
once and drops its lock at four errors within one window of 32 bits. In normal operation the same
16-bit saturating counter counts the lane's 8b/10b code and disparity errors. A snapshot copies one
link's counters and its count of observed bits at one word-clock edge and can clear them at that
edge. An output link enters and leaves test mode only while both channels are between slots, sends
PRBS-7 on its four lanes from fixed seeds and counts the frames that it reads and discards.

The trims are taken from the register file only through clk_core, so a link that is reset while
clk_core is stopped stays held until the core clock returns. This costs nothing, because no frame
flows without the core.

Clock monitor
-------------

The clock monitor runs on the on-chip oscillator (OSCG at DIV 4, 77.5 MHz nominal, 65.9 to
89.1 MHz over an assumed tolerance of 15 %). It samples a toggle of the reference clock and of
clk_core, each bit 3 of a free counter, and the lock outputs of both PLLs through two flops each. A
clock counts as running when its toggle changed within the last window of 2,048 oscillator cycles,
so a stopped clock is flagged within two windows, at most 62.2 us at the slow end of the tolerance,
and the reference's toggle changes at least 71 times in every window. The register set is reached
over QSPI in the oscillator domain and answers within 3 oscillator cycles, 45.5 ns at the slow end,
inside the 160 ns that the read command leaves between address and data. The monitor's interrupt is
ORed with the register file's onto irq.

