# CI of commit 0b4c0d0: receiver flips and two marker-fault cases

This run checks the landing that puts the receiver's flipped expectations
into the `unit-rx` check and adds `tb_wrong_number_twice` and
`tb_marker_wrong_type` to the short top-level list. It was run in a working
tree of commit 0b4c0d0 with a build folder that already held unit builds,
held to four cores of a shared machine:

```
taskset -c 4-7 env TMPDIR=/tmp TERM=xterm make ci
```

It closed with `checks: 18 passed, 0 failed` in 14 minutes 27 seconds of wall
time and 51 minutes of processor time. The model tests count 294, the short
list 29 cases, and all ten flips were caught.

| Check | Result | Seconds |
|---|---|---|
| model-test | pass | 453 |
| tables | pass | 61 |
| pins | pass | 8 |
| docs | pass | 2 |
| unit-clocking | pass | 17 |
| unit-nco | pass | 600 |
| unit-regs | pass | 610 |
| unit-link | pass | 0 |
| unit-fft | pass | 4 |
| unit-rx | pass | 734 |
| unit-loop | pass | 176 |
| unit-cleanup | pass | 54 |
| unit-estimator | pass | 184 |
| faults | pass | 342 |
| top-short | pass | 701 |
| top-selftest | pass | 399 |
| lint | pass | 9 |
| synth-pack | pass | 657 |

The times are those of eight checks sharing four cores, so they are not
comparable with the fresh-clone run of 03-fresh-clone.md, which had 15
cores. `unit-link` and `unit-fft` found their builds and runs up to date.
Run by itself on the same four cores, the `unit-rx` entry (default target
and `selftest` with `-j4`) took 4 minutes 5 seconds. Before, the entry ran
the default target alone, 193 s in the fresh-clone run, and `selftest` run
serially took 8 minutes 12 seconds on one core. In the short list the new cases took 63 s
(`tb_wrong_number_twice`) and 31 s (`tb_marker_wrong_type`) of simulation.

Not run: CI from a fresh clone, and the full-length cases, which no change
of this landing touches.
