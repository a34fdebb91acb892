# Cut lane chain 0 a hundred flops in
source [file dirname [info script]]/chain_walk.tcl
set flop [lindex [chain_flops {scan_in[0]}] 99]
set scan_pin [$flop findITerm SCD]
$scan_pin disconnect
$scan_pin connect [[$flop findITerm D] getNet]
puts "case: [$flop getName] takes its scan input from its data input"
