Pins, banks and clocks
======================

The radio link comes in on the left edge of the LFE5U-85F-8 (bank 7), the
baseband link leaves on the right edge (bank 2), and the slow pins (SPI,
interrupt, reset and the 30.72 MHz reference) sit in bank 8 at the bottom.
Two PLLs with a 491.52 MHz VCO make every clock. The radio PLL in the
upper-left corner doubles the forwarded radio clock into the capture edge
clock. The local PLL in the lower-right corner builds the local edge clock and
the loop clock from the reference. The pinout is frozen once the board is
laid out, so every pin below has been checked against the device database and
placed and routed with the real clocking (see *Verification*).


Pin and bank plan
-----------------

Each LVDS port is its true (P) pin. The complement (N) pin is taken by the
I/O type and is listed so that the board and the checks see both.

===============  ====  ====  ====  ===========  =========  ==========================
Port             Pin   N     Bank  PIO (row)    I/O type   Settings
===============  ====  ====  ====  ===========  =========  ==========================
radio_clk        A4    A5    7     A/B (11)     LVDS       DIFFRESISTOR=100
radio_data[0]    B5    C5    7     C/D (11)     LVDS       DIFFRESISTOR=100
radio_data[1]    C4    B4    7     A/B (14)     LVDS       DIFFRESISTOR=100
radio_data[2]    A3    B3    7     C/D (14)     LVDS       DIFFRESISTOR=100
radio_data[3]    C3    D3    7     C/D (17)     LVDS       DIFFRESISTOR=100
radio_frame      F4    E3    7     A/B (20)     LVDS       DIFFRESISTOR=100
bb_data[0]       D18   E17   2     A/B (14)     LVDS
bb_data[1]       F17   G18   2     A/B (17)     LVDS
bb_clk           H18   H17   2     A/B (20)     LVDS
bb_data[2]       K16   K17   2     A/B (29)     LVDS
bb_frame         C20   D19   2     A/B (35)     LVDS
ref_clk          R1          8     A (95)       LVCMOS33
reset_n          T1          8     B (95)       LVCMOS33   PULLMODE=UP
spi_sck          U1          8     A (95)       LVCMOS33
spi_cs_n         U2          8     B (95)       LVCMOS33   PULLMODE=UP
spi_mosi         V1          8     B (95)       LVCMOS33
spi_miso         T3          8     A (95)       LVCMOS33   SLEWRATE=FAST, DRIVE=8
irq_n            R3          8     B (95)       LVCMOS33   DRIVE=8
===============  ====  ====  ====  ===========  =========  ==========================

Banks 7 and 2 run at VCCIO 2.5 V and bank 8 at 3.3 V. Banks 0, 1, 3 and 6 carry
no signal of ours and are left to the board. The constraints are in
``constraints/dfc_top.lpf``.

Radio link
~~~~~~~~~~

The forwarded clock must reach a PLL without passing through fabric, so it
sits on A4/A5, the pair that the database names ``ULC_GPLL0T_IN`` and
``ULC_GPLL0C_IN``. The routed design shows the dedicated path from the pad
through ``REFCLK0`` and the PLL's reference select to ``CLKI``. The four data
lanes and the frame lane take the five nearest pairs of the same DQS group
(``LDQ17``, rows 11 to 20), so the six pairs sit in four adjacent I/O rows
and see the same edge clock insertion. We leave the DQS pair
E4/D5 and the pair E5/F5 of that group free.  nextpnr accepts them and writes ``PIOC.DIFFRESISTOR 100``
for them.

Baseband link
~~~~~~~~~~~~~

True LVDS drivers exist only on the A/B pairs of the side banks, so every
baseband port sits on an A pin with its B pin as the complement. We keep the
forwarded clock in the middle of the lanes to halve the worst lane-to-clock
board skew. The pair C18/D17 (``URC_GPLL0T_IN``) and the clock-capable pins
of rows 41 and 44 are left free, because we have no use for them as outputs
and they are the only dedicated clock inputs of bank 2.

Bank 8
~~~~~~

Bank 8 is shared with configuration. The configuration flash uses MCLK (a
dedicated ball, not a user I/O), W2 (``D0/MOSI``), V2 (``D1/MISO``) and R2
(``CSSPIN``), and we leave all of them alone. We also leave W1 and Y2
(``D3/IO3``, ``D2/IO2``) free so that the flash can later be read four bits
wide, and T2 (``SN/CSN``) free. The two outputs go on the pins that are
outputs in configuration modes we do not use (``DOUT/CSON`` and ``WRITEN``),
so that no input of ours can fight the device during configuration. This
assignment of configuration-time behaviour is assumed from the pin names and
still has to be confirmed against the sysCONFIG pin descriptions of the ECP5
family data sheet.

The reference enters on an ordinary pin because bank 8 has no clock input.
It reaches the local PLL through fabric, and its added jitter is carried in
the baseband budget below.


