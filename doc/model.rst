Bit-exact model
===============

The model is a Python package, ``dfcmodel`` in ``model/``, built on NumPy. It
generates uplink subframes, runs them through the fixed-point datapath unit by
unit, and writes stimulus and expected output for the top-level testbench. The
modules in ``dfcmodel.fixed`` are the reference for the RTL, and every RE and
header word that the RTL puts on the baseband link must equal theirs. The
rest of the package (scenario generator, floating-point reference, SNR
measure) produces the inputs and the error figures.

The arithmetic of the NCO, the FFT and the inter-carrier cleanup is fixed in
the specification and implemented in ``fixed/nco.py``, ``fixed/fft.py`` and
``fixed/cleanup.py``. The other fixed-point modules follow the
specification's link frames, allocation rules and the baseband link
scheduler.

=========================  =====================================================
Module                     Content
=========================  =====================================================
``scenario``               case files, DMRS sequences, signal generation
``reference``              floating-point receiver chain
``snr``                    SNR measure
``pipeline``               end-to-end run through the fixed-point units
``host``                   host accesses on the SPI bus
``vectors``                vector files for the top-level testbench
``fixed.receiver``         frame timing, radio link lanes, CP removal
``fixed.schedule``         host-written NCO schedule, closed-form phase
``fixed.nco``              phase accumulator, derotator, and the NCO units'
                           schedule table clock by clock
``fixed.fft``              2048-point FFT
``fixed.cleanup``          inter-carrier cleanup and the generator of its ROM
                           images
``fixed.mapper``           PRB ownership, RE selection and rounding
``fixed.link``             header words, 12-bit groups, lanes, link scheduler
``gen_tables.py``          ROM images in ``rtl/gen/``
=========================  =====================================================


Scenarios
---------

A scenario is a 20 MHz uplink at 30.72 Msps on two antennas, in normal or
extended cyclic prefix subframe by subframe (see *Prefix modes* below). Every
user sends PUSCH with DFT-precoded QPSK or 16QAM data on 12 symbols per
normal-CP subframe with DMRS on symbols 3 and 10, and on 10 symbols per
extended-CP subframe with DMRS on symbols 2 and 8. Each data symbol of a user with *M*
subcarriers is *M* random constellation points with unit mean power, taken
through an *M*-point DFT scaled by 1/√M.

**DMRS.** For 3 PRBs and more the base sequence is the Zadoff-Chu sequence of
the E-UTRA physical channels and modulation specification, section 5.5.1. N_ZC is the largest prime below M_sc = 12 × PRB
count, the root is

.. math::

   q = \lfloor \bar q + 1/2 \rfloor + v (-1)^{\lfloor 2 \bar q \rfloor},
   \quad \bar q = N_{ZC} (u + 1) / 31

and the sequence is extended cyclically to M_sc. The model evaluates the two
floor functions in integers, because q̄ can sit exactly on a half. For 1 and 2
PRBs the case file gives the base sequence as phase codes *c*, each standing
for the phase (2c - 3)π/4. The model treats these codes as opaque inputs and
holds no table of the standard. The cyclic shift then multiplies element *n*
by exp(j 2π n_cs n / 12). DMRS REs have unit power like data REs.

**Half-subcarrier shift.** Subcarrier *k* (0 to 1,199) sits at
(k - 600 + 1/2) × 15 kHz. Each symbol is synthesized as

.. math::

   x[n] = \sum_k a_k \, e^{j 2\pi (k - 600 + 1/2) n / 2048},
   \quad n = -N_{CP} \ldots 2047

with *n* = 0 at the first body sample, so the CP is the same formula for
negative *n* and the 7.5 kHz term restarts with every body.

**Channel and timing.** Every user has its own static channel per antenna.
A flat channel is a unit gain with a random phase. A mildly selective channel
has a few taps (3 by default) over a short spread (0.3 µs by default) with an
exponential profile, normalised to unit power per antenna. A timing offset τ
of up to ±0.5 µs multiplies RE *k* by exp(-j 2π f_k τ). Both act in the
frequency domain, so they stay inside the CP.

A linear channel is a tapped delay line on the continuous sample stream,
with the case's delays in whole samples and powers in dB, a random phase per
tap and antenna, and unit power per antenna. The timing offset moves every
tap, so it must also be a whole number of samples (a multiple of
1/30.72 µs). The end of each symbol then runs into the prefix and body of the
next one, as on air. A user with a negative offset arrives early, and the
start of the next symbol's prefix falls into the end of its body. The user's
reference REs (*s* of *Floating-point reference and SNR*) carry the response
of the same taps applied cyclically, so whatever the stream adds beyond that
counts as error. With ``cyclic: true`` the taps act in the frequency domain
like the other channels, which gives the same user without the interference.

**Doppler.** A user with offset *f* and rate *r* gets the phase ramp
exp(j 2π (f t + r t²/2)) on every time-domain sample, CP included, with
*t* = 0 at the first sample of the case's first subframe. The ramp runs on
across symbol and subframe boundaries.

**Level and noise.** The nominal RE power is chosen so that a cell with all
1,200 REs at that power has 4,096 LSB RMS per part at the radio input
(-18 dBFS). A user's ``power_db`` is relative to it. Noise is white and
complex Gaussian, and its power per RE is the nominal RE power less the
case's ``snr_db``. The sum is rounded to the nearest integer and saturated to
16 bits per part.

As an example, a full cell at 0 dB has REs of 167 LSB magnitude in the
synthesis scale and 4,096 LSB RMS per part in time. Its fixed-point bins are
about 16 times the RE value (FFT gain 2,048/256, derotator gain 2), and its
link words are half that, about 8 times.

**Random streams.** Data, channel and noise each draw from their own stream,
seeded from the case seed and the user's position in the file. A run with
Doppler and the same run without it therefore share every data symbol,
channel and noise sample, which the SNR comparison relies on.

**Untracked users** are users on path 5. They are generated like any other
user, with their own Doppler, and never appear in the registers.

**Tail.** After the case's last subframe the stream carries three more symbols
(6,592 samples, or 7,680 when that subframe runs extended CP) of the next
subframe, with the last allocation continued.
Their bodies push the last case symbol out of the FFT and keep the radio
running while the link sends it. Their own link symbols are not listed in the
expected output. In extended CP the tail's symbol 2 is a DMRS symbol, and the
stream ends with its body, so the testbench never sees its round.
``schedule.txt`` lists only the rounds of the case's own subframes.


Case files
----------

A case is a YAML file in ``tests/cases/``. The smoke case is a short example:

.. code-block:: yaml

   name: smoke
   seed: 11
   subframes: 2
   snr_db: 30
   schedule: host
   users:
     - name: near
       path: 0
       doppler_hz: 1000
       modulation: 16qam
       timing_us: 0.1
       allocation:
         first_prb: 10
         prb_count: 10
         dmrs: [{group: 3, shift: 2}, {group: 17, shift: 8}]

Top-level keys:

========================  ========  ===========================================
Key                       Default   Meaning
========================  ========  ===========================================
``name``                            case name, written to the summary
``seed``                  1         seed of every random stream
``subframes``                       number of subframes checked
``first_subframe``        0         subframe number of the first subframe,
                                    nothing is received before subframe 0
``snr_db``                none      SNR per RE against the nominal RE power,
                                    ``null`` for no noise
