Doppler performance
===================

Every performance figure of the Doppler method comes from the bit-exact model.
A scenario is run twice through the whole fixed-point chain (receiver, NCO,
FFT, DMRS estimator, loop engine and mapper): once with the users' Doppler
and once with the same data, channels and noise but no Doppler. The SNR of
each tracked user in the two runs is compared, and the difference is the
Doppler loss. The method itself is in *Doppler estimation and loop engine*.

The operating point and the scenarios below were fixed before the figures
were recorded and are not changed to meet a bar. One change came from a trial run: the lone user first had a selective
channel, which put its own SNR 2.7 dB below the input SNR and would have
hidden part of any loss, so it was given a flat channel. A scenario that
misses a bar stays in the tables with its figure and cause.


Operating point
---------------

**Input SNR.** Every bar is measured at 20 dB SNR per RE against the nominal
RE power of the generator (the level of a fully loaded cell at -18 dBFS).
What the loop leaves behind (residual ICI, phase drift within a slot, leakage
between users) acts like noise at a fixed level below the signal, so its cost
in dB grows with the SNR. 16QAM is the highest uplink modulation of most UE
categories and the highest that the scenarios carry, and its highest code
rates need an SNR in the upper teens of dB. A loss under 0.5 dB at 20 dB is
therefore a smaller loss at every SNR where the cell decodes 16QAM.

**SNR measure.** The SNR of a user is the specification's measure: one
least-squares complex gain per slot and antenna over the user's data REs,
then the ratio of the fitted signal energy to the error energy over the
window. It is computed by ``dfcmodel.snr`` from the mapper's output, with the
same function for both runs. The window is subframes 10 to 19 of a
20-subframe run, so it starts after the lock bar.

**Offsets and rates.** The offset is the Doppler at the start of the run, and
the rate moves it from there (at +2 kHz and +5 kHz/s the user reaches
2.1 kHz by the end). Offsets are -2, -1, 0, 1 and 2 kHz and rates -5, 0 and
5 kHz/s, 15 pairs per scenario.

**Allocation width.** Lock within ten subframes is required for every
allocation width from 1 PRB, at both SNRs of the lock runs (20 and 10 dB)
and for timing errors up to ±0.5 µs. One- and two-PRB allocations use base
sequences from the standard's tables. The baseband writes their QPSK phases
into the descriptor, and the project holds no copy of the tables, so the
model runs these widths on random phase codes, a fresh pair of slots for
every run. A width or condition that misses the bar is listed as a miss with
its figure and cause.


Scenarios
---------

All scenarios use normal CP, two antennas and the loop schedule. The
extended-CP runs of *Results* take the same scenarios with every subframe in
extended CP (case key ``extended_cp``).

======================  ===============================================  ====================
Scenario (case)         Tracked users                                    Untracked neighbours
======================  ===============================================  ====================
``perf_lone``           one, 10 PRBs, flat channel, 0.26 µs, group 0     none
``perf_full_same``      five (12, 12, 3, 12 and 12 PRBs), timing from    at the same offset
                        -0.4 to +0.5 µs, two with selective channels,    and rate
                        groups 0, 29, 8, 15 and 21, all at the
                        scenario's offset and rate
``perf_full_zero``      as above                                         at 0 Hz
``perf_full_opposite``  as above                                         at the opposite
                                                                         offset and rate
======================  ===============================================  ====================

In the full-cell scenarios five untracked allocations fill the PRBs between
the tracked users, so every tracked user has an untracked neighbour on at
least one side. The chain includes the inter-carrier cleanup (the receive
window of the tracked paths and the edge estimate), and the neighbour
scenarios are the cases it is measured against.

Further cases check single behaviours:

========================  ===================================================
Case                      Behaviour
========================  ===================================================
``doppler_lock_3prb``     lock time of the smallest promised allocation
``doppler_lock_worst``    lock time of the reference with the largest
                          timing bias of the plain discriminator, at -0.5 µs
