# Pictures of the routed levels for the documents
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(LEVEL_DIR)/final.def

# Draw cells, macros and signal wires, without the supply grid and the fill
set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
set options {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $control false]
}
save_image -width $width {*}$options $::env(PICTURE_FILE)
puts "picture: $::env(PICTURE_FILE)"
