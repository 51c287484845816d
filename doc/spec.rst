LMU specification
=================

The LMU is a logarithmic-number matrix unit. It multiplies a stream of log8
activations by 48 stored weight vectors and returns 48 log8 dot products per
vector of activations. Multiplications are additions of logarithms, so the
unit spends its area on accumulating bins instead of multipliers. Eight
identical slices (``lmu_slice``, instances ``u_slice_0`` to ``u_slice_7``) do the
arithmetic. The top level (``lmu_top``) broadcasts activations, loads weights,
finalizes results and holds node 0 of the register ring. The slice is hardened
once and placed eight times.

The unit is one of 128 in an inference accelerator. It runs at 1.10 GHz in its
first revision and at 1.15 GHz in the second, which is reached by timing ECO on
the routed databases of the first. The third revision keeps the second's
clock and changes its top in metal only, so that a small nonzero result is
never returned as zero and software can read the revision (see "Revisions").
The ports, the ring registers and the order of events at the ports are
specified in the interface document, "LMU interface".

Each slice has ``LANES`` lanes, set in the package ``lmu_pkg``. The
requirements accept 6 to 10 lanes in steps of two, with 8 planned. We build 6,
because that size comes nearest the requirements' 230,000 placed cells (see
"Size" below). All figures in this document are for 6 lanes unless a formula
is given.

Number format
-------------

An operand is a log8 byte. Bit 7 is the sign and bits 6:0 are the code ``c``,
an unsigned 4.3 fixed-point logarithm with a bias of 8 (64 codes).

=============  =====================================================
code ``c``     value
=============  =====================================================
0              zero, whatever the sign bit
1 to 127       (-1)^sign x 2^(c/8 - 8), from 2^-7.875 to 2^7.875
=============  =====================================================

Code 64 is 1.0 and code 72 is 2.0. The unit writes zero as 0x00. It never
writes 0x80, but reads it as zero.

Products
--------

A product of an activation ``a`` and a weight ``w`` is formed by adding the
codes, ``p = c_a + c_w`` (8 bits, 2 to 254), and by XOR of the signs. If either
code is 0 the product is zero and contributes nothing. Otherwise the product
is 2^(p/8 - 16), which is split into

* the bin ``f = p[2:0]``, which selects the factor 2^(f/8), and
* the exponent ``e = p[7:3]`` (0 to 31), which gives 2^(e - 16).

Each lane has eight bins, one for each ``f``. A bin is a 24-bit two's-complement
accumulator whose least significant bit weighs 2^-8. A product therefore adds
the signed one ``+/-2^k`` to bin ``f`` at bit position ``k = e - 8``.

* ``e < 8`` (a product below 2^-8): the product underflows and contributes nothing.
* ``8 <= e <= 31``: the contribution is ``+/-2^k`` with ``k`` from 0 to 23. A
  single positive contribution at ``k = 23`` already lies outside the bin's range,
  so it saturates the bin.

Contributions and the bin loop
------------------------------

A lane forms four products per beat, one for each term of the beat. For each
bin, the contribution of a beat is the sum of the signed ones of the products
that select it, ``C_f``, a value between -2^25 and +2^25 (27 bits). The bin
loop then adds them into every bin on every valid beat, in one cycle:

.. code-block:: text

   B_f <= sat24(base_f + C_f)
   base_f = 0 on the first beat of a dot product, B_f otherwise
   sat24(x) = min(max(x, -2^23), 2^23 - 1)

A bin update saturates when ``base_f + C_f`` lies outside the 24-bit range. A
saturation in any bin of a lane sets that lane's sticky saturation flag (see
"Status and the saturation flags"). Saturation is applied on every update, so
a saturated bin can move back into range with later contributions of the
other sign. Invalid beats (bubbles) leave every bin as it is.

The lane does not build eight four-way sums. In the product stage each term's
bin is compared with the bins of the earlier terms of the beat. Slot ``j`` then
sums term ``j`` and every later term of the same bin, and serves that bin only
when no earlier term shares it. Four slot sums of 27, 26, 26 and 25 bits (slot
``j`` holds at most ``4 - j`` signed ones) therefore serve all eight bins, and each
bin takes at most one slot through a route register. The bin loop adds 23 bits
with a carry select on the sign-extension bits, and a bin holds its low bits,
its sign and an overflow flag, from which the limit is formed when it is read.

After the last beat of a dot product, the eight bins of each lane leave the
lane as one 192-bit drain word, bin ``f`` in bits ``24f+23:24f``. The next dot
product's first beat restarts the bins, with no idle cycle in between.

Finalizer
---------

Two finalizers in the top, one for each row of slices, turn a drain word into a
log8 result. All arithmetic is exact integer arithmetic, as follows.

