# Testbench vectors

The files in `link/` are generated from the reference model by `python3 tests/gen_cases.py`
(`make cases`), run from the repository root. Run it again whenever the model's arithmetic
changes, and commit the result together with the model.

The testbench draws every block and channel set of a run from one pool, so a run can order
blocks, sets, targets and modulations freely and still check every LLR bit-exact. The pool
holds ten blocks and four channel sets:

| Source | Blocks | Set |
|---|---|---|
| 16-QAM multipath link at 22 dB (seed 1) | 0 to 2 | 1 |
| QPSK multipath link at 12 dB (seed 2) | 3 to 5 | 2 |
| 16-QAM multipath link at 28 dB (seed 3) | 6 and 7 | 3 |
| Edge cases: samples at full scale, zero and one step, bins of zero with no noise, full-scale bins and the largest LLR scale | 8 | 4 |
| 16-QAM multipath link at 20 dB (seed 1988), whose 16-QAM LLRs show a one-LSB error in the weighting products of butterfly output 1 with every set | 9 | |

The LLR scale of each link's set is raised by a small factor, so that the four thresholds
(299, 671, 279 and 768) differ in their low bits and a block that keeps a stale threshold
gives wrong LLRs.

Each file is read with `$readmemh`, one word a line, with bit 64 holding `tlast` or `chn_hdr`.

| File | Contents |
|---|---|
| `samples.hex` | 160 sample beats of each block |
| `sets.hex` | Header and 128 bin beats of each set, with target 0 in the header |
| `llr_qam16.hex` | 128 LLR beats of each block demapped as 16-QAM, with no weights and then with each set |
| `llr_qpsk.hex` | 64 LLR beats of each block demapped as QPSK, in the same order |
| `shape.hex` | Block count, set count and a check word, which the testbench compares before it runs |

The generator stops if two weight choices give one block the same LLRs, because the testbench
tells from the LLRs which set a block used.
