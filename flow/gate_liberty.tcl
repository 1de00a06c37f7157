# ============================================================================
# gate_liberty.tcl
# Clock-gate Liberty as sign-off reads it, for the flow's shift-mode sessions
# ============================================================================

# The kit's clock gates carry the condition ENA + !ENA*SE on their falling CLK to
# GCLK arc. In shift mode, with ENA unknown, the timer then propagates no clock
# arrival through the gates, and every register behind a gate goes untimed: the
# routed top of run top-route-13 missed shift hold by 61 ps on 2,268 hops into the
# gated accumulator slices at FF, which both of the flow's shift passes had passed.
# Sourced before the libraries are read, this points each corner's list at copies
# of the sequential libraries without that one condition.
proc unconditional_gate_liberty {path} {
  set copy $::env(OBJECTS_DIR)/gate_lib/[file tail $path]
  file mkdir [file dirname $copy]
  set source_file [open $path]
  set text [read $source_file]
  close $source_file
  set count [regsub -all \
    {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
    $text {\1} text]
  if {$count == 0 && [string match *ICG* $text]} {
    error "gate_liberty: no conditional gate arc found in $path"
  }
  set copy_file [open $copy w]
  puts -nonewline $copy_file $text
  close $copy_file
  return $copy
}

foreach corner $::env(CORNERS) {
  set key [string toupper $corner]_LIB_FILES
  set ::env($key) [lmap path $::env($key) {
    expr {[string match *_SEQ_* [file tail $path]] ? [unconditional_gate_liberty $path] : $path}
  }]
}
