# Probe of flow/13_eco_loop.tcl's changes, on a sign-off run's own layout,
# Liberty and parasitics (not part of the build or CI)
#
#   SIGNOFF_DIR=build/signoff/parsley_uba CORNER=slow_1p08V_125C MODE=func \
#     openroad -no_splash -exit scripts/probe_loop_eco.tcl
#
# It loads what the signoff command's timing of MODE at CORNER loaded,
# makes the loop ECO's copy of _122429_, and then, with SEARCH=1, takes
# the next size up of one gate on the worst setup path at a time, the one
# that gives the most slack, until none gives more than 1 ps or the worst
# slack is over 0.15 ns; with SEARCH=0 it makes the stage's six resizes.
# The new net is read with no wire, and the copy's old branch keeps its
# extracted wire.

set dir $::env(SIGNOFF_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set search [expr {[info exists ::env(SEARCH)] ? $::env(SEARCH) : 0}]
set in [open $dir/timing/$mode/$corner/sta.tcl]
set text [read $in]
close $in
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libs]} {
  error "no Liberty list in $dir/timing/$mode/$corner/sta.tcl"
}
foreach lib [eval list $libs] { read_liberty $lib }
read_db $dir/layout/final.odb
set spef $dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/$mode.sdc

proc wns {side} { expr {[sta::worst_slack_cmd $side] * 1e9} }
proc family {master} { regsub {_[0-9]+$} $master {} name; return $name }
proc drive {master} { regexp {_([0-9]+)$} $master -> size; return $size }
puts [format "probe: before: setup %.4f hold %.4f" [wns max] [wns min]]

# the copy
set a [get_full_name [get_nets -of_objects [get_pins _122429_/A]]]
set b [get_full_name [get_nets -of_objects [get_pins _122429_/B]]]
set y [get_full_name [get_nets -of_objects [get_pins _122429_/Y]]]
make_instance eco_loop_copy [lindex [get_lib_cells */sg13g2_nor2_1] 0]
make_net eco_loop_copy_y
connect_pin $a eco_loop_copy/A
connect_pin $b eco_loop_copy/B
disconnect_pin $y place32939/A
connect_pin eco_loop_copy_y eco_loop_copy/Y
connect_pin eco_loop_copy_y place32939/A
puts [format "probe: copy: setup %.4f hold %.4f" [wns max] [wns min]]

if {$search} {
  for {set round 0} {$round < 40} {incr round} {
    set base [wns max]
    if {$base > 0.15} break
    set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set best {}
    set best_slack $base
    foreach pin [[$end path] pins] {
      if {[sta::pin_direction $pin] ne "output"} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[string match *sdfrbpq* $master] || [string match *clk* $name]} continue
      foreach cell [get_lib_cells */[family $master]_*] {
        set other [get_name $cell]
        if {[family $other] ne [family $master] || [drive $other] <= [drive $master]} continue
        replace_cell $inst $cell
        set slack [wns max]
        if {$slack > $best_slack + 0.001} {
          set best_slack $slack
          set best [list $name $master $other]
        }
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
      }
    }
    if {$best eq {}} break
    lassign $best name master other
    replace_cell [get_cells $name] [lindex [get_lib_cells */$other] 0]
    puts [format "probe: %s %s -> %s: setup %.4f" $name $master $other $best_slack]
  }
} else {
  foreach {name master} {_122325_ sg13g2_nand2_2 place33314 sg13g2_buf_2 place32954 sg13g2_buf_2
                         rebuffer42553 sg13g2_buf_4 _140061_ sg13g2_nand2b_2 _122313_ sg13g2_a21oi_2} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
}
puts [format "probe: after: setup %.4f hold %.4f" [wns max] [wns min]]
report_checks -path_delay max -group_path_count 5 -format end -sort_by_slack