1. Scale and sum. ``T = sum over f of B_f * K_f``, with the constants
   ``K_f = round(256 * 2^(f/8))``:

   =====  ===  ===  ===  ===  ===  ===  ===  ===
   f      0    1    2    3    4    5    6    7
   =====  ===  ===  ===  ===  ===  ===  ===  ===
   K_f    256  279  304  332  362  395  431  470
   =====  ===  ===  ===  ===  ===  ===  ===  ===

   Each product is a short sum of shifted copies of ``B_f`` (the constants
   need 30 signed powers of two in all). ``T`` fits in 36 bits signed, since the
   constants add up to 2,829.

2. Sign and magnitude. ``s = (T < 0)`` and ``M = |T|``. If ``M = 0`` the result
   is 0x00.

3. Leading one. ``n`` is the position of the leading one of ``M`` (0 to 34). The
   fraction ``x8`` is the eight bits below the leading one,
   ``x8 = floor(M * 2^8 / 2^n) - 256``, with zeros shifted in when ``n < 8``.

4. Logarithm of the mantissa. ``log2(1 + x)`` is approximated by the
   quasi-symmetrical shift-only piecewise-linear method of "Low area ASIC
   implementation of logarithm approximation for digital signal processing"
   (section 2.6, table 2, parameters after step 2), without the correction
   table. The Mitchell error ``log2(1+x) - x`` is approximated on ``[0, 0.5)`` by
   two segments, ``x/4 + 0.004`` on ``[0, 0.25)`` and ``x/16 + 0.0518`` on
   ``[0.25, 0.5)``, and mirrored onto ``[0.5, 1)``. In units of 2^-8:

   .. code-block:: text

      u = x8[7] ? ~x8[6:0] : x8[6:0]            (7 bits, the mirrored argument)
      D = u[6] ? (u >> 4) + 13 : (u >> 2) + 1    (the error estimate)
      L = x8 + D                                 (log2(1 + x) in units of 2^-8)
      F = (L + 16) >> 5                          (rounded to eighths, 0 to 8)

5. Code. ``R = 8 * (n - 8) + F - scale``, where ``scale`` is the output scale of
   the dot product (0 to 255, in eighths of an octave). The result is
   ``{s, 127}`` when ``R >= 127`` (saturation), ``{s, R[6:0]}`` when ``R`` is
   1 to 126, and the underflow result when ``R <= 0``. In revisions 1 and 2 an underflow
   gives 0x00. In revision 3 it gives ``{s, 1}``, the smallest magnitude with
   the total's sign (0x01 or 0x81), so the unit clamps at both ends. The
   accelerator's next layer reads 0x00 as a structural zero and skips it, so
   a nonzero total must not return it. An exact zero total (step 2) still
   gives 0x00 in every revision.

As an example, 128 terms with every activation and weight at 1.0 (code 64) give
``p = 128``, ``f = 0``, ``k = 8`` and ``B_0 = 128 * 256 = 2^15``, so ``T = 2^23``,
``n = 23``, ``x8 = 0``, ``L = 1``, ``F = 0`` and ``R = 120``. Code 120 is 2^7 = 128, the
exact sum. The mean error of the approximation is about a quarter of a code
over the fraction, and at most one code.

Dot products
------------

A dot product is ``N`` consecutive accepted activation beats, where ``N`` is the
length configured in the ring (32 to 256 beats, 128 to 1,024 terms). Beat ``t``
carries terms ``4t`` to ``4t+3`` (``act_data[8i+7:8i]`` is term ``4t+i``). The first
beat after reset, and the first beat after the last beat of a dot product, is
beat 0 of the next dot product. There is no framing signal on the port.

Lane ``l`` of slice ``s`` has the global index ``g = LANES * s + l`` and its own weight
vector of ``4N`` terms. Its result is the finalized sum over ``t`` of the products of
term ``t`` of the activations and term ``t`` of its weights, with the bins and
the finalizer exactly as above. Each dot product keeps the length and output
scale that are current when its beat 0 is accepted.

Results leave on the 16-bit result port as ``4 * LANES`` beats (24) per dot
product. Result beat ``b`` (0 to 23) carries lane ``l = b % LANES`` of column
``c = b / LANES``: ``res_data[7:0]`` is lane ``l`` of the north slice ``c`` and
``res_data[15:8]`` is lane ``l`` of the south slice ``c + 4``. Results leave in the
order of the dot products.

Weights
-------

Each slice holds ``LANES / 2`` (3) 256 x 64 single-port SRAMs, behind the
wrapper ``lmu_sram`` around the kit's ``fakeram_256x64``. SRAM ``p`` serves lanes
``2p`` and ``2p + 1``. Word ``w`` of SRAM ``p`` holds terms ``4w`` to ``4w+3`` of both lanes:

==========  ==========================================
bits        content
==========  ==========================================
8i+7:8i     lane 2p, term 4w+i (i = 0 to 3)
32+8i+7:    lane 2p+1, term 4w+i
32+8i
==========  ==========================================

