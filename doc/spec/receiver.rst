Radio link receiver
===================

The receiver turns the five radio lanes into the local sample stream. Each
lane goes through a DELAYG and an IDDRX2F on the 245.76 MHz radio edge clock,
which gives one 4-bit group per lane and radio clock. The deframer in the
radio domain aligns the groups, finds the sample times and subframes on the
frame lane, drops all but the last 64 samples of each cyclic prefix and
writes those and every body sample into a dual-clock FIFO. The local side
reads the samples out as they arrive and drives the sample stream to the
three NCO units, which use the 64 prefix samples for the receive window.
Every other consumer sees the body alone. A monitor in the local
domain watches the radio PLL, the radio clock and the deframer, and when the
radio goes away it resets the radio side and empties the FIFO, then brings
the stream back by itself once the radio returns.

The frame lane, the word layout and the frame timing are those of the
*Uplink Doppler compensator specification*, sections *Frame timing*, *Radio
link frame* and *Local sample stream*. This document settles the rules that
those sections leave open.

==================  =================================================================
Module              Contents
==================  =================================================================
``radio_rx``        DELAYG and IDDRX2F per lane, clock activity divider, top of the unit
``rx_deframer``     bit slip, acquisition, frame tracking, CP trimming (radio domain)
``rx_fifo``         dual-clock FIFO in three DP16KD, Gray pointers, read spacing
``rx_monitor``      radio loss detection, radio reset request, FIFO hold-off (local)
==================  =================================================================


Ports
-----

=========================  ===  ======  =============================================
Port                       Dir  Domain  Function
=========================  ===  ======  =============================================
``radio_sclk``             in   radio   122.88 MHz, from the radio PLL through CLKDIVF
``radio_eclk``             in   radio   245.76 MHz capture edge clock
``radio_rst``              in   radio   radio domain reset, synchronous release
``radio_ddr_rst``          in   radio   IDDRX2F reset from the edge clock start-up
``radio_pll_lock``         in   none    radio PLL LOCK, asynchronous
``radio_data[3:0]``        in   pins    data lanes, straight from the LVDS inputs
``radio_frame``            in   pins    frame lane, straight from the LVDS input
``local_clk``              in   local   122.88 MHz
``local_rst``              in   local   local domain reset
``radio_reset_request``    out  local   level, asks for a radio domain reset
``smp_valid``              out  local   one clock per sample, at least 4 apart
``smp_data[63:0]``         out  local   I ant0, Q ant0, I ant1, Q ant1, I ant0 on top
``smp_prefix``             out  local   1 for the 64 prefix samples ahead of a body
``smp_index[10:0]``        out  local   body sample index n, 1,984 to 2,047 in the prefix
``smp_symbol[3:0]``        out  local   symbol 0 to 13, or 0 to 11 in extended CP
``smp_subframe[3:0]``      out  local   subframe 0 to 9
``smp_invalid``            out  local   1 for every sample of a symbol that the link must send invalid
``smp_extended``           out  local   1 for every sample of an extended-CP subframe
``next_extended``          in   local   prefix mode of the next subframe, from the register block
``radio_ok``               out  local   in frame, radio clock clean and FIFO running
``radio_lost_pulse``       out  local   one clock when ``radio_ok`` falls
``framing_error_pulse``    out  local   one clock per framing error in frame
``in_frame``               out  local   deframer in frame, synchronized
``fifo_level[9:0]``        out  local   FIFO words as the read side sees them
``radio_pll_lock_sync``    out  local   ``radio_pll_lock``, synchronized
=========================  ===  ======  =============================================

``smp_tag_slot`` and ``smp_tag_stale`` are not outputs of the receiver. The
allocation table watches the stream and drives them itself, valid on the
clock where ``smp_valid`` is 1 and ``smp_index`` is 0, and held for the
symbol. The receiver's stream has no output register beyond the FIFO's own,
so the allocation table sees a sample on the same clock as the NCO units.
The top level masks ``smp_valid`` with ``smp_prefix`` for the allocation
table, the loop engine, the estimators, the cleanup units and the link, so
their stream and E(s) are those of a receiver without the window.

The DELAYG settings are the parameters ``DATA_DELAY`` (7 bits per data lane,
lane 0 in bits 6:0) and ``FRAME_DELAY``. How they are chosen is in *Pins,
banks and clocks*, section *DELAYG trims*.


