Inter-carrier cleanup
=====================

After derotation a tracked user's own REs sit exactly on the bins of its
path, but a neighbouring allocation with another Doppler does not. In the
user's path that neighbour is shifted by a fraction ε of a subcarrier, and
every one of its REs leaks into the user's bins with the weight
sin(πε) / (2048 sin(π(d + ε)/2048)), roughly ε/d at a distance of *d*
subcarriers. The tail falls off slowly. A 4-PRB user at +2 kHz between
neighbours at -2 kHz (ε = -0.27) loses 3.6 dB at 20 dB SNR, and the leakage
reaches every one of its 48 REs (run record *SNR loss with and without the
cleanup*).

The cleanup estimates that leakage from the neighbour's own bins in the same
path and subtracts it from the user's REs, in place in the bin buffer. The
estimate has to use the whole neighbouring allocation, not only its nearest
bins, because those bins carry the neighbour's own inter-carrier
interference, which is as strong as the leakage itself. At ε = -0.27 a
least-squares filter over all the bins of a 96-bin neighbour removes 18 dB of
the leakage, while the best filter on its nearest 48 bins removes only
5.2 dB (run record *Cleanup design*).

We make this affordable by factoring the filter. For each edge the cleanup
forms four weighted sums of the neighbour's bins (the moments), while the FFT
writes them. A sum does not care about order, so the bit-reversed write order
costs nothing and the tap bins never have to be read back. In its window
the cleanup turns the four moments into four leakage components with a 4 × 4
core matrix, chosen by the width of the neighbour's run and the relative
offset, and then forms the leakage at each of the user's edge REs as a
weighted sum of the four components. This is exact arithmetic in integers,
and the model module ``dfcmodel.fixed.cleanup`` is the reference for every
bit. Its function ``clean`` takes a symbol's bins with the allocation of its
tag, the schedule entries that the NCO used for it and the UNTRACKED_OFFSET
value. Floor division is written ⌊·⌋ and rounds towards minus infinity.


Edges
-----

A tracked user (tracked flag set, PRB count above zero) on path *u* = 0 to 4
occupies PRBs *a* to *b* = min(*a* + count, 100) - 1. It has a lower edge
unless *a* = 0 and an upper edge unless *b* = 99, since nothing is sent
beyond the used band. The neighbour of an edge is the owner of the PRB just
outside it (*a* - 1 or *b* + 1) under the mapper's owner rule, so it is
either a tracked user or path 5, the untracked traffic. Its run is the
number of consecutive PRBs with that owner, counted outwards from the edge
up to the band edge or the next owner.

Only tracked users' own REs in their own paths are written. When two tracked
users are adjacent, each cleans its own side in its own path, with the other
user's frequency relative to its own. Path 5 is never cleaned. Its traffic is
not derotated at all, so its REs carry their own Doppler's interference, and
the specification's bar does not cover them. An untracked run is cleaned as
if it were fully occupied, because the allocation does not say which
untracked PRBs carry traffic. Empty PRBs only add a little noise to the
estimate.

For an edge with a run of *r* PRBs:

=====================  ======================================================
Quantity               Value
=====================  ======================================================
tap bins               the nearest *W* = 12 min(*r*, 16) subcarriers of the
                       run, at distance *m* = 1 to *W* from the user's
                       outermost subcarrier
run class *c*          min(*r*, 17) - 1, so classes 0 to 15 are runs of 1 to
                       16 PRBs and class 16 every wider run
span                   the user's subcarriers at depth *t* = 0 to
                       min(96, 12 (*b* - *a* + 1)) - 1 from the edge
=====================  ======================================================

For the upper edge the outermost subcarrier is *K* = 12 *b* + 11, tap *m* is
subcarrier *K* + *m* and depth *t* is subcarrier *K* - *t*. For the lower edge
*K* = 12 *a*, tap *m* is *K* - *m* and depth *t* is *K* + *t*. A narrow user
is covered by both of its edges, and each of its REs then gets both
leakage estimates.

