# Zone trigger placement
source flow/common.tcl
source flow/zone_trigger/setup.tcl
flow_open floorplan
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# Drop the netlist's buffers, which repair puts back where placement needs them
remove_buffers

# Place once by wire length, to stitch the chains by location
global_placement -density $place_density
flow_progress "first global placement"

# Fix the record FIFO's output register over the record SRAMs' read pins, each bit above its pin and
# alternate bits a row apart. Placed freely, it leans to the record pins under the SRAMs, and the
# wire from a read pin grows past the 64 fF that the pin may drive.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set fixed 0
foreach sram [flow_macros] {
    if {[[$sram getMaster] getName] ne $sram_master} {
        continue
    }
    set band_bottom [expr {[[$sram getBBox] yMax] + round($macro_halo * $dbu)}]
    foreach pin [$sram getITerms] {
        if {![regexp {^B_DOUT\[(\d+)\]$} [[$pin getMTerm] getName] -> bit] || [$pin getNet] eq "NULL"} {
            continue
        }
        set register ""
        foreach load [[$pin getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
                set register [$load getInst]
            }
        }
        if {$register eq ""} {
            continue
        }
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] >= $band_bottom && [$row_box xMin] <= $x && [$row_box xMax] >= $x} {
                lappend rows [list [$row_box yMin] [$row getOrient] [$row_box xMin] [$row_box xMax]]
            }
        }
        lassign [lindex [lsort -integer -index 0 $rows] [expr {$bit % 2}]] y orient row_left row_right
        set width [[$register getMaster] getWidth]
        set left [expr {$row_left + round(($x - $width / 2.0 - $row_left) / $site_step) * $site_step}]
        set left [expr {max($row_left, min($left, $row_right - $width))}]
        $register setOrient $orient
        $register setLocation $left $y
        $register setPlacementStatus FIRM
        incr fixed
    }
}
if {!$fixed} {
    error "record: no output registers on the record SRAMs' read pins"
}
puts "record: $fixed output registers fixed over the SRAMs' read pins"

source $flow_dir/scan_stitch.tcl
flow_progress "chains stitched"

# Check that each chain starts on the clock tree that the constraints give its bit
foreach {input mux} $scan_trees {
    set roots {}
    foreach iterm [[[$block findBTerm $input] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend roots [clock_root [[[$iterm getInst] findITerm CLK] getNet]]
        }
    }
    if {[llength $roots] != 1 || ![string match "cell $mux*" [lindex $roots 0]]} {
        error "scan: $input starts on $roots, not on the tree of $mux"
    }
    puts "scan: $input starts on the tree of $mux"
}

# Buffer the ports and place again with timing, spreading the cells where the global routes would
# crowd, as around the record FIFO's pointers between the SRAMs
buffer_ports
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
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
top_report_utilization place
flow_report_area place

# Report the depth and fanout of scan_en's tree of buffers and inverters
set nets [list [[$block findBTerm $scan_enable] getNet]]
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
