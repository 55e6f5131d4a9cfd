lassign $argv top output_folder constraints threads blackboxes block_views
set sources [lrange $argv 6 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set library_folder $platform/lib/NLDM

# LIBRARIES
# The RVT flip-flops come first, so times are in ps and every register is RVT.
# The logic may take any of the three thresholds.
read_liberty [glob $library_folder/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
foreach threshold {RVT LVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA} {
        read_liberty [glob $library_folder/asap7sc7p5t_${family}_${threshold}_SS_nldm_*.lib*]
    }
}
foreach view $block_views {
    read_liberty $view
}
read_liberty $library_folder/fakeram7_64x256.lib

# WIRES
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# CELLS
# The platform bars its weakest cells. Scan flops replace the flip-flops after
# the floorplan, so no scan flop is used here, nor any flip-flop or latch
# that has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# SOURCES
set box_options {}
foreach box $blackboxes {
    lappend box_options -blackbox $box
}

# ELEMENT BORDERS
# Each banyan element stays a module of its own, so that a functional ECO of
# its conflict rule finds the element's inputs and decision as nets of their
# own in the routed planes.
if {$top eq "swf_planes"} {
    set_keep_hierarchy swf_banyan_element
}
read_rtl -top $top {*}$box_options {*}$sources
read_sdc -read_dir /opt/signoff $constraints

# CLOCK LATENCY
# Port budgets count from the mean clock arrival at the registers, where the
# depth of the tree cancels, so synthesis takes every clock as ideal. Without
# this the inputs would gain the tree's depth and the outputs lose it.
set_clock_latency 0 [all_clocks]

# MARGIN FOR THE LAYOUT
# Synthesis keeps 60 ps more setup uncertainty than sign-off, as room for what
# placement loses. Unlike a derate, it also holds on paths from the ports, such
# as the planes' half of the dispatch loop.
set_clock_uncertainty -setup 90 [all_clocks]

# CLOCK GATES
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
file delete -force $output_folder/stages
synthesize -stages $output_folder/stages

# NETLIST AND REPORTS
write_netlist $output_folder/$top.v
write_register_record $output_folder/registers.tsv
report_results > $output_folder/results.txt
report_estimate -path_count 4 > $output_folder/estimate.txt
report_checks -path_count 20 > $output_folder/paths.txt
report_cell_usage > $output_folder/cells.txt

# CELL COUNTS
# Macros and boxes are left out, buffers and ties are counted apart as in
# sign-off's size check, and the cells are split by threshold to watch the
# SLVT share.
set counts [dict create synth_cells 0 buffers 0 ties 0 macros 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
        dict incr counts macros
        continue
    }
    dict incr counts synth_cells
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    }
    dict incr counts [dict get {R RVT L LVT SL SLVT} $suffix]
}
dict set counts logic_cells [expr {[dict get $counts synth_cells] - [dict get $counts buffers] - [dict get $counts ties]}]
dict set counts slvt_percent [format %.1f [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts synth_cells])}]]
dict set counts worst_slack_ps [format %.1f [worst_slack -max]]
dict set counts total_negative_slack_ps [format %.1f [total_negative_slack -max]]
set report [open $output_folder/counts.txt w]
dict for {key value} $counts {
    puts $report "$key $value"
    puts "$key $value"
}
close $report
