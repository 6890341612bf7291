# ============================================================================
# pendant_xc_eco.toml : sign-off configuration of the release 1.1 ECO
# ============================================================================

include  = "signoff/pendant_xc.limits.toml"
design   = "build/eco/design.json"
patience = 4

# The patched design and bench under build/eco, and the ECO layout made
# from the release 1.0 final database.
[vars]
stage = "final"
flow  = "build/eco/flow"

[files]
synth = "$flow/synth.v"   # the patched RTL, synthesized with the 1.0 script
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
# Committed release 1.1 hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "eco/views/pendant_xc.lef"
built     = "build/eco/handoff/pendant_xc.lef"

[[rebuilt]]
committed = "eco/views/pendant_xc_*.lib"
built     = "build/eco/handoff/pendant_xc_*.lib"

[[rebuilt]]
committed = "eco/views/pendant_xc_func.sdc"
built     = "build/eco/handoff/pendant_xc_func.sdc"

[[rebuilt]]
committed = "eco/views/pendant_xc_shift.sdc"
built     = "build/eco/handoff/pendant_xc_shift.sdc"

# ----------------------------------------------------------------------------
# Frozen release 1.0 layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # old read multiplexer of ERROR bits 8 to 10
  "_75869_", "_75870_", "_75871_", "_75872_", "_75873_",
  "_75874_", "_75875_", "_75876_", "_75877_", "_75881_",
  "_75882_", "_75883_", "_75884_", "_75885_", "_75886_",
  "_75887_", "_75888_",
  # added registers
  "fs_missing$_SDFF_PP0_",
  "mfs_missing$_SDFF_PP0_",
  "u_register_block.error_flags[9]$_SDFF_PP0_",
  "u_register_block.error_flags[10]$_SDFF_PP0_",
]
reason = "the ECO removes the old read multiplexer of ERROR bits 8 to 10 and adds four registers (FS_MISSING, MFS_MISSING and their two timebase events), which join the clock tree at a leaf"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# The patch adds 85 cone cells and four registers and removes 17 gates,
# and its netlist stage leaves 161 nets to route. The detailed router
# also reroutes nets beside the new wires to clear spacing (114 of them
# in run 0014), and the routed repair rounds may add hold cells and
# reroute their nets, within the margins below. No start cell may move.
[[goal]]
figure = "cells_added"
max    = 110

[[goal]]
figure = "cells_removed"
max    = 17

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 300
