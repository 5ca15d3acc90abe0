Floorplan
=========

The LFE5U-85F has a grid of 126 columns by 95 rows. Block RAMs sit in four
rows (y 22, 46, 70 and 82) and multipliers in three (y 10, 34 and 58), each
running the full width of the die. The radio link enters on the left edge in
rows 11 to 20 (bank 7) and the baseband link leaves on the right edge in rows
14 to 35 (bank 2). The radio PLL is in the upper-left corner and the local PLL
in the lower-right one.

The data flows from left to right. The receiver captures the radio lanes
beside their pins, hands the samples to the local domain through its FIFO,
and the stream is broadcast over two register stages to the three NCO units.
Each path group (NCO, FFT, cleanup and estimator of one unit) then works on
its own, and the link at the right edge reads the three bin buffers.

Regions
-------

``flow/floorplan.py`` runs before placement (``--pre-place``) and holds every
cell of a unit to its region, block RAMs and multipliers included. The
rectangles and the unit that each one takes are kept in ``flow/regions.py``,
which the placement picture reads as well. The ``FLOORPLAN`` variable of the
Makefile selects the layout. The default, ``edges``, holds only the two units
at the pins and leaves the path groups to the placer:

===========  ==================  ==========================================
Region       Columns, rows       Cells
===========  ==================  ==========================================
receiver     0 to 26, 0 to 45    ``u_rx``
link         96 to 125, 4 to 60  ``u_link`` and the link's copy of the
                                 second stream stage (``link_stage_*``)
===========  ==================  ==========================================

The link has its own copy of the second stream stage so that the stage can
sit in the link's region, and the register block has its own copy of the
first stage so that the cutoff logic can sit beside it. Both copies hold the
same values on the same clocks as the shared stage and are kept apart in
synthesis. Without regions the placer spreads each path group over much of
the die, as the first picture below shows, and the long nets this leaves are
what limits local_clk (run record *Long-net map of the release run*).

Assigning cells
~~~~~~~~~~~~~~~

A cell belongs to the unit named by its hierarchy prefix (``g_path[1].u_fft``,
``u_regs``). Two things break a plain prefix rule, and both kept the earlier
band layouts from legalising:

- The packer adds cells of its own, named ``$nextpnr_CCU2C_*``, at the ends of
  carry chains. In the netlist of commit c198510 there are 3,980 of them, and
  under a prefix rule they stay free while the rest of their chain is held,
  so 993 carry chains (29,736 cells) were split between a region and the
  open die. No legal place exists for such a chain, so the static placer's
  legaliser never finishes and the heap placer gives up on a carry cell.
- Yosys names a cell after one of its nets, which can belong to another
  unit. 55 LUT-RAM groups of the allocation tables have their read registers
  named after the estimators that they feed.

The script therefore joins the cells that the packer keeps together (a carry
chain through FCI and FCO, a LUT-RAM and its write-port slice, an FF fed from
its LUT over DI) and sends each group to the unit that most of its named
cells belong to. A group with no named cell follows the cells that it
connects to, over nets of up to 16 loads, when they all lie in one region.
What is left (the clocking block and a few top-level registers, about 150
cells in the slab layout) is placed freely.

Capacity
~~~~~~~~

The script counts the bels of each type inside each region from the chip
database (``ctx.getBels``) and checks every set of regions: the cells of its
members, with a tenth added for growth, must fit the bels of the set's union.
Checking sets and not only regions is what makes nested and overlapping
regions safe. A LUT-RAM write slice takes the two LUTs beside it. The script
raises an exception if a region gets no cells or a set is over capacity, so
``make pnr`` stops before placement.

MISO flop
~~~~~~~~~

In every variant the flop that drives the ``spi_miso`` pad (``read_shift[31]``
of the SPI slave, a falling-edge flop of ``spi_sck``) is bound before
placement to a slice of the tile nearest the pad, together with the LUT in
front of it, which the packer keeps in the same slice. ``spi_miso`` is pin
T3, whose PIO sits at x 18, y 95 on the bottom edge, so the pair goes to
slice A of tile x 18, y 93. Left to the placer, the flop went wherever its
fan-in pulled it, and in the pin test design the route to the pad took
6.70 ns (*Pins, banks and clocks*, section *SPI budget*).

``flow/miso_placement.py`` does this and ``flow/floorplan.py`` calls it. It
finds the flop from the pad, as the driver of the I/O buffer's data input,
rather than by name, and reads the pad's site from the chip database. It
stops the run if that input is not driven by the Q of a ``TRELLIS_FF`` whose
clock comes from the ``spi_sck`` pad, if the flop is fed by more than one
LUT, or if no slice of the tile takes the pair. The script can also be given
to nextpnr alone as ``--pre-place``, which is how the pin test design was
measured.