Capture and bit slip
--------------------

IDDRX2F output Q0 is the first bit received, so a lane group is {Q0, Q1, Q2,
Q3} with Q0 as its MSB. The groups are registered once in the fabric. The
data word is lane 0 to lane 3 from the top down, and four words in a row make
a sample, I of antenna 0 first.

After a reset the deframer hunts for ``1111`` on the frame lane. If none shows
within 8 radio clocks, it pulses ALIGNWD for one clock on all five IDDRX2F
cells together, which moves every lane's group boundary by one bit, waits 16
clocks for the slip to settle and hunts again. Three slips at most reach any
alignment. A ``1111`` also marks clock 0 of a sample time, so word alignment
needs no slip of its own. In the testbench, for example, lanes that run 0, 1,
2 and 3 bit slots behind the forwarded clock edge need 3, 2, 1 and 0 slips.

The slip is held in the IDDRX2F cells, which only ``radio_ddr_rst`` clears. A
reset of the radio domain alone leaves it, so the hunt after such a reset
finds ``1111`` at once.


Acquisition
-----------

From the first ``1111`` the deframer counts clocks 0 to 3 and checks every
group against the legal values:

=======  =========================================================
Clock c  Legal groups
=======  =========================================================
0        ``1111``
1        ``0000``
2        ``0000``, ``1001``, ``0110``
3        ``0000`` after ``0000`` or ``1001`` in clock 2,
         ``0001`` to ``1001`` after ``0110`` in clock 2
=======  =========================================================

Any other group sends it back to the hunt, which first looks for ``1111``
again without slipping. A subframe marker is a sample time with ``1001`` or
``0110`` in clock 2. Once 64 sample times in a row have been legal, the next
legal marker puts the receiver in frame, and the subframe number is taken
from clock 3 of that marker. The marker's sample time is CP sample 0 of
symbol 0. The 64 legal sample times must be complete before the marker's
sample time starts. A relock therefore waits at most one subframe (1 ms)
plus 64 sample times for its marker, whatever the subframe.

A subframe number in clock 3 that runs into the next ``1111`` can make the
hunt take a wrong bit alignment for a moment. The next group is then illegal,
so the deframer is back in the hunt within a sample time and never in frame
on it.


Frame tracking
--------------

In frame the deframer counts CP and body samples, symbols and subframes
itself, in the prefix mode of the subframe (see *Prefix mode* below). In
normal CP symbols 0 and 7 have 160 CP samples and the others 144, and a
subframe has 14 symbols. In extended CP each of its 12 symbols has 512 CP
samples. The frame lane is the same in both modes, and the deframer expects
these groups:

=======  ============================================  ====================
Clock c  First sample of a subframe                    Any other sample
=======  ============================================  ====================
0        ``1111``                                      ``1111``
1        ``0000``                                      ``0000``
2        ``1001`` for subframe 0, ``0110`` otherwise   ``0000``
3        the subframe number                           ``0000``
=======  ============================================  ====================

A group that differs from the expected one is handled in one of two ways.

* A marker fault is ``0000``, ``1001`` or ``0110`` in clock 2 where the count
  expects another of these three, or a wrong subframe number at the second of
  two markers in a row (see below). It takes the receiver out of frame at
  once.
* Every other wrong group is a framing error. A sample time with one or more
  wrong groups counts as one framing error. The count restarts at the first
  sample of each counted subframe, and the fourth framing error within one
  counted subframe takes the receiver out of frame.

A marker fault also counts as one framing error on ``framing_error_pulse``.
For example, a bit error that turns the marker ``1001`` into ``1000`` is a
framing error, while ``0110`` in the middle of a symbol is a marker fault.

A marker in its place whose clock 3 holds any group other than the counted
subframe number is most likely a bit error, since a marker in the wrong place
would take at least two. The receiver counts that sample time as a framing
error, the first of the new subframe, and stays in frame. It keeps its own
subframe number and leaves the loops alone, but it writes every word of that
subframe's symbol 0, the 64 prefix words and the body, with the invalid bit
set, so the link sends the symbol with valid = 0. Clock 3 is checked whatever
clock 2 held, unless clock 2 was already a marker fault. If the marker of the
next counted subframe has a wrong number as well, that is a marker fault. A
marker with the right number ends the run, and so does the marker at which
the receiver goes into frame.

