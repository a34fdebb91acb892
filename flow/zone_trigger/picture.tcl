# Routed top pictures
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(LEVEL_DIR)/final.def

# Find the die and the strip of the top's own logic under the lanes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set strip_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "zone_lane"} {
        set strip_top [expr {[[$inst getBBox] yMin] / double($dbu) + 20.0}]
    }
}

# Draw the whole die, and each half of the strip, with the signal and clock wires over the cells and
# without the supply grid and the fill
set options {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $control false]
}
set half [expr {$width / 2}]
foreach {name area} [list final [list 0 0 $width $height] final_west [list 0 0 $half $strip_top] \
    final_east [list $half 0 $width $strip_top]] {
    save_image -area $area -width 2400 {*}$options $::env(LEVEL_DIR)/$name.png
    puts "picture: $::env(LEVEL_DIR)/$name.png"
}
