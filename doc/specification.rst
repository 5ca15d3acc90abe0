Uplink Doppler compensator specification
=========================================

The compensator sits between the radio unit and the baseband of a two-antenna
LTE 20 MHz uplink cell (30.72 Msps, 2048-point FFT, 15 kHz subcarriers). Each
of five tracked users gets its own copy of the time-domain stream, derotated by
that user's Doppler phase ramp and transformed by its own FFT path. A sixth
path is left uncorrected and serves every other user. The mapper picks every
resource element (RE) from the path of the user that owns its PRB and sends
one grid to the baseband. A loop engine measures each tracked user's residual
offset on the DMRS symbols of that user's own path and updates its ramp.

The bit-exact model in ``model/`` is the reference. Every RE and header bit on
the baseband link must equal the model's output for the same input, and every
error figure in this project comes from the model.

Numbers that verification needs are given once, in this document or in
*Interface* (ports, registers and the SPI frame). The pin and bank plan and
the clock plan are in *Pins, banks and clocks*.


Frame timing
------------

We use normal cyclic prefix. A subframe holds 14 symbols of 2,048 body
samples. Symbols 0 and 7 have a 160-sample CP and the others 144, so a
subframe is 30,720 samples (1 ms). Symbols are numbered 0 to 13 within a
subframe and subframes 0 to 9 within a radio frame. DMRS symbols are 3 and 10.

The local datapath clock is 122.88 MHz, four clocks per sample. All local
durations below are in local clocks.

============================  ==============  =============
Quantity                      Samples         Local clocks
============================  ==============  =============
body                          2,048           8,192
CP, symbols 0 and 7           160             640
CP, other symbols             144             576
symbol period, short CP       2,192           8,768
symbol period, long CP        2,208           8,832
subframe                      30,720          122,880
============================  ==============  =============

The radio clock may differ from the local clock by up to ±100 ppm and may
wander within that range. Over one body this moves the local timing of a
symbol by less than one clock, and the receiver FIFO absorbs it.


Radio link frame
----------------

The radio link has four data lanes and one frame lane, each at 491.52 Mb/s,
with a forwarded 122.88 MHz clock. Each lane carries 4 bits per forwarded
clock period, most significant bit first, and the clock's rising edge is
aligned with the first bit of each 4-bit group (edge aligned). The receiver
moves its sampling point to the bit centre with the radio PLL's output phase.

One sample time is four radio clocks. In clock *c* of a sample time the four
data lanes carry one 16-bit two's complement word:

=======  ============
Clock c  Word
=======  ============
0        I, antenna 0
1        Q, antenna 0
2        I, antenna 1
3        Q, antenna 1
=======  ============

Lane 0 carries bits 15 to 12 of the word, lane 1 bits 11 to 8, lane 2 bits 7
to 4 and lane 3 bits 3 to 0, each group MSB first. The frame lane carries one
4-bit group per clock:

=======  ======================================================
Clock c  Frame lane group
=======  ======================================================
0        ``1111``
1        ``0000``
2        ``1001`` on the first sample of subframe 0,
         ``0110`` on the first sample of any other subframe,
         ``0000`` otherwise
3        the subframe number 0 to 9 in binary on the first sample
         of a subframe, ``0000`` otherwise
=======  ======================================================

The first sample of a subframe is the first CP sample of its symbol 0. The
group ``1111`` gives both the bit alignment within a group and the word
alignment within a sample time. Away from the subframe markers no other legal
group contains a run of four ones. At a marker the subframe number in clock 3
can run into the next ``1111``, but only for that one sample time, so a
receiver that wants 64 legal sample times in a row never aligns on it. A group
that is not legal at its position is a framing error.

The receiver is in frame after it has seen 64 consecutive sample times with
legal groups and then a subframe marker, and it takes the subframe number
from that marker, so relock never waits for subframe 0. From that marker on it
counts subframes, symbols and CP lengths itself and checks that every later
marker arrives exactly 30,720 sample times after the previous one with the
next subframe number. It leaves frame after 4 framing errors within one
subframe, after a marker at the wrong place, after wrong subframe numbers at
two markers in a row, or on radio loss. A wrong number at one marker counts
as a framing error. The receiver then keeps its own count, and symbol 0 of
that subframe is sent with valid = 0. While out of frame it writes nothing
into the FIFO.


Local sample stream
-------------------

