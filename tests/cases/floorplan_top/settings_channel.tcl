# Lane channel set above 30 um
lappend setting_changes {set lane_channel 30.24}