A write on the weight port writes one word of every SRAM of one slice:
``wgt_addr[10:8]`` is the slice, ``wgt_addr[7:0]`` the word, and
``wgt_data[64p+63:64p]`` the word of SRAM ``p``. ``wgt_data`` is ``32 * LANES`` bits
wide (192). A write replaces the word.

During a dot product the read address is the beat index ``t``. Each SRAM is read
two cycles before its even lane's product stage, so SRAM ``p`` is read ``2p``
cycles after SRAM 0. The odd lane of a pair takes its half of the word one
cycle later through one more register. Every SRAM is read on every valid beat,
which is the full read rate.

Pipeline and latency
--------------------

Cycle 0 is the clock edge at which the last beat of a dot product is accepted.
The beat then passes these registers (column 0, lane 0):

=======  ======================================================  =========
cycle    register                                                level
=======  ======================================================  =========
1        west input register                                     top
2        spine register of column 0, SRAM 0 address issued        top
3        slice input register                                    slice
4        activation register of lane 0, SRAM 0 read data          slice
5        product register of lane 0                              slice
6        contribution register (slot sums and bin routes)         slice
7        bin register (last term in)                             slice
8        slice drain register                                    slice
9, 10    drain chain (column 0 and column 1 nodes)               top
11       finalizer input register (the two halves merged)         top
12-15    finalizer: scale and partial sums, sum, leading one     top
         and normalize, logarithm and output scale
16       result register at the east edge                        top
=======  ======================================================  =========

The first result is therefore valid 16 cycles after the last beat is accepted,
against the specification's limit of 17 cycles when nothing contends for the
result port. The plan's table had the product stage one cycle earlier. The
extra activation register gives the SRAM its address two cycles ahead of the
product stage from a register inside the slice. The finalizer has five
stages. The first is an input register, which gives the spine wire from the
column nodes to the finalizers a cycle of its own, because that wire and the
first compressor stage together left too little slack for the 1.15 GHz
revision.

Inside a slice, the activation steps one register per lane, so lane ``l`` works
``l`` cycles after lane 0 and every activation net has one load per lane. In the
spine, the beat reaches column ``c`` a fixed number of cycles after column 0,
so that lane ``(c, l)`` reaches its finalizer exactly ``LANES * c + l`` cycles
after lane ``(0, 0)``:

=======  ========================  ======================  ==============
column   spine delay after col 0   drain nodes passed      finalizer input
=======  ========================  ======================  ==============
0        0                         2 (nodes 0 and 1)       11 + l
1        7                         1 (node 1)              17 + l
2        13                        1 (node 2)              23 + l
3        18                        2 (nodes 3 and 2)       29 + l
=======  ========================  ======================  ==============

The gaps between columns follow from the drain chain: columns 0 and 3 pass
one node more than columns 1 and 2, so the gaps are ``LANES + 1``, ``LANES`` and
``LANES - 1`` (7, 6 and 5 beats). With the plan's 8 lanes they were 9, 8 and 7.

Rate
----

A beat is accepted every cycle while ``act_valid`` and ``res_ready`` stay high,
so each lane forms 4 products a cycle and the unit ``32 * LANES`` (192). The
result port carries two results a cycle, so the 48 results of a dot product
take 24 cycles, less than the shortest dot product (32 beats). With 10 lanes,
80 results would take 40 cycles, and dot products under 40 beats would have to
be spaced out.

Nothing inside the unit stalls. A result FIFO of ``8 * LANES`` beats (48) sits
before the result register. The sequencer accepts the last beat of a dot
product only while it holds ``4 * LANES`` credits (24), one for each result
beat, and gets one credit back for every result beat that leaves the result
port. It starts with 48 credits. With ``res_ready`` high the credits return
before they are needed, so the rate holds for back-to-back dot products of 32
beats.

Sequencer
---------

The sequencer sits at the west end beside the input registers. It frames dot
products by the configured length, counts credits, takes new configurations
between dot products and owns the direction of the unit: activations or
weights. ``act_ready`` and ``wgt_ready`` are registers and are never high in the
same cycle.

* Between dot products, a pending weight write wins: when ``wgt_valid`` is high,
  beat 0 of the next dot product is not accepted. A dot product in progress
  always completes.
* The direction changes to weights once no read of the last beat is pending in
  any slice. ``wgt_ready`` then rises.
* The direction changes back to activations when ``wgt_valid`` is low in a
  cycle in which ``wgt_ready`` is high, ``act_valid`` is high, and the last write
  has reached its SRAM.
* When both valids rise together on an idle unit, the weights go first.

Every dot product therefore sees all writes accepted before its beat 0 and none
accepted after. The turnarounds take at most 48 cycles from the last beat to
``wgt_ready`` and at most 16 cycles from the last write to ``act_ready``.

Register ring
-------------