The receiver writes the last 64 samples of every cyclic prefix and then the
body samples into a dual-clock FIFO. Each FIFO word holds the sample (I and Q
of both antennas, 64 bits), a prefix bit, the sample index *n*, the symbol
number, the subframe number and an invalid bit, which the link turns into
valid = 0. Body samples have *n* = 0 to 2,047. Prefix
samples -64 to -1 carry the prefix bit, *n* = 1,984 to 2,047 and the symbol
and subframe of the body that follows, so prefix sample -64 (*n* = 1,984 with
the prefix bit) marks the start of a symbol's prefix and body sample 0 still
marks the start of its body. The local side reads a sample as soon as the
FIFO shows one, but never less than four clocks after the previous read, and
broadcasts it to the three NCO units. A free-running four-clock read cadence
would be simpler, but it would move E(s) by up to three clocks against the
radio's timing.

Only the NCO units take the prefix samples. The allocation table, the loop
engine, the estimators, the cleanup units and the link see the body alone,
on the clocks at which a receiver without the window would deliver it. The
prefix takes 256 of the 576 clocks (640 for a long CP) that a symbol period
leaves beyond its body. With the radio 100 ppm fast the reader falls at most
0.85 clocks behind over the 2,112 samples from prefix sample -64 to body
sample 2,047, and the idle rest of the next CP clears that. The body samples
and E(s) therefore keep their timing, within the clock of FIFO jitter that
the latency rules already allow.

The receiver sits at the left edge of the die and the NCO units and the link
are spread across it, so the stream passes two register stages after the
FIFO read. The allocation table watches the first stage and the NCO units,
the estimators and the link take the second. The local symbol event E(s) of
symbol *s* is the clock at which its body sample 2,047 leaves the second
stage. Every fixed latency in this design counts from E(s).

At the first body sample of each symbol the local sequencer gives the symbol
its tag:

============  =====  =================================================
Field         Bits   Meaning
============  =====  =================================================
symbol        4      0 to 13
subframe      4      0 to 9
slot          2      allocation table slot in force (see *Allocation*)
stale         1      the subframe runs on an allocation not committed
                     for it
============  =====  =================================================

Inside an NCO, FFT, estimator and cleanup unit the four streams are
interleaved clock by clock. A sample enters as four consecutive valid clocks,
stream 0 to 3 in order:

======  ======  ========
Stream  Path    Antenna
======  ======  ========
0       first   0
1       first   1
2       second  0
3       second  1
======  ======  ========

Paths are fixed to units. Unit 0 carries users 0 and 1, unit 1 users 2 and 3,
unit 2 user 4 and the uncorrected path (path 5).


NCO and derotator
-----------------

