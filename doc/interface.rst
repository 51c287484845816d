LMU interface
=============

This document gives what is seen at the ports and in the ring registers of the
LMU, with the outcome wherever two requests meet. The arithmetic is in "LMU
specification". Every stream port uses valid and ready: a transfer takes place
at a rising edge of its clock where both are high. A sender keeps its valid and
data until the transfer. A ready may change whether or not valid is high.

Top-level ports
---------------

=================  ====  =====  ========  ======================================
port               dir   width  clock     use
=================  ====  =====  ========  ======================================
clk                in    1      ,         core clock, 909 ps
rst_n              in    1      async     core reset, active low
act_valid          in    1      clk       activation beat offered
act_ready          out   1      clk       activation beat accepted
act_data           in    32     clk       four log8 terms, term 4t+i in [8i+7:8i]
wgt_valid          in    1      clk       weight write offered
wgt_ready          out   1      clk       weight write accepted
wgt_addr           in    11     clk       [10:8] slice, [7:0] word
wgt_data           in    192    clk       [64p+63:64p] word of SRAM p
res_valid          out   1      clk       result beat offered
res_ready          in    1      clk       result beat taken
res_data           out   16     clk       [7:0] north lane, [15:8] south lane
ring_clk           in    1      ,         ring clock, 5 ns
ring_rst_n         in    1      async     ring reset, active low
ring_in            in    8      ring_clk  ring byte in
ring_in_valid      in    1      ring_clk  ring byte offered
ring_in_ready      out   1      ring_clk  ring accepts bytes
ring_out           out   8      ring_clk  ring byte out
ring_out_valid     out   1      ring_clk  ring byte out is valid
scan_en            in    1      ,         scan shift enable, 0 in function
scan_in            in    16     shift     scan chain inputs
scan_out           out   16     shift     scan chain outputs
=================  ====  =====  ========  ======================================

``ring_out`` has no ready. The ring controller must take every byte.
``scan_en`` is held at 0 in functional operation. The scan ports are inert in the
RTL and become chains when scan is inserted.

Slice ports
-----------

The slice is driven only by the top. Its ``clk`` inputs come from spine
registers and its outputs go to spine registers.

=================  ====  =====  ========  ======================================
port               dir   width  clock     use
=================  ====  =====  ========  ======================================
clk                in    1      ,         core clock
rst_n              in    1      async     core reset, synchronised in the slice
ring_clk           in    1      ,         ring clock
ring_rst_n         in    1      async     ring reset, synchronised in the slice
act_valid          in    1      clk       beat valid
act_first          in    1      clk       beat 0 of a dot product
act_last           in    1      clk       last beat of a dot product
act_data           in    32     clk       four terms
wgt_valid          in    1      clk       write this slice's word
wgt_addr           in    8      clk       word
wgt_data           in    192    clk       words of SRAMs 0 to 2
drain_valid        out   1      clk       drain word valid
drain_data         out   192    clk       eight bins of one lane, bin f in [24f+23:24f]
ring_in            in    8      ring_clk  ring byte in
ring_in_valid      in    1      ring_clk  ring byte valid
ring_out           out   8      ring_clk  ring byte out
ring_out_valid     out   1      ring_clk  ring byte valid
scan_en            in    1      ,         scan shift enable
scan_in            in    2      shift     scan chain inputs
scan_out           out   2      shift     scan chain outputs
=================  ====  =====  ========  ======================================

``drain_data`` is zero whenever ``drain_valid`` is low, so the top merges the
drain chains with an OR. A slice gives drain words for lanes 0 to 5 in six
consecutive cycles, lane
``l`` ``l`` cycles after lane 0, starting six cycles after the last beat is at its
``act_`` ports. The weight port and the read addresses share the SRAM port, so
no write may reach the slice within 8 cycles after a valid beat, and no valid
beat within 2 cycles after a write. The top's sequencer keeps far wider gaps.

Activation and result streams
-----------------------------

A dot product is the next ``N`` accepted beats, ``N`` being the length that was
current when its beat 0 was accepted (see "Register ring"). Its 24 result beats
leave in order, beat ``b`` carrying lane ``b % 6`` of slices ``b / 6`` (bits 7:0)
and ``b / 6 + 4`` (bits 15:8). Results of successive dot products leave in the
order of the dot products, with no gap inside a dot product's results while
``res_ready`` is high. ``res_data`` is held while ``res_valid`` is high and
``res_ready`` is low. While ``res_valid`` is low and the results of every dot
product have been taken, ``res_data`` keeps its value, since the finalizers'
clock gates are closed.

