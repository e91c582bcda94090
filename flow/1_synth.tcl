# Synthesis

yosys -import
source flow/lib/setup.tcl
source flow/config.tcl

set libs [corner_libs $slow_corner]
set cell_lib [lindex $libs 0]
set liberty_args [concat {*}[lmap lib $libs {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# read kit cells and SRAM macros as black boxes
foreach lib $libs {
  read_liberty -lib $lib
}

# read the RTL
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# map register arrays to flops
# Yosys widens an array whose ports are all wide and renames its flops by the
# wide word, so the arrays are mapped while they still have the RTL's words.
yosys proc
memory_collect
memory_map

# keep equal flops apart
# Flat synthesis merges flops with equal inputs, also across units and lanes,
# and the sign-off comparison with the RTL finds no partner for a merged flop.
# The keep attribute is taken off before mapping, so flops without loads still
# go.
setattr -set keep 1 {t:$*dff*}

# synthesize generically with the hierarchy and the state encodings kept
set booth_args [expr {$synth_booth ? {-booth} : {}}]
synth -top $design {*}$booth_args -nofsm -run :fine
design -save coarse

# count cells per unit on a quick mapping of each module
synth -top $design -run fine:check
setattr -unset keep {t:$_*DFF*}
opt_clean
dfflibmap -liberty $cell_lib {*}$dont_use_args
abc -liberty $cell_lib {*}$dont_use_args
opt_clean -purge
tee -q -o $reports/synth_units_stat.txt stat -top $design {*}$liberty_args

# write the counts of each unit by instance path, with and without its submodules
proc count {selection} {
  regexp {(\d+)} [tee -q -s result.string select -count $selection] -> number
  return $number
}
set own {}
set modules [split [string trim [tee -q -s result.string select -list-mod */t:sg13g2_* %m]] "\n"]
foreach module [lsort -unique [concat $design $modules]] {
  set path [expr {[string first \$ $module] < 0 ? "" : [string range $module [expr {[string first \$ $module] + 1}] end]}]
  regsub "^$design\\.?" $path "" path
  dict set own $path [list [lindex [split $module \$] 0] [count $module/t:sg13g2_*] [count $module/t:sg13g2_dfrbpq_*]]
}
set units [open $reports/synth_units.txt w]
puts $units "# Written by flow/1_synth.tcl from a quick mapping of each unit: kit cells by instance, SRAMs aside"
puts $units [format "%-40s %-16s %9s %9s %7s" instance module total own flops]
foreach path [lsort [dict keys $own]] {
  set total 0
  dict for {other counts} $own {
    if {$path eq "" || $other eq $path || [string first "$path." $other] == 0} {
      incr total [lindex $counts 1]
    }
  }
  lassign [dict get $own $path] module cells flops
  puts $units [format "%-40s %-16s %9d %9d %7d" [expr {$path eq "" ? $design : $path}] $module $total $cells $flops]
}
close $units
design -load coarse

# flatten and map
# A parallel-prefix carry network replaces the ripple carry that the
# generic mapping gives every adder, whose 40-bit chains alone took 8 ns.
# The generic ABC pass of the fine step turns much of it back into chains,
# so the accumulations are mapped apart below.
flatten
if {$adder_map ne ""} {
  techmap -map +/techmap.v -map +/choices/$adder_map.v
}
synth -top $design -run fine:check
opt -purge
setattr -unset keep {t:$_*DFF*}
opt_clean -purge
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# map logic for delay at the compute clock, with the port drive and load
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load $abc_load_ff"
close $constraints

# map the accumulations apart
foreach name $adder_registers {
  select -assert-min 1 c:$name
}
select -set adder_flops {*}[lmap name $adder_registers {string cat c: $name}]
select -set adder_logic @adder_flops %ci1:+\[D\] %cie* t:\$_* %i
abc -script $adder_abc_script -liberty $cell_lib {*}$dont_use_args -constr $build/abc.constr -D $adder_period_ps @adder_logic

# map the rest
set script_args [expr {$abc_script ne "" ? [list -script $abc_script] : {}}]
abc {*}$script_args -liberty $cell_lib {*}$dont_use_args -constr $build/abc.constr -D $synth_period_ps
setundef -zero
splitnets
opt_clean -purge

# tie constants and buffer feedthroughs
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# check and write the netlist
tee -q -o $reports/synth_check.txt check -assert -mapped
tee -q -o $reports/synth_stat.txt stat -top $design {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
