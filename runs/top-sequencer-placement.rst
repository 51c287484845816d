Sequencer at the west pins
==========================

On top-3, sign-off's one register-to-register setup miss was ``act_valid``
to ``act_ready_reg``, -14.0 ps at SS through 14 cells. The path starts at
the west-edge pin (x = 0.03 um) and its cells sat 136 to 143 um into the
spine, beyond column 0, where the column nodes and the credit return had
pulled the sequencer's registers:

.. code-block:: text

   0.3636    0.8596 v input external delay
   0.0053    0.8648 v act_valid (in)
   0.0251    0.8900 v input9325/Y (BUFx12f_ASAP7_75t_L)      at x = 1.2 um
   0.0804    0.9703 v _24567_/Y (AND3x4_ASAP7_75t_L)         at x = 136.4 um
   ...
   0.0455    1.3221 ^ _36968_/Y (AND5x1_ASAP7_75t_L)
                     -0.0140   slack (VIOLATED)

The AND3x4 takes 80 ps, about 50 ps of it in the 135 um wire from the port
buffer. The plan puts the sequencer beside the west input pins so that
``act_ready`` is a local register, so the cause is placement, not logic
depth, and the RTL stays as it is.

Fix
---

``flow/top_place.tcl`` now holds the sequencer's registers (``u_sequencer.*``,
``act_ready_reg`` and ``wgt_ready_reg``, 41 on top-3's netlist) in a block
10 um wide at the west pins, just below ``act_valid``'s row, as FIRM through
global placement, which draws their logic there. They are released to the
legalizer and repair afterwards.

Trial
-----

top-3's netlist and taps database, placed again with the new script in a
folder of its own (3 threads, 12 minutes), and timed at SS with ideal clocks
on placement parasitics, against top-3's own placement of the same netlist:

==================================  =========  ===================
endpoint, setup slack in ps         top-3      sequencer held west
==================================  =========  ===================
``act_ready_reg/D`` from act_valid  -12.6      +10.3
``wgt_ready_reg/D``                 -1.0       +28.6
worst of the placed top             -123.4     -123.4
TNS of the placed top               -450.4     -434.2
==================================  =========  ===================

``act_ready_reg`` now sits at x = 7.5 um and ``credit_in_reg`` at 11.6 um.
The worst path of the placed top is ``rst_n`` into its synchroniser, bounded
by a one-period ``set_max_delay`` and timed with ideal clocks here, as on
top-3. At 869.6 ps the ``act_valid`` path loses about 24 ps of its budget
(60% of the 39.4 ps), which the routed trial of revision 1's top measures
(runs/trial-1150mhz.rst).

Activation input registers
--------------------------

The region holds the sequencer and the two ready registers only. The
activation input registers (column 0's ``beat_*_in`` registers, 35 of them)
are fed straight from the west pins, and the placer puts them there without
a region: on top-8 of release 1.0 (``make signoff`` on 31ad24d) they lie
between x = 1.2 and 42.2 um, and the sequencer's 37 registers between 7.5
and 15.7 um. Sign-off's worst setup path of top-8 is not on these
registers (+21.8 ps, the reset synchroniser into the sequencer's credit
input), so no region was added for them.