Each result byte is a log8 code computed as in "LMU specification", section
"Finalizer". Only an underflow differs between revisions. With ``s`` the sign
of the dot product's total:

=================================  ===================  ============
total                              revisions 1 and 2    revision 3
=================================  ===================  ============
exactly zero                       0x00                 0x00
nonzero, code at zero or below     0x00                 ``{s, 1}``
code 1 to 126                      ``{s, code}``        same
code 127 or above                  ``{s, 127}``         same
=================================  ===================  ============

Uncontended latency, from the edge that accepts the last beat to the edge that
transfers the first result beat with ``res_ready`` high, is 16 cycles.

``act_ready`` is low in these cases:

* the core logic is in reset, or, since its reset, does not yet hold the
  values that LENGTH and SCALE hold (a configuration still waits on the ring
  side, STATUS[1]);
* the direction is weights, or is turning to weights or back;
* the next beat would be the last of a dot product and fewer than 24 result
  credits are left (``res_ready`` held low long enough). A last beat waiting
  for credits is accepted from the third edge after the result transfer that
  returns the 24th credit;
* for one cycle between dot products whenever the core takes a configuration
  that the ring offers;
* between dot products, in the cycle after one in which ``act_valid`` was low
  or ``wgt_valid`` was high, because the direction is decided a cycle ahead.
  After an idle gap the first beat is therefore accepted one cycle after
  ``act_valid`` rises.

With ``act_valid`` and ``res_ready`` high and no weight traffic, ``act_ready`` stays
high and a beat is accepted every cycle.

Weight writes
-------------

A write transfers ``wgt_addr`` and ``wgt_data`` and replaces word ``wgt_addr[7:0]``
of the three SRAMs of slice ``wgt_addr[10:8]``. Writes take effect in order.

Writes against dot products
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``act_ready`` and ``wgt_ready`` are never high in the same cycle.

* A dot product uses exactly the writes accepted before its beat 0. A write
  accepted after its beat 0 is never seen by it.
* While a dot product is in progress, ``wgt_valid`` waits. Once its last beat is
  accepted and ``wgt_valid`` is high, beat 0 of the next dot product is not
  accepted. ``wgt_ready`` rises at most 48 cycles after the last beat (in
  this design 23, or at the first edge at which ``wgt_valid`` is high if that
  is later). A write first offered in the cycle that accepts a beat 0 waits
  for that dot product.
* A write offered while the direction turns back to activations sends it back
  to weights, so writes that arrive with one-cycle gaps keep the port.
* Writes keep the port while ``wgt_valid`` stays high. Once ``wgt_valid`` is low
  in a cycle where ``wgt_ready`` is high and ``act_valid`` is high, ``wgt_ready``
  falls, and ``act_ready`` rises at most 16 cycles after the last write.
* When both valids are high on an idle unit, the writes go first.
* After a core reset the direction is weights. ``wgt_ready`` rises at the first
  edge after the reset ends, whatever the valids, so it is high from the third
  or fourth rising edge after ``rst_n`` rises, and a write offered then is
  accepted at once. ``wgt_ready`` then stays high until a cycle in which it is
  high, ``wgt_valid`` is low and ``act_valid`` is high, as for any turn back to
  activations, so a unit that idles after a core reset waits in the weight
  direction until a beat is offered alone.

Register ring
-------------

The ring carries bytes on ``ring_clk``. A byte enters when ``ring_in_valid`` and
``ring_in_ready`` are both high. Each byte passes node 0 (top), nodes 1 to 8
(slices 0 to 7) and an exit register, one cycle each, so a byte leaves on
``ring_out`` with ``ring_out_valid`` exactly 10 ``ring_clk`` cycles after it
entered. Bytes are never dropped or reordered outside a ring reset.

Frames
~~~~~~

A frame is two bytes: a header and a data byte. Every node counts the valid
bytes that pass it since its ring reset. Even bytes are headers and odd bytes
are data. Gaps between bytes are allowed.

=======  ============================================
header   meaning
=======  ============================================
[7]      1 write, 0 read
[6:3]    node: 0 top, 1 to 8 slices 0 to 7
[2:0]    register
=======  ============================================

The node field counts hops. Every node takes one from the node field of every
header that passes it (modulo 16), and a node acts on a frame whose node field
is 0 when it arrives. All eight slices are therefore identical, and a header
written with node ``k`` leaves the ring with node ``k - 9`` (modulo 16), its
other bits unchanged.

On a write, the named node writes the data byte into the register and the data
byte passes on unchanged, so the frame's return confirms the write. On a read,
the named node replaces the data byte by the register's value as the byte
passes. A frame for a node number above 8 acts nowhere.