Clocks
------

PLL settings
~~~~~~~~~~~~

For EHXPLLL, f_PFD = f_CLKI / CLKI_DIV, f_VCO = f_PFD x CLKFB_DIV x (divider of
the feedback output) and each output is f_VCO / its divider. Both PLLs use
internal feedback from CLKOP (``FEEDBK_PATH "INT_OP"``), so no fabric or
global route carries the feedback.

=============  =========  ========  =========  =======  =======  ========  =========
PLL            Site       CLKI      CLKI_DIV   CLKFB    PFD      VCO       Outputs
=============  =========  ========  =========  =======  =======  ========  =========
radio_pll      ULC        122.88    1          2        122.88   491.52    CLKOP /2 = 245.76 (feedback), CLKOS /2 = 245.76 at RADIO_PHASE_STEPS
local_pll      LRC        30.72     1          8        30.72    491.52    CLKOP /2 = 245.76, CLKOS /8 = 61.44
=============  =========  ========  =========  =======  =======  ========  =========

Frequencies are in MHz. The Trellis PLL calculator, which is what the open
flow has for the family's PLL limits, encodes them as CLKI 8 to 400 MHz, PFD
3.125 to 400 MHz, VCO 400 to 800 MHz and outputs 10 to 400 MHz. Both PLLs are
inside these with room to spare, and ``ecppll -i 122.88 -o 245.76`` picks the
same radio dividers. ``dfc_clocking`` checks the PFD, the VCO and the output
frequencies at elaboration and stops synthesis with an error if a divider
change breaks them.

We use the LRC PLL rather than the URC PLL for the local clocks. Both reach
the bank 2 edge clock through the PLL's dedicated edge clock connection, but
the reference comes from the bottom edge. ``make -C tb/unit/clocking
pll-sites`` routes the pin test design both ways (seed 1). The reference's
fabric route to the LRC PLL has 32 wires (20 six-tile segments) against 46
wires (35 segments) to the URC PLL, and fewer wires means less supply-coupled
jitter on the reference.

Radio capture phase
~~~~~~~~~~~~~~~~~~~

The radio sends edge-aligned data, so the edge clock must sample half a bit
after each transition. CLKOS runs (CPHASE + FPHASE/8) VCO periods behind
CLKOP, and one VCO period is exactly one bit (2,035 ps), so every step of
``RADIO_PHASE_STEPS`` moves the sampling point by 254 ps (22.5 degrees of the
edge clock). We set ``RADIO_PHASE_STEPS = 4``, which is 1,017 ps or half a bit.
This is centre capture only if the pad-to-IDDRX2F delay of the data equals
the pad-to-PLL delay of the clock plus the edge clock insertion, which is
assumed. The sixteen steps cover two bits and ALIGNWD covers whole bits, so
whatever the real offset is, a phase step plus a DELAYG trim reaches the bit
centre.

Edge clocks and start-up
~~~~~~~~~~~~~~~~~~~~~~~~

Each 245.76 MHz PLL output drives an ``ECLKSYNCB`` in its own bank (nextpnr
promotes them to bank 7 ECLK0 and bank 2 ECLK0), and a ``CLKDIVF`` with
``DIV "2.0"`` makes the 122.88 MHz word clock from it. The DDR cells need
their word clock to start in a known phase with the edge clock, so after a
PLL locks, a small sequencer on ``loop_clk`` runs these steps, nine loop
clocks each (``START_STEP = 8``):

1. wait with the edge clock stopped and the DDR and divider reset asserted,
2. keep it stopped one more step,
3. release ``radio_ddr_rst`` or ``local_ddr_rst`` while the edge clock is still stopped,
4. release ``STOP`` so that the edge clock and the divided clock start together,
5. mark the clock ready, which lets the domain reset go.

Any loss of lock sends the sequencer back to step 1. The radio and local
sequences are independent, so a radio loss never stops the local clocks. A
loss of the local PLL stops ``loop_clk`` as well and resets both sequences, so
the radio domain then goes through reset with the rest of the chip. The
loop clock keeps running through both sequences because it comes straight
from the local PLL and never passes an ``ECLKSYNCB``. ``radio_ddr_rst`` and
``local_ddr_rst`` must go to the ``RST`` pins of every IDDRX2F and ODDRX2F on
that edge clock. The sequence follows the reset synchronization that ECP5
x2 gearing is assumed to need, and it has only been run against our own
models.

Clock domains
~~~~~~~~~~~~~

===========  ==========  =========  =============================================  ===================================
Clock        Frequency   Domain     Source                                         Logic
===========  ==========  =========  =============================================  ===================================
radio_eclk   245.76 MHz  radio      radio PLL CLKOS, bank 7 ECLKSYNCB              IDDRX2F only
radio_sclk   122.88 MHz  radio      CLKDIVF of radio_eclk                          capture, deframer, FIFO write side
local_eclk   245.76 MHz  local      local PLL CLKOP, bank 2 ECLKSYNCB              ODDRX2F only
local_clk    122.88 MHz  local      CLKDIVF of local_eclk                          datapath, mapper, link, registers
loop_clk     61.44 MHz   loop       local PLL CLKOS                                loop engine, start-up sequencer
spi_sck      25 MHz max  spi        pin U1 through a global buffer                 SPI shift register
===========  ==========  =========  =============================================  ===================================

