# Hand-off procedures

set handoff $build/handoff
file mkdir $handoff
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 1}]

proc read_final {} {
  global build threads
  set_thread_count $threads
  read_db $build/final.odb
  return [ord::get_db_block]
}

# The kit's extraction rules have one corner: flow/handoff/extract.tcl
# writes the final database's SPEF and each corner's copy with sign-off's
# capacitance scale, and each corner reads its own.
proc open_final {corner} {
  global handoff
  read_final
  read_views [list $corner]
  read_spef [corner_spef $handoff/parsley_uba.spef $corner]
  set ::clock_tree_built 1
}

# Put a title comment ahead of a written file, so that every view names its
# generator and the run that made it. The tools' own headers carry dates
# and paths, so the first lines up to the pattern are dropped.
proc title_file {path comment lines {drop ""}} {
  set in [open $path]
  set body [read $in]
  close $in
  if {$drop ne ""} {
    set start [string first $drop $body]
    if {$start < 0} {
      error "$path has no '$drop'"
    }
    set body [string range $body $start end]
  }
  set out [open $path w]
  foreach line $lines {
    puts $out "$comment$line"
  }
  puts -nonewline $out $body
  close $out
}