``doppler_moved``         user moved between subframes with a 0.4 µs timing
                          error, 1.8 kHz and 5 kHz/s
``doppler_coast``         no allocation for one, two and four subframes and
                          one stale subframe, 1.8 kHz and 5 kHz/s
``doppler_untracked``     untracked users only, loop schedule
``doppler_radio_loss``    radio lost for 0.1 ms while the user is locked
========================  ===================================================


Lock as measured
----------------

A user counts as locked in a symbol when its lock flag is set in that
symbol's link header. The lock time is counted from the first symbol of the
allocation to the first header from which the flag stays set to the end of
the run, in subframes of 14 symbols (12 in extended CP). A run whose loop frequency ends more
than 200 Hz from the true offset has locked on a wrong branch and counts as
a miss, whatever its flag says. The lock, unlock and coast rules themselves
are those of *Doppler estimation and loop engine*.


Results
-------

Each figure below names the run record that holds its full table and the
command that made it. The records give the commit that the working tree was
at, and the model and case files of this document were not yet committed when
they ran.

**SNR loss after lock** (run record *SNR loss after lock*, command
``cd model && python3 -m dfcmodel.studies.snr_loss``). Worst tracked user
of each scenario over the 15 offset and rate pairs:

======================  ============  ===============  ==========================
Scenario                Rows met      Worst loss (dB)  Worst case
======================  ============  ===============  ==========================
``perf_lone``           15 of 15      0.02             lone user
``perf_full_same``      15 of 15      0.02             second user, 0 Hz, 5 kHz/s
``perf_full_zero``      15 of 15      0.02             3-PRB user, -2 kHz, 0 Hz/s
``perf_full_opposite``  15 of 15      0.07             3-PRB user, -2 kHz, 0 Hz/s
======================  ============  ===============  ==========================

Every tracked user was locked on the right branch through the window in
every row. The lone user and the same-Doppler cell show the loop's own loss,
at most 0.02 dB. Without the cleanup the rows with neighbours at 0 Hz or at
the opposite offset lose up to 1.77 and 4.48 dB, most of it on the 3-PRB
user, which has a neighbour on each side. The first version of the cleanup,
which had no receive window, still missed six rows of ``perf_full_opposite``
(0.83 dB), because the slow tail of the plain FFT window let the other
neighbour and runs further off corrupt each edge's estimate. The receive
window removes that tail, and the worst row is now 0.07 dB (*Inter-carrier
cleanup*, sections *Receive window* and *Performance*). The SNR, lock and
discriminator tables were all run again on the model with the receive
window and the timing-slope discriminator (commit c95545a). The sweep takes
its readings from a floating-point FFT without the window.

**Lock time** (run record *Lock time*, command
``cd model && python3 -m dfcmodel.studies.lock_time --snr 20,10``). Eight
seeds for each of the 15 offset and rate pairs, on the 3-PRB case, the lone
10-PRB user and the worst reference of the plain discriminator:

======================  ========  ============================  ==============
Case                    SNR (dB)  Lock time (subframes)         Bar
======================  ========  ============================  ==============
``doppler_lock_3prb``   20        2.4 to 2.9, no wrong branch   met, 15 of 15
``perf_lone``           20        2.4 to 2.9, no wrong branch   met, 15 of 15
``doppler_lock_worst``  20        2.4 to 2.9, no wrong branch   met, 15 of 15
======================  ========  ============================  ==============

The worst reference of the plain discriminator (6 PRBs, group 2, v = 1,
n_cs 0, timing error -0.5 µs) locked on the neighbouring branch in every
seed at offsets of -2, -1 and 0 kHz before the timing slope was taken out
of the discriminator. It now locks on the right branch in every run. The
same runs at 10 dB give the same times, with no miss.

The lock time is set by the method rather than by noise. The first DMRS
after the start has no valid phase record, the second becomes the
reference, and the first pair moves the NCO onto the chosen branch. Three
agreeing pairs follow, and the flag appears three symbols after the lock
decision. An offset under 1 kHz needs no branch step and locks half a
subframe sooner.

