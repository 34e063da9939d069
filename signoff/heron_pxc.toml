# ============================================================================
# heron_pxc.toml
# Sign-off configuration of the Heron-PXC top level
# ============================================================================

include = "signoff/heron_pxc.limits.toml"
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