We leave frame at the second wrong number in a row. Bit errors alone give a
wrong number at a marker with a probability of about 4p at a bit error rate
p, so at 10\ :sup:`-12` two in a row come about once in 10\ :sup:`19` s. A
radio that has really renumbered its subframes on the old timing repeats the
wrong number at every marker, and the second one catches it 1 ms after the
first, the earliest point at which it can be told from a single bit error.
Waiting for a third would only send another subframe under the receiver's
numbers. In that one subframe symbols 1 to 13 (1 to 11 in extended CP) still
go out valid with the receiver's subframe number.

For example, with the count at subframe 3, a marker ``0110`` that carries 7
(``0111``) in clock 3 gives one framing error, symbol 0 of subframe 3 goes
out invalid and symbols 1 to 13 of subframe 3 go out as usual. If the marker
of subframe 4 then carries 4, nothing more happens, and if it carries 8 or
any other wrong group the receiver leaves frame there.

The deframer also leaves frame when the FIFO is full at a write (see below).
Every body sample is written with its index *n*, symbol and subframe. The
last 64 CP samples of each symbol come first, with the prefix bit set, the
symbol and subframe of the body that follows and *n* = 1,984 to 2,047, which
is the body position they repeat. CP sample 96 of a long CP (80 of a short
one, 448 of an extended one) is therefore written as prefix sample -64 with
*n* = 1,984.

Prefix mode
~~~~~~~~~~~

The deframer takes the prefix mode from the register block, through a
two-flop ``sync_level`` on ``next_extended``, never from the link. It takes
the level on the first CP sample of the last symbol of each subframe
(symbol 13 or 11) as the mode of the next subframe, and at the marker at
which it goes in frame as the mode of that subframe. The register block only
changes ``next_extended`` at a cutoff or while the receiver is out of frame,
so in frame the level has been settled for at least 27,600 sample times when
it is taken (*Uplink Doppler compensator specification*, section *Prefix
mode change*).

The mode goes into every FIFO word of the subframe, prefix words included.
When the next subframe's mode differs from the current one, the deframer
also sets the invalid bit on every word of the current subframe's last
symbol, so the link sends it with valid = 0. Out of frame the level is not
used, and a change of mode never counts as a framing error, because the
markers keep coming 30,720 samples apart.

For example, in a normal subframe 4 whose successor runs extended CP, the
deframer takes the mode at CP sample 0 of symbol 13, writes symbol 13's 64
prefix words and 2,048 body words invalid, expects the marker of subframe 5
30,720 samples after that of subframe 4, and then drops CP samples 0 to 447
of each of the 12 symbols of subframe 5. A sample
time that ends the receiver's time in frame is not written, and out of frame
nothing is written.


Sample FIFO
-----------

A FIFO word is 86 bits:

=========  ======================================
Bits       Field
=========  ======================================
85         prefix mode, as ``smp_extended``
84         invalid, as ``smp_invalid``
83:20      sample, as ``smp_data``
19         prefix, as ``smp_prefix``
18:8       sample index *n*
7:4        symbol
3:0        subframe
=========  ======================================

The FIFO is 512 words deep in three DP16KD in their 512 × 36 mode, one fewer
than the requirements allow the unit. The three blocks hold 108 bits, so the
mode bit costs no block. We derive the depth as follows. The
writer adds one word every 4 radio clocks from prefix sample -64 to the end
of the body, a run of 2,112 words, and nothing in the first 80 (short CP) or
96 (long CP) sample times of the next CP. The reader takes one word every
4 local clocks at most. With the radio 100 ppm fast, a run brings
2,112 × 10⁻⁴ = 0.21 words more than the reader can take in the same time,
and the idle part of the next CP clears them. A word is on the stream at most
4.85 local clocks after it was written, so the FIFO never holds more than
2 words in normal operation. The 86-bit word needs three DP16KD whatever the
depth up to 512, so we take the full 512, and the margin is 510 words. The
FIFO fills only if the radio runs more than 3.8 % fast, since a backlog of
2,112 δ / (1 + δ) words per run outgrows the 80 / (1 + δ) that the idle part
of a short CP drains once δ exceeds 80 / 2,112. In extended CP the idle part
is 448 sample times, so the same argument needs the radio 21 % fast
(448 / 2,112) before the FIFO fills.