``schedule``              host      ``host`` or ``loop``
``untracked_offset_hz``   0         UNTRACKED_OFFSET in signed Hz, written
                                    in the setup
``users``                           list of users
``late_commits``          []        subframe indices (1 and up) whose commit is
                                    sent after the cut-off
``events``                []        radio events (STOP, BAD, PPM) and
                                    changed markers
``host``                  []        extra host accesses and resets at fixed
                                    times
``options``               {}        ``allow_overlap``, ``lead_in``
``hold_transfer``         none      ``{subframe, dmrs, offset}``: the last entry
                                    of user 4 from that DMRS round reaches the
                                    NCO units ``offset`` clocks after the
                                    deadline of *s* + 3, loop schedule only
``loop_resets``           []        up to four ``{anchor, subframe, symbol,
                                    offset}``: CONTROL.LOOP_RESET in effect
                                    ``offset`` clocks from E(s) (``event``),
                                    the take-up (``take_up``) or the first
                                    mailbox arrival (``mailbox``) of that
                                    symbol, loop schedule only
``extended_cp``           false     prefix mode of the cell from subframe 0,
                                    CONTROL.EXTENDED_CP as the setup writes it
``mode_changes``          []        writes of CONTROL.EXTENDED_CP, each
                                    ``{at, extended}`` (over SPI) or
                                    ``{cutoff, offset, extended}`` (placed on
                                    an exact clock), see *Prefix modes*
``irq``                   {}        ``enable``, ``commit_on_start``,
                                    ``clears`` and ``cut``, see *Interrupt*
========================  ========  ===========================================

User keys:

=================  ========  ==================================================
Key                Default   Meaning
=================  ========  ==================================================
``name``           userN     label
``path``           5         0 to 4 for a tracked user, 5 for an untracked one
``doppler_hz``     0         Doppler offset at *t* = 0
``rate_hz_per_s``  0         Doppler rate
``timing_us``      0         timing offset, at most ±0.5 µs
``power_db``       0         RE power against the nominal RE power
``modulation``     qpsk      ``qpsk`` or ``16qam``
``channel``        flat      ``flat``, ``{type: selective, taps, spread_us}``
                             or ``{type: linear, delays, powers_db, cyclic}``
``allocation``               one entry for every subframe, or a list with one
                             entry (or ``null``) per subframe
=================  ========  ==================================================

An allocation entry has ``first_prb``, ``prb_count``, ``dmrs`` and ``new``.
``new`` is true by default on the user's first allocated subframe and false
after it. ``dmrs`` is one descriptor for both slots or a list of two, each
with ``group`` (u, 0 to 29), ``number`` (v, 0 or 1, 1 only from 6 PRBs),
``shift`` (n_cs, 0 to 11) and, for 1 and 2 PRBs, ``phases`` (12 or 24 codes
of 0 to 3). A user without ``dmrs`` gets group 7i mod 30 and shift i mod 12,
with i its position in the file, and seeded random phase codes for 1 and 2
PRBs. Two users may not share a PRB unless ``options.allow_overlap`` is set.

An event or fixed host access has ``at``, either a sample index of the case
(0 is the first sample of the first subframe) or
``{subframe, symbol, body_sample}``. Events are ``{at, stop: n}``,
``{at, bad: n}``, ``{at, ppm: x}``, ``{at: {subframe: j}, number: x}`` and
``{at, marker: kind}``. A stop may add ``drop: m``, the number of scenario
samples lost while the radio is away (n by default), so that the radio comes
back n - m sample times late against its old time line, or early when m is
larger. ``stop: end`` keeps the radio stopped, so ``radio.txt`` ends with
the sample line before it and the case has neither the rest of its subframes
nor the tail. The model takes it as a radio loss after that last line, so the
symbols waiting for their slot are listed with valid = 0 and the list ends
with the last body before the stop, while RADIO_LOSSES, read before the end,
does not count it. A number event puts x
(0 to 15) in clock 3 of the marker that starts case subframe j instead of its
subframe number. Its clock 2 and the numbers of the other markers stay as
they are, so two number events on consecutive subframes give two wrong
numbers in a row.

A marker event puts a marker in the wrong place. ``marker: stray`` sends
``0110`` in clock 2 of a sample time that is not the first of a subframe,
such as one in the middle of a symbol, with ``number`` (1 to 9, 1 by default)
in clock 3. ``{at: {subframe: j}, marker: wrong_type}`` sends the other
marker at the start of case subframe j, which is ``1001`` with ``0000`` in
clock 3 where ``0110`` belongs, or ``0110`` with ``number`` where ``1001``
belongs. The markers are numbered before the marker events are placed, so a
stray marker does not move the numbers of the markers after it. In frame
either event is a marker fault, and the receiver leaves frame at that sample
time and relocks at a later marker as after a stop. A stray marker must come
more than 16 sample times after the end of a body or body sample 0 of
symbol 0, and at least 2,048 before the marker at which the receiver should
relock, or the case is refused (see *Timing that the model leaves open*). A
wrong_type marker, and the second of two wrong numbers in a row, take the
receiver out of frame at the sample time right after body sample 2,047 of
symbol 13 (symbol 11 in extended CP). The model takes that loss under the rule for a marker fault at a
subframe marker below.

Host accesses are ``{at, write: [address, data]}``,
``{at, read: [address, expect]}`` and ``{at, reset: domain}`` with domain
``external``, ``local``, ``loop`` or ``spi``. A read of IRQ_STATUS (4) or
IRQ_ENABLE (5) may expect ``model``, and the model fills in the value. A case has no reset of the radio
domain, because a stop or a framing loss resets it.


Prefix modes
~~~~~~~~~~~~

The key ``extended_cp`` sets CONTROL.EXTENDED_CP in the setup, so the
receiver locks in that mode at its first marker, and ``mode_changes`` lists
later writes of the bit. The host writes CONTROL whole, with the host-schedule
bit of the case beside EXTENDED_CP, and a case without either key writes
CONTROL as it always did.

=========================================  =====================================================
Mode change                                Meaning
=========================================  =====================================================
``{at, extended}``                         the host writes CONTROL in an SPI frame that starts
                                           at ``at`` (a sample or ``{subframe, symbol,
                                           body_sample}``), as a fixed access in ``spi.txt``;
                                           the write counts 240 local clocks later
``{cutoff: j, offset: c, extended}``       the write reaches the local domain exactly ``c``
                                           clocks (at most ±64) from the cutoff of case
                                           subframe ``j``, the clock at which body sample 0 of
                                           its symbol 0 leaves the first register stage; a
                                           testbench places it there as it places
                                           ``loop_resets``, and it is not in ``spi.txt``
                                           (the top-level testbench of this release has
                                           no such placement yet)
=========================================  =====================================================

For example, a cell that starts in extended CP, goes back to normal CP
through an SPI write in subframe 2 and to extended CP again through a write
placed one clock before the cutoff of subframe 6:

.. code-block:: yaml

   extended_cp: true
   mode_changes:
     - {at: {subframe: 2, symbol: 5, body_sample: 200}, extended: false}
     - {cutoff: 6, offset: -1, extended: true}

Subframes 0 to 3 run extended CP, 4 to 6 normal CP and 7 on extended CP, and
symbol 11 of subframe 3 and symbol 13 of subframe 6 go out invalid.

