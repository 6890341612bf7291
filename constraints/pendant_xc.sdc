# ==========================================================================
# pendant_xc.sdc  Pendant-XC constraints for func and shift
# ==========================================================================

# Times in ps and loads in fF, as in the kit's Liberty.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
  set mode func
}
set test_pins_free [expr {[info exists ::env(PXC_TEST_PINS)] && $::env(PXC_TEST_PINS) eq "free"}]

# ==========================================================================
# Clocks
# ==========================================================================

array set core_period {func 1000 shift 10000}
set mgmt_period 10000

create_clock -name clk      -period $core_period($mode) [get_ports clk]
create_clock -name mgmt_clk -period $mgmt_period        [get_ports mgmt_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==========================================================================
# Derates
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros have a typical view only, used at every corner, so
# their delays take twice the derate of the standard cells.
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ==========================================================================
# Test pins
# ==========================================================================

# The implementation flow leaves scan_en and scan_mode free, so that shift
# paths get hold repair along with the functional ones.
if {!$test_pins_free} {
  array set test_level {func 0 shift 1}
  # Functional mode holds the scan mux and the reset bypass off, shift
  # mode holds both on.
  set_case_analysis $test_level($mode) [get_ports scan_en]
  set_case_analysis $test_level($mode) [get_ports scan_mode]
  if {$mode eq "func"} {
    # The chains do not shift in func, so the tester holds the scan
    # inputs low and nothing samples them.
    set_case_analysis 0 [get_ports scan_in[*]]
  }
}

# ==========================================================================
# Drivers and loads
# ==========================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 15 [get_ports out_*]
set_load 5  [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set mgmt_clock [at_mean_arrival mgmt_clk]

# ==========================================================================
# Ingress and egress lanes (clk)
# ==========================================================================

set lane_inputs  [get_ports {in_data[*] in_fs in_mfs}]
set lane_outputs [get_ports {out_data[*] out_fs out_mfs}]

array set lane_in_delay  {func 450 shift 4000}
array set lane_out_delay {func 500 shift 4000}

set_input_delay  {*}$core_clock -max $lane_in_delay($mode)  $lane_inputs
set_input_delay  {*}$core_clock -min 0                      $lane_inputs
set_output_delay {*}$core_clock -max $lane_out_delay($mode) $lane_outputs
set_output_delay {*}$core_clock -min 0                      $lane_outputs

# ==========================================================================
# Register port (mgmt_clk)
# ==========================================================================

set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$mgmt_clock -max 4000 $register_inputs
set_input_delay  {*}$mgmt_clock -min 0    $register_inputs
set_output_delay {*}$mgmt_clock -max 4000 $register_outputs
set_output_delay {*}$mgmt_clock -min 0    $register_outputs

# ==========================================================================
# Scan ports
# ==========================================================================

# Chains 0 to 14 shift on clk and chain 15 on mgmt_clk. In func the scan
# ports carry no budget; the implementation flow, which leaves the test
# pins free, times them from the clock edge.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set mgmt_scan_in  [get_ports {scan_in[15]}]
set mgmt_scan_out [get_ports {scan_out[15]}]
set test_controls [get_ports {scan_en scan_mode}]

array set scan_delay {func 0 shift 4000}

if {$mode eq "shift" || $test_pins_free} {
  set_input_delay  {*}$core_clock -max $scan_delay($mode) $core_scan_in
  set_input_delay  {*}$core_clock -min 0                  $core_scan_in
  set_output_delay {*}$core_clock -max $scan_delay($mode) $core_scan_out
  set_output_delay {*}$core_clock -min 0                  $core_scan_out

  set_input_delay  {*}$mgmt_clock -max $scan_delay($mode) $mgmt_scan_in
  set_input_delay  {*}$mgmt_clock -min 0                  $mgmt_scan_in
  set_output_delay {*}$mgmt_clock -max $scan_delay($mode) $mgmt_scan_out
  set_output_delay {*}$mgmt_clock -min 0                  $mgmt_scan_out
}

# scan_en and scan_mode reach both domains and are timed from clk; their
# paths into the management domain fall under the crossing bound below.
set_input_delay  {*}$core_clock -max $scan_delay($mode) $test_controls
set_input_delay  {*}$core_clock -min 0                  $test_controls

# ==========================================================================
# Resets
# ==========================================================================

array set reset_delay {func 0 shift 4000}
set_input_delay {*}$core_clock -max $reset_delay($mode) [get_ports rst_n]
set_input_delay {*}$core_clock -min 0                   [get_ports rst_n]
set_input_delay {*}$mgmt_clock -max $reset_delay($mode) [get_ports mgmt_rst_n]
set_input_delay {*}$mgmt_clock -min 0                   [get_ports mgmt_rst_n]

# rst_n and mgmt_rst_n are asserted asynchronously and released through
# the reset synchronizers. The bound of one period of the domain's clock
# keeps the release within a cycle of the synchronizer, and the bypass
# path in scan mode within one cycle of every register.
set_max_delay $core_period($mode) -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Same reason as rst_n, in the management domain.
set_max_delay $mgmt_period -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]

# ==========================================================================
# Clock domain crossings
# ==========================================================================

# clk and mgmt_clk are asynchronous. Requests and acknowledges pass
# two-stage synchronizers, and the register fields are held stable from the
# request until the acknowledge returns, so only the spread between the
# bits of a crossing bus matters. It is bounded to one period of the faster
# clock, and the hold check, which has no meaning between unrelated clocks,
# is removed.
set_max_delay $core_period($mode) -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]

# Same reason, in the other direction.
set_max_delay $core_period($mode) -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
