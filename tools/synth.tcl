lassign $argv out_dir source_list sdc_file sram_libs

set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# LIBRARIES
# The slow cell library comes first and sets the units. The SRAM views are
# the run-time copies without the 0.04 ns pin limit.
read_liberty $cell_lib
read_liberty {*}$sram_libs
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

read_lef $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef
flow_source $platform/setRC.tcl

set_thread_count 4

# SETTINGS
# Registers keep their names and polarity, and none is dropped for being
# constant or equal to another, so that sign-off can pair the netlist with
# the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

# Every unit keeps a border for the cell count, and logic is still
# optimised across it.
set_keep_hierarchy -all -across

set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4

# DESIGN
set sources {}
set channel [open $source_list]
foreach line [split [read $channel] "\n"] {
    if {$line ne ""} {
        lappend sources $line
    }
}
close $channel

read_rtl -top c2d {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis aims 5% later than the sign-off derate, which leaves room for the
# scan multiplexers and for placement.
set_timing_derate -late 1.10

# Clock gates that the RTL places stay, also where an enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1" *]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

# So do the tie cells of the ID revision, one for each bit, with the logic
# that reads them.
set ties [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__conb_1" *]
if {[llength $ties] != 4} {
    error "expected the 4 revision tie cells, found [llength $ties]"
}
set_dont_touch $ties

# Units are the instances of the design's own modules. Wrappers of
# synchronizers, clock gates and SRAMs count for the unit around them.
set wrappers {c2d_sync c2d_reset_sync c2d_clock_gate c2d_sram_512x32 c2d_sram_1024x8 c2d_tie}
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 1" *] {
    if {[get_property $instance ref_name] ni $wrappers} {
        set is_unit([get_full_name $instance]) 1
    }
}

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/c2d.v

# CELLS BY UNIT
# A cell counts for the innermost unit above it, glue logic of the top for
# c2d itself. SRAMs are counted apart and add no area here.
foreach cell [get_cells *] {
    set path [split [get_full_name $cell] /]
    set unit c2d
    for {set depth [expr {[llength $path] - 1}]} {$depth > 0} {incr depth -1} {
        set prefix [join [lrange $path 0 [expr {$depth - 1}]] /]
        if {[info exists is_unit($prefix)]} {
            set unit $prefix
            break
        }
    }
    if {![info exists unit_cells($unit)]} {
        set unit_cells($unit) 0
        set unit_flops($unit) 0
        set unit_macros($unit) 0
        set unit_area($unit) 0.0
    }
    if {[get_property $cell is_macro]} {
        incr unit_macros($unit)
        continue
    }
    incr unit_cells($unit)
    set unit_area($unit) [expr {$unit_area($unit) + [get_property $cell area]}]
    if {[string match *__*df* [get_property $cell ref_name]]} {
        incr unit_flops($unit)
    }
}

set channel [open $out_dir/units.txt w]
puts $channel [format "%-26s %8s %8s %12s %7s" unit cells flops area_um2 macros]
set total_cells 0
set total_flops 0
set total_macros 0
set total_area 0.0
foreach unit [lsort [array names unit_cells]] {
    puts $channel [format "%-26s %8d %8d %12.1f %7d" $unit $unit_cells($unit) $unit_flops($unit) $unit_area($unit) $unit_macros($unit)]
    incr total_cells $unit_cells($unit)
    incr total_flops $unit_flops($unit)
    incr total_macros $unit_macros($unit)
    set total_area [expr {$total_area + $unit_area($unit)}]
}
puts $channel [format "%-26s %8d %8d %12.1f %7d" total $total_cells $total_flops $total_area $total_macros]
close $channel
