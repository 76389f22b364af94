# Reserved-resource pattern cases

Release 1.3 adds five CI cases and one full-size case for the reserved-resource patterns. Their
expected frames and register values come from the reference model. They were run in Verilator on
the merge of main at 313a0a1, where the RTL of the RE mask unit, the carrier core and the pattern
tables had landed, and each CI case was then run against copies of the RTL with one planted fault.

## Results

`FALLOW_TB_BUILD=$PWD/build/tb tests/run_cases.sh verilator CASE`, wall times of a Verilator run
with the testbench already built, on a shared machine at a load of 6 to 26. The CI times are those of
`make sim-ci` on 70205f4, which ran all 26 CI cases in 8 min 29 s with eight at a time. The later
commits change only comments.

| Case | Slots | Contents | Result | Wall time |
|---|---|---|---|---|
| `ci_patterns_lte.yaml` | 6 | LTE PSS/SSS/PBCH in slots 0 and 5, CRS ports 0, 1, 2 and 4, SSB and zero-power CSI-RS in MBSFN slots | 336 passed, 0 failed | 110 s |
| `ci_patterns_csi.yaml` | 6 | two SSBs, a TRS pair, a row 18 CSI-RS at density 0.5 on odd CRBs, zero-power CSI-RS on CRS and DMRS REs | 224 passed, 0 failed | 109 s |
| `ci_patterns_limits.yaml` | 6 | all twelve patterns, emptied symbols, Q = C and Q < C, C = 0, bits 12 to 15 | 224 passed, 0 failed | 106 s |
| `ci_patterns_commit.yaml` | 7 | R0 = 20,000, a change in mid-traffic, a COMMIT pending for 131.8 us with a refused pattern write and an accepted CRS write, a core reset | 224 passed, 0 failed | 121 s |
| `ci_patterns_switch.yaml` | 5 | R0 = 5,400, COMMITs 20 us after a bind and 20 us after a bank switch, pending per carrier | 168 passed, 0 failed | 94 s |
| `full_frame_dss.yaml` | 12 | a 10 ms frame of four carriers at full rate with a DSS schedule | 560 passed, 0 failed | 257 s |

The full frame reports no late frame and a first-symbol latency within the limit:

```
strobe to end of symbol 0: largest 138.095 us (carrier 1 slot 1), limit 150 us
symbol buffer: 766920 reads, smallest lead of write over read: data 60610.2 ns, header 66034.7 ns, trailer 60616.9 ns
560 passed, 0 failed
```

The same `make sim-ci` failed `ci_unconfigured.yaml`, a release 1.2 case that read VERSION and
expected release 1.2:

```
   2540.550 us FAIL qspi read 001c = 00010003, expected 00010002
```

After the merge of main at d12e84c, which updates that case, the five pattern cases and
`ci_unconfigured.yaml` all passed again (93 to 123 s each, six side by side).

## Planted faults

Each fault was planted in a copy of the tree outside the repository, and the five cases were run on
it. The table gives the first failing check, which was a frame word in every case.

| Fault in re_mask.sv | lte | csi | limits | commit | switch |
|---|---|---|---|---|---|
| RE pattern 0 reserves in every symbol | carrier 0 slot 1 symbol 0 | carrier 0 slot 2 symbol 0 | carrier 0 slot 2 symbol 0 | carrier 3 slot 2 symbol 0 | carrier 0 slot 2 symbol 0 |
| PRB pattern 1 never applied | carrier 0 slot 5 symbol 0 | carrier 0 slot 2 symbol 0 | carrier 0 slot 2 symbol 0 | carrier 0 slot 2 symbol 0 | passed |
| even and odd PRB steps swapped | carrier 0 slot 1 symbol 0 | carrier 3 slot 2 symbol 0 | carrier 2 slot 2 symbol 0 | carrier 1 slot 2 symbol 1 | carrier 2 slot 2 symbol 8 |
| PRB patterns applied without their selection bit | carrier 0 slot 0 symbol 0 | passed | passed | carrier 1 slot 5 symbol 1 | passed |
| an RE pattern's range runs past its count | carrier 1 slot 1 symbol 3 | carrier 2 slot 2 symbol 2 | carrier 0 slot 2 symbol 0 | carrier 3 slot 2 symbol 0 | carrier 3 slot 3 symbol 0 |
| RE patterns always read from bank 0 | carrier 0 slot 1 symbol 0 | carrier 0 slot 2 symbol 0 | carrier 2 slot 2 symbol 0 | carrier 3 slot 2 symbol 0 | carrier 0 slot 2 symbol 0 |

The CSI-RS and limits cases do not see the selection-bit fault, because none of their slots
leaves a defined PRB pattern unselected, so only the LTE and commit cases check that bit. The
switch case has no PRB pattern 1, and every one of its slots that holds a PRB pattern selects
it, so it cannot see the second and fourth faults. With the swapped steps the limits case sent
carrier 2's slot 2 with data, because its RE pattern on even PRBs no longer covered PRB 70 and Q
reached C. The bank fault fails every case, because after the first COMMIT every slot uses bank 1,
so it shows that the bank is read and nothing about the switch.

Two faults in the pattern tables of the register file were run on the commit and switch cases.

| Fault in pattern_tables.sv | commit | switch |
|---|---|---|
| a COMMIT ignores the bank use flags | the top's check "copied into bank 1 under the entry of slot 500.5", with that check removed COMMIT_STATUS 0x00000f00 (expected 0x0000000f) and carrier 0 slot 6 symbol 0 | the same top check, without it COMMIT_STATUS 0x00000f00 (expected 0x00000807) and carrier 2 slot 2 symbol 3 |
| pattern writes applied while a COMMIT is pending | read-back of 0x444 0x20000fff (expected 0x00400444), then carrier 0 slot 5 symbol 0 | read-back of 0x4c4 0x00030fff (expected 0x0800000f) |

In the first run of the commit case the ignored use flags showed only in the register reads. The
COMMIT 20 us into slot 3 overwrote the bank of slot 2 after slot 2's masks had been formed, and no
later COMMIT carried the pattern write that it let through. The case then gained a change after the
core reset, which takes every shadow into the bank of slot 6, and the fault now fails carrier 0's
frames in slot 6 as well.

## Open points

The closest COMMITs that the generator allows are 16 us apart and at least 20 us after the slot
start, so these cases do not reach the four-cycle hold of a bank that has just stopped being
current.

A host that writes a second COMMIT after a bank switch in the same slot, at an R0 of 6,422 cycles or
more and with patterns selected, finds the other bank in use by the slot just bound, so that COMMIT
stays pending across the next bind. The model refuses such a case (`a COMMIT is still pending when
slot 4 binds` for the commit case with a second change 175 us into slot 3), and the top's check
flags the bind. No case covers the outcome.

A slot with C = 0 or with Q < C that selects patterns holds its bank, because the context's
has_data follows the descriptor check alone. The model counts such slots in the same way. No case
sets a COMMIT behind one.
