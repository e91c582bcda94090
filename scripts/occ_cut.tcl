# Clock-controller cut of the routed netlist

source flow/lib/setup.tcl

proc say {message} {
  puts "occ_cut: $message"
}
proc stop {message} {
  say "FAIL $message"
  exit 1
}

set database $::env(ODB)
set out $::env(OUT)
set corners [list $slow_corner $fast_corner]
file mkdir $out

# read the routed database and its parasitics
read_db $database
read_views $corners
set block [ord::get_db_block]

# apply the netlist change of a test case
if {[info exists ::env(CHANGE)] && $::env(CHANGE) ne ""} {
  source $::env(CHANGE)
}

foreach corner $corners {
  set spef $::env(SPEF_[string toupper [lindex [split $corner _] 0]])
  if {![file exists $spef]} {
    stop "parasitics $spef not found"
  }
  say "reading $spef for $corner"
  read_spef -corner $corner $spef
}

# Port drive and load follow the mode constraints. The mode files are not
# read because their case analysis would drop the shift or functional arcs.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Cells are known by their names without the escapes, as the SDF has them.
proc key {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# gather the controller cells
set cut [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_occ_(cmp|cap)\.} [key $inst]]} {
    dict set cut [key $inst] $inst
  }
}
if {[dict size $cut] == 0} {
  stop "no u_occ_cmp or u_occ_cap cells in $database"
}
say "[dict size $cut] cells named u_occ_cmp.* or u_occ_cap.*"

