Interface
=========

This document gives what is seen at the ports and registers of the
compensator, fully enough to verify from. The link frames, the datapath
arithmetic and the allocation rules are in *Uplink Doppler compensator
specification*, and the pins, banks and clocks in *Pins, banks and clocks*.


Ports
-----

The top-level module is ``dfc_top``. Each LVDS pair is a single port on its
true (P) pin, with the complement pin implied by the I/O type.

===============  =====  ==========  =========================================
Port             Dir    I/O type    Function
===============  =====  ==========  =========================================
radio_clk        in     LVDS 2.5 V  forwarded radio clock, 122.88 MHz
radio_data[3:0]  in     LVDS 2.5 V  radio data lanes, 491.52 Mb/s, lane *i*
                                    on ``radio_data[i]``
radio_frame      in     LVDS 2.5 V  radio frame lane, 491.52 Mb/s
bb_clk           out    LVDS 2.5 V  forwarded baseband link clock, 122.88 MHz
bb_data[2:0]     out    LVDS 2.5 V  baseband data lanes, 491.52 Mb/s, lane *i*
                                    on ``bb_data[i]``
bb_frame         out    LVDS 2.5 V  baseband frame lane, 491.52 Mb/s
ref_clk          in     LVCMOS33    30.72 MHz reference
reset_n          in     LVCMOS33    external reset, active low
spi_sck          in     LVCMOS33    SPI clock, up to 25 MHz
spi_cs_n         in     LVCMOS33    SPI chip select, active low
spi_mosi         in     LVCMOS33    SPI data in
spi_miso         out    LVCMOS33    SPI data out, high impedance while
                                    spi_cs_n is high
irq_n            out    LVCMOS33    interrupt, active low
===============  =====  ==========  =========================================


SPI frame
---------

The SPI slave uses mode 0: the host changes MOSI on the falling edge of SCK
and the compensator samples it on the rising edge, and MISO changes on the
falling edge. Each frame between the falling and the rising edge of CS_N
carries one access, most significant bit first.

=========  ===========================================================
SCK cycle  Content
=========  ===========================================================
1          read (1) or write (0)
2 to 16    word address, 15 bits
17 to 48   write: data, 32 bits
17 to 24   read: turnaround, MISO low
25 to 56   read: data, 32 bits
=========  ===========================================================

A write takes effect once all 48 bits have been received. A frame that ends
early has no effect. Registers are 32 bits wide, and bits not named below read
as zero and ignore writes.

The SPI slave counts rising edges of SCK from the fall of CS_N. At rising
edge 16 it holds the address and, in a read, sends a read request to the local
domain. At rising edge 48 of a write it holds the address and data and sends
the write. Bits after edge 48 of a write or edge 56 of a read are ignored, and
MISO stays low after the last data bit and in every cycle of a write.

SPI timing
~~~~~~~~~~

The host must keep to these figures. They are met at 25 MHz with a 50 % duty
cycle and the shortest CS_N hold that a host can give, which raises CS_N
together with the last falling edge of SCK.

=========  ===========================================================  =====
Symbol     Parameter                                                    Min
=========  ===========================================================  =====
t_SCK      SCK period                                                   40 ns
t_HIGH     SCK high time                                                20 ns
t_LOW      SCK low time                                                 20 ns
t_CSS      CS_N low, and reset_n high, to the first rising edge of SCK  20 ns
t_CSH      last rising edge of SCK to CS_N high                         20 ns
t_CSW      CS_N high between frames                                     40 ns
=========  ===========================================================  =====

The MISO output budget is worked in *Pins, banks and clocks*, section *SPI
budget*.

CS_N high clears the bit counter, the shift register and the MISO register at
once. It leaves alone the held address, the held write data and the two
request toggles, which only reset_n clears. The host may raise CS_N 20 ns
after edge 48, before the local domain has taken the write, and a toggle
cleared back to zero at that moment would look like a second write.

Writes
~~~~~~