The LPF gives ``FREQUENCY PORT`` for ``radio_clk`` (122.88 MHz), ``ref_clk``
(30.72 MHz) and ``spi_sck`` (25 MHz). nextpnr derives the rest through the
PLLs and dividers, and its log shows a derived constraint for every clock in
the table. ``local_clk`` and ``loop_clk`` have no fixed phase relation because
one comes from a ``CLKDIVF`` and the other from a PLL output, so every
crossing between them is treated as asynchronous.


Resets
------

Each domain has its own ``reset_sync``, three flops that assert at once and
release on the third rising edge of their own clock. They power up asserted.

===========  ==========  ==================================================================  ==============================
Reset        Clock       Asserted by                                                         Released
===========  ==========  ==================================================================  ==============================
local_rst    local_clk   reset_n low, local PLL unlocked, local edge clock not ready         3 local clocks after all clear
loop_rst     loop_clk    local_rst, loop_reset_request (one local clock pulse)               3 loop clocks after all clear
radio_rst    radio_sclk  reset_n low, radio PLL unlocked, radio edge clock not ready,        3 radio clocks after all clear
                         radio_reset_request (local level)
sequencer    loop_clk    reset_n low, local PLL unlocked                                     3 loop clocks after all clear
SPI logic    none        spi_cs_n high, reset_n low (asynchronous, in the SPI block)         with the pin
===========  ==========  ==================================================================  ==============================

``local_rst`` itself drives no unit. Every unit of the local domain takes it
through a register of its own, a ``copy_register`` in ``dfc_top``, so each
copy can be placed in the unit's region and no reset net has to cross the die.
The copies power up asserted, and each one asserts and releases exactly one
local clock after ``local_rst``, all on the same clock, so the units leave
reset together, as before.

=====================================  =====================================================
Copy                                   Units it resets
=====================================  =====================================================
``receiver_rst``                       receiver (FIFO read side, loss monitor), first stream stage
``regs_rst``                           register block, allocation table, its stream stage copy
``link_rst``                           mapper and link, the link's stream stage copy, the
                                       cleanup start and FFT completion registers
``loop_local_rst``                     local side of the loop engine, its stream stage copy
``g_path[p].nco_rst``                  NCO of path group p, the group's stream stage and schedule copies
``g_path[p].fft_rst``                  FFT of path group p
``g_path[p].cleanup_rst``              cleanup of path group p, the cleanup's stream stage copy
``g_path[p].estimator_rst``            estimator of path group p
=====================================  =====================================================

Inside each estimator the reference builder and the finish sequencer take
``estimator_rst`` through two more copies (``builder_rst`` and
``finish_rst``), so the reset reaches their state registers on short nets.
These assert with ``estimator_rst`` and release one local clock after it.
Neither part can have work in that clock, because a build waits for a
trigger and a finish for a done event, and a simulation assertion in the
estimator checks it in every testbench that contains the unit.

The root ``local_rst`` still asserts ``loop_rst`` asynchronously.
``loop_rst`` feeds the loop engine alone, so it needs no copy. Synthesis would
merge registers that have the same input, so each copy is a ``TRELLIS_FF`` of
its own (see *Register copies*), and ``make copies`` checks the netlist for
every one of them. Registers that only carry data take no reset. Valid flags,
state machines, counters and the other registers whose value after a reset
the specification gives keep theirs.

The radio PLL's ``LOCK`` is exported as ``radio_pll_lock`` without a
synchronizer, as the radio clock loss indicator. A radio loss therefore
asserts ``radio_rst`` straight away even though ``radio_sclk`` has stopped,
and the release waits for the clock to return, lock, run the start-up
sequence and clock the three flops.

The radio domain's other registers take ``radio_rst`` as a synchronous
reset, so they hold their last value until the clock returns. The one that
the local side would act on, the deframer's ``in_frame``, is cleared by
``radio_rst`` without a clock and powers up at 0. Its release is timed as
an ordinary ``radio_sclk`` path. How each radio-domain register behaves in
a stopped-clock reset is listed in *Radio link receiver*, section *Resets*.

The release order from ``make -C tb/unit/clocking clocking`` (Icarus and
Verilator give the same times, in ns, with ``reset_n`` released at 1,000 ns
and a model lock time of 4 us):

========================  =========
Event                     Time (ns)
========================  =========
radio PLL lock            4,016.2
local PLL lock            4,052.8
both DDR resets released  4,541.0
radio_rst released        4,851.3
local_rst released        4,854.3
loop_rst released         4,899.1
========================  =========

