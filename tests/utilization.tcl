# Utilization of a level by the plan's definition
source flow/common.tcl
set plan $::env(PLANNED_UTILIZATION)
set tolerance 1.0

# Open the floorplan, or the database that the export took
set file [open $::env(EXPORT_DIR)/export.info]
set export [read $file]
close $file
if {$::env(UTILIZATION_STAGE) eq "floorplan"} {
    set stage floorplan
    set database $level_dir/floorplan.odb
} else {
    set stage [dict get $export stage]
    set database [dict get $export database]
}
flow_read_views
read_db $database
if {[info exists ::env(CASE_FILE)]} {
    source $::env(CASE_FILE)
}

# Take standard-cell plus macro area over the core, less the lane outlines at the top
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [flow_areas] cells macros
set core [expr {double([[ord::get_db_core] area]) / $dbu / $dbu}]
set lanes 0.0
foreach inst [flow_macros] {
    set master [$inst getMaster]
    if {[$master getName] eq "zone_lane"} {
        set lanes [expr {$lanes + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set figure [expr {100.0 * ($cells + $macros - $lanes) / ($core - $lanes)}]
puts [format "utilization: %s at %s: cells %.0f um2 + macros %.0f um2 over %.0f um2, %.1f%%" \
    $::env(DESIGN) $stage $cells [expr {$macros - $lanes}] [expr {$core - $lanes}] $figure]

# Judge the starting figure, which the floorplan sets, against the plan
if {$stage ne "floorplan"} {
    exit 0
}
if {abs($figure - $plan) > $tolerance} {
    puts [format "utilization: FAIL %s starts at %.1f%%, planned %.0f%% within %.0f point" $::env(DESIGN) $figure $plan $tolerance]
    exit 1
}
puts [format "utilization: PASS %s starts at %.1f%%, planned %.0f%%" $::env(DESIGN) $figure $plan]
