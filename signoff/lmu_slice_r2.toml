# Revision 2 of the slice: the timing ECO at 1.15 GHz on revision 1's
# routed database (flow/revision2.mk)
include = "signoff/lmu_slice.limits.toml"
design = "designs/lmu_slice.json"

# Revision 2's build folder (flow/revision2.mk, R2_SLICE_BUILD)
[vars]
build_dir = "build/lmu_slice_r2"

# The synthesized netlist is revision 1's, which revision 2 keeps: equiv
# proves the ECO's netlist against the frozen one
[files]
synth = "$build_dir/synth.v"
odb = "$build_dir/final.odb"
gds = "$build_dir/final.gds"

# The func SDC is the generated copy at 869.5 ps; shift is revision 1's
[[mode]]
name = "func"
sdc = ["$build_dir/constraints/lmu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmu_slice.shift.sdc"]

# Against revision 1's routed database before fill. Logic: the function is
# frozen, so only sizes, flavours and buffers may differ. Pins: the top
# places eight copies by the same abstract. Outline: the floorplan is
# frozen. Placement and the netlist are left out, since the ECO may add
# and resize cells, and the change share is a goal below.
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

# SRAM, with our own model: the kit's ORs a write into the word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Port budgets of the slice, derived in the specification ("Slice port budgets")
[[timing.port]]
name = ["act_*", "wgt_*"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["drain_*"]
modes = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan ports in functional mode, where the chains' last flip-flops drive
# scan_out: half the period on each side
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and chains are stitched in the layout"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.first_stage_reg"]
reason = "core reset pin, released through a two-stage synchroniser on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.first_stage_reg"]
reason = "ring reset pin, released through a two-stage synchroniser on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_sat_status.sticky[*]_reg", "u_sat_status.clear_acknowledge_reg", "u_sat_status.clear_request_reg"]
reason = "sticky saturation flags and the clear acknowledge to ring_clk, the clear request to clk, each a level through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_sat_status.held_mask[*]_reg"]
to = ["u_sat_status.sticky[*]_reg"]
reason = "the clear mask is held on ring_clk while its request crosses, and clk takes it only on the synchronised request"

# Lockup latches where a scan chain passes between clk and ring_clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lockup latch holds the shift data for half a cycle where a chain changes clock"

[power]
mode = "func"
# The workload runs the core clock at revision 2's period
workload = "test=workload,seed=1 +period_ns=0.8695"
macro_mw.fakeram_256x64 = 3.5
