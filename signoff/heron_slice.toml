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
models = ["tb/models/ICGx1_ASAP7_75t_R.sv"]
