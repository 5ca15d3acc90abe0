# CI from fresh clones of commits d4bd7d8 and ec07cdb

The CI entry point was run on a fresh clone of commit d4bd7d8 (release 1.1
with extended CP merged and its release checks added) in an empty folder,
with an empty environment apart from PATH and with HOME pointing at an
empty folder:

```
git clone /work/main src && cd src
env -i PATH=$PATH HOME=<empty folder> TERM=dumb bash .ci/run
```

It closed with `checks: 18 passed, 0 failed` in 1,128 s of wall time
(18 min 48 s), with the checks running eight at a time on a machine of 15
cores that also ran four nextpnr processes, a line-coverage run and an
Icarus run for the whole time. The model tests count 375 and the top-level
short list 45 cases, 15 of them in extended CP.

| Check | Result | Seconds |
|---|---|---|
| model-test | pass | 312 |
| tables | pass | 28 |
| pins | pass | 5 |
| docs | pass | 2 |
| unit-clocking | pass | 25 |
| unit-nco | pass | 1,126 |
| unit-regs | pass | 376 |
| unit-link | pass | 40 |
| unit-fft | pass | 23 |
| unit-rx | pass | 410 |
| unit-loop | pass | 108 |
| unit-cleanup | pass | 55 |
| unit-estimator | pass | 115 |
| faults | pass | 141 |
| top-short | pass | 467 |
| top-selftest | pass | 195 |
| lint | pass | 8 |
| synth-pack | pass | 325 |

The NCO check sets the wall time. It now runs the normal and extended
vectors with their nine and eleven planted errors one after another, each
needing its own generated vectors, so it grew from 136 s in
runs/ci/03-fresh-clone.md to 1,126 s on a loaded machine. The run is within
the twenty minutes that CI aims at, with little to spare. Splitting the NCO
check into normal and extended checks that run side by side would take
about half of it off; that was not done.

Commit 5d4c2ef, which followed, changes the top-level testbench's
declaration order for Icarus, reads the loop schedule port's late-check tag
through a wire and adds the mode probes to the coverage build. CI was run
again the same way on a fresh clone of commit ec07cdb, which holds those
changes: `checks: 18 passed, 0 failed` in 1,043 s (17 min 23 s), with the NCO
check at 1,041 s, the model tests at 259 s (375 tests) and the 45 short
top-level cases at 445 s, on a machine that also ran one nextpnr process.
