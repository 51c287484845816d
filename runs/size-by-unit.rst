Placed cells by unit
====================

We counted the placed cells of the routed slice-6 and top-3 by unit, to
correct the planned size in the specification ("Floorplan", "Size") and to
show what each cell is for. ``scripts/size_by_unit.tcl`` read the final
databases (``build/lmu_slice/final.odb``, written at 17:59 UTC on 21 December
2026, and ``build/lmu_top/final.odb``, 20:03 UTC) at 22:32 UTC the same day:

.. code-block:: text

   SIZE_SLICE_REPORT=build/dev_size/reports/lmu_slice_size_by_unit.txt \
   SIZE_TOP_REPORT=build/dev_size/reports/lmu_top_size_by_unit.txt \
     openroad -no_init -no_splash -exit scripts/size_by_unit.tcl

Without the two settings the reports go to
``build/LEVEL/reports/size_by_unit.txt``. It takes 13 s for both levels.

Method
------

Registers, clock gates and latches go to their unit by the name that synthesis
keeps on them. A register that drives a module port carries the name of the
net outside (``column_write_data[0]_reg`` is column node 0's weight register),
so the script's table lists such names with the module that holds them. Every
other synthesized cell goes to the unit of the registers that it feeds,
through any chain of gates and buffers. Where it feeds registers of several
units it goes to the nearest, counted in cells along the path. Where it feeds
only slice, SRAM or port pins it goes to the nearest register that feeds it.
The cells that the physical flow adds keep the names that its commands give
them (``clkbuf_``, ``clkload``, ``hold``, ``wire``, ``load_slew``, ``place``,
``input``, ``output``, ``scan_lockup_``) and are split by the pins that they
serve (``SI``, ``SE`` or the function). Taps, fill and decap, SRAMs and slices
are left out, as in ``scripts/measure.tcl``. The run fails on a register that
no unit names, on rows that do not add up to the placed count, and on a
missing or wrong database.

.. code-block:: text

   size_by_unit: lmu_top in build/lmu_top/final.odb, 2026-12-21 20:03 UTC
   row                             cells  registers   share
   sequencer                         290         51    1.0%
   activation skew                  1412        700    5.0%
   weight path                      2060       1024    7.3%
   drain chains                     3092       1544   11.0%
   finalizers                      10543        751   37.5%
   result FIFO                      4241        804   15.1%
   ring node 0                       351         76    1.2%
   configuration, clk side            68         21    0.2%
   reset synchronisers                 6          4    0.0%
   tie cells                           1          0    0.0%
   clock buffers                     532          0    1.9%
   clock dummy loads                 390          0    1.4%
   scan lockups, buffers               2          2    0.0%
   scan-enable buffers                73          0    0.3%
   port buffers                      311          0    1.1%
   hold buffers, function           1868          0    6.6%
   hold buffers, scan data          1104          0    3.9%
   repair buffers, function         1759          0    6.3%
   repair buffers, scan data          19          0    0.1%
   placed cells                    28122
   attributed: 4967 registers by name, 16783 cells by the one unit they feed, 49 by the nearest of several, 264 by the registers feeding them
   taps                            10332  not counted
   fill and decap                 117512  not counted
   macros                              8  not counted
   unit: 267626 placed cells = 8 x 29938 + 28122, 24 SRAMs
   size_by_unit: 0 failures

.. code-block:: text

   size_by_unit: lmu_slice in build/lmu_slice/final.odb, 2026-12-21 17:59 UTC
   row                             cells  registers   share
   reset synchronisers                 6          4    0.0%
   lanes                           23483       2881   78.4%
   input registers                    37         35    0.1%
   SRAM interface                    671        324    2.2%
   drain                            2333        193    7.8%
   ring node and status              207         53    0.7%
   clock buffers                     429          0    1.4%
   clock dummy loads                 327          0    1.1%
   scan lockups, buffers               6          2    0.0%
   scan-enable buffers                78          0    0.3%
   port buffers                      450          0    1.5%
   hold buffers, function            637          0    2.1%
   hold buffers, scan data           505          0    1.7%
   repair buffers, function          769          0    2.6%
   placed cells                    29938
   attributed: 3490 registers by name, 20835 cells by the one unit they feed, 1978 by the nearest of several, 434 by the registers feeding them
   taps                             1353  not counted
   fill and decap                  39509  not counted
   macros                              3  not counted

The placed counts match ``scripts/measure.tcl`` on the same databases
(29,938 and 28,122; 4,977 and 3,492 registers, its flip-flops, latches and
clock gates together). The 8 registers that top-3's synthesis left unnamed
(its netlist predates the synthesis without FSM extraction) went by the
registers they feed, 2 to the sequencer and 6 to the result FIFO.

Where the rows are estimates
----------------------------

In the top, 49 logic cells feed several units and 264 feed only slice or
port pins, 313 cells (1.4% of the top's logic) placed by nearness or
backwards. In the slice, 1,978
cells feed both a lane's bins and the drain register. By nearness 733 went to
the lanes and 1,241 to the drain, so those two rows are estimates within that
number (the lanes lie between 23,483 - 733 and 23,483 + 1,241).

Cross-check by hierarchical synthesis
-------------------------------------

We synthesized both levels again with the cell mapping of
``flow/synth.tcl`` but without ``-flatten`` and with ``read_slang
--keep-hierarchy``, in ``build/dev_size`` (a copy of the script, not kept).
ABC's buffering step failed on the result FIFO module alone ("The current
network is not in a topo order"), so that module was mapped with Yosys's
default ABC script at the same target. These are synthesis counts with every
module boundary kept, before scan, placement and repair, so they are
estimates of the placed rows:

=====================================  =============  ======================
units                                  hierarchical   placed, synthesized
                                       synthesis      cells only
=====================================  =============  ======================
top: sequencer and column nodes        8,418          6,854
top: finalizers                        10,577         10,543
top: result FIFO                       4,169          4,241
top: ring node 0 (configuration node)  368            351
top: configuration, clk side           83             68
top: reset synchronisers, ties, glue   19             7
slice: lanes                           25,353         23,483
slice: input, SRAM interface, drain    2,797          3,041
slice: ring node and status            214            207
slice: reset synchronisers             10             6
=====================================  =============  ======================

The finalizers and the result FIFO agree within 2%, and the small units
within a few tens of cells. The spine and the slice differ more, because the
flat netlist shares logic across module ports (most of all the inverters
after the QN-only flip-flops), and because the slice's flow after synthesis
removed all 1,096 buffers of its synthesis (27,766 standard cells
synthesized flat, 26,737 with synthesis's names in the routed slice). The
lanes' difference also covers the cells that feed both bins and drain.

What the counts show
--------------------

The flow adds 3,201 cells to a slice (10.7%) and 6,058 to the top (21.5%).
Synthesized logic comes to 235,960 cells over the unit and the flow's cells
to 31,666. The top's own logic is 22,064 cells against the requirements'
14,000, mostly in the finalizers and the result FIFO.

Three groups do no arithmetic. The activation skew, weight path and drain
chains hold 686, 1,022 and 772 inverters beside their 3,268 registers, since
the flip-flops that synthesis may use give only QN. Of the top's 1,868
functional hold buffers, 1,271 stand before weight-path registers, which are
fed straight from the previous column's register. The clock trees hold 3,006
dummy loads over the unit, which balance tree nets and drive nothing.

Failed and not checked
----------------------

The script failed, as it must, on a copy of top-3 in which
``u_sequencer.at_last_reg`` was renamed ``stray_reg`` (odb ``rename``):

.. code-block:: text

   FAIL no unit for register stray_reg (SDFHx1_ASAP7_75t_L)
   size_by_unit: 1 failures

It also failed on a missing database and on the slice's database given as
the top's ("holds lmu_slice, not lmu_top"). The copy was deleted after the
run. slice-7 (29,882 cells) is not under a top and was not counted. The 8-lane
figure in the specification (about 350,000) scales the measured rows and was
not built.

Release 1.0
-----------

The count was taken again on the final databases of ``make signoff`` on
31ad24d (slice-9 written at 02:37 UTC and top-8 at 04:38 UTC on 23
December 2026), for the specification's tables.

The first run on them failed on 40 cells of the top:

.. code-block:: text

   FAIL no unit for scan_repeater_0_1 (BUFx12f_ASAP7_75t_SL)
   ...
   FAIL no unit for scan_repeater_15_3 (BUFx12f_ASAP7_75t_SL)
   size_by_unit: 40 failures

These are the repeaters that the top's stitch places on each ``scan_in``
wire every 80 um (top-7 onwards), a name that the script did not know.
They drive only scan data, so the script now counts them as a row of
their own, "scan repeaters". The second run passed:

.. code-block:: text

   lmu_top    placed cells 30143
   attributed: 4965 registers by name, 16831 cells by the one unit they feed, 51 by the nearest of several, 264 by the registers feeding them
   lmu_slice  placed cells 30734
   attributed: 3490 registers by name, 20852 cells by the one unit they feed, 1895 by the nearest of several, 432 by the registers feeding them
   unit: 276015 placed cells = 8 x 30734 + 30143, 24 SRAMs
   size_by_unit: 0 failures

================================  ===========  ===========
figure                            first pass   release 1.0
================================  ===========  ===========
slice placed cells                29,938       30,734
top placed cells                  28,122       30,143
unit placed cells                 267,626      276,015
slice synthesized logic           26,737       26,669
top synthesized logic             22,064       22,112
flow's cells, slice               3,201        4,065
flow's cells, top                 6,058        8,031
top clock buffers and loads       922          1,316
top hold buffers                  2,972        4,061
================================  ===========  ===========

The top's flow cells grew with the routed ECO's hold and slew buffers, the
hand-built clock trees and the 40 ``scan_in`` repeaters. The tables by
unit are in the specification ("Size"). The inverter and hold-buffer
details of the section above were not counted again.