At every cutoff the mode of the next subframe is the bit as it stood on the
clock before, so a write that reaches the local domain on the cutoff clock
of subframe *n* - 1 or later is in force from *n* + 1: ``{cutoff: 3, offset:
-1}`` makes subframe 4 the first in the new mode, and offsets 0 and 1 make it
subframe 5. An ``at`` of ``{subframe, symbol, body_sample}`` is placed in
that subframe's own mode, so symbols 12 and 13 do not exist in an
extended-CP subframe. Fixed host writes of CONTROL in ``host`` act on the
mode in the same way, and ``reset_n`` clears the bit while a local reset
keeps it. After an external reset the host writes it again before the
relock marker, and the receiver relocks in the mode that CONTROL holds at
that marker. ``Case.modes`` gives the mode of every case subframe and of the
tail, and the signal follows it, so the users send the prefix that the
register gives.

The model then follows the specification's section *Prefix mode change*:
the receiver counts 12 symbols of 512 + 2,048 samples in an extended
subframe and drops CP samples 0 to 447, writes the last symbol of a subframe
before a change with the invalid bit, and gives every record ``extended``
and ``next_extended``; the loop engine gets both in its tag, writes six
entries per round in extended CP (seven after the last DMRS of an extended
subframe that a normal one follows), propagates across a change by
14,256 or 16,464 samples and pairs no DMRS across it; the link gives every
symbol the one delay of 10,944 clocks, sets header bit
7 on every symbol of an extended subframe, flywheel and invalid symbols
included, and runs the flywheel in the mode of the last radio symbol. The
SNR measure fits its two gains per slot over symbols 0 to 5 and 6 to 11 of
an extended subframe, and ``Result.grid`` leaves rows 12 and 13 of such a
subframe empty.

Fixed-point pipeline
--------------------

``pipeline.run`` takes a scenario and returns the link symbols in order. It
builds the radio stream (lead-in, scenario samples and events) and the host
program, finds the bodies that the receiver writes, decides the allocation
slot of every subframe from the commits, and then for each symbol:

#. looks up the NCO entry (P, F, R) of each of the six paths for the symbol
   number, path 5 always reading zero,
#. derotates both antennas of every path,
#. takes the 2048-point FFT of all twelve streams and keeps the 1,200 used
   bins,
#. passes the bins to the loop engine, when the case uses it, and applies the
   schedule entries that it returns,
#. runs the inter-carrier cleanup on the symbol's bins, with the entries of
   step 1 and the UNTRACKED_OFFSET value captured for the symbol,
#. finds the owner of each PRB from the allocation in force and builds the
   2,400 RE words.

Last, the link scheduler of the specification gives every symbol its slot,
adds the flywheel symbols of a radio loss, and decides the valid flag. Each
slot becomes a link symbol with its header.

The NCO phase is computed in closed form rather than sample by sample. With
F and R taken as signed values,

.. math::

   D_n = P \cdot 2^{16} + n F + R \, n (n - 1) / 2 \bmod 2^{48}

and every term fits in a 64-bit integer, so one mask gives the wrap.

**Host schedule.** For a user with offset *f* and rate *r*, the entry of a
body whose sample 0 is absolute sample m0 is

.. math::

   R = \mathrm{round}(r \cdot 2^{48} / f_s^2), \quad
   F = \mathrm{round}((f + r m_0 / f_s) \cdot 2^{48} / f_s + R/2), \quad
   P = \mathrm{round}(\varphi(m_0) \cdot 2^{32}) \bmod 2^{32}

with φ the Doppler phase in turns and f_s = 30.72 MHz. The half rate step in
F accounts for the recursion adding R(n - 1)/2 per sample on average. The
NCO then follows the true phase within 2 × 10⁻⁶ turn over a body. For an
offset in whole kHz and no rate the entries repeat every subframe, since the
phase advances by a whole number of turns in 1 ms. Such cases need no
schedule writes after the setup. Paths without a tracked user get no writes,
and their bins are never selected.

**Allocation in force.** Commits, cutoffs (body sample 0 of symbol 0 written
in frame) and resets are taken in the order of their local clocks. A commit
counts 240 local clocks after the start of its SPI frame and copies the
shadow allocation as the program has written it by then, so a commit placed
by hand copies whatever the shadow holds at that time. It is accepted when it
names the subframe after the last cutoff, or any subframe before the first
cutoff after a reset, and a second accepted commit replaces the first. A
cutoff takes the pending bank only if it was committed for that subframe,
which fills the next of the four table slots, and it clears the pending bank
in every case. A subframe that takes nothing runs on the slot in force and is
stale. Slot 0 holds the empty table from reset, so the first commit fills
slot 1. The model follows the owner rule of the mapper (the lower user
number wins an overlap, and a PRB claimed by no tracked user belongs to path
5).

**Receiver.** The frame lane carries the subframe number in clock 3 of every
marker, and the receiver goes into frame at the first marker that follows 64
legal sample times, whatever its subframe, taking the number from it. In
frame it expects every marker exactly one subframe after the previous one
with the next number. A marker that is missing or misplaced is a marker
fault and takes it out of frame at once. Any other wrong group makes its
sample time a framing error (``BAD`` lines are of this kind). The count
restarts at the first sample of each counted subframe, and the fourth error
in one subframe takes the receiver out of frame. A marker in its place with a
wrong number is a framing error that marks symbol 0 of the counted subframe
invalid, and the second such marker in a row is a marker fault. A marker
fault counts as a framing error too, and a stop also ends the frame. The sample time that
ends the frame is not written, and nothing is written out of frame.

After a stop, a loss or an external or local reset the receiver relocks at
the first marker that it can take, so a relock takes about one subframe. For
example, the ``radio_loss`` case stops the radio in symbol 5 of subframe 1,
the link sends flywheel symbols 5 to 13, and symbol 0 of subframe 2 is the
first valid symbol after the loss. The local clock of every line follows the
``PPM`` and ``STOP`` events, and E(s) is taken as the clock of the line of
body sample 2,047. A symbol marked invalid by the receiver is sent with
valid = 0. A symbol's bins count as complete for the valid flag when
the next symbol's body arrives without a loss in between, because that body
pushes them out of the FFT. After an extended-CP symbol the FFT's flush of
1,536 zero words pushes the first of them out, and the next body the rest,
so the last bin comes within the normal-CP bound in both modes.

**Voided DMRS symbol.** A fall of ``radio_ok`` voids the symbol whose push
has not ended. Its ``bin_done_ok`` is 0 when the first body after the relock
finally pushes it out, so a DMRS symbol caught so gives the estimator no
measurement, and the loop engine, which the loss has reset, runs its round
after the relock as the first round from the reset state. The model takes
the end of the push from the nominal stream, E(s) plus the next symbol's CP
and the 2,047 samples (1,663 after the flush in extended CP) that the push
needs, and a DMRS symbol is voided when the loss comes before it. The
pipeline then runs no round at the symbol itself and runs it with
``complete=False`` once the first record after the relock has been taken
up, listing its writes under the voided DMRS symbol. Such a round writes
zero entries and leaves a valid phase record, so the first DMRS after the
relock already measures. For example, ``tb_loss_after_dmrs`` stops the
radio about 300 clocks after E(3) of subframe 1 and ``tb_ext_loss_after_dmrs``
about 500 clocks after E(2) of an extended subframe 1, inside the flush, and
in both the round of that DMRS comes after symbol 0 of subframe 2.

