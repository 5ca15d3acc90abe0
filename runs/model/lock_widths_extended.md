# Lock time of every allocation width, extended CP

Command: `cd model && python3 -m dfcmodel.studies.lock_widths --extended --workers 5`

Revision: 86a9b01

Each run takes the case ``doppler_lock_3prb`` (one tracked user, 12
subframes, timing error 0.26 µs, flat channel) in extended cyclic prefix and
gives its user an allocation of one width from 1 to 100 PRBs in the middle
of the band. From 3 PRBs its DMRS is the Zadoff-Chu sequence of a random
group, base sequence number (from 6 PRBs) and cyclic shift, and for 1 and 2
PRBs a random QPSK phase code, drawn afresh for each slot and run. Every
width runs the offsets -2000, -1000, 0, 1000, 2000 Hz and the rates -5000,
0, 5000 Hz/s at each SNR, one seed each. Lock time is counted as in the
lock-time record, from subframe 0, symbol 0 to the first header from which
the lock flag stays set, in subframes of 12 symbols, and a run whose final
frequency is more than 200 Hz off counts as a wrong branch and as a miss.

| PRBs      | SNR (dB) | runs | median (subframes) | worst (subframes) | worst run                     | wrong branch | runs over 10 | bar 10 |
|-----------|----------|------|--------------------|-------------------|-------------------------------|--------------|--------------|--------|
| 1 to 2    | 20       | 30   | 2.9                | 2.9               | 1 PRBs, -2000 Hz, -5000 Hz/s  | 0            | 0            | met    |
| 1 to 2    | 10       | 30   | 2.9                | 2.9               | 1 PRBs, -2000 Hz, -5000 Hz/s  | 0            | 0            | met    |
| 3 to 5    | 20       | 45   | 2.9                | 2.9               | 3 PRBs, -2000 Hz, -5000 Hz/s  | 0            | 0            | met    |
| 3 to 5    | 10       | 45   | 2.9                | 2.9               | 3 PRBs, -2000 Hz, -5000 Hz/s  | 0            | 0            | met    |
| 6 to 12   | 20       | 105  | 2.9                | 2.9               | 6 PRBs, -2000 Hz, -5000 Hz/s  | 0            | 0            | met    |
| 6 to 12   | 10       | 105  | 2.9                | 2.9               | 6 PRBs, -2000 Hz, -5000 Hz/s  | 0            | 0            | met    |
| 13 to 25  | 20       | 195  | 2.9                | 2.9               | 13 PRBs, -2000 Hz, -5000 Hz/s | 0            | 0            | met    |
| 13 to 25  | 10       | 195  | 2.9                | 2.9               | 13 PRBs, -2000 Hz, -5000 Hz/s | 0            | 0            | met    |
| 26 to 50  | 20       | 375  | 2.9                | 2.9               | 26 PRBs, -2000 Hz, -5000 Hz/s | 0            | 0            | met    |
| 26 to 50  | 10       | 375  | 2.9                | 2.9               | 26 PRBs, -2000 Hz, -5000 Hz/s | 0            | 0            | met    |
| 51 to 75  | 20       | 375  | 2.9                | 2.9               | 51 PRBs, -2000 Hz, -5000 Hz/s | 0            | 0            | met    |
| 51 to 75  | 10       | 375  | 2.9                | 2.9               | 51 PRBs, -2000 Hz, -5000 Hz/s | 0            | 0            | met    |
| 76 to 100 | 20       | 375  | 2.9                | 2.9               | 76 PRBs, -2000 Hz, -5000 Hz/s | 0            | 0            | met    |
| 76 to 100 | 10       | 375  | 2.9                | 2.9               | 76 PRBs, -2000 Hz, -5000 Hz/s | 0            | 0            | met    |

No run missed the bar.

These figures cover one draw of the sequence per width, offset, rate and
SNR, 30 runs per width, so they say that every width locks, not that every
sequence of every width does. The 3-PRB case, the lone 10-PRB user and the
worst reference of the plain discriminator are run with eight seeds in the
lock-time record, and 1 and 2 PRBs with 360 code pairs per width and three
timing errors in the record of 1- and 2-PRB allocations.