The unit copies of ``local_rst`` are not in that testbench. They release one
local clock after ``local_rst``, at 4,862.4 ns in the same run.

The same run stops the radio clock and sees ``radio_pll_lock`` fall after
39.8 ns and ``radio_ddr_rst`` rise after 76.7 ns, with the local and loop
domains running on. After the clock restarts, lock returns after 4,018 ns and
``radio_rst`` is released 4,788 ns after the restart. A radio reset request
and a loop reset pulse each reset their own domain alone.


Register copies
---------------

A signal that units in several regions read gets one register per region,
so that every long net starts at a register and ends at one, and no decode is
shared across the die. Yosys merges flip-flops that have the same inputs,
whatever their ``keep`` attributes, so each copy is a ``copy_register``. In
synthesis (``SYNTHESIS`` defined) it places every bit as a ``TRELLIS_FF`` of
its own, a cell that ``opt_merge`` never compares, with the parameters of
Yosys' own mapping. Simulation uses a plain register. ``flow/trellis_ff.v``
declares the cell's ports, because the installed ``cells_bb.v`` leaves it out.
The netlist simulation models it with the installed ``common_sim.vh``, as it
does every other ``TRELLIS_FF``.

=====================================  ========================================  ==================================
Signal                                 Copies                                    Latency
=====================================  ========================================  ==================================
``local_rst``                          one per unit (see *Resets*)               one clock on release
``estimator_rst``                      builder and finish sequencer of each      one clock more on release
                                       estimator
first stream stage                     register block (boundary decoded ahead)   unchanged, stage 1
second stream stage                    each NCO, each cleanup, loop engine,      unchanged, stage 2, E(s)
                                       link
index decodes (index 0, prefix -64)    decoded in the first stage, carried by    unchanged, same clock as the
                                       the NCO, cleanup 0 and link copies        index they decode
allocation table state for the tag     each NCO, cleanup 0 and the link, which   unchanged, the tag is formed
                                       form the tag beside their stage copy      beside each copy
allocation lookup ports                mapper, and each path group's cleanup     readers see two clocks
                                       and estimator                             instead of one
NCO schedule write port                each path group                           one clock more to the NCO
link read address of port B            each FFT unit                             unchanged
``radio_ok`` from the first stage      each FFT unit                             stage 2, as the link's copy
FFT bin stream and index               each estimator and each cleanup           unchanged, the units' own input
(``bin_copy``)                                                                   register
=====================================  ========================================  ==================================

A path group's NCO and cleanup each have a second-stage copy of their own.
A single copy for both was placed between the two units, and on the release
run of 2.0 its route into the synchronous reset of NCO 0's schedule entry was
the worst path of seeds 1 and 2. The cleanup's copy carries only the valid
flag and the index, and in path group 0 the fields and table state of the tag,
because only cleanup 0's slot reaches the cleanup lookup port.

The estimator and the cleanup of a path group each register the FFT's bin
stream and index in a 13-bit ``bin_copy``. Synthesis had merged their two
input registers and the stream stage behind them, and the merged register
sat between the units with a 3.13 ns net into the cleanup's boundary
compare.

``make copies`` runs ``scripts/check_copies.py`` on the synthesized netlist.
It reads the list of copies from ``flow/copies.yaml`` and fails unless every
bit of every copy is a ``TRELLIS_FF`` of its own, every clocked cell that a
bit reaches through logic lies in the units listed for that copy, and the
local reset copies share one D and one set net. The check runs in CI with
the pack and in the release.

Clock crossings
---------------

Control crosses between domains through synchronizers, and data words cross
beside them as held words. A synchronizer's first flop takes a level or a
toggle straight from a flop of the far domain with no logic in between, and it
is element 0 of a register named ``cdc_chain``. A held word is loaded on the
same edge as its toggle or earlier, and it stays put until the receiver has
captured it a fixed number of its own clocks after the toggle arrives. The
capture may pass through logic. The read selects of ``regs``, for example,
decode the held address as they load it, so a held word's routed delay is a
path rather than a single net. Each kind is bounded separately (see
*Crossing bounds*).

=====================================  ===========================================  ===============================================
Crossing                               Method                                       Cell
=====================================  ===========================================  ===============================================
radio to local, samples and marks      dual-clock block RAM FIFO, Gray pointers     rx_fifo, pointers through sync_level
radio to local, status levels          two-flop synchronizer                        sync_level
radio to local, framing errors         toggle                                       toggle_sync
radio_pll_lock to local                two-flop synchronizer                        sync_level (radio_pll_lock_sync)
radio and local lock to loop           two-flop synchronizer                        sync_level in dfc_clocking
local to radio, reset request          asynchronous assert, synchronous release     reset_sync (radio_rst)
local to radio, static settings        changed only while radio_rst is asserted     none, held static
local to radio, prefix mode            two-flop synchronizer, level held from one   sync_level (mode_sync in radio_rx)
                                       cutoff to the next
