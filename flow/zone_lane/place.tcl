# Zone lane placement
source flow/common.tcl
source flow/zone_lane/setup.tcl
flow_open floorplan
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# Drop the netlist's buffers, which repair puts back where placement needs them
remove_buffers

# Place once by wire length, to stitch the chains by location
global_placement -density $place_density
flow_progress "first global placement"
source $flow_dir/scan_stitch.tcl
flow_progress "chains stitched"

# Buffer the ports and place again with timing, spreading the cells where the global routes would
# crowd, as low in zone B's band
buffer_ports
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_placement -timing_driven -routability_driven -incremental -density $place_density
flow_progress "timing-driven global placement"

# Repair slew, load and fanout, scan_en's tree among them, then setup with ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup
flow_progress "repaired"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
flow_report_timing place
flow_report_area place

# Report the depth and fanout of scan_en's tree of buffers and inverters
set nets [list [[[ord::get_db_block] findBTerm $scan_enable] getNet]]
set depth 0
set buffers 0
set widest 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr depth
}
puts "scan_en: $buffers buffers and inverters in $depth levels, at most $widest loads on a net"
flow_save place 1
