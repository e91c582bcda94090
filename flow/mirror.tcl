# Cell mirroring for wire length, in an OpenROAD session of its own
#
# optimize_mirroring gave another result in each of three runs when it ran
# in the session that had repaired timing and legalized the cells, although
# the database that it started from was byte-identical each time (records
# "Repeatable flow" in runs/). Run on that database read afresh, it gave one
# result at one thread and at four, with and without address randomization.
# So the stages that mirror save the legalized database first, and this
# script reads it back and mirrors it: MIRROR_FROM names the saved stage and
# MIRROR_TO the stage that it writes.

source flow/lib/setup.tcl
source flow/config.tcl
set_thread_count 4
read_db $build/$::env(MIRROR_FROM).odb
optimize_mirroring
check_placement -verbose
report_design_area
save_stage $::env(MIRROR_TO)