local to loop, reset request           asynchronous assert, synchronous release     reset_sync (loop_rst)
local to loop, DMRS results, alloc.    mailbox with a toggle handshake              cdc_toggle_send, toggle_sync
loop to local, NCO schedule, offsets   mailbox with a toggle handshake              cdc_toggle_send, toggle_sync
spi to local, write word and address   held words with a toggle                     toggle_sync
local to spi, read data                held through the turnaround cycles           none, see *Interface*
sequencer to DDR cells and dividers    asynchronous STOP and RST pins               dfc_clocking
reset_n, spi_cs_n                      asynchronous assert                          reset_sync, SPI block
reset_n to CONTROL.EXTENDED_CP         asynchronous clear                           regs
=====================================  ===========================================  ===============================================

``reset_n`` clears CONTROL.EXTENDED_CP without a clock, because a local reset
must leave the bit alone and only the external reset may clear it. The
release needs no synchronizer. The local domain stays in reset for at least
three local clocks after ``reset_n`` rises, and no write reaches the bit
while it is in reset, so the flop's input equals its output when the clear
ends.

A launching flop may have an asynchronous clear from its own domain's
reset, since the clear is no logic between the flop and the synchronizer.
The deframer's ``in_frame`` is such a flop.

Toggle handshakes follow three rules:

* The sender's toggle flop and its mailbox data are never reset, except by
  ``reset_n``, which also holds the receiver in reset. A reset that cleared
  the toggle would look like a transfer.
* While the receiver is in reset, its last-seen state follows the
  synchronized toggle. A transfer that reaches it during its reset is dropped
  and nothing is replayed when the reset ends.
* ``toggle_sync`` returns ``seen`` as the acknowledge, so a receiver that takes
  the mailbox on the cycle of ``pulse`` frees the sender, and a dropped
  transfer frees it too.

For example, if the loop engine is reset while a schedule request toggle
sits at 1, its ``seen`` follows to 1 during the reset, no ``pulse`` comes when
the reset ends, and the sender sees ``seen`` equal to its toggle and is free
again. ``make -C tb/unit/clocking cdc`` runs 194 transfers through resets of
either side at several phases and checks that each one is delivered once or
dropped across a receiver reset, never twice.

Crossing bounds
~~~~~~~~~~~~~~~

``scripts/check_paths.py`` times every crossing of the routed design. nextpnr
writes an SDF of it (``--sdf``), with the routed delay of every connection and
the delay of every cell arc, and the script finds the longest path from each
start point of one domain (a clock-to-output arc) to each clocked pin of
another. A path's delay is the launching cell's clock-to-output, the routing
and logic on the way, and the setup of the endpoint. The clocks of the two
sides have no phase relation, so clock insertion is left out on both sides.
Instead each bound gives up the skew within the capturing domain, taken as
0.30 ns (the assumed figure of the hold bound in ``flow/timing.yaml``). Every
path must match a rule by its source and sink cells, the first rule that
matches takes it, and a rule that matches no path fails too, so a renamed
register cannot drop out. The netlist check (``make cdc``) names the same
groups in ``flow/crossings.yaml``.

=================================  ============  ==========  =====================================================
Rule                               From, to      Bound (ns)  Derivation
=================================  ============  ==========  =====================================================
level and toggle synchronizers,    any           8.13        one local clock, and the path must be a single net
prefix mode
reset assertion                    any           16.27       one loop clock, into the set of a ``reset_sync`` chain
FIFO write reset                   local, radio  8.13        one local clock, single net
DDR cell resets                    loop, any     8.13        one local clock, single net
SPI write word and address         spi, local    15.97       two local clocks less the skew
SPI read word                      local, spi    272.0       the turnaround, worked below
estimator mailbox words            local, loop   32.25       two loop clocks less the skew
schedule transfer words            loop, local   15.97       two local clocks less the skew
=================================  ============  ==========  =====================================================

A reset synchronizer's asynchronous set needs no more than one loop clock.
It sets the chain without a clock, and only the chain's release is
synchronous. When the start-up sequencer drops ``ready`` it stops the edge
clock on the same loop clock and restarts it no sooner than 27 loop clocks
later, so the chain is set long before the domain clocks again. The rule
finds the chain by the ``arst`` LUT that drives its set, because synthesis
names the last flop of a chain after its output (``loop_rst``, for example).
Two reset crossings come straight from a flop and keep the single-net bound
of the synchronizers: ``fifo_hold`` of the loss monitor into the set of the
FIFO's write-side ``reset_sync``, and the sequencer's ``radio_ddr_rst`` and
``local_ddr_rst`` into the ``LSR`` of every IDDRX2F and ODDRX2F. The sequencer
changes the DDR resets only while the edge clock is stopped, so 8.13 ns is
far inside what they need.