An 8-bit daisy chain on ``ring_clk`` passes through node 0 in the top and nodes
1 to 8 in slices 0 to 7, and then leaves through a register in the top. Node 0
holds the dot-product length, the output scale, the unit status and a count of
configurations taken by the core. Each slice node holds that slice's
saturation flags. In revision 3, register 4 of node 0 is REVISION, which
reads 3 and ignores writes. Revisions 1 and 2 read 0 there, as at registers 5
to 7. The frame format and the register map are in the interface document.

Configuration crossing
----------------------

Length and output scale cross from ``ring_clk`` to ``clk`` as a held word of 16
bits qualified by a four-phase request and acknowledge.

* The ring side has a request ``cfg_req`` and a held word ``cfg_word`` whose
  flip-flops have no reset. It loads the word only while the request is low and
  the core's acknowledge and its copy of the request (``cfg_seen``) both read low
  through their synchronisers. It raises the request one ``ring_clk`` cycle after
  loading the word, and drops it when the acknowledge arrives. Each
  acknowledge counts one configuration taken.
* The core synchronises the request. It takes the word while the synchronised
  request is high, its acknowledge is low, and no dot product is in progress.
  It then raises ``cfg_ack`` and keeps it high until the synchronised request
  falls. It returns ``cfg_seen``, a registered copy of the synchronised request,
  and ``cfg_loaded``, which is high once a word has been taken since the last
  core reset.
* The ring offers its registers again after every write to the length or the
  scale, after a ring reset (the defaults), and whenever ``cfg_loaded`` reads low
  while the handshake is idle (after a core reset).

A ring reset drops the request at once but never touches the held word. The
ring side then waits three ``ring_clk`` cycles for its synchronisers to refill,
and for ``cfg_seen`` and ``cfg_ack`` to read low, before it loads the defaults.
The core therefore never samples a word that is changing, even when it still
sees the old request for two cycles after the reset.

Node 0 also drives ``cfg_busy``, which the core synchronises in two stages.
Node 0 counts the crossing at rest at a ``ring_clk`` edge when it has no offer,
load or request in progress (STATUS[1] low) and sees the core's side with a
word loaded and no request, that is ``cfg_seen`` low and ``cfg_loaded`` high
through its synchronisers. ``cfg_busy`` falls only after the crossing has been
at rest at two edges in a row, and rises at the first edge that is not at rest.
The core's ``cfg_ack`` is never high while its ``cfg_seen`` is low, so the
acknowledge needs no term of its own. After a core reset ``act_ready`` stays
low until the core has taken a word and then reads ``cfg_busy`` low.

Node 0 sees the core two ``ring_clk`` cycles late, and that is why the core's
side is part of the level. After short core resets in a row, node 0 can end its
request on an acknowledge that the core gave before its last reset, and only
one cycle later see ``cfg_loaded`` low and offer its registers again. A level
made of node 0's own state would fall for that one cycle, and the core, which
has taken the word again after the reset, would raise ``act_ready`` with one
take still to come.

The second edge is needed because node 0 synchronises the core's three bits
one by one. A sample taken on the core edge at which a reset clears them can
resolve each bit to its old or its new value, and can show rest that never
happened (``cfg_seen`` already low, ``cfg_loaded`` still high). Each bit
settles by the next edge, so that sample shows ``cfg_loaded`` low.

The level therefore falls only in one of two cases.

* The core's last reset came before the first of the two samples. Both show
  ``cfg_loaded`` high, so the core has taken a word since that reset, and
  every later sample shows it high until the next reset. Node 0 therefore
  makes no offer of its own accord.
* The reset came at or after the first sample. The core can take after a
  reset only while it still sees a request, and it sees node 0's request at
  most three ``clk`` cycles late. Node 0 has had no request for the two
  ``ring_clk`` cycles before the level falls and can raise none for two
  cycles after, and a reset lasts at least two ``clk`` cycles. If the reset
  took effect more than one ``clk`` cycle after the first sample, the core
  therefore comes out of it with no request to take. Its ``cfg_loaded``
  stays low, and it raises ``act_ready`` only after node 0 has offered,
  loaded and requested again and the level has fallen once more. If the
  reset took effect within one ``clk`` cycle of the first sample, the core
  may still take the request that node 0 has just ended and counted. It has
  then finished that take, and no longer sees the request, before the
  second sample, which shows it loaded, so node 0 never sees ``cfg_loaded``
  low from that reset and makes no offer. Without that take the second
  sample shows ``cfg_loaded`` low, and the level does not fall.

So ``act_ready`` rises only after the last take, TAKEN already counts every
take when it rises, and no take follows unless a new write is made. A write
to the length or the scale during a core reset is taken before the first beat,
and the first dot product after the reset uses the values that the ring's
registers hold.

Status and the saturation flags
-------------------------------

