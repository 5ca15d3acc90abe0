Resets
======

Every clock domain has its own reset, and one external reset, ``reset_n``,
drives them all. The synchronizers, what asserts each reset and the order in
which they release are in *Pins, banks and clocks*, section *Resets*. This
document says what each reset does, alone where it can come alone, and what
happens to a transfer that meets it.

====================  ==================================  ============================================
Reset                 Comes from                          Scope
====================  ==================================  ============================================
``reset_n`` low       the board resets the design         everything, including the SPI slave
local reset           the local PLL loses lock            register block, allocation table, local side
                                                          of the receiver, NCO, FFT, estimator,
                                                          cleanup, mapper and link
loop reset            CONTROL.LOOP_RESET, radio loss,     loop engine
                      local reset
radio reset           radio loss, radio PLL unlocked,     capture, deframer, FIFO write side
                      local PLL unlocked
CS_N high             every end of an SPI frame           bit counter and shift registers of the SPI
                                                          slave
====================  ==================================  ============================================

The loop, radio and SPI frame resets can come alone. The local reset never
does. The loop domain is held in reset whenever the local domain is, and the
start-up sequencer that restarts the radio edge clock runs on ``loop_clk``,
which comes from the local PLL. A loss of local PLL lock therefore takes the
radio domain through reset as well (*Pins, banks and clocks*, section *Edge
clocks and start-up*). Only the SPI slave runs on. We keep it that way on
purpose, because an unlocked PLL gives no promise about ``loop_clk``, and a
sequencer clocked by it must not be trusted to hold the radio edge clock
running.


External reset
--------------

``reset_n`` low clears the SPI slave at once, asynchronously, with its held
address, held write data and both request toggles. Every other domain is held
in reset through its synchronizer until ``reset_n`` is high and its PLL has
locked. The register block then shows the reset values of *Interface*, section
*Register map*, with one exception. The shadow allocation and the host
schedule words are memory, and they keep what they held. CONTROL.EXTENDED_CP
is 0 after ``reset_n``, so the receiver locks in normal CP until the host
sets the bit.

The SPI slave accepts a frame whose first rising edge of SCK comes t_CSS
(20 ns) after ``reset_n`` rises. The local domain is released later, after the
local PLL has locked, and until then writes are dropped and reads return zero.
So after a reset the host reads ID until it returns 0xCA7ADFC0 and only then
writes anything.


Local reset
-----------

Apart from ``reset_n``, the local reset comes only from the local PLL losing
lock, whether the reference stops or the loop is disturbed with the reference
present. In the register block it does the following.

* Every register and counter returns to its reset value. IRQ_STATUS is cleared
  and ``irq_n`` goes high. HOST_SCHEDULE is cleared, so the loop engine's
  schedule entries pass again.
* CONTROL.EXTENDED_CP is the one exception and keeps its value, because the
  prefix mode belongs to the cell. The receiver relocks in that mode without
  a host write, and STATUS.NEXT_EXTENDED shows it from the first clock after
  the reset.
* A pending commit is dropped. Every table slot reads as empty, so lookups
  give every user untracked, and symbols are tagged with slot 0 and stale until
  the first on-time commit after the reset.
* The shadow allocation and the host schedule words keep their contents.
* ``read_hold`` is cleared to zero as the reset asserts, without a clock
  edge. Every cause of a local reset stops ``local_clk`` as well, and the SPI
  slave goes on loading ``read_hold`` at every read.

The SPI slave runs on its own clock and is not reset. A write is applied only
if the local reset is low from the clock in which its toggle leaves the
synchronizer to the clock in which it is applied, two clocks later. Any other
write is dropped, and none is replayed when the reset ends, because the
receiving ``toggle_sync`` follows the far toggle while it is in reset. What a
read returns depends on where its edges fall against the reset, with the load
edge being the falling edge of SCK after rising edge 24.

=============================================================  ===================================
Read                                                           Returns
=============================================================  ===================================
load edge before the reset asserts                             the register
load edge as the reset asserts                                 in each bit the register or zero
load edge during the reset, whether or not the request was     zero
answered before it and whether or not ``local_clk`` runs
request leaving the synchronizer during the reset, load edge   zero
after it
request leaving the synchronizer after the reset               the register
=============================================================  ===================================

The top-level testbench takes a load edge as meeting the start of the reset
when it comes less than one local clock after ``regs_rst`` rises, and requires
zero from every later load edge until ``regs_rst`` falls.

Outside the register block, the receiver holds its FIFO empty until the radio
clock has run cleanly again, so the sample stream stops and restarts at body
sample 0 of symbol 0 of the subframe at which the receiver relocks. The link
stops at once and sends nothing until the first radio symbol after the reset
(*Baseband link scheduler*, section *Local reset*). The loop engine is reset
with the local domain and loses every user's state.

Other domains
~~~~~~~~~~~~~

While the local domain is in reset the other domains do the following.