As an example, take a single tracked user on PRBs 48 to 51 with untracked
traffic everywhere else. Its lower edge has *K* = 576 and a run of 48 PRBs
(class 16, taps at subcarriers 575 down to 384), its upper edge *K* = 623 and
a run of 48 PRBs (class 16, taps 624 to 815), and both spans cover all 48 of
its subcarriers.


Offsets
-------

Frequencies are kept in units of 2^-12 subcarrier (3.662 Hz). For a tracked
path *p* the frequency is taken from the F field of the schedule entry that
the path's NCO loaded at body sample 0 of the symbol (two's complement,
turns per sample × 2^48, so one subcarrier is 2^37):

.. math::

   e_p = \lfloor (F_p + 2^{24}) / 2^{25} \rfloor

The untracked traffic's frequency comes from UNTRACKED_OFFSET (*U*, signed
Hz) as captured for the symbol (see *Ports*):

.. math::

   e_5 = \lfloor (17{,}896\, U + 2^{15}) / 2^{16} \rfloor

where 17,896 is 2^28 / 15,000 rounded. The offset of an edge of user *u* with
neighbour *n* is ε = e_n - e_u for the upper edge and ε = e_u - e_n for the
lower edge, because the lower edge is handled as the mirror image of an upper
edge. It is then clamped to ±1,280 (±5/16 subcarrier, ±4,687.5 Hz), which
covers two users at ±2 kHz with room to spare.

The tracked frequencies are the loop's own estimates, so a neighbour that is
not yet locked is cleaned at the wrong offset until it locks. UNTRACKED_OFFSET
is a setting, and the cleanup is only as good as its match with the real
untracked traffic. An edge with ε = 0 contributes nothing, and the RTL may
skip it.

Continuing the example with the user at +2,000 Hz (F = 18,325,193,796) and
*U* = -2,000: e_0 = 546 and e_5 = -546, so the upper edge has ε = -1,092 and
the lower edge ε = +1,092.


Arithmetic
----------

**Moments.** For each edge and antenna, over the tap bins *y*(*m*) (18-bit
parts of the bin bus):

.. math::

   S_q = \sum_{m=1}^{W} \lfloor w_q(m)\, y(m) / 2^8 \rfloor, \qquad
   G_q = \mathrm{sat}_{18} \lfloor (S_q + 2^{10}) / 2^{11} \rfloor

for the real and imaginary parts alike, with *w_q*(*m*) the near weights
N_q[*m* - 1] for *q* = 0 to 2 and the far weight *w*_3(*m*) = R[*W* - *m*],
which follows the far end of the tap range. Each product is floored before it
is summed, so the sum is exact in any order. The sums fit 36 bits (192 terms
of at most 2^26).

**Core.** With the level *i* = min(⌊ε / 256⌋, 4) and the fraction
*f* = ε - 256 *i* (0 to 256), every core element is interpolated between the
table words of levels *i* and *i* + 1 of the edge's run class:

.. math::

   C_{pq} = T_{c,i,p,q} + \lfloor ((T_{c,i+1,p,q} - T_{c,i,p,q})\, f + 128) / 256 \rfloor

Level *i* stands for ε = *i*/16 subcarrier. The table is the same for both
antennas, so the core is formed once per edge.

**Components.** For each edge and antenna, *p* = 0 to 3:

.. math::

   H_p = \mathrm{sat}_{18} \lfloor (\textstyle\sum_q C_{pq}\, G_q + 2^{15}) / 2^{16} \rfloor

**Leakage and cleaned RE.** For each RE of a span, with the span weights
A_p[*t*] at its depth in each edge that covers it:

.. math::

   L = \lfloor (\textstyle\sum_{edges} \sum_{p} A_p[t]\, H_p + 2^{17}) / 2^{18} \rfloor,
   \qquad v' = \mathrm{sat}_{18}(v - L)

where *v* is the bin in the buffer. An RE covered by both edges of a narrow
user gets one rounding over the eight products.

==========================  ==========  ======================================
Quantity                    Bits        Note
==========================  ==========  ======================================
e_p, e_5                    16 signed   2^-12 subcarrier
ε after the clamp           12 signed   ±1,280
level *i*, fraction *f*     4 signed,   -5 to 4, 0 to 256
                            9