The reader keeps the local stream's timing. A body sample is read within a
clock of when it would be read without the prefix, because the reader is
never more than 0.85 clocks behind the writer, so E(s) keeps its bound below
and every fixed latency still counts from it. The prefix uses 256 of the 576 clocks
(640 for a long CP, 2,048 for an extended CP) that a symbol period leaves
beyond its 2,048 body samples, so 320 clocks (384, 1,792) of idle stream
remain per symbol.

After a reset of its write side, the FIFO accepts a word only from the next
prefix sample -64 on, so the reader never gets the tail of a symbol and
every body comes with its whole prefix. A write
that finds the FIFO full is dropped, and the deframer leaves frame, which the
monitor handles as a radio loss.

The read side takes a word as soon as the synchronized write pointer shows
one, but never sooner than four local clocks after the previous read.
``smp_valid`` follows two clocks after the read. The time from the radio
clock edge that writes a word to the clock where its ``smp_valid`` is 1 is
3 to 4 local clocks, depending on the phase of the two clocks, plus up to
0.85 clocks of backlog at the end of a body with the radio 100 ppm fast.
Two consecutive symbol events E(s) and E(s + 1) are therefore within 2 clocks
of the symbol period in local clocks (8,768 or 8,832 by the symbol number of
s + 1). When *s* + 1 is an extended-CP symbol the period is 10,240 clocks, and
100 ppm of it is 1.02 clocks, so the two events are again within 2 clocks of
it, 10,238 to 10,242 clocks apart (*Uplink Doppler compensator
specification*, section *FFT*).

Each pointer crosses in Gray code through a two-flop ``sync_level``, driven
straight from a flop. The read side's view of the write pointer jumps when
the write side is reset, so the read side trusts it only after the hold-off
below.


Radio loss and relock
---------------------

The monitor counts the radio as lost when any of the following occurs while
the FIFO is running (``radio_ok`` need not be 1). Each bound is from the
named event to the local clock where ``radio_ok`` is 0.

==================================  ======================================  ============
Cause                               Counted from                            Bound
==================================  ======================================  ============
radio PLL lock falls                ``radio_pll_lock`` falling              5 clocks
radio clock stops                   last rising edge of ``radio_sclk``      22 clocks
deframer leaves frame               deframer's ``in_frame`` falling         4 clocks
==================================  ======================================  ============

The clock check watches bit 2 of a free-running 3-bit counter on
``radio_sclk``, which toggles every 4 radio clocks. The counter has no reset,
so it keeps running while the radio domain is held in reset. No toggle for
16 local clocks counts as a stopped clock. Normal toggles reach the monitor at
most 5 local clocks apart, so a running clock is never taken for a stopped
one. The last toggle comes on the last edge at the latest, and from there the
bound is 3 clocks of synchronizer (one more if the first flop goes
metastable), one clock of edge detection, 16 clocks of timeout and two
registers, 22 clocks in all. The lock and frame bounds are made up the same
way from the synchronizer and the registers behind it.

On a loss:

* ``radio_ok`` falls and ``radio_lost_pulse`` is 1 for one clock.
* ``radio_reset_request`` is 1 for 17 local clocks. The clocking logic asserts
  the radio domain reset from it at once and releases it on ``radio_sclk``.
* The FIFO is held. The read side stops at once, and a word already read is
  not output, so the symbol in progress on the stream is cut short. The write
  side is reset through a reset synchronizer into the radio domain.

The FIFO stays held until the radio clock has run cleanly for more than
1,024 local clocks in a row, which means ``radio_pll_lock_sync`` at 1 and no
gap of 16 clocks in the toggle. Any unclean clock restarts the count. By
then the write side has been reset and its pointer is back to zero on the
read side, so the first read after the hold-off finds both pointers at zero.
The hold-off starts after the reset request, so the FIFO is held for at least
1,042 local clocks (8.5 µs) after a loss.

