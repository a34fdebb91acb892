# Delay lane 1's result valid on its way to the top
source [file dirname [info script]]/delay_chain.tcl
set net [[[[ord::get_db_block] findInst u_lane1] findITerm res_valid] getNet]
set loads {}
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
insert_delay_chain $net $loads [lmap index {0 1 2 3 4 5 6 7 8 9 10 11} { string cat case_late_result_ $index }]
puts "case: twelve delay cells between u_lane1/res_valid and its [llength $loads] loads"
