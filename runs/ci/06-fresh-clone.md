# CI from a fresh clone of commit 4124b14

The CI entry point ran on a fresh clone of commit 4124b14 (the NCO fold
product registered in the fabric) in an empty folder, with an empty
environment apart from PATH and with HOME pointing at an empty folder:

```
git clone /work/main src && cd src
nice -n 10 env -i PATH=$PATH HOME=<empty folder> TERM=dumb bash .ci/run
```

It closed with `checks: 18 passed, 0 failed` in 594 s of wall time (12:48
to 12:58), with the checks running eight at a time on a machine of 15
cores that also ran four nextpnr processes at a higher priority.

| Check | Result | Seconds |
|---|---|---|
| model-test | pass | 319 |
| tables | pass | 25 |
| pins | pass | 5 |
| docs | pass | 1 |
| unit-clocking | pass | 21 |
| unit-nco | pass | 319 |
| unit-regs | pass | 434 |
| unit-link | pass | 43 |
| unit-fft | pass | 24 |
| unit-rx | pass | 444 |
| unit-loop | pass | 112 |
| unit-cleanup | pass | 66 |
| unit-estimator | pass | 132 |
| faults | pass | 143 |
| top-short | pass | 501 |
| top-selftest | pass | 300 |
| lint | pass | 6 |
| synth-pack | pass | 318 |

Afterwards the HOME folder held only `.local` and `.rustup`. No apt
package was missing on this machine, so the apt branch of `.ci/run` did
not run.
