include = ["signoff/lmu_top.limits.toml", "signoff/lmu_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/lmu_top/synth.v"
odb = "build/lmu_top/final.odb"
gds = "build/lmu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lmu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lmu_top.shift.sdc"]

# SRAM inside the slices, with our own model: the kit's ORs a write into the word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The hardened slice, by the views of its own run
[[macro]]
name = "lmu_slice"
lef = "build/lmu_slice/abstract/lmu_slice.lef"
gds = "build/lmu_slice/final.gds"
lib = { slow = "build/lmu_slice/abstract/lmu_slice_ss.lib", typical = "build/lmu_slice/abstract/lmu_slice_tt.lib", fast = "build/lmu_slice/abstract/lmu_slice_ff.lib" }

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
