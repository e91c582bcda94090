# Floorplan

source flow/lib/setup.tcl
source flow/config.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

# read the netlist
set_thread_count 4
read_kit_lefs
read_views [list $slow_corner]
read_verilog $build/synth.v
link_design $design

# drop the mapper's buffers and give each constant its own tie cell
remove_buffers
repair_tie_fanout -separation 5 sg13g2_stdcell_$slow_corner/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_$slow_corner/sg13g2_tiehi/L_HI

# lay out the fixed outline
lassign $die_size die_width die_height
lassign $core_margin core_x0 core_y0
set core_width [expr {$die_width - 2.0 * $core_x0}]
set core_height [expr {$die_height - 2.0 * $core_y0}]
lassign [design_area] cell_area macro_area
puts [format "outline: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, %.1f%% starting utilization" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_signal_tracks

# place the SRAMs and clear rows under them and their halos
place_sram_macros $core_width $core_height
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# find the region edges in die coordinates
set corridor_top [expr {$core_y0 + $corridor_height}]
set macros [find_sram_macros]
set channel_middle [expr {([microns [[[dict get $macros u_buf0] getBBox] yMax]] + [microns [[[dict get $macros u_buf1] getBBox] yMin]]) / 2.0}]
set pre_bottom [microns [[[dict get $macros u_pre] getBBox] yMin]]
set host_west [microns [[[dict get $macros u_rpt] getBBox] xMax]]
set bank_box [[dict get $macros u_bank0] getBBox]
set lane_west [expr {[microns [$bank_box xMin]] - ($core_x1 - [microns [$bank_box xMax]])}]
set buffer_x [microns [[[dict get $macros u_buf0] getBBox] xMin]]

# pin the west edge: bus at the south end, then stream, capture clock, descriptors
place_pin_group [bus_bits bus_in] west [expr {$core_y0 + 4.0}] [expr {$corridor_top - 4.0}]
place_pin_group [concat [bus_bits s_axis_tdata] s_axis_tvalid s_axis_tready] west \
  [expr {$corridor_top + 20.0}] [expr {$channel_middle - 20.0}]
place_pin_group {clk_cap rst_cap_n} west $channel_middle [expr {$channel_middle + 10.0}]
place_pin_group [concat [bus_bits desc_data] desc_valid desc_ready desc_time_sync] west \
  [expr {$channel_middle + 30.0}] [expr {$pre_bottom - 20.0}]

# pin the east edge: bus at the south end
place_pin_group [bus_bits bus_out] east [expr {$core_y0 + 4.0}] [expr {$corridor_top - 4.0}]

# pin the north edge: AHB-Lite over the host strip, its clock in the
# middle, the compute clock over its sinks
set clock_x [snap [clk_cmp_pin_x $buffer_x $lane_west $core_x1] $site_width]
set ahb_inputs [concat hsel [bus_bits haddr] [bus_bits htrans] hwrite [bus_bits hsize] [bus_bits hburst] \
  [bus_bits hprot] hmastlock hready [bus_bits hwdata]]
set ahb_outputs [concat [bus_bits hrdata] hreadyout hresp irq]
set ahb_west [expr {$host_west + 20.0}]
set ahb_east [expr {min($lane_west, $clock_x) - 60.0}]
set ahb_middle [expr {($ahb_west + $ahb_east) / 2.0}]
place_pin_group $ahb_inputs north $ahb_west [expr {$ahb_middle - 15.0}]
place_pin_group {hclk hresetn} north [expr {$ahb_middle - 5.0}] [expr {$ahb_middle + 5.0}]
place_pin_group $ahb_outputs north [expr {$ahb_middle + 15.0}] $ahb_east
place_pin_group {clk_cmp rst_cmp_n} north $clock_x [expr {$clock_x + 10.0}]

# pin the south edge: one scan_in and scan_out pair for each chain in chain
# order, test controls in the middle
set chain_pins {}
foreach scan_in [bus_bits scan_in] scan_out [bus_bits scan_out] {
  lappend chain_pins $scan_in $scan_out
}
set south_middle [expr {($core_x0 + $core_x1) / 2.0}]
set half [expr {[llength $chain_pins] / 2}]
place_pin_group [lrange $chain_pins 0 [expr {$half - 1}]] south [expr {$core_x0 + 20.0}] [expr {$south_middle - 40.0}]
place_pin_group [concat scan_clk scan_en test_mode [bus_bits test_occ_en]] south \
  [expr {$south_middle - 20.0}] [expr {$south_middle + 20.0}]
place_pin_group [lrange $chain_pins $half end] south [expr {$south_middle + 40.0}] [expr {$core_x1 - 20.0}]

# confirm that every pin is placed
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "pin [$bterm getName] was not placed"
  }
}

# report and save
report_design_area
save_stage floorplan