The three held-word rules come from ``toggle_sync``. Let E0 be the first edge
of the receiving clock at which the first synchronizer flop holds the new
toggle. The second flop takes it at E1, ``pulse`` is high from E1 to E2, and
the capture registers load at E2, two receiving clocks after E0. The word was
launched on the toggle's edge or earlier, and E0 cannot come before the
toggle is launched. Even a metastable first flop only takes the new level at
an edge up to its hold time (0.23 ns in the timing model) before the toggle
changes, and the toggle's own clock-to-output is at least 0.33 ns. We do not
count the toggle's clock-to-output or route beyond that, so the word has at
least two receiving clocks from launch to capture, less the skew:

* SPI. ``request_address`` and ``read_toggle`` load together on SCK rising
  edge 16 of a read, and ``write_data`` and ``write_toggle`` on edge 48 of a
  write. ``regs`` captures them on ``read_seen`` and ``write_seen`` into
  ``read_address_q``, ``read_named``, ``read_counter``, ``write_address_q`` and
  ``write_data_q``. The bound is 2 x 8.138 - 0.30 = 15.97 ns.
* Estimator mailbox. The finish sequence stores the path words in its STORE
  state and the tag, next mode and result flag in WRITE, and flips the toggle
  in TOGGLE, so every word is launched at least one local clock before its
  toggle. The loop engine captures a unit's words into ``held_*`` on
  ``arrival``. Bits of ``held_tag[0]`` and ``held_next_extended[0]`` carry the
  names of the core's ports (``round_stale``, ``round_extended``,
  ``round_next_extended``) after synthesis. The bound is
  2 x 16.276 - 0.30 = 32.25 ns.
* Schedule transfer. ``transfer_user``, ``transfer_tag``, ``transfer_lock`` and
  ``transfer_six_entries`` load on the loop edge that flips
  ``transfer_toggle``, and the schedule port captures them on ``pulse`` into
  ``held_user``, ``held_tag``, ``held_lock`` and ``last_entry``. The bound is
  15.97 ns.

None of these words changes again before its capture. The next SPI write
comes at least 240 local clocks later, the estimators hold their mailbox
until the next DMRS symbol, and the loop engine sends no second transfer
before the schedule port has acknowledged the first.

The SPI read word runs the other way, from ``read_hold`` on the local clock to
the falling-edge shift register of the SPI slave, through the load
multiplexer of ``read_shift``. ``read_toggle`` flips on rising edge 16. Its path
to ``read_sync`` is within the synchronizer bound (8.13 ns), and the first local
edge that surely takes it follows within one local clock (8.14 ns). That edge
is E0, the request is captured at E2, ``read_stage`` runs through its four
stages and ``read_hold`` loads at E6, 48.83 ns after E0. The SPI slave loads
``read_shift`` on the falling edge after rising edge 24, eight SCK periods and
one high phase after edge 16. At 25 MHz, with neither phase shorter than
45 % of the period (18 ns), that is at least 8 x 40 + 18 = 338 ns. The read
word's path must therefore be at most
338 - 8.13 - 8.14 - 48.83 - 0.30 - 0.30 = 272.3 ns, where the second 0.30 ns
is the skew on ``spi_sck`` between the toggle flop and the shift register. We
use 272.0 ns.

The dual-clock memories (the receiver FIFO, the estimators' rounded-Z memory
and the schedule buffer) cross inside their DP16KD, and the SDF has no arc
from one port to the other, so they give no path. Their entries are written
before the pointer or toggle that announces them. The pointer synchronizers
are single nets under the first rule, and the spread of the Gray pointer bits
is bounded by ``scripts/check_timing.py`` (1.2 ns).

The same script times the MISO output. It adds the routed delay from the
``spi_sck`` pad through its global buffer to the clock pin of the flop that
drives the ``spi_miso`` pad, that flop's clock-to-output and the route to the
pad, and checks each part and their sum against the routed rows of the SPI
budget (rows 2 to 4), whose allotments sum to 5.0 ns. A path equal to its
bound passes. It fails if that flop is not a falling-edge flop on ``spi_sck``.
The allotments are kept once, in ``flow/timing.yaml``.

``scripts/check_timing.py`` still reads nextpnr's report, which gives each
net one launching clock and the arrival at each of its sinks. It bounds that
arrival at 8.13 ns where the clocks of the net and the sink differ, and at
16.27 ns on the ``arst`` nets of the reset chains. Note that this is stricter
than the held-word bounds above, so a held word between 8.13 ns and its own
bound would still fail that check, where its last net carries the far clock.


I/O timing
----------

nextpnr does not time the DDR input and output cells against the pins, so the
budgets below are worked by hand. Each figure is marked with its source.
Figures marked assumed come from no datasheet table or run here and must be
replaced once the radio unit, the baseband and the board give real ones.

Radio link budget
~~~~~~~~~~~~~~~~~