tap weights N_q, R          18 signed   ROM
product after ⌊/2^8⌋        27 signed
S_q parts                   36 signed   exact sum of up to 192 products
G_q parts                   18 signed   rounded, saturated
table words T, core C       18 signed   C lies between two table words
H_p parts                   18 signed   rounded, saturated
span weights A_p            18 signed   ROM
leakage sum                 38 signed   up to 8 products
L parts                     21 signed
cleaned RE parts            18 signed   saturated
==========================  ==========  ======================================

The moment shift keeps G clear of saturation up to neighbour bins of 18,900
LSB RMS per part (a lone 1-PRB user at the design level) at five standard
deviations, and H keeps the same margin. At the design level of a full cell
the rounding of G and H adds less than 1 LSB RMS to the cleaned RE.


Coefficient tables
------------------

The tables are written by ``python3 -m dfcmodel.fixed.cleanup --write`` into
``rtl/gen/``, and ``--check`` fails if a committed image differs from what
the generator writes. The model reads the committed images, so the model
and the RTL always use the same words. Each image is one 18-bit two's
complement word per line after two ``//`` comment lines.

=====================  =====  ==============================================
Image                  Words  Address
=====================  =====  ==============================================
``cleanup_taps.hex``   768    192 *q* + *m* - 1 for N_q, *q* = 0 to 2, and
                              576 + *j* for R[*j*], *j* = 0 to 191
``cleanup_span.hex``   384    96 *p* + *t* for A_p[*t*]
``cleanup_core.hex``   2,992  ((11 *c* + *i* + 5) × 4 + *p*) × 4 + *q* for
                              T_c,i,p,q, classes 0 to 16, levels -5 to 5
=====================  =====  ==============================================

The generator designs them in floating point. For every run class and every
nonzero level it solves the least-squares filter from the tap bins to the
leakage at each depth of the span, with the leakage weights of a flat
channel, white neighbour data and noise 20 dB below the neighbour's REs (the
specification's input SNR). Class 16 is designed for a run of 600
subcarriers seen through its nearest 192. The near weights are the three
leading right singular vectors of all these filters stacked, the far weight
is the leading one of the same filters reversed, and the span weights are the
four leading left singular vectors of the filters projected onto the tap
weights. The core of a class and level is that projection in the span basis,
and level 0 is all zero. Each weight vector is scaled to a largest word of
131,071 and the core by 2^53 over the two scales. The generator stops if any
value sits within 10^-6 of a rounding edge, because such an image could then
differ between platforms.

The linear phase of the Dirichlet kernel, e^(-jπd/2048), is left out, so
all weights are real and every product is an 18 × 18 real multiply of one
part of a bin. Over the 192 taps and 96 depths this costs up to 2.6 dB of
the suppression, on long runs whose neighbour is shifted towards the user
(run record *Cleanup design*).


Timing and order
----------------

The cleanup of a unit follows the FFT's bin bus and then works in its fixed
window on port B.

**Moments.** While a symbol's bins go by on the bin bus, every bin of a
stream whose path carries a tracked user is checked against that user's two
tap ranges (they never overlap), and a tap bin adds its four products to the
moments of its edge and antenna. The edge table of a symbol (boundaries,
runs, classes) is built from its allocation slot during its own body, before
its first bin arrives. Moments are kept per bank, so the next symbol's bins
can be summed while the window of the previous one runs. A symbol's first
bins on the bus are its four DC bins (subcarrier 600, pipeline position 0),
which leave with the symbol's own last samples, ahead of the CP gap. The
summing bank therefore switches at the DC bin of stream 0, not at the next
body's sample 0. Four multipliers
handle one tap bin every two clocks. Bins come at one per clock, but the
bit-reversed order spreads any run of subcarriers evenly over the symbol.
With two 192-bin tap ranges in all four streams, placed anywhere in steps of
one PRB for the first and three PRBs for the second, the queue of waiting
tap bins never exceeds 4 in the model's test. An 8-entry queue is enough,
and the moments are final within 32 clocks of the last bin.