Each lane has a sticky saturation flag in the ``clk`` domain, set by any
saturating bin update. The flags cross to ``ring_clk`` as levels through
two-stage synchronisers, so a saturation on the last beat of a dot product is
never lost. A clear crosses back as a held mask with a four-phase request and
acknowledge. The core clears only the flags named in the mask, and a
saturation in the same cycle as the clear wins. A core reset clears the flags.
A ring reset leaves them alone.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous active-low pins. Each level
synchronises each of them with two flip-flops in the clock's domain, and every
other flip-flop resets synchronously, since no ASAP7 scan flip-flop has an
asynchronous reset. The flip-flops of held words and data paths whose contents
are qualified by a valid bit have no reset.

* A core reset alone empties the pipeline, bins, FIFO and sequencer, clears
  the saturation flags, and leaves the ring registers as they were. The core
  then takes the ring's configuration again.
* A ring reset alone restores the ring registers' defaults and loses any byte
  in the ring. The core keeps its configuration and takes the defaults at its
  next dot-product boundary.

Each port's ready is low while the logic behind it is in reset.

Clocks and test
---------------

=========  ==========  =======================================
clock      period      use
=========  ==========  =======================================
clk        909 ps      core, 1.10 GHz (869.5 ps at 1.15 GHz)
ring_clk   5 ns        register ring, asynchronous to clk
shift      10 ns       both clock ports in scan shift
=========  ==========  =======================================

Every flip-flop becomes a scan flip-flop (``SDFH``) after synthesis, and chains
are stitched by location in each level. Each slice has two chains. Top-level
chain ``2s + i`` runs from ``scan_in[2s + i]`` into chain ``i`` of slice ``s``, as
the RTL wires it, then from the slice's ``scan_out`` through its share of the
top's flip-flops, and ends on a flip-flop in the spine below the north pins,
which drives ``scan_out[2s + i]``. Where a chain passes from ``clk`` to
``ring_clk`` and back (slice chain 1, so every odd top chain, and the top's
own share of chain 1), a lockup latch on the
launching clock holds the data for half a shift cycle; no chain ends on the
first stage of a synchroniser. Clock gates are the kit's
integrated clock gate behind ``lmu_clock_gate``, with the test enable on
``scan_en``: one per lane for the bins, one per SRAM and one per finalizer. In
``shift`` both clocks run at 10 ns and ``scan_en`` is held at 1. In ``func`` it is
held at 0.

The RTL and synthesis aim at 870 ps of logic, so that the 1.15 GHz revision
needs only an ECO. SLVT stays under 15% of cells at each level, against the
specification's cap of 25%, to leave room for that ECO.

Revisions
---------

Revision 2 is revision 1's netlist closed at a shorter period by a timing
ECO, with the same function. Revision 3 changes revision 2's top in metal and
vias only. No cell moves or changes master, and the slice, pins, outline,
power grid and clock trees stay as revision 2 built them. The change takes
17 of the top's spare cells and new wires on M2 to M4 (run record "Revision 3
top: metal-only functional change"). Its RTL, model and testbench are
revision 2's with patches, so revisions 1 and 2 still build from their own
sources.

========  ==========  =======================  ================  ==================
revision  ``clk``     underflow of a nonzero   exact zero total  register 4 of
          period      total (``R <= 0``)                         node 0
========  ==========  =======================  ================  ==================
1         909 ps      0x00                     0x00              0
2         869.5 ps    0x00                     0x00              0
3         869.5 ps    0x01 or 0x81             0x00              3 (REVISION)
========  ==========  =======================  ================  ==================

Every other result code, saturation included, is the same in all three
revisions.

Floorplan
---------

The slice is hardened once. SRAMs 0 and 1 stand stacked on the west edge and
SRAM 2 on the east edge, with their pin edges facing the centre, so each SRAM
sits beside the two lanes that it feeds. Lanes 0 to 2 form the west half of the
drain and lanes 3 to 5 the east half. With the plan's 8 lanes two SRAMs stood on
each side edge. A band along the spine-facing
edge holds the input registers, the drain multiplexer and register, the ring
node and every pin. Signals use M1 to M6. The supply pins are M6 straps.

The top is a rectangle with the north row of slices (orientation R0) and the
south row (MX, so the same pin edge faces the spine) on either side of a 40 um
spine that runs west to east. Channels between slices are at most 12 um wide
and hold only the top's repeaters and clock buffers. The spine holds, from west
to east, the input registers and the sequencer, the column nodes with the
activation delays, the weight pipeline and the drain chains, the two
finalizers and ring node 0 in the middle, and the result FIFO and register at
the east pins. ``act_`` and ``wgt_`` pins are on the west edge, ``res_`` pins on the
east edge, and ``clk``, ``rst_n``, the ring and the scan ports in the middle of the
north edge. The top routes signals up to M7. M8 and M9 carry the power mesh.

Size
~~~~

The requirements estimate the unit at about 230,000 placed cells and 32
SRAMs, from 27,000 cells a slice and 14,000 in the top's own logic with the
planned 8 lanes. We build 6 lanes, the nearest setting. The unit of
runs slice-13 and top-14 holds 279,640 placed cells and 24 SRAMs, 1.22
times the estimated count; release 1.0 (slice-9 and top-8), without spare
cells, held 276,015. A placed cell is a standard cell
of the final database, tie cells included.

