# CI Runs from an Empty Checkout

## 1. Runs

`.ci/run` was run in a fresh worktree of the named commit, with an empty
build folder and an empty HOME (`env -i PATH=... HOME=<new folder>`), on a
machine that was placing and routing up to eight seeds at the same time. The
runs are given in the following table.

| Run | Commit | Time | Result | Cause and fix |
|---|---|---|---|---|
| 1 | 481fd99 | 62 s | fail | The planted-fault build check set the CPU's FIRMWARE parameter on every top, and eight tests of `tests/unit/plant` on a small design failed with `Can't find object for defparam FIRMWARE`. The check now sets it only for a top that has the parameter (commit 37d9e15). |
| 2 | 37d9e15 | 252 s | fail | `make -j4` reached the observation and capture unit tests with its job server, and their `check` step ran before `sim` had written `expect.json` (`FileNotFoundError`). The unit test Makefiles now run their steps in order (`.NOTPARALLEL`, commit 1f65ff3). |
| 3 | 1f65ff3 | 889 s | fail | `planted: 11 passed, 1 failed`: row P005 was two lines below its recorded line after `released_copy` was added to the clock calibration. The row was moved with `flow/plant.py move --id P005 --line 200` and caught again (commit c6ec051). |
| 4 | c6ec051 | 876 s | pass | `test: 10 passed, 0 failed`, `planted: 12 passed, 0 failed` with three rows equivalent. |
| 5 | aecc4eb | 763 s | fail | `FAIL: the stack check passed an indirect call` in the subsystem negative step. The step plants a `jalr` after the `<round_div>:` label of the firmware listing, and the faster solver of 0bd458e left no such label, so nothing was planted. The call now goes after `<main>:`, and the step fails when the listing is unchanged (commit 35de1bc). `make -C tests/subsystem negative` then caught every planted fault. |
| 6 | 35de1bc | 907 s | pass | `test: 10 passed, 0 failed`, on a machine running one place-and-route seed and two loop checkers (load average about 7). |
| 7 | 5c280ab | 694 s | pass | `test: 10 passed, 0 failed`, `planted: 12 passed, 0 failed`, with no other job on the machine. |
| 8 | 493b58d | about 855 s | pass | `make -j4 -O test` in a fresh worktree with an empty build folder, but with the session's HOME and not through `.ci/run`, beside place-and-route, model and closed-loop runs of other work. It ran the new accumulator, solver, crossing, hold and register checks: `test: 10 passed, 0 failed`, `planted: 12 passed, 0 failed`. |
| 9 | 2016413 | 796 s | pass | `.ci/run` with an empty HOME and build folder on the commit after the release records, whose RTL, firmware and C sources equal release 1.0: `test: 10 passed, 0 failed`, `planted: 12 passed, 0 failed`. |
| 10 | 424471b | about 8 min | fail, not explained | `make -j6 -O test` in the main checkout exited with status 2, and its log names no failing target or check. `make -k -j6 test` on the same tree passed at once (`test: 10 passed, 0 failed`). |
| 11 | 0fb8e62 | 909 s | pass | `.ci/run` with an empty HOME and build folder on a new machine, beside the closed-loop runs: `test: 10 passed, 0 failed`, `planted: 12 passed, 0 failed`. The DAC word proof and the new subsystem runs make it longer than run 9. |
| 12 | f37fad1 | 1,491 s | pass | `.ci/run` with an empty HOME and build folder on a new machine, beside five long top-level scenarios and the I/O chain bench runs of other work: `test: 11 passed, 0 failed`, with `resetcount: 134 passed, 0 failed`, `acc_check: 77184 passed, 0 failed`, the crossing tests with the pointer bound and `planted: 12 passed, 0 failed`. It is over the twenty-minute aim; the load of the other runs was not measured, so the time of an unloaded run is not known. |

| 13 | 35f7a0e | 1,692 s | pass | `.ci/run` with an empty HOME and build folder, with no other run on the machine: `test: 11 passed, 0 failed`, with the revised pointer bound, the I/O bench's route-delay runs and `planted: 12 passed, 0 failed`. The file times of the build folder show the formal target as the long pole: it started about 500 s into the run and ran the limiter proof (about 760 s) and the DAC word proof (about 490 s) one after the other. The proofs became targets of their own, listed first, and the test command now runs six jobs (commit 3b304a3). |

| 14 | 3b304a3 | 1,022 s | pass | `.ci/run` with an empty HOME and build folder, with no other run on the machine, after the proofs were listed first and the command went to six jobs: `test: 12 passed, 0 failed`, `planted: 12 passed, 0 failed`. |

## 2. Not run

Run 14 is the last. The commits after it change records and documents only.
