# Flat timing of am_top with the partitions' netlists, one mode and corner a session
#
# usage: FLAT_MODE=func|shift FLAT_CORNER=slow|fast sta -no_init -exit checks/flat_timing.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

# Run a command and stop on any warning it prints
proc strict {label pattern script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "$label: $message"
  }
  if {[regexp -line $pattern $text line]} {
    fail "$label: $line"
  }
  return $text
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
if {$mode ni {func shift}} {
  fail "FLAT_MODE must be func or shift, not $mode"
}
if {$corner ni {slow fast}} {
  fail "FLAT_CORNER must be slow or fast, not $corner"
}
set process [dict get {slow SS fast FF} $corner]
set out_dir [setting FLAT_OUT build/flat]/${mode}_$corner
file mkdir $out_dir

# Inputs
# The final netlists come from the finish stage and the parasitics from the
# sign-off extraction, one SPEF per corner and level.
set partitions {u_converter am_converter u_slice0 am_slice u_slice1 am_slice u_slice2 am_slice u_slice3 am_slice}
set levels {am_top am_converter am_slice}
foreach level $levels {
  set key [string toupper [string range $level 3 end]]
  set netlist($level) [setting FLAT_${key}_NETLIST build/$level/6_final.v]
  set spef($level) [setting FLAT_${key}_SPEF build/signoff/$level/parasitics/$process.spef]
}
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set views [setting VIEWS_DIR build/views]
set sdc [setting FLAT_SDC constraints/am_top.$mode.sdc]

set libraries {}
foreach vt [setting VT_LIST {LVT RVT}] {
  set dir $platform/lib/NLDM
  lappend libraries \
    $dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
set sram_macros {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32}
foreach master $sram_macros {
  lappend libraries $views/$master.lib
}

set inputs [concat $libraries [list $sdc]]
foreach level $levels {
  lappend inputs $netlist($level) $spef($level)
}
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}

# Libraries
# The SRAMs have only a typical view, read at both corners.
foreach library $libraries {
  strict "read_liberty [file tail $library]" {(?i)^\[?error.*$} {read_liberty $library}
}

# Netlists
foreach level {am_converter am_slice am_top} {
  strict "read_verilog $netlist($level)" {(?i)^\[?(warning|error).*$} {read_verilog $netlist($level)}
}
strict link_design {(?i)^\[?(warning|error).*$} {link_design am_top}

# Parasitics
# Each copy of a partition reads its level's SPEF under its instance path.
foreach {instance level} $partitions {
  strict "read_spef $instance" {(?i)^\[?(warning|error).*$} {read_spef -path $instance $spef($level)}
}
strict "read_spef am_top" {(?i)^\[?(warning|error).*$} {read_spef $spef(am_top)}

# Constraints
# With the tree built, the SDC's port budgets count from the registers' mean
# clock arrival, so the parasitics must be in before it is read.
set ::clock_tree_built [expr {[setting FLAT_CLOCKS propagated] eq "propagated"}]
strict "read_sdc $sdc" {(?i)^\[?(warning|error).*$} {read_sdc $sdc}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The partitions' own SDCs derate their SRAMs by 10% for the missing corner
# views. The top's SDC names no SRAM, so the same derate is applied here.
foreach master $sram_macros {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

# A port load set after the SPEF is timed wrongly until the SPEF is read
# again, so the top's own parasitics are read once more.
strict "read_spef am_top" {(?i)^\[?(warning|error).*$} {read_spef $spef(am_top)}

# Completeness
# OpenSTA does not join a partition's SPEF to the top's at the partition pin,
# so a net that crosses the boundary is only partly annotated from its
# driver. Those are counted and allowed. Every other driver must be annotated,
# apart from dangling outputs (unused SRAM data bits) and, with ideal clocks,
# the clock network.
proc partition_of {name} {
  set first [lindex [split $name /] 0]
  if {[dict exists $::partitions $first] && [string first / $name] > 0} {
    return $first
  }
  return top
}

proc dangling {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] < 2}]
}

report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set handle [open $out_dir/annotation.rpt]
set annotation [read $handle]
close $handle
set section none
set boundary 0
set skipped 0
set driver ""
foreach line [split $annotation \n] {
  if {$line eq ""} {
    continue
  } elseif {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section full
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq ""} {
      fail "report_parasitic_annotation names $name, which is not found"
    }
    if {[dangling $pin] || (!$::clock_tree_built && [sta::is_clock $pin])} {
      incr skipped
    } else {
      fail "no parasitics on the net driven by $name"
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
    incr boundary
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    if {[partition_of $load] eq [partition_of $driver]} {
      fail "$load has no parasitics from $driver inside [partition_of $load]"
    }
  } else {
    fail "report_parasitic_annotation line not understood: $line"
  }
}
puts "flat_timing: $boundary drivers of boundary nets partly annotated, $skipped clock or dangling drivers without parasitics"

strict check_setup {^Warning: There (is|are) .*$} {check_setup -verbose}

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    fail "no timed path ($value)"
  }
}

set report $out_dir/paths.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report

puts [format "flat_timing: %s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0 || $hold_wns < 0} {
  fail "$mode $corner has negative slack, see $report"
}
puts "flat_timing: PASS $mode $corner"
exit 0
