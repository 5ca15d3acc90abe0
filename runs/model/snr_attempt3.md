# Third cleanup attempt

Command: `cd model && python3 -m dfcmodel.studies.cleanup_attempts --methods 'present;window64, factored;window64, rephased;window96, rephased;window64, edges' --workers 2 --record snr_attempt3`

Revision: a9df343 with uncommitted model or case files

The record *Parts of the SNR loss left by the cleanup* traced the misses to
the slow 1/d tail of the plain FFT window: runs far from an edge reach its
taps and the user, and a per-edge filter turns what they put in its taps into
error. This attempt changes the leakage itself rather than the estimate. Each
tracked path folds the last 64 samples of every cyclic prefix onto the end of
the body with a sin² weight before the FFT (a receive window with
overlap-add). A user's own signal is cyclic over the prefix and passes
unchanged, while a shifted neighbour now leaks with a kernel that falls as
1/d³ beyond a few tens of subcarriers. The edge estimate keeps the structure
of the present cleanup (four moments, interpolated core, four span weights,
the same table sizes), with its tables designed for the window's kernel.

The window centres the kernel 32.5 samples earlier, so its linear phase is
65/4096 of a turn per subcarrier. Real weights that leave it out fail
("window64, factored", up to 3.98 dB). Turning the tap bins by that phase
before the moments and the leakage back before it is subtracted
("window64, rephased") meets the bar in every row, and it is within 0.01 dB
of the exact least-squares filter of each edge on the same bins
("window64, edges"), so the factoring costs nothing measurable. A 96-sample
window does better on the five 1-PRB users (0.25 against 0.39 dB) but leaves
only 48 prefix samples (1.6 µs) for delay spread and timing error, so we
keep 64.

