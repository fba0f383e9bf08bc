# Formal Proof of the Output Limiter

## 1. Property

The limiter in `rtl/framer/dpd_limiter.v`, with the parameters that `dpd_framer` gives it, must never emit a sample with li^2 + lq^2 > L^2, where L = min(LIMIT, LIMIT_CEILING) is the limit taken with that sample. The proof covers every input sequence of the module. That is any `in_valid` pattern, any 16-bit I and Q parts, any 16-bit LIMIT value and a reset in any cycle after the first. LIMIT_CEILING is the value that `rtl/top/dpd_top.v` gives the framers (20,000, the drive limit of the PA modules). The script reads it from there at every run and passes it to the harness, and it fails if the top level does not give it to the framer instance. `EXTRA_CEILINGS` names further ceilings, each proved by the five runs of section 3 in a folder of its own.

`formal/run_formal.sh [BUILD_DIR]` runs the proof, the algebra and the failing runs, and it fails unless every proof passes and every failing run stops on its named assertion. With `DIRECT=1` it also runs the direct attempts of section 2, where anything but a pass is a failure. The proof part takes 6 to 9 minutes per ceiling on three cores, nearly all of it in the first run of section 3.

## 2. Direct property

The direct property was tried first on `formal/limiter_direct.sv`, which carries the limit of each sample to the output and asserts the bound there. The limiter has a latency of 41 cycles, so k-induction needs a depth of 43. The attempts and their results are listed in the following table.

| Task | Engine | Depth | Time limit | Result |
|---|---|---|---|---|
| direct_yices | smtbmc yices | 43 | 30 min | TIMEOUT, base case stuck at step 42, induction at step 2 |
| direct_z3 | smtbmc z3 | 43 | 30 min | TIMEOUT, base case stuck at step 42, induction at step 20 |
| direct_pdr | abc pdr | none | 30 min | TIMEOUT at frame 41 |

The first run of the three tasks together left direct_z3 waiting for a job slot, because each smtbmc task holds two, so it was run again alone. The squares of the output and of the limit leave the solvers with multiplier arithmetic across the whole pipeline, so the proof goes through the lemmas below.

## 3. Lemma chain

`formal/limiter_lemmas.sv` binds to the limiter through hierarchical references and keeps a ghost copy of every accepted sample (I part x_i, Q part x_q, L and p = x_i^2 + x_q^2), indexed by stage. Stage n means n cycles after the sample was accepted. Each lemma is asserted at its stage while the stages before it are assumed. A stage depends only on earlier stages, so the five runs together prove every lemma for every reachable state. Each run is k-induction with yices at depth 2.

Products of two variables defeated the solver (more than 15 minutes on each of root^2 + rem = prefix and q m + rem = L 4^d in an earlier version). The harness therefore keeps a ghost square of the partial root and a ghost product of the partial quotient with m, both updated by additions only, and the algebra of section 4 shows what they equal. The lemmas are listed in the following table.

| Run | Stages | Lemmas | Time |
|---|---|---|---|
| stages_01_04 | 1 to 4 | operands held, square registers equal x_i^2 and x_q^2, power register equals p, limit clamped to 15 bits and carried | 5 min 12 s |
| stages_05_20 | 5 to 20 | after root digit j: r_j = 2 r_(j-1) + b_j, r_j <= 3 2^(j-2) - 1, s_j + e_j = p >> (32 - 2j), 0 <= e_j <= 2 r_j, where s_j = 4 s_(j-1) + b_j (4 r_(j-1) + 1) is the ghost square | 17 s |
| stages_21_22 | 21, 22 | m = r_16 + (e_16 != 0), decision = (m > L), L < m when the sample is scaled | 6 s |
| stages_23_37 | 23 to 37 | after quotient bit j: q_j = 2 q_(j-1) + b_j, g_j + rem_j = L 2^j, rem_j < m, where g_j = 2 g_(j-1) + b_j m is the ghost product | 27 s |
| stages_38_41 | 38 to 41 | multiplier operands are the sample's part and k = q_16, every scaled word w has 0 <= 65536 w <= P for a product P >= 0 (mirrored for P < 0), a passed sample is unchanged, out_lim equals the decision | 19 s |

Every run also asserts that accepted samples are at least two cycles apart in every stage, which the input gate guarantees, and that the ghost squares of x_i and x_q stay within 2^30. The root bound 3 2^(j-2) - 1 is linear, so the solver can carry it, and it keeps m = r + 1 within the 16-bit divisor register.

## 4. Algebra joining the lemmas

The remaining steps are identities and inequalities over the integers. Each is also checked by z3 over the reals, which covers the integers (`formal/algebra_root.smt2`, `algebra_magnitude.smt2`, `algebra_quotient.smt2` and `algebra_bound.smt2`).

