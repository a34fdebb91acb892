# South pins set on TopMetal2, above the signal layers
lappend setting_changes {set south_pin_layer TopMetal2}
