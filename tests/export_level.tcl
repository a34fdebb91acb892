# Level export for the checks
source flow/common.tcl
set export_dir $::env(EXPORT_DIR)
file mkdir $export_dir

# Take the latest stage that the level has
set stage ""
foreach name $::env(CHECK_STAGES) {
    if {[file exists $level_dir/$name.odb]} {
        set stage $name
        break
    }
}
if {$stage eq ""} {
    error "export: no database of the stages $::env(CHECK_STAGES) in $level_dir"
}

# Open it without constraints, so that the estimate also covers ideal clock nets and constant nets
flow_read_views
read_db $level_dir/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Apply a damaged copy's one fault
if {[info exists ::env(CASE_FILE)]} {
    source $::env(CASE_FILE)
}

# Write the netlist without supply pins
write_verilog $export_dir/netlist.v
flow_progress "wrote netlist.v of $stage"

# Find the largest fanout onto register clock pins, which is small only behind a clock tree
set widest 0
set widest_net ""
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr sinks
        }
    }
    if {$sinks > $widest} {
        set widest $sinks
        set widest_net [$net getName]
    }
}
set tree [expr {$widest <= $::env(TREE_FANOUT)}]

# Extract a routed database, and estimate the wires of a placed one or of a damaged copy, whose
# wires no longer match its nets
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![info exists ::env(CASE_FILE)]} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -lef_res
    write_spef $export_dir/parasitics.spef
    set parasitics extracted
} else {
    estimate_parasitics -placement -spef_file $export_dir/parasitics.spef
    set parasitics "estimated from placement"
}
flow_progress "wrote parasitics.spef, $parasitics"

# Record what the checks need to know of the export
set info [open $export_dir/export.info w]
puts $info "stage $stage"
puts $info "database $level_dir/$stage.odb"
puts $info "routed $routed"
puts $info "parasitics {$parasitics}"
puts $info "tree $tree"
puts $info "clock_fanout {$widest on $widest_net}"
close $info
puts "export: $::env(DESIGN) at $stage, parasitics $parasitics, clock tree [expr {$tree ? "built" : "not built"}] (largest clock fanout $widest on $widest_net)"