======  ==========================================================================
Domain  During a local PLL lock loss
======  ==========================================================================
radio   ``radio_rst`` is asserted on the first loop clock after LOCK falls, when
        the sequencer drops ``ready``, and the radio edge clock is stopped on the
        same clock. Both edge clocks restart together, so ``radio_rst`` is
        released within one clock of ``local_rst``. The deframer then hunts
        again and needs 64 legal sample times before a marker, so a marker that
        arrives as the reset ends is not taken. The receiver goes in frame at
        the next marker and the link resumes with symbol 0 of that subframe.
loop    ``loop_rst`` is asserted with ``local_rst``. It is held after the local
        reset ends, because the link asks for a loop reset while ``radio_ok``
        is 0 and for 16 local clocks after it returns, which is at the relock.
SPI     The slave is not reset and finishes any frame in progress. A read
        returns zero or its register as above. From the first local clock
        after the release a request is served.
======  ==========================================================================

Time in reset
~~~~~~~~~~~~~

``local_rst`` is asserted without a clock when LOCK falls. When LOCK rises
again the sequencer's own reset is released on the third loop clock, the
five steps of nine loop clocks follow, ``ready`` rises on loop clock 48, and
``local_rst`` falls on the third local clock after that. With up to one loop
clock and one local clock of phase, the release comes 781 to 806 ns
(47 x 16.276 + 2 x 8.138 to 48 x 16.276 + 3 x 8.138) after LOCK rises. A
loss of reference adds the PLL's lock time before that.

At the pins the local edge clock is stopped on the first loop clock after
LOCK falls, and ``local_ddr_rst`` is asserted, so ``bb_clk`` stops with it.
It runs through a reset of the link logic alone, but a lock loss is never
that.
The sequencer starts the edge clock again on loop clock 39 after LOCK rises,
and ``bb_clk`` runs with idle lanes from there. The lanes stay ``0000`` until
the first header after the relock. Symbols that were waiting for their slot
are never sent.

The table below is from the top-level case ``tb_reset_local_pll``, in which
LOCK is low for 132 ns, 28 sample times before the marker of subframe 2, with
``ref_clk`` running. Times are from the start of the lock loss, and LOCK falls
0.1 ns later in the PLL model. Every row that has a rule is checked by the
testbench and fails the run when broken.

==========================================  ==========  ===============================================
Event                                       Time (ns)   Rule checked
==========================================  ==========  ===============================================
``local_rst`` rises                         0.1         within 1 ns of LOCK falling
``loop_rst`` rises                          0.1         within 1 ns of ``local_rst``
last ``bb_clk`` edge                        4.5         within one loop clock of LOCK falling
``radio_rst`` rises                         6.6         within one loop clock of LOCK falling
LOCK rises                                  132.1
``bb_clk`` runs again                       761.4       after LOCK rises, before ``local_rst`` falls
read request toggles in the SPI slave       918.1
``radio_rst`` falls                         920.6       within one local clock of ``local_rst``
``local_rst`` falls                         922.1       781 to 806 ns after LOCK rises (790.0)
marker of subframe 2, clock 2 at the pins   927.7       within the first local clock after
                                                        ``local_rst`` falls
register block's copy of the reset falls    930.2       one local clock after ``local_rst``
ID read taken by the register block         938.4       on cycle 1, the first clock with the
                                                        register block's copy low, and the read
                                                        returns 0xCA7ADFC0
``loop_rst`` falls                          1,001,162   after ``local_rst``, at the relock
==========================================  ==========  ===============================================

The link then carries symbols 0 to 13 of subframe 3 bit for bit as the model
gives them, and symbols 12 and 13 of subframe 1 and all of subframe 2 are
missing, as in the model.


Loop reset alone
----------------

The loop reset is requested by CONTROL.LOOP_RESET, which raises
``host_loop_reset`` for four local clocks, and by the link on radio loss. It
clears the state of every user (*Doppler estimation and loop engine*, section
*Reset*). The register block is not affected. The loop's entries in the NCO
units read zero from the first take-up on which the reset acts, and a
transfer from the loop engine that is in flight when the reset comes is
dropped by the toggle rules of *Pins, banks and clocks*, section *Clock
crossings*. Which symbol's lock flags and entries are cleared, and whether
the round of a DMRS symbol runs from the reset state, is decided by the clock
of the request against E(*t*), the take-up and the first mailbox arrival, as
in *Doppler estimation and loop engine*, section *Resets*.


Radio reset alone
-----------------

A radio loss resets the radio domain, holds the receiver FIFO empty and cuts
short the symbol in progress. The local domain sees the sample stream stop.
STATUS.RADIO_OK falls, RADIO_LOST is set in IRQ_STATUS and RADIO_LOSSES
counts. STATUS.IN_FRAME is 0 from the third local clock after ``radio_rst``
asserts, also when the radio clock has stopped, because the deframer's flag
is cleared without a clock (*Radio link receiver*, section *Resets*). When the radio returns and the receiver is in frame again, the stream
restarts at prefix sample -64 of symbol 0 of whatever subframe comes first,
in the prefix mode that CONTROL.EXTENDED_CP holds at that marker. A mode
fixed at a cutoff before the loss is replaced by CONTROL's bit while the
receiver is out of frame (*Uplink Doppler compensator specification*,
section *Prefix mode change*).

