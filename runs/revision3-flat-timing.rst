Revision 3: flat timing and own checks
======================================

Flat timing links revision 3's top (run top-r3-3, ``final.v`` and
``final.spef``) with revision 2's slice, each slice instance read with its
own parasitics (``make flat-sta-r3``, ``scripts/flat_sta.tcl``), at 869.5 ps.
It passed all 10 of its checks. Revision 2's figures are those of the
release 1.1 build (run top-13-r2).

====================  ======================  ======================
check                 revision 2              revision 3
====================  ======================  ======================
func setup, SS / FF   +9.3 / +134.5 ps        +9.3 / +136.6 ps
func hold, SS / FF    +25.1 / +5.7 ps         +25.1 / +5.7 ps
shift setup, SS / FF  +4,078.3 / +4,322.1 ps  +4,078.3 / +4,322.1 ps
shift hold, SS / FF   +25.1 / +5.7 ps         +25.1 / +5.7 ps
insertion at SS       419.4 ps                419.4 ps
skew at SS            55.9 ps                 55.9 ps
====================  ======================  ======================

The change has no clock pin and sits off the worst paths, so setup and
hold at the unit's worst endpoints are unchanged. The FF setup figure rose
by 2.1 ps because its worst path, a ``scan_in`` port into a slice, is timed
against a port budget whose reference pin moved with the new loads in the
spine. In run top-r3-2, whose new wires took other tracks, the shift setup
figures stood 0.2 and 0.3 ps higher for the same reason (+4,078.5 and
+4,322.4 ps); in run top-r3-3 they equal revision 2's.

Clock tree by level
-------------------

At SS, from the ``clk`` port (insertion in ps):

===================================================  ==============  ====
level                                                insertion       skew
===================================================  ==============  ====
slice tree, each slice's clk pin to its 3,446 sinks  157.9 to 204.7  46.8
top trunk, clk port to the 8 slice clk pins          205.4 to 215.3  9.9
top trunk, clk port to the 639 leaf drivers          339.1 to 369.4  30.3
top leaf stage, leaf driver to the 4,898 sinks       33.2 to 51.3    18.1
top's own sinks, from the clk port                   373.1 to 410.7  37.6
whole unit, 32,466 sinks                             363.6 to 419.4  55.9
===================================================  ==============  ====

The same breakdown of revision 2's database, measured with the same script
on release 1.1's revision 2 build, gave the same figures within 0.2 ps (leaf
drivers 339.1 to 369.5 ps, skew 30.5 ps; top sinks 373.1 to 410.9 ps, skew
37.7 ps). The unit's 55.9 ps of skew is the span from the earliest slice
sink (slice 3, 363.6 ps) to the latest (slice 1, 419.4 ps): 46 ps of it is
the slice tree's own skew, and 10 ps is the spread of the trunk at the
slice pins. At FF the unit's skew is 37.9 ps and its insertion 271.4 ps.

Other checks on revision 3
--------------------------

On run top-r3-3, except the two bad-input rows, which ran on run top-r3-2;
``make signoff`` runs them too:

==============================  ===========================================
check                           result
==============================  ===========================================
scan shift                      16 of 16 chains pass, 4,242 shift cycles,
                                revision 3's netlist with revision 2's slice
floorplan and scan check        0 of 8 checks failed
measure                         0 failed; spares used 17 of 274, left 257:
                                skew 9 of 43, north 1 of 29, ring 7 of 29,
                                sequencer, columns, south and FIFO none
mask list                       PASS: M1, M2, M3, M4, V1, V2, V3 differ;
                                no base layer differs (171 s)
mask list, one cell moved       rejected: 15 base layers differ (run
                                top-r3-2)
windows DRC (kit's deck on      PASS: no marker that revision 2 lacks in
both tops' change windows)      the 2 windows (593.3 um2), 746 s
windows DRC, planted M2 shape   rejected: 1 new M2.S.1 marker (run
                                top-r3-2)
hand-off                        20 views with the mask list
hand-off SDC check              0 of 84 checks failed
==============================  ===========================================

Mask list (``make mask-list-r3``, layer-by-layer XOR of the two tops in
KLayout, shapes counted flat):

.. code-block:: text

   layer    name             class      before      after      xor  result
    19/0    M1 drawing       metal     9623319    9623349       30  differs
    20/0    M2 drawing       metal     6769951    6770345      262  differs
    21/0    V1 drawing       metal    13482254   13482284      119  differs
    25/0    V2 drawing       metal     3595984    3596274      415  differs
    30/0    M3 drawing       metal     5268426    5268901      232  differs
    35/0    V3 drawing       metal      939384     939472       86  differs
    40/0    M4 drawing       metal     1288371    1288481       42  differs
   PASS mask-list: no base layer differs

Every other layer, V0 and V4 to V8 and M5 to M9 among them, is held alike
by every cell and instance of both layouts and is reported as "same cells"
without an XOR. On a copy of revision 3 with one buffer moved by one site,
the list named 15 base layers and failed, as it must.

top-r3-4
--------

``make flat-sta-r3`` on run top-r3-4 (revision 3 on top-14-r2) passed all
10 checks, with thin setup margins at SS:

=====================  ======================  ======================
check                  revision 2 (top-14-r2)  revision 3 (top-r3-4)
=====================  ======================  ======================
func setup, SS / FF    +0.4 / +128.6 ps        +0.5 / +128.6 ps
func hold, SS / FF     +26.2 / +5.9 ps         +26.2 / +5.9 ps
shift setup, SS / FF   +4,060.1 / +4,318.2 ps  +4,060.0 / +4,318.2 ps
shift hold, SS / FF    +26.2 / +5.9 ps         +26.2 / +5.9 ps
insertion / skew, SS   415.9 / 57.0 ps         415.9 / 57.0 ps
=====================  ======================  ======================

Revision 3's worst setup path is the south finalizer's new bit 0
(``normal_shift[0]`` to ``south_result[0]_reg/D``, +0.5 ps), which runs
through two spare cells of ``north_1`` 7 to 15 um from their anchors. The
next is ``scan_in[8]`` into slice 4's chain (+0.7 ps), revision 2's worst
path, then ``scan_in[9]`` (+10.1 ps). Scan shift passed through all 16
chains of revision 3's netlist (``make scan-shift-r3``), and the floorplan
and measure checks passed with 17 of the top's 274 spares used.
