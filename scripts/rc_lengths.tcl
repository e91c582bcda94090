# Wire lengths for the RC fit

source flow/lib/setup.tcl
source flow/config.tcl
set out $build/rc_fit
file mkdir $out
set stage $::env(STAGE)
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set vias {Via1 Via2 Via3 Via4}

proc require {path} {
  if {![file readable $path]} {
    error "rc_lengths: cannot read $path"
  }
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# set every layer to zero but one
proc set_unit_layer {unit_layer via_resistance} {
  global layers vias
  foreach layer $layers {
    set capacitance [expr {$layer eq $unit_layer ? 1e-3 : 0.0}]
    set resistance [expr {$layer eq $unit_layer ? 1.0 : 0.0}]
    set_layer_rc -layer $layer -capacitance $capacitance -resistance $resistance
  }
  foreach via $vias {
    set_layer_rc -via $via -resistance $via_resistance
  }
}

# At 1 fF/um the wire capacitance in fF is the length in um.
proc record_lengths {nets column} {
  global lengths
  set scene [sta::cmd_scene]
  foreach net $nets {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
      error "rc_lengths: [$net getName] is not in the timing graph"
    }
    dict set lengths [$net getName] $column [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
  }
  puts "rc_lengths: $column lengths"
}

if {$stage eq "groute"} {
  require $build/groute.odb
  puts "rc_lengths: guides of $build/groute.odb"
  read_db $build/groute.odb
  read_views [list $slow_corner]
  set nets [signal_nets [ord::get_db_block]]

  # read each layer's guide length
  # The estimate is linear in the layer values, so a run with 1 fF/um on
  # one layer and nothing on the others reads that layer's length.
  foreach layer $layers {
    set_unit_layer $layer 0.0
    estimate_parasitics -global_routing
    record_lengths $nets $layer
  }

  # read the placement length
  set_wire_rc -signal -capacitance 1e-3 -resistance 1.0
  set_wire_rc -clock -capacitance 1e-3 -resistance 1.0
  estimate_parasitics -placement
  record_lengths $nets placement

  # count the estimate's vias
  set_unit_layer none 1.0
  estimate_parasitics -global_routing -spef_file $out/guide_vias.spef
  puts "rc_lengths: wrote $out/guide_vias.spef"

  # estimate with the platform values
  source $platform/setRC.tcl
  estimate_parasitics -global_routing -spef_file $out/guide_platform.spef
  puts "rc_lengths: wrote $out/guide_platform.spef"

  # write the guide table
  set file [open $out/guide_lengths.tsv w]
  puts $file [join [list net type {*}$layers placement] \t]
  foreach net $nets {
    set row [list [$net getName] [$net getSigType]]
    foreach column [concat $layers placement] {
      lappend row [format %.3f [dict get $lengths [$net getName] $column]]
    }
    puts $file [join $row \t]
  }
  close $file
  puts "rc_lengths: wrote $out/guide_lengths.tsv"
} elseif {$stage eq "route"} {
  require $build/route.odb
  puts "rc_lengths: routes of $build/route.odb"
  read_db $build/route.odb
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # sum the routed wires and vias
  # A wire shape is a rectangle extended by half its width at each end, so
  # its length is the long side less the short one.
  set file [open $out/route_lengths.tsv w]
  puts $file [join [list net type {*}$layers {*}$vias] \t]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [signal_nets [ord::get_db_block]] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set length [dict create]
    foreach layer [concat $layers $vias] {
      dict set length $layer 0
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          dict incr length [[[$via getBottomLayer] getUpperLayer] getName]
          continue
        }
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        set layer [[$shape getTechLayer] getName]
        dict set length $layer [expr {[dict get $length $layer] + abs($dx - $dy)}]
      }
    }
    set row [list [$net getName] [$net getSigType]]
    foreach layer $layers {
      lappend row [format %.3f [expr {[dict get $length $layer] / double($dbu)}]]
    }
    foreach via $vias {
      lappend row [dict get $length $via]
    }
    puts $file [join $row \t]
  }
  close $file
  puts "rc_lengths: wrote $out/route_lengths.tsv"
} else {
  error "rc_lengths: STAGE must be groute or route, not $stage"
}