Each path has a Doppler phase accumulator *D* of 48 bits (turns, modulo 2^48),
a frequency *F* of 48 bits (turns per sample, two's complement) and a rate *R*
(turns per sample squared, units of 2^-48). A tracked path (0 to 4) loads its
schedule entry for a symbol (see *NCO schedule*) at prefix sample -64 of that
symbol, stepped back by 64 samples:

.. math::

   D_{-64} = (P \cdot 2^{16} - 64 F_{sched} + 2{,}080 R_{sched}) \bmod 2^{48}, \quad
   F_{-64} = F_{sched} - 64 R_{sched}, \quad R = R_{sched}

After the 64 prefix samples this gives exactly

.. math::

   D_0 = P \cdot 2^{16}, \quad F_0 = F_{sched}

which is what a path loads at body sample 0 when it has no whole prefix (see
*Receive window*). Path 5 has no prefix samples and a zero entry. For
*n* = -64 to 2,047 (0 to 2,047 on path 5)

.. math::

   k_n = (\lfloor D_n / 2^{36} \rfloor + n) \bmod 4096, \quad
   D_{n+1} = (D_n + F_n) \bmod 2^{48}, \quad F_{n+1} = F_n + R

The term *n* is the LTE half-subcarrier shift of 7.5 kHz, which is exactly
1/4,096 turn per sample. It restarts at zero with every body and runs from
-64 in the prefix, while *D* keeps the Doppler phase. Both antennas of a path
use the same *k_n*.

Sine and cosine come from a quarter-wave table of 1,024 entries, offset by
half a table step so that the truncation of *D* carries no mean phase error:

.. math::

   T[i] = \lfloor 131071 \sin(2\pi (i + 0.5)/4096) + 0.5 \rfloor,
   \quad i = 0 \ldots 1023

With *q* = *k* div 1,024 and *j* = *k* mod 1,024:

===  =============  =============
q    sin            cos
===  =============  =============
0    T[j]           T[1023 - j]
1    T[1023 - j]    -T[j]
2    -T[j]          -T[1023 - j]
3    -T[1023 - j]   T[j]
===  =============  =============

The derotator multiplies the 16-bit input *x* by exp(-j 2π (k + 0.5)/4096)
and keeps 18 bits:

.. math::

   y_r = \lfloor (x_r c + x_i s + 2^{15}) / 2^{16} \rfloor, \quad
   y_i = \lfloor (x_i c - x_r s + 2^{15}) / 2^{16} \rfloor

The products are exact, so the three-multiplier form used in the RTL gives
the same result. The output is about twice the input and never exceeds
±92,682, so it needs no saturation.


Receive window
--------------

On the tracked paths the NCO keeps the 64 derotated prefix samples of each
stream in a block RAM and folds them onto body samples 1,984 to 2,047 before
the FFT, with the weights ρ and the rounding of *Inter-carrier cleanup*,
section *Receive window*:

.. math::

   y'(1{,}984 + i) = \mathrm{sat}_{18}\big(y + \lfloor (\mathrm{sat}_{18}(p - y)\, \rho[i] + 2^{16}) / 2^{17} \rfloor\big)

Only body samples leave the NCO, in the stream format above. Path 5 passes
through the same pipeline stages with the fold off, so the four streams of
unit 2 keep their clock slots.

The fold length is a constant per prefix mode, 64 samples for normal CP
(``FOLD_NORMAL_CP`` in ``dfc_pkg``). The receiver's prefix tail, the
take-up at prefix sample -64 and the NCO's prefix count use it. The
stepped-back load, the prefix offsets and the 256-word store are built for
64, and the NCO stops elaboration with ``$fatal`` if the constant differs
(Verilator reports it as a USERFATAL warning). The fold leaves
80 samples of the prefix free, and the delay spread and timing error that
the design supports together are given in *Doppler performance*, section
*Delay spread and timing*.

A body is folded only when the NCO saw its whole prefix: prefix sample -64,
then the 64 prefix samples in order, then body sample 0 of the same symbol,
with no reset in between. Otherwise the path loads its entry at body sample 0
as above and the body passes unfolded, so a stale or partial prefix never
reaches a body. The model has no such case, because the stream only ever
restarts at prefix sample -64 (the FIFO starts on it after every reset) and
every symbol the model lists after a loss or reset comes from a relock at a
subframe marker, 96 sample times before prefix sample -64 of symbol 0.

The saturation of *p* - *y* never acts while every radio sample has a complex
magnitude of at most 32,767. The derotated parts then stay within ±65,534,
because the largest table phasor has a magnitude of 131,071.66, and their
difference fits 18 bits. Samples beyond that radius reach ±92,682 after
derotation, and there the saturation can act. For example, *p* = 92,682 and
*y* = -92,682 at *i* = 63 give 38,369 instead of about 92,670. At the design
level of 4,096 LSB RMS per part, a sample beyond radius 32,768 has a
probability of 1.3 × 10^-14, and the RTL saturates exactly as the model does,
so the two agree bit for bit in every case.


NCO schedule
------------

The schedule holds one entry per path and symbol number (0 to 13):

=====  =====  ===================================================
Field  Bits   Meaning
=====  =====  ===================================================
P      32     start phase, turns × 2^32
F      40     frequency, turns per sample × 2^48, two's complement,
              sign-extended to 48 bits on load
R      16     rate, turns per sample² × 2^48, two's complement,
              sign-extended to 48 bits on load
=====  =====  ===================================================

One frequency LSB is 30.72 MHz / 2^48 = 1.09 × 10^-7 Hz and one rate LSB is
(30.72 MHz)² / 2^48 = 3.353 Hz/s, so ±2 kHz needs 35 bits of *F* and
5 kHz/s is 1,491 LSB of *R*. Path 5 always reads a zero entry, and writes
to it are ignored. A symbol number's entry is read once, on the clock of
prefix sample -64 of that symbol (the take-up), or on the clock of its body
sample 0 when the body has no whole prefix. A write on an earlier clock is
used, and a write on that same clock is not used until the entry is next
read, so a write never changes a symbol in progress, prefix included. The
whole tag is latched at body sample 0. Stream 0 of a sample leaves the NCO
exactly 16 clocks after the sample enters it, 6 more than without the
window (2 for the stepped-back load and 4 for the fold), so the last stream of
a symbol leaves at E(s) + 19.

The loop engine writes the entries of a user after each of that user's DMRS
updates. The update from DMRS symbol *s* is in force from symbol *s* + 3
exactly, for every load and clock phase, and the entries for *s* + 3 to
*s* + 9 are written together. While the host schedule bit of CONTROL is set,
the loop engine's writes are dropped and the host writes the entries through
the register bus instead.


FFT
---

Each unit computes the 2,048-point DFT of every stream with a radix-2²
single-path delay feedback pipeline, decimation in frequency, four streams
interleaved. The arithmetic is fixed by the following stage sequence, which
the model computes on whole frames and the RTL in the pipeline. Let the frame
be *x[n]*, 18-bit complex.

The 11 radix-2 butterfly stages *m* = 1 to 11 act on index pairs a distance
2^(11-m) apart and form a + b and a - b. Stages 2, 4 and 6 keep the full
values and saturate each part to 18 bits (-131,072 to 131,071). Every other
stage halves each part with rounding, ⌊(v + 1)/2⌋. A halving stage can give
+131,072, but only from 131,071 - (-131,072), and the pipeline carries that
value exactly into the next stage. The bins that leave stage 11 are
saturated to 18 bits.

Stages are taken in pairs on blocks of length *L* = 2,048, 512, 128, 32 and 8.
Before the second butterfly of a pair, every element in the last quarter of a
block is multiplied by -j (an exact swap and negation, saturated to 18 bits).
After it, the element at position (L/2)k1 + (L/4)k2 + n3 of the block is
multiplied by W_2048 to the power e = n3 (k1 + 2 k2) 2048/L, with

.. math::

   w_r(e) = \lfloor 65536 \cos(2\pi e/2048) + 0.5 \rfloor, \quad
   w_i(e) = \lfloor -65536 \sin(2\pi e/2048) + 0.5 \rfloor

   y_r = \mathrm{sat}_{18}\lfloor (x_r w_r - x_i w_i + 2^{15}) / 2^{16} \rfloor,
   \quad
   y_i = \mathrm{sat}_{18}\lfloor (x_r w_i + x_i w_r + 2^{15}) / 2^{16} \rfloor

Stage 11 is a halving butterfly on neighbouring elements with no twiddle. The
model module ``dfcmodel.fixed.fft`` computes exactly this sequence on whole
frames, and the pipeline must give the same bins.

The total scaling is 1/256, so a bin equals the DFT divided by 256. We design
for a cell at -18 dBFS RMS per part at the radio input (4,096 LSB). With the
derotator's gain of two, a fully loaded cell then gives bins of about
1,890 LSB RMS per part (2,048 × 2 × 4,096 / √1,200 / 256), and a lone one-PRB
user carrying the whole power gives about 18,900 LSB RMS per part, which
still leaves 16 dB to the 18-bit limit.

Bins leave the pipeline in bit-reversed order. Bin *b* carries subcarrier

.. math::

   k = (b + 600) \bmod 2048, \quad \text{used when } k < 1200

so subcarriers 0 to 599 are bins 1,448 to 2,047 and subcarriers 600 to 1,199
are bins 0 to 599. Unused bins are dropped.

The FFT advances only on valid samples. A symbol's bins leave while the next
symbol's body enters, apart from its four DC bins (bin 0, pipeline position
0), which leave with the symbol's own last samples. E(s + 1) comes at most 8,834 clocks after E(s) (a
long-CP period of 8,832 clocks stretched by 100 ppm, plus one clock of
synchronizer jitter), so the path from the FIFO read of a sample through the
NCO and FFT to the bin buffer write must take at most 125 clocks for the last
bin of *s* to be written by E(s) + 8,959. The receive window's 6 NCO clocks
count in these 125. The FFT unit testbench (``make -C tb/unit/fft test`` on
the FFT of commit c9b3226) reports the latest last-bin write at E(s) + 8,942
for a 10-clock NCO, so with the window it comes at E(s) + 8,948. The pipeline restarts its frame count at every
symbol start, so a symbol that was cut short never shifts the next one. Its
bins, and those of the symbol that it was pushing out, are marked invalid.


