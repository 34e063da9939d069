# ============================================================================
# heron_pxc.toml
# Sign-off configuration of the Heron-PXC top level
# ============================================================================

include = ["signoff/heron_pxc.limits.toml", "signoff/heron_pxc.bumps.toml"]
design  = "designs/heron_pxc.json"

[files]
synth = "build/heron_pxc/synth.v"
odb   = "build/heron_pxc/final.odb"
gds   = "build/heron_pxc/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/heron_pxc.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/heron_pxc.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The specification budgets the functional ports. Scan ports carry nothing
# in functional mode, so the outside takes only a tenth of the period there
# and the slices' chains can cross the strip to the north pins. Every port
# takes 40% of the 10 ns shift period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the floorplan swaps every flop but the synchronizers for an SDFH scan flop, and placement stitches the chains in place of the RTL's tied scan outputs"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "heron_slice_lineop"
text   = ["default: begin"]
reason = "the snoop phase register is reset to idle and only ever loaded with one of its six named codes, so the two spare codes of the case never occur"

# ---------------------------------------------------------------- memories
[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ---------------------------------------------------------------- hardened slice
[[macro]]
name = "heron_slice"
lef  = "build/heron_slice/heron_slice.lef"
gds  = "build/heron_slice/final.gds"
lib  = { slow = "build/heron_slice/heron_slice_SS.lib", typical = "build/heron_slice/heron_slice_TT.lib", fast = "build/heron_slice/heron_slice_FF.lib" }

# ---------------------------------------------------------------- simulation
[sim]
models = ["tb/models/ICG_ASAP7_75t.sv"]