**Header.** The header is built from the symbol's own subframe and symbol
numbers, valid, stale, the late-schedule flag and the lock flags. A symbol
sent with valid = 0 has every RE word zero and stale, late and lock flags
zero. In host-schedule mode the late-schedule flag and the lock flags are
zero in every header.

**Late flag.** The model takes every loop round as on time, as the
specification's deadline budget has it, except the transfer that the case
holds with ``hold_transfer``, which the top-level testbench holds at the
schedule port in the same way. Its last entry reaches the NCO units on clock
*c* - 1 + ``offset``, where *c* is the take-up of *s* + 3 (the clock of
prefix sample -64), and entry *k* of the *n* entries of the round (seven,
or six, see *NCO schedule* in *Doppler estimation and loop engine*) comes
3 (*n* - 1 - *k*) clocks before it. ``pipeline.in_force(arrival, take_up)`` is the
rule of *Doppler estimation and loop engine*, section *Lock flags and late
schedule*: an entry counts for a take-up on clock *c* when it arrives on
*c* - 1 (``pipeline.deadline``) or earlier. Each symbol of the held round
whose take-up comes before the last entry counts is late, and its header
carries the late bit. An entry that misses its own take-up leaves the entry
and the lock bit of user 4 written before it, which the model allows for
*s* + 3 only. A hold is refused when any loop reset, including one placed
with ``loop_resets``, or a radio loss comes from 64 clocks before E(*s*) of
the held round to 64 clocks after its last entry.

**Loop engine interface.** With ``schedule: loop`` the pipeline loads
``dfcmodel.fixed.loop`` and builds ``LoopEngine(case)``. It calls
``symbol(tag, allocation, bins_real, bins_imag, entries)`` after every
symbol's FFT, where ``tag`` holds subframe, symbol, slot, stale and the case's
subframe index, ``allocation`` is the register view in force (five entries
with ``tracked``, ``new``, ``first_prb``, ``prb_count`` and ``dmrs``), the
bins are (6, 2, 1200) integer arrays by path and antenna, and ``entries`` is
the (6, 3) array of entries that the NCO used. It returns a list of
``(path, symbol_number, (P, F, R))`` writes, which the pipeline applies at
once, so an entry written after symbol *s* is read at the next body start of
that symbol number. ``lock_flags(tag)`` is called before the symbol's own
bins are passed and gives the five lock flags that the link captures at E(s)
of the symbol. ``reset()`` is called before the first symbol after a radio
loss or an external or local reset, and at a loop reset (see *Resets*). Each
of these resets also returns the live schedule of paths 0 to 4 to zero, as
the NCO units do with the loop's entries, from the first symbol taken up
after it. The writes of a DMRS symbol whose round a reset can cut are marked
in ``schedule.txt``. If the case asks for the loop and the
module is missing, the run stops with an error.

**Inter-carrier cleanup.** The cleanup is part of the datapath and runs on
every symbol, whatever the case. The pipeline calls
``dfcmodel.fixed.cleanup.clean(tag, allocation, bins_real, bins_imag,
entries, untracked_offset_hz)`` after the loop engine has seen the symbol,
because the estimator snoops the FFT output ahead of the cleanup. Its inputs
are these:

=============================  ==============================================
Argument                       Value
=============================  ==============================================
``tag``, ``allocation``        as passed to the loop engine, the allocation
                               of the symbol's own table slot
``bins_real``, ``bins_imag``   FFT output (6, 2, 1200) of the symbol
``entries``                    the (6, 3) entries (P, F, R) that the NCO
                               loaded for the symbol, from the host schedule
                               or the loop engine's live schedule
``untracked_offset_hz``        UNTRACKED_OFFSET as captured for the symbol,
                               signed Hz
=============================  ==============================================

The cleaned bins go to the mapper, and each link symbol keeps its entries and
its UNTRACKED_OFFSET value (``entries`` and ``untracked_offset``). A case
with ``options.cleanup`` is refused with a ``CaseError``, since no register
turns the cleanup off. ``pipeline.run`` takes a ``cleanup`` argument with
the same signature, which the studies use to measure the chain with the
cleanup bypassed. The model notes then read ``cleanup: replaced by the
caller`` instead of ``cleanup: model``, and ``dfcmodel.vectors`` never
passes one.

**UNTRACKED_OFFSET in force.** The register follows every write to it in the
host program: the setup write of ``untracked_offset_hz``, any fixed write
(``{at, write: [7, value]}``) in the case's ``host`` list, and the write
that restores it after a reset. A write counts 240 local clocks after its
frame starts, like a commit, and an external or local reset clears the
register to zero. The cleanup captures the value for a symbol 16 local
clocks after body sample 0 reaches it, and the model takes that capture at
the nominal clock of body sample 0's line plus 16. A symbol uses the last
write that counts before its capture. For example, a write at body sample
200 of symbol 6 counts about 60 sample times later, so symbol 7 is the
first to use it. A negative value can be given in the case file, and the
host writes it as a 32-bit two's complement word (-1,500 goes out as
``fffffa24``).

Resets
~~~~~~

The testbench applies a ``RESET`` line of ``spi.txt`` at the start of its
sample time t and follows it with one access of its own. Each line holds the
SPI bus for a fixed number of sample times, in which the host program places
nothing else.

============  =====================================  =====================  ========
Domain        Applied by the testbench as            Access after it        Bus held
============  =====================================  =====================  ========
``external``  ``reset_n`` low for 500 ns             ID, read until it      1,400
                                                     answers
``local``     ``ref_clk`` stopped for 2 µs           ID, read until it      1,400
                                                     answers
``loop``      CONTROL written with LOOP_RESET        CONTROL, read back     160
              added to the host-schedule bit         without LOOP_RESET
``spi``       UNTRACKED_OFFSET written, with CS_N    UNTRACKED_OFFSET,      240
              raised after 24 SCK cycles, and with   read back unchanged
              ``irq.cut`` an IRQ_STATUS write of
              ones cut after that many cycles
============  =====================================  =====================  ========

The testbench gives up reading ID after 40 µs, which sets the 1,400.

A local reset never comes alone. Whether ``ref_clk`` stops or the local PLL
loses lock with its reference running (case ``tb_reset_local_pll``), the
lock loss resets the edge clock start-up sequencer, which runs on the loop
clock and restarts the radio edge clock too. The radio domain and the bit slip of
its IDDRX2F cells are therefore reset along with the local and loop domains,
as by the external reset, and the model gives both lines this outcome:

* The receiver leaves frame at line t without counting a loss and relocks at
  the first marker that it can take.
* The link scheduler goes back to idle. Every slot that has not started by t
  is lost, no flywheel symbol is sent, and the next header is the first radio
  symbol after the relock, at its fixed latency.
* The registers, the pending commit and the table slots are cleared. The
  shadow allocation and the stored schedule words are kept. The counters in
  ``summary.json`` count from the last such reset.
* The loop engine's ``reset()`` is called before the first symbol after the
  relock.

After the bus time the host program writes CONTROL again with the
host-schedule bit in a host-schedule case, which sends the 70 stored entries
to the NCO, and with EXTENDED_CP in an extended-CP cell, placed before the
relock marker, and UNTRACKED_OFFSET with the last value written before the
reset, unless that value is zero. The commit for the subframe at which the
receiver relocks is held back until after the bus time, so that subframe is
not stale. In ``tb_reset_external`` the reset falls at
body sample 200 of symbol 4 of subframe 1. Symbols 0 and 1 of subframe 1 are
already on the link, symbols 2 to 13 are lost, and the link goes on with
symbol 0 of subframe 2.