A write flips a toggle, which the local domain takes through a two-flop
``toggle_sync``. The held word is captured in the clock in which the
synchronized toggle changes, at most three local clocks (24.4 ns) after edge
48, and the write is applied two clocks after that, at most five local clocks
(40.7 ns) after edge 48. We call that last clock the clock in which the write
reaches the local domain. A write to the shadow allocation bank lands in the
table's shadow one clock later still, which no access can observe because
the next write reaches the local domain at least 100 ns later. The held word must not change before it has been
captured, so two writes must complete at least 100 ns apart. Every frame
sequence within the timing above meets this with room to spare, because edge 48
of one write and edge 48 of the next are at least t_CSH + t_CSW + t_CSS + 47
t_SCK = 1,960 ns apart. The register file relies on that spacing in three more
places. The copy of the shadow bank at a commit is written one local clock
after the commit. The overlap check of the shadow allocation settles four local
clocks after a shadow write, so a commit must come later than that. The host
schedule sequencer queues only one entry while it loads the table (see *NCO
schedule*).

The testbench sends bursts of 64 writes at 25 MHz and 24 writes at 24.9 MHz
with the shortest CS_N timing, each frame started at a different phase of the
local clock, and checks that every write arrives exactly once and in order. In
``make -C tb/unit/regs`` edge 48 fell in every eighth of the local clock
period in both bursts.

Reads
~~~~~

The local domain answers a read request into a holding register,
``read_hold``, and the SPI slave loads ``read_hold`` into its MISO shift
register on the falling edge after rising edge 24. This crossing has no
synchronizer and is safe by timing alone. The request passes two synchronizer
flops, and ``read_hold`` is loaded four local clocks later, at most seven local
clocks (57.0 ns) after edge 16. It then keeps its value until the next read
request, which cannot come before edge 16 of the next frame. At 25 MHz the load
edge comes 340 ns after edge 16, so ``read_hold`` has been stable for at least
283 ns when the SPI slave samples it. The routed delay of the path from
``read_hold`` to the MISO shift register only has to stay well below that.

The testbench checks at every load edge that ``read_hold`` has not changed in
the 200 ns before it and does not change in the 40 ns after it. In
``make -C tb/unit/regs`` 529 loads were checked, and the least time from a
change of ``read_hold`` to a load edge was 283 ns. The one exception to the
rule is a local reset, which clears ``read_hold`` as it asserts, without a
clock, because every cause of a local reset stops ``local_clk`` as well (see
*Resets*).

A read returns the register as it was in one local clock, the clock after the
request leaves the synchronizer. All 32 bits come from that clock, so a counter
is never torn. Reads have no side effects.


Register map
------------

==========================  ======  ==========================================
Word address                Access  Register
==========================  ======  ==========================================
0x0000                      RO      ID, 0xCA7ADFC0
0x0001                      RO      VERSION
0x0002                      RW      CONTROL
0x0003                      RO      STATUS
0x0004                      W1C     IRQ_STATUS
0x0005                      RW      IRQ_ENABLE
0x0006                      W       COMMIT, bits 3:0 target subframe
0x0007                      RW      UNTRACKED_OFFSET, bits 15:0 signed Hz
0x0010 to 0x001F            RO      counters
0x0100 + 16u + w            RW      shadow allocation of user u (0 to 4)
0x0400 + 64p + 4t + w       RW      NCO schedule, path p (0 to 4),
                                    symbol t (0 to 13), used in host
                                    schedule mode
==========================  ======  ==========================================

Every address not in the table reads as zero and ignores writes. This holds
for the gaps inside the counter, shadow and schedule ranges too: counter
addresses 0x001A to 0x001F, words 7 to 15 of a user, users 5 to 15, word 3 of
a schedule entry, symbols 14 and 15 and paths 5 to 7. A write to a read-only register is ignored.

=================  =========  ===========
Register           Address    Reset value
=================  =========  ===========
ID                 0x0000     0xCA7ADFC0
VERSION            0x0001     0x00020001
CONTROL            0x0002     0x00000000
STATUS             0x0003     0x00000400
IRQ_STATUS         0x0004     0x00000000
IRQ_ENABLE         0x0005     0x00000000
COMMIT             0x0006     reads zero
UNTRACKED_OFFSET   0x0007     0x00000000
counters           0x0010     0x00000000
=================  =========  ===========

