# Clock gate of u_occ_cmp enabled from the first synchronizer flop

set block [ord::get_db_block]
set enable [$block findNet u_occ_cmp.capture_en]
set early [$block findNet u_occ_cmp.u_scan_en_sync.meta]
set late [$block findNet u_occ_cmp.scan_en_sync]
if {$enable eq "NULL" || $early eq "NULL" || $late eq "NULL"} {
  error "occ_change: a net of u_occ_cmp is missing"
}

# find the cell that drives the enable
set driver ""
foreach iterm [$enable getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq ""} {
  error "occ_change: u_occ_cmp.capture_en has no driver"
}

# move its scan_en_sync input to the first flop
# The gate then opens one clk_cmp cycle before the pulse counter starts,
# so a capture passes three pulses.
set moved 0
foreach iterm [$driver getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq $late} {
    $iterm disconnect
    $iterm connect $early
    incr moved
  }
}
if {$moved != 1} {
  error "occ_change: [$driver getName] has $moved inputs on u_occ_cmp.scan_en_sync"
}
puts "occ_change: [$driver getName] now takes u_occ_cmp.u_scan_en_sync.meta"
