# hand-off views of a block for one corner: run once for each corner, with CORNERS set to it alone,
# since with several corners loaded the fast view takes the slow clock-to-output
source $::env(SCRIPTS_DIR)/load.tcl
# read_liberty.tcl takes the name corner for its own loop and unsets it
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "views: one corner a session, got '$view_corner'"
}
set start [clock seconds]
set stem [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]

# The flow's copy of the constraints sets an input driving cell, which no command removes and which
# the model would count into every arc, so the database is read with the view constraints alone.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/$stem.odb
read_sdc $::env(VIEW_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

set spef $::env(RESULTS_DIR)/$stem.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Before the clock tree (flow stages 1 to 3) a clock port drives every sink over one unbuffered net, which
# at the top's placement put 9 ns on each clock arc, so the clocks stay ideal there as the flow has them.
if {![regexp {^[123]_} $stem]} {
  set_propagated_clock [all_clocks]
}

# the model counts source latency, which belongs to the parent
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
# Each occupied layer is blocked over the whole die. The bloat covers only the shapes' extent, which
# before the route ends at the core, while the routed partition has wires in the margin between core and
# die on M2 to M6 (run rebuild-3), where a parent would route too.
proc block_whole_die {lef} {
  set in [open $lef]
  set text [read $in]
  close $in
  if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "views: no SIZE in $lef"
  }
  set out {}
  set obs 0
  set blocked 0
  foreach line [split $text \n] {
    if {$line eq "  OBS"} { set obs 1 }
    if {$obs && $line eq "  END"} { set obs 0 }
    if {$obs && [regexp {^(\s*)RECT } $line -> indent]} {
      set line "${indent}RECT  0 0 $width $height ;"
      incr blocked
    }
    lappend out $line
  }
  if {$blocked == 0} {
    error "views: no obstruction in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $out \n]
  close $file
  utl::report "views: $blocked obstructions over the whole die, $width x $height um"
}
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  block_whole_die $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
utl::report "views: $view_corner corner of $stem in [expr {[clock seconds] - $start}] s"