VERSION holds the major release number in bits 31:16 and the minor number in
bits 15:0. Release 2.1 reads 0x00020001. It sends extended-CP symbols with
the same delay as normal ones, 1,409 clocks earlier than release 2.0, the
first in which CONTROL.EXTENDED_CP works, which reads 0x00020000. Release 1.1 reads 0x00010001 and release 1.0 0x00010000, and in
both EXTENDED_CP is reserved and reads 0, so a host tells the releases apart
by VERSION alone. STATUS resets to 0x00000400 because a subframe with no
allocation committed for it counts as stale. After a local reset
STATUS.RADIO_PLL_LOCK shows the synchronized lock of the radio PLL from the
first clock, and STATUS.NEXT_EXTENDED shows the kept CONTROL.EXTENDED_CP. A
local reset takes the radio domain through reset as well, so RADIO_OK and
IN_FRAME are 0. With the radio PLL locked, STATUS then reads 0x00400404 in
an extended-CP cell and 0x00000404 in a normal-CP cell.

CONTROL
~~~~~~~

=====  ===============  ======  ==============================================
Bit    Name             Access  Function
=====  ===============  ======  ==============================================
0      HOST_SCHEDULE    RW      the host writes the NCO schedule and the loop
                                engine's entries are dropped
1      LOOP_RESET       W       writing 1 resets the loop engine, reads 0
2      EXTENDED_CP      RW      1 selects extended cyclic prefix from the
                                subframe after the next cutoff, 0 normal
                                cyclic prefix (see *Prefix mode timing*)
3      CLEAR_COUNTERS   W       writing 1 clears every counter, reads 0
=====  ===============  ======  ==============================================

Every write of CONTROL sets HOST_SCHEDULE and EXTENDED_CP from its data, so
a host that pulses LOOP_RESET or CLEAR_COUNTERS writes the other two bits
with the values they hold. EXTENDED_CP is cleared by ``reset_n`` and kept
through a local reset (see *Resets*).

LOOP_RESET raises ``host_loop_reset`` for four local clocks, which covers two
loop clocks, and the loop domain's reset synchronizer asserts at once. Every
user's loop state is cleared, and the loop engine's entries in the NCO units
read zero from the next take-up. With *r* the first local clock that samples
``host_loop_reset`` high, the header of symbol *t* shows cleared lock flags
when *r* ≤ E(*t*) - 1, symbol *t* is derotated with zero loop entries when
*r* ≤ *c* - 3 for its take-up *c*, and a DMRS round runs from the reset state
when *r* ≤ *A* - 9 for its first mailbox arrival *A*, and is cut or lost
otherwise (*Doppler estimation and loop engine*, section *Resets*).

STATUS
~~~~~~

=====  =================  ====================================================
Bits   Name               Meaning
=====  =================  ====================================================
0      RADIO_OK           receiver in frame and radio clock running
1      IN_FRAME           receiver in frame
2      RADIO_PLL_LOCK     radio PLL locked
3      COMMIT_PENDING     an accepted commit waits for its subframe
7:4    PENDING_SUBFRAME   the subframe it waits for, 0 when none waits
9:8    SLOT               allocation slot in force
10     STALE              the subframe in progress has no commit of its own
11     SCHEDULE_BUSY      the host schedule sequencer is sending entries
15:12  SUBFRAME           subframe of the last body sample 0 of symbol 0
20:16  LOCK               lock flags of users 4 to 0
21     EXTENDED_CP        the subframe of SUBFRAME runs extended CP
22     NEXT_EXTENDED      extended CP is fixed for the next subframe
=====  =================  ====================================================

At a radio loss RADIO_OK and IN_FRAME fall within three local clocks of each
other, in either order, so a read in those clocks can show IN_FRAME set with
RADIO_OK clear. When the radio clock stops with its PLL still locked, the
monitor drops RADIO_OK and asserts the radio reset on one clock, and IN_FRAME
follows through its synchronizer two or three clocks later. When the PLL
loses lock, the radio reset clears the deframer at once and IN_FRAME falls
first. Both stay 0 while the radio clock is stopped, through ``reset_n``
too.

Interrupt
~~~~~~~~~

IRQ_STATUS and IRQ_ENABLE share the bit layout below. An event sets its bit in
IRQ_STATUS whether or not it is enabled, and writing 1 to a bit clears it.
``irq_n`` is low while any bit is set in both registers. It comes from a
register and follows IRQ_STATUS by one local clock. A local reset sets it
high as the reset asserts, also when the reset stops ``local_clk``.

