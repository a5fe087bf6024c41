source /opt/signoff/sdc.tcl

# MODE
# The mode files set sdc_mode and then source this file. The flow reads this
# file alone, with scan_en and test_mode free, so that shift paths get hold
# repair as well as functional ones.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# CLOCKS
# The 90 MHz grade runs clk at 11.111 ns in func and capture.
set core_period 11.111
if {$sdc_mode eq "shift"} {
    set clk_period 40.0
    set hclk_period 40.0
} else {
    set clk_period $core_period
    set hclk_period 20.0
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# TEST CONTROLS
switch $sdc_mode {
    func {
        # Functional mode: scan multiplexers pass functional data.
        set_case_analysis 0 [get_ports scan_en]
        # Functional mode: rst_n goes through the reset synchronizer.
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Shift mode: every scan flop takes its chain neighbour.
        set_case_analysis 1 [get_ports scan_en]
        # Shift mode: the tester drives the core reset straight.
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # Capture mode: scan flops take functional data for one edge.
        set_case_analysis 0 [get_ports scan_en]
        # Capture mode: the tester drives the core reset straight.
        set_case_analysis 1 [get_ports test_mode]
    }
}

# BOARD
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# DEPTH STREAM
set outside [at_mean_arrival clk]
set depth_inputs [get_ports -filter "direction == input" depth_in_*]
set depth_outputs [get_ports -filter "direction == output" depth_in_*]
set_input_delay {*}$outside -max 5.3 $depth_inputs
set_input_delay {*}$outside -min 0.0 $depth_inputs
set_output_delay {*}$outside -max 5.3 $depth_outputs
set_output_delay {*}$outside -min 0.0 $depth_outputs

# COLOR STREAM
set color_inputs [get_ports -filter "direction == input" color_in_*]
set color_outputs [get_ports -filter "direction == output" color_in_*]
set_input_delay {*}$outside -max 6.7 $color_inputs
set_input_delay {*}$outside -min 0.0 $color_inputs
set_output_delay {*}$outside -max 6.7 $color_outputs
set_output_delay {*}$outside -min 0.0 $color_outputs

# OUTPUT STREAM
set out_inputs [get_ports -filter "direction == input" out_*]
set out_outputs [get_ports -filter "direction == output" out_*]
set_input_delay {*}$outside -max 6.0 $out_inputs
set_input_delay {*}$outside -min 0.0 $out_inputs
set_output_delay {*}$outside -max 6.0 $out_outputs
set_output_delay {*}$outside -min 0.0 $out_outputs

# AHB-LITE SLAVE
# hresetn is released in step with hclk, as AHB-Lite defines it, so it is
# timed like the bus.
set fabric [at_mean_arrival hclk]
set ahb_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports hresetn]]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 10.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# SCAN
# Chains 0 to 6 run on clk and chain 7 on hclk. scan_en reaches flops of
# both clocks, so it is timed against each.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 5.0 $core_scan
set_input_delay {*}$outside -min 0.0 $core_scan
set_output_delay {*}$outside -max 5.0 $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

set_input_delay {*}$outside -max 5.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric -max 5.0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports scan_en]

# CORE RESET
switch $sdc_mode {
    func {
        # rst_n is asynchronous in functional operation and reaches only the
        # reset synchronizer, so one core period bounds it in place of a
        # recovery check.
        set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
        # No removal check from rst_n, which has no launching edge here.
        set_false_path -hold -from [get_ports rst_n]
    }
    shift {
        # Shift mode: the tester holds rst_n high, or the chains could not move.
        set_case_analysis 1 [get_ports rst_n]
    }
    default {
        # In capture the tester may assert and release rst_n between capture
        # edges, and it reaches every core flop through the synchronizer's
        # bypass. It is driven like scan_en, so recovery and removal are
        # checked against clk. The flow repairs to this budget too.
        set_input_delay {*}$outside -max 5.0 [get_ports rst_n]
        set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
    }
}

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous. Core to fabric carries the commit
# acknowledge and the valid flag into c2d_sync, so one core period bounds it
# in place of a setup check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Fabric to core carries the commit request into c2d_sync and the held
# configuration, which is stable while the request is high, into the shadow
# registers. One core period bounds both.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check from clk to hclk, which share no edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# No hold check from hclk to clk, which share no edge.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM MACROS
# The SRAMs come with a typical view only, so their arcs get twice the cells'
# derate at every corner. Slacks through them are estimates.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# The SRAM Liberty limits the address and mask pins to 0.04 ns, which no cell
# can drive. Those pins are held to this design limit instead, which also
# binds every other net, since the cells' own limits are about 1.5 ns.
set_max_transition 1.0 [current_design]