**Lock time of 1 and 2 PRBs** (run record *Lock time of 1- and 2-PRB
allocations*, command ``cd model && python3 -m dfcmodel.studies.lock_small``).
The user of ``doppler_lock_3prb`` is given 1 or 2 PRBs with random phase
codes, a fresh pair of slots for each run, at timing errors of -0.5, 0 and
+0.5 µs. Each row is the 15 offset and rate pairs with 8 seeds, 360 runs:

====  ========  ==================  =================  ===============
PRBs  SNR (dB)  Median (subframes)  Worst (subframes)  Bar
====  ========  ==================  =================  ===============
1     20        2.9                 2.9                met, 360 of 360
1     10        2.9                 4.4                met, 360 of 360
2     20        2.9                 2.9                met, 360 of 360
2     10        2.9                 2.9                met, 360 of 360
====  ========  ==================  =================  ===============

No run locked on a wrong branch. Before the timing slope was taken out of
the discriminator, the same runs gave four misses, all on 1 PRB at +0.5 µs
(two at each SNR), each locked 2 kHz off. These figures are for the codes
that were drawn (360 pairs per width), not for every sequence of the
standard's tables.

**Discriminator sweep** (run record *Discriminator sweep*, command
``cd model && python3 -m dfcmodel.studies.discriminator_sweep``). Noise-free
readings of every ZC reference of 3 to 100 PRBs, every cyclic shift, 600
random phase-code sequences each for 1 and 2 PRBs, offsets of -2 to 2 kHz
and timing errors from -0.5 to 0.5 µs:

===========  ==============  ============  ==============  ===================
PRBs         Gain at τ = 0   Largest bias  Largest error   Wrong branches,
                             at 0 Hz       at ±2 kHz       \|τ\| ≤ 0.5 µs
===========  ==============  ============  ==============  ===================
1 and 2      0.81 to 1.31    70 Hz         755 Hz          0 of 54,000
3 to 5       0.95 to 1.14    50 Hz         382 Hz          0 of 48,600
6 to 12      0.82 to 1.12    34 Hz         385 Hz          0 of 226,800
13 to 25     0.86 to 1.10    18 Hz         358 Hz          0 of 421,200
26 to 100    0.95 to 1.05    13 Hz         170 Hz          0 of 2,430,000
===========  ==============  ============  ==============  ===================

The gain is the reading divided by the offset at ±2 kHz and zero timing.

No reading picks a wrong branch, so the target of no wrong branch up to
±0.5 µs is met. Before the timing slope was taken out of the discriminator
(run record *Discriminator, second attempt*), 48 readings from eight 6-PRB
references (group 2 with n_cs 0, 1, 6 and 7, group 27 with n_cs 0, 5, 6 and
11, all v = 1) and 227 readings of the phase codes picked a wrong branch,
all at timing errors of 0.375 µs or more, with a bias of up to 1,265 Hz from
3 PRBs and 1,780 Hz on the phase codes. The bias at 0 Hz is what a locked user's
watcher sees, and it is now at most 70 Hz. What is left at ±2 kHz is mostly
the gain error of γ. The split of the errors of the plain discriminator into
their causes is in the run record *Discriminator causes*.

**Moved user and coasting** (run records *User moved between subframes* and
*Coasting at 1.8 kHz and 5 kHz/s*, commands
``cd model && python3 -m dfcmodel.studies.trace doppler_moved`` and
``... trace doppler_coast``). The moved user keeps lock through every move,
including two moves onto PRBs that it did not hold, with a loss of 0.01 dB.
The coasting user keeps lock across gaps of three and five DMRS intervals
and through the stale subframe, loses it when the four-subframe gap passes
the coast bound, and locks again within two subframes. Its loss is at most
0.05 dB in every stretch where it holds PRBs.

**Untracked users only** (run record *Untracked users only*, command
``cd model && python3 -m dfcmodel.studies.untracked_only``). With the loop
schedule the link output is identical, bit for bit, to the host-schedule run,
and every untracked user's SNR equals that of a floating-point FFT of the
same samples.

