# Scan chain 7 shortened to its last flop

set block [ord::get_db_block]
set chain_in [$block findBTerm "scan_in\[7\]"]
set chain_out [$block findBTerm "scan_out\[7\]"]

# walk back from scan_out[7] through buffers to the last flop
set net [$chain_out getNet]
set flop ""
while {$flop eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "scan_broken_chain: no driver on [$net getName]"
  }
  set master [[$driver getMaster] getName]
  if {[string match "sg13g2_sdfrbpq_*" $master]} {
    set flop $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}

# feed the last flop from scan_in[7]
set scan_data [$flop findITerm SCD]
$scan_data disconnect
$scan_data connect [$chain_in getNet]
puts "scan_broken_chain: [$flop getName] now shifts from scan_in\[7\]"