One bit is 1 / 491.52 MHz = 2,035 ps, so centre capture leaves 1,017 ps on
each side of the sampling point. Every item below is taken from each side.

===============================================================  ======  ========
Item                                                             ps      Source
===============================================================  ======  ========
radio transmitter skew, clock to any lane                        150     assumed
board skew, clock to any lane after length matching              50      assumed
DELAYG trim residual, half of a 25 ps step                       13      assumed
PLL output jitter on CLKOS                                       100     assumed
forwarded clock jitter that the PLL does not track               50      assumed
edge clock duty-cycle distortion                                 50      assumed
drift of clock path against data path over voltage, temperature  150     assumed
IDDRX2F setup (early side) or hold (late side)                   250     assumed
Total                                                            813
Margin per side                                                  204
===============================================================  ======  ========

Baseband link budget
~~~~~~~~~~~~~~~~~~~~

Data and ``bb_clk`` leave from ODDRX2F cells on the same edge clock, edge
aligned, so the baseband has to shift its own sampling point. The table gives
the valid window per bit at our pins. Jitter common to the clock and the data
mostly cancels at a forwarded-clock receiver, but we count it in full.

=================================================================  ======  ========
Item                                                               ps      Source
=================================================================  ======  ========
bit time                                                           2,035
output skew, any lane to bb_clk within bank 2 (twice 100)          -200    assumed
local edge clock duty-cycle distortion (twice 50)                  -100    assumed
local PLL output jitter, peak to peak, clean reference             -100    assumed
jitter of the fabric-routed reference passed by the PLL            -150    assumed
Window at our pins                                                 1,485
board skew, twice 50                                               -100    assumed
Window at the baseband pins                                        1,385
baseband receiver setup and hold                                   600     assumed
Margin                                                             785
=================================================================  ======  ========

SPI budget
~~~~~~~~~~

In mode 0 the compensator launches MISO on the falling edge of ``spi_sck`` and
the host samples it on the next rising edge, 20 ns later at 25 MHz with a
50 % duty cycle and 18 ns later with a 45 % low phase. The launching flop is
``read_shift[31]`` of the SPI slave, a fabric flop with an inverted slice
clock. The floorplan binds it to the slice tile two rows above the
``spi_miso`` PIO (*Floorplan*, section *MISO flop*).

nextpnr times three items of this chain: the fabric route from the
``spi_sck`` pad to its global buffer (DCCA), the flop's clock to output and
the route from the flop to the ``spi_miso`` pad. Each has an allotment in the
table. nextpnr gives the input buffer, the primary clock network behind the
DCCA and the output buffer no delay, so those remain assumed.

The routed figures are the largest of nextpnr's SDF maximum delays over the
routed seeds of the release run of commit 2079304, read by
``scripts/check_paths.py``. The pad-to-DCCA route depends on which DCCA site
a seed takes (2.97 ns on seed 1, 3.40 ns on seed 4), and the bound flop
routes to its pad in 0.71 ns on every seed.

===============================================  ======  ======  ===============
Item                                             Budget  Routed  Source
                                                 (ns)    (ns)
===============================================  ======  ======  ===============
spi_sck input buffer and primary clock network   2.0             assumed
spi_sck pad to the DCCA, fabric route            3.6     3.40    release run
flop clock to output                             0.4     0.40    release run
MISO flop to its pad                             1.0     0.71    release run
LVCMOS33 output buffer, SLEWRATE=FAST, DRIVE=8   3.0             assumed
board, SCK out and MISO back                     2.0             assumed
host setup                                       5.0             assumed
Total                                            17.0    16.51
Margin at 25 MHz, 50 % duty cycle                3.0     3.49
Margin with a 45 % low phase                     1.0     1.49
===============================================  ======  ======  ===============

The routed column takes the assumed items as they are. The pad-to-DCCA
allotment is the routed 3.40 ns with 0.2 ns for other seeds, and the other
two allotments are unchanged. The release check bounds each routed item by
its allotment and the three together by 5.0 ns, read from the SDF of every
release seed.

``spi_sck`` sits on U1, which is not a clock input pin, so it reaches its
DCCA over general routing (about 45 rows to the left-edge DCCA at x 3, y 46
on seed 1 of the unbound run). That route is the largest routed item. The MISO flop is bound because, left
to the placer, it sat at x 36, y 29 on seed 1 and its route to the pad took
5.00 ns (6.70 ns in the pin test design). With that route the total would
be 20.8 ns, a margin of -0.8 ns at a 50 % duty cycle and -2.8 ns with a 45 %
low phase.

The read data themselves have the eight turnaround cycles (320 ns at 25 MHz)
to cross from the local domain, which is ample for a toggle and a register
read of a few local clocks.


DELAYG trims
------------

Every radio lane (``radio_data[3:0]``, ``radio_frame``) passes a DELAYG with
``DEL_MODE "USER_DEFINED"``. The values are parameters of ``radio_rx``
(``DATA_DELAY`` and ``FRAME_DELAY``) rather than LPF settings, because the
LPF reader of nextpnr has no delay setting. Until the board exists every
value is 0.

