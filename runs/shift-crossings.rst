Chain passages between the clocks in shift
==========================================

In ``shift`` both clock ports carry the one shift clock, and two chains of
the slice and one of the top pass between ``clk`` and ``ring_clk`` through a
lockup latch. The shift SDCs of both levels set a false hold path and a
one-period bound between the two clocks in both directions, and the top's
said that no chain crosses. The passages were therefore never timed for
hold (design-review finding F1), and the scan shift simulation, which drives
both clocks from one source with no skew, could not show a miss.

Reading
-------

We timed the final netlists of slice-6 and top-3 in ``shift`` at SS with the
SDCs' crossing section left out, listing every endpoint of a path from one
clock to the other (an OpenSTA probe with ``find_timing_paths`` over both
directions, both delays). Apart from the chain passages, every endpoint is a
functional crossing into a D pin, which scan_en leaves unused in shift:

==================  ============================================================  ==========================
level               endpoints from the other clock                                kind
==================  ============================================================  ==========================
slice, to ring_clk  ``u_sat_status.u_flag_sync.first_stage*_reg/D``,              synchroniser first stages
                    ``u_sat_status.u_acknowledge_sync.first_stage_reg``
slice, to clk       ``u_sat_status.u_request_sync.first_stage_reg/D``             synchroniser first stage
slice, to clk       ``u_sat_status.sticky*_reg/D``                                held mask
slice               ``u_ring_reset_sync.u_sync.first_stage_reg/SI``,              chain passages
                    ``g_lane[1].u_lane.updated_reg/SI``
top, to ring_clk    ``u_config_node.u_core_sync.first_stage*_reg/D``              synchroniser first stages
top, to clk         ``u_config_core.u_request_sync.first_stage_reg/D``            synchroniser first stage
top, to clk         ``cfg_length*_reg/D``, ``cfg_scale*_reg/D``                   held word
top                 ``ring_link[64]_reg/SI``, ``column_write_data[539]_reg/SI``   chain passages
==================  ============================================================  ==========================

Fix
---

The shift SDCs now keep the one-period bound and the false hold path only
on those functional endpoints, by name, so every chain passage is timed for
setup and hold like any other path. A name that matches nothing stops the
flow, since every stage fails on a warning while the SDC is read.

With the new SDCs on the same netlists, the passages timed with the lockup
latch's half period (ps, SS, an OpenSTA probe on slice-6 and top-3):

=============================================  =======  =======
passage                                        setup    hold
=============================================  =======  =======
slice, clk to ring_clk (ring reset sync SI)    +4,406   +5,203
slice, ring_clk to clk (lane 1 SI)             +4,728   +4,883
top, clk to ring_clk (``ring_link[64]``)       +4,179   +5,343
top, ring_clk to clk (``column_write_data``)   +4,296   +5,217
=============================================  =======  =======

Release 1.0
-----------

In the restitched top the top's own passages lie on chain 1, and every odd
chain carries its slice's chain 1. ``scripts/flat_sta.tcl`` now prints, in
its ``shift`` sessions, the worst path into each lockup latch and the worst
path through it to the other clock's flip-flop, for setup and hold. It ran
on the release databases of ``make signoff`` on 31ad24d (top-8 on slice-9,
both levels linked), in ps:

==========================  ======  ====================  ==========  ====================  ====================
latch                       corner  into, setup           into, hold  through, setup        through, hold
==========================  ======  ====================  ==========  ====================  ====================
top ``scan_lockup_1_0``     SS      +4,632.9              +62.7       +4,348.7              +5,200.1
top ``scan_lockup_1_1``     SS      +4,647.0              +57.9       +4,341.3              +5,185.2
slice ``scan_lockup_1_0``   SS      +4,666.1 to +4,666.5  +47.1       +4,384.7 to +4,398.3  +5,156.5 to +5,172.3
slice ``scan_lockup_1_1``   SS      +4,654.2 to +4,655.2  +45.9       +4,653.0 to +4,669.9  +4,888.3 to +4,903.0
top ``scan_lockup_1_0``     FF      +4,655.8              +24.5       +4,524.9              +5,082.2
top ``scan_lockup_1_1``     FF      +4,668.5              +24.9       +4,505.8              +5,080.6
slice ``scan_lockup_1_0``   FF      +4,676.1 to +4,676.4  +19.6       +4,524.7 to +4,536.4  +5,071.8 to +5,085.2
slice ``scan_lockup_1_1``   FF      +4,673.4 to +4,675.2  +18.7       +4,679.7 to +4,695.2  +4,914.7 to +4,928.2
==========================  ======  ====================  ==========  ====================  ====================

The slice rows span the eight copies. The path into a latch comes from a
flip-flop of the latch's own clock, and the path through it ends on a
flip-flop of the other clock, which the latch holds for half a shift
period. Sign-off's ``shift`` mode times the same paths at SS and FF in each
level alone and passed (runs release-1.0.rst).