**Window.** Everything below is in local clocks from ``cln_start`` as the
unit sees it, E(s) + 8,961 after the register that carries it across the die,
and the last write must be done by E(s) + 10,879, clock 1,918 of the
window. The frequencies e_p and e_5 of the symbol are held per
bank from its body sample 0.

=======================================  ====================  ============
Step                                     Worst case            Clocks
=======================================  ====================  ============
core interpolation, 16 per edge          4 edges               0 to 31
moments final                                                  by 32
H, 32 products per edge and antenna      8 edge-antennas       32 to 95
span pass: read, sum, subtract, write    1,536 clocks          from 96
last write, worst testbench symbol       ``untracked_worst``   1,703
margin to the end of the window                                215
=======================================  ====================  ============

The span pass goes path by path of the unit, antenna 0 then antenna 1, and
through each user's covered REs in increasing subcarrier order. Each
user-antenna pass starts with four setup clocks (lower edge, upper edge, first
RE), an even number so that its reads keep clear of the writes still due from
the pass before. Each RE is
read once from port B, gets the leakage of every edge that covers it, and is
written once. One RE-edge pair takes four products of two parts, which is two
clocks on four multipliers, and one RE takes a read and a write, which is two
port clocks. A user-antenna pass therefore takes two clocks per RE-edge pair,
and a user of 8 PRBs or more with neighbours on both sides has 192 pairs per
antenna. Two such users in a unit give 4 × 192 × 2 = 1,536 clocks, the worst
case. Five one-PRB users in PRBs 0 to 4 with untracked traffic above them
give every user 24 RE-edge pairs per antenna, so the busiest unit needs
2 × 2 × 24 × 2 = 192 clocks. Many small edges are cheap, and only wide users
fill the window.

No RE is read after it has been written in the same symbol, so the port has
no read-after-write hazard. The taps come from the bin bus, never from the
buffer, so a cleaned RE is never used as a tap. A tap bin can still lie in
the span of another user's edge in that user's own path, but that is a
different stream and a different word. The read data comes two clocks after
the address, as on every port B access. The unit leaves port B to the link
after the window, and the link reads from E(s) + 10,944. A symbol without an
on-time complete ``bin_done`` (``cln_ok`` low) is sent with every RE zero, so
its window may be skipped.


Ports
-----

One ``cleanup_unit`` sits beside each FFT unit, on ``local_clk``.

==========================  ======  ========================================
Port                        Dir     Function
==========================  ======  ========================================
``smp_valid``               in      sample stream, for the bank count and
                                    the capture at body sample 0
``smp_index[10:0]``         in
``path_freq[4:0]``          in      40 bits per tracked path, the F that
                                    its NCO loaded at the last body sample 0
``untracked_offset[15:0]``  in      UNTRACKED_OFFSET
``bin_valid``, ``bin_*``    in      bin bus of the unit's FFT
``alloc_slot[1:0]``         out     allocation lookup, answered one clock
                                    later
``alloc_tracked[4:0]``      in
``alloc_first_prb[4:0]``    in      7 bits per user
``alloc_prb_count[4:0]``    in      7 bits per user
``cln_start``               in      from the link scheduler, with
                                    ``cln_tag``, ``cln_bank`` and
                                    ``cln_ok``
``bufb_addr[13:0]``         out     port B of the unit's bin buffer, driven
                                    only in the window
``bufb_we``                 out
``bufb_wdata[35:0]``        out
``bufb_rdata[35:0]``        in      two clocks after the address
``cln_busy``                out     high on every clock where the unit
                                    drives port B
==========================  ======  ========================================

``path_freq`` and ``untracked_offset`` are captured on the 16th clock after
the one where ``smp_valid`` is high with ``smp_index`` = 0, into the record
of that symbol's bank. The NCO units have loaded their entries by then and
hold them until the next body sample 0. A write of UNTRACKED_OFFSET is used
from the first symbol whose capture clock comes after it. Each NCO unit must
export the F field that it loaded for each of its tracked paths.


Resources
---------

