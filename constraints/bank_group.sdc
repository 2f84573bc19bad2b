# Units are ps and fF, as in the ASAP7 libraries.

set sdc_mode func
foreach v {SDC_MODE SIGNOFF_MODE} {
    if {[info exists ::$v] && [set ::$v] ne ""} { set sdc_mode [set ::$v]; break }
    if {[info exists ::env($v)] && $::env($v) ne ""} { set sdc_mode $::env($v); break }
}
if {$sdc_mode ni {func shift capture flow}} { error "bank_group.sdc: unknown mode '$sdc_mode'" }
set sdc_views 0
if {[info exists ::SDC_VIEWS]} { set sdc_views $::SDC_VIEWS } elseif {[info exists ::env(SDC_VIEWS)]} { set sdc_views $::env(SDC_VIEWS) }
set sdc_test [expr {$sdc_mode in {shift capture}}]

# Clocks
# Core clock: enters mid north edge above u_parity.
set clk_period [expr {$sdc_test ? 10000.0 : 1000.0}]
create_clock -name clk -period $clk_period [get_ports clk]
# Configuration ring clock: asynchronous to clk, 10 ns in every mode.
set ring_period 10000.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Mode (case analysis)
switch $sdc_mode {
    func {
        # Functional mode: clock gates run by their enables
        set_case_analysis 0 [get_ports test_mode]
        # Scan enable held off, flops take D
        set_case_analysis 0 [get_ports scan_en]
    }
    flow {
        # Layout flow: test_mode off (clock gates run by their enables); scan_en stays free.
        set_case_analysis 0 [get_ports test_mode]
        # scan_en only switches between shift and capture, which run on the 10 ns test clock:
        # its paths get ten core periods for setup here (hold stays on the same edge).
        set_multicycle_path 10 -setup -from [get_ports scan_en]
        set_multicycle_path 9 -hold -from [get_ports scan_en]
        # The clk to ring_clk crossing bound below outranks a multicycle path, so scan_en's
        # paths into the ring's registers get their ten periods as a bound of their own.
        set_max_delay [expr {10 * $clk_period}] -from [get_ports scan_en] -to [get_clocks ring_clk]
    }
    shift {
        # Scan shift: clock gates forced open
        set_case_analysis 1 [get_ports test_mode]
        # Scan enable on, flops take SI
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Scan capture: clock gates forced open
        set_case_analysis 1 [get_ports test_mode]
        # Scan enable off, flops take D
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Environment
# On-chip variation: 5% early and late on cells and nets (the partitions' views have
# slow, typical and fast tables, so 5% holds for them too).
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_load 4 [all_outputs]
if {!$sdc_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Crossings ring_clk <-> clk
# The ring's configuration enters the core through sync_cell synchronizers (and data held
# stable around a synchronized toggle); core status read back by the ring crosses the same
# way.  Each crossing is bounded to one core clock period, counted without clock latency,
# and has no hold check (the clocks have no phase relation).
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Asynchronous resets
# rst_n and ring_rst_n are asynchronous inputs: in the functional modes their reset
# synchronizers (sync_cell in reset_control) read them, and the scan bypass that also reads
# them is held off by test_mode=0 (synthesis merges that mux into other gates, so the case
# analysis does not cut its arcs).  Each is bounded to one period of the reading clock from
# the pin, without clock latency, and has no hold check; being covered so on all its paths,
# it has no input delay in these modes.  In shift/capture the bypass makes them synchronous
# resets, timed by their port budgets below.
if {!$sdc_test} {
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
    set_false_path -hold -from [get_ports rst_n]
    set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
    set_false_path -hold -from [get_ports ring_rst_n]
}

# Port budgets
# Every top port is registered right at its pin.  Test modes: 45% of the 10 ns test clock.
source /opt/signoff/sdc.tcl
set test_budget_clk [expr {0.45 * $clk_period}]
set test_budget_ring [expr {0.45 * $ring_period}]

# Clock clk
set at_clk [at_mean_arrival clk]
# Lookup pipes: the adjacent match stage, 400 ps each way.
set lookup_in [get_ports -filter "direction == input" lookup*]
set lookup_out [get_ports -filter "direction == output" lookup*]
# Update port: the learning engine across the die, 500 ps each way.
set update_in [get_ports -filter "direction == input" update*]
set update_out [get_ports -filter "direction == output" update*]
# Core reset: asynchronous in func (above); the scan bypass's synchronous reset in test.
set rst_in [get_ports rst_n]
# Scan and test ports of the core domain: chains 0..19 pass through the partitions,
# chains 20..22 are the top's own core chains.
set test_in [get_ports {scan_en test_mode}]
set scan_in_clk {}
set scan_out_clk {}
for {set i 0} {$i < 23} {incr i} {
    lappend scan_in_clk "scan_in\[$i\]"
    lappend scan_out_clk "scan_out\[$i\]"
}
set scan_in_clk [get_ports $scan_in_clk]
set scan_out_clk [get_ports $scan_out_clk]

if {$sdc_test} {
    set_input_delay {*}$at_clk -max $test_budget_clk [concat $lookup_in $update_in $rst_in $test_in $scan_in_clk]
    set_input_delay {*}$at_clk -min 0 [concat $lookup_in $update_in $rst_in $test_in $scan_in_clk]
    set_output_delay {*}$at_clk -max $test_budget_clk [concat $lookup_out $update_out $scan_out_clk]
    set_output_delay {*}$at_clk -min 0 [concat $lookup_out $update_out $scan_out_clk]
} else {
    set_input_delay {*}$at_clk -max 400 $lookup_in
    set_input_delay {*}$at_clk -min 0 $lookup_in
    set_output_delay {*}$at_clk -max 400 $lookup_out
    set_output_delay {*}$at_clk -min 0 $lookup_out
    set_input_delay {*}$at_clk -max 500 $update_in
    set_input_delay {*}$at_clk -min 0 $update_in
    set_output_delay {*}$at_clk -max 500 $update_out
    set_output_delay {*}$at_clk -min 0 $update_out
    set_input_delay {*}$at_clk -max $test_budget_clk [concat $test_in $scan_in_clk]
    set_input_delay {*}$at_clk -min 0 [concat $test_in $scan_in_clk]
    set_output_delay {*}$at_clk -max $test_budget_clk $scan_out_clk
    set_output_delay {*}$at_clk -min 0 $scan_out_clk
}

# Clock ring_clk
set at_ring [at_mean_arrival ring_clk]
# Configuration ring: 4.5 ns each way (45% of 10 ns in every mode); the ring reset only in
# the test modes (asynchronous in the functional ones, above).
set ring_in [get_ports ring_in*]
if {$sdc_test} { set ring_in [concat $ring_in [get_ports ring_rst_n]] }
set ring_out [get_ports ring_out*]
# The ring's own scan chain (23)
set scan_in_ring [get_ports {scan_in[23]}]
set scan_out_ring [get_ports {scan_out[23]}]
set_input_delay {*}$at_ring -max $test_budget_ring [concat $ring_in $scan_in_ring]
set_input_delay {*}$at_ring -min 0 [concat $ring_in $scan_in_ring]
set_output_delay {*}$at_ring -max $test_budget_ring [concat $ring_out $scan_out_ring]
set_output_delay {*}$at_ring -min 0 [concat $ring_out $scan_out_ring]
