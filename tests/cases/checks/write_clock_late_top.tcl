# Delay the write clock of both record SRAMs
source [file dirname [info script]]/delay_chain.tcl
foreach half {low high} {
    set pin [[[ord::get_db_block] findInst u_trigger_back.u_record_fifo.u_sram_$half.u_macro] findITerm A_CLK]
    insert_delay_chain [$pin getNet] [list $pin] [list case_late_write_clock_${half}_0 case_late_write_clock_${half}_1]
}
puts "case: two delay cells ahead of A_CLK of each record SRAM"