Extended CP
~~~~~~~~~~~

The studies above were run again with every subframe in extended CP, at
commit 86a9b01 (SNR after lock and delay spread at commit 35b1947, where
only the writing of their records had changed). Each has a run record of
its own with the suffix ``_extended`` and the command with ``--extended``:

==============================  ==========================  ==========================  ===========
Figure                          Normal CP                   Extended CP                 Bar
==============================  ==========================  ==========================  ===========
SNR loss after lock, 60 rows    60 met, worst 0.07 dB       60 met, worst 0.09 dB       met
                                                            (3-PRB user of
                                                            ``perf_full_opposite``,
                                                            -2 kHz, -5 kHz/s)
ideal loop, five 1-PRB users    0.39 dB                     0.45 dB                     met
ideal loop, two other single    at most 0.04 dB             at most 0.07 dB             met
cases
ideal loop, full cells and      60 met, at most 0.06 dB     60 met, at most 0.08 dB     met
lone user
lock time, 3 PRBs, lone user    2.4 to 2.9 subframes        2.4 to 2.9 subframes        met
and worst reference, 20 and     (720 runs)                  (720 runs), no wrong
10 dB                                                       branch
lock time, 1 and 2 PRBs         worst 4.4 subframes         worst 8.9 subframes (1      met
                                (1,440 runs)                PRB, 10 dB, 0 µs), 1,440
                                                            runs, no wrong branch
lock time, every width 1 to     not run                     worst 2.9 subframes, 3,000  met
100 PRBs                                                    runs, no wrong branch
discriminator sweep             no wrong branch in          the same tables reading
                                3,180,600 readings          for reading
delay spread, last arrival      96 samples (3.1 µs)         464 samples (15.1 µs)
at which the fold costs at
most 0.01 dB
==============================  ==========================  ==========================  ===========

The run records are *SNR loss after lock, extended CP* (``snr_loss``),
*SNR loss with and without the cleanup, extended CP* (``cleanup_snr``),
*Lock time, extended CP* (``lock_time --snr 20,10``), *Lock time of 1- and
2-PRB allocations, extended CP* (``lock_small --record lock_small_extended``),
*Lock time of every allocation width, extended CP* (``lock_widths``),
*Discriminator sweep, extended CP* (``discriminator_sweep``) and *Delay
spread and timing margin of the receive window, extended CP*
(``delay_spread``), each as ``cd model && python3 -m dfcmodel.studies.NAME
--extended``.

Every bar is met in extended CP. An extended subframe has 10 data symbols
instead of 12 and the symbols fall elsewhere on the Doppler ramp, so the data
and noise draws differ from the normal-CP runs and the figures agree in their
bar, not digit for digit. The five 1-PRB users keep 0.45 dB of the 0.5 dB bar
with an ideal loop, 0.06 dB more than in normal CP on the same scene, and
the worst 1-PRB lock at 10 dB took 8.9 subframes, against 4.4 in normal CP on
other codes; both are the tightest figures of the extended runs. That run (1
PRB, 0 Hz, -5 kHz/s, 0 µs, seed 2003) read -2.4 kHz on its first DMRS,
locked 2 kHz off in subframe 2, was unlocked by the watcher's misses in
subframe 6 and locked on the right branch in subframe 8. Its lock flag was
therefore set on the wrong branch for four subframes, which the lock-time
measure, counted from the header after which the flag stays set, does not
see. The normal-CP run drew the same phase codes for that run and locked in 2.4
subframes; the noise and data draws differ between the modes, so this is the
noise of a single reading on one PRB at 10 dB rather than an effect of the
prefix. The
discriminator reads one DMRS body and turns its reading into a branch over
the 0.5 ms between DMRS, which both modes share, so its sweep is the same in
both modes. The normal-CP tables of this document were not changed by the
model's extended CP: the normal runs again give the same tables (run record
*Normal CP unchanged*).


Delay spread and timing
-----------------------