All of these columns are floating point on the bins of the fixed-point chain
(the window's fold in floating point, the tables unquantized), with the loop
engine on the full cells and the host schedule on the single cases, each
scene captured once per window and every method applied to the same capture.
"present" is the fixed-point cleanup of commit a9df343, before the change.
Every user stayed locked on the right branch with every window.

Hardware cost against the present cleanup unit, per unit:

| item | present | attempt 3 |
|------|---------|-----------|
| multipliers, cleanup | 8 | 12 (turn of the taps 2, turn of the leakage 2) |
| multipliers, NCO | 3 | 5 (fold, one product per part) |
| block RAM, cleanup | 5 (4,144 words of 18 bits) | 6 (5,168 words, adding the 1,024-word quarter-wave sine table for the turn) |
| block RAM, NCO | 2 | 3 (adding 256 words of 36 bits for the 64 derotated prefix samples of four streams) |
| distributed ROM, NCO | none | 64 words of 17 bits (fold weights) |
| cleanup window, worst last write | clock 1,663 of the specification's table | clock 1,671 (turn pipeline, 4 clocks at the moments and 4 at the drain) |
| NCO samples per symbol and stream | 2,048 | 2,112, so 256 of the 576 clocks of FIFO slack per symbol |

The device total becomes 123 of 156 multipliers and 176 of 208 block RAMs.
The window fits its 1,918 clocks with 247 to spare. The entries of a symbol
must be loaded 256 local clocks earlier, at prefix sample -64, which the
loop engine's deadline has room for but which was not checked in the model.
The fold is lossless only while the last 64 prefix samples are free of the
previous symbol, which leaves 80 samples (2.6 µs) for delay spread and timing
error. The model's channels are cyclic within each symbol and do not test
that margin.

Verdict: meets the bar in every row in floating point, fits the window and
the device, and was taken into the fixed-point model (run records *SNR loss
after lock* and *SNR loss with and without the cleanup* give the bit-exact
figures).

| scene                 | rows met, present | worst loss, present (dB) | worst case, present          | rows met, window64, factored | worst loss, window64, factored (dB) | worst case, window64, factored | rows met, window64, rephased | worst loss, window64, rephased (dB) | worst case, window64, rephased | rows met, window96, rephased | worst loss, window96, rephased (dB) | worst case, window96, rephased | rows met, window64, edges | worst loss, window64, edges (dB) | worst case, window64, edges |
|-----------------------|-------------------|--------------------------|------------------------------|------------------------------|-------------------------------------|--------------------------------|------------------------------|-------------------------------------|--------------------------------|------------------------------|-------------------------------------|--------------------------------|---------------------------|----------------------------------|-----------------------------|
| cleanup_opposite_4prb | 1 of 1            | 0.25                     | user                         | 0 of 1                       | 2.38                                | user                           | 1 of 1                       | 0.04                                | user                           | 1 of 1                       | 0.03                                | user                           | 1 of 1                    | 0.03                             | user                        |
| cleanup_adjacent      | 1 of 1            | 0.33                     | falling                      | 0 of 1                       | 1.55                                | falling                        | 1 of 1                       | 0.02                                | rising                         | 1 of 1                       | 0.02                                | rising                         | 1 of 1                    | 0.02                             | rising                      |
| cleanup_five_1prb     | 0 of 1            | 1.16                     | fourth                       | 0 of 1                       | 3.98                                | third                          | 1 of 1                       | 0.39                                | fourth                         | 1 of 1                       | 0.25                                | third                          | 1 of 1                    | 0.38                             | fourth                      |
| perf_lone             | 15 of 15          | 0.02                     | lone, 2000 Hz, -5000 Hz/s    | 15 of 15                     | 0.02                                | lone, -2000 Hz, 5000 Hz/s      | 15 of 15                     | 0.02                                | lone, 2000 Hz, -5000 Hz/s      | 15 of 15                     | 0.02                                | lone, 2000 Hz, -5000 Hz/s      | 15 of 15                  | 0.02                             | lone, 2000 Hz, -5000 Hz/s   |
| perf_full_same        | 15 of 15          | 0.02                     | second, 0 Hz, 5000 Hz/s      | 15 of 15                     | 0.02                                | second, 0 Hz, 5000 Hz/s        | 15 of 15                     | 0.02                                | second, 0 Hz, 5000 Hz/s        | 15 of 15                     | 0.02                                | second, 0 Hz, 5000 Hz/s        | 15 of 15                  | 0.02                             | second, 0 Hz, 5000 Hz/s     |
| perf_full_zero        | 15 of 15          | 0.10                     | fourth, -2000 Hz, -5000 Hz/s | 9 of 15                      | 0.79                                | narrow, 2000 Hz, 5000 Hz/s     | 15 of 15                     | 0.02                                | narrow, -2000 Hz, 0 Hz/s       | 15 of 15                     | 0.02                                | narrow, -2000 Hz, 0 Hz/s       | 15 of 15                  | 0.02                             | second, 2000 Hz, -5000 Hz/s |
| perf_full_opposite    | 9 of 15           | 0.83                     | narrow, 2000 Hz, 5000 Hz/s   | 3 of 15                      | 3.19                                | narrow, -2000 Hz, -5000 Hz/s   | 15 of 15                     | 0.07                                | narrow, -2000 Hz, 0 Hz/s       | 15 of 15                     | 0.06                                | narrow, -2000 Hz, 0 Hz/s       | 15 of 15                  | 0.06                             | narrow, -2000 Hz, 0 Hz/s    |

Every row:

| scene                 | offset (Hz) | rate (Hz/s) | UNTRACKED_OFFSET (Hz) | user, present | loss, present (dB) | locked, present | bar, present | user, window64, factored | loss, window64, factored (dB) | locked, window64, factored | bar, window64, factored | user, window64, rephased | loss, window64, rephased (dB) | locked, window64, rephased | bar, window64, rephased | user, window96, rephased | loss, window96, rephased (dB) | locked, window96, rephased | bar, window96, rephased | user, window64, edges | loss, window64, edges (dB) | locked, window64, edges | bar, window64, edges |
|-----------------------|-------------|-------------|-----------------------|---------------|--------------------|-----------------|--------------|--------------------------|-------------------------------|----------------------------|-------------------------|--------------------------|-------------------------------|----------------------------|-------------------------|--------------------------|-------------------------------|----------------------------|-------------------------|-----------------------|----------------------------|-------------------------|----------------------|
| cleanup_opposite_4prb |             |             | -2000                 | user          | 0.25               | yes             | met          | user                     | 2.38                          | yes                        | missed                  | user                     | 0.04                          | yes                        | met                     | user                     | 0.03                          | yes                        | met                     | user                  | 0.03                       | yes                     | met                  |
| cleanup_adjacent      |             |             | 0                     | falling       | 0.33               | yes             | met          | falling                  | 1.55                          | yes                        | missed                  | rising                   | 0.02                          | yes                        | met                     | rising                   | 0.02                          | yes                        | met                     | rising                | 0.02                       | yes                     | met                  |
| cleanup_five_1prb     |             |             | 0                     | fourth        | 1.16               | yes             | missed       | third                    | 3.98                          | yes                        | missed                  | fourth                   | 0.39                          | yes                        | met                     | third                    | 0.25                          | yes                        | met                     | fourth                | 0.38                       | yes                     | met                  |
| perf_lone             | -2000       | -5000       | 0                     | lone          | 0.02               | yes             | met          | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                  | 0.01                       | yes                     | met                  |
| perf_lone             | -2000       | 0           | 0                     | lone          | 0.01               | yes             | met          | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                  | 0.01                       | yes                     | met                  |
| perf_lone             | -2000       | 5000        | 0                     | lone          | 0.02               | yes             | met          | lone                     | 0.02                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                  | 0.01                       | yes                     | met                  |
| perf_lone             | -1000       | -5000       | 0                     | lone          | 0.01               | yes             | met          | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                  | 0.01                       | yes                     | met                  |
| perf_lone             | -1000       | 0           | 0                     | lone          | 0.01               | yes             | met          | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                  | 0.01                       | yes                     | met                  |
| perf_lone             | -1000       | 5000        | 0                     | lone          | 0.01               | yes             | met          | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                  | 0.01                       | yes                     | met                  |
| perf_lone             | 0           | -5000       | 0                     | lone          | 0.01               | yes             | met          | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                  | 0.01                       | yes                     | met                  |
| perf_lone             | 0           | 0           | 0                     | lone          | 0.00               | yes             | met          | lone                     | 0.00                          | yes                        | met                     | lone                     | 0.00                          | yes                        | met                     | lone                     | 0.00                          | yes                        | met                     | lone                  | 0.00                       | yes                     | met                  |
| perf_lone             | 0           | 5000        | 0                     | lone          | 0.01               | yes             | met          | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                  | 0.01                       | yes                     | met                  |
| perf_lone             | 1000        | -5000       | 0                     | lone          | 0.00               | yes             | met          | lone                     | 0.00                          | yes                        | met                     | lone                     | 0.00                          | yes                        | met                     | lone                     | 0.00                          | yes                        | met                     | lone                  | 0.00                       | yes                     | met                  |
| perf_lone             | 1000        | 0           | 0                     | lone          | 0.01               | yes             | met          | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                  | 0.01                       | yes                     | met                  |
| perf_lone             | 1000        | 5000        | 0                     | lone          | 0.01               | yes             | met          | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                  | 0.01                       | yes                     | met                  |
| perf_lone             | 2000        | -5000       | 0                     | lone          | 0.02               | yes             | met          | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.02                          | yes                        | met                     | lone                     | 0.02                          | yes                        | met                     | lone                  | 0.02                       | yes                     | met                  |
| perf_lone             | 2000        | 0           | 0                     | lone          | 0.01               | yes             | met          | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                  | 0.01                       | yes                     | met                  |
| perf_lone             | 2000        | 5000        | 0                     | lone          | 0.01               | yes             | met          | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                     | 0.01                          | yes                        | met                     | lone                  | 0.01                       | yes                     | met                  |
| perf_full_same        | -2000       | -5000       | -2075                 | fourth        | 0.01               | yes             | met          | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_same        | -2000       | 0           | -2000                 | second        | 0.01               | yes             | met          | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_same        | -2000       | 5000        | -1925                 | second        | 0.01               | yes             | met          | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_same        | -1000       | -5000       | -1075                 | fourth        | 0.01               | yes             | met          | fourth                   | 0.01                          | yes                        | met                     | fourth                   | 0.01                          | yes                        | met                     | fourth                   | 0.01                          | yes                        | met                     | fourth                | 0.01                       | yes                     | met                  |
| perf_full_same        | -1000       | 0           | -1000                 | second        | 0.00               | yes             | met          | second                   | 0.00                          | yes                        | met                     | second                   | 0.00                          | yes                        | met                     | fifth                    | 0.00                          | yes                        | met                     | second                | 0.00                       | yes                     | met                  |
| perf_full_same        | -1000       | 5000        | -925                  | second        | 0.01               | yes             | met          | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_same        | 0           | -5000       | -75                   | fourth        | 0.01               | yes             | met          | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_same        | 0           | 0           | 0                     | first         | 0.00               | yes             | met          | first                    | 0.00                          | yes                        | met                     | first                    | 0.00                          | yes                        | met                     | first                    | 0.00                          | yes                        | met                     | first                 | 0.00                       | yes                     | met                  |
| perf_full_same        | 0           | 5000        | 75                    | second        | 0.02               | yes             | met          | second                   | 0.02                          | yes                        | met                     | second                   | 0.02                          | yes                        | met                     | second                   | 0.02                          | yes                        | met                     | second                | 0.02                       | yes                     | met                  |
| perf_full_same        | 1000        | -5000       | 925                   | second        | 0.01               | yes             | met          | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_same        | 1000        | 0           | 1000                  | second        | 0.01               | yes             | met          | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_same        | 1000        | 5000        | 1075                  | second        | 0.01               | yes             | met          | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_same        | 2000        | -5000       | 1925                  | second        | 0.01               | yes             | met          | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_same        | 2000        | 0           | 2000                  | first         | 0.00               | yes             | met          | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_same        | 2000        | 5000        | 2075                  | second        | 0.01               | yes             | met          | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_zero        | -2000       | -5000       | 0                     | fourth        | 0.10               | yes             | met          | narrow                   | 0.75                          | yes                        | missed                  | fourth                   | 0.02                          | yes                        | met                     | fourth                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_zero        | -2000       | 0           | 0                     | fourth        | 0.08               | yes             | met          | narrow                   | 0.73                          | yes                        | missed                  | narrow                   | 0.02                          | yes                        | met                     | narrow                   | 0.02                          | yes                        | met                     | narrow                | 0.01                       | yes                     | met                  |
| perf_full_zero        | -2000       | 5000        | 0                     | fourth        | 0.08               | yes             | met          | narrow                   | 0.66                          | yes                        | missed                  | second                   | 0.02                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_zero        | -1000       | -5000       | 0                     | fourth        | 0.03               | yes             | met          | narrow                   | 0.18                          | yes                        | met                     | fourth                   | 0.01                          | yes                        | met                     | fourth                   | 0.01                          | yes                        | met                     | fourth                | 0.01                       | yes                     | met                  |
| perf_full_zero        | -1000       | 0           | 0                     | second        | 0.02               | yes             | met          | narrow                   | 0.17                          | yes                        | met                     | second                   | 0.00                          | yes                        | met                     | fifth                    | 0.00                          | yes                        | met                     | second                | 0.00                       | yes                     | met                  |
| perf_full_zero        | -1000       | 5000        | 0                     | second        | 0.02               | yes             | met          | narrow                   | 0.14                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | fourth                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_zero        | 0           | -5000       | 0                     | fourth        | 0.01               | yes             | met          | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_zero        | 0           | 0           | 0                     | first         | 0.00               | yes             | met          | first                    | 0.00                          | yes                        | met                     | first                    | 0.00                          | yes                        | met                     | first                    | 0.00                          | yes                        | met                     | first                 | 0.00                       | yes                     | met                  |
| perf_full_zero        | 0           | 5000        | 0                     | second        | 0.01               | yes             | met          | second                   | 0.02                          | yes                        | met                     | second                   | 0.02                          | yes                        | met                     | second                   | 0.02                          | yes                        | met                     | second                | 0.02                       | yes                     | met                  |
| perf_full_zero        | 1000        | -5000       | 0                     | fourth        | 0.02               | yes             | met          | narrow                   | 0.14                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_zero        | 1000        | 0           | 0                     | second        | 0.02               | yes             | met          | narrow                   | 0.18                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_zero        | 1000        | 5000        | 0                     | fourth        | 0.03               | yes             | met          | narrow                   | 0.21                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_zero        | 2000        | -5000       | 0                     | fourth        | 0.08               | yes             | met          | narrow                   | 0.67                          | yes                        | missed                  | second                   | 0.02                          | yes                        | met                     | second                   | 0.02                          | yes                        | met                     | second                | 0.02                       | yes                     | met                  |
| perf_full_zero        | 2000        | 0           | 0                     | fourth        | 0.08               | yes             | met          | narrow                   | 0.71                          | yes                        | missed                  | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_zero        | 2000        | 5000        | 0                     | narrow        | 0.10               | yes             | met          | narrow                   | 0.79                          | yes                        | missed                  | second                   | 0.02                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_opposite    | -2000       | -5000       | 2075                  | narrow        | 0.60               | yes             | missed       | narrow                   | 3.19                          | yes                        | missed                  | narrow                   | 0.05                          | yes                        | met                     | narrow                   | 0.04                          | yes                        | met                     | narrow                | 0.04                       | yes                     | met                  |
| perf_full_opposite    | -2000       | 0           | 2000                  | narrow        | 0.64               | yes             | missed       | narrow                   | 3.02                          | yes                        | missed                  | narrow                   | 0.07                          | yes                        | met                     | narrow                   | 0.06                          | yes                        | met                     | narrow                | 0.06                       | yes                     | met                  |
| perf_full_opposite    | -2000       | 5000        | 1925                  | narrow        | 0.52               | yes             | missed       | narrow                   | 2.67                          | yes                        | missed                  | narrow                   | 0.05                          | yes                        | met                     | narrow                   | 0.04                          | yes                        | met                     | narrow                | 0.04                       | yes                     | met                  |
| perf_full_opposite    | -1000       | -5000       | 1075                  | fourth        | 0.12               | yes             | met          | narrow                   | 0.83                          | yes                        | missed                  | fourth                   | 0.02                          | yes                        | met                     | fourth                   | 0.02                          | yes                        | met                     | fourth                | 0.01                       | yes                     | met                  |
| perf_full_opposite    | -1000       | 0           | 1000                  | fourth        | 0.08               | yes             | met          | narrow                   | 0.78                          | yes                        | missed                  | narrow                   | 0.02                          | yes                        | met                     | narrow                   | 0.01                          | yes                        | met                     | narrow                | 0.01                       | yes                     | met                  |
| perf_full_opposite    | -1000       | 5000        | 925                   | fourth        | 0.08               | yes             | met          | narrow                   | 0.60                          | yes                        | missed                  | fourth                   | 0.01                          | yes                        | met                     | fourth                   | 0.01                          | yes                        | met                     | fourth                | 0.01                       | yes                     | met                  |
| perf_full_opposite    | 0           | -5000       | 75                    | fourth        | 0.01               | yes             | met          | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_opposite    | 0           | 0           | 0                     | first         | 0.00               | yes             | met          | first                    | 0.00                          | yes                        | met                     | first                    | 0.00                          | yes                        | met                     | first                    | 0.00                          | yes                        | met                     | first                 | 0.00                       | yes                     | met                  |
| perf_full_opposite    | 0           | 5000        | -75                   | second        | 0.02               | yes             | met          | second                   | 0.02                          | yes                        | met                     | second                   | 0.02                          | yes                        | met                     | second                   | 0.02                          | yes                        | met                     | second                | 0.02                       | yes                     | met                  |
| perf_full_opposite    | 1000        | -5000       | -925                  | fourth        | 0.07               | yes             | met          | narrow                   | 0.58                          | yes                        | missed                  | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_opposite    | 1000        | 0           | -1000                 | narrow        | 0.10               | yes             | met          | narrow                   | 0.72                          | yes                        | missed                  | second                   | 0.02                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_opposite    | 1000        | 5000        | -1075                 | fourth        | 0.10               | yes             | met          | narrow                   | 0.85                          | yes                        | missed                  | second                   | 0.01                          | yes                        | met                     | second                   | 0.01                          | yes                        | met                     | second                | 0.01                       | yes                     | met                  |
| perf_full_opposite    | 2000        | -5000       | -1925                 | narrow        | 0.65               | yes             | missed       | narrow                   | 2.66                          | yes                        | missed                  | narrow                   | 0.05                          | yes                        | met                     | narrow                   | 0.03                          | yes                        | met                     | narrow                | 0.03                       | yes                     | met                  |
| perf_full_opposite    | 2000        | 0           | -2000                 | narrow        | 0.64               | yes             | missed       | narrow                   | 2.79                          | yes                        | missed                  | narrow                   | 0.03                          | yes                        | met                     | narrow                   | 0.02                          | yes                        | met                     | narrow                | 0.02                       | yes                     | met                  |
| perf_full_opposite    | 2000        | 5000        | -2075                 | narrow        | 0.83               | yes             | missed       | narrow                   | 3.13                          | yes                        | missed                  | narrow                   | 0.06                          | yes                        | met                     | narrow                   | 0.05                          | yes                        | met                     | narrow                | 0.05                       | yes                     | met                  |
