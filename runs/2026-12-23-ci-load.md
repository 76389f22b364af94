# CI time limits under load

The CI run of 270fbee, a documents-only commit after release 1.4.2, failed after 4517 s. The case
`ci_trim_clock_loss` failed, and planted-fault rows 2, 3 and 7 were "not judged, check fails
unmutated". The same tree had passed CI alone in 3300 s (a540a55, the same RTL and tests).

## Causes

A case with host pipes was stopped when its log had not grown for 600 s. The simulator's stdout
goes to a file, so it is block-buffered, and the testbench flushes it only while a host script
runs. Run here beside other work, the binary of `ci_trim_clock_loss` left its log at 0 bytes for
80 s, while the same binary under `stdbuf -oL` had written 24 lines after 10 s. On a busy machine
the log can stand still for more than 600 s while the simulation runs. A run on 1ac3561 had already
failed the same way.

Each planted-fault check had a baseline in its own copy of the unmutated tree, with a wall-clock
limit of 900 s. A run of 270fbee here, from a fresh clone with another load beside it, ended four
of those baselines at status 124 after 915 to 923 s. One of them had seen all three of its cases
pass (168, 224 and 168 checks) before the limit stopped it.

## Mends

| Commit | Change |
|---|---|
| 9cbcfcf | The simulator's stdout is line-buffered. The hang time-out counts only the time in which the simulator neither writes to its log nor uses the processor. Each process of a planted-fault check has 900 s of processor time (`ulimit -t`). The unmutated tree is judged once, in one copy, and the top-level cases of all checks share one testbench build (one build instead of sixteen). A failing case or baseline prints its failure lines. |
| 061dc4d | A planted-fault check runs in a session of its own and is stopped when the processor time of its processes has not moved for 600 s, in place of a wall-clock backstop. The baseline's eight other parts run side by side. |

Each new stop was seen to fail:

- A host runner that exits at once, with a 20 s time-out, stopped the case after 40 s wall ("the simulator wrote no output and did not run").
- `ci_trim_clock_loss` with the real runner and a 10 s time-out passed beside CI (9 min wall).
- A table row whose check is `flow/check_pins.py && false` is "not judged" and the stage fails. With `FAULT_TIMEOUT=3`, the model test is killed and its baseline fails. A check that sleeps for 40 s with a 15 s idle limit is stopped.

## CI runs

`.ci/run` from a fresh clone with an empty HOME, on 15 cores:

| Commit | Wall | Processor time | Result |
|---|---|---|---|
| 270fbee | stopped after 51 min | | four baselines at status 124, run beside other work |
| 9cbcfcf | 64 min 12 s | 857 min user, 23 min system | passed, 53 of 53 cases, 25 rows caught, row 11 missed as listed; the baseline took 3338 s and ended last, 262 s short of the wall-clock backstop |
| 061dc4d | 71 min 48 s | 870 min user, 27 min system | passed, 53 of 53 cases, 25 rows caught, row 11 missed as listed; the baseline took 2347 s, and the short-frame cases ended last |
| 05af810 (documents after 061dc4d) | 74 min 16 s | 923 min user, 28 min system | passed, 53 of 53 cases, 25 rows caught, row 11 missed as listed; the baseline took 2407 s |

Two probe runs of about a minute each ran beside the 061dc4d run, and the 05af810 run was alone.
The passing runs kept 12.5 to 13.7 of the 15 cores busy on average, so their wall time follows the
processor time (known issue 43). The stages were not timed one by one.
