# Abstract check against the final database

source flow/lib/setup.tcl
source flow/config.tcl
set lef [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$build/handoff/parsley_uba.lef"}]
set failures 0
proc fail {message} {
  global failures
  puts "check_abstract: FAIL $message"
  incr failures
}

# read the database, then the abstract beside it
read_db $build/final.odb
set block [ord::get_db_block]
puts "check_abstract: $lef against $build/final.odb"
read_lef $lef
set master [[ord::get_db] findMaster parsley_uba]
if {$master eq "NULL"} {
  puts "check_abstract: FAIL $lef has no macro parsley_uba"
  exit 1
}

# compare the size
set die [$block getDieArea]
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy] (database units)"
}

# compare every signal pin's direction, layer and shape
set missing 0
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    incr missing
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fail "$name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the database"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set want [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set have {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend have [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {$have ne [list $want]} {
    incr moved
    if {$moved <= 5} {
      fail "$name has {$have} in the abstract and {$want} in the database"
    }
  }
}
if {$missing} {
  fail "$missing signal pins of the database are missing from the abstract"
}
if {$moved > 5} {
  fail "[expr {$moved - 5}] more pins differ"
}
set signals [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getSigType}] SIGNAL]]
puts "check_abstract: [expr {$signals - $missing - $moved}] of $signals signal pins equal"

# check the supply pins on TopMetal1
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    fail "no supply pin $net"
    continue
  }
  if {[$mterm getSigType] ne $use} {
    fail "$net is USE [$mterm getSigType], not $use"
  }
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        incr straps
      }
    }
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
        fail "$net has a shape on [[$shape getTechLayer] getName]"
      }
      incr shapes
    }
  }
  if {$shapes != $straps} {
    fail "$net has $shapes shapes in the abstract and $straps TopMetal1 straps in the database"
  }
  puts "check_abstract: $net USE [$mterm getSigType], $shapes shapes"
}

# check the obstructions: the signal layers covered, the chip's layers free
set covered {}
foreach obstruction [$master getObstructions] {
  dict incr covered [[$obstruction getTechLayer] getName]
}
foreach layer $signal_layers {
  if {![dict exists $covered $layer]} {
    fail "no obstruction on $layer"
  }
}
foreach layer $chip_layers {
  if {[dict exists $covered $layer]} {
    fail "[dict get $covered $layer] obstructions on $layer, which the chip owns"
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq $layer} {
          fail "[$mterm getName] has a shape on $layer"
        }
      }
    }
  }
}
puts "check_abstract: obstructions by layer: $covered"

if {$failures} {
  puts "check_abstract: FAIL, $failures faults"
  exit 1
}
puts "check_abstract: PASS"
