# Pad 500 of the lane's flop inputs with delay cells named as hold repair names them
source [file dirname [info script]]/delay_chain.tcl
set padded 0
foreach inst [[ord::get_db_block] getInsts] {
    if {$padded < 500 && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm D]
        insert_delay_chain [$pin getNet] [list $pin] [list hold[expr {990000 + $padded}]]
        incr padded
    }
}
puts "case: $padded delay cells named hold<N> ahead of flop inputs"