# A sink register takes part with its clock pin alone.
proc signal_iterms {inst io} {
  global clock_only
  set found {}
  set only [expr {[info exists clock_only] && [dict exists $clock_only [key $inst]]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} continue
    if {$only && [[$iterm getMTerm] getName] ne "CLK"} continue
    if {$io eq "input" && [$iterm isInputSignal]} {
      lappend found $iterm
    } elseif {$io eq "output" && [$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# add the logic that drives the controllers, back to the ports
# Synthesis moved part of each controller's logic into cells without the
# instance prefix, so the cone is traced through every combinational cell.
set ports [dict create]
set pending [dict values $cut]
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [signal_iterms $inst input] {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      dict set ports [$bterm getName] [$bterm getIoType]
    }
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set source [$driver getInst]
    if {[dict exists $cut [key $source]]} continue
    if {[[$source getMaster] isSequential]} {
      stop "[key $inst] is driven by the register [key $source] outside the controllers"
    }
    dict set cut [key $source] $source
    lappend pending $source
  }
}
say "[dict size $cut] cells with the input cones, ports: [lsort [dict keys $ports]]"

# follow each controller's tree to one register
# The walk takes the first buffer on every net and ends at the first
# register clock pin below the last buffer, which is a leaf at full depth.
# Dummy load buffers of the tree drive nothing and are passed over.
set sinks [dict create]
set clock_only [dict create]
foreach domain {cmp cap} {
  set mux [$block findInst u_occ_$domain.u_mux.u_mux]
  if {$mux eq "NULL"} {
    stop "u_occ_$domain.u_mux.u_mux not found"
  }
  set net [[lindex [signal_iterms $mux output] 0] getNet]
  set sink ""
  for {set depth 0} {$depth < 64 && $sink eq ""} {incr depth} {
    set next ""
    set leaf ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {$next eq "" && [regexp {^sg13g2_buf_} $master] && [llength [signal_iterms $load output]]} {
        set next $load
      } elseif {$leaf eq "" && [[$load getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"
                && ![regexp {gcp} $master]} {
        set leaf $iterm
      }
    }
    if {$next ne ""} {
      dict set cut [key $next] $next
      set net [[lindex [signal_iterms $next output] 0] getNet]
    } elseif {$leaf ne ""} {
      set sink $leaf
      dict set cut [key [$leaf getInst]] [$leaf getInst]
      dict set clock_only [key [$leaf getInst]] 1
    } else {
      stop "the tree of u_occ_$domain ends on [$net getName] without a buffer or register"
    }
  }
  if {$sink eq ""} {
    stop "no register found below u_occ_$domain"
  }
  dict set sinks $domain $sink
  say "clk_$domain sink [key [$sink getInst]]/CLK after $depth nets"
}

# Icarus splits instance names at every dot, escaped or not, so every name
# in the cut gets a plain identifier.
proc plain {name} {
  return [regsub -all {[^A-Za-z0-9_]} $name _]
}
set names [dict create]
dict for {name inst} $cut {
  set simple [plain $name]
  if {[dict exists $names $simple]} {
    stop "$name and [dict get $names $simple] share the identifier $simple"
  }
  dict set names $simple $name
}

# check that every net of the cut has parasitics
# A net that the extraction missed would get pin loads alone and too
# short a delay.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated [dict create]
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr listed $count
  } elseif {[regexp {^  \S+$} $line]} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> pin]} {
    dict set unannotated [string map {\\ {}} $pin] 1
  } elseif {[string trim $line] ne ""} {
    stop "unparsed line in the annotation report: $line"
  }
}
if {$listed != [dict size $unannotated]} {
  stop "the annotation report counts $listed drivers and lists [dict size $unannotated]"
}
set nets [dict create]
dict for {name inst} $cut {
  foreach iterm [concat [signal_iterms $inst input] [signal_iterms $inst output]] {
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
}
set missing {}
dict for {name net} $nets {
  set driver [net_driver $net]
  if {$driver ne ""} {
    set pin [key [$driver getInst]]/[[$driver getMTerm] getName]
  } else {
    set pin [[lindex [$net getBTerms] 0] getName]
  }
  if {[dict exists $unannotated $pin]} {
    lappend missing $name
  }
}
# The cut is still written so that the run gives its figures, and the
# list of nets makes the verdict a failure.
set file [open $out/unannotated.txt w]
foreach name [lsort $missing] {
  puts $file $name
}
close $file
if {[llength $missing]} {
  say "MISS [llength $missing] nets of the cut without parasitics: [lsort $missing]"
}
say "[expr {[dict size $nets] - [llength $missing]}] of [dict size $nets] nets with parasitics, $listed drivers of the design without"

# write the cut netlist
set file [open $out/occ_cut.v w]
puts $file "// Clock controllers cut from $database by scripts/occ_cut.tcl"
puts $file ""
set port_list {}
dict for {port io} $ports {
  lappend port_list [plain $port]
}
puts $file "module parsley_uba ([join $port_list {, }]);"
dict for {port io} $ports {
  puts $file "  [string tolower $io] [plain $port];"
}
foreach name [lsort [dict keys $nets]] {
  if {![dict exists $ports $name]} {
    puts $file "  wire [plain $name];"
  }
}
foreach name [lsort [dict keys $cut]] {
  set inst [dict get $cut $name]
  set connections {}
  foreach iterm [concat [signal_iterms $inst input] [signal_iterms $inst output]] {
    set net [$iterm getNet]
    lappend connections ".[[$iterm getMTerm] getName]([plain [$net getName]])"
  }
  puts $file "  [[$inst getMaster] getName] [plain $name] ([join $connections {, }]);"
}
puts $file "endmodule"
close $file

# write the probe names for the testbench
set file [open $out/probes.vh w]
puts $file "// Tree sinks of the cut, written by scripts/occ_cut.tcl"
dict for {domain sink} $sinks {
  puts $file "`define [string toupper $domain]_SINK [plain [key [$sink getInst]]].CLK"
  puts $file "`define [string toupper $domain]_SINK_NAME \"[key [$sink getInst]]/CLK\""
}
close $file

# write the delays of each corner and keep those of the cut
# Icarus reads no timing check, so the TIMINGCHECK entries are left out.
foreach corner $corners {
  set full $out/full_$corner.sdf
  say "writing $full"
  write_sdf -corner $corner -divider . -no_timestamp $full

  set source [open $full r]
  set file [open $out/$corner.sdf w]
  set cells 0
  set wires 0
  set keep 1
  set checks 0
  set block_lines {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) (.*)$} $line -> from to delays]} {
      set ends {}
      foreach pin [list $from $to] {
        set pin [string map {\\ {}} $pin]
        if {[dict exists $ports $pin]} {
          lappend ends [plain $pin]
        } elseif {[regexp {^(.*)\.([^.]+)$} $pin -> inst term] && [dict exists $cut $inst]} {
          lappend ends [plain $inst].$term
        } else {
          break
        }
      }
      if {[llength $ends] == 2} {
        puts $file "    (INTERCONNECT [join $ends { }] $delays"
        incr wires
      }
      continue
    }
    if {[regexp {^ \(CELL$} $line]} {
      set block_lines [list $line]
      set keep -1
      continue
    }
    if {$keep == -1} {
      lappend block_lines $line
      if {[regexp {^\s*\(INSTANCE\s*(\S*)\)$} $line -> inst]} {
        set inst [string map {\\ {}} $inst]
        if {$inst eq ""} {
          set keep 1
          puts $file [join $block_lines \n]
        } elseif {[dict exists $cut $inst]} {
          set keep 1
          incr cells
          puts $file [join [lrange $block_lines 0 end-1] \n]
          puts $file "  (INSTANCE [plain $inst])"
        } else {
          set keep 0
        }
      }
      continue
    }
    if {$keep && [regexp {^  \(TIMINGCHECK$} $line]} {
      set checks 1
      continue
    }
    if {$checks} {
      set checks [expr {$line ne "  )"}]
      continue
    }
    # The platform's Liberty joins a condition's terms with a single &, which
    # Icarus's SDF reader rejects; on one-bit terms && means the same.
    if {[regexp {^\s*\(COND } $line]} {
      regsub -all { & } $line { \&\& } line
    }
    if {$keep || $line eq ")"} {
      puts $file $line
    }
  }
  close $source
  close $file
  file delete $full
  say "$corner: $cells cell delays and $wires wire delays kept in $out/$corner.sdf"
  if {$cells == 0 || $wires == 0} {
    stop "$corner: no delay of the cut found in the written SDF"
  }
}

say "DONE, [dict size $cut] cells in $out/occ_cut.v"
