# Discriminator sweep, extended CP

Command: `cd model && python3 -m dfcmodel.studies.discriminator_sweep --extended`

Revision: 86a9b01

The sweep of *Discriminator sweep* again in extended cyclic prefix. Each
reference is built as the loop engine builds it for DMRS symbol 2 of an
extended-CP subframe (``reference_for`` with the slot-0 descriptor), and
each reading is taken as the only reading of an unlocked user whose DMRS
come 15,360 samples apart, the interval of both modes, with the branch
chosen by the loop engine's rule. A reading depends on one DMRS body alone:
the extended prefix is cyclic on the sweep's flat channel and its timing
errors stay inside it, the reference sequences and the discriminator are the
same in both modes, and the interval that turns a reading into a branch is
0.5 ms in both. The tables below therefore repeat those of the normal-CP
record reading for reading, which the run confirms.

Every ZC reference of 3 to 100 PRBs (30 groups, both base sequence numbers
from 6 PRBs, 12 cyclic shifts) and 600 random phase-code
sequences each for 1 and 2 PRBs go through the fixed-point estimator. The
DMRS is noise-free on a flat channel at the nominal bin level
(2675 per RE), with the offsets -2000, -1000, 0, 1000, 2000 Hz
and timing errors from -0.5 to 0.5 µs in steps of 0.125 µs. The bins come
from a floating-point FFT rounded to integers. Each reading is taken as the
only discriminator reading of an unlocked user whose NCO is at 0 Hz, and the
branch is chosen with the loop engine's own rule. A wrong branch is a choice
that is one or more turns (2 kHz) away from the true offset.

| PRBs      | sequences | gain at τ = 0  | max bias at 0 Hz (Hz) | max error at ±2 kHz (Hz) | wrong, |τ| ≤ 0.25 µs | wrong, |τ| ≤ 0.375 µs | wrong, |τ| ≤ 0.5 µs | readings |
|-----------|-----------|----------------|-----------------------|--------------------------|----------------------|-----------------------|---------------------|----------|
| 1 to 2    | 1200      | 0.805 to 1.307 | 70                    | 755                      | 0                    | 0                     | 0                   | 54000    |
| 3 to 5    | 1080      | 0.946 to 1.139 | 50                    | 382                      | 0                    | 0                     | 0                   | 48600    |
| 6 to 12   | 5040      | 0.815 to 1.122 | 34                    | 385                      | 0                    | 0                     | 0                   | 226800   |
| 13 to 25  | 9360      | 0.863 to 1.104 | 18                    | 358                      | 0                    | 0                     | 0                   | 421200   |
| 26 to 50  | 18000     | 0.945 to 1.050 | 13                    | 170                      | 0                    | 0                     | 0                   | 810000   |
| 51 to 100 | 36000     | 0.955 to 1.050 | 10                    | 158                      | 0                    | 0                     | 0                   | 1620000  |

The gain column is the reading divided by the offset at ±2 kHz and zero
timing, so it shows how well γ predicts each reference's true gain.

Over the ZC references, γ_j lies between -565 and 12417 and |σ_j| is at most
687. Over every reference |τ_j| is at most 21115, and 𝓣 >> s needs at most
33 bits with its sign.

The weak slope gate of a single PRB drops no reading.

From 3 PRBs no reading picks a wrong branch. Nor does any reading of the 1-
and 2-PRB phase codes.

The bias at 0 Hz is what a locked user's watcher sees. From 3 PRBs it is at
most 50 Hz and stays under the watch threshold of 1.5 kHz. On the 1- and
2-PRB phase codes it reaches 70 Hz.

Method. On chirp-like sequences a timing error turns the channel phase
across each PRB, and within a PRB the leakage of a frequency offset looks
much the same, so the flat self term leaves the slope over and it reads as
an offset. The engine measures the slope from the phase of Ẑ between
neighbouring PRBs (between the two halves of a single PRB) and takes its
known share, 𝓣 times the slope, out of the numerator. A discriminator that
instead removes a slope within each PRB has no timing bias either, but on
some sequences it keeps almost no response to frequency: over every ZC
reference of 3 to 25 PRBs its exact gain falls to 0.013 per RE (10 PRBs,
group 29, v = 1, n_cs = 7), against about 2 for a random-like sequence.

The gain error of γ is most of what is left at ±2 kHz. On 1 and 2 PRBs,
for example, a gain of 1.307 alone misreads 2 kHz by 614 Hz of the largest
error of 755 Hz.

Wrong branches from 3 PRBs:

none

Gain rules on slowly turning groups (reading of +2 kHz at zero timing, v = 0,
n_cs = 0):

| PRBs | group | gain 2 assumed (Hz) | 2(1 - |a|²) (Hz) | γ (Hz) |
|------|-------|---------------------|------------------|--------|
| 4    | 0     | 403                 | 749              | 2060   |
| 4    | 29    | 404                 | 751              | 2066   |
| 6    | 0     | 373                 | 1807             | 1907   |
| 6    | 29    | 372                 | 1805             | 1906   |
| 10   | 0     | 988                 | 2673             | 2020   |
| 10   | 29    | 988                 | 2673             | 2019   |
| 25   | 0     | 750                 | 2946             | 1986   |
| 25   | 29    | 753                 | 2956             | 1993   |
| 50   | 0     | 773                 | 2783             | 2024   |
| 50   | 29    | 774                 | 2787             | 2027   |
| 100  | 0     | 777                 | 2774             | 1996   |
| 100  | 29    | 780                 | 2783             | 2001   |
