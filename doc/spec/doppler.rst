Doppler estimation and loop engine
==================================

Each tracked user's residual Doppler is measured on the DMRS symbols (3 and
10, or 2 and 8 in extended CP) of that user's own path, after its NCO has already removed the loop's
current estimate. The DMRS estimator correlates the bins of a DMRS symbol with
the known reference and keeps two sums per PRB and antenna: the channel
estimate *Z* and a leakage sum *D*. The loop engine pairs the *Z* of two
successive DMRS over the PRBs held in both, which gives a fine phase
measurement that is ambiguous in steps of 2 kHz, and uses *D* to tell those
branches apart. A second-order loop filter then updates the user's frequency
and rate, and the engine writes the NCO schedule of the next seven symbols
(six in extended CP).

Everything below is integer arithmetic. The model module
``dfcmodel.fixed.estimator`` computes the estimator exactly as written here and
``dfcmodel.fixed.loop`` the loop engine, and the RTL must give the same
numbers. Floor division is written ⌊·⌋ and always rounds towards minus
infinity, and *x* >> *n* is an arithmetic shift.


DMRS reference
--------------

For a user with first PRB *p0* and *n* PRBs (*M* = 12 *n* subcarriers), the
reference element *i* = 0 to *M* - 1 belongs to subcarrier *k* = 12 *p0* + *i*.
Its phase is a 10-bit word φ(*i*) in units of 1/1,024 turn, built from the
descriptor of the slot (slot 0 for the first DMRS of a subframe, symbol 3 or
2, and slot 1 for the second, symbol 10 or 8).

For 3 PRBs and more the base sequence is the Zadoff-Chu sequence. N is the
largest prime below *M*, which the RTL reads from a 98-entry table indexed by
the PRB count. With group *u* and number *v*,

.. math::

   q = \lfloor (2N(u+1) + 31) / 62 \rfloor
       + v \, (-1)^{\lfloor 2N(u+1)/31 \rfloor}

   m = i \bmod N, \quad r = q \, m (m+1)/2 \bmod N, \quad
   \varphi_b(i) = -\lfloor (2048\, r + N) / (2N) \rfloor

so φ_b is the ZC phase -q m(m+1)/(2N) turn rounded to the nearest 1/1,024
turn. The residue *r* can be stepped from one element to the next with adds
and a compare, because m(m+1)/2 grows by m + 1, and the division by *N* needs
only a running quotient and remainder. For 1 and 2 PRBs the descriptor's phase
code *c_i* gives φ_b(*i*) = 128 (2 *c_i* - 3). The cyclic shift *n_cs* is then
added:

.. math::

   \varphi(i) = \left(\varphi_b(i) + \lfloor (1024\,((n_{cs}\, i) \bmod 12) + 6)/12 \rfloor\right) \bmod 1024

The reference element is X(*i*) = (C[φ], S[φ]) with
C[φ] = ⌊127 cos(2πφ/1024) + 0.5⌋ and S[φ] = ⌊127 sin(2πφ/1024) + 0.5⌋, so
both parts are 8-bit signed values. X is zero outside the allocation, and the
estimator also forms the neighbour difference

.. math::

   \Delta X(i) = X(i+1) - X(i-1)

which has 9-bit parts. For every bin only X and ΔX are needed, so one
reference word of 34 bits per subcarrier holds both.


Per-PRB sums
------------

While the FFT writes a DMRS symbol, the estimator accumulates for each PRB *j*
of the user's allocation and each antenna, over the 12 bins *Y* (18-bit parts,
bin bus) of that PRB:

.. math::

   Z_j = \sum Y \, X^*, \qquad D_j = \sum Y \, \Delta X^*

For a user of a single PRB the estimator also keeps, per antenna, the sum
over the upper half of the PRB, Z^U = Σ Y X* over *i* = 6 to 11. It uses the
same products as *Z* and needs only a second accumulator, which is cleared
with *Z* whenever the reference is built, so a DMRS symbol that was cut short
leaves nothing in it.

*D* is the difference R- - R+ of the two leakage correlations
R+ = Σ Y X*(i-1) and R- = Σ Y X*(i+1). The discriminator only ever uses that
difference, so we accumulate it directly and need two complex products per
bin instead of three. The sums are exact, so the bit-reversed order of the
bins does not matter. The two paths of a unit never own the same subcarrier,
so the sums can be indexed by PRB and antenna for both paths together.

When the symbol is complete, each sum is rounded to an 18-bit word for the
loop engine:

.. math::

   \hat Z = \lfloor (Z + 2^{11}) / 2^{12} \rfloor, \qquad
   \hat D = \mathrm{sat}_{18} \lfloor (D + 2^{11}) / 2^{12} \rfloor

and a single PRB also gets Ẑ^U and Ẑ^L from Z^U and Z - Z^U with the same
rounding as Ẑ.

Each part of *Z* is at most 12 × 2 × 131,072 × 127 = 399,507,456 in
magnitude, so Ẑ fits 18 bits without saturation. *D* can reach twice that, but
only with a leakage far beyond any real offset, and its saturation is
harmless. For a full cell at the specification's design level, \|Ẑ\| is about
1,000.


Discriminator sums
------------------

A residual offset ε (in subcarrier spacings) leaks every RE into its
neighbours, so *D* picks up a term proportional to ε. It also holds a term
that is there at ε = 0, because neighbouring reference elements are
correlated: the self term Σ X ΔX*. We subtract that term scaled by the
channel estimate, and we weight each PRB by the gain that its own reference
gives the discriminator, both computed from the reference alone.

For PRB *j* the estimator computes, when it builds the reference,

.. math::

   L(i) = 6\,\Delta X(i) + 3\,(X(i+2) - X(i-2)) + 2\,(X(i+3) - X(i-3))

   e_j = \sum |X|^2, \quad S_j = \sum X \, \Delta X^*, \quad
   \Lambda_j = \mathrm{Re} \sum L \, \Delta X^*, \quad Q_j = \sum L\, X^*

   G_j = e_j \Lambda_j - \mathrm{Re}(S_j Q_j)

   \sigma_j = (\mathrm{Re}\,S_j \cdot 22{,}723{,}286 + 2^{29}) \gg 30, \quad
   \gamma_j = \mathrm{sat}_{16} \left( (G_j \cdot 20{,}037 + 2^{39}) \gg 40 \right)