Bin buffer
----------

Each unit writes its used bins into a ping-pong bin buffer of 36-bit words
(I in bits 35 to 18, Q in bits 17 to 0). The word address is

.. math::

   a = 4800 \cdot \mathit{bank} + 1200 \cdot \mathit{stream} + k

The bank is the symbol's parity in the local symbol count. Port A is written
by the FFT only. Port B is used by the inter-carrier cleanup during its window
and by the mapper after it.


Latency and link schedule
-------------------------

The baseband link starts every symbol a fixed number of clocks after its local
symbol event. All times are from E(s), in local clocks, and are at the data
inputs of the output DDR cells.

=======================================  ===============
Event                                    Clock
=======================================  ===============
last bin of *s* written, at the latest   8,959
cleanup window                           8,961 to 10,879
first header group on the link           10,944
last RE group on the link                17,351
=======================================  ===============

The link scheduler signals the window at E(s) + 8,960 and the signal crosses
the die on a register, so the window opens at E(s) + 8,961, two clocks after
the last possible bin write, and port B never reads a word on the clock that
port A writes it.

The requirements bound the time from a symbol's last input sample to its last
output element by two symbol periods, 2 × 2,192 samples = 142.71 µs =
17,536 clocks at the nominal rate, or 17,534 with the radio 100 ppm fast. In
front of E(s) lie the input cells, the 16-bit lane word of four radio clocks,
the deframer, the FIFO's pointer synchronizer, at most one sample of backlog and
the two broadcast stages, which we bound by 26 clocks. Behind 17,351 lie the
output cells, fewer than 8 clocks. The total is at most 17,385 clocks, so 149
clocks (1.2 µs) of margin remain.