The loop reset acts when its write reaches the local domain, or on the
clock that ``loop_resets`` gives. With the host schedule it changes nothing
on the link, since the engine's entries are dropped and the lock flags are
zero. With the loop schedule the model clears the lock flags, resets the
engine and zeroes the live schedule by the clock rule of *Doppler estimation
and loop engine*, section *Resets* (``LOCK_CLEAR_LEAD``,
``ENTRY_CLEAR_LEAD`` and ``ROUND_RESET_LEAD`` in ``pipeline``). An SPI frame
cut by CS_N changes nothing at all.

The radio domain's own reset request comes from the receiver on every loss,
so a stop or a ``BAD`` burst of four is the way to it.

Interrupt
~~~~~~~~~

``dfcmodel.irq`` follows IRQ_STATUS, IRQ_ENABLE and ``irq_n`` over the
local clock. Every change is given by the window of the edge from which the
register shows it, in local clocks from the start of radio line 0. A bit is
known where every order of the changes that its windows allow gives it one
value, and ``irq_n`` is known where the registers one clock earlier decide
it. The testbench compares ``irq_n`` only in the known stretches, and a read
of either register must find it steady over the read's window, or the case
is refused.

==============================  =============================================
Change                          Window of the edge that shows it
==============================  =============================================
SUBFRAME_START, STALE_SUBFRAME  5 to 29 clocks after the start of the cutoff's
and ALLOC_ERROR                 line, one edge after the cutoff
LATE_SCHEDULE                   the same from the line of prefix sample -64
RADIO_READY                     4 to 28 clocks after the marker line at which
                                the receiver goes in frame
FRAMING_ERROR                   4 to 28 clocks after the line of the error
RADIO_LOST                      -27 to 23 clocks from the end of the last
                                sample time before the loss, and after the
                                last line when the stream ends in frame
IRQ_STATUS or IRQ_ENABLE write  235 to 239.5 clocks after its frame starts
LATE_COMMIT                     one edge after the refused commit
external or local reset         clears both registers and raises ``irq_n``
                                0 to 2 clocks after its line starts (30 for a
                                ``ref_clk`` stop, more when a placed read
                                delays the stop)
IRQ_STATUS or IRQ_ENABLE read   takes the registers as they stand from 77 to
                                83.5 clocks after its frame starts
==============================  =============================================

A change that can only fall inside a clearing reset is dropped. The loop
reset, the radio reset and an SPI frame cut short change nothing in either
register, apart from the RADIO_LOST and RADIO_READY of the loss itself.
In the top-level cases at 0 ppm the cutoff, take-up and relock were seen
12.3 to 14.3 clocks after their lines, a framing error 10.4 to 11.0, a
loss 7.1 (stop) and 9.4 (framing) clocks after the end of its last sample
time, and a write's strobe 238.3 clocks after its frame starts.

``irq`` in a case sets IRQ_ENABLE in the setup (``enable``), which the host
writes again after a clearing reset. ``commit_on_start: true`` replaces the
fixed-time shadow writes and commits of subframes 1 and up: at each cutoff
of subframes 0 to *n* - 2 the host waits for ``irq_n`` to fall, reads
IRQ_STATUS, writes back what it read, writes the shadow words that change
for the next subframe and commits it, each frame right after the one before
(``ON`` lines). The window of the fall is that of SUBFRAME_START plus one
clock, and every following frame's window is that shifted by the frames
before it (2,280 ns for a read and 1,980 ns for a write). ``clears`` are
IRQ_STATUS writes ``{cutoff: j, offset: c, value}`` that the testbench
places ``c`` clocks (0 to 5) after the cutoff clock of case subframe ``j``.
The cutoff's own bits are set on the edge after the cutoff clock, so offset 1
meets them, and the bit stays set. The model then gives ``irq_n`` on eight
clocks from the cutoff clock exactly, and it refuses the case when another
change comes near. ``cut`` makes the testbench end an IRQ_STATUS write of
ones after that many SCK cycles at every SPI frame reset.

Timing that the model leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some outcomes depend on clocks that the model does not fix. The model works
on the nominal clock of each line and allows for these ranges:

=============================  ==============================================
Quantity                       Range
=============================  ==============================================
E(s)                           4 to 28 clocks after the start of the line of
                               body sample 2,047, the sample time and the
                               specification's 24-clock front budget
cutoff                         as E(s), from the line of body sample 0
fall of ``radio_ok``           at most 22 clocks after the last radio clock
                               edge, or 4 clocks after the deframer leaves
                               frame
E(s) after an outage           ±2 clocks against the flywheel, one FIFO
                               crossing at each end
commit                         235 to 239 clocks after its frame starts
UNTRACKED_OFFSET write         as a commit
UNTRACKED_OFFSET capture       the range of the cutoff plus 16 clocks, 20 to
                               44 clocks after the start of the line of body
                               sample 0
relock                         under 2,048 sample times from a restart or a
                               loss to the first marker that can be taken
                               (radio PLL lock, edge clock start-up, FIFO
                               hold-off of 1,024 clocks, 64 legal sample
                               times)
=============================  ==============================================

A case is refused with an ``Ambiguous`` error when its output would depend on
where the RTL falls inside them:

=====================  =======================================================
Rule                   Refused when
=====================  =======================================================
capture                a body starts or ends 16 sample times or less before a
                       loss, except a marker fault at a subframe marker
relock                 a marker that the receiver could take comes 64 to 2,047
                       sample times after a stop, a loss or an external or
                       local reset, or the lead-in is shorter than 2,048
commit                 a commit and a cutoff are less than 64 clocks apart
untracked offset       an UNTRACKED_OFFSET write counts less than 64 clocks
                       from the nominal capture of any symbol
loss                   the link's slots change when the fall of ``radio_ok``
                       moves from 28 clocks before to 22 clocks after the end
                       of the last sample time, where an invalid slot counts
                       by its subframe and symbol numbers alone
relock distance        d = E(r) - V_last, from the nominal clocks, is
                       62 ≤ d < 66 or d_A - 2 ≤ d < d_A + 2, or the slots
                       change when the events after an outage move by
                       ±2 clocks
reset                  an external or local reset comes within 64 clocks of a
                       slot, from its start to its last group
loop reset over SPI    with the loop schedule, the reset comes within 64
                       clocks of any E(s) or take-up (prefix sample -64), or
                       from E(s) + 8,791 to E(s) + 9,407 of a DMRS symbol
                       (E(s) + 8,727 to E(s) + 9,407 in extended CP),
                       where its first mailbox may arrive
placed loop reset      a reset placed at a mailbox may come on either side of
                       the take-up of s + 2 while that symbol's entries are
                       not zero, or a reset placed at another anchor falls
                       in a rule of the row above
loss in a round        a radio loss or clearing reset comes from E(s) of a
                       DMRS symbol to 64 clocks after its mailbox's latest
                       arrival (E(s) + 9,416 in both modes), unless the
                       loss voids the symbol
voided DMRS            a loss comes within 64 clocks of the end of the push
                       of a DMRS symbol, the radio is lost again before a
                       whole body follows the relock, or any other loop
                       reset or radio loss comes from 64 clocks before E(s)
                       of the voided symbol to 64 clocks after the latest
                       arrival of its mailbox after the relock
held round             any loop reset or radio loss comes from 64 clocks
                       before E(s) of the round that ``hold_transfer`` holds
                       to 64 clocks after its last entry
