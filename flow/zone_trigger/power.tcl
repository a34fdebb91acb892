# Zone trigger power grid

# Join the cells', SRAMs' and lanes' supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1, straps on TopMetal1 and the chip's power on TopMetal2, whose straps are the
# top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 30.0 -offset 4.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lay the Metal5 straps as a grid of their own over the same TopMetal1 straps, each over a rail of
# its own net, as in the lane, so that the rails' grid keeps its via stacks (PDN-0179)
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width 1.80 -pitch 52.92 -offset 14.22
add_pdn_stripe -grid mesh -layer TopMetal1 -width 2.20 -pitch 30.0 -offset 4.0
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# Join the lanes' TopMetal1 supply pins from the TopMetal2 straps above
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Cross the record SRAMs' upright Metal4 supply pins with Metal5 stripes, which the TopMetal1
# straps above join
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every cell and macro reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Check that a via lands on every supply pin of every SRAM, VDDARRAY! included, and on each lane's
proc landed_vias {inst mterm layer} {
    set transform [$inst getTransform]
    set net [[$inst findITerm [$mterm getName]] getNet]
    set landed 0
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne $layer} {
                continue
            }
            set box [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
            $transform apply $box
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia]} {
                        continue
                    }
                    set via [$wire getTechVia]
                    if {$via eq "NULL"} {
                        set via [$wire getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] eq $layer && [$box overlaps [$wire getBox]]} {
                        incr landed
                    }
                }
            }
        }
    }
    return $landed
}
set missing 0
foreach inst [flow_macros] {
    set layer [expr {[[$inst getMaster] getName] eq $lane_master ? "TopMetal1" : "Metal4"}]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set landed [landed_vias $inst $mterm $layer]
        puts [format "grid: %s %s %d vias" [$inst getName] [$mterm getName] $landed]
        if {!$landed} {
            incr missing
        }
    }
}
if {$missing} {
    error "grid: $missing macro supply pins without a via"
}
