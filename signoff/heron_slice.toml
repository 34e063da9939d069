# ============================================================================
# heron_slice.toml
# Sign-off configuration of the Heron-PXC slice partition
# ============================================================================

include = "signoff/heron_slice.limits.toml"
design  = "designs/heron_slice.json"

[files]
synth = "build/heron_slice/synth.v"
odb   = "build/heron_slice/final.odb"
gds   = "build/heron_slice/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/heron_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/heron_slice.shift.sdc"]

# ---------------------------------------------------------------- boundary budgets
# wake alone is not registered in the slice and feeds the root clock gate,
# a gated subtree ahead of the leaves, so its period is split 300/700.
[[timing.port]]
name      = "wake"
modes     = ["func"]
input_ns  = [0.0, 0.30]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# Half the period at each side of the partition boundary, less 60 ps for the
# skew between the top's strip registers and the slice's leaf registers.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass; the port keeps the slice's ports equal to the top's scan interface"

[[allow]]
what   = "unread_input"
names  = ["fill_slice*"]
reason = "the top sends each slice its own fill_valid, and the slice takes a fill by matching its outstanding misses, so the broadcast slice number is not needed inside"

[[allow]]
what   = "constant_output"
names  = ["wb_kind[1]"]
reason = "the writeback kind has two codes, pull and snoop, in a two-bit field of the interface, so its upper bit is always 0"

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

# ---------------------------------------------------------------- simulation
[sim]
models = ["tb/models/ICG_ASAP7_75t.sv"]
