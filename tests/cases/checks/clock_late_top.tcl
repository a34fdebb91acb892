# Delay the clock of lane 2
source [file dirname [info script]]/delay_chain.tcl
set pin [[[ord::get_db_block] findInst u_lane2] findITerm clk_smp]
insert_delay_chain [$pin getNet] [list $pin] {case_late_clock_0 case_late_clock_1 case_late_clock_2 case_late_clock_3}
puts "case: four delay cells ahead of u_lane2/clk_smp"
