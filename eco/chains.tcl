# Scan chain tracing

# Last flop of a chain, the net on its output, and the pin on that net that leads to the scan output
proc chain_end {index} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} { error "no port scan_out\[$index\]" }
  set net [$port getNet]
  set toward [list port $port]
  for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} { return [list $inst $net $toward] }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    set toward [list pin [$inst findITerm A]]
    set net [[$inst findITerm A] getNet]
  }
  error "scan_out\[$index\] is not driven from a flop through repeaters"
}

# Number of flops on a chain, traced back from its scan output
proc chain_length {index} {
  set flop [lindex [chain_end $index] 0]
  set count 0
  while {$flop ne ""} {
    incr count
    set net [[$flop findITerm SI] getNet]
    set after $flop
    set flop ""
    for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
      if {[llength [$net getBTerms]]} break
      if {[$net getFirstOutput] eq "NULL"} { error "scan chain $index is open before [$after getName]" }
      set inst [[$net getFirstOutput] getInst]
      if {[$inst findITerm SI] ne "NULL"} {
        set flop $inst
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$count > 100000} { error "scan chain $index loops" }
  }
  return $count
}
