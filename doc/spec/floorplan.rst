..
   ===========================================================================
   floorplan.rst : placement regions and the rules that keep them
   ===========================================================================

14. Floorplan
=============

Each branch is placed beside its ADC's bank, and the combiner in the middle
columns, where the record buses of both sides meet. The regions are
rectangles of tiles given to nextpnr by ``scripts/floorplan.py`` before
placement. The pins and banks are those of section 11, and the clocks and
resets those of section 2.

14.1 Regions
------------

The device's tiles run from column 0 to 126 and row 0 to 95, and the DSP
blocks stand in three rows (10, 34 and 58). The regions are listed in the
following table. The two branches of a side share the rows 30 to 62, so
each of them reaches two of the three DSP rows, and each side region
overlaps the middle region by 8 columns.

=======  =========  ========  =================================  ============
Region   Columns    Rows      Units constrained                  Beside
=======  =========  ========  =================================  ============
branch2  0 to 56    0 to 62   branch 2 (capture, front end,      bank 7,
                              timing, FFT, estimator, snapshot   ADC 2
                              buffer)
branch3  0 to 56    30 to 95  branch 3, the same units           bank 6,
                                                                 ADC 3
middle   49 to 77   0 to 95   combiner with its four record      both sides
                              FIFOs
branch0  70 to 126  0 to 62   branch 0, the same units           bank 2,
                                                                 ADC 0
branch1  70 to 126  30 to 95  branch 1, the same units           bank 3,
                                                                 ADC 1
=======  =========  ========  =================================  ============

The framer and transmitter, the register bus, the clock and reset
controller, the snapshot controller and the top-level glue are not
constrained. The I/O cells (IDDRX2F, ODDRX2F, DELAYF) sit at their pins,
and the edge clocks and dividers at the sites of section 11.8.

14.2 Sites and Use
------------------

The sites inside each region and the cells placed there are given in the
following table, generated from the routed design of the run that its
header names. The regions overlap, so their sites do not add up to the
device's. A cell is counted with the region of its owner, the unconstrained
row counts the cells that no region owns, and the last column counts the
owned cells that were placed outside their region.

.. include:: floorplan_use.inc

nextpnr keeps a constrained cell inside its region, except for a few cells
that share a slice or a carry chain with a cell of another owner. The
report counts those, and they lie within two columns of the region's edge.

The placement picture in ``runs/pictures`` shows every placed cell of the
same run coloured by its unit, with the DSP and EBR columns shaded.

14.3 Rules for Later Changes
----------------------------

Every change after release 1.0, the field update of release 1.1 among them,
keeps the pins, clocks and regions of this section (``make frozen`` compares
them with d893fce), and must keep the following rules.

1. The two branches of a side need 60 MULT18, all that the side holds in
   the columns it does not share (section 12.5). A unit of a branch may
   not add a multiplier unless another is removed, or the spill into the
   shared DSP columns is accepted and timed.
2. The combiner's region holds 36 MULT18, 48 EBR and 19,720 LUT4, of which
   the side regions' overlap takes part. The 256-QAM demapper is placed there.
3. Each record bus leaves its estimator's output registers through one
   level of logic (the kind gates the fields) and is written into the
   combiner's FIFO in the middle region with no further logic, so the path
   from a side region to the middle is mostly one route. A change must not
   add logic on it.
4. The regions are changed only with this section and the side budgets of
   section 12.5, and every region must own at least one cell, which the
   floorplan script checks.
5. The edge clock and divider sites of section 11.8 are checked on every
   pack and place, and a change that moves them fails the flow.
6. The framer has no region, so its word sequencer lands wherever the
   placer leaves room. In the release run its clk_tx path from the skid
   registers into link_data ranged from 138.72 MHz (seed 1, a miss) to
   180.80 MHz (seed 2). A change to the framer or to the units around the
   top of the middle columns must be placed on all four seeds before it is
   taken.
