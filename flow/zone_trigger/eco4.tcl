# Zone trigger functional ECO 4
source flow/common.tcl
source flow/zone_trigger/setup.tcl
source flow/zone_trigger/corners.tcl
source flow/eco_edit.tcl
set eco::prefix eco4
set stage $::env(ECO_STAGE)

if {$stage eq "edit"} {
    eco::open_start $::env(ECO_START)
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers
    estimate_parasitics -placement
    top_report_timing start

    # Remove the fill
    eco::unfill
    flow_save unfill

    # Apply the edits with every start cell noted
    eco::note_start
    global_route -start_incremental
    source $::env(ECO_EDITS)
    eco::create_cells $eco_new_registers $eco_cells
    eco::move_data_pins $eco_data_pins
    eco::move_reset_pins $eco_reset_pins
    eco::remove_dead
    flow_save cones

    # Place the new cells and join the new registers to clocks, resets and chains. Keep them off the
    # early branches of the scheduled reset release, whose offset is meant for their own flops.
    eco::place_new_cells
    foreach name {u_rst_smp.stage2_q$_DFF_PN0_ u_rst_fifo_wr.stage2_q$_DFF_PN0_} {
        lappend eco::scheduled_leaves [[eco::pin_net [eco::find_inst $name] CLK] getName]
    }
    eco::join_registers $eco_new_registers
    eco::clear_macros $macro_halo
    eco::legalize
    flow_save place

    # Repair the touched nets
    eco::repair
    flow_save repair

    # Route the touched nets again globally
    eco::reroute
    estimate_parasitics -global_routing
    top_report_timing eco_groute
    flow_report_area eco_groute
    flow_save groute 1
}

if {$stage eq "route"} {
    top_open groute
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers
    eco::route
    flow_save route 1
}