The pair is bound, not held to a one-tile region. With such a region the
static placer's strict legaliser had not finished on the whole design after
13 minutes and was stopped. It never rips up a packed LUT and flop pair, so
once other pairs have filled the tile the held pair has nowhere to go. We did not use the PIO's own output register either. nextpnr
0.11.1 packs a registered output into the I/O logic but sets its clock
select only to the true clock, so a falling-edge launch there would need an
inverted copy of ``spi_sck`` on a second global.

Column slabs
~~~~~~~~~~~~

``FLOORPLAN=slabs`` gives each path group a column slab the full height of
the die, so that it has its own third of every block RAM row and every
multiplier row and never reaches into another group's memories. The receiver
sits inside the left slab beside its pins and the link inside the right slab
beside its own. The loop engine takes the middle rows of the centre slab, the
place nearest to all three estimators and NCOs, and the register block
straddles the two left slabs above the SPI pins (x 4 to 6 on the bottom edge).

==========  ====================  ==========================================
Region      Columns, rows         Cells
==========  ====================  ==========================================
path0       0 to 40, 0 to 94      ``g_path[0]`` (NCO, FFT, cleanup, estimator)
path1       41 to 86, 0 to 94     ``g_path[1]``
path2       87 to 125, 0 to 94    ``g_path[2]``
receiver    0 to 11, 2 to 30      ``u_rx``
link        110 to 125, 4 to 45   ``u_link`` and ``link_stage_*``
loop        41 to 86, 30 to 70    ``u_loop``
registers   20 to 60, 60 to 94    ``u_regs`` and ``regs_stage_*``
==========  ====================  ==========================================

The slab borders are set by the memories. The left slab needs 17 block RAM
columns for the 66 DP16KD of its group and the receiver with growth, so it
ends at column 40, and the right slab needs 16 for its 63, so it starts at
column 87. The centre slab takes the rest and, with it, the loop engine. On
the netlist of commit c198510 the script gives these figures (cells with a
tenth of growth, of the bels in the union of the regions; LUT4 counts
TRELLIS_COMB sites):

====================================  ======================  ======================  ============  ============
Regions                               LUT4                    FF                      DP16KD        MULT18X18D
====================================  ======================  ======================  ============  ============
path0 with receiver                   21,663 of 26,520 (82%)  14,361 of 26,520        66 of 68      44 of 51
path1 with loop                       27,074 of 31,280 (87%)  17,784 of 31,280        68 of 76      51 of 57
path2 with link                       21,450 of 25,840 (83%)  14,275 of 25,840        63 of 64      44 of 48
registers                             3,858 of 10,496         1,963 of 10,496         2 of 36       0
path0, path1 and their nested         52,594 of 57,800 (91%)  34,107 of 57,800        135 of 144    95 of 108
whole die                             74,044 of 83,640 (89%)  48,382 of 83,640        197 of 208    139 of 156
====================================  ======================  ======================  ============  ============

A path group uses 57 DP16KD and 40 MULT18X18D today. The right slab's block
RAMs (63 of 64 with growth) and the two left slabs' logic (91 % with growth,
83 % today) are the tightest sets.

The slabs legalise on every seed, but the design does not route on them yet
(run record *Regions for the path groups*). The loop engine, held inside the
centre slab, receives the estimates of all three groups, and router2 finds
63 % of the overused wires inside the loop region. Spreading the loop region
over the middle rows of all three slabs (``slabs_wide``, x 21 to 106, y 40 to
70) brought the wirelength back near that of the release seeds, but the
loop engine still leads the congestion. Every route from the
receiver to the right slab and from the link to the left slab now crosses
the die, and so do the registers that synthesis shares between the groups'
NCOs. The slabs become the default once they route.

Layouts tried
~~~~~~~~~~~~~

============  ==============================================  ================================================
Variant       Layout                                          Result
============  ==============================================  ================================================
edges         receiver and link regions                       routes, local_clk 103.36 to 104.92 MHz, seed 3
                                                              not routed in 3,300 s (release run of
                                                              c198510); with the register copies, all four
                                                              seeds route, local_clk 113.16 to 121.89 MHz
                                                              (release run of d4f4a57); 118.57 to 120.19
                                                              MHz on seeds 1, 3 and 4, seed 2 not routed
                                                              in 3,300 s (release run of 9bbfecd); with the
                                                              loop engine's per-unit mailbox registers,
                                                              127.91 to 132.91 MHz on all four seeds
                                                              (``make pnr-seeds`` of aa78f40); 126.89,
                                                              129.89, 125.91 and 116.41 MHz on seeds 1
                                                              to 4 (release run of 1642a71, release 1.1);
                                                              with extended CP, 124.94, 126.61, 130.07 and
                                                              128.27 MHz on seeds 1 to 4 (release run of
                                                              b278170, release 2.0); with the FFT flush,
                                                              116.74, 125.52, 126.34 and 101.43 MHz on
                                                              seeds 1, 3, 5 and 7 of a2c6a0d, seeds 2, 4,
                                                              6 and 8 not routed when recorded
                                                              (runs/pnr/17-floorplan-seeds.md); with
                                                              the timing changes of release 2.1,
                                                              135.56, 127.84, 124.64 and 133.07 MHz on
                                                              seeds 1 to 4 (release run of 2079304,
                                                              release 2.1)
