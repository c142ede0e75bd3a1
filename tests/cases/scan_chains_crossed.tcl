# Deliberate bad input: placed partition with stage 100 of chain 0 and stage 200 of chain 1 swapped

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Find the two stages in the trace of the good database
set stages [dict create]
set handle [open $::env(CHAINS)]
foreach line [split [read $handle] \n] {
  if {[regexp {^stage (\d+) flop (.*)$} $line -> chain name]} {
    dict lappend stages $chain $name
  }
}
close $handle
set first [$block findInst [lindex [dict get $stages 0] 100]]
set second [$block findInst [lindex [dict get $stages 1] 200]]

# Swap their scan inputs
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "Swapped the scan inputs of [$first getName] and [$second getName]"

write_db $::env(CASE_OUT)
