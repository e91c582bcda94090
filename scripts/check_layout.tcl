# Macro and supply check

source flow/lib/setup.tcl
source flow/config.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/global.odb"}]
puts "check_layout: $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]

set failures 0
proc fail {message} {
  global failures
  puts "check_layout: $message"
  incr failures
}

# macros: placed and fixed, inside the core, on the manufacturing grid
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
puts "check_layout: [llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid || [$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the [expr {$grid / double([$tech getDbUnitsPerMicron])}] um manufacturing grid"
  }
}

# macros overlap no other macro
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# every supply pin on a supply net
set open 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      if {$open < 20} {
        puts "  [$inst getName]/[[$pin getMTerm] getName]"
      }
      incr open
    }
  }
}
if {$open} {
  fail "$open supply pins are on no supply net"
} else {
  puts "check_layout: every supply pin is on a supply net"
}

# each supply net in one piece, with its pins
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name -floorplanning} message]} {
    fail "$name: $message"
  }
}

if {$failures} {
  puts "check_layout: FAIL"
  exit 1
}
puts "check_layout: PASS"
