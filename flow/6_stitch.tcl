# Scan chain stitching

source flow/lib/setup.tcl
source flow/config.tcl
source flow/lib/scan.tcl
source constraints/scan_chains.tcl
open_stage global

# stitch by placement
set chains [stitch_chains]

# list the chains, each from scan_in to scan_out
set report [open $reports/scan_chains.txt w]
puts $report "# Written by flow/6_stitch.tcl: chain, clock, length, then the flops from scan_in to scan_out"
dict for {index chain} $chains {
  set flops [lrange $chain 1 end]
  puts $report "chain $index [lindex $chain 0] [llength $flops]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
  puts [format "scan: chain %2d on %-8s %5d flops" $index [lindex $chain 0] [llength $flops]]
}
close $report

save_stage stitch
