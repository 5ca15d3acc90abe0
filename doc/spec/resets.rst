Resets
======

Every clock domain has its own reset, and one external reset, ``reset_n``,
drives them all. The synchronizers, what asserts each reset and the order in
which they release are in *Pins, banks and clocks*, section *Resets*. This
document says what each reset does when it comes alone, and what happens to a
transfer that meets it.

====================  ==================================  ============================================
Reset                 Comes alone when                    Scope
====================  ==================================  ============================================
``reset_n`` low       the board resets the design         everything, including the SPI slave
local reset           the local PLL loses lock            register block, allocation table, local side
                                                          of the receiver, NCO, FFT, estimator,
                                                          cleanup, mapper and link, and the loop domain
loop reset            CONTROL.LOOP_RESET, radio loss      loop engine
radio reset           radio loss, radio PLL unlocked      capture, deframer, FIFO write side
CS_N high             every end of an SPI frame           bit counter and shift registers of the SPI
                                                          slave
====================  ==================================  ============================================

The loop domain is held in reset whenever the local domain is, so a local
reset is never alone for the loop engine. The other resets can come alone.


External reset
--------------

``reset_n`` low clears the SPI slave at once, asynchronously, with its held
address, held write data and both request toggles. Every other domain is held
in reset through its synchronizer until ``reset_n`` is high and its PLL has
locked. The register block then shows the reset values of *Interface*, section
*Register map*, with one exception. The shadow allocation and the host
schedule words are memory, and they keep what they held.

The SPI slave accepts a frame whose first rising edge of SCK comes t_CSS
(20 ns) after ``reset_n`` rises. The local domain is released later, after the
local PLL has locked, and until then writes are dropped and reads return zero.
So after a reset the host reads ID until it returns 0xCA7ADFC0 and only then
writes anything.


Local reset alone
-----------------

A local reset comes alone when the local PLL loses lock. In the register
block it does the following.

* Every register and counter returns to its reset value. IRQ_STATUS is cleared
  and ``irq_n`` goes high. HOST_SCHEDULE is cleared, so the loop engine's
  schedule entries pass again.
* A pending commit is dropped. Every table slot reads as empty, so lookups
  give every user untracked, and symbols are tagged with slot 0 and stale until
  the first on-time commit after the reset.
* The shadow allocation and the host schedule words keep their contents.
* ``read_hold`` is cleared to zero.

The SPI slave runs on its own clock and is not reset. A write is applied only
if the local reset is low from the clock in which its toggle leaves the
synchronizer to the clock in which it is applied, two clocks later. Any other
write is dropped, and none is replayed when the reset ends, because the
receiving ``toggle_sync`` follows the far toggle while it is in reset. A read
whose request leaves the synchronizer during the reset returns zero. A read
whose load edge meets the start of the reset returns, in each bit, either the
value or zero.

Outside the register block, the receiver holds its FIFO empty until the radio
clock has run cleanly again, so the sample stream pauses and restarts at a body
sample 0. The link stops at once and sends nothing until the first radio
symbol after the reset (*Baseband link scheduler*, section *Local reset*). The
loop engine is reset with the local domain and loses every user's state.


Loop reset alone
----------------

The loop reset is requested by CONTROL.LOOP_RESET, which raises
``host_loop_reset`` for four local clocks, and by the link on radio loss. It
clears the state of every user (*Doppler estimation and loop engine*, section
*Reset*). The register block is not affected. The schedule entries already
in the NCO units stay until they are written again, and a transfer from the
loop engine that is in flight when the reset comes is dropped by the toggle
rules of *Pins, banks and clocks*, section *Clock crossings*.


Radio reset alone
-----------------

A radio loss resets the radio domain, holds the receiver FIFO empty and cuts
short the symbol in progress. The local domain sees the sample stream stop.
STATUS.RADIO_OK falls, RADIO_LOST is set in IRQ_STATUS and RADIO_LOSSES
counts. When the radio returns and the receiver is in frame again, the stream
restarts at body sample 0 of symbol 0 of whatever subframe comes first.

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
=========================================  ==================================================