========================  ============  ======================================
Item                      Per unit      Note
========================  ============  ======================================
multipliers               8             4 for the moments, 4 in the window
block RAM                 5             taps 1 (768 × 18), span 1 (384 × 18),
                                        core 3 (2,992 × 18)
moment accumulators       2 banks ×     distributed RAM, 36 bits per part
                          4 streams ×
                          2 edges × 4
========================  ============  ======================================

The requirements' table estimated 8 multipliers and 4 block RAMs per unit.
The multipliers match. The block RAM is one more per unit, 170 of 208 for the
device. The core table is the largest part, and the interpolation in ε is
what keeps it at 11 levels.


Performance
-----------

The figures come from the run record *SNR loss with and without the
cleanup* (command ``cd model && python3 -m dfcmodel.studies.cleanup_snr``).
Each scene runs through the whole fixed-point chain with the host schedule at
the true offsets and rates, an ideal loop, so the cleanup is judged alone. The
loss is against the same scene without Doppler at 20 dB SNR per RE, over ten
subframes, for the worst tracked user. UNTRACKED_OFFSET is set to the
untracked traffic's offset. The full cells are the scenarios of *Doppler
performance* at its 15 offset and rate pairs.

The three cases of this section are a 4-PRB user at +2 kHz between untracked
neighbours at -2 kHz (``cleanup_opposite_4prb``), two adjacent 6-PRB tracked
users at +2 and -2 kHz (``cleanup_adjacent``), and five 1-PRB users at
alternating ±2 kHz in PRBs 0 to 4 (``cleanup_five_1prb``).

==========================  ==============  ==============  ==============
Scene                       Loss without    Loss with       Bar 0.5 dB
                            cleanup (dB)    cleanup (dB)
==========================  ==============  ==============  ==============
``cleanup_opposite_4prb``   3.60            0.25            met
``cleanup_adjacent``        2.06            0.33            met
``cleanup_five_1prb``       6.60            1.16            missed
``perf_lone``               0.00            0.01            15 of 15 met
``perf_full_same``          0.01            0.01            15 of 15 met
``perf_full_zero``          1.73            0.08            15 of 15 met
``perf_full_opposite``      4.25            0.78            9 of 15 met
==========================  ==============  ==============  ==============

The six rows of ``perf_full_opposite`` that miss are the 3-PRB user at ±2 kHz,
4 kHz from its neighbours, with losses of 0.56 to 0.78 dB. In those rows it
is the only user over the bar, and every row at ±1 kHz is under 0.1 dB.
The lone user, whose edges are cleaned against empty untracked PRBs at the
full relative offset, loses 0.01 dB, so an unused untracked region costs
nothing measurable.


Limits
------

Two effects cause the misses, and both grow as the user narrows.

Each edge is estimated from its own run only. With neighbours on both sides,
the taps of one edge also carry the other neighbour's leakage through the
user, and the per-edge filter cannot tell it from its own neighbour. For a
3-PRB user between runs of 96 and 108 REs at ε = -0.27 this leaves 0.42 dB,
where one least-squares filter over both runs would leave 0.10 dB (run record
*Cleanup design*). Such a joint filter needs a core per user width and per
pair of offsets, which the table cannot hold.

Only the adjacent run is cleaned. Allocations beyond it still leak. With the
three untracked allocations that are not adjacent to the 3-PRB user turned
off, its loss at +2 kHz drops from 0.76 to 0.44 dB. With 1-PRB neighbours the
next allocation is only 12 subcarriers further. The five 1-PRB users keep
0.98 dB with the untracked traffic turned off, because each of them has a
tracked user at the adjacent users' offset two PRBs away, on top of the
0.46 dB that a 1-PRB user between 1-PRB runs keeps from the first effect
(run records *SNR loss with and without the cleanup* and *Cleanup design*).

Runs wider than 16 PRBs are seen through their nearest 192 bins, which
removes only 6 dB on the side where the neighbour is shifted towards the
user. In the scenarios the wide untracked runs carry traffic only near the
user, but a tracked user in a cell full of untracked traffic at the opposite
offset would meet this limit.

