# Endpoints of each timing exception of one mode

source flow/lib/setup.tcl
source flow/config.tcl
source flow/lib/handoff.tcl
set mode $::env(MODE)
open_final $slow_corner
read_mode $mode
puts "exception_endpoints: $mode at $slow_corner on $build/final.odb"

# count the endpoints of the paths that one exception's -from and -to select
proc endpoints {label args} {
  global mode
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set ends {}
  foreach path $paths {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  puts "exception_endpoints: $mode $label [dict size $ends]"
}

# the reset and capture enable bounds
foreach port {rst_cmp_n rst_cap_n hresetn test_occ_en[0] test_occ_en[1]} {
  endpoints "from $port" -from [get_ports $port]
}

# the crossings between clocks
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} continue
    if {$mode eq "shift"} continue
    endpoints "$from to $to" -from [get_clocks $from] -to [get_clocks $to]
  }
}
