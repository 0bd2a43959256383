set check_name "flat timing"
source [file join [file dirname [info script]] check_report.tcl]

proc setting {variable {default ""}} {
  return [expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $default}]
}

proc input_file {variable} {
  set path [setting $variable]
  if {$path eq "" || ![file readable $path]} {
    result 0 inputs "$variable: no file [expr {$path eq "" ? "given" : $path}]"
    finish
  }
  return $path
}

set top_netlist [input_file FLAT_TOP_NETLIST]
set partition_netlist [input_file FLAT_PARTITION_NETLIST]
set sdc [input_file FLAT_SDC]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set corner [setting FLAT_CORNER]
set parasitics [setting FLAT_PARASITICS]
set path_count [setting FLAT_PATHS 5]
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set corner_names {slow SS fast FF typical TT}
if {![dict exists $corner_names $corner]} {
  result 0 inputs "FLAT_CORNER is '$corner', and must be slow, fast or typical"
  finish
}
if {$parasitics ni {spef none}} {
  result 0 inputs "FLAT_PARASITICS is '$parasitics', and must be spef or none"
  finish
}
if {$parasitics eq "spef"} {
  set top_spef [input_file FLAT_TOP_SPEF]
  set partition_spef [input_file FLAT_PARTITION_SPEF]
}

# one corner in this session
# the kit's Liberty has output-pin timing groups that OpenSTA warns about on every read
suppress_msg 1212
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set process [dict get $corner_names $corner]
foreach vt {L SL R} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$stamp
  }
}
foreach memory {fakeram7_64x256 fakeram7_64x28 fakeregfile_32x46 fakeregfile_128x64} {
  read_liberty $lib_dir/$memory.lib
}

# the partition's netlist stands in for its abstract, since no Liberty cell of that name is loaded
foreach netlist [list $partition_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} error]} {
    result 0 link "$netlist could not be read: $error"
    finish
  }
}
sta::redirect_string_begin
set failed [catch {link_design jodhpur_rtu} error]
set linked [sta::redirect_string_end]
if {$failed} {
  result 0 link "the flat netlist did not link: $error"
  finish
}
puts -nonewline $linked
set boxes [regexp -all -line {Creating black box} $linked]
if {$boxes} {
  result 0 link "$boxes instances have neither a timing view nor a netlist"
  finish
}
set copies 0
foreach name $partitions {
  set inst [get_cells -quiet $name]
  if {[llength $inst] && ![get_property $inst is_hierarchical]} {
    result 0 link "$name is a leaf cell, so the partition's netlist did not replace it"
    finish
  }
  incr copies [llength $inst]
}
set cells [llength [get_cells -hierarchical *]]
result [expr {$copies == 4}] link "$copies partition copies linked from their netlist, $cells instances in all"

# parasitics
if {$parasitics eq "spef"} {
  if {[catch {read_spef $top_spef} error]} {
    result 0 parasitics "$top_spef could not be read: $error"
    finish
  }
  foreach name $partitions {
    if {[catch {read_spef -path $name $partition_spef} error]} {
      result 0 parasitics "$partition_spef could not be read on $name: $error"
      finish
    }
  }
  set ::clock_tree_built 1
}

# annotation
# a driver without parasitics counts only when its net has a load, since unread outputs have no net in the parasitics
if {$parasitics eq "spef"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [sta::redirect_string_end] \n]
  if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} [join $lines] -> partial]} {
    result 0 annotation "the annotation report could not be read"
    finish
  }
  set section ""
  set loaded [dict create unannotated {} partial {}]
  set unloaded 0
  set lost {}
  foreach line $lines {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> part]} {
      set section [expr {$part eq "" ? "unannotated" : "partial"}]
      continue
    }
    if {$name eq "" || $section eq ""} {
      continue
    }
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin eq ""} {
      set pin [sta::find_pin $name]
    }
    if {$pin eq "" || $pin eq "NULL"} {
      lappend lost $name
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} {
      set net [[$pin term] net]
    }
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      dict lappend loaded $section $name
    } else {
      incr unloaded
    }
    if {[llength [concat {*}[dict values $loaded]]] >= 100} {
      break
    }
  }
  set missing [dict get $loaded unannotated]
  set partly [dict get $loaded partial]
  set count [expr {[llength $missing] + [llength $partly] >= 100 ? "at least 100" : [llength $missing] + [llength $partly]}]
  result [expr {![llength $missing] && ![llength $partly] && ![llength $lost]}] annotation \
    "$count loaded drivers without full parasitics ([llength $missing] without, [llength $partly] partly annotated)[expr {$count eq "0" ? "" : " such as [join [lrange [concat $missing $partly] 0 4] {, }]"}], $unloaded unloaded ones left out, [llength $lost] not found, of $unannotated and $partial that the timer reports ([file tail $top_spef], [file tail $partition_spef] on four copies)"

  # slack on incomplete parasitics would read better than the layout, so none is reported
  if {$failures} {
    finish
  }
} else {
  result 1 annotation "no parasitics read: wires are not counted and clocks are ideal, so the figures are for development only"
}

# functional constraints
# the constraints hold the scan controls only when a mode is named
set ::SIGNOFF_MODE func
# The port budgets count from the register nearest the clock's mean arrival. At the top's sign-off the
# partitions are blocks, whose registers are not counted; counted here, they moved every input's hold
# budget (run top-route-7: -103.4 ps from scan_in[18], where sign-off read -8.4 ps). The mean is taken
# over the top's own registers, as at sign-off.
proc top_registers {found} {
  return [lmap pin $found {expr {[regexp {^u_partition_[0-3]/} [get_full_name $pin]] ? [continue] : $pin}}]
}
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set found [::sta::flat_all_registers {*}$args]
  return [expr {"-clock_pins" in $args && $::flat_top_only ? [top_registers $found] : $found}]
}
set ::flat_top_only 1
set failed [catch {read_sdc $sdc} error]
if {$failed} {
  result 0 constraints "$sdc could not be read: $error"
  finish
}
# with ideal clocks the budgets count from the clock's edge
foreach clock [expr {$parasitics eq "spef" ? {core_clk fabric_clk} : {}}] {
  set means {}
  foreach ::flat_top_only {1 0} {
    lassign [::clock_arrival::measure $clock] name pins mean
    if {![dict size $mean]} {
      result 0 reference/$clock "no propagated arrival at the registers"
      finish
    }
    lappend means [dict size $pins] [sta::time_sta_ui [lindex [dict values $mean] 0]]
  }
  lassign $means top_count top_mean all_count all_mean
  result [expr {$top_count > 0}] reference/$clock \
    [format "port budgets from the mean of the top's %d registers, %.1f ps (%.1f ps over all %d)" $top_count $top_mean $all_mean $all_count]
}
set ::flat_top_only 0

# the register files inside the partitions have a typical view only, and the top's constraints name only its own memories
set register_files [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files
if {$parasitics eq "spef"} {
  set_propagated_clock [all_clocks]
}

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
result [expr {$setup_wns >= 0}] setup/$corner [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
result [expr {$hold_wns >= 0}] hold/$corner [format "WNS %.1f ps" $hold_wns]

# worst paths
foreach {check side} {setup max hold min} {
  set rank 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    incr rank
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    result [expr {$slack >= 0}] $check/$corner/path_$rank [format "%.1f ps from %s to %s" $slack $start $end]
  }
}

finish
