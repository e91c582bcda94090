# Power grid

source flow/lib/setup.tcl
source flow/config.tcl
open_stage scan

# connect the supply pins of the cells and the SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# lay the core grid: Metal1 rails, TopMetal1 straps across the core as the pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# lay the SRAM grid: Metal5 straps across the upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# confirm every supply pin on its net and every net in one piece
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$pin getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not connected"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage grid
