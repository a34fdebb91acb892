# Flat timing across the hierarchy
set check_name flat_timing
set propagate 0
source [file dirname [info script]]/flat_design.tcl

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set scene "$mode $corner at $grade_period ns"
puts [format "flat_timing: %s: setup wns %.3f ns (worst slack %.3f ns), hold wns %.3f ns (worst slack %.3f ns)" \
    $scene [expr {min(0.0, $setup)}] $setup [expr {min(0.0, $hold)}] $hold]
report_checks -path_delay max -group_path_count 3 > $::env(REPORT_DIR)/flat_timing_${mode}_${corner}_$grade_period.setup.rpt
report_checks -path_delay min -group_path_count 3 > $::env(REPORT_DIR)/flat_timing_${mode}_${corner}_$grade_period.hold.rpt

set failures {}
if {$setup < 0} {
    lappend failures [format "%s: worst setup slack %.3f ns" $scene $setup]
}
if {$hold < 0} {
    lappend failures [format "%s: worst hold slack %.3f ns" $scene $hold]
}
finish $failures $scene