A pending commit survives the loss. At the first cutoff after the stream
restarts it comes into force if it names that subframe and is dropped
otherwise, and that subframe then runs stale. Commits during the loss are
checked against the subframe after the last one seen before the loss.


SPI frame reset
---------------

CS_N high clears only the bit counter, the shift register, the read flag and
the MISO shift register. The held request and the toggles are kept, for the
reason given in *Interface*, section *SPI timing*.


Transfers and resets
--------------------

No port takes a transfer while the logic behind it is in reset.

==============================  ==========================================================
Port or crossing                While the logic behind it is in reset
==============================  ==========================================================
SPI write into the registers    dropped, nothing replayed after the reset
SPI read of the registers       returns zero
SPI frame during ``reset_n``    ignored, the frame is lost
sample stream into the tables   no samples arrive, the FIFO is held empty
NCO schedule port               ``sched_we`` stays low during a local reset
allocation lookups              return zero during a local reset and until a commit
loop engine to local mailbox    dropped by the receiving ``toggle_sync``
prefix mode into the radio      the deframer takes the level only in frame and at
domain                          the marker at which it goes in frame, never in
                                ``radio_rst``
==============================  ==========================================================


Tests
-----

``make -C tb/unit/regs`` runs these cases of the register block. The radio and
loop resets are covered by the testbenches of the receiver and the loop
engine, and were not run here.

=========================================  ==================================================
Case                                       Checked
=========================================  ==================================================
``reset_n`` low in the middle of a write   the write is lost, ID reads correctly in a frame
                                           that starts t_CSS after the release, and a write
                                           in the next frame is applied
local reset as a write reaches it          the write is dropped, a register is cleared, a
                                           shadow word keeps its old value
local reset across a read request          the read returns zero
local reset near a load edge, 4 offsets    each bit returns its value or zero
local reset with ``local_clk`` stopped,    with another word in ``read_hold``, the reset and
7 offsets                                  the clock stop come 40 ns before to 200 ns after
                                           SCK edge 16 of an ID read: that read and one made
                                           wholly in the reset return zero
release sweep, 42 writes                   writes around the end of a local reset: one seen
                                           in reset is dropped, one seen after it is applied
                                           exactly once, and both the last reset clock and
                                           the first clock after it occur
local reset with a commit pending          with the stream running, the pending bank is
                                           dropped, lookups read zero, and the next subframe
                                           is tagged slot 0 and stale
stream stopped and restarted               mid-subframe, at another subframe: the pending
                                           bank for the wrong subframe is dropped, and the
                                           next commit is accepted
local reset with EXTENDED_CP set and       the bit is kept, ``next_extended`` shows it in the
clear                                      first clock after the reset, STATUS reads
                                           0x00400404 and 0x00000404
``reset_n`` with EXTENDED_CP set           the bit, NEXT_EXTENDED and ``next_extended`` are 0
EXTENDED_CP release sweeps, 42 writes      around the end of a local reset alone and of one
each                                       held on after ``reset_n``: a write seen in reset
                                           is dropped and the bit keeps its value, one seen
                                           after it is applied, and both the last reset
                                           clock and the first clock after it occur
=========================================  ==================================================

The top-level testbench resets each domain in mid-traffic with an access
right after it (``make -C tb/top short``). The cases below check the link bit
for bit against the model at the pins, and the status counters at the end.

============================  =============================================================
Case                          Reset
============================  =============================================================
``tb_reset_external``         ``reset_n`` low for 500 ns
``tb_reset_local``            ``ref_clk`` stopped for 2 µs, so the local PLL drops lock
``tb_reset_local_pll``        local PLL LOCK low for 132 ns with ``ref_clk`` running, with
                              the checks of *Time in reset*
``tb_ext_reset_local_reads``  ``ref_clk`` stopped seven times in an extended-CP cell, with a
                              STATUS read placed around each stop (*Top-level testbench*,
                              section *Reads in a local reset*)
``tb_reset_loop``             CONTROL.LOOP_RESET
``tb_loop_reset_mailbox_9``   CONTROL.LOOP_RESET placed nine clocks before the first mailbox
                              arrival of a DMRS symbol
``tb_reset_radio``            radio clock stopped for 40 sample times
``tb_reset_spi``              an SPI write cut short by CS_N
============================  =============================================================

The figures of *Time in reset* come from
``python3 scripts/run_case.py tests/cases/tb_reset_local_pll.yaml`` in
Verilator 5.046 on commit 81c83ee with this case, its testbench settings and
the lock loss of the PLL model added, and were taken again when each unit
got its own copy of the local reset (the read request and the register
block's rows moved by one local clock, the other rows did not change).
``--plant reset`` expects the first
access and the marker in the second clock after the reset, and the run then
fails on exactly those two checks. The case also passes in Icarus 13
(``--simulator icarus``, 25 minutes, outside CI, before the reset copies) with the same times, and no
output has an unknown level after the lock loss. In every local reset case the radio domain
is reset too, so the local reset alone is not tested, for the reason given at
the top of this document.
