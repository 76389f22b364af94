# Release 1.4 defects: mends, new cases and the timing runs that followed

Five defects of release 1.4 (d877543) were mended at their causes: interleaved releases of two
slots, a bad first descriptor, slot errors that are no input errors, CUT frames numbered 0/0 and a
pattern bank read after its flag dropped. The commit messages of 7fee702, aa48c61 and f90bb85 give
the story of each mend; this record keeps the cases and the runs.

## Cases

Each new case fails on release 1.4 and passes after the mends. Runs with
`tests/run_cases.sh verilator`, release 1.4 in a worktree at d877543 with the new case files (and
the model of the current tree where it changed).

| Case | Defect | Release 1.4 | Mended |
|---|---|---|---|
| `ci_interleaved_releases` | 1 | 104 passed, 8 failed: slot 3's symbols 0 and 1 numbered 300.5 without data | 112 passed |
| `ci_release_same_cycle` | 1, symbol 13 and symbol 0 in one cycle | 112 passed (guards the mend) | 112 passed |
| `ci_bad_first_descriptor` | 2 | slot 0 numbered 0/0 with status 0x01, DESC_DROPPED 1 | 168 passed |
| `ci_too_few_res` | 3 (a) | 56 passed, 13 failed: SLOT_ERROR and IRQ bit 0, DESC_BOUND 2 for 1, SLOT_EMPTY 1 for 2 | 56 passed |
| `ci_cut_slot_counts` | 3 (b) | SLOT_ERROR 1, IRQ bit 0, CB_DROPPED 11 and 12 instead of 10 | 168 passed |
| `ci_cut_before_bind` | 4 | CUT frames of symbols 0 and 1 numbered 0/0 | 168 passed |
| `ci_cut_bank_scan` | 5 | `carrier_core: scatter scan reads bank 1, not flagged in use` at 3150.327 us, 327 ns after the third moved strobe | 168 passed |
| `ci_tx_test_interleave` | 1, output test mode | 172 passed, 28 failed: test mode entered inside slot 3, 2 of its 14 frames sent, TX_DISCARDED 52 for 28 | 196 passed |

The bank case needed an allocation that starts at PRB 40. With PRB 0 allocated first, the
unstopped scan of release 1.4 filled the scatter's four-entry queue within a few PRBs, stopped
stepping and made no read after the entry was freed, so seven earlier variants passed on release
1.4. With the first 40 PRBs unallocated the scan steps on without queueing and reads bank 1 at PRB 7.

The first draws of two cases had no data slot, so the testbench's store and symbol-buffer monitors
failed them for having nothing to check; both now end with a good slot.

## Planted faults

Three rows drawn from the mended lines (`tests/faults/draw.py`, seeds 52, 54 and 55, changed since
d877543). Seed 51 drew `rel_index == 4'd14` for the clear of the interleave flag, which cannot
change any output (the flag acts only while the older slot still has claimed frames, which it no
longer has after its symbol 13), so it was not kept.

| Row | Plant | Check | Result |
|---|---|---|---|
| 22 | flushed-deadline wait never counts down | `ci_interleaved_releases`, `ci_cut_before_bind`, `ci_release_same_cycle` | caught |
| 23 | cut flag of slot control set for every give-up | `ci_too_few_res`, `ci_cut_slot_counts`, `ci_bad_first_descriptor` | missed, listed (known issue 48) |
| 24 | RE mask stop inverted | `ci_cut_bank_scan` | caught |

## Carrier core out of context

`flow/ooc.sh OUT carrier_core 120 "SEEDS" rtl/pkg/*.sv rtl/common/*.sv rtl/core/*.sv`, post-route MHz.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | LUT4 | FF |
|---|---|---|---|---|---|---|---|---|
| release 1.4 (d877543) | | | 122.04 | | | 128.97 | | |
| first mend, release select before the allocation compare | 119.93 | 124.21 | 121.07 | 128.55 | | | 5,702 | 5,149 |
| allocation flags registered per entry | 126.58 | 125.72 | 105.20 | 127.55 | | | 5,704 | 5,151 |
| interleave flag and cut-slot codeblocks (aa48c61) | 136.07 | 124.12 | 115.87 | 126.07 | 127.93 | 120.21 | 5,712 | 5,156 |

