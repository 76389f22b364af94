# Mends of three release 1.4.1 defects

Each defect has a top-level case that fails on the RTL of release 1.4.1 (commit b814bf2, RTL of
1744463) and passes after the mend. The failures were read in a worktree at b814bf2 with the new
case files, in Verilator.

| Case | On 1.4.1 | After the mend |
|---|---|---|
| `ci_newer_slot_data` | 104 passed, 12 failed: slot 3 symbols 0 and 1 leave with 9 words, status 08 (LATE, no data), FRAME_LATE 2 against 0 | 112 passed, 0 failed |
| `ci_interleave_four_frames` | 104 passed, 12 failed: slot 3 symbols 0 and 1 without data, FRAME_LATE 5 against 3 | 112 passed, 0 failed |
| `ci_frame_late_once` | 112 passed, 4 failed: every frame as specified (zeros from word 683 or 47), FRAME_LATE 2 against 1 | 112 passed, 0 failed |
| `ci_too_few_dropped` | 56 passed, 4 failed: CB_DROPPED 0 against 13 | 56 passed, 0 failed |

## Newer slot's data lost

The frame writer held every claim of the newer slot while the older slot had written frames waiting
for their releases, because the transmit link read the two frame slots of the buffer in claim
order. The symbol buffer now has four frame slots. The writer claims any free one, each release
entry carries the slot (30 bits instead of 28), and the transmit channel reads or drops the frame
of the named slot and returns it by a read toggle per slot. Written words are counted and crossed
per slot. The four come from the worst interleaving, R0 lowered from 20,000 to 1,000 cycles, where
the older slot's symbol 11 frame can still be on the channel at the newer slot's symbol 0 while
symbols 12 and 13 wait (specification, Symbol buffer). The slot timer's interleave flag, which only
served the old hold, is gone.

## FRAME_LATE counted twice

The transmit channel pulsed the count at the take of a waited entry and again when the frame ran
out of written words, and the frame writer counted its own late releases as well. The channel now
pulses once, with the trailer, when the trailer carries LATE. The writer's count and its event bit
are gone. The frame checkers compared FRAME_LATE with the LATE frames only from below, which let
the double count pass in every case. They now also fail when FRAME_LATE exceeds the frames that
left with LATE since the board reset. On the 1.4.1 RTL, `ci_frame_late_once` then fails on that
check as well.

## Q < C slot's codeblocks uncounted

Slot control took every datapath give-up without an input failure as a cut. The mapper's Q < C
give-up now reaches slot control as its own input and is no cut, so the slot's stored codeblocks
count in CB_DROPPED again. Planted fault row 23, which sets the cut flag for every give-up and was a
listed miss, is caught by `ci_too_few_dropped`.

## Runs that decided something

The first netlist of the four-slot buffer (43,744 LUT4, 40,300 FF, 129 DP16KD, 12 MULT18X18D) met
every clock on seed 4, but tx_word_clk reached only 126.10 MHz against its aim of 142.9 (154.89 on
release 1.4.1). The worst path ran from the release FIFO through a multiplier into the channel's
frame address:

```
Source g_carrier[2].buffer.release_fifo.rdata_TRELLIS_FF_Q_29.Q
routing  2.35  2.74 Net rel_rdata[89]
  logic  3.07  5.81 Source g_tx[1].link.channel[0].framer.frame_addr_TRELLIS_FF_Q_3_DI_MULT18X18D_P3.P0
3.64 ns logic, 4.29 ns routing
```

Synthesis had mapped the slot times 1,536 onto MULT18X18D blocks, in the channels and in the frame
writer. The slot's first word now comes from a four-entry table, and the netlist is back to 4
multipliers.

On the second netlist, seeds 1 to 8 in release mode met every clock where they finished, but
tx_word_clk missed its aim on every one of them:

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 8 |
|---|---|---|---|---|---|---|---|
| clk_core | 111.04 | 113.10 | 103.94 | 108.00 | 104.72 | 110.57 | 109.08 |
| tx_word_clk | 141.30 | 131.54 | 139.43 | 140.98 | 134.52 | 136.43 | 142.76 |

Seed 7 stalled in router1, with about 1,000 s spent between iterations 118,000 and 138,000, and
was stopped at 1,467 s of routing. On seeds 1, 2 and 5 the worst path ran from drop_last through
the drop compare and the read-slot enable into the four slot bases:

```
Source g_tx[1].link.channel[0].framer.drop_last_TRELLIS_FF_Q_8.Q
Source g_tx[1].link.channel[0].framer.fb_read_slot_TRELLIS_FF_Q_CE_LUT4_Z.F
Source g_tx[1].link.channel[0].framer.slot_base[2]_TRELLIS_FF_Q_8.CE
1.65 ns logic, 5.95 ns routing
```

The compare is now a flop, and the base of a returned slot moves a cycle later from a registered
slot and length. The release netlist keeps the aim on seven seeds of eight
(runs/2026-12-23-release-1.4.2.md).

`ci_link_faults` failed on the mended RTL: carrier 2's slot 3 left empty with INPUT_ERROR. With four
frames in the buffer the writer takes held-back codeblocks earlier, so link 1's input of slot 2
ended at 292.8 us instead of 534.9 us, and the lane burst at 400 us hit slot 3's first codeblocks.
Slot 2 of carrier 3 now spans symbols 2 to 13 and slot 4 of carrier 0 symbols 6 to 13, so ready holds
their input back to 495.3 and 574.3 us, and link 0's burst moved from 800 to 500 us. The case
passes again.

The transmit unit testbench's `+late_cut` plant, a read side cleared before the cut flag, no longer
makes a frame late. It now shows as a read toggle of a free frame slot, which the testbench's new
slot check reports, and the script expects that message. The stalled-reader and receive-reset
variants of the carrier-core testbench were retimed for the earlier writes.

Planted faults: rows 25 to 27 were drawn from the mended lines. Row 26 (a third decode cycle of the
word count) selects the one-cycle decode, which gives the same count a cycle earlier, so it is
listed as equivalent. `FAULT_ROWS="23 25 26 27" tests/faults/run.sh`: 3 caught, 1 equivalent.
