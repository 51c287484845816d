# Revision 2 of the top: the timing ECO at 1.15 GHz on revision 1's routed
# database, under revision 2's slice views (flow/revision2.mk)
include = ["signoff/lmu_top.limits.toml", "signoff/lmu_top.bumps.toml"]
design = "design.json"
patience = 4

# Revision 2's build folders (flow/revision2.mk, R2_TOP_BUILD and R2_SLICE_BUILD)
[vars]
build_dir = "build/lmu_top_r2"
slice_dir = "build/lmu_slice_r2"

# The synthesized netlist is revision 1's, which revision 2 keeps
[files]
synth = "$build_dir/synth.v"
odb = "$build_dir/final.odb"
gds = "$build_dir/final.gds"

# The func SDC is the generated copy at 869.5 ps; shift is revision 1's
[[mode]]
name = "func"
sdc = ["$build_dir/constraints/lmu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmu_top.shift.sdc"]

# Against revision 1's routed top before fill, as for the slice. Logic: the
# function is frozen. Pins: the tile's router and activation buffer abut
# the same pins. Outline: the floorplan is frozen.
[frozen]
start = "$build_dir/revision1.odb"
keep = ["logic", "pins", "outline"]
reason = "timing ECO of revision 2, with RTL, function, floorplan and pins frozen"

# Revision 2's targets
[[goal]]
figure = "period_ns"
max = 0.8696

# Instances added, resized or moved, as a share of revision 1's standard
# cells, which are this database's placed cells less the ones added plus the
# ones removed (30,734 in the slice and 30,143 in the top of release 1.0). A
# cell both resized and moved counts twice, so the sum is an upper bound.
[[goal]]
figure = "changed_cells_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4.0

# SRAM inside the slices, with our own model: the kit's ORs a write into the word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The hardened slice, by the views of its revision 2 run. Its LEF is
# revision 1's, which the top's database was made with: revision 2's
# abstract has the same pins and outline and adds only obstructions on the
# SLVT implant layers (SLVTN, SLVTP) of its swapped cells, which no router
# uses (run top-7's revision 2 sign-off read exactly these two differences)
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
