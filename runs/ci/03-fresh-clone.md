# CI from a fresh clone of commit d44024f

The CI entry point was run on a fresh clone of commit d44024f (the release
1.0 sources of commit 9bbfecd with its run records) in an empty folder,
with an empty environment apart from PATH and with HOME unset, as CI runs
it:

```
git clone /work/main /tmp/ci_check && cd /tmp/ci_check
env -i PATH=$PATH HOME= TERM=dumb TMPDIR=/tmp bash .ci/run
```

It closed with `checks: 18 passed, 0 failed` in 289 s of wall time, with the
checks running eight at a time, on a machine of 15 cores that was otherwise
idle. The model tests count 292 and the top-level short list 27 cases.

| Check | Result | Seconds |
|---|---|---|
| model-test | pass | 102 |
| tables | pass | 17 |
| pins | pass | 3 |
| docs | pass | 1 |
| unit-clocking | pass | 15 |
| unit-nco | pass | 136 |
| unit-regs | pass | 136 |
| unit-link | pass | 14 |
| unit-fft | pass | 13 |
| unit-rx | pass | 193 |
| unit-loop | pass | 43 |
| unit-cleanup | pass | 15 |
| unit-estimator | pass | 45 |
| faults | pass | 74 |
| top-short | pass | 243 |
| top-selftest | pass | 86 |
| lint | pass | 4 |
| synth-pack | pass | 224 |