bands         one horizontal band per path group              strict legaliser not finished (static placer),
                                                              no place for a carry cell (heap placer), run
                                                              record *Sixth place and route*; the capacity
                                                              check now stops it (63 DP16KD in a band of 52)
overlap       bands sharing rows                              strict legaliser not finished; the capacity
                                                              check now stops it
slabs         column slabs, every unit held, clusters whole   legalises on seeds 1 to 4; router1 still had
                                                              182,828 and 225,202 of 280,000 arcs to route
                                                              on seeds 3 and 1 at the 3,300 s limit; on the
                                                              flush netlist of a2c6a0d no seed of eight
                                                              finished strict legalisation in over an hour
                                                              (runs/pnr/17-floorplan-seeds.md)
slabs_free    slabs, cells shared between groups left free    placer estimate unchanged (53.64 MHz), router1
                                                              as slow as on slabs
slabs_wide    slabs, loop region across the middle rows of    legalises; wirelength back near the release
              all three slabs                                 seeds; router1 slower than without regions,
                                                              router2 congests at the loop engine again
============  ==============================================  ================================================

The band layouts ran with the earlier script, which held only logic cells by
name prefix.

.. figure:: ../runs/pnr/placement.png

   Placement of the routed whole design on seed 1 with the ``edges`` layout,
   coloured by unit, with the regions outlined (release run of commit
   2079304, release 2.1). The figure is drawn by ``make floorplan`` from the
   routed netlist.

Utilisation
-----------

The synthesized netlist of the release run of commit 2079304, release 2.1
(run record *Release run of commit 2079304*), has these figures per unit,
counted with ``python3 scripts/utilisation.py build/synth/dfc_top.json
--units``, beside those of release 1.1 (commit 1642a71) counted the same
way. A CCU2C counts as two LUT4s and a DPR16X4 as two. Yosys names a logic
cell after one of its nets, so a unit's logic that hangs off a top-level net
(an input driven by a register copy, say) gets a top-level name. Such a
logic cell is counted in the unit that all its neighbours on nets of up to
16 loads belong to, and register copies stay in the top level. Counted by
name alone (``--no-attach``) the top level of the release 1.1 netlist had
266 LUT4. ``runs/synth/units-release-2.1.yaml``,
``runs/synth/units-release-2.0.yaml`` and ``runs/synth/units-release-1.1.yaml``
hold the figures per unit; the release 1.1 table is the reference of
``scripts/check_growth.py``, which allows no unit more than a tenth above it
in any resource.

==============================  =====  ============  ============  ============  ============  ======  ==========
Unit                            Count  LUT4, 1.1     LUT4, 2.1     Flip-flops,   Flip-flops,   DP16KD  MULT18X18D
                                                                   1.1           2.1
==============================  =====  ============  ============  ============  ============  ======  ==========
Receiver                        1      362           378           381           389           3       0
NCO with receive window         3      1,381-1,960   1,379-1,965   1,452-1,811   1,561-1,937   2       5
FFT with bin buffer             3      6,178-6,213   6,186-6,252   5,087         5,172         42      15
Cleanup                         3      3,003-3,018   3,163-3,187   1,933-1,935   2,121-2,123   6       12
DMRS estimator                  3      5,047-5,232   5,220-5,425   3,721-4,047   3,905-4,231   7       8
Loop engine                     1      6,059         6,146         5,067         5,096         4       6
Mapper and link                 1      1,007         1,052         750           757           0       0
Registers and tables            1      1,765         1,763         1,678         1,680         1       0
Register copies and top level          71            57            1,797         1,864         0       0
Whole design                           57,689        58,900        47,622        49,467        179     126
==============================  =====  ============  ============  ============  ============  ======  ==========

The block RAM and multiplier counts of every unit are those of release 1.1.
The largest growth is the cleanup's flip-flops, +9.7 %, from the 13-bit
``bin_copy`` that it no longer shares with the estimator (the growth step of
the release run).

nextpnr packs this into 67,803 of the device's 83,640 logic cells (81 %) and
49,467 of its flip-flops (59 %), with 179 of 208 block RAMs and 126 of 156
multipliers (release run of commit 2079304, seed 1).
