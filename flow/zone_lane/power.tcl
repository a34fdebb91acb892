# Zone lane power grid

# Join the cells' and macros' supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1 and straps on TopMetal1, whose straps are the block's supply pins. TopMetal1
# straps of a net are 30 um apart, so that after the quarter turn each macro's 38.8 um wide
# band of VDD stripes is crossed by at least one.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 30.0 -offset 4.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Lay the Metal5 straps as a grid of their own over the same TopMetal1 straps, since in the rails'
# grid pdngen takes the rails between Metal5 straps for unconnected channels (PDN-0179). Each
# Metal5 strap lies over a rail of its own net, so the rails' via stacks pass through it.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width 1.80 -pitch 52.92 -offset 14.22
add_pdn_stripe -grid mesh -layer TopMetal1 -width 2.20 -pitch 30.0 -offset 4.0
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# Reach the macros' Metal4 stripes, which run east-west once turned, from the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen

# Check that every cell and macro reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Check that a via lands on every supply pin of every macro, VDDARRAY! included
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set missing 0
foreach inst [flow_macros] {
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [[$inst findITerm [$mterm getName]] getNet]
        set landed 0
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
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
                        if {[[$via getBottomLayer] getName] eq "Metal4" && [$box overlaps [$wire getBox]]} {
                            incr landed
                        }
                    }
                }
            }
        }
        puts [format "grid: %s %s %d vias" [$inst getName] [$mterm getName] $landed]
        if {!$landed} {
            incr missing
        }
    }
}
if {$missing} {
    error "grid: $missing macro supply pins without a via"
}
