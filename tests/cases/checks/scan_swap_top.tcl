# Swap two flops between the top's clk_smp chains
source [file dirname [info script]]/chain_walk.tcl
set first [[lindex [chain_flops {scan_in[8]}] 99] findITerm SCD]
set second [[lindex [chain_flops {scan_in[9]}] 299] findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "case: [[$first getInst] getName] and [[$second getInst] getName] swap their places in chains 8 and 9"