The first mend put the writer's entry select (`rp ^ sym_second`) in front of the allocation
compare (8.34 ns, 5.50 ns routing); the compare now reads a flag per entry that the carrier's
timing register loads with the tick. The low seeds after that are limited by slot control's
codeblock presentation (live list into the pointer enable, 6.61 ns of 8.63 ns routing) and by the
mapper's divider, paths of release 1.3.

The transmit link alone at 167 MHz with the channel's slot tag: 205.76, 208.94, 206.74 and 212.77 MHz
on seeds 1 to 4.

## Full device

`make seeds PNR_MODE=release SEEDS="1 2 3 4"` on the netlist of aa48c61 (42,289 LUT4, 38,462 FF).
Targets: clk_core 90 (aim 100), tx_word_clk 125 (aim 142.9), rx_word_clk 125, osc_clk 89.125.

| Seed | clk_core | tx_word_clk | rx_word_clk[0] | rx_word_clk[1] | osc_clk |
|---|---|---|---|---|---|
| 1 | 99.70 | 153.44 | 144.20 | **121.74** | 289.94 |
| 2 | 105.56 | 166.39 | 134.10 | 127.40 | 281.14 |
| 3 | 101.87 | 162.55 | 145.84 | 136.61 | 248.94 |
| 4 | **93.83** | 152.60 | 142.23 | 138.45 | 279.10 |

    Info:    routing  4.66  5.06 Net g_rx[1].link.link_rst (5,24) -> (33,89)
    Info:                          Sink g_rx[1].link.compact.held_TRELLIS_FF_Q_LSR_LUT4_Z.C
    ...
    Info:      setup  0.00  8.21 Source g_rx[1].link.compact.head_TRELLIS_FF_Q_3.CE

Seed 1 missed rx_word_clk[1]: the receive link's local reset flop, shared by the whole link, sat
65 rows from the compactor, which uses the reset as data. The compactor and the margin control
now have reset copies of their own. A first synthesis merged the link's copy (without a keep) into
the compactor's, so all three copies carry a keep.

Seed 4 held clk_core at 93.83 MHz on slot control's live list through the head's failure terms into
the codeblock pointer's enable (12 LUT levels, 10.66 ns, 8.28 ns routing); seed 1's clk_core path
(99.70 MHz) runs the same way into the selector's accept enable. The retraction of a codeblock
offered for a failed head now comes a cycle later from a registered flag (f90bb85).

`make seeds PNR_MODE=release SEEDS="1 2 3 4 5 6 7 8"` on the netlist of 1744463 (42,312 LUT4,
38,474 FF), eight seeds side by side with the CI cases beside them. Every seed meets every clock,
setup and hold.

| Seed | clk_core | tx_word_clk | rx_word_clk[0] | rx_word_clk[1] | osc_clk | router1 |
|---|---|---|---|---|---|---|
| 1 | 104.46 | 163.19 | 143.35 | 142.84 | 287.69 | 258 s |
| 2 | 103.58 | 150.85 | 140.35 | 136.09 | 260.76 | 301 s |
| 3 | 99.16 | 150.11 | 129.89 | 143.72 | 281.37 | 395 s |
| 4 | 104.62 | 154.89 | 141.34 | 143.23 | 226.45 | 446 s |
| 5 | 108.59 | 150.26 | 128.06 | 134.17 | 280.74 | 308 s |
| 6 | 108.59 | 146.03 | 145.14 | 133.37 | 294.64 | 359 s |
| 7 | 105.62 | 164.93 | 138.79 | 135.69 | 287.03 | 306 s |
| 8 | 108.58 | 153.87 | 139.76 | 142.37 | 320.62 | 341 s |

Seed 1's rx_word_clk[1] rose from 121.74 to 142.84 MHz and seed 4's clk_core from 93.83 to
104.62 MHz. clk_core misses its aim of 100 MHz on seed 3 (99.16 MHz). The release ran on this
commit.