Relock needs no host action. After the radio returns, it takes the radio
PLL's lock time, the edge clock start-up of *Pins, banks and clocks*, the
hold-off, at most three slips of 24 radio clocks each, 64 sample times and
at most one subframe for the next marker. The stream then restarts at prefix
sample -64 of symbol 0 of that subframe, and ``radio_ok`` rises when the
synchronized ``in_frame`` does.


Resets
------

==================  ===========================================================
Reset alone         Effect in the receiver
==================  ===========================================================
``radio_rst``       The deframer drops frame at once, without a clock, and
                    goes back to the hunt at the next radio clock, so the
                    monitor sees a loss and handles it as above. FIFO writes
                    are blocked while it is 1. The write pointer, the error
                    toggle and the clock divider keep their values. The
                    mode synchronizer has no reset, and the deframer takes
                    its level again at the marker of the relock.
``radio_ddr_rst``   The IDDRX2F cells clear their data and their slip count.
                    It comes with ``radio_rst`` from the edge clock start-up.
``local_rst``       The read side, the status outputs and the monitor are
                    reset, and the FIFO is held, which resets the write side
                    too. No radio reset is requested and the deframer stays
                    in frame. After the hold-off the stream restarts at the
                    next prefix sample -64, and no loss is reported.
==================  ===========================================================

No port takes a transfer while the logic behind it is in reset. The FIFO write
port takes no word while ``radio_rst`` is 1 or its write side is held, and the
sample stream has ``smp_valid`` at 0 during ``local_rst`` and the hold-off.
A write from the clock before ``radio_rst`` is gated as well, because the
reset is asserted asynchronously and a stopped clock can leave the
deframer's last ``write_valid`` set until the first edge after the restart.
On the first local clock after ``local_rst`` ends, ``smp_valid``,
``radio_ok``, ``radio_lost_pulse``, ``framing_error_pulse`` and
``fifo_level`` are 0, while ``in_frame`` and ``radio_pll_lock_sync`` already
show the synchronized radio levels, since their synchronizers have no reset.

The radio error toggle and the clock divider have no reset and start from
their configuration values. A reset that cleared the toggle would look like
a framing error on the local side.

Radio clock stopped in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A radio loss usually stops ``radio_sclk`` and asserts ``radio_rst`` without
a clock edge, and the clock may stay stopped for good. A synchronous reset
then never acts, so every radio-domain register that the local side reads
must be safe at the value it held on the last edge. We handle them as
follows.

==========================  =================================  ==============================================
Register                    Read on the local side by          With ``radio_sclk`` stopped and ``radio_rst`` 1
==========================  =================================  ==============================================
deframer ``in_frame``       ``frame_sync``, STATUS.IN_FRAME,   cleared by ``radio_rst`` without a clock, and
                            ``radio_ok``                       0 at power-up, so the local side shows no
                                                               frame from the third local clock of the reset
deframer error toggle       ``error_sync`` (``toggle_sync``)   holds, so no pulse. It is never reset, and it
                                                               does not move on an edge with ``radio_rst`` at
                                                               1, so an error event left set by the stopped
                                                               clock is dropped rather than sent at restart
clock divider bit 2         ``toggle_level_sync``              holds, which is how the monitor sees the stop.
                                                               It has no reset on purpose
FIFO write pointer (Gray)   ``write_pointer_sync``,            holds its last value. The read side ignores it
                            ``fifo_level``                     while ``fifo_hold`` is 1, and the hold ends
                                                               only after the radio clock has run cleanly
                                                               for 1,024 local clocks, by which time the
                                                               write side's reset has cleared it
FIFO memory write port      read port of the three DP16KD      no write without a clock, and writes are gated
                                                               with ``radio_rst`` for the first edges after
                                                               the restart
==========================  =================================  ==============================================

``radio_pll_lock`` also crosses, but it is the PLL's own output and no
register of the radio domain.


Status outputs
--------------

=========================  ===============================================================
Output                     Meaning
=========================  ===============================================================
``radio_ok``               1 when the FIFO is running, the radio clock is clean and the
                           synchronized ``in_frame`` is 1
``radio_lost_pulse``       one clock on every fall of ``radio_ok`` outside ``local_rst``
``framing_error_pulse``    one clock per framing error or marker fault counted in frame
``in_frame``               the deframer's ``in_frame``, through ``sync_level``
``fifo_level``             write pointer as synchronized, minus read pointer, 0 on hold
``radio_pll_lock_sync``    ``radio_pll_lock``, through ``sync_level``
=========================  ===============================================================