The latency is fixed in local clocks from E(s). Seen at the ports it moves by
the FIFO crossing. A write pointer change that arrives just before a local
clock edge is taken by that edge or by the next one, so the crossing's delay
varies continuously over one clock, not in whole steps. With the radio
100 ppm fast, samples arrive 0.0004 clocks early each, and the four-clock
read spacing lets this build up to at most 0.82 clocks by the end of a body,
which the CP gap clears. The skew between the bits of the Gray write pointer
adds directly, and the routed-delay check bounds it at 1.2 ns (0.15 clock).
From a body sample's last bit at the radio pins to its symbol's first header
bit at the baseband pins the delay therefore stays within a range of
1.97 clocks, ±1 local clock about its centre.

Bank use never overlaps. Symbol *s* + 1 is first written into the other bank
about 9,344 clocks after E(s), and symbol *s* + 2, which reuses the bank of
*s*, is first written at least 18,112 clocks after E(s), after the link has
read *s*.


Baseband link frame
-------------------

The baseband link has three data lanes and one frame lane, each at
491.52 Mb/s, and a forwarded 122.88 MHz clock, edge aligned as on the radio
link. Each local clock carries a 12-bit group: lane 0 bits 11 to 8, lane 1
bits 7 to 4, lane 2 bits 3 to 0, each MSB first.

A symbol is 3 header words and 2,400 RE words of 32 bits, sent MSB first as a
bit stream cut into 12-bit groups, so the header takes 8 clocks and the REs
6,400. The frame lane is ``1111`` in each of the 8 header clocks and ``0000``
otherwise. Between symbols the data lanes are ``0000``.

REs are sent for subcarrier 0 to 1,199, antenna 0 then antenna 1 for each
subcarrier. An RE word holds I in bits 31 to 16 and Q in bits 15 to 0, each

.. math::

   \mathrm{sat}_{16}\lfloor (v + 1)/2 \rfloor

of the 18-bit cleaned bin *v*. In an invalid symbol every RE word is zero.

========  ======  ===========================================================
Word      Bits    Field
========  ======  ===========================================================
0         31:24   sync, ``0xC5``
0         23:20   subframe, 0 to 9
0         19:16   symbol, 0 to 13
0         15      valid
0         14      stale
0         13      late schedule, the symbol was derotated with an entry that
                  the loop engine had not written in time
0         12:8    lock flags, users 4 to 0
0         7:0     zero
1, 2      31:0    zero
========  ======  ===========================================================


Allocation
----------

The host writes each subframe's allocation into a shadow bank (see
*Interface*) and then writes COMMIT with the number of the subframe that it is
for. The commit copies the shadow bank whole into a pending bank at once, so
the host may start writing the next allocation as soon as the commit write has
ended. At the first body sample of symbol 0 of a subframe, a pending bank
committed for that subframe is copied into the next of four table slots, and
the tag of every symbol of that subframe names that slot. The mapper, the
estimators and the cleanup look their allocation up by the slot in the
symbol's tag.

A commit is on time when its write reaches the local domain before the clock
at which body sample 0 of symbol 0 of its subframe leaves the first register
stage after the FIFO. A
commit captured at that clock or later, or one that names any subframe other
than the next, is refused whole. The copy at that clock, t0, takes the
pending bank as it stood on the clock before, so a commit captured at t0 - 1
is in it. From t0 on, the next subframe is the one after, so a commit for it
captured at t0 is on time and waits in the pending bank. A refused commit
sets LATE_COMMIT in IRQ_STATUS, counts in COMMIT_REFUSED and leaves the
pending bank unchanged. A second on-time commit for the same subframe
replaces the first whole.

A subframe with no on-time commit runs on the previous slot and every one of
its symbols is flagged stale. During a stale subframe every tracked user
coasts. The loop engine makes no loop or discriminator update, but it still
writes every schedule entry on time, carried forward from the user's
frequency and rate, and the DMRS sums of that subframe are never used as the
reference of a later phase difference.
