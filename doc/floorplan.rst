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

``flow/floorplan.py`` runs before placement (``--pre-place``) and holds the
logic cells of two units to rectangles. Block RAMs and multipliers are left to
the placer, which puts them next to their logic.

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
synthesis.

The path groups are not held to regions. We tried one horizontal band per
path group along the block RAM and multiplier rows, with and without overlap
between the bands. The static placer's legaliser did not finish with either,
and the heap placer could not place every carry cell in the bands (run record
*Sixth place and route*). Without bands the placer spreads each path group
over much of the die, as the picture below shows, and the long nets this
leaves are what limits local_clk.

.. figure:: ../runs/pnr/placement.png

   Placement of the routed whole design on seed 1, coloured by unit. The
   figure is drawn by ``make floorplan`` from the routed netlist.

Utilisation
-----------

The synthesized netlist of the release run (commit c198510, run record
*Utilisation by unit of the release netlist*) has these figures per instance,
counted with ``python3 scripts/utilisation.py build/synth/dfc_top.json
--depth 2``. A CCU2C counts as two LUT4s and a DPR16X4 as two.

==============================  =====  ============  ============  ======  ==========
Unit                            Count  LUT4          Flip-flops    DP16KD  MULT18X18D
==============================  =====  ============  ============  ======  ==========
Receiver                        1      344           379           3       0
NCO with receive window         3      1,191-1,866   1,183-1,353   2       5
FFT with bin buffer             3      6,204-6,215   5,065-5,085   42      15
Cleanup                         3      3,002-3,017   1,933-1,936   6       12
DMRS estimator                  3      4,985-5,049   3,960-4,286   7       8
Loop engine                     1      5,245         3,807         4       6
Mapper and link                 1      935           718           0       0
Registers and tables            1      2,127         1,551         1       0
Whole design                           56,308        44,050        179     126
==============================  =====  ============  ============  ======  ==========

nextpnr packs this into 65,129 of the device's 83,640 logic cells (77 %) and
44,050 of its flip-flops (52 %), with 179 of 208 block RAMs and 126 of 156
multipliers (release run, seed 1).