=====  ===============  ======================================================
Bit    Name             Set by
=====  ===============  ======================================================
0      LATE_COMMIT      a commit refused
1      RADIO_LOST       radio loss
2      RADIO_READY      RADIO_OK rising
3      FRAMING_ERROR    a framing error on the radio link
4      LATE_SCHEDULE    a symbol whose update from the loop engine reached
                        the NCO units after the symbol's deadline
5      ALLOC_ERROR      an allocation with two tracked users on one PRB came
                        into force
6      SUBFRAME_START   body sample 0 of symbol 0 of any subframe
7      STALE_SUBFRAME   a subframe started without a commit of its own
=====  ===============  ======================================================

SUBFRAME_START marks the cutoff of the subframe that starts, so it tells the
host that commits for the following subframe are now accepted.

Each event has one event clock, and the edge that ends it sets the bit, so
IRQ_STATUS shows the bit from the next clock and ``irq_n`` falls one clock
after that, if the bit is enabled.

==================================  ===========================================
Bits                                Event clock
==================================  ===========================================
SUBFRAME_START, STALE_SUBFRAME,     the clock after the cutoff (see
ALLOC_ERROR                         *Allocation timing*)
LATE_COMMIT                         the clock after the commit reaches the
                                    local domain
LATE_SCHEDULE                       the clock after the take-up of the late
                                    symbol
RADIO_LOST                          the first clock with RADIO_OK low
RADIO_READY                         the first clock with RADIO_OK high
==================================  ===========================================

A write of IRQ_STATUS or IRQ_ENABLE acts on the edge that ends the clock in
which it reaches the local domain (see *Writes*), and ``irq_n`` follows
IRQ_ENABLE by one clock as it follows IRQ_STATUS. For example, a write of
0x40 that reaches the local domain on the clock after the cutoff of subframe
*n* meets SUBFRAME_START of *n*, the bit stays set and ``irq_n`` is low from
the third clock after the cutoff. The same write one clock later clears the
bit again, and ``irq_n`` is low for that third clock only. A write one clock
earlier clears the bit before SUBFRAME_START sets it.

The top-level cases ``tb_irq_sources`` and ``tb_ext_irq_sources`` force such
writes 0, 1 and 2 clocks after a cutoff and compare ``irq_n`` on each clock
from the cutoff with this rule. Both passed in ``make -C tb/top short`` at
commit d536a1f.

Counters
~~~~~~~~

Counters are 32 bits wide. Event counters stop at 0xFFFFFFFF, while the two
symbol counters wrap, so that the host can take differences. Reads never clear
a counter. CONTROL.CLEAR_COUNTERS and a local reset clear them all.

=======  ==================  =========================================  ========
Address  Name                Counts                                     At limit
=======  ==================  =========================================  ========
0x0010   FRAMING_ERRORS      framing errors on the radio link           stops
0x0011   RADIO_LOSSES        radio losses                               stops
0x0012   COMMITS_ACCEPTED    commits accepted                           stops
0x0013   COMMITS_REFUSED     commits refused                            stops
0x0014   LATE_SCHEDULES      symbols flagged late                       stops
0x0015   FIFO_MAX_LEVEL      highest receiver FIFO level (10 bits)      holds
0x0016   SYMBOLS_SENT        symbol headers sent on the baseband link   wraps
0x0017   SYMBOLS_INVALID     of those, headers with valid = 0           wraps
0x0018   ALLOC_ERRORS        allocations with two tracked users on one  stops
                             PRB that came into force
0x0019   STALE_SUBFRAMES     subframes that started stale               stops
=======  ==================  =========================================  ========

LATE_SCHEDULES counts on the clock after the take-up of every symbol that is
late by the rule of *Doppler estimation and loop engine*, section *Lock flags
and late schedule*, the same event that sets IRQ_STATUS.LATE_SCHEDULE. It
counts at the take-up and not at the header, so a late symbol counts even when
it is later sent invalid, and nothing counts in host schedule mode.

SYMBOLS_SENT and SYMBOLS_INVALID count a symbol on the clock on which its
header group 0 is at the output DDR cells, E(*s*) + 10,944 (*Latency and link
schedule*).

A read takes all 32 bits of a counter in one local clock. An event in that
same clock is counted but shows only in the next read. A clear in the same
clock as an event wins, so the counter reads zero afterwards.

UNTRACKED_OFFSET
~~~~~~~~~~~~~~~~

