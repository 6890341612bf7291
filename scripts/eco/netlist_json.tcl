# ==========================================================================
# netlist_json.tcl  Synthesized netlist written as JSON
# ==========================================================================

yosys -import
source flow/settings.tcl

foreach lib [concat [corner_libs SS [concat $synth_flavors $flop_flavor]] $macro_libs] {
  read_liberty -lib -ignore_miss_dir -setattr liberty_cell $lib
}
read_verilog $::env(NETLIST)
hierarchy -top $design
write_json $::env(NETLIST_JSON)
