# CI from a fresh clone, after the area and closure work

The CI entry point was run on a fresh clone of commit 7339c4f in an empty
folder, with an empty environment apart from PATH and with HOME unset, as CI
runs it:

```
git clone /work/main /tmp/ci_check && cd /tmp/ci_check
env -i PATH=$PATH HOME= TERM=dumb TMPDIR=/tmp bash .ci/run
```

`.ci/run` sets TMPDIR and TERM itself, so the two settings on the command
line change nothing. It closed with `checks: 18 passed, 0 failed` in about
7 minutes of wall time, with the checks running eight at a time, on a
machine that was otherwise idle. The top-level short list now has 19 cases.

| Check | Result | Seconds |
|---|---|---|
| model-test | pass | 104 |
| tables | pass | 17 |
| pins | pass | 3 |
| docs | pass | 1 |
| unit-clocking | pass | 15 |
| unit-nco | pass | 145 |
| unit-regs | pass | 143 |
| unit-link | pass | 15 |
| unit-fft | pass | 13 |
| unit-rx | pass | 54 |
| unit-loop | pass | 20 |
| unit-cleanup | pass | 15 |
| unit-estimator | pass | 42 |
| faults | pass | 75 |
| top-short | pass | 200 |
| top-selftest | pass | 85 |
| lint | pass | 4 |
| synth-pack | pass | 236 |