mode write             a write of CONTROL.EXTENDED_CP over SPI that changes
                       the bit counts less than 64 clocks from a cutoff, or
                       from the marker at which the receiver goes in frame,
                       or a placed write names a subframe whose cutoff the
                       receiver never reaches in frame
=====================  =======================================================

The relock distance rule is the one of *Baseband link scheduler*, section
*Relock*. E_last, from which the flywheel counts, and E(r) each carry the
±1 clock of the FIFO crossing, so a relock within 2 clocks of the 64 or
d_A limit can go either way. A whole d from 62 to 65 or from d_A - 2 to
d_A + 1 is refused. d_A is 6,408 for every pair of prefix modes, because
both have the same delay, so the second window is always 6,406 to 6,409.
V_last and *r* are in different modes whenever the flywheel's mode differs
from the mode fixed for the relock subframe, including a loss after the
cutoff that fixed a change and before the first symbol of the new mode, and
only the periods differ then. A radio that comes back on its old
timing after a clean stop lands on a flywheel event, with d near 0 or near a
whole symbol period, and is modelled. For example, ``radio_loss`` without its drift and with the radio
back 15, 16 and 17 sample times late gives d = 60, 64 and 68. The first
replaces the flywheel symbol, the second is refused and the third is dropped.

A marker fault at a subframe marker (a wrong_type marker, or the second
wrong number in a row) ends the frame in the sample time right after body
sample 2,047 of symbol 13 (11 in extended CP). The deframer finds it in clock 2 or 3 of that
sample time, one to one and a half local clocks after it wrote the last
sample, and the two cross to the local side through synchronizers of the
same length. Whether symbol 13 gets its E(s) with ``radio_ok`` still 1, or
loses it to the fall and gets a flywheel event instead, depends on the
clock phases. Either way its slot is invalid with the same numbers, so the
model runs the loss rule above with invalid slots compared by their numbers,
and lists such a slot as a flywheel slot. The testbench then compares its
header and REs but does not time it. In ``tb_wrong_number_twice``, for
example, symbol 13 of subframe 3 is a radio slot at the latest fall of
``radio_ok`` and a flywheel slot at the earliest. A loss one sample time
after any other body is still refused under the capture rule.

The reset rule is there because the testbench cannot check a symbol that a
reset cuts off. The link is idle for 2,360 clocks between slots, from
46 sample times before the end of a body to 544 after it when the next CP is
short. An external or local reset at body sample 200 of a symbol with a short
CP is 344 sample times into that gap, which is where the ``tb_reset`` cases
put theirs.


Floating-point reference and SNR
--------------------------------

``reference.grid`` is the same chain in floating point: ideal derotation by a
given offset and rate, removal of the half-subcarrier term with the restart at
every body, an exact FFT divided by 2,048, and no cleanup. Its output is in RE
units, and a fixed-point bin is about 16 times larger
(``FIXED_BIN_SCALE``). Because it has no cleanup, the fixed chain is
compared with it only with the cleanup bypassed.

The SNR of a user is measured on its data REs. For every slot and antenna we
fit one least-squares complex gain g over the user's data REs of that slot,

.. math::

   g = \frac{\sum y s^*}{\sum |s|^2}, \qquad
   \mathrm{SNR} = 10 \log_{10}
   \frac{\sum |g s|^2}{\sum |y - g s|^2}

where *y* is the received RE and *s* is the user's RE after its own channel
and timing offset, without Doppler, noise or other users. The sums of the
last fraction run over every slot and antenna of the measurement. Because
*s* carries the channel, a selective channel or a timing offset costs nothing
by itself, and the measure sees noise, leakage from other users, residual
Doppler and fixed-point error. The same function is used for a run with
Doppler and for the same run without it.


Host program
------------

``host`` turns the case into a list of host accesses on the SPI bus, each
tied to a radio sample time. The register addresses are those of *Interface*.
The setup, in the lead-in, is:

#. a read of ID, expecting ``CA7ADFC0``,
#. CONTROL with the host-schedule bit (bit 0) set when the case uses the host
   schedule and EXTENDED_CP (bit 2) when it sets ``extended_cp``, written
   when either is set,
#. UNTRACKED_OFFSET,
#. all 14 schedule entries of every path that carries a tracked user,
#. all seven shadow words of all five users for the first subframe,
#. COMMIT with the first subframe number.

For every later subframe *j*, the shadow words that change and the commit for
*j* are sent between body sample 0 of symbol 0 of subframe *j* - 1 and the
same point of subframe *j*, with a guard of 256 sample times at both ends.
Schedule words that change are sent between body sample 0 of their symbol in
subframe *j* - 1 and in subframe *j*, with the same guard, so a write never
lands near the body start that reads it. Body sample 0 lies where the
subframe's own prefix mode puts it, and an extended-CP subframe keeps the
entries of symbols 12 and 13 of the subframe before, which it never takes
up, so they cause no write; a normal-CP subframe after an extended one
sends them from body sample 0 of its predecessor's symbol 0. The mode changes
of the case are fixed accesses at their own times. The registers pass an entry to the
NCO when its word 2 is written, so a changed entry always ends with a write
of word 2, even when only words 0 and 1 differ. A late commit is sent 256 sample
times after the boundary of its subframe.

The windows are taken on the scenario's time line, so the host keeps writing
through a radio loss as a baseband would. Accesses are placed earliest
deadline first, 80 sample times (2.6 µs) apart. A 48-bit write frame at
25 MHz takes 60 sample times. A fixed access from the case keeps its time,
and a ``RESET`` line keeps the bus for the time given in *Resets*, after
which an external or local reset is followed by the writes that restore the
registers. The placement fails with an error if any access would miss its
window. The lead-in is 256 sample times plus one slot per setup access, at
least 2,048, plus a guard of 256.


Vector files
------------

``python3 -m dfcmodel.vectors CASE OUTPUT`` writes four files into the OUTPUT
folder. It is run from the repository root with ``PYTHONPATH=model``, for
example::

   PYTHONPATH=model python3 -m dfcmodel.vectors tests/cases/smoke.yaml build/vectors/smoke

In every text file a line that starts with ``#`` is a comment. The first line
of each file is a comment naming the generator and the case.

**radio.txt** has one line per radio sample time and event lines between
them. A sample line is ``I0 Q0 I1 Q1 M``, each word four hexadecimal digits
of a 16-bit two's complement value, and M is 0 for a normal sample, 1 for the
marker ``0110`` and 2 for the marker ``1001``. These fall on the first
sample of a subframe and of subframe 0 unless a marker event moved them. A marker
line (M of 1 or 2) has a sixth field, the group 0 to 15 that clock 3 of the
frame lane carries, which is the subframe number unless a number event
or marker event
changed it, for example ``0000 0000 0000 0000 1 3``. The
testbench sends the words on the data lanes and the frame lane groups of the
specification's radio link frame that belong to M and the number. Sample
lines are numbered from 0 in file order, counting neither comments nor event
lines, and this number is the sample time used in the other files. An event
line acts before the sample line that follows it:

=============  ================================================================
Line           Testbench action
=============  ================================================================
``STOP n``     the forwarded clock and all lanes stop for n nominal sample
               times, then the stream continues with the next sample line
``BAD n``      the next n sample times carry ``0101`` on the frame lane in
               clock 1 instead of ``0000``, data unchanged