=========  ======  ============  ===========  ==========================
level      copies  placed cells  in the unit  requirements' estimate
=========  ======  ============  ===========  ==========================
slice      8       31,098        248,784      27,000 a slice (8 lanes)
top        1       30,856        30,856       14,000
unit                             279,640      230,000
=========  ======  ============  ===========  ==========================

Taps (1,352 in a slice and 10,332 in the top) and fill and decap cells
(39,562 and 119,205) carry no logic and are not counted. The SRAMs and the
slices are macros. With its taps the unit holds 300,788 cells. The first
full pass (runs slice-6 and top-3) held 267,626 placed cells. The later
builds added the routed ECO's hold and slew buffers, the top's own clock
tree, the ``scan_in`` repeaters and, in release 1.1, 2,578 spare cells
(288 a slice and 274 in the top).

The counts by unit below come from ``scripts/size_by_unit.tcl`` (``make
size-by-unit``), run on the final databases of runs slice-13 and top-13.
The script gives each register, clock gate and latch to its unit by the
name that synthesis keeps on it, and every other synthesized cell to the
unit of the registers that it feeds. A cell that feeds several units goes
to the nearest, and a cell that feeds only slice, SRAM or port pins goes to
the registers that feed it. The cells that the physical flow adds are
counted by the names that its commands give them and by the pins that they
serve. Every flip-flop is a scan flip-flop that replaced a synthesized one
in place, so scan replacement adds no cells. The totals are exact, and the
rows are exact except where a cell feeds several units.

The top's own cells are these. Registers are flip-flops, latches and clock
gates.

==========================  ======  =========  ==================================================
unit                        cells   registers  content
==========================  ======  =========  ==================================================
sequencer                   266     47         direction, beat and settle counts, credits,
                                               scale tag
activation skew             1,412   700        west activation register, one register in
                                               column node 0 and 7, 6 and 5 in the others
weight path                 2,059   1,024      west weight register, one register a column,
                                               slice decode
drain chains                3,092   1,544      one 193-bit register per column node and row,
                                               OR merge
finalizers                  10,556  751        both finalizers with their clock gates
result FIFO                 4,299   804        48 entries of 16 bits, read multiplexer,
                                               pointers, result register, credit return
ring node 0                 351     76         node 0, LENGTH, SCALE, STATUS and TAKEN, ring
                                               side of the crossing, exit register
configuration               70      21         core side of the configuration crossing
reset synchronisers         6       4          ``rst_n`` and ``ring_rst_n``
tie cells                   1
clock buffers               812                both clocks' entry buffers, trunks, spines and
                                               taps, the top registers' trees and their
                                               delay buffers
clock dummy loads           499                loads that balance tree nets, driving nothing
scan lockup latches         2                  top chain 1 between ``clk`` and ``ring_clk``
scan repeaters              40                 ``scan_in`` wires from the north pins to the
                                               slices, every 80 um
spare cells                 274     8          19 clusters ("Spare cells")
scan-enable buffers         66                 ``scan_en`` tree
port buffers                311                one per port bit in use
hold buffers, function      1,709
hold buffers, scan data     2,552              before ``SI`` pins
repair buffers, function    2,561              slew, capacitance and setup repair
repair buffers, scan data   25
total                       30,963  4,981
==========================  ======  =========  ==================================================

In the slice the lanes take most of the cells:

==========================  ======  =========  ==================================================
unit                        cells   registers  content
==========================  ======  =========  ==================================================
lanes                       23,444  2,881      six lanes of about 3,907 cells, each with its
                                               activation register and bin clock gate
input registers             37      35         activation beat from the column node
SRAM interface              668     324        weight write register, read counters, read data
                                               registers, three SRAM clock gates
drain                       2,312   193        AND-OR drain buses of both halves, half select,
                                               drain register
ring node and status        202     53         ring node, saturation flags and their crossing
reset synchronisers         6       4          ``rst_n`` and ``ring_rst_n``
clock tree                  753                429 buffers and 324 dummy loads
scan                        83      2          two lockup latches, four chain port buffers,
                                               77 scan-enable buffers
spare cells                 288     8          20 clusters ("Spare cells")
port buffers                450
hold buffers                2,129              819 on functional paths, 1,310 before ``SI``
                                               pins
repair buffers              726                slew, capacitance and setup repair
total                       31,098  3,500
==========================  ======  =========  ==================================================

1,895 of the slice's cells feed several units and count with the nearest,
most of them between a lane's bins and the drain register, so the lanes
and drain rows are estimates within that number. In the top only 51 cells
feed several units.