The receive window folds prefix samples -64 to -1 onto the end of the body,
so the previous symbol must have died away by prefix sample -64. With the
144-sample prefix of normal CP that leaves 80 samples (2.6 µs) for the
channel's delay spread and the user's late timing error together. We call the
largest tap delay plus the user's timing error the last arrival. Past 80
samples the previous symbol reaches the folded samples, but the sin² weights
of the first ones are tiny (the first 16 carry 0.8 of one sample between
them), so the cost grows slowly. An early user moves the start of the next
symbol into the end of its body, where the fold's weights are just as small.

The design supports a last arrival of up to 96 samples (3.1 µs) and an early
timing error of up to 0.5 µs. An example is a maximum excess delay of
80 samples (2.6 µs) with a timing error of ±0.5 µs, or 96 samples with
none. In that range the fold costs at most 0.01 dB, and every row in which
the loop holds the right branch meets the 0.5 dB bar. An echo as strong as
the first path limits the branch choice separately (see below). The NCO, the
receiver and the cleanup's tables fix the fold at 64 samples for normal CP,
and extended CP uses the same fold.

With the 512-sample prefix of extended CP the fold leaves 448 samples
(14.6 µs) free. Extended CP supports a last arrival of up to 464 samples
(15.1 µs) and an early timing error of up to 0.5 µs, for example a maximum
excess delay of 448 samples (14.6 µs) with a timing error of ±0.5 µs, or
464 samples with none (run record *Delay spread and timing margin of the
receive window, extended CP*, command ``cd model && python3 -m
dfcmodel.studies.delay_spread --extended``). Up to there the fold costs at most
0.01 dB on two-tap channels at 224 to 480 samples, EVA and ETU, at marker
timings of -15, 0 and +15 samples, and every row meets the 0.5 dB bar. At a
last arrival of 479 and 480 samples the fold costs 0.10 to 0.29 dB, at 495
samples 0.58 to 1.36 dB, and past the prefix 0.71 to 6.56 dB. The one row
that misses is the full cell with its second tap 6 dB down at 512 samples
(last arrival 527, past the prefix): 0.52 dB at +2 kHz and +5 kHz/s on a
fold cost of 2.41 dB. Equal echoes 224 to 544 samples apart keep the right
branch in every row, since each PRB then holds several of their nulls, but
the equal echo of 80 to 96 samples below is misread in extended CP as well
(the run's probe at 96 samples settles 2,004 Hz off without Doppler), so it
limits extended CP as it limits normal CP.

The figures come from the run record *Delay spread and timing margin of the
receive window* (command ``cd model && python3 -m
dfcmodel.studies.delay_spread --workers 3 --results
../build/delay_spread.json``). It runs ``perf_lone`` and
``perf_full_opposite`` on linear channels, which delay the continuous sample
stream so that each symbol runs into the next (*Bit-exact model*, section
*Scenarios*). Every user gets the same taps with its own phases. The two-tap
channels have a tap at the frame and one at the largest delay, 6 dB down or
as strong as the first. EVA and ETU are the profiles of the E-UTRA base
station radio transmission and reception specification, annex B.2, on the sample grid with fixed tap powers. The radio's frame marker
is moved against the channel by -15, 0 and 15 samples (±0.49 µs) for the
lone user, and the full cell keeps its users' own timing errors, which run
from -12 to 15 samples. The fold cost is the user's SNR with the same taps
applied cyclically less its SNR on the linear channel, both without Doppler.
Each
condition then runs the 15 offset and rate pairs of *SNR loss after lock*,
and the loss is against the same user and linear channel without Doppler.

======================  =====  ========  ==========  ========  ============
Channel                 Scene  Last      Fold cost   Rows met  Worst loss
                               arrival   (dB)                  (dB)
======================  =====  ========  ==========  ========  ============
two taps, -6 dB (80)    lone   95        0.00        15 of 15  0.01
two taps, -6 dB (96)    lone   111       0.07        15 of 15  0.02
two taps, -6 dB (120)   lone   120       0.26        15 of 15  0.02
two taps, -6 dB (120)   lone   135       0.88        15 of 15  0.04
two taps, 0 dB (64)     lone   79        0.00        15 of 15  0.01
two taps, 0 dB (80)     lone   80        n/a         0 of 15   wrong branch
two taps, 0 dB (120)    lone   120       0.61        9 of 15   0.01
EVA (77)                lone   92        0.00        15 of 15  0.01
ETU (154)               lone   154       0.37        15 of 15  0.02
two taps, -6 dB (96)    full   111       0.08        15 of 15  0.08
two taps, -6 dB (120)   full   135       0.94        14 of 15  0.57
======================  =====  ========  ==========  ========  ============

The largest delay (in brackets) and the last arrival are in samples, the
latter for the user that loses most to the fold, and the worst loss is over
the rows in which the loop holds the right branch in both runs. At -15 samples of timing every channel up to a last arrival of
105 samples costs the fold at most 0.08 dB, while the plain FFT window reads
1.8 to 3.0 dB below the clean fold on the same users. Path 5 keeps the plain
window, so untracked users that arrive early lose that much, which the
specification's bar does not cover.

Beyond the supported range the fold starts to cost. In the full cell with
the second tap at 120 samples, the 3-PRB user (last arrival 123 samples)
misses the bar in one row, with 0.57 dB at -2 kHz and -5 kHz/s on top of a
fold cost of 0.39 dB. The lone user on equal taps loses 0.61 dB to the fold
at 120 samples and 1.94 dB at 135, in the runs with and without Doppler
alike, so the bar does not see it. A fold of 48 samples would move the
margin to 96 samples at the cost of more leakage in the cleanup's tightest
case (five 1-PRB users, 0.39 dB now). Taking the whole window 16 samples
earlier would trade early margin for late and change the cleanup's linear
phase and tables. Neither was run.

Equal echoes are a separate miss. With two equal taps 80 or 96 samples apart
the loop settles 2 kHz off even without Doppler, and at 120 samples 6 of the
15 rows with Doppler do. The taps applied cyclically fail in the same way, so
the receive window is not the cause. The echo puts a null every 21 to 26
subcarriers, and the discriminator reads the channel's change across each
PRB as leakage. Without Doppler its first two readings are -3.4 and
+2.4 kHz at 80 samples and -2.6 and +2.1 kHz at 96, against -0.08 and
+0.06 kHz at 40 samples. The phase of *P* gives a delay of at most 0.36 µs
there, where the pair's group delay is 1.30 and 1.56 µs, so the
timing-slope correction does not remove the bias, most likely because the
channel's sign flips at every null. A fix belongs to the discriminator (*Doppler estimation and loop engine*) and
would have to take the channel's change within a PRB out of the self term.
It has not been designed.


What these figures do not cover
-------------------------------

The sweep uses a floating-point FFT of a noise-free DMRS on a flat channel,
so it bounds the bias of the method but says nothing about frequency-selective
channels, which the SNR and lock runs cover only through the few users that
have them and the delay spread runs. The delay spread runs use one seed per
scenario and static taps, so one draw of tap phases per user, and they
measure lock only through the bar's condition, not its time. Apart from the worst reference of the sweep and the 1- and 2-PRB
runs (-0.5, 0 and +0.5 µs), the lock runs use one timing error (0.26 µs).
The 1- and 2-PRB runs try 360 random code pairs per width, with one user on
a flat channel. Radio loss is checked by a model test on
``doppler_radio_loss``: the user is locked in subframes 3 and 4, loses lock
with the radio in subframe 4, and is locked again from subframe 8 at the
right frequency, with no register access. Per-domain resets and host
schedule mode are specified for the loop engine but were not run through the
pipeline, which does not model per-domain resets yet. The extended-CP
figures run whole scenarios in extended CP. A change of prefix mode is
covered by the model's tests (``ext_mode_change``: two changes with five
locked users that keep their lock), not by a figure of this document. The
deadline of the engine is a budget for the RTL and is not checked by the model.