Framing error pulses come from a toggle in the radio domain, at most one per
sample time. Two of them are at least three radio clocks apart, so the local
``toggle_sync`` sees every one.


Verification
------------

The testbench ``tb/unit/rx/radio_rx_tb.sv`` drives the five lane pins bit by
bit, MSB first, edge aligned with a forwarded clock whose frequency follows a
±100 ppm sine with a 7 ms period. The clocks come from the project's
``dfc_clocking`` and the primitive models, with a 30.72 MHz reference for the
local PLL. Sample values are a hash of a running sample count, so every body
sample is distinct, and every sample on the stream is checked against what
was sent: data, prefix bit, *n*, symbol, subframe, invalid bit and prefix
mode, in order, with the last 64 CP samples of every symbol ahead of its body.
The testbench stands in for the register block on ``next_extended``. A write
of CONTROL.EXTENDED_CP is a change of a testbench level, which the cutoff on
the stream copies and which the level follows while ``radio_ok`` is 0 or the
local side is in reset. The source sends each subframe in the mode that the
register side fixed for it, and a source that restarts sends the mode that
the written bit holds. A gap in the stream is
allowed once per event, must resume at prefix sample -64 of symbol 0 (of any
symbol after a local reset), and must not pass over such a sample that was
sent after the receiver should have been ready again.

The testbench also checks the spacing of samples and of symbol events, the
latency from a sample's last bit at the pins to its ``smp_valid`` against the
24 clocks of the specification's latency budget, the clock rates it produced,
no unknown status output, no FIFO write in radio reset, and both FIFO
pointers at zero on the first read cycle after every hold-off.

==============================  ================================================================
Run                             Case
==============================  ================================================================
short, skews 0 to 3             lock from each lane skew, which takes 3, 2, 1 and 0 slips
overflow                        radio 30 % fast, FIFO fills, one loss, every sample before it right
full, skew 1                    the events below, about 10 ms of radio time
numbers, skew 2                 subframe-number errors and marker faults, about 25 ms
extended, skew 3                extended CP throughout, lock, local reset, radio stop and four
                                framing errors, about 10 ms
change, skew 0                  changes of mode each way in frame and around radio losses,
                                about 12 ms
stopped, skew 1                 radio stopped in frame for 45 µs, ``reset_n`` for 500 ns with the
                                radio still stopped, then restart and relock
powerup                         ``reset_n`` released with no radio clock at all, in Verilator and
                                in Icarus
==============================  ================================================================

Every run also checks that the local ``in_frame`` is 0 from the third local
clock of a radio reset and in the first clock after a local reset that
``reset_n`` caused, that the deframer's ``in_frame`` equals its FRAME state
outside a reset, and that the error toggle never moves on a radio clock edge
with ``radio_rst`` at 1. The stopped run also reads ``in_frame`` and
``radio_ok`` 5 µs and 45 µs into the stop and after the reset. With the
deframer's ``in_frame`` cleared only by the synchronous reset, the stopped
run fails on the first of these checks. In Icarus the powerup run starts a
flop with no power-up value unknown, so it fails on such a flag, while
Verilator's default state is 0 and passes either way. Verilator's random and
all-ones start states
(``+verilator+rand+reset``) did not finish within 30 s, where the default
state takes a few seconds, and the cause was not found, so they are not
part of the run.

The full run goes through these events in order, in mid-traffic:

#. a bad group during acquisition, which restarts it once,
#. first lock at a subframe 4 marker,
#. three framing errors in each of two subframes, with no loss,
#. local reset alone,
#. radio clock stopped mid-symbol for 30 µs and restarted at another frame
   position with another lane skew,
#. a marker at the wrong place,
#. wrong subframe numbers at the markers of two subframes in a row, where
   the first marks symbol 0 invalid and the second takes the receiver out of
   frame,
#. the radio edge clock stopped with the PLL still locked,
#. radio domain reset alone,
#. four framing errors in one subframe.

Each loss must give one ``radio_lost_pulse``, stay within its detection bound
and relock at the next marker.

