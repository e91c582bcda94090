# Port timing of the hand-off views against the flat block

source flow/lib/setup.tcl
source flow/config.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set views $::env(VIEWS)
set out_dir $::env(OUT)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 1}]
proc say {message} {
  puts "read_views: $message"
}

# load the flat block or the model around the top level
if {$side eq "flat"} {
  read_db $build/final.odb
  read_views [list $corner]
  read_spef [corner_spef $build/handoff/parsley_uba.spef $corner]
} else {
  read_lef $tech_lef
  read_lef $views/parsley_uba.lef
  read_liberty [cell_lib $corner]
  read_liberty $views/parsley_uba_${mode}_$corner.lib
  read_verilog tests/cases/handoff_top.v
  link_design parsley_uba_top
}

# read the mode as the chip sees it
# The budgets count from the clock edge at the block's pin, since the
# registers inside are not visible around the model. The models carry no
# derate, so the mode's 5% derate applies around them too.
set in [open $views/parsley_uba_$mode.sdc]
set text [read $in]
close $in
regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
regsub -all -line {^current_design .*$} $text {} text
set sdc $out_dir/chip_${mode}_${side}.sdc
set out [open $sdc w]
puts -nonewline $out $text
close $out
say "$side $mode at $corner with $sdc"
read_sdc $sdc

# note the worst setup and hold slack at every port
proc slack {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return -
  }
  return [format %.3f $value]
}
# An input that the block never reads has no path, but the timer gives
# its port the negated input delay as slack, so it is left out.
proc unread {name} {
  if {$::side ne "flat"} {
    return 0
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  return [expr {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || ![llength [$net getITerms]])}]
}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {VDD VSS}} continue
  if {[unread $name]} {
    dict set ports $name {- -}
  } else {
    dict set ports $name [list [slack $port max] [slack $port min]]
  }
}

if {$side eq "flat"} {
  set out [open $out_dir/ports_${mode}_$corner.txt w]
  dict for {name slacks} $ports {
    puts $out [list $name {*}$slacks]
  }
  close $out
  say "wrote $out_dir/ports_${mode}_$corner.txt, [dict size $ports] ports"
  exit 0
}

# compare by interface with the flat block's slacks
set groups {
  stream {s_axis_* desc_*}
  bus_in {bus_in*}
  bus_out {bus_out*}
  ahb_in {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}
  ahb_out {hrdata* hreadyout hresp irq}
  scan_in {scan_in*}
  scan_out {scan_out*}
  resets {rst_cmp_n rst_cap_n hresetn test_occ_en*}
}
set flat {}
set in [open $out_dir/ports_${mode}_$corner.txt]
foreach line [split [read $in] \n] {
  if {$line ne ""} {
    dict set flat [lindex $line 0] [lrange $line 1 2]
  }
}
close $in
proc worst {values} {
  set numbers [lsearch -all -inline -not -exact $values -]
  if {![llength $numbers]} {
    return -
  }
  return [format %.3f [tcl::mathfunc::min {*}$numbers]]
}
foreach {group patterns} $groups {
  set rows {}
  set unmatched 0
  set largest 0.0
  dict for {name slacks} $ports {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} continue
    set reference [dict get $flat $name]
    lappend rows [list {*}$reference {*}$slacks]
    foreach model $slacks block $reference {
      if {($model eq "-") != ($block eq "-")} {
        incr unmatched
      } elseif {$model ne "-"} {
        set largest [expr {max($largest, abs($model - $block))}]
      }
    }
  }
  set columns [list [worst [lmap row $rows {lindex $row 0}]] [worst [lmap row $rows {lindex $row 2}]] \
    [worst [lmap row $rows {lindex $row 1}]] [worst [lmap row $rows {lindex $row 3}]]]
  say "row $mode $corner $group [llength $rows] ports, setup flat/model [lindex $columns 0]/[lindex $columns 1], hold flat/model [lindex $columns 2]/[lindex $columns 3], largest difference [format %.3f $largest], unmatched $unmatched"
}
