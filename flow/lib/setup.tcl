# Flow setup

# folders
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
file mkdir $reports

# kit files
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The technology LEF is the flow platform's, which sign-off reads the layout
# against.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# corners, by standard-cell view, with the SRAM view that goes with it
set corner_views {
  slow_1p08V_125C slow_1p08V_125C
  fast_1p32V_m40C fast_1p32V_m55C
  typ_1p20V_25C typ_1p20V_25C
}
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C

# layers
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal5 TopMetal1}
set chip_layers {TopMetal2}

# The standard cells' Liberty is the flow platform's copy, which sign-off
# times against. The kit's own copy is a later revision (0.1.4 against
# 0.1.3) whose cells read about 4% slower: on run E3's final layout, with
# sign-off's parasitics, the flow's timer read lane 1's sum_a[14] path at
# -0.378 ns with the kit's copy and -0.133 ns with the platform's, as
# sign-off did. The SRAMs' views are the kit's.
proc cell_lib {corner} {
  global platform
  return $platform/lib/sg13g2_stdcell_$corner.lib
}

# Sign-off extracts one set of parasitics with the kit's rules and scales
# the capacitance by corner: its SPEF files give C_UNIT 1.12 pF at the slow
# corner, 1 pF at the typical and 0.88 pF at the fast one (run E3). The
# flow writes its extraction at each corner the same way, so that an ECO
# round reads the slack that sign-off reads: unscaled, E3's third round
# read the sum_a[14] path 0.46 ns better than sign-off's parasitics gave.
set cap_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}

# the file of one corner's parasitics, beside the extraction as written
proc corner_spef {spef corner} {
  return [file rootname $spef]_$corner.spef
}

# Write each corner's copy of an extraction, with its capacitance unit
# scaled, and stop if the unit line is not the one written.
proc write_corner_spefs {spef} {
  global cap_scale
  dict for {corner scale} $cap_scale {
    set out [corner_spef $spef $corner]
    file delete $out
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $out
    set units [regexp -all -inline -line {^\*C_UNIT .*$} [exec head -40 $out]]
    if {$units ne [list "*C_UNIT $scale PF"]} {
      error "$out: capacitance unit reads '$units', not '*C_UNIT $scale PF'"
    }
  }
}

proc corner_libs {corner} {
  global kit corner_views macro_masters
  set libs [list [cell_lib $corner]]
  set sram_view [dict get $corner_views $corner]
  foreach master $macro_masters {
    lappend libs $kit/sg13g2_sram/lib/${master}_$sram_view.lib
  }
  return $libs
}

proc read_kit_lefs {} {
  global tech_lef cell_lef kit macro_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}

proc read_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The platform's layer values were fitted on other designs and read this
# block's long nets about 1.3 times low on the guides, so the layers and
# vias are fitted on the block's own extraction (make rc-fit). The
# placement wire values stay the platform's.
proc set_layer_parasitics {} {
  global platform
  source $platform/setRC.tcl
  source flow/lib/layer_rc.tcl
}

# A constraint that matches nothing shows only as a warning, so the reading
# is captured and any STA warning stops the run.
proc read_constraints {path} {
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "$path: $message"
  }
  set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $output]
  if {[llength $warnings]} {
    error "$path gave [llength $warnings] warnings:\n[join $warnings \n]"
  }
}

proc read_mode {mode} {
  read_constraints constraints/$mode.sdc
}

proc open_stage {stage {corners {}}} {
  global build slow_corner
  if {![llength $corners]} {
    set corners [list $slow_corner]
  }
  set_thread_count 4
  read_db $build/$stage.odb
  read_views $corners
  set_layer_parasitics
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}