Bits 15:0 hold the Doppler offset in Hz, two's complement, that the cleanup
assumes for traffic of untracked users. The register drives
``untracked_offset`` to the loop engine.

Shadow allocation
~~~~~~~~~~~~~~~~~

Shadow allocation words of user *u*:

=====  =======  ==============================================================
Word   Bits     Field
=====  =======  ==============================================================
0      0        tracked
0      1        new, the user's loop is reset at this subframe
0      14:8     first PRB, 0 to 99
0      22:16    PRB count, 0 (no allocation this subframe) to 100
1, 2   4:0      DMRS sequence group u, slot 0 (word 1) and slot 1 (word 2)
1, 2   5        DMRS base sequence number v
1, 2   11:8     DMRS cyclic shift n_cs, 0 to 11
3, 5   31:0     base sequence phases n = 0 to 15 of slot 0 (word 3) and
                slot 1 (word 5), two bits each, phase n in bits 2n+1:2n
4, 6   15:0     base sequence phases n = 16 to 23, same coding
=====  =======  ==============================================================

The phase code *c* stands for the QPSK phase (2c - 3)π/4 of the base sequence
of one- and two-PRB allocations. Allocations of three PRBs and more use the
Zadoff-Chu sequence of group *u* and number *v*, and ignore words 3 to 6.

The shadow allocation and the NCO schedule words are memory. They read back as
written, with unnamed bits as zero, hold zero after configuration and are
cleared by no reset, so the host can commit again after a reset without
rewriting them.

NCO schedule
~~~~~~~~~~~~

NCO schedule words of path *p* and symbol *t*:

=====  =======  ==================================
Word   Bits     Field
=====  =======  ==================================
0      31:0     P
1      31:0     F bits 31:0
2      7:0      F bits 39:32
2      31:16    R
=====  =======  ==================================

A host write to any schedule word stores it, whatever HOST_SCHEDULE says. The
entry goes to the NCO units only in host mode:

* Setting HOST_SCHEDULE (a write of 1 while it is 0) sends all 70 entries from
  the stored words, path 0 to 4 and within each path symbol 0 to 13. The
  sequencer takes five local clocks per entry, 350 clocks (2.85 µs) for the
  whole table, and STATUS.SCHEDULE_BUSY is set meanwhile.
* In host mode, a write of word 2 sends that one entry, built from its stored
  words 0 to 2. So the host writes words 0 and 1 first and word 2 last. A
  write of word 2 during a whole-table load is queued and sent after it.
* While HOST_SCHEDULE is clear, host writes are stored only, and the loop
  engine's entries pass to the NCO units one local clock later.

While HOST_SCHEDULE is set the loop engine's entries are dropped. Clearing it
stops the sequencer, and the entries in the NCO units stay until the loop
engine writes them again. The tracked paths take each entry at prefix sample
-64 of its symbol (*Doppler estimation and loop engine*, section *Deadline*),
so an entry sent after that clock takes effect one subframe later (14
symbols, or 12 in extended CP). In extended CP the entries of symbols 12 and
13 are stored and sent but never taken up, and the host computes the entries
of symbols 0 to 11 for the extended symbol lengths.


Allocation timing
-----------------

The rules of *Uplink Doppler compensator specification*, section *Allocation*,
apply with these definitions. A commit is captured in the clock in which its
write reaches the local domain (see *Writes*). The cutoff of subframe *n* is
the clock in which body sample 0 of symbol 0 of subframe *n* is presented on
the sample stream, which ``dfc_top`` decodes a clock ahead and gives the
register block as ``smp_boundary``. The
next subframe in a given clock is the one after the subframe of the last
cutoff, counting the cutoff in that same clock. A commit naming subframe *n*
is accepted only if *n* is the next subframe and the commit is captured
before the cutoff of *n*.

For example, with subframe 3 running, a commit for subframe 4 captured one
clock before the cutoff of subframe 4 is accepted and subframe 4 runs on it.
The same commit captured at the cutoff clock or later is refused, because the
next subframe is then 5. A commit for subframe 5 captured at the cutoff of
subframe 4 is accepted and waits for the cutoff of subframe 5.

Until the first cutoff after a local reset the next subframe is unknown, and a
commit naming any subframe 0 to 9 is accepted. At every cutoff the pending
bank is used if it names that subframe and dropped otherwise. A pending bank
for another subframe occurs only after the sample stream has stopped and
restarted, as after a radio loss, and the subframe then runs stale.

