# Hold buffer area of a level
source flow/common.tcl
set limit 10.0

# Open the database that the export took
set file [open $::env(EXPORT_DIR)/export.info]
set export [read $file]
close $file
flow_read_views
read_db [dict get $export database]
if {[info exists ::env(CASE_FILE)]} {
    source $::env(CASE_FILE)
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Read the masters of the placed database, which no hold repair has touched
set placed {}
set file [open $level_dir/place.def]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*- (\S+) (sg13g2_\S+)} $line -> name master]} {
        dict set placed $name $master
    }
}
close $file

# Count the buffers that hold repair names hold<N>, and the delay cells that were no delay cells in
# the placement. Setup repair there may already use delay cells.
set count 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]

    # Leave out spare cells whose output is open, which no repair has used
    if {[string match spare_* $name]} {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            continue
        }
    }
    set delay [string match sg13g2_dlygate* [$master getName]]
    set placed_delay [expr {[dict exists $placed $name] && [string match sg13g2_dlygate* [dict get $placed $name]]}]
    if {[regexp {^hold[0-9]+$} $name] || ($delay && !$placed_delay)} {
        incr count
        set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
lassign [flow_areas] cell_area macro_area
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %s at %s: %d hold buffers, %.0f um2 of %.0f um2 standard-cell area, %.2f%%, limit %.0f%%" \
    $::env(DESIGN) [dict get $export stage] $count $hold_area $cell_area $share $limit]
set failures {}
if {$share >= $limit} {
    lappend failures [format "%s: hold buffers are %.2f%% of the standard-cell area, at or over %.0f%%" \
        $::env(DESIGN) $share $limit]
}
if {![dict get $export tree]} {
    lappend failures "$::env(DESIGN) has no clock tree yet, so hold is not repaired"
}
foreach failure $failures {
    puts "hold_buffers: FAIL $failure"
}
if {![llength $failures]} {
    puts "hold_buffers: PASS $::env(DESIGN)"
}
exit [expr {[llength $failures] > 0}]
