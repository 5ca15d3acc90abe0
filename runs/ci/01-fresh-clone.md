# CI from a fresh clone

The CI entry point was run on a fresh clone of commit 496e1ea in an empty
folder, with an empty environment apart from PATH and with HOME unset, as CI
runs it.

```
git clone /work/main /tmp/ci_check && cd /tmp/ci_check
env -i PATH=$PATH HOME= TERM=dumb bash .ci/run
```

It closed with `checks: 18 passed, 0 failed` in about 10 minutes of wall
time, with the checks running eight at a time. An earlier run of the same
kind on commit 279158d had found the estimator testbench unable to build in
an empty build folder, which 596ec79 fixed.

| Check | Result | Seconds |
|---|---|---|
| model-test | pass | 59 |
| tables | pass | 3 |
| pins | pass | 3 |
| docs | pass | 2 |
| unit-clocking | pass | 37 |
| unit-nco | pass | 154 |
| unit-regs | pass | 248 |
| unit-link | pass | 36 |
| unit-fft | pass | 37 |
| unit-rx | pass | 101 |
| unit-loop | pass | 47 |
| unit-cleanup | pass | 34 |
| unit-estimator | pass | 78 |
| faults | pass | 107 |
| top-short | pass | 254 |
| top-selftest | pass | 140 |
| lint | pass | 8 |
| synth-pack | pass | 389 |

The top-level short list then had 17 cases; the loop-schedule lock case
joined it afterwards, in ed00bd7, so this run did not include it.

The same run on commit d016772, with the lock case in the short list and the
estimator changed for Icarus, also closed with `checks: 18 passed, 0 failed`
(top-short 284 s, synth-pack 332 s).