Registers
~~~~~~~~~

Node 0 (top):

=====  ========  ======  =======  ============================================
reg    name      access  default  content
=====  ========  ======  =======  ============================================
0      LENGTH    RW      31       dot-product length in beats minus one;
                                  a write below 31 stores 31
1      SCALE     RW      0        output scale in eighths of an octave
2      STATUS    RO      ,        [0] core out of reset with a configuration
                                  taken, [1] a configuration waits to be
                                  taken, [7:2] zero
3      TAKEN     RO      0        configurations taken by the core, modulo 256
4      REVISION  RO      3        revision number, 3 (0 in revisions 1 and
                                  2), writes ignored
5-7    ,         RO      0        read as zero, writes ignored
=====  ========  ======  =======  ============================================

A write frame to REVISION changes nothing and returns with its data byte
unchanged, like any write.

Nodes 1 to 8 (slice ``n - 1``):

=====  ========  ======  =======  ============================================
reg    name      access  default  content
=====  ========  ======  =======  ============================================
0      SAT       RO      ,        sticky saturation flags, lane l in bit l;
                                  bits 7:6 read as zero
1      CLEAR     WO      ,        writing a mask clears those flags;
                                  reads as zero
2-7    ,         RO      0        read as zero, writes ignored
=====  ========  ======  =======  ============================================

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

A write to LENGTH or SCALE is offered to the core, which takes it between dot
products. TAKEN counts each take. A dot product whose beat 0 is accepted after
TAKEN has moved past a write uses that write. A dot product already started
keeps its length and scale, and its results all carry its own scale, even if a
new configuration is taken while they drain. Software that must know which dot
product uses a new value waits for TAKEN to move before sending it. TAKEN counts
takes, not writes: two writes in quick succession may be taken once or twice.

Saturation flags and clears
~~~~~~~~~~~~~~~~~~~~~~~~~~~

SAT shows each lane's sticky flag through a synchroniser, so a flag set in the
core shows in SAT within 4 ``ring_clk`` cycles. A write of mask ``m`` to CLEAR
clears in the core only the flags whose bits are set in ``m``. A lane that
saturates in the same core cycle as the clear keeps its flag. SAT shows the
clear within 10 ``ring_clk`` cycles of the write frame passing the node. A CLEAR
written while an earlier clear is still crossing is merged into the next one,
and SAT shows it within 20 ``ring_clk`` cycles of its own frame passing the
node.

Resets
------

=====================  =============================================================
event                  outcome
=====================  =============================================================
``rst_n`` low          pipeline, bins, result FIFO, sequencer, credits and
                       saturation flags are emptied. ``act_ready``, ``wgt_ready``
                       and ``res_valid`` are low. The ring runs on unchanged.
                       A weight write accepted fewer than 16 cycles before the
                       reset takes effect may be lost, but never in part.
first cycles after     ``wgt_ready`` rises at the first edge after the reset
``rst_n`` rises        ends (see "Writes against dot products"). ``act_ready``
                       stays low until the core holds the values that LENGTH
                       and SCALE hold, so the first dot product uses them,
                       including any written during the core reset. The core
                       takes every configuration that the ring offers in turn,
                       and ``act_ready`` rises once STATUS[1] has fallen and
                       node 0 has seen the core loaded and idle at two
                       ``ring_clk`` edges in a row, so TAKEN already counts
                       every take when it rises, and no take follows without
                       a new write (about 15 ``ring_clk`` cycles after
                       ``rst_n`` rises when a write was made during the
                       reset). A ring reset before that
                       point returns LENGTH and SCALE to their defaults, and the
                       first dot product then uses the defaults. The weights
                       are kept.
``ring_rst_n`` low     LENGTH, SCALE and TAKEN return to their defaults and any
                       byte in the ring is lost. ``ring_in_ready`` and
                       ``ring_out_valid`` are low. The core runs on with its
                       configuration and keeps its saturation flags. A take in
                       flight at the reset is not counted, and the take of the
                       defaults counts one.
first cycles after     ``ring_in_ready`` rises 4 ``ring_clk`` cycles after node 0
``ring_rst_n`` rises   leaves reset, once every node has. The core takes the
                       defaults at its next boundary between dot products.
=====================  =============================================================

Both resets are asynchronous at the pins and synchronised with two flip-flops
in each level, so a reset takes effect two cycles of its clock after the pin
falls and ends two or three cycles after it rises. Each reset pin must stay
low for at least two cycles of its clock. The clocks must run during reset.
Each ready falls at the edge at which its reset takes effect, so a transfer at
that edge still takes place and is lost with the pipeline.