The numbers run first locks at a subframe 9 marker and then sends, in order:
a wrong number at a ``1001`` marker; wrong, right and wrong numbers at three
markers in a row; a wrong clock-2 group and a wrong number at one marker,
which count once; wrong numbers at two markers in a row; a ``0110`` marker in
a body, ``1001`` where ``0110`` belongs and a missing marker, each of which
takes the receiver out of frame in that sample time; a wrong number followed
by three framing errors in the same subframe, where the receiver leaves frame
at the third; a wrong number, a loss and a wrong number after the relock,
which is a single error again; and a wrong number inside the hold-off of a
local reset. Each event checks the error pulses, losses, exits from frame,
gaps and every sample's invalid bit and subframe number.

The extended run locks at a subframe 4 marker in extended CP, runs to
subframe 8, resets the local side alone in symbol 3 of subframe 8, stops the
radio clock in symbol 9 and restarts it at another frame position with
another lane skew, which must relock in extended CP at the marker of
subframe 2, and then sends four framing errors in subframe 3. Every sample
must carry the mode bit, no sample may be invalid, and two symbol events in
extended CP must lie within 2 clocks of 10,240 clocks apart.

The change run locks in normal CP at a subframe 4 marker and then goes
through these events:

#. EXTENDED_CP written in symbol 3 of subframe 5. Subframes 5 and 6 run
   normal CP, the 2,112 words of symbol 13 of subframe 6 are invalid, and
   subframe 7 runs extended CP.
#. The bit written to 0 and back to 1 within subframe 7, which changes
   nothing.
#. The bit written to 0 in symbol 4 of subframe 9, after its cutoff.
   Subframe 0 still runs extended CP with its symbol 11 invalid, and
   subframe 1 runs normal CP.
#. The bit written to 1 in subframe 1 and the radio stopped in symbol 8 of
   subframe 2, after the cutoff that fixed the change. The receiver relocks
   in extended CP at the marker of subframe 6.
#. The radio stopped in subframe 7 and the bit written to 0 while it is
   stopped. The receiver relocks in normal CP at the marker of subframe 0.

Each event checks the invalid words, losses, gaps and the mode of every
subframe on the stream.

``make -C tb/unit/rx`` runs the short, overflow, full, numbers, extended,
change, stopped and powerup runs in Verilator. ``make -C tb/unit/rx icarus`` runs the short run with
skew 2 in Icarus, and ``make -C tb/unit/rx icarus-full`` the full run, which
takes about 6 minutes and gives the same figures as Verilator.
``make -C tb/unit/rx faults`` plants three faults in copies of the RTL (the CP
length of symbol 0, the lane order in the data word, the subframe number at
entry), and each must make the short run fail, three more (a second wrong
number that is no fault, the invalid bit of a wrong number tied to 0, the
number memory kept at entry into frame) that must make the numbers run fail,
three in extended CP (a 448-sample CP, prefix sample -64 written with
*n* = 1,985, the mode at entry into frame tied to normal CP) that must make
the extended run fail, and two at a change (the invalid bit of the last
symbol tied to 0, the mode never changed in frame) that must make the change
run fail, and one (``in_frame`` cleared only on a clock edge) that must make
the stopped run fail.
``make -C tb/unit/rx selftest`` flips ten expectations of the numbers run, one
per run, and requires each run's first failure to come from the flipped
check. Each flip is a target of its own (``flip-pulse``, for example), so
``make -j4`` runs them side by side. The short, overflow, full and numbers
runs form the default target, with the extended and change runs. CI runs the default target and ``selftest``
together with ``-j4``, which took 4 minutes 5 seconds on four shared cores
(13 minutes of processor time), against 8 minutes 12 seconds for
``selftest`` alone on one core. With the extended and change runs and
``model-flip``, ``make -C tb/unit/rx -k -j2 test selftest`` took 8 minutes
40 seconds on two shared cores (15 minutes of processor time), and
``make -C tb/unit/rx faults`` 7 minutes 25 seconds for its first eleven faults. ``make -C tb/unit/rx lint``
runs Verilator's lint with every warning on.

These figures come from ``make -C tb/unit/rx full`` on a working tree based
on commit 81c83ee with the subframe number rule above (log in
``build/rx/full.log``):