The pending bank is the table slot after the one in force, so a slot that
comes into force holds exactly the shadow bank as it was when its last
accepted commit was captured. The tag of every symbol carries the slot and
stale flag in ``smp_tag_slot`` and ``smp_tag_stale``. They are valid in the
clock of body sample 0 and held until the next body sample 0, and they are
combinational from the sample stream in that clock, so the cutoff decision
reaches symbol 0 of its own subframe. Every copy of the second stream stage
in ``dfc_top`` forms the tag again (``alloc_tag``) from its own sample and a
registered copy of ``tag_state``, so that no decode sits in front of the long
nets to the other regions. The copy sees the state of the clock in which the
register block forms the tag, and the result is the same tag on the same
clock.

Three lookup ports (mapper, cleanup and estimator) each take a slot number
and give every user's fields of that slot one clock later, read from LUT RAM
at a registered slot address. A
slot that no commit has written since the last local reset reads as all
zero, that is every user untracked. A slot that comes into force at a cutoff
can be looked up from the clock after the cutoff.

The readers sit in other regions of the die, so ``dfc_top`` registers each
lookup port once more beside its reader: one register for the mapper, and one
for the cleanup and one for the estimator of every path group, the last
holding only the group's own users. Each reader therefore sees the fields two
clocks after it presents the slot. For example, the mapper presents the slot
of a symbol in the clock of its fetch and takes the fields three clocks after
it, while the estimator takes them on the third clock after its trigger or
done event.


Prefix mode timing
------------------

The prefix mode follows the rules of *Uplink Doppler compensator
specification*, section *Prefix mode change*, with the cutoff defined as in
*Allocation timing*. At the cutoff of subframe *n* the register block copies
CONTROL.EXTENDED_CP as it stood on the clock before into NEXT_EXTENDED, the
mode of subframe *n* + 1, and drives it to the receiver and the estimators
as ``next_extended``. A write reaches the local domain on the clock whose
rising edge loads it into CONTROL, which is the clock on which the register
block's CONTROL write strobe is high. A write that reaches the local domain
before the cutoff of *n* is in force from *n* + 1, and one that reaches it on
the cutoff clock or later is in force from *n* + 2. While STATUS.RADIO_OK is
0, NEXT_EXTENDED follows CONTROL.EXTENDED_CP on every clock, one clock behind
it, and during a local reset it shows the kept bit.

For example, with subframe 7 running, EXTENDED_CP written to 1 so that the
write reaches the local domain 20 µs before the cutoff of subframe 8 gives
NEXT_EXTENDED = 1 from that cutoff, SUBFRAME_START for subframe 8 in normal
CP with its symbol 13 sent invalid, and EXTENDED_CP = 1 in STATUS from the
cutoff of subframe 9, the first extended subframe. A host that waits for the
SUBFRAME_START of subframe 8 before writing gets subframe 10 instead.

The allocation is independent of the mode. A commit for the first subframe
of the new mode is on time by the same rule as any other, and it may be
written before or after the mode.

``make -C tb/unit/regs`` sweeps a CONTROL write across the cutoff clock in 35
trials, in which the write reached the local domain one clock before the
cutoff 3 times, on it 6 times and one clock after it 5 times, and checks
NEXT_EXTENDED and STATUS after each cutoff against the rule above, and
``tb/unit/regs/model_check.py`` gives each trial's write to the model's
``ModeControl`` at the same offset and requires the same NEXT_EXTENDED. It also
checks the level following CONTROL out of frame, a bit written and written
back before one cutoff, and a commit and a change of mode for one subframe.


Requests that meet
------------------

==========================================  ====================================================
Requests                                    Outcome
==========================================  ====================================================
shadow write and commit                     They reach the local domain one at a time in SPI
                                            order. A commit copies the shadow as left by every
                                            write before it and by none after.
commit and cutoff in the same clock         The commit is refused for the subframe that starts
                                            and can only be accepted for the one after it.
two on-time commits for one subframe        The second replaces the first whole.
EXTENDED_CP write and cutoff in the same    The cutoff copies the bit as it was before the write,
clock                                       and the write is copied at the next cutoff.
two EXTENDED_CP writes before one cutoff    The cutoff copies the later one. A mode written and
                                            written back before a cutoff changes nothing.
