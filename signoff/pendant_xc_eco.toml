# ============================================================================
# pendant_xc.toml : sign-off configuration of pendant_xc
# ============================================================================

include  = "signoff/pendant_xc.limits.toml"
design   = "build/eco/design.json"
patience = 4

# The database that layout and timing checks read; place or cts during
# closure work, final at sign-off.
[vars]
stage = "final"
flow  = "build/eco/flow"

[files]
synth = "$flow/synth.v"
odb   = "$flow/$stage.odb"
gds   = "$flow/final.gds"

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

# ----------------------------------------------------------------------------
# Scan added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and the 16 chains are added after synthesis, so netlists are compared in functional mode"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["request", "core_ack"]
reason = "register port handshake, each level through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["mgmt_rst_n"]
to     = ["u_mgmt_reset_sync.first_stage", "u_mgmt_reset_sync.second_stage"]
modes  = ["func"]
reason = "management reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["held_write", "held_address", "held_write_data"]
reason = "request fields, held stable from the request until the acknowledge and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["core_read_data"]
reason = "read data, held by the core until its acknowledge falls and taken once the synchronized acknowledge is seen"

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/pendant_xc.lef"
built     = "build/handoff/pendant_xc.lef"

[[rebuilt]]
committed = "views/pendant_xc_*.lib"
built     = "build/handoff/pendant_xc_*.lib"

[[rebuilt]]
committed = "views/pendant_xc_func.sdc"
built     = "build/handoff/pendant_xc_func.sdc"

[[rebuilt]]
committed = "views/pendant_xc_shift.sdc"
built     = "build/handoff/pendant_xc_shift.sdc"