====================================================  ==================
Measure                                               Result
====================================================  ==================
samples checked, prefix samples included              203,766
of those, with the invalid bit                        2,112
losses, gaps, hold-off releases                       6, 8, 8
framing error pulses                                  13
``radio_ok`` after PLL lock fell                      3.27 clocks
``radio_ok`` after the last radio clock edge          17.18 clocks
``radio_ok`` after the deframer left frame            2.35 to 2.92 clocks
last bit at the pins to ``smp_valid``                 6.38 to 8.62 clocks
FIFO write to ``smp_valid``                           3.00 to 4.74 clocks
largest FIFO level                                    1
E(s + 1) - E(s) minus the symbol period               -1 to 1 clocks
largest radio clock offset over 16,384 edges          99.9 ppm
====================================================  ==================

Line coverage from Verilator 5.046's ``--coverage-line`` over the six runs,
merged with ``verilator_coverage``, reaches every one of the 119 line and
branch points in ``radio_rx``, ``rx_deframer``, ``rx_fifo`` and
``rx_monitor`` on the same working tree. That build is not a make target.

The change run also logs its radio timeline, its CONTROL writes and every
body on the stream, and ``tb/unit/rx/model_check.py`` runs the model's
receiver (``dfcmodel.fixed.receiver.receive``) on the same timeline and
writes, and requires the same bodies with the same subframe, symbol, mode and
invalid bit. ``make -C tb/unit/rx model-flip``, part of ``selftest``, clears
one invalid bit in a copy of the log and requires the comparison to fail.

These figures come from ``make -C tb/unit/rx extended change model-flip`` on
a working tree based on commit e5d3797 with the extended-CP receiver (logs in
``build/rx/extended.log`` and ``build/rx/change.log``):

========================================  ===================  ===================
Measure                                   Extended run         Change run
========================================  ===================  ===================
samples checked, prefix samples included  192,330              304,204
of those, in extended CP                  192,330              134,120
of those, with the invalid bit            0                    4,224
losses, gaps, hold-off releases           2, 4, 4              2, 3, 3
framing error pulses                      4                    0
E(s + 1) - E(s) between extended symbols  10,239 to 10,241     10,239 to 10,241
last bit at the pins to ``smp_valid``     6.13 to 8.00 clocks  6.38 to 8.54 clocks
FIFO write to ``smp_valid``               3.00 to 4.63 clocks  3.00 to 4.66 clocks
largest FIFO level                        1                    1
bodies compared with the model            not compared         143, no difference
========================================  ===================  ===================

The two changes of the change run give 2 × 2,112 invalid words, the last
symbol of subframe 6 (normal CP) and of subframe 0 (extended CP). The
events of extended symbols lie within 1 clock of 10,240, inside the 10,238
to 10,242 that the specification allows. Line coverage was not measured for
the new runs.

The stopped and powerup runs were run with ``make -C tb/unit/rx test selftest``
on commit 15127ee (logs in ``build/rx/stopped.log`` and
``build/rx/powerup.log``). In the stopped run the local ``in_frame`` fell
1.12 local clocks after ``radio_rst`` rose and 1.74 local clocks after the
last radio clock edge, and after ``reset_n`` it read 0 with ``radio_rst``
still 1. The same testbench against the deframer of commit 097d5d1, whose
``in_frame`` had only a synchronous reset, failed the stopped run with
``in_frame`` at 1 5 µs and 45 µs into the stop and after ``reset_n``, and
failed the full, extended and change runs on the in_frame bound at each of
their radio stops. Its powerup run passed in Verilator and failed in Icarus
with ``in_frame`` unknown after the reset. ``make -C tb/unit/rx icarus`` and
the stopped run in Icarus pass on the new deframer.

``make cdc`` on the synthesized netlist of the same RTL still finds 2,063
crossing bits, all on their rules, and maps the deframer's ``in_frame`` to a
``TRELLIS_FF`` with ``SRMODE`` ``ASYNC`` whose ``LSR`` is ``radio_rst`` and
whose Q drives ``frame_sync`` directly. No place and route was run on it.

Not covered: the IDDRX2F, DELAYG and PLL are behavioural models, so the
capture phase, the slip of real silicon, the IDDRX2F's real latency and the
PLL's real lock time are not tested here, and the synchronizers never go
metastable in simulation. A subframe number that runs into the next ``1111``
during the hunt was not produced by the testbench.