Worst lock time of each width over its runs:

| PRBs | worst (subframes) | wrong branch |
|------|-------------------|--------------|
| 1    | 2.9               | 0            |
| 2    | 2.9               | 0            |
| 3    | 2.9               | 0            |
| 4    | 2.9               | 0            |
| 5    | 2.9               | 0            |
| 6    | 2.9               | 0            |
| 7    | 2.9               | 0            |
| 8    | 2.9               | 0            |
| 9    | 2.9               | 0            |
| 10   | 2.9               | 0            |
| 11   | 2.9               | 0            |
| 12   | 2.9               | 0            |
| 13   | 2.9               | 0            |
| 14   | 2.9               | 0            |
| 15   | 2.9               | 0            |
| 16   | 2.9               | 0            |
| 17   | 2.9               | 0            |
| 18   | 2.9               | 0            |
| 19   | 2.9               | 0            |
| 20   | 2.9               | 0            |
| 21   | 2.9               | 0            |
| 22   | 2.9               | 0            |
| 23   | 2.9               | 0            |
| 24   | 2.9               | 0            |
| 25   | 2.9               | 0            |
| 26   | 2.9               | 0            |
| 27   | 2.9               | 0            |
| 28   | 2.9               | 0            |
| 29   | 2.9               | 0            |
| 30   | 2.9               | 0            |
| 31   | 2.9               | 0            |
| 32   | 2.9               | 0            |
| 33   | 2.9               | 0            |
| 34   | 2.9               | 0            |
| 35   | 2.9               | 0            |
| 36   | 2.9               | 0            |
| 37   | 2.9               | 0            |
| 38   | 2.9               | 0            |
| 39   | 2.9               | 0            |
| 40   | 2.9               | 0            |
| 41   | 2.9               | 0            |
| 42   | 2.9               | 0            |
| 43   | 2.9               | 0            |
| 44   | 2.9               | 0            |
| 45   | 2.9               | 0            |
| 46   | 2.9               | 0            |
| 47   | 2.9               | 0            |
| 48   | 2.9               | 0            |
| 49   | 2.9               | 0            |
| 50   | 2.9               | 0            |
| 51   | 2.9               | 0            |
| 52   | 2.9               | 0            |
| 53   | 2.9               | 0            |
| 54   | 2.9               | 0            |
| 55   | 2.9               | 0            |
| 56   | 2.9               | 0            |
| 57   | 2.9               | 0            |
| 58   | 2.9               | 0            |
| 59   | 2.9               | 0            |
| 60   | 2.9               | 0            |
| 61   | 2.9               | 0            |
| 62   | 2.9               | 0            |
| 63   | 2.9               | 0            |
| 64   | 2.9               | 0            |
| 65   | 2.9               | 0            |
| 66   | 2.9               | 0            |
| 67   | 2.9               | 0            |
| 68   | 2.9               | 0            |
| 69   | 2.9               | 0            |
| 70   | 2.9               | 0            |
| 71   | 2.9               | 0            |
| 72   | 2.9               | 0            |
| 73   | 2.9               | 0            |
| 74   | 2.9               | 0            |
| 75   | 2.9               | 0            |
| 76   | 2.9               | 0            |
| 77   | 2.9               | 0            |
| 78   | 2.9               | 0            |
| 79   | 2.9               | 0            |
| 80   | 2.9               | 0            |
| 81   | 2.9               | 0            |
| 82   | 2.9               | 0            |
| 83   | 2.9               | 0            |
| 84   | 2.9               | 0            |
| 85   | 2.9               | 0            |
| 86   | 2.9               | 0            |
| 87   | 2.9               | 0            |
| 88   | 2.9               | 0            |
| 89   | 2.9               | 0            |
| 90   | 2.9               | 0            |
| 91   | 2.9               | 0            |
| 92   | 2.9               | 0            |
| 93   | 2.9               | 0            |
| 94   | 2.9               | 0            |
| 95   | 2.9               | 0            |
| 96   | 2.9               | 0            |
| 97   | 2.9               | 0            |
| 98   | 2.9               | 0            |
| 99   | 2.9               | 0            |
| 100  | 2.9               | 0            |
