# Speed grade at 156 MHz: the block's constraints with clk at 6.410 ns in func mode
# Mode: func or shift, named by SIGNOFF_MODE (sign-off and the flow set it)
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "vamos_mud_rev2_156.sdc: mode '$mode' is neither func nor shift"
}

# Clocks
if {$mode eq "func"} {
    set clk_period 6.410
    set hclk_period 10.0
} else {
    set clk_period 40.0
    set hclk_period 40.0
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "func"} {
    # Functional mode: the scan multiplexers select D and the clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the rst_n synchronizer drives the core; hresetn drives the fabric side directly.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Shift mode: rst_n drives the core straight through the synchronizer's bypass; hresetn drives
    # the fabric side directly, as in functional mode.
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the block's registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

if {$mode eq "func"} {
    set s_axis_budget 3.1
    set m_axis_budget 2.8
    set ahb_budget 5.0
    set clk_test_budget [expr {0.25 * $clk_period}]
    set hclk_test_budget [expr {0.25 * $hclk_period}]
} else {
    set s_axis_budget 10.0
    set m_axis_budget 10.0
    set ahb_budget 10.0
    set clk_test_budget 10.0
    set hclk_test_budget 10.0
}

# Sample stream, clk
set s_axis_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set s_axis_outputs [get_ports s_axis_tready]
set_input_delay {*}$clk_edge -max $s_axis_budget $s_axis_inputs
set_input_delay {*}$clk_edge -min 0.0 $s_axis_inputs
set_output_delay {*}$clk_edge -max $s_axis_budget $s_axis_outputs
set_output_delay {*}$clk_edge -min 0.0 $s_axis_outputs

# Soft stream, clk
set m_axis_inputs [get_ports m_axis_tready]
set m_axis_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_input_delay {*}$clk_edge -max $m_axis_budget $m_axis_inputs
set_input_delay {*}$clk_edge -min 0.0 $m_axis_inputs
set_output_delay {*}$clk_edge -max $m_axis_budget $m_axis_outputs
set_output_delay {*}$clk_edge -min 0.0 $m_axis_outputs

# AHB-Lite, hclk
# The fabric releases hresetn on an hclk edge, as AHB asks of its bus reset, so the front end
# takes it straight and it is timed like the other AHB inputs, recovery and removal included.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$hclk_edge -max $ahb_budget $ahb_inputs
set_input_delay {*}$hclk_edge -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_edge -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_edge -min 0.0 $ahb_outputs

# Test ports: chains 0 to 6 hold clk flip-flops and chain 7 the hclk ones
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set hclk_scan_inputs [get_ports scan_in[7]]
set hclk_scan_outputs [get_ports scan_out[7]]
set test_controls [get_ports {scan_en test_mode}]

set_input_delay {*}$clk_edge -max $clk_test_budget [concat $clk_scan_inputs $test_controls]
set_input_delay {*}$clk_edge -min 0.0 [concat $clk_scan_inputs $test_controls]
set_input_delay {*}$hclk_edge -max $hclk_test_budget $hclk_scan_inputs
set_input_delay {*}$hclk_edge -min 0.0 $hclk_scan_inputs
set_input_delay {*}$hclk_edge -max $hclk_test_budget -add_delay $test_controls
set_input_delay {*}$hclk_edge -min 0.0 -add_delay $test_controls
set_output_delay {*}$clk_edge -max $clk_test_budget $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_outputs
set_output_delay {*}$hclk_edge -max $hclk_test_budget $hclk_scan_outputs
set_output_delay {*}$hclk_edge -min 0.0 $hclk_scan_outputs

# Resets
if {$mode eq "func"} {
    # rst_n is asynchronous: it reaches the first stage of u_rst_core and gates the two
    # handshake outputs at once. We clock it at the edge, so that the bound below times it.
    set_input_delay {*}$clk_edge 0.0 [get_ports rst_n]
    # rst_n is asynchronous to clk: its wires are held to one clk period, latency aside.
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
    # rst_n is asynchronous to clk: it has no hold relation, only the bound above.
    set_false_path -hold -from [get_ports rst_n]
} else {
    # With test_mode at 1 the tester drives both resets as clocked inputs.
    set_input_delay {*}$clk_edge -max 10.0 [get_ports rst_n]
    set_input_delay {*}$clk_edge -min 0.0 [get_ports rst_n]
}

# Crossings between clk and hclk
# The bridge passes a request or acknowledge level through a two-stage synchronizer while its
# bundle stays stable, so a crossing path needs only to settle within the faster period before
# the synchronized level can be seen. The bound ignores clock latency, the clocks being unrelated.
set crossing_bound [expr {min($clk_period, $hclk_period)}]

# clk to hclk: the acknowledge, busy and alive levels and the read data settle within the bound.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $crossing_bound

# hclk to clk: the request level and its bundle settle within the bound.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $crossing_bound

# hclk is asynchronous to clk: a crossing has no hold relation, only the bound above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# clk is asynchronous to hclk: a crossing has no hold relation, only the bound above.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
