# ==========================================================================
# synth.tcl  Yosys synthesis of the flat netlist
# ==========================================================================

yosys -import
source flow/settings.tcl

set out_dir $::env(FLOW_DIR)
set rtl_files $::env(RTL_FILES)
set synth_libs [corner_libs SS $synth_flavors]
set flop_lib [corner_libs SS $flop_flavor]
set flop_lib [lsearch -inline $flop_lib *SEQ*]

# ==========================================================================
# Read
# ==========================================================================

foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --top $design {*}$rtl_files
hierarchy -check -top $design

# ==========================================================================
# Generic synthesis
# ==========================================================================

synth -flatten -top $design -run :fine
synth -top $design -noabc -run fine:check

opt -purge
yosys rename -wire t:*DFF*

# ==========================================================================
# Clock gates and flops
# ==========================================================================

# Inferred gates get their test enable tied low here; the scan stage
# connects it to scan_en.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# ==========================================================================
# Logic mapping
# ==========================================================================

set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

set lib_args {}
foreach lib $synth_libs {
  lappend lib_args -liberty $lib
}

setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraint_file -D 1000

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# ==========================================================================
# Reports and netlist
# ==========================================================================

foreach lib $macro_libs {
  lappend lib_args -liberty $lib
}
tee -o $out_dir/synth_check.rpt check
tee -o $out_dir/synth_stat.rpt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
