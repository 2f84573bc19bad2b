# Units are ps and fF, as in the ASAP7 libraries.

set sdc_mode func
foreach v {SDC_MODE SIGNOFF_MODE} {
    if {[info exists ::$v] && [set ::$v] ne ""} { set sdc_mode [set ::$v]; break }
    if {[info exists ::env($v)] && $::env($v) ne ""} { set sdc_mode $::env($v); break }
}
if {$sdc_mode ni {func shift capture flow}} { error "bank_pair.sdc: unknown mode '$sdc_mode'" }
set sdc_views 0
if {[info exists ::SDC_VIEWS]} { set sdc_views $::SDC_VIEWS } elseif {[info exists ::env(SDC_VIEWS)]} { set sdc_views $::env(SDC_VIEWS) }
set sdc_test [expr {$sdc_mode in {shift capture}}]

# Clocks
set clk_period [expr {$sdc_test ? 10000.0 : 1000.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# On-chip variation: 5% early and late on cells and nets.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macro has a typical view only: 10% on its cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_load 4 [all_outputs]
if {!$sdc_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets, clock clk
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# Every port gets 45% of the 10 ns test clock in the test modes.
set test_budget [expr {0.45 * $clk_period}]

# Command, key and write entry from the top's command registers (west column, up to ~500 um
# away); registered at the pin here (edge c+1).
set cmd_in [get_ports {cmd_* lookup_key* write_entry*}]
# Synchronized reset from the top's reset synchronizer; a synchronous reset here.
set rst_in [get_ports rst_n]
# Scan and test inputs
set test_in [get_ports {scan_en test_mode scan_in*}]
# Flags (c+3): feed the top's scheduler combinationally, the tightest path of the chip.
set flag_out [get_ports {direct_flag* bank_flags*}]
# Pair bus (c+3): crosses the vertical channel into u_parity's XOR tree.
set bus_out [get_ports pair_bus*]
# Direct results (c+4): to the top's result registers in the west column.
set res_out [get_ports result_*]
# Scan outputs
set test_out [get_ports scan_out*]

if {$sdc_test} {
    set_input_delay {*}$outside -max $test_budget [concat $cmd_in $rst_in $test_in]
    # The functional inputs come from the same registers on the same clock tree in every
    # mode, so their earliest arrival is the functional one; scan and test inputs keep 0.
    set_input_delay {*}$outside -min 20 [concat $cmd_in $rst_in]
    set_input_delay {*}$outside -min 0 $test_in
    set_output_delay {*}$outside -max $test_budget [concat $flag_out $bus_out $res_out $test_out]
    set_output_delay {*}$outside -min 0 [concat $flag_out $bus_out $res_out $test_out]
} else {
    set_input_delay {*}$outside -max 800 $cmd_in
    set_input_delay {*}$outside -min 20 $cmd_in
    set_input_delay {*}$outside -max 600 $rst_in
    set_input_delay {*}$outside -min 20 $rst_in
    set_input_delay {*}$outside -max $test_budget $test_in
    set_input_delay {*}$outside -min 0 $test_in
    set_output_delay {*}$outside -max 850 $flag_out
    set_output_delay {*}$outside -min 0 $flag_out
    set_output_delay {*}$outside -max 650 $bus_out
    set_output_delay {*}$outside -min 0 $bus_out
    set_output_delay {*}$outside -max 800 $res_out
    set_output_delay {*}$outside -min 0 $res_out
    set_output_delay {*}$outside -max $test_budget $test_out
    set_output_delay {*}$outside -min 0 $test_out
}