Against the estimate, a slice of 6 lanes is 15% larger than the estimate
for 8. Its synthesized logic takes 26,669 cells and the flow adds 4,429
(14%), 288 of them spare cells. The top's own logic takes 22,112 cells, 1.58 times its estimate. The
finalizers alone take 10,556, since the bin scaling, the 35-bit sum, the
normalisation and the log2 conversion of each take about 5,300 cells, and
the result FIFO takes 4,299. The flow adds 8,851 cells (29%) to the top,
nearly half of them hold buffers and 274 spare cells. Over the unit,
synthesized logic comes to 235,464 cells, 2.4% over the estimate, and the
flow's cells to 44,283.
Eight lanes would give about 350,000 placed cells, 1.5 times the
requirement. That is an estimate from the first full pass, which scales
each slice with its lanes and the top's weight path, FIFO and spine delays
with theirs. Six lanes therefore come nearest. They cost a quarter of the
rate (192 products a cycle for the unit instead of 256, still 4 a lane)
and leave 24 SRAMs in the unit instead of 32.

Three groups of cells do no arithmetic. The kit's scan flip-flop has only
an inverted output, so synthesis adds an inverter to most pipeline
registers (2,480 in the top in the first full pass: 686 in the activation
skew, 1,022 in the weight path and 772 in the drain chains). Most of the
top's functional hold buffers stand before weight-path registers, which
take their data straight from the previous column's register (1,271 of
1,868 in the first full pass). The unit's 3,091 clock dummy loads (324 a
slice and 499 in the top) only balance the loads on tree nets.

Slice size
~~~~~~~~~~

The specification's 52% slice utilization is the floorplan figure: the
synthesized cells after scan replacement, plus taps and macros, over the slice
core. The core side follows from the synthesized netlist, and the floorplan
script computes it. Taps, hold buffers, the clock tree and repair then add 8 to
24% of cell area, so the routed slice was expected to read about 57 to 62%.
The routed slice reads 54.4% (run slice-9), since the clock tree, hold
buffers and repair added only 5% of cell area at this slack, and 54.8% with
the spare cells of release 1.1 (run slice-13). The run records show both
figures.

Spare cells
~~~~~~~~~~~

Once the base layers are taped out, a functional fix can change only metal
and vias. Each level therefore holds a set of spare cells, sized for a fix
of a few tens of gates and up to eight flip-flops, and placed where such a
fix would land. The slice's set serves all eight placements. A cluster
holds the cells below, each LVT:

=============  ======  ==========================================
cell           count   use
=============  ======  ==========================================
NAND2x1        2       logic
NOR2x1         2       logic
INVx1, INVx3   1 each  inversion, two drives
BUFx2, BUFx4f  1 each  repeaters, two drives
AOI21x1        1       logic
OAI21x1        1       logic
XOR2x1         1       parity, compare
XNOR2x1        1       parity, compare
TIEHIx1        1       a constant one for the fix
TIELOx1        1       holds every input of the cluster
SDFHx1         0 or 1  a register (eight clusters a level)
=============  ======  ==========================================

Every input of a cluster is tied low by its own TIELOx1, and no output
drives a load. The gates and tie cells are ``dont_touch``, so that repair
and the ECO leave them alone. The flip-flops are scan flip-flops on the
functional clock of their region, with D tied low and SE on ``scan_en``,
and are stitched into the scan chains like every other flip-flop, so the
unit stays full scan. They are not ``dont_touch``: the clock tree builder
stops on a ``dont_touch`` sink, and the hold repair stops (RSZ-3009) when
the net that it must buffer ends at a ``dont_touch`` scan input, as it did
when the top's spare flip-flops were made ``dont_touch`` after the tree
(run top-12). The repair may therefore give a spare flip-flop another drive
or flavour of the same scan cell; in the top of release 1.1 the ring
region's became an SDFHx2 of RVT at global routing. It stays a spare
register with the same pins and ties, and the measurement counts any
``SDFH`` master as the planned one and names it.

The clusters are placed after global placement (flow/spares.tcl). Each
region's registers, taken west to east, are split into equal shares, and a
cluster goes to the median of each share. The legalizer then takes the
cells to free sites.

==========  ================================================  ========  ===========
level       region (registers)                                clusters  flip-flops
==========  ================================================  ========  ===========
slice       lanes                                             10        4
slice       drain band (``drain_*``)                          5         2
slice       SRAM interface and read path (``g_sram[*]``)      5         2
top         sequencer                                         2         1
top         activation skew                                   3         1
top         column nodes (weight path and drain chains)       6         2
top         north finalizer                                   2         1
top         south finalizer                                   2         1
top         result FIFO                                       2         1
top         ring node 0 (on ``ring_clk``)                     2         1
==========  ================================================  ========  ===========

That is 288 cells in the slice and 274 in the top, about 0.9% of each
level's cells. ``scripts/measure.tcl`` counts the spares by region on the
routed databases, checks their ties, loads, clocks and chains, and fails
when a cluster is missing. Revision 2 leaves the spares untouched, and its
change share counts them among revision 1's cells. The utilization figure
of "Slice size" keeps its definition, since the spares are placed after the
floorplan.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's ``clk`` inputs come from top registers in the spine next to its pin
edge, and its outputs go to top registers there. We split each cycle between
the levels as follows.