They are meant to be set from the board's routed lengths and the radio
unit's lane skew as follows:

1. Work out each lane's arrival at its pad relative to ``radio_clk``.
2. Give the latest lane 0 and every other lane
   round((latest arrival - its arrival) / 25 ps) steps, so that all lanes line up.
3. Keep ``RADIO_PHASE_STEPS`` at 4, then on the first boards step it and a
   common DELAYG offset across the eye, read the framing error counter and
   settle on the middle of the error-free range.

The 25 ps step is assumed, so the count in step 2 must be checked against the
family data sheet before the values are frozen.


Verification
------------

================================================  =====================================================
Command                                           Result
================================================  =====================================================
make -C tb/unit/clocking models                   primitive models pass in Icarus 13 and Verilator 5.046
make -C tb/unit/clocking clocking                 reset release order passes in both simulators
make -C tb/unit/clocking cdc                      toggle handshake passes in both simulators
make -C tb/unit/clocking pnr                      pin test design placed and routed, seed 1, check passes
make -C tb/unit/clocking faults                   all five planted faults are caught
make -C tb/unit/clocking pll-sites                reference route to LRC and to URC, as above
python3 scripts/check_pins.py                     plan passes, 18 port bits on 29 pins
python3 -m pytest -q scripts/tests                119 tests pass, 59 of them on ``check_paths.py``
python3 scripts/check_paths.py, seeds 1 and 2     every crossing rule met on 1,848 paths, MISO path
                                                  8.80 and 8.28 ns with the MISO flop unbound,
                                                  so the check fails (runs/pnr/20-crossing-paths.md)
make release, commit 2079304, seeds 1 to 4        every crossing rule met on 1,848 paths per seed,
                                                  MISO chain 4.08 to 4.51 ns of 5.0 ns
                                                  (runs/release/18-release.md)
================================================  =====================================================

``check_paths.py`` is tested on the SPI block with a small local side
(``tests/cases/paths``), placed and routed on the committed pins in a few
seconds. The tests plant a bound below the routed path, an interconnect
lengthened in the SDF, a missing rule, a rule that matches nothing, logic in
front of a single-net rule, a reset pin reached from a port through a driver
that no rule names, an unparsed and a truncated SDF, a missing file,
an unknown cell type, a combinational loop, a clock from a source that no
rule names, a MISO flop on the local clock and a MISO route over its
allotment, and the check must fail on each. A second set of tests
(``tests/cases/paths_spec``), written from this section without the
script's code, adds the boundaries of each bound, a rule placed behind a
broader one, a falling-edge check of the MISO flop, and rules files with an
unknown key or kind, a missing bound or a missing section, which must fail
too.

The pin test design (``tb/unit/clocking/pins_top.sv``) has every port of
``dfc_top``, the real ``dfc_clocking``, a DELAYG and IDDRX2F per radio lane
and an ODDRX2F per baseband pair. Its check reads nextpnr's log, routed
netlist and bitstream text and requires no warning, every clock met, both PLLs
at their sites, ``radio_clk`` on the dedicated PLL input with no fabric wire,
and six LVDS inputs with ``DIFFRESISTOR 100``.

The check script reads the port list from ``rtl/dfc_top.sv`` and falls back
to the port table of *Interface* until that file exists. It fails on a
missing file, an LPF statement it does not understand, a port without pin or
I/O type, a pin outside its planned bank, an LVDS input off the true pin, an
LVDS output off an A pin, a radio clock off ``ULC_GPLL0T_IN``, a flash pin, a
pin used twice (counting LVDS complements), a missing termination and a
missing or wrong clock frequency.

Not run or not covered:

* No figure here comes from hardware. The capture phase, the DELAYG step, the
  PLL jitter and lock time, and the start-up sequence are modelled or assumed.
* The IDDRX2F model slips one bit per ALIGNWD pulse, as the receiver expects.
  How far the silicon slips per pulse is not confirmed here.
* The pin test design launches MISO from a rising-edge stand-in with no LUT
  in front of it. On every full place and route the floorplan script binds
  the real MISO flop or stops the run, and ``scripts/check_paths.py`` reads
  the routed MISO chain of each seed from its SDF.
* nextpnr gives the I/O buffers and the global network from a DCCA to the
  flops no delay, so those items of *SPI budget* stay assumed and the MISO
  clock figure covers the route from the pad to the DCCA only.
* Not timed by ``check_paths.py``: the MISO output enable (from ``spi_cs_n``
  through a LUT), the sequencer's ``STOP`` and ``RST`` pins of ECLKSYNCB and
  CLKDIVF, which have no check in the SDF, and the PLL ``LOCK`` outputs into
  their synchronizers, which have no clock-to-output arc. The crossings inside
  the DP16KD memories give no path either.
