# Wiring check after routing

set faults [check_wiring -verbose]
if {$faults > 0} { stop "check_wiring found $faults opens, dead ends or rings after routing" }
puts "metal change: check_wiring found no open, dead end or ring"