===================  ==============  =====================================
slice ports          budget outside  reason
===================  ==============  =====================================
act_*, wgt_* (in)    40% (364 ps)    top register, spine wire, slice pin
drain_* (out)        60% (545 ps)    slice drain register drives the pin
ring_* (in, out)     50% of 5 ns     one ring stage per level
scan_* (func)        50% (455 ps)    chain ends, timed though never used
scan_* (shift)       50% of 10 ns    shift
===================  ==============  =====================================

The inputs keep 545 ps inside the slice for the SRAM 0 address, which is decoded
from ``act_valid`` and ``act_first`` at the pin.

Clock tree
~~~~~~~~~~

The insertion delay from the ``clk`` pin to any flip-flop or SRAM of the unit is
at most 595 ps, with a skew of at most 100 ps. The budget is 300 ps for the top
trunk to the slice pins, 250 ps for the slice tree and 45 ps spare. Skew is
split into 40 ps within a slice, 20 ps between slice pins, and the top's own
sinks within 30 ps of the slices' mean. An H-tree in the spine from its middle
gives equal delay to the eight slice ``clk`` pins, and the top's own flip-flops
have their latency matched to the slices' internal insertion. SRAM clock pins
are taken off the macro tree and joined to the register tree.

In the slice each SRAM is clocked through its own clock gate, sized up to
ICGx4 because an ICGx1 gave a 251 ps slew into the SRAM's clock pin. The gate
joins the register tree at the level whose arrival, plus the gate's own 70
ps, is nearest the flip-flops' mean. On slice-9 the tree reaches its 3,438
sinks with 244.5 ps of insertion at the latest and 46.8 ps of skew (flat
timing of the slice alone at SS), a little over the plan's 40 ps within a
slice, which the unit's skew absorbs.

At the top, ``flow/top_clock_tree.tcl`` builds each clock's tree from the
floorplan. A BUFx16f under the north pin drives the trunk, with one
repeater, down the channel between the second and third columns to a
BUFx16f at the spine centre. From there a symmetric tree of BUFx12f runs
along the spine to one tap per column, and each tap drives the north and
the south slice's pin through equal wires, since the mirrored rows put
both pins at the same x. The trunk and spine nets carry a rule of double
spacing on M4 to M7. The global router keeps them on M4 and M5, the lowest
layers of the clock's range, because it gives a layer range to all clock
nets together and not to one net, so the trunk does not use the upper layers
that the plan names. The measured figures below meet the targets with
this. The top's own registers hang on roots fed from the spine, with delay
buffers that bring their mean arrival to the slices' internal insertion,
and ``ring_clk`` is built the same way.

Flat timing across both levels of release 1.0 (top-8 on slice-9,
``scripts/flat_sta.tcl``) gives 411.0 ps of insertion and 48.3 ps of skew at
SS over every flip-flop and SRAM of the unit. The eight slice ``clk`` pins
lie within 1.3 ps of each other, and the top's own sinks within 19.5 ps of
the slices' mean.

Power
-----

The slices have M1 and M2 rails, M5 and M6 straps, and M5 straps over each
SRAM's M4 pins. The top has M5 and M6 straps in the spine, M7 straps to reach
the slices' M6 pins, and an M8 and M9 mesh over the whole die. The IR analysis
assumes a bump array on M9, one VDD and one VSS bump every 50 um, each
modelled as its 16 um pad. The requirements give no feed, so this array is an
assumption that the integrator must confirm. Each SRAM draws 3.5 mW at full read
rate, which the analysis adds to what the SRAM's Liberty gives. The
specification's static drop of 3% per rail is shared out as 1% in the slice and
2% in the top, since the drops of the levels add.

RTL freeze
----------

The RTL is frozen at commit eef8f96, after the first full pass of both
levels to GDS. From there on, a change to rtl/ needs a reason from a report,
a review or a failing test, named in its commit and in the run records. The
last changes before the freeze were the finalizer's input register (the
drain-to-finalizer wire of the placed top, 11.6 ps at 909 ps) and the reset
guard of the slice's two assertions (they fired before the first reset in the
top's gate-level simulation, which starts from arbitrary states).

Three changes have been made after the freeze, all to the configuration
crossing (see "Configuration crossing"), and every revision was laid out
again after each. Commit 44dfee8 holds ``act_ready`` after a core reset
until node 0's busy level falls, for a bring-up in which the first dot
products were framed with the configuration that the ring had offered
before a later write. It touches only the top's node 0, the core side of
the crossing and the sequencer. Commit b0f744a adds the core's side to
node 0's busy level, for short core resets in a row after which a take
followed the rise of ``act_ready``. A later commit lets the level fall only
after two edges at rest, for a synchroniser sample that resolves the core's
bits differently as a reset clears them. Each of these two touches only
node 0.
