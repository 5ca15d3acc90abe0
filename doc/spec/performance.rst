Doppler performance
===================

Every performance figure of the Doppler method comes from the bit-exact model.
A scenario is run twice through the whole fixed-point chain (receiver, NCO,
FFT, DMRS estimator, loop engine and mapper): once with the users' Doppler
and once with the same data, channels and noise but no Doppler. The SNR of
each tracked user in the two runs is compared, and the difference is the
Doppler loss. The method itself is in *Doppler estimation and loop engine*.

The operating point, the scenarios and the smallest promised allocation below
were fixed before the figures were recorded and are not changed to meet a
bar. One change came from a trial run: the lone user first had a selective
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

**Smallest allocation for lock.** Lock within ten subframes is promised for
allocations of 3 PRBs and more, at the input SNR above and for timing errors
up to ±0.5 µs. One- and two-PRB allocations use base sequences from the
standard's tables, which the project does not hold, so the discriminator
cannot be checked over every one of them. They are run on random phase codes
for information only.


Scenarios
---------

All scenarios use normal CP, two antennas and the loop schedule.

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
                          discriminator bias in the sweep, at -0.5 µs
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
the run, in subframes of 14 symbols. A run whose loop frequency ends more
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
cleanup*, sections *Receive window* and *Performance*). The lock time and
the discriminator sweep below were recorded before the receive window was
added. The lock runs at 20 dB were repeated with the window (command
``cd model && python3 -m dfcmodel.studies.lock_time --snr 20 --no-record``)
and gave the same times and the same misses, so the record was kept. The
sweep uses a floating-point FFT without the window and was not run again.

**Lock time** (run record *Lock time*, command
``cd model && python3 -m dfcmodel.studies.lock_time --snr 20,10``). Eight
seeds for each of the 15 offset and rate pairs, on the 3-PRB case, the lone
10-PRB user and the worst reference of the discriminator sweep:

======================  ========  ============================  ==============
Case                    SNR (dB)  Lock time (subframes)         Bar
======================  ========  ============================  ==============
``doppler_lock_3prb``   20        2.4 to 2.9, no wrong branch   met, 15 of 15
``perf_lone``           20        2.4 to 2.9, no wrong branch   met, 15 of 15
``doppler_lock_worst``  20        2.4 to 2.9 at +1 and +2 kHz,  missed, 9 of 15
                                  2 kHz off at -2 to 0 kHz
======================  ========  ============================  ==============

The worst reference (6 PRBs, group 2, v = 1, n_cs 0, timing error -0.5 µs)
locks on the neighbouring branch in every seed at offsets of -2, -1 and
0 kHz, which is the discriminator sweep's open case seen through the whole
loop. The same runs at 10 dB, for information, give the same times and the
same misses.

The lock time is set by the method rather than by noise. The first DMRS
after the start has no valid phase record, the second becomes the
reference, and the first pair moves the NCO onto the chosen branch. Three
agreeing pairs follow, and the flag appears three symbols after the lock
decision. An offset under 1 kHz needs no branch step and locks half a
subframe sooner.

**Discriminator sweep** (run record *Discriminator sweep*, command
``cd model && python3 -m dfcmodel.studies.discriminator_sweep``). Noise-free
readings of every ZC reference of 3 to 100 PRBs, every cyclic shift, offsets
of -2 to 2 kHz and timing errors from -0.5 to 0.5 µs:

===========  ==============  ============  ================  ==============
PRBs         Gain at τ = 0   Largest bias  Wrong branches,   Wrong branches,
                             at 0 Hz       \|τ\| ≤ 0.375 µs  \|τ\| ≤ 0.5 µs
===========  ==============  ============  ================  ==============
3 to 5       0.92 to 1.11    871 Hz        0                 0
6 to 12      0.81 to 1.12    1,265 Hz      0                 48 of 226,800
13 to 25     0.86 to 1.11    590 Hz        0                 0
26 to 100    0.95 to 1.05    113 Hz        0                 0
1 and 2      0.83 to 1.31    1,780 Hz      36 of 54,000      227 of 54,000
===========  ==============  ============  ================  ==============

The gain is the reading divided by the offset at ±2 kHz and zero timing.

The 48 wrong branches all come from eight references on 6 PRBs with v = 1
(group 2 with n_cs 0, 1, 6 and 7, group 27 with n_cs 0, 5, 6 and 11), at a
timing error of ±0.5 µs, and at every offset. Their bias of about 1.25 kHz
is more than the 1 kHz of room that the branch choice has, so an unlocked
user with one of these references and that timing error can lock 2 kHz off.
They miss the target of no wrong branch up to ±0.5 µs, and the record lists
them. Their cause is the timing bias described in *Doppler estimation and
loop engine*: on chirp-like sequences a slope of the channel phase across a
PRB reads as a frequency offset. Up to ±0.375 µs no ZC reference picks a
wrong branch, and a locked user's watcher is never pushed off a correct
branch by timing alone, because from 3 PRBs the bias stays under its
threshold of 1.5 kHz. The 1- and 2-PRB rows use random phase codes and are
not part of the lock promise. There the bias reaches 1,780 Hz, above the
watch threshold, so a 1- or 2-PRB user with a large timing error can also
lose a correct lock.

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


What these figures do not cover
-------------------------------

The sweep uses a floating-point FFT of a noise-free DMRS on a flat channel,
so it bounds the bias of the method but says nothing about frequency-selective
channels, which the SNR and lock runs cover only through the few users that
have them. Apart from the worst reference of the sweep, the lock runs use
one timing error (0.26 µs). Radio loss is checked by a model test on
``doppler_radio_loss``: the user is locked in subframes 3 and 4, loses lock
with the radio in subframe 4, and is locked again from subframe 8 at the
right frequency, with no register access. Per-domain resets and host
schedule mode are specified for the loop engine but were not run through the
pipeline, which does not model per-domain resets yet. The deadline of the
engine is a budget for the RTL and is not checked by the model.
