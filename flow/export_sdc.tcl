# Constraints of a routed level
source flow/common.tcl
set mode $::env(SIGNOFF_MODE)
set sdc $::env(EXPORT_SDC)

# Read the slow and the fast corner, so that the port budgets refer to a register whose arrival is
# near the mean at both
define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib [list $::env(CELL_LIB) {*}$::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $level_dir/final.odb
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
flow_progress "opened final with [file tail $::env(SLOW_SPEF)] and [file tail $::env(FAST_SPEF)]"

# Read the mode's constraints behind the built tree, and write them as plain commands
set ::clock_tree_built 1
flow_read_constraints $mode
set_propagated_clock [all_clocks]
write_sdc $sdc
flow_progress "wrote [file tail $sdc] for $mode mode"