EXTENDED_CP write and the relock marker     Out of frame the receiver takes the mode at the marker
                                            through its synchronizer. A write within 8 local clocks
                                            of the marker's first bit at the pins can be taken
                                            either way, and every unit follows the mode that the
                                            receiver took.
EXTENDED_CP write during a local reset      Dropped like any write, and the bit keeps its value.
commit and mode change for one subframe     Independent. The subframe runs the committed
                                            allocation in the new mode.
accepted commit, then a refused one         The refused commit changes nothing, so the accepted
                                            one stays pending.
counter read and event in one clock         The read shows the count before the event.
counter clear and event in one clock        The clear wins and the event is lost.
IRQ_STATUS write of 1 and event, one clock  The bit stays set. The event's clock is its event
                                            clock of *Interrupt*.
host and loop engine schedule entries       In host mode the loop engine's entry is dropped,
                                            otherwise the host's entry is only stored.
host read and sequencer on the RAM          The read goes first and the sequencer waits one
                                            clock.
write of word 2 during a table load         The entry is sent again after the load.
external reset during a frame               The frame is lost whatever its stage. A write whose
                                            edge 48 came before the reset but which had not
                                            reached the local domain is lost too.
local reset during a frame                  See *Resets*.
==========================================  ====================================================


Register block ports
--------------------

The module ``regs`` holds the SPI slave, the register file and the allocation
table. Apart from the SPI pins and ``external_reset``, every port is in the
``local_clk`` domain. The lookup ports follow the allocation lookup of the RTL
module boundaries, one set per consumer with the prefix ``mapper_``,
``cleanup_`` or ``estimator_``, and only the estimator set carries the DMRS
fields.

====================================  ===  ============================================================
Port                                  Dir  Function
====================================  ===  ============================================================
spi_sck, spi_cs_n, spi_mosi           in   SPI pins
spi_miso, spi_miso_enable             out  MISO and its output enable (CS_N low)
external_reset                        in   reset_n inverted, asynchronous
local_clk, rst                        in   local clock and its reset, asserted without a clock
smp_boundary                          in   body sample 0 of symbol 0 on the sample stream
smp_subframe                          in   subframe number of the sample stream
smp_extended                          in   prefix mode of the sample stream, for STATUS.EXTENDED_CP
smp_tag_slot, smp_tag_stale           out  tag fields, combinational, see *Allocation timing*
tag_state[7:0]                        out  pending valid, pending subframe, slot and stale flag in
                                           force, from which a copy forms the same tag
radio_ok, in_frame                    in   receiver status levels
radio_pll_lock_sync                   in   radio PLL lock, synchronized
radio_lost_pulse                      in   one clock per radio loss
framing_error_pulse                   in   one clock per framing error
fifo_level[9:0]                       in   receiver FIFO level
lock_flags[4:0]                       in   lock flags of users 4 to 0
late_schedule_pulse                   in   one clock per symbol derotated with a late entry
link_start, link_start_valid          in   one clock per header sent, with its valid flag
host_schedule                         out  CONTROL.HOST_SCHEDULE
next_extended                         out  STATUS.NEXT_EXTENDED, to the receiver and the estimators
host_loop_reset                       out  loop engine reset request, four clocks long
untracked_offset[15:0]                out  UNTRACKED_OFFSET
irq_n                                 out  interrupt, active low
loop_sched_we, loop_sched_path        in   schedule entries from the loop engine
loop_sched_symbol, loop_sched_data    in   schedule entries from the loop engine
sched_we, sched_path                  out  schedule write port of the NCO units, registered
sched_symbol, sched_data              out  schedule write port of the NCO units, registered
\*_alloc_slot[1:0]                    in   slot to look up
\*_alloc_tracked, \*_alloc_new        out  one bit per user
\*_alloc_first_prb                    out  7 bits per user
\*_alloc_prb_count                    out  7 bits per user
estimator_alloc_group                 out  5 bits per user and DMRS slot
estimator_alloc_sequence              out  1 bit per user and DMRS slot
estimator_alloc_cyclic_shift          out  4 bits per user and DMRS slot
estimator_alloc_phases                out  48 bits per user and DMRS slot, phase *n* in bits 2n+1:2n
====================================  ===  ============================================================
