# ============================================================================
# pendant_xc.toml : sign-off configuration of pendant_xc
# ============================================================================

include  = "signoff/pendant_xc.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pendant_xc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pendant_xc.sdc"]

# ----------------------------------------------------------------------------
# Macros and their simulation models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]