1. The ghost square equals the square of the root. s_0 = r_0^2 = 0, and if s = r^2 then 4 s + b (4 r + 1) = (2 r + b)^2 for b in {0, 1}. So s_16 = r^2 with r = r_16.
2. The rounded-up magnitude covers the power. From r^2 + e = p and 0 <= e <= 2 r, e = 0 gives m = r and m^2 = p, and e > 0 gives m = r + 1 and m^2 = r^2 + 2 r + 1 > r^2 + e = p. So m^2 >= p.
3. The ghost product equals k m. g_0 = 0, and if g = q m then 2 g + b m = (2 q + b) m. With k = q_16, k m + rem_16 = 65536 L and rem_16 >= 0, so k m <= 65536 L.
4. A passed sample has m <= L, so li^2 + lq^2 = p <= m^2 <= L^2.
5. A scaled sample has 65536 |li| <= |x_i| k and 65536 |lq| <= |x_q| k, because the multiplier forms x k from the operands proved in stages 38 and 39. Then 65536^2 (li^2 + lq^2) <= k^2 p <= k^2 m^2 <= (65536 L)^2.

Both cases give li^2 + lq^2 <= L^2.

## 5. Failing run

The wrong limiter, written into the build folder by `formal/make_floor_limiter.py` from `rtl/framer/dpd_limiter.v` at every run, is the limiter with the two faults of finding M1 in the cancrinite-dpd Design Review, a floor square root (m = r) and floored products. A second wrong limiter, the open limiter, is written by `formal/run_formal.sh` from the same file with its clamp of LIMIT to CEILING removed. The script requires each of the following runs to fail, and all of them did.

| Task | Method | Result |
|---|---|---|
| floor_direct | BMC from reset, depth 43, direct property | FAIL at step 42 on `output_bound` |
| floor_magnitude | stages 21 and 22 | induction fails on `magnitude_round` |
| floor_scaling | stages 38 to 41 | induction fails on `word_scaled` or `out_scaled_q` |
| floor algebra | m = r in algebra 2, and x k + 65535 in algebra 5 | sat (both) |
| open_ceiling | BMC from reset, depth 4, stages 1 to 4, on the limiter without its clamp to CEILING | FAIL at step 2 on `hold_limit_1` |

The trace of floor_direct accepts I = -21,528, Q = 23,519 with LIMIT = 1,896 in step 1. The wrong limiter gives (-1,281, 1,398) in step 42, which is 1,896.14 against the limit of 1,896. The committed limiter gives (-1,280, 1,398), which is 1,895.47. The review's own case (707, 708) at L = 1,000 has a floor root of exactly 1,000 and passes the wrong limiter unclipped at 1,000.56. The unit testbench also fails with this limiter in place of the committed one (`tests/unit/framer/run_framer_tb.py --limiter` with the generated file), which gives 10,725 mismatches in 141,238 samples, among them (707, 708) at L = 1,000 passed unchanged.

## 6. Not covered

The product ceiling of 20,000 is proved at every run, and 32,767 only when it is named in `EXTRA_CEILINGS` (section 7). The trim and mute stages of `dpd_framer` are outside the proof, and the mute only forces zero. The proof trusts the `*` operator of the RTL in stages 39 and 40 once its operands are proved, the read_slang front end, yices and z3. The direct property remains undecided, so the bound rests on the lemma chain and the algebra.

## 7. Ceiling of the image

The image's LIMIT_CEILING was lowered to 20,000, the drive limit of the PA modules, so that no LIMIT written by the host can let a sample above that magnitude reach a module. The harnesses took CEILING as a parameter, and the script now reads the value from the top level. The 32,767 of the earlier runs was proved once more on request.

```
EXTRA_CEILINGS=32767 sh formal/run_formal.sh BUILD_DIR
```

The results are given in the following table. The machine was shared with other simulations (load average 8 to 19), so the first run of each set took longer than the 5 min 12 s of section 3.

| Ceiling | Runs | Result | stages_01_04 | Whole set |
|---|---|---|---|---|
| 20,000 | five lemma runs, four failing runs | every lemma run PASS, every failing run stops on its assertion | 8 min 35 s | 8 min 35 s |
| 32,767 | five lemma runs | every lemma run PASS | 6 min 50 s | 6 min 50 s |

The script reported 0 failures in 15 min 27 s, algebra included. Both sets together would take about half of the CI time, so CI and `make formal` prove the product ceiling alone and 32,767 is left to a run on request.

The new failing run, open_ceiling, stopped at step 2 on `hold_limit_1`. Its trace accepts a sample with LIMIT = 32,768, which the open limiter holds as 0 (bits 14 to 0) where the clamp gives 20,000. An earlier form of the task ran as a proof at depth 2 and ended UNKNOWN on the same assertion, because the base case of depth 2 cannot reach an accepted sample, so it was made a BMC run of depth 4. The check of the top level was seen to fail on a copy of the tree whose framer instances were given 32,767 in place of LIMIT_CEILING, and on a copy without the localparam, each with `FAIL  no LIMIT_CEILING given to the framers in rtl/top/dpd_top.v` and exit status 1.
