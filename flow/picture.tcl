# Layout picture
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(LEVEL_DIR)/place.def

# Show cells and macros over the supply grid, without signal wires
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 1600 $::env(LEVEL_DIR)/place.png
puts "picture: $::env(LEVEL_DIR)/place.png"
