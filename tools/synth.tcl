# Synthesis of one level
set top $::env(DESIGN)
set out $::env(LEVEL_DIR)
set started [clock seconds]
puts "synth: $top into $out"

set_thread_count $::env(THREADS)

# Read the slow corner, the macros' views last
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Take wire loads from the metal stack rather than the library's model
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)

# Leave scan flops, latches, clock gates and tri-states to the flow and the wrappers
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Keep every register of the text under its own name and polarity for the register-level checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set boxes {}
foreach box $::env(BLACK_BOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)
link_design $top

# Constrain in mission mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep the instantiated clock gates, enabled or not
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build, keeping the stages for the equivalence check
file delete -force $out/stages
synthesize -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_cell_usage -flat > $out/synth_usage.txt
write_netlist $out/synth.v

# Count cells as the size check does
set counts [dict create cells 0 buffers 0 ties 0 macros 0 area 0.0]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } elseif {![string match sg13g2_* $master]} {
        dict incr counts macros
    }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $out/synth_cells.txt w]
puts $report "logic cells  $logic"
foreach key {cells buffers ties macros} {
    puts $report [format "%-12s %d" $key [dict get $counts $key]]
}
close $report
puts "synth: $logic logic cells, [dict get $counts cells] in all"
puts "synth: done in [expr {[clock seconds] - $started}] s"