``PPM x``      the forwarded clock runs x parts per million fast (negative is
               slow) against nominal from here on
=============  ================================================================

The stream starts with the lead-in, zero samples with M = 0, and the first
subframe begins at the line given as ``lead_in`` in the summary. A stop
drops the scenario samples that the radio would have sent meanwhile, so the
radio comes back on its own time line, unless the case gives the stop a
``drop``. The subframe number of a marker line therefore cannot be counted
from the line number and must be taken from its sixth field.

**spi.txt** has one host access per line, in order of time:

==================================  =============================================
Line                                Access
==================================  =============================================
``AT t W aaaa dddddddd``            write data d to word address a
``AT t R aaaa eeeeeeee``            read word address a and compare with e
``AT t R aaaa -``                   read and do not compare
``AT t RESET domain``               reset ``external``, ``local``, ``loop`` or
                                    ``spi`` as in *Resets*
``ON IRQ low high``                 wait for ``irq_n`` to fall, which must come
                                    between local clocks *low* and *high*
``ON R aaaa eeeeeeee``              read at once and compare with e
``ON C aaaa eeeeeeee``              write back the value just read (e is the
                                    model's)
``ON W aaaa dddddddd``              write at once
==================================  =============================================

*t* is the sample time at which the access starts (its CS_N falling edge).
An ``ON`` line follows the line before it at once, and its place in the file
is that of the model's earliest estimate of its sample time.
Addresses and data are hexadecimal. Accesses are at least 80 sample times
apart, and the bus is free for the time of *Resets* after a ``RESET`` line.

**expect.txt** lists every link symbol that the testbench must see, in order.
Each symbol is a header line followed by 2,400 lines of one RE word each:

.. code-block:: text

   H c5008000 00000000 00000000 12559
   00010005
   ...

The header line holds the three header words in hexadecimal and, last, the
sample time (decimal) of the radio symbol's body sample 2,047, which is the
sample behind E(s). A flywheel symbol has ``-`` there, since no radio sample
stands behind it. The RE words are eight hexadecimal digits in link order,
subcarrier 0 to 1,199 and antenna 0 then 1. The testbench checks that each
symbol's first header group leaves at the fixed latency from that sample,
and it ignores link symbols after the last one listed. The list ends with the
last radio symbol of the case's own subframes.

**irq.txt** gives the interrupt of *Interrupt*: ``L from to level`` for
every stretch of local clocks (from the start of radio line 0) in which
``irq_n`` is known, ``to`` being -1 for the end of the run, ``F line aaaa
vvvvvvvv`` for the reads of IRQ_STATUS and IRQ_ENABLE with which the
testbench starts its reads at the end, and ``P subframe offset
vvvvvvvv pattern`` for each IRQ_STATUS write placed after a cutoff, with
``irq_n`` on the cutoff clock and the seven clocks after it.

**summary.json** holds the case name, the number of symbols listed, how many
are valid, invalid, flywheel and valid but stale, the lead-in, the number of
sample lines, the sample time of the first symbol's E(s), the number of host
accesses, the expected status counts (commits accepted and refused, framing
errors counted in frame, radio losses, late schedules), the resets with their
sample times and the model notes (schedule source, cleanup). The status counts
start from the last external or local reset, since such a reset clears the
counters. The late schedules are the symbols that the model finds late (see
*Late flag*), one count for each take-up, whether or not the symbol is later
sent valid. The testbench reads the counters from ``pipeline.STATUS_LEAD`` =
640 sample times before the end of the radio stream, so a late take-up in
that stretch could fall on either side of the read and is refused.


Unit vectors in extended CP
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit testbenches make their vectors with their own generators,
``tb/unit/UNIT/make_vectors.py``, in normal CP. ``python3 -m
dfcmodel.unit_vectors UNIT [--extended] ARGUMENTS`` loads that generator
unchanged. Without ``--extended`` it runs it with the same arguments and
writes the same files, and with ``--extended`` it writes the unit's vectors in
extended CP in the same formats, reusing the generator's scenario, reference
and writers with the extended figures in place of the normal ones. Run from
the repository root with ``PYTHONPATH=model``; ``make vectors-extended``
writes every unit's extended vectors into ``build/vectors_extended``:

=============  ==============================  ===================================================
Unit           Arguments                       In extended CP
=============  ==============================  ===================================================
``nco``        ``--out``, ``--seed``           a normal-CP symbol 13, then two whole subframes of
                                               12 symbols at the extended cadence (1,788 idle
                                               clocks after a body), then the edge cases on
                                               symbols 0 to 11: writes to the entry in progress,
                                               reset in a body, write on a take-up, body without
                                               prefix, short prefix, reset in a prefix, clear
                                               before, on and after a take-up, writes around a
                                               clear; at the end a symbol 11 followed by normal-CP
                                               symbols 0 and 1. Entries 12 and 13 are written and
                                               never taken up in extended CP
``fft``        ``--case`` (realistic, tones,   symbols 8,192 + 2,048 clocks apart, the flush of
               wrap, short), ``--out``,        1,536 words after each, ``DEADLINE 8832``, tags
               ``--seed``                      with bit 11
``estimator``  ``--unit``, ``--out``,          ``tests/cases/estimator_mix_extended.yaml`` (or
               ``--case``                      another extended case): frames on the extended
                                               grid in the flushed order (bin positions 4 to
                                               1,539 right after the DC bins), references on
                                               symbols 1 and 7, mailboxes of DMRS 2 and 8, tags
                                               with bit 11
``cleanup``    ``--out``, ``--seed``           the generator's 11 symbols, whose bins stand for
                                               either mode, and 5 symbols from the extended chain
                                               of ``ext_five_users`` and ``ext_mode_change`` (bins
                                               folded from CP samples 448 to 511, the loop's
                                               entries); the window is E(s) + 8,961 to 10,879,
                                               as in normal CP
``loop``       ``--out``, ``--seed``           the generator's plan on DMRS 2 and 8, six entries a
                                               round, mailboxes at E(s) + 9,344 (late ones at
                                               22,400, placed ones at 18,216), mailbox tags with
                                               bit 11; the reset-release sweep is left to normal CP
``link``       case, folder, ``--seed``        the generator's cases with CP 512, period 10,240,
                                               12 symbols, bin_done 1,536 clocks earlier for the
                                               flush, slots at E(s) + 10,944, bin_done by
                                               E(s) + 8,960, flywheel events sent up to V +
                                               10,879, header bit 7 and tags with bit 11; the
                                               summary compares the slots with
                                               ``dfcmodel.fixed.link.schedule_slots`` in extended
                                               CP
=============  ==============================  ===================================================

Every extended folder also holds ``prefix_mode.txt``, a comment line and
``extended 1`` followed by the unit's extended figures (CP, cadence, delays),
because the stimulus formats of the loop and link testbenches have no field
for the prefix mode. A tag in the files is the specification's 12-bit tag
{extended, stale, slot, subframe, symbol}, with bit 11 set, apart from the
NCO's normal-CP symbols at a change of mode.

The NCO, FFT and cleanup testbenches run these vectors with ``make extended``
in their folders, and ``make extended-selftest`` plants the generator's own
errors into the extended vectors (``--mutation``, with the generator's names)
and passes only if each is caught. The FFT testbench drives and
expects 12-bit tags, and counts a tag that comes back without bit 11 apart
from the other errors, so its selftest counts a plant as caught only when
another error is reported. The cleanup testbench takes its period and the
flushed order of the bins from ``prefix_mode.txt`` and checks that the
window given there is the one of normal CP. The estimator, loop and link
testbenches still read 11-bit tags and time their streams in normal CP.

NCO vectors
~~~~~~~~~~~

The NCO testbench reads one stimulus line per clock and one file of
expected stream bus outputs per unit, in both modes. A stimulus line holds
the following fields, in hexadecimal and separated by spaces: ``rst``,
``smp_valid``, ``smp_prefix``, ``smp_index``, ``smp_symbol``,
``smp_subframe``, ``smp_tag_slot``, ``smp_tag_stale``, ``smp_extended``,
``smp_data`` (16 digits), ``sched_we``, ``sched_path``, ``sched_symbol``,
``sched_data`` (22 digits) and ``sched_clear``. An expected line holds the
stimulus line number of the sample (counted from 0), the stream, the index,
the 12-bit tag in hexadecimal and the two output parts in decimal. The
testbench expects that output exactly 17 clocks plus the stream number after
the sample's line.

The tag is taken at body sample 0 only, so every other sample carries
random tag fields, the mode bit among them. In the normal-CP vectors every
body sample 0 has ``smp_extended`` = 0, and in the extended vectors it is 1
except for the normal-CP symbols at the two changes of mode. The planted
errors of the mode are listed below. The first is caught in both modes, the
other two only in extended CP, since they leave normal-CP vectors unchanged.
A plant counts as caught only when the testbench reports a wrong, missing or
extra output, not when it stops on a line that it cannot read.

=====================  ========================================================
Plant                  Expected tag
=====================  ========================================================
``mode_at_take_up``    mode from the prefix start of a whole prefix
``tag_without_mode``   bit 11 always 0
``mode_held``          mode of the first body sample 0 after a reset, kept
                       until the next reset
=====================  ========================================================

ROM images
----------

``model/gen_tables.py`` writes the ROM images of the RTL from
``dfcmodel.fixed.tables`` into ``rtl/gen/``. Each file starts with two ``//``
comment lines, which ``$readmemh`` skips in Yosys (``read_slang``), Icarus
and Verilator.

====================  =======  ==================================================
File                  Lines    Word
====================  =======  ==================================================
``nco_sine.hex``      1,024    T[i], 18 bits, five hexadecimal digits
``fft_twiddle.hex``   2,048    {w_r(e), w_i(e)}, 18 bits each in two's
                               complement, nine hexadecimal digits
====================  =======  ==================================================

``python3 model/gen_tables.py --check`` exits with 1 if a committed image
differs from what the generator writes.


Tests
-----

The unit tests run with ``cd model && python3 -m pytest -q``. The bounds that
they check are these:

===========================  ===================================================
Check                        Bound
===========================  ===================================================
closed-form NCO phase        equal to the sample-by-sample recursion for edge
                             and random entries
derotator against exact      \|y - 2x e^{-jθ}\| ≤ \|x\| (π/2048 + 3 × 10⁻⁵)
rotation                     + 0.71 LSB, mean phase error below 10⁻⁵ rad
host schedule entry          NCO phase within 2 × 10⁻⁶ turn of the Doppler
                             phase over a body, anywhere in 10 ms
FFT against exact DFT/256    at 8,192 LSB RMS per part input, error below
                             1.5 LSB RMS and 12 LSB worst
Zadoff-Chu                   unit magnitude, zero periodic autocorrelation at
                             every nonzero shift, cyclic shifts orthogonal
fixed chain against float    user SNR within 0.05 dB on the smoke case,
                             cleanup bypassed
cleanup in the chain         link words equal to a sample-by-sample NCO, one
                             FFT per stream and ``clean`` with the symbol's
                             entries, with only tracked users' REs changed
UNTRACKED_OFFSET             used from the first symbol whose capture follows
                             the write, a write 16 clocks from a capture
                             refused, the last value restored after an
                             external reset, negative values sent as 32-bit
                             words, ``options.cleanup`` refused
untracked users only         SNR of path 5 within 0.05 dB of the direct FFT,
                             and within 0.3 dB of the case SNR at 0 Hz
mapper, link, receiver       exact (owner rule, rounding, round trips)
link scheduler               the clock numbers of the link specification's
                             examples (loss, late loss report, relock
                             accepted and dropped)
receiver framing             in frame at the first marker of any subframe after
                             64 legal sample times and not after 63, the error
                             count restarting at a marker, marker faults,
                             one wrong subframe number marking symbol 0
                             invalid and two in a row a marker fault,
                             relock at the next marker, the relock range
marker events                a stray marker in a body takes the receiver out
                             of frame at its sample time, leaves the later
                             markers' numbers alone and clears the lock flags
                             and loop entries up to the relock, and a
                             wrong_type marker in frame is refused
relock distance              d of 60, 68, 6,404 and 6,412 modelled with the
                             right outcome, 64 and 6,408 refused
resets                       after an external or local reset the link resumes
                             at the relock with the counters restarted, a loop
                             or SPI frame reset leaves every symbol unchanged,
                             and a reset in a slot or an SPI loop reset near
                             a take-up, an E(s) or a DMRS mailbox is
                             refused; a placed loop reset one clock before,
                             on and after each deciding clock is decided
commits                      every commit of the program copies the allocation
                             of the subframe it names
late flag of a held          an entry in force up to the clock before the
transfer                     take-up; the held round's s + 3 late only from one
                             clock after the deadline (-1, 0, +1 and +18), with
                             the new entries and lock flags; the old entry of
                             user 4 from +19; s + 4 late as well when the last
                             entry misses its take-up; holds that the model
                             cannot place, and a placed or SPI loop reset
                             near the held round, refused
NCO schedule table           a clear one clock before a take-up reads zero, one
                             on its clock comes after the read, a write on the
                             clock of a clear is cleared, a reset drops a write
                             but not a clear
extended CP, units           frame of 12 symbols, CP samples 0 to 447 dropped
                             and 448 to 511 written as the prefix tail, the mode
                             taken at the lock marker and at each cutoff, a
                             write 63 clocks from a cutoff refused and 64 taken,
                             512-sample prefixes and DMRS 2 and 8 in the signal,
                             host entries within 1.5/4,096 turn, the six-entry
                             round and the round before a change with Δ and L
                             of the specification's examples, propagation by
                             14,256 samples and the reference dropped at a
                             change, header bit 7, link delay 10,944, flywheel
                             of 12 symbols of 10,240 clocks, relock from d_A of
                             6,408 for every pair of modes, SNR slots of 6
                             symbols
extended CP, pipeline        (``ext_five_users``, ``ext_radio_loss``,
                             ``ext_mode_change``) every symbol's slot at the
                             one delay and the gaps at a change of 10,240 and
                             8,832 clocks; every DMRS round of
                             five users in force at s + 3, 22,276 clocks after
                             E(s); radio loss flagged on the next header within
                             10,245 clocks and relock; both changes with
                             traffic, the last old symbol invalid, no pair
                             across a change and lock kept; placed writes -2,
                             -1, 0 and +1 clocks from a cutoff; the mode
                             restored before the relock after reset_n
unit vectors                 without ``--extended`` the same files as the
                             testbench generators; with it, the extended
                             deadline, cadence, tags, six-entry rounds and
                             symbols 0 to 11, and link slots equal to the
                             model's extended scheduler
===========================  ===================================================
