# Revision 3 of the top: a metal-only functional change on revision 2's
# routed top (flow/revision3.mk). Underflow of a nonzero total gives the
# smallest code with its sign, and register 4 of ring node 0 reads the
# revision. The slices are revision 2's, views unchanged.
include = ["signoff/lmu_top.limits.toml", "signoff/lmu_top.bumps.toml"]
design = "eco/revision3/design.json"
patience = 4

# Revision 3's build folder (flow/revision3.mk, R3_TOP_BUILD) and revision
# 2's slice
[vars]
build_dir = "build/lmu_top_r3"
slice_dir = "build/lmu_slice_r2"

# The synthesized netlist is the patched RTL's, so that equivalence proves
# the ECO netlist against the new function
[files]
synth = "$build_dir/synth.v"
odb = "$build_dir/final.odb"
gds = "$build_dir/final.gds"

# Revision 2's func SDC at 869.5 ps, copied into the build folder; shift is
# revision 1's
[[mode]]
name = "func"
sdc = ["$build_dir/constraints/lmu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmu_top.shift.sdc"]

# Revision 2's targets
[[goal]]
figure = "period_ns"
max = 0.8696

# SRAM inside the slices, with our own model: the kit's ORs a write into the word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The hardened slice, by the views of its revision 2 run, as in revision 2's
# sign-off
[[macro]]
name = "lmu_slice"
lef = "build/lmu_slice/abstract/lmu_slice.lef"
gds = "$slice_dir/final.gds"
lib = { slow = "$slice_dir/abstract/lmu_slice_ss.lib", typical = "$slice_dir/abstract/lmu_slice_tt.lib", fast = "$slice_dir/abstract/lmu_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis, and each chain, stitched in the layout, leaves its slice for the top's flip-flops, whose last drives scan_out"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.first_stage_reg"]
reason = "core reset pin, released through a two-stage synchroniser on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice_*.rst_n"]
reason = "each slice releases the core reset through its own synchroniser, judged in the slice's own sign-off"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.first_stage_reg"]
reason = "ring reset pin, released through a two-stage synchroniser on ring_clk"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_slice_*.ring_rst_n"]
reason = "each slice releases the ring reset through its own synchroniser, judged in the slice's own sign-off"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req_reg", "cfg_ack_reg", "cfg_seen_reg", "cfg_loaded_reg", "cfg_busy_reg"]
reason = "the four-phase configuration handshake and node 0's busy level, each level through two stages"

[[crossing]]
scheme = "qualified"
from = ["cfg_word[*]_reg"]
to = ["cfg_length[*]_reg", "cfg_scale[*]_reg"]
reason = "the configuration word is held on ring_clk while its request crosses, and clk takes it only on the synchronised request"

# Lockup latches where a scan chain passes between clk and ring_clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lockup latch holds the shift data for half a cycle where a chain changes clock"

# The slices' power, SRAMs included, is each slice's own sign-off figure
[power]
mode = "func"
# The workload runs the core clock at revision 2's period
workload = "test=workload,seed=1 +period_ns=0.8695"

# Against revision 2's final top with its fill: the base layers, every
# cell's place, the clock tree, the pins and the outline stay, and so do
# the masks that the new wires leave alone (they run on M2 to M4 and reach
# the cells' pins on M1). The function is revision 3's, so neither logic
# nor netlist is kept: spares and tie cells take new connections, as do the
# D pins of result[0] and result[7] in both finalizers and of node 0's
# output byte bits 0 and 1.
[frozen]
start = "$build_dir/revision2.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V0", "M5", "V4", "M6", "V5", "M7", "V6", "M8", "V7", "M9", "V8", "V9"]
reason = "metal-only functional change of revision 3 on revision 2's final top, with spare cells"