The two constants are 2^42/E_0 and 2^52/(6 E_0²) rounded, with
E_0 = 12 × 127² = 193,548 the nominal energy of a PRB of the reference, so
σ_j is about 2^12 Re S_j / E_0 and γ_j about 2^12 G_j / (6 E_0²) without a
divider. L is six times the first three terms of the ICI kernel's expansion
(the RE at distance *d* leaks with weight 1/*d*). G_j is the response of the
self-term-corrected numerator to a small ε on a flat channel, and γ_j is that
gain normalised so that a random-like sequence gives about 2 × 4,096. Only
the edge terms of S_j have a real part, so \|σ_j\| is at most 1,366. The
discriminator sweep in *Doppler performance* finds γ_j between -565 and
12,417 over every ZC reference of 3 to 100 PRBs, and the saturation only
guards the 1- and 2-PRB phase codes, which cannot all be tried.

The build also gives each PRB its response to a timing slope,

.. math::

   W_j = \mathrm{Im} \sum_{i=0}^{11} (2i - 11)\, X \, \Delta X^*, \qquad
   \tau_j = (W_j \cdot 22{,}723{,}286 + 2^{30}) \gg 31

with *i* the subcarrier within the PRB, so τ_j is about 2^11 W_j / E_0.
The weight 2i - 11 is odd and at most 11, so it is a small shift-and-add.
\|W_j\| is at most 72 × 128 × 255 = 2,350,080, so τ_j fits 16 bits signed
without saturation.

A single PRB (*n* = 1) measures its slope between its own two halves, which a
frequency offset also turns, so its gain is reduced by that share:

.. math::

   K = \mathrm{Im} \sum_{i=6}^{11} L\, X^* - \mathrm{Im} \sum_{i=0}^{5} L\, X^*, \qquad
   \kappa = -\left((K \cdot 315{,}601 + 2^{23}) \gg 24\right)

   \gamma_0 \leftarrow \mathrm{sat}_{16}\left(\gamma_0 - ((\kappa\, \tau_0 + 2^{15}) \gg 16)\right)

The constant is 2^40/(18 E_0) rounded, so κ is 2^16 times the slope, in
radians per subcarrier, that a unit ε puts between the halves. The
imaginary parts of L X* are already formed for G_j, and only their sum is
split in two. \|L\| is at most 22 \|X\|, and \|X\|² is at most 16,290 in the
quarter table, so for any phase code \|K\| ≤ 12 × 22 × 16,290 = 4,300,560
and \|κ\| ≤ 80,899. K fits its 24 bits and κ its 18 bits, and the model
asserts both bounds.

After the symbol, for each PRB and antenna, with c = Re(D̂ Ẑ*) and
m = \|Ẑ\|²:

.. math::

   \mathcal{N} = \sum_{j,\,a} \left(2^{12}\, c - \sigma_j\, m\right), \qquad
   \mathcal{M} = \sum_{j,\,a} \gamma_j\, m, \qquad
   \mathcal{T} = \sum_{j,\,a} \tau_j\, m

and the slope sum *P* over antennas, from the PRBs in order or from the two
halves of a single PRB:

.. math::

   P = \sum_a \sum_{j=1}^{n-1} \hat Z_j \hat Z_{j-1}^* \quad (n \ge 2), \qquad
   P = \sum_a \hat Z^U (\hat Z^L)^* \quad (n = 1)

Here *j* counts the PRBs of the user's own allocation. A PRB is paired only
with the previous PRB of the same user and antenna, and a user's first PRB
adds no term, even when another user of the unit holds the PRB below it.
Each part of a term is at most 2 × 97,536², so the 198 terms of a 100-PRB
user stay below 3.77 × 10^12, which is inside 2^42. The parts are carried in
44 bits, one more than this bound needs.

On a flat channel without timing error 𝒩/𝓜 is ε. The estimator hands the
loop engine, per user and DMRS symbol, the PRB range, Ẑ for every PRB and
antenna, 𝒩, 𝓜, 𝓣 and *P*.

We need the gain because it varies a lot between sequences. In groups whose
base sequence turns slowly (groups 0 and 29 on any allocation, and others on
small ones) neighbouring elements are strongly correlated. Much of the
leakage of such a sequence looks like its own self term and goes out with it,
and the rest comes from far neighbours. With a fixed gain of 2, a +2 kHz
offset on 25 PRBs of group 0 reads 750 Hz, so an unlocked user would settle
on the branch 2 kHz away. The nearest-neighbour estimate 2(1 - \|a\|²), with
*a* the mean of X(i) X*(i-1), reads the same offset as 2,950 Hz on 25 PRBs
and 750 Hz on 4 PRBs. With γ the reading is 1,990 Hz and 2,060 Hz. Over
every ZC reference of 3 to 100 PRBs at zero timing, the sweep reads ±2 kHz
as 0.81 to 1.14 times the offset.

A timing error turns the channel phase by θ = 2π × 15 kHz × τ per
subcarrier, 0.047 rad at 0.5 µs. The flat self term does not follow that
slope, so each PRB adds θ 2^11 W_j / e_j per unit of m to 𝒩, and 𝒩
becomes ε𝓜 + θ𝓣. On chirp-like sequences this term is large.
On 6 PRBs of group 2 with v = 1 it is about 1.25 kHz at 0.5 µs, more than
the 1 kHz of room that the branch choice has. Within a PRB the leakage of a
frequency offset on such a sequence also looks like a phase slope, so the
slope cannot be told from ε there. Across PRBs it can. On a ZC sequence the
phase pattern of an offset is a sawtooth with no mean slope, so the phase of
*P* gives -12θ (-6θ between the halves of one PRB) and the engine subtracts
θ𝓣 (Step 2 below). Between the halves of a single PRB an offset adds κε to
the measured slope, and the reduced γ_0 above takes that out of the gain, so
the corrected numerator is ε(𝓜 - κ𝓣) = ε𝓜 with the new γ_0.

A single PRB whose halves differ strongly in energy (a faded half) breaks
this. The phase of *P* then comes from the noise on the weak half, and the
slope taken from it can be many microseconds. Setting ϑ to zero does not
help, because the reduced γ_0 relies on the slope, so the engine drops the
reading of such a PRB altogether (Step 2). We gate on the ratio of \|P\| to
the power E of the PRB. Equal halves give \|P\| = E/4, and noise-free halves
in phase give 7E/32 when they are 6.4 dB apart, which is where the gate
closes. \|P\| is taken as the larger part plus half the smaller, which is
never below \|P\| and at most 12 % above it, so no square root is needed.
For example, a 1-PRB user near lock with E = 1,988,813 and *P* = (-5,000, 0)
would read about -1.7 kHz with the slope taken out, and gives no reading
with the gate. Over 600 random codes with one half of the PRB 12 dB or
more down, the gate takes the wrong branches of single readings from
143,649 to 1,200 of 450,000, and all but 24 of those are at 10 dB SNR. On a
flat PRB it drops none of 90,000 readings down to 10 dB SNR (run record
*Discriminator on a single PRB with a faded half*, command
``cd model && python3 -m dfcmodel.studies.discriminator_faded``). With the halves 6 to
9 dB apart, readings still pick wrong branches, because the flat self term
and γ_0 assume a flat channel across the PRB, which no gate on *P* can see.

The discriminator sweep in *Doppler performance* checks the result over
every group, cyclic shift and timing error. The error that is left is
mostly the gain error of γ.


Loop engine
-----------

The engine runs on the 61.44 MHz loop clock and processes the five users one
after the other at every DMRS symbol (3 and 10 of every normal-CP subframe,
2 and 8 of every extended-CP one), whether or
not a user has a measurement. Its state per user is held in block RAM.

==============  ======  =====================================================
State           Bits    Meaning
==============  ======  =====================================================
F               40      frequency at the centre of the last DMRS, NCO units
                        (turns per sample × 2^48)
R               16      rate, NCO units (turns per sample² × 2^48)
Θ               48      Doppler phase at body sample 0 of the next symbol to
                        be scheduled, turns × 2^48
Π               58      predicted Doppler advance since the reference DMRS,
                        turns × 2^48, not wrapped
Φ_next          48      NCO phase at the centre of the next DMRS symbol, as
                        scheduled
F_next          40      NCO frequency F_t + 1024 R_t at the centre of the
                        next DMRS symbol, as scheduled
Φ_ref           48      NCO phase at the centre of the reference DMRS
gap             4       DMRS intervals since the reference DMRS, held at 15
A               20      discriminator average, turns × 2^16 per 0.5 ms
lock            1       locked
count, miss     2, 3    agreement and disagreement counters
valid flags     3       reference stored, phase record valid, A valid
reference       --      first PRB, PRB count and Ẑ per PRB and antenna of the
                        reference DMRS
==============  ======  =====================================================

The NCO phase at the centre of DMRS symbol *t* is taken from the entry that
the engine wrote for *t*:

.. math::

   \Phi(t) = (P_t \cdot 2^{16} + 1024\, F_t + 523{,}776\, R_t) \bmod 2^{48}

Within one prefix mode the centres of two successive DMRS are 15,360 samples
(0.5 ms) apart in both modes. Call this interval *T*. Across a change of mode
the interval is *T_c* = 14,256 samples from normal to extended CP and 16,464
from extended to normal CP (*Uplink Doppler compensator specification*,
section *Frame timing*). The engine knows the mode of each DMRS from its
symbol number, because 2 and 8 never carry DMRS in normal CP nor 3 and 10 in
extended CP.

**Step 1, propagation.** At every DMRS symbol the state moves on by one
interval, with or without a measurement:

.. math::

   \Pi \leftarrow \Pi + F T + R\, T (T-1)/2, \quad F \leftarrow F + R T,
   \quad gap \leftarrow \min(gap + 1, 15)

At the first DMRS of a new prefix mode *T_c* takes the place of *T* here, so
F reaches the centre of that DMRS exactly. The same round also drops the
stored reference of every user before Step 3 (its valid flag is cleared), so
no pair ever spans a change of mode. The DMRS becomes the reference of every
user measured on it, and a user with no measurement there takes its next
measured DMRS as the reference. F, R, A, the lock state and the counters
are kept, and a locked user misses one fine measurement as it would over a
one-interval coast. Π is never used across the change, because it only
enters a pair. The engine tells a change from the mode of its own last round.
A loop reset and a round in host schedule mode clear that record, so the
first round after them steps over *T*, which changes nothing because every
user then starts from its reset state with R = 0.

**Step 2, discriminator reading.** If the user has a measurement and 𝓜 > 0,
the engine first takes the timing slope from *P*. When *P* is not zero, ψ_P
is its angle from the CORDIC below, taken as a signed value (ψ_P - 2^16 when
ψ_P ≥ 2^15), and

.. math::

   \vartheta = \lfloor (\psi_P K_n + 2^{15}) / 2^{16} \rfloor

with K_n = 34,315 for two PRBs or more and 68,629 for one PRB, which are
2^16 × 2π/12 and 2^16 × 2π/6 rounded. ϑ is -θ in radians per subcarrier
× 2^16. From two PRBs it is then limited to ±3,706, which is 0.6 µs of
timing error, so that a few LSB of noise in *P* cannot move the reading by
more than a real timing error would. A single PRB is not limited, because a
frequency offset also turns its two halves and its reduced γ_0 relies on the
whole slope. When *P* is zero, ϑ = 0. The engine then normalises with
*s* = max(0, bitlength(𝓜) - 30), corrects and divides once:

.. math::

   \mathcal{N}' = (\mathcal{N} \gg s) + \lfloor (\vartheta \cdot
   \mathrm{sat}_{40}(\mathcal{T} \gg s) + 2^{15}) / 2^{16} \rfloor, \qquad
   \mathcal{M}' = \mathcal{M} \gg s

The product is formed exactly on the serial multiplier with \|ϑ\| as the
multiplier and the sign applied to the product, so it needs 56 bits. The
saturation of 𝓣 >> *s* only guards a denominator that nearly cancels, and
the discriminator sweep finds 𝓣 >> *s* within 33 bits with its sign.
Then

.. math::

   d = \mathrm{sign}(\mathcal{N}') \min\left(\lfloor 491{,}520\, |\mathcal{N}'| / \mathcal{M}' \rfloor,\ 2^{18} - 1\right)

which is the residual in turns × 2^16 per *T* (ε × 7.5 turns). Adding the
NCO's own frequency at the centre of the symbol gives an absolute reading,
which is averaged:

.. math::

   a = \lfloor ((F_t + 1024 R_t)\, T + 2^{31}) / 2^{32} \rfloor + d, \qquad
   A \leftarrow A + \lfloor (a - A + 2)/4 \rfloor

(A is set to *a* on its first reading.)

A single PRB gives no reading when one of its halves is too weak for the
slope between them. With E = Σ_a \|Ẑ_a\|² over the PRB's own Ẑ of both
antennas, and \|P\|~ = max(\|Re P\|, \|Im P\|) + ⌊min(\|Re P\|, \|Im P\|) / 2⌋,
the reading is dropped when

.. math::

   32\, |P|_\sim < 7\, E

and A is left as it is, as for 𝓜 ≤ 0. The pair of Step 3 is formed as
usual. From two PRBs the gate does not apply.

**Step 3, fine measurement.** A pair is formed when a reference is stored,
the phase record is valid, the gap is 1 (or at most 8 while locked), and the
user holds at least one PRB in both DMRS. Over those PRBs and both antennas

.. math::

   C = \sum_{a} \sum_{j} \hat Z_j[n]\, \hat Z_j^*[n-1]

and ψ = arg C in turns × 2^16 (CORDIC, below). The measured Doppler advance
modulo one turn and its error against the prediction are

.. math::

   \mu = \Phi(t) - \Phi_{ref} + \psi \cdot 2^{32}, \qquad
   w = \mathrm{wrap}_{48}(\mu - \Pi)

where wrap_48 maps to -2^47 to 2^47 - 1. The error is e = w + b × 2^48 with
the branch *b*:

- Locked: *b* = 0, the branch nearest the loop's own prediction.
- Unlocked: *b* brings the measured advance Π + w + b × 2^48 nearest to
  A × 2^32 while keeping it within ±λ, λ = ⌊21 × 2^48 / 20⌋ (1.05 turn,
  2.1 kHz). With v = Π + w,

  .. math::

     b = \min\left(\max\left(\lfloor (A \cdot 2^{32} - v + 2^{47}) / 2^{48} \rfloor,\
         -\lfloor (\lambda + v)/2^{48} \rfloor\right),\
         \lfloor (\lambda - v)/2^{48} \rfloor\right)

  An unlocked user with no discriminator reading yet takes *b* = 0.

A zero *C* gives no pair.

**Step 4, loop filter.** With e32 = sat_36 ⌊(e + 2^15)/2^16⌋ (eight turns
either way, far more than a real error) and gap *g*:

.. math::

   F \leftarrow F + \left\lfloor \left( \lfloor (e_{32} K_1 + 2^{19}) / 2^{20} \rfloor\, \rho_g + 2^{11}\right) / 2^{12} \right\rfloor

   R \leftarrow R + \lfloor (e_{32} K_2 + 2^{29}) / 2^{30} \rfloor \quad \text{(locked, } g = 1 \text{ only)}

=========  ==========  ================================================
Constant   Value       Meaning
=========  ==========  ================================================
K_1        1,118,481   locked, α = 1/4 of the error per interval
K_1        4,473,924   unlocked, α = 1
K_2        9,321       locked, β = 1/32
ρ_g        ⌊4096/g⌉    for gaps g of 1 to 8 intervals: 4,096, 2,048,
                       1,365, 1,024, 819, 683, 585 and 512
=========  ==========  ================================================

K_1 is α × 2^20 × 64/15 and K_2 is β × 2^46 / T², which converts a phase
error over *T* into NCO frequency and rate units. F saturates at 40 bits and
R at 16 bits. Locked, the loop is a second-order (type 2) loop on the
frequency. Its error recursion per interval has the matrix
[[1 - α, 1 - α/2], [-β, 1 - β/2]], whose poles lie at 0.875 e^(±j0.134),
which is a natural frequency of 60 Hz and a damping of 0.71. A constant rate
leaves no steady error. Unlocked, α = 1 puts F on the measured frequency at
once and R is left alone.

After a pair, or after any measurement that could not pair, the current DMRS
becomes the reference: its Ẑ and PRB range are stored, Φ_ref = Φ(t), Π = 0
and gap = 0.

**CORDIC.** C is first shifted by *s* = bitlength(max(\|Re C\|, \|Im C\|)) - 22,
to the right when *s* is positive and to the left when it is negative, so the
larger part always has 22 significant bits. If the real part is
negative the vector is negated and z starts at 2^15 (half a turn), otherwise
at 0. Then for *i* = 0 to 15, with δ = +1 when y ≥ 0 and -1 otherwise,

.. math::

   x \leftarrow x + \delta (y \gg i), \quad
   y \leftarrow y - \delta (x \gg i), \quad
   z \leftarrow z + \delta\, \theta_i

using the old *x* and *y* on the right, θ_i = ⌊2^16 atan(2^-i)/(2π) + 0.5⌋,
and *x* and *y* 25 bits wide. ψ = z mod 2^16. The result is within ±4 LSB
(0.02°) of the exact angle for any input that is not all zero. Without the
left shift a small C would lose its angle in the shifts, so the
normalisation must work both ways.


Lock, unlock and coasting
-------------------------

**Acquisition.** An unlocked user takes its branch from the discriminator.
A pair agrees when its discriminator branch is 0, so the discriminator and
the loop's prediction point at the same branch. After three agreeing pairs in
a row the user is locked. A pair that disagrees sets the count back to 0.

**Watching.** A locked user keeps reading the discriminator. A pair where
A × g × 2^32 differs from the measured advance Π + w by more than 0.75 turn
(3 × 2^46, 1.5 kHz over one interval) counts as a miss, and four misses in a
row unlock the user. A true wrong branch reads a whole turn off. The
threshold was set wider than half a branch when the discriminator still
carried the timing bias. With the slope taken out, the bias of a locked
user's reading is at most 70 Hz in the discriminator sweep, and the wide
threshold now only leaves room for noise on small allocations.

**Coasting.** A user with no measurement at a DMRS symbol coasts. It still
propagates and writes its schedule, because the entries carry absolute phases
and the NCO would otherwise repeat a subframe-old phase. A user has no
measurement when it holds no PRB in that slot, when the symbol was cut short
(``bin_done_ok`` = 0), when its phase record is not valid, or when the
subframe is stale. The specification's rule for stale subframes holds here:
such a DMRS never updates F, R, A or the lock state and never becomes the
reference.

After a coast the pair spans *g* intervals and the prediction Π covers the
whole gap, so the fine measurement stays correct as long as the prediction
error over the gap is under half a turn. The coast bound is 8 intervals
(4 ms), so up to seven DMRS in a row can be missed. Within the bound a locked
user's residual error of at most 20 Hz and an unseen rate change of 5 kHz/s
move the phase by at most 0.12 turn. As soon as the gap exceeds the bound the
user is unlocked, and its next measurement is not paired but becomes the
reference. An unlocked user only pairs across a gap of one interval,
because its branch comes from the discriminator, which knows nothing finer
than 2 kHz.

**Reset.** A user is reset at the first DMRS of a subframe (symbol 3, or 2
in extended CP) whose allocation marks it as new (not in a stale subframe), whenever it is not tracked, on radio loss
and by the loop engine's own reset. A reset clears F, R, Π, A, the lock state,
the counters and the stored reference. The Doppler phase Θ and the phase
record are kept on a new-user reset, because they describe what the NCO is
doing, not the user. Radio loss and the engine's own reset also clear the
phase record, so the first DMRS afterwards is not used as a reference. Its
NCO entry was not written by the engine since the reset. While the host
schedule bit of CONTROL is set the engine's writes are dropped and its phase
record no longer describes the NCO, so clearing the bit resets every user in
the same way.

**Lock flags.** The engine sends each user's lock state with its entries,
and the local side puts it on ``lock_flags`` when the NCO units take up the
entry of *s* + 3 (*Lock flags and late schedule*). The header of symbol *t*,
which captures ``lock_flags`` at E(*t*), therefore shows the state that was
written with the entry that *t* was derotated with.


NCO schedule
------------

After its update at DMRS symbol *s*, the engine writes the entries for symbols
*s* + 3 to *s* + 9 (symbol numbers modulo 14, the last ones in the next
subframe). In general it writes from *s* + 3 up to the symbol before the
next DMRS + 3, where the next round takes over:

===========================  ==========================================  =======
DMRS *s* and next subframe   Entries                                     Count
===========================  ==========================================  =======
3, normal CP                 6 to 12                                     7
10, next normal              13, then 0 to 5 of the next subframe        7
2, extended CP               5 to 10                                     6
8, next extended             11, then 0 to 4 of the next subframe        6
10, next extended            13, then extended 0 to 4                    6
8, next normal               11, then normal 0 to 5                      7
===========================  ==========================================  =======

The mode of the next subframe comes with the mailbox of the subframe's last
DMRS (``mb_next_extended``, see *Estimator mailbox*). Let Δ_t be the number
of samples from the centre of *s* (body sample 1,024) to body sample 0 of
symbol *t*, and L_t the number from body sample 0 of *t* to body sample 0 of
*t* + 1, which is 2,048 plus the CP of *t* + 1 (2,192, or 2,208 when *t* + 1
is symbol 0 or 7 of a normal subframe, and 2,560 when it is an extended
symbol). Starting from the stored Θ, for each *t* in turn:

.. math::

   F_t = F + R\, \Delta_t, \quad P_t = \lfloor \Theta / 2^{16} \rfloor \bmod 2^{32}

   \Theta \leftarrow (\Theta + F_t L_t + R\, L_t (L_t - 1)/2) \bmod 2^{48}

The NCO then reaches exactly the Doppler phase of the continuous ramp at the
start of every body, carried across the CP, apart from the 16 bits that P
drops. Θ ends at body sample 0 of *s* + 10, which is where the next update
starts, and the engine keeps Φ_next = Φ(*s* + 7) from the entry it has just
written. In general Θ ends at body sample 0 of the next round's first symbol
and Φ_next is Φ of the next DMRS, which is always among the entries just
written (*s* + 6 in extended CP). A user that is not tracked gets zero
entries.

As an example, take a locked user at 1,000 Hz with no rate, so
F = 1,000/30.72 × 10^6 × 2^48 = 9,162,596,898. At DMRS symbol 3 the entry for
symbol 6 has Δ_6 = 13,312 - 7,760 = 5,552 samples and F_6 = F, and P_7 is
P_6 plus F × 2,208 / 2^16 modulo 2^32, which is a phase step of 0.0719 turn
across symbol 6 and the long CP of symbol 7.

In extended CP the same user at DMRS 2 (centre at sample 6,656) writes the
entry of symbol 5 with Δ_5 = 13,312 - 6,656 = 6,656 samples, and every
step from one entry to the next is F × 2,560 / 2^16, 0.0833 turn. When the
next subframe changes mode, the round of DMRS 10 of a normal subframe
reaches extended symbol 0 of the next one with Δ = 30,720 + 512 - 23,120 =
8,112 samples, and L_13 = 2,560 because the CP that follows symbol 13 is
extended.


Deadline
--------

The entries from DMRS symbol *s* must be in the NCO schedule before the NCO
units take up the entry of *s* + 3. The tracked paths take it up at prefix
sample -64 of *s* + 3, because the receive window derotates the last 64 CP
samples with the body's entry. E(*s* + 2) comes two symbol periods after
E(*s*), on body sample 2,047 of *s* + 2. CP sample 0 of *s* + 3 follows one
sample time later, and prefix sample -64 is CP sample CP - 64 of *s* + 3, so
the take-up comes CP - 64 + 1 sample times after E(*s* + 2), 2 × 8,768 +
4 × (144 - 64 + 1) = 17,860 local clocks after E(*s*). In extended CP it is
2 × 10,240 + 4 × (512 - 64 + 1) = 22,276 local clocks. (Earlier versions gave
17,856 and 22,272, two periods and a CP less 256 clocks, which ends on
prefix sample -65. The model measures 17,860 and 22,276 on its streams.)
Symbol *s* + 3 always lies
in the subframe of *s* (6 or 13 in normal CP, 5 or 11 in extended CP), so
the deadline of a round is always that of its own mode, also at a change.

The take-up of symbol *t* is the local clock *c* on which prefix sample -64
of *t* is on the sample stream of the NCO units (``smp_prefix`` set and
``smp_index`` = 1,984). When the 64 prefix samples of *t* did not all come in,
as after a reset released inside the prefix, the take-up is the clock of body
sample 0 instead. On clock *c* the NCO units read the entry of *t*, and a
write to the table on the same clock lands after the read. An entry is
therefore in force for *t*, prefix and body, when it reaches the NCO units
(``sched_we`` high) on clock *c* - 1 or earlier, and clock *c* - 1 is the
deadline of the update. The entry reaches the NCO units ``PORT_DELAY`` = 2
clocks after the loop engine puts it on ``loop_sched_we``, so the last on-time
``loop_sched_we`` is on clock *c* - 3.

The budget for five users updating together, in local clocks after E(*s*),
is:

=============================================  ==============  ===========
Step                                           Local clocks    Ends by
=============================================  ==============  ===========
last bin of *s* written (specification)        8,960           8,960
estimator finishes its sums (at most 200       384             9,344
PRB-antenna pairs per unit), mailbox written
crossing to the loop clock                     8               9,352
loop engine, five users                        8,192           17,544
crossing back and 35 schedule writes           64              17,608
margin for clock wander and FIFO jitter        251             17,859
=============================================  ==============  ===========

The budget ends on the deadline, clock *c* - 1 of the take-up at
E(*s*) + 17,860. The margin is in local clocks. The prefix takes 256 local
clocks of it (128 loop clocks), and the 251 that remain still cover the FIFO crossing's
jitter of one clock and the wander of the radio clock, at most 2 clocks over
the three symbol periods.

In extended CP the FFT's flush keeps the last bin within the same bound, so
every step ends on the same clock and only the deadline moves:

=============================================  ==============  ===========
Step, extended CP                              Local clocks    Ends by
=============================================  ==============  ===========
last bin of *s* written (specification)        8,960           8,960
estimator finishes its sums, mailbox written   384             9,344
crossing to the loop clock                     8               9,352
loop engine, five users                        8,192           17,544
crossing back and 30 schedule writes           64              17,608
margin for clock wander and FIFO jitter        4,667           22,275
=============================================  ==============  ===========

The budget ends on the deadline, the clock before the take-up at
E(*s*) + 22,276. The extended margin is large because the take-up comes
4,416 clocks later (two periods and a CP, each 1,472 clocks longer). The wander of the radio clock over three extended periods is at most
3.1 clocks.

The loop engine therefore gets 4,096 loop clocks from the mailbox toggle to
its last schedule write, for all five users. A user costs at most 512 loop
clocks plus one clock per PRB and antenna that it pairs (the PRB count of its
reference, times two). In the worst allocation, five users covering the
cell's 100 PRBs, that is 5 × 512 + 200 = 2,760 clocks, inside the 4,096. The
512 clocks cover the state read and write, the CORDIC, the division, the
filter and the seven entries. The timing slope of Step 2 adds a second
CORDIC run and two products per measured user. The slope angle runs while
the user's state is propagated and its PRBs are swept, and the divider
finishes during the pair angle. With the CORDIC at 122 clocks plus its
normalisation per angle, the loop engine testbench measures 476 loop
clocks for its longest user (8 PRBs) and 2,345 of the 4,096 for its
longest round. The user closest to its limit has one PRB and takes 475
clocks, 39 inside its 514. The two paths of a unit share the 100 PRBs, so no estimator has
more than 200 PRB-antenna sums to finish.


Widths
------

====================================  ==========  ==============================
Quantity                              Bits        Note
====================================  ==========  ==============================
reference phase φ                     10          1/1,024 turn
X parts                               8 signed    amplitude 127
ΔX parts                              9 signed
L parts                               13 signed   reference build only
e_j                                   19          reference build only
S_j parts                             21 signed   reference build only
Λ_j                                   26 signed   reference build only
Q_j parts                             25 signed   reference build only
G_j                                   45 signed   reference build only
products for σ_j and γ_j              42, 61      signed, reference build only
W_j                                   23 signed   reference build only
K                                     24 signed   reference build, one PRB only
κ                                     18 signed   reference build, one PRB only
Z, Z^U parts                          30 signed   exact sum of 12 or 6
D parts                               31 signed   exact sum of 12
Ẑ, Ẑ^U, Ẑ^L, D̂ parts                  18 signed   rounded, D̂ saturated
σ_j                                   12 signed
γ_j                                   16 signed   saturated
τ_j                                   16 signed
c                                     36 signed
m                                     35
𝒩                                     56 signed   sum of up to 200 terms
𝓜                                     58 signed   sum of up to 200 terms
𝓣                                     58 signed   sum of up to 200 terms
P parts                               44 signed   sum of up to 198 terms
\|P\|~                                38          single PRB gate, P within ±2^36
E                                     37          single PRB gate
ϑ                                     17 signed   radians per subcarrier × 2^16
sat_40(𝓣 >> s)                        40 signed
ϑ sat_40(𝓣 >> s)                      56 signed
𝒩'                                    57 signed
C parts                               43 signed   sum of up to 200 terms
CORDIC x, y                           25 signed   after scaling to 23
CORDIC z, ψ                           16          turns × 2^16
d                                     19 signed   turns × 2^16 per T
A                                     20 signed   turns × 2^16 per T
F                                     40 signed   NCO units
R                                     16 signed   NCO units
Θ, Φ                                  48          turns × 2^48
Π                                     58 signed   turns × 2^48
e                                     58 signed   turns × 2^48
e32                                   36 signed   turns × 2^32, saturated
====================================  ==========  ==============================


Loop engine interfaces and resets
---------------------------------

The engine (``loop_engine``) is a loop-domain core, ``loop_core``, between
the three estimator mailboxes and a local-domain port, ``loop_schedule_port``,
that feeds the NCO schedule through the register block. The core updates the
users one after the other with one multiplier (two MULT18X18D that take an
operand 17 bits at a time, five clocks a product), one serial divider and
one CORDIC. A user's state takes ten 36-bit words of a state RAM, the Ẑ of
its reference DMRS sits in a reference RAM at word 200 *u* + 2 PRB +
antenna, and a dual-clock schedule buffer carries its entries to the local
side. Each user also has a valid bit in a register. A user whose bit is clear
reads as the reset state, so no reset has to sweep a RAM.

Ports
~~~~~

Held words come from the estimators' registers and are stable from their
unit's toggle to the next DMRS symbol. Path 5 has no estimator words, so unit
2 connects only its first path.

==========================  ===  =====  ===============================================
Port                        Dir  Clock  Meaning
==========================  ===  =====  ===============================================
``mb_toggle[2:0]``          in   local  mailbox toggle of each unit
``mb_tag[2:0]``             in   held   {extended, stale, slot, subframe, symbol} of the DMRS
``mb_next_extended[2:0]``   in   held   prefix mode of the subframe after the DMRS
``mb_ok[2:0]``              in   held   the DMRS symbol was complete and referenced
``mb_num[4:0]``             in   held   𝒩 of paths 0 to 4, 56 bits
``mb_den[4:0]``             in   held   𝓜 of paths 0 to 4, 58 bits
``mb_timing[4:0]``          in   held   𝓣 of paths 0 to 4, 58 bits
``mb_slope[4:0]``           in   held   *P* of paths 0 to 4, {re, im} of 44 bits
``mb_first_prb[4:0]``       in   held   first PRB of each path, 7 bits
``mb_prb_count[4:0]``       in   held   PRB count of each path, 7 bits
``mb_user_flags[4:0]``      in   held   {tracked, new} of each path
``mb_rd_addr[2:0]``         out  loop   Ẑ address, 2 PRB + antenna
``mb_rd_data[2:0]``         in   loop   Ẑ {re, im}, one loop clock after the address
``host_schedule``           in   local  CONTROL.HOST_SCHEDULE
``loop_reset_request``      in   local  the request that drives the loop reset
                                        synchronizer (``host_loop_reset`` or the
                                        link's request)
``smp_sample_valid``        in   local  sample stream with its prefix samples, as
                                        the NCO units see it, for the take-up
``smp_prefix``              in   local  the sample is one of the 64 prefix samples
``smp_valid``, ``smp_*``    in   local  body samples, for E(s)
``smp_extended``            in   local  prefix mode of the sample stream, for the DMRS
                                        symbols at E(s) and the symbols at a take-up
``loop_sched_we``           out  local  one schedule entry, to the register block
``loop_sched_path[2:0]``    out  local  user 0 to 4
``loop_sched_symbol[3:0]``  out  local  symbol number
``loop_sched_data[87:0]``   out  local  {R, F, P}
``schedule_clear``          out  local  every loop entry in the NCO units reads
                                        zero from the next clock on
``lock_flags[4:0]``         out  local  lock flags of users 4 to 0
``late_schedule``           out  local  the symbol taken up last is late
``late_schedule_pulse``     out  local  one clock per late symbol
==========================  ===  =====  ===============================================

Rounds
~~~~~~

Each unit's toggle passes a ``toggle_sync`` on the loop clock, and on its
pulse the engine copies that unit's held words into registers. A round starts
when all three units have arrived since the last round with equal tags and
equal ``mb_next_extended``, and
it updates users 0 to 4 in that order. A unit whose toggle was dropped in a
reset leaves the other two waiting until the next DMRS symbol replaces them,
so a round never mixes two symbols.

A user is measured when its unit's ``mb_ok`` is 1, the tag is not stale, the
user is tracked with at least one PRB and its phase record is valid. The core
then sweeps the PRBs of the user's DMRS, one PRB and antenna per clock, while
the divider works on 𝒩 and 𝓜. Each Ẑ is read from the mailbox, multiplied
with the reference Ẑ of the same PRB and antenna where the reference holds
that PRB, and written into the reference RAM in place of the old one. A
single PRB has its two words read a second time, and the same four products
then sum E for the gate of Step 2. Note
that the sweep counts the PRBs of the new DMRS rather than those of the
reference, because it stores the new Ẑ as it goes. In the worst allocation
both counts are 100 PRBs, so the budget of *Deadline* holds as it stands. A
user takes at most 512 loop clocks plus one per PRB and antenna of its DMRS,
and a round is timed from the last of the three toggles.

Schedule hand-over
~~~~~~~~~~~~~~~~~~

The core writes the entries of user *u* for symbols *s* + 3 to *s* + 9 (six
or seven entries, as in *NCO schedule*) into
the schedule buffer, three words for the *k*-th entry at address {*u*, *k*,
word}. It then sends a transfer through ``cdc_toggle_send`` that carries the
user, the subframe and symbol of the DMRS, the user's lock flag and whether
the round writes six entries.

====  =====  ==================
Word  Bits   Content
====  =====  ==================
0     31:0   P
1     35:0   F bits 35 to 0
2     19:0   R, F bits 39 to 36
====  =====  ==================

The local side copies the six or seven entries to ``loop_sched_*`` in symbol order,
one entry every three local clocks, and acknowledges the transfer only after
the last one. The register block passes each entry on one clock later, and
each path group registers it once more in its own region, so it reaches the
NCO units two clocks later, which the local side knows as ``PORT_DELAY`` = 2.
The loop's clear (``schedule_clear``) passes the path group's register with
it.

Lock flags and late schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The local side sets the lock flags and the late flag of symbol *t* at its
take-up, the clock *c* of *Deadline* on which the NCO units read the entry of
*t*. It keeps a lock bit per user and symbol number, written ``PORT_DELAY``
clocks after the entry's ``loop_sched_we``, on the clock on which the entry
reaches the NCO units. On clock *c* it loads the bits of *t* into
``lock_flags``, which shows them from clock *c* + 1. A bit therefore counts
for *t* exactly when its entry does, and the flags show the state written
with the entries that *t* is derotated with.

At E(*s*) of a DMRS symbol the local side expects the update from *s* for
all five users, unless host schedule mode is set. An update expected at
E(*s*) stays expected when host schedule mode drops its entries, so a symbol
of that round taken up after the bit is cleared is late. Symbols 6 to 12 belong to
DMRS 3 of the same subframe, symbol 13 to DMRS 10 of the same subframe, and
symbols 0 to 5 to DMRS 10 of the subframe before. In extended CP symbols 5
to 10 belong to DMRS 2, symbol 11 to DMRS 8 of the same subframe, and symbols
0 to 4 to DMRS 8 of the subframe before. In a subframe after a change the
symbols before its first DMRS + 3 belong to the last DMRS of the subframe
before, whatever its mode. A symbol is late when the
update of its DMRS was expected and the last entry of at least one of the
five users had not reached the NCO units by the deadline, clock *c* - 1.
The clock that counts is the one on which that entry is on ``sched_we`` at
the NCO units, and *c* is the take-up of the symbol itself, so each of
*s* + 3 to *s* + 9 is checked against its own deadline. An update whose last
entry reaches the NCO units on clock *c* - 1 is on time, and one whose last
entry reaches them on clock *c* is late. With ``PORT_DELAY`` = 2, an update
whose last ``loop_sched_we`` is on clock *c* - 3 is on time, and one whose
last ``loop_sched_we`` is on clock *c* - 2 is late. ``late_schedule``
is set on clock *c* + 1 for a late symbol and cleared on clock *c* + 1 of the
next take-up that is not late, so the link captures it at E(*t*).
``late_schedule_pulse`` is high on clock *c* + 1 of a late symbol only.

A late symbol is derotated with whichever entries had reached the NCO units
by the deadline, and its lock flags are the ones written with them. Each user
writes its seven entries three clocks apart, with the entry of *s* + 3 first
and the last one 18 clocks later (six entries and 15 clocks when the round
writes six). An update whose last entry misses the
deadline by 1 to 18 clocks (1 to 15) is therefore flagged late while *s* + 3 already
runs on the new entries of every user.

For example, if the three mailboxes of DMRS 10 come 18,000 local clocks after
E(10), the five users' entries reach the NCO units after the take-up of
symbol 13, 17,860 clocks after E(10), but well before that of symbol 0 of the
next subframe. Symbol 13 is then late and keeps the entry and the lock flags
of the subframe before, and symbol 0 is not late.

The model does not time the loop engine, and takes every round as on time,
as the budget of *Deadline* has it, except the transfer that a case holds.
The case key ``hold_transfer: {subframe, dmrs, offset}`` names the round of
DMRS symbol ``dmrs`` in subframe number ``subframe`` and places the last
entry of user 4 on clock *c* - 1 + ``offset`` at the NCO units, *c* being
the take-up of *s* + 3, with the entries before it three clocks apart, as
the top-level testbench holds that transfer. The model then applies the
rules above to that placement: each of *s* + 3 to *s* + 9 is late when the
last entry comes after the clock before its own take-up, and an entry that
comes after the take-up of its own symbol leaves the entry and the lock bit
written before it. It refuses a placement in which an entry other than the
one of *s* + 3 misses its take-up. It also refuses any loop reset from 64
clocks before E(*s*) to 64 clocks after the last entry, placed on an exact
clock or not, because the reset clears the expected updates and drops the
transfer in flight, and the model does not time either.

Resets
~~~~~~

A loop reset comes alone from CONTROL.LOOP_RESET and on radio loss, and the
local reset always takes the loop domain with it. A reset can meet a round at
any clock, and by then the round has handed over the entries of some users
and not of others. So that this never shows at the pins, every loop reset
returns all loop entries in the NCO units to zero, the reset state of a
tracked path. The entries that a cut round wrote before the reset are
cleared with the rest, and the ones it would have written after it are never
sent. What a symbol is derotated with then depends only on whether its
take-up comes before or after the clear, as for any other schedule write.
The first round after the reset writes zero entries as well (below), so the
tracked paths run uncorrected until the loops measure again.

====================  =============================================  ==========================================
Event                 Loop domain                                    Local side
====================  =============================================  ==========================================
loop reset            every user's valid bit and every arrival is    a transfer that arrives while
                      cleared, so the next round starts from the     ``loop_reset_request`` is high or within
                      reset state without a phase record. No buffer  15 local clocks after it is dropped, a
                      write and no transfer leave the core.          copy in progress stops, the lock bits,
                                                                     ``lock_flags`` and the expected updates
                                                                     are cleared, and ``schedule_clear``
                                                                     clears the loop entries
local reset           as the loop reset                              all of the above, and ``loop_sched_we``
                                                                     and ``late_schedule`` are low
host schedule mode    a round that starts while the synchronized     entries are dropped, the lock bits are
                      bit is set returns every user to its reset     held clear, no update is expected and no
                      state and writes nothing                       symbol is late
====================  =============================================  ==========================================

``schedule_clear`` is high on the clock after each clock on which
``loop_reset_request`` is high outside host schedule mode, or the local reset
is high in loop mode. In each NCO unit it clears a written bit per tracked
path and symbol, and the take-up reads zero for an entry whose bit is clear,
so the clear acts on one clock and needs no sweep of the LUT RAM. A take-up
on the first clock of ``schedule_clear`` still reads the old entry, and every
later one reads zero until the entry is written again. A write that reaches
an NCO unit on a clock of ``sched_clear`` is cleared with the rest, and its
entry reads zero until it is written again. Loop writes are held off for the
15 clocks after the request, so none can overtake the clear or meet it.
Host schedule mode blocks the clear, so the entries that the host writes in
that mode survive every reset. Because the local reset clears
CONTROL.HOST_SCHEDULE, the local side keeps the mode from before the reset
for that decision.

A mailbox whose synchronized toggle changes on the clock on which the loop
reset ends is taken in the first clock out of reset. One that changes a clock
earlier is dropped, and its round waits for the next DMRS symbol. The first
round after a reset writes every entry with P, F and R zero, because Θ, F and
R start at zero, and measures nothing, because the phase record is cleared.

Where a loop reset meets a symbol, one clock decides. We count from clock
*r*, the first local clock whose edge samples ``host_loop_reset`` (or the
link's request) high. Three events of a symbol can lie near *r*.

==========================  ===========================  =====================================================
Event                       The reset acts on it when    Outcome
==========================  ===========================  =====================================================
E(*t*), header capture      *r* ≤ E(*t*) - 1             header of *t* shows the lock flags cleared,
                                                         otherwise the flags of its take-up
take-up *c* of *t*          *r* ≤ *c* - 3                *t* is derotated with zero loop entries, otherwise
                                                         with its old entry and zero entries from *t* + 1
first mailbox arrival *A*   *r* ≤ *A* - 9                the round of DMRS *s* runs whole from the reset
of DMRS *s*                                              state, writes zero entries and leaves a valid phase
                                                         record, otherwise it is cut or never starts
==========================  ===========================  =====================================================

The flags clear on the clock after *r*, and the link registers them at
E(*t*). ``schedule_clear`` rises on the clock after *r*, the path group's
register adds one, and the written bits clear on clock *r* + 2, which a
take-up on that clock does not yet see. *A* is the first local clock on which
one of the three units' synchronized toggles differs from its ``seen`` in the
loop engine. A reset on *A* - 8 or later ends after that unit has arrived (or
clears its arrival), so either the round is cut or the units that came
after the reset wait for the next DMRS. At the pins both are the same: every
entry of the round reads zero, its lock bits are gone, and the next round
starts without a phase record, so the loop measures one DMRS later than after
a reset on *A* - 9. In the top-level cases the first arrival came 8,871 local
clocks after E(*s*) from a unit without a tracked user and 8,946 from a unit
with 20 PRBs, so it always follows E(*s* + 1) and can lie on either side of
the take-up of *s* + 2. The thresholds of the last two rows were measured in
the top-level testbench, because a reading of the RTL gave *A* - 11 for the
round and the case one clock later failed. Symbols are never half
corrected, since every take-up reads either the old entry or zero, the
latency does not move, and the loop relocks from the next rounds.

The model writes a DMRS round whole at E(*s*), and it places each of the
three clears by the table: the lock flags from the first symbol whose E(*t*)
the reset acts on, the engine before the first round that meets it (for a
DMRS symbol whose round runs from the reset state this is after the symbol's
own header), and the entries from the first take-up it acts on. A round that
the reset cuts is marked, and the full-length trace check accepts any first
part of that round's writes, in order, while every other round must match in
full. A reset placed by a case at an offset from one of these events is
decided by that offset against that event, except near a held transfer
(section *Lock flags and late schedule*). Against every other event it is
refused where the model does not know its side, as a write over SPI is.

A CONTROL.LOOP_RESET written over SPI takes effect 235 to 239 clocks after
its frame starts, and E(*s*) lies 4 to 28 clocks after the start of its
sample line, so the model refuses such a write within 64 clocks of an
E(*t*) or a take-up, and from E(*s*) + 8,864 - 73 to E(*s*) + 9,352 + 55,
where the first arrival may lie. In extended CP the latest arrival is the
same, and the earliest comes 1,536 - 96 = 1,440 clocks before E(*s* + 1),
because the flush brings the bins of *s* out 1,536 clocks ahead of the body
of *s* + 1, so the range runs from E(*s*) + 8,800 - 73 to E(*s*) + 9,352 + 55. The
same range refuses a reset placed at the take-up of *s* + 2, which lies
about 9,090 clocks after E(*s*) in normal CP. A reset placed at a mailbox may
come on either side of the take-up of *s* + 2 in normal CP, which the model
accepts only when the loop entries of that symbol are zero. In extended CP
that take-up comes 10,240 + 1,796 = 12,036 clocks after E(*s*), after every
first arrival, so a reset placed near a mailbox always comes before it.

Tests
~~~~~

``make -C tb/unit/loop`` runs two Verilator testbenches. The first gives the
divider with its timing slope correction and the CORDIC 4,025 and 3,984 edge
and random cases and compares them with ``dfcmodel.fixed.loop``. The second
drives the whole engine with three sets of vectors: the 48 subframes of the
normal-CP plan below (``make test-normal``), the same plan in extended CP as
the model writes it (``make test-extended``, from ``python3 -m
dfcmodel.unit_vectors loop --extended``), and a plan of 24 subframes with
changes of prefix mode each way (``make test-change``, ``make_vectors.py
--plan change``). Each runs with a loop clock that runs 2 ps per period slow against half the
local clock, so their phase walks through every value. Its mailboxes come
from the model's estimator on bins that the model's NCO and FFT make from
the DMRS symbols of five users, each derotated with the entries that the
model engine wrote. The sample stream carries the 64 prefix samples of
every symbol, and the testbench keeps the NCO units' table of loop entries
with its written bits. A script compares every schedule entry, the five
entries read at every take-up, every discriminator reading, lock flag and
late flag with the model, and checks the deadline and the cycle budget.

To place an update against its deadline, ``make_vectors.py`` takes
``Plan.arrivals``, which maps a DMRS symbol (subframe, symbol) to an offset
*m* of -18 to 18 clocks. That round's mailboxes come 13,800 clocks after
E(*s*), and the testbench holds the prefix of *s* + 3 until the last entry of
user 4 is on its way, then starts it so that the entry reaches the NCO units
*m* clocks after the deadline. From *m* = 1 the symbol is expected late with
the new entries and lock flags. The trace shows each placement in an ``N``
line.

=============================================  ============================================
Case                                           Checked
=============================================  ============================================
acquisition at 1,950 Hz and -5 kHz/s, and at   branch choice and lock
-2,000 Hz and 5 kHz/s
coasts of one, two and four subframes          pairs across the gap, unlock past the bound
stale subframe, cut-short DMRS                 no update and no new reference
new user, user not tracked                     reset, zero entries
step of 2 kHz on a locked user                 misses and unlock
user moved by one PRB and by more              partial overlap, no pair
host schedule mode for five DMRS symbols       no entry, lock flags clear, nothing late
radio loss with the stream stopped             reset request of 16 local clocks
loop reset and local reset during a round      the writes made before the reset, zero
                                               entries from the next take-up
loop reset ending as the mailboxes arrive      toggles changing from one clock before to
                                               two after the end of the reset
late mailboxes of DMRS 10                      symbol 13 late, one pulse
updates placed -1, 0 and +1 clocks from the    new entries and lock flags at s+3 in all
deadline (five users of 20 PRBs)               three, late flag and one pulse only at +1
five users of 20 PRBs each                     deadline and cycle budget
timing errors of -0.26 to 0.2 µs on 1 to 25    discriminator reading with the timing slope
PRBs                                           taken out
*P* replaced on 8 PRBs and on one PRB with a    ϑ limited from two PRBs, no reading from
faded lower half                               the single PRB
one PRB with its lower half 30 dB down, and     no reading where the weak slope gate
*P* one LSB inside and exactly on the edge of   closes, a reading on its edge
the weak slope gate
=============================================  ============================================

The extended-CP run moves these events to DMRS 2 and 8 and leaves out the
sweep of toggles around the end of a loop reset, which does not depend on the
mode. Its mailboxes come at E(*s*) + 9,344, the latest clock of the extended
deadline table. The plan with changes adds the cases below. Its subframes 4,
14 and 17 are the first in extended CP and 10 and 16 the first in normal CP.

=============================================  ============================================
Case of the plan with changes                  Checked
=============================================  ============================================
five locked users through a change each way    entries stepped over 14,256 and 16,464
(subframes 4 and 10)                           samples, six entries after DMRS 10 and
                                               seven after DMRS 8, no pair at the first
                                               DMRS of the new mode, lock kept
stale extended subframe, DMRS 3 cut short      no update, no reference, a reference
right after the change back                    again from DMRS 10
radio loss in extended subframe 15, normal     the plain interval, because the reset
subframe 16 after it                           clears the engine's record of the mode
five users of 20 PRBs in extended CP from      deadline of *s* + 3 at E(*s*) + 22,276 and
subframe 17                                    cycle budget
late mailboxes of DMRS 8, updates placed -1,   symbol 11 late with its old entries and
0 and +1 clocks from the deadline              lock flags, late flag only at +1
=============================================  ============================================

=======================================================  ==============  ==============  ==============
Result of ``make -C tb/unit/loop``                       Normal CP       Extended CP     Changes
=======================================================  ==============  ==============  ==============
schedule entries compared                                2,996           2,658           1,490
symbols compared (lock and late flags)                   664             570             300
longest round, last toggle to last buffer write          2,345           2,245           2,321
(loop clocks, of 4,096)
longest user (loop clocks)                               476             456             473
least time from the last entry to the take-up of s+3,    3,742           6,952           3,790 and
normal and extended rounds (local clocks)                                                6,797
take-ups compared (five entries each)                    664             570             300
discriminator readings compared                          287             352             210
mailboxes taken in the first clock after a loop reset    4               none            none
=======================================================  ==============  ==============  ==============

The top-level cases below place CONTROL.LOOP_RESET on an exact clock
(``loop_resets``) and compare the link with the model bit for bit, with the
DMRS trace check. ``tb_loop_reset_mailbox_9`` runs in ``make -C tb/top
short``, the others in ``make full``.

=============================  =================================================  ===========================
Case                           Resets                                             Outcome at the pins
=============================  =================================================  ===========================
``tb_loop_reset_event``        E(8) - 2, E(8) - 1 and E(8) of subframes 2, 5      flags of symbol 8 cleared,
                               and 8, user locked each time                       cleared, kept
``tb_loop_reset_take_up``      take-up - 4, - 3 and - 2 of symbols 9, 2 and 9     entry of the symbol zero,
                               of subframes 1, 3 and 4                            zero, old
``tb_loop_reset_mailbox_10``   first arrival of DMRS 3 of subframe 1, - 10        round from the reset state
``tb_loop_reset_mailbox_9``    the same, - 9                                      round from the reset state
``tb_loop_reset_mailbox_8``    the same, - 8                                      round lost, entries of
                                                                                  subframe 2 symbols 6 to 12
                                                                                  stay zero
=============================  =================================================  ===========================

``make -C tb/unit/loop selftest`` plants twelve errors in the expected
results, among them an entry of a cut round still taken up after the reset,
a reading where the weak slope gate closes, and each of the three placed
updates flagged or entered the other way, and two in the arithmetic cases.
On the plan with changes it plants nine more: a flipped bit in the first
entry after a change, a seventh entry for a round that writes six, the
expectation of a model that steps over the plain interval at a change, and
six of the older errors on the extended rounds. The check fails on each.

The NCO units' side of the clear is checked in ``make -C tb/unit/nco test``,
which drives ``sched_clear`` clock by clock and compares every output of the
three units bit for bit with vectors that ``make_vectors.py`` builds from the
model's schedule table (``dfcmodel.fixed.nco.ScheduleTable``):

=============================================  ============================================
Case                                           Checked
=============================================  ============================================
clear one clock before a take-up               every tracked entry read as zero
clear on the clock of a take-up                the old entries, and zero at the next
                                               take-up of that symbol
clear one clock after a take-up                the symbol in progress keeps its entries,
                                               prefix and body; zero at its next take-up
writes one clock before, on and after a        only the write after the clear counts, an
clear                                          entry not written since reads zero
clear of four clocks, take-up on its second    zero, and a write after the clear counts
clock                                          again
clear on the clock of body sample 0 of a       the old entries (take-up at body sample 0)
body without prefix
clear during a reset, with a write in it       the write is dropped, the clear acts
=============================================  ============================================

``make -C tb/unit/nco selftest`` plants, besides its four older errors, a
clear that the expectation ignores, a take-up on the clock of the clear that
reads zero, a write on the clock of the clear that counts, and a clear that
changes the symbol in progress. The testbench fails on each.
``make -C tb/unit/nco random-init`` runs the vectors of ``test`` after 32
clocks of reset and 4,000 idle clocks, with every register that has no
initial value started at random (seeds 1 to 4), and fails on any simulation
check of the units.

Estimator mailbox
-----------------

Each FFT unit has one estimator, ``dmrs_estimator`` with parameter ``UNIT``,
for paths 2 ``UNIT`` and 2 ``UNIT`` + 1. Unit 2 serves path 4 only, and its
second set of path words reads zero. When the first bin of symbol 2 or 9
(1 or 7 in an extended-CP tag) appears on the bin bus, the estimator looks up the slot in that bin's tag and
builds the reference of the DMRS symbol that follows, for every active user
of the unit. A user is active when it is tracked, holds at least one PRB and
its allocation ends at PRB 99 or below. While the DMRS symbol's bins go by,
each bin of an active user's PRB on that user's own two streams is added into
its PRB and antenna sums. After ``bin_done`` the sums are rounded, Ẑ is
written to a RAM that the loop engine reads on its own clock, 𝒩 and 𝓜 are
formed, the held words below are written, and ``mb_toggle`` flips.

===========================  ===  =====  ==================================================
Port                         Dir  Clock  Meaning
===========================  ===  =====  ==================================================
``bin_tag[11:0]``,           in   local  tags of the bin bus, {extended, stale, slot,
``bin_done_tag[11:0]``                   subframe, symbol}
``next_extended``            in   local  STATUS.NEXT_EXTENDED of the register block, taken
                                         with ``bin_done``
``alloc_slot[1:0]``          out  local  slot presented to the estimator lookup port
``next_extended``            in   local  prefix mode of the next subframe, the register
                                         block's ``next_extended`` through one register in
                                         the path group's region
``mb_toggle``                out  local  flips once per DMRS symbol that reached ``bin_done``
``mb_tag[11:0]``             out  held   tag of that symbol, {extended, stale, slot, subframe,
                                         symbol}
``mb_next_extended``         out  held   prefix mode of the subframe after the DMRS symbol's own,
                                         from ``next_extended`` of the register block at
                                         ``bin_done``
``mb_ok``                    out  held   ``bin_done_ok`` of the symbol, and its reference
                                         was built for exactly that tag
``mb_num[p]``                out  held   𝒩 of path *p* = 0, 1, 56 bits signed
``mb_den[p]``                out  held   𝓜 of path *p*, 58 bits signed
``mb_timing[p]``             out  held   𝓣 of path *p*, 58 bits signed
``mb_slope[p]``              out  held   *P* of path *p* as {re[43:0], im[43:0]}
``mb_first_prb[p]``          out  held   first PRB of the user, 7 bits
``mb_prb_count[p]``          out  held   PRB count of the user, 7 bits
``mb_user_flags[p]``         out  held   {tracked, new} of the user
``mb_rd_addr[7:0]``          in   loop   2 PRB + antenna, PRB 0 to 99 absolute
``mb_rd_data[35:0]``         out  loop   Ẑ as {re[17:0], im[17:0]}, one loop clock after
                                         the address
===========================  ===  =====  ==================================================

The held words and the Ẑ words of a symbol's PRBs are written during its
finish pass, at the latest one local clock before the toggle flips, and stay
until the finish pass of the next DMRS symbol, which comes at least three
symbols later. The toggle and the held words are never reset, so a local
reset during a finish pass drops that mailbox and never sends a spurious one.
The first PRB, PRB count and flags come from a lookup of the DMRS symbol's own
slot at ``bin_done``, so they are right even when the sums are not.

Every DMRS symbol that reaches ``bin_done`` gets a mailbox, in order, whatever
its state:

==========================================  ==========  ==========================================
DMRS symbol                                 ``mb_ok``   𝒩, 𝓜 and Ẑ
==========================================  ==========  ==========================================
complete, reference built for its tag       1           the model's, stale symbols included
cut short, reference built for its tag      0           sums of the bins that arrived, not to be
                                                        used
no reference for its tag                    0           𝒩 = 𝓜 = 0, Ẑ not written
inactive user of the unit                   as above    𝒩 = 𝓜 = 0, Ẑ not written
==========================================  ==========  ==========================================

A DMRS symbol has no reference when the symbol before it never started on the
bin bus, as after a stream that restarts in the middle of a subframe, or when
a local reset came in between. The loop engine learns from ``mb_ok`` = 0 and
the tag that the symbol passed.

The build takes 6 (12 *n* + 5) clocks for a user of *n* PRBs and about 150
more for its setup and the last PRB's coefficients, because one serial
multiplier forms all five products of a PRB. With 100 PRBs we measured
7,383 clocks. The first bins of two successive symbols are one short-CP
period apart, 8,768 clocks or 8,767 with the radio 100 ppm fast, so the
build must finish within 8,375 clocks (8,767 less the 384 of *Deadline* and a
guard of 8), and the reference is ready at least 1,379 clocks before the DMRS
symbol's first bin. The unit testbench stops on a build that runs past 8,375
clocks or is still running when its DMRS symbol's first bin arrives. A trigger
that comes while a finish pass runs waits for it, because the build rewrites
what the pass reads.

In extended CP the first bins of successive symbols are 10,240 clocks apart,
or 10,238 with the radio 100 ppm fast, so the build must finish within
10,238 - 384 - 8 = 9,846 clocks, and a 100-PRB build has 2,463 clocks in
hand. The trigger symbol and its DMRS symbol always lie in one subframe (2
and 3, 9 and 10, 1 and 2, 7 and 8), so a change of mode never falls between
them. The estimator takes both from the prefix mode in the tag.

The timing slope adds no clock to the build. We keep W_j as two running sums
of Im(X ΔX*), their sum A and the sum R of A ahead of each element, so that
W_j = 11 A - 2 R needs no weights. A second, smaller serial multiplier forms
τ_j while the next PRB is built, and τ_j is written to the upper half of the
Z sum RAM. For a single PRB the second multiplier goes on with κ and κ τ_0,
which are ready some ten clocks before γ_0, and γ_0 is written once it is
reduced. The bins of the upper half of a single PRB also add their Y X*
product to Z^U, which is kept in the upper half of the D sum RAM and updated
in the clock that the D product leaves free. The finish pass forms Z - Z^U
exactly and rounds it to Ẑ^L.

The finish pass takes three clocks per PRB: Z and D of antenna 0, of antenna
1, then τ_j. The pair Ẑ_j Ẑ*_{j-1} of antenna 0 goes to the shared complex
multiplier in the third clock, and that of antenna 1 to two multipliers of
its own over two clocks, so each estimator has eight MULT18X18D. σ_j m,
γ_j m and τ_j m share the two scaling multipliers. The mailbox toggles at
most 341 clocks after the DMRS symbol's last bin (100 PRBs), inside the
estimator's 384 of *Deadline*, and a 100-PRB build still takes 7,383 clocks.

The three estimators see the same bin bus timing, so they present the same
slot on the same clocks and one lookup port can serve all three, driven from
unit 0's ``alloc_slot``. Two tracked users of one unit that claim the same PRB
are an allocation error. Path 0 then takes the bins of that PRB and the sums
of that PRB are not the model's.

The unit testbench drives the bin bus with bins that the model's NCO and FFT
make from the scenario ``tests/cases/estimator_mix.yaml``, in the FFT unit's
order and timing: each frame's DC bins first, next to the previous frame's
last bins and its ``bin_done``, then the CP gap and the other positions. It
checks every mailbox against ``dfcmodel.fixed.estimator``, read on a loop
clock of 61.3 MHz that drifts against the local clock.

=========================================  ==================================================
Case                                       Checked
=========================================  ==================================================
1, 2, 3, 4, 6, 10, 25, 27, 30, 50 and      Ẑ of every PRB and antenna, 𝒩, 𝓜, 𝓣, *P*,
100 PRBs, two users per unit, 25 of the    flags, first PRB, PRB count, tag and ``mb_ok``
30 groups, both sequence numbers, cyclic
shifts 0 to 11, untracked traffic on
path 5
stale subframe                             estimated from the slot in force
DMRS symbol cut short, DMRS symbol         ``mb_ok`` = 0, flags and ranges still right
without a reference
local reset during a DMRS symbol and       no mailbox for the lost symbol, the next one
during a build, next bin in the first      correct
clock after the reset
extreme bins of -131,072 and 131,071,      D̂ saturation at both ends and the widths of Z,
lined up with dX on a phase-code user      D, c and m
allocation pair that fills the bin queue   queue depth 2 of 4, no overflow
deepest
two users of one unit on adjacent PRBs     *P* of each user from its own PRBs only
local reset 0 to 4 loop clocks after each  held words unchanged through the reset and
of the first five toggles                  equal to the model's when read
=========================================  ==================================================

``make -C tb/unit/estimator`` runs each of the three units on this case,
on the same case in extended CP (``tests/cases/estimator_mix_extended.yaml``,
its events moved to symbols 1, 2 and 8) and on
``tests/cases/estimator_mix_change.yaml``, whose subframes 3 to 5 run
extended CP between normal ones. There each frame keeps the CP of its own
mode, trigger symbols 1 and 2 follow a change, and the mailboxes of DMRS 10
of subframe 2 and DMRS 8 of subframe 5 carry the other mode in
``mb_next_extended``, which the testbench checks on every mailbox. The build
is held to the normal-CP allowance of 8,375 clocks in both modes.

==========================================  ==============  ==============  ==============
Unit 0                                      Normal CP       Extended CP     Changes
==========================================  ==============  ==============  ==============
mailboxes, Ẑ words checked                  25, 1,578       25, 1,578       18, 966
longest build                               7,383 clocks    7,383 clocks    7,383 clocks
least margin to the DMRS symbol's first     1,378 clocks    2,850 clocks    1,378 clocks
bin
latest mailbox after the last bin           341 clocks      341 clocks      339 clocks
==========================================  ==============  ==============  ==============

Units 1 and 2 give the same build and mailbox figures in both modes (339
clocks on unit 2), and smaller ones on the case with changes. ``make -C
tb/unit/estimator selftest`` plants seven errors in the expected mailboxes
of the normal case (one Ẑ bit, 𝒩, 𝓣, *P* of a single PRB, a user flag, a
missing mailbox and a deadline of 100 clocks) and three in those of the case
with changes (the other ``mb_next_extended`` at a change, one Ẑ bit of an
extended mailbox and an extended tag read as normal), and the check fails
on each.
