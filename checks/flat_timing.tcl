# Flat timing of a level with the netlists of the partitions under it, one mode and corner a session
#
# usage: FLAT_LEVEL=am_top|am_converter|am_slice FLAT_MODE=func|shift FLAT_CORNER=slow|fast \
#          [FLAT_STITCHED=DIR] sta -no_init -exit checks/flat_timing.tcl
# am_top needs the stitched parasitics that flat_timing.sh writes to FLAT_STITCHED.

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
# Lines that match allowed are counted rather than printed.
proc strict {label pattern script {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split [string trimright $text \n] \n] {
    if {$allowed ne "" && [regexp $allowed $line]} {
      incr count
      continue
    }
    puts $line
    if {[regexp $pattern $line]} {
      fail "$label: $line"
    }
  }
  if {$failed} {
    fail "$label: $message"
  }
  return $count
}

set top [setting FLAT_LEVEL am_top]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
if {$top ni {am_top am_converter am_slice}} {
  fail "FLAT_LEVEL must be am_top, am_converter or am_slice, not $top"
}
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
# The final netlists come from the finish stage and the parasitics from each
# level's own sign-off run, which extracts one SPEF per corner.
if {$top eq "am_top"} {
  set partitions {u_converter am_converter u_slice0 am_slice u_slice1 am_slice u_slice2 am_slice u_slice3 am_slice}
  set levels {am_top am_converter am_slice}
} else {
  set partitions {}
  set levels [list $top]
}
foreach level $levels {
  set key [string toupper [string range $level 3 end]]
  set netlist($level) [setting FLAT_${key}_NETLIST build/$level/6_final.v]
  set signoff_dir [setting FLAT_${key}_SIGNOFF build/signoff/$level]
  set spef($level) [setting FLAT_${key}_SPEF $signoff_dir/parasitics/$process.spef]
}
# The partitions' port nets are joined to the top's nets by stitch_spef.py,
# which flat_timing.sh runs once per process before the sessions.
set read_spef {}
if {[llength $partitions]} {
  set stitched [setting FLAT_STITCHED ""]
  if {$stitched eq ""} {
    fail "FLAT_STITCHED is not set, run flat_timing.sh"
  }
  foreach {instance level} $partitions {
    lappend read_spef $instance $stitched/$process/$instance.spef
  }
  lappend read_spef $top $stitched/$process/$top.spef
} else {
  lappend read_spef $top $spef($top)
}
set top_spef [lindex $read_spef end]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set views [setting VIEWS_DIR build/views]
set sdc [setting FLAT_SDC constraints/$top.$mode.sdc]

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
foreach {instance file} $read_spef {
  lappend inputs $file
}
if {[llength $partitions]} {
  lappend inputs $stitched/$process/unwired.txt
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
foreach level $levels {
  puts "flat_timing: $level from $netlist($level) and $spef($level)"
}

# Libraries
# The SRAMs have only a typical view, read at both corners.
foreach library $libraries {
  strict "read_liberty [file tail $library]" {(?i)^\[?error.*$} {read_liberty $library}
}

# Netlists
# The finish stage writes taps and fillers into its netlist. They have no
# Liberty view and no pins, so they are linked as empty black boxes.
foreach level [lreverse $levels] {
  strict "read_verilog $netlist($level)" {(?i)^\[?(warning|error).*$} {read_verilog $netlist($level)}
}
set physical {module (TAPCELL|FILLER|DECAP)\w* not found\. Creating black box}
set boxes [strict link_design {(?i)^\[?(warning|error).*$} {link_design $top} $physical]
if {$boxes} {
  puts "flat_timing: $boxes tap and filler masters linked as black boxes"
}

# Parasitics
# Each copy of a partition reads its level's SPEF, less the port nets, under
# its instance path. The top's stitched SPEF carries the boundary nets whole.
foreach {instance file} $read_spef {
  if {$instance eq $top} {
    strict "read_spef $top" {(?i)^\[?(warning|error).*$} {read_spef $file}
  } else {
    strict "read_spef $instance" {(?i)^\[?(warning|error).*$} {read_spef -path $instance $file}
  }
}

# A partition pin that has no port net in its level's SPEF must have no cell
# inside either, or the stitch would drop that side of the boundary net.
if {[llength $partitions]} {
  set handle [open $stitched/$process/unwired.txt]
  set unwired [split [string trim [read $handle]] \n]
  close $handle
  foreach line $unwired {
    lassign $line instance port
    set pin [get_pins -quiet $instance/$port]
    if {$pin eq ""} {
      fail "$instance/$port from the stitch is not found"
    }
    set net [[$pin term] net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]]} {
      fail "$instance/$port has cells inside but no port net in the SPEF of $instance"
    }
  }
  puts "flat_timing: [llength $unwired] partition pins have neither a port net nor cells inside"
}

# Constraints
# With the tree built, the SDC's port budgets count from the registers' mean
# clock arrival, so the parasitics must be in before it is read.
set ::clock_tree_built [expr {[setting FLAT_CLOCKS propagated] eq "propagated"}]
# axi_clk is generated from core_clk outside the block, on its own port, so
# OpenSTA finds no path from the master to it (warning 1062) and gives it no
# source latency, as sign-off does. That one warning is counted, not fatal.
set outside {Warning 1062: generated clock axi_clk source pin axi_clk missing paths from master clock core_clk}

# Reference registers of the port budgets
# The SDC counts each port budget from the register nearest the mean clock
# arrival, which sign-off's SDC helper measures over the registers that are
# not inside a block. At the top's sign-off the partitions are blocks, so the
# mean and the reference register are the top's own; here the partitions'
# registers are leaf cells under their instances and would move the mean (in
# R25 from the top's register at 559 ps to a slice register at 543 ps at SS,
# 16 ps less time for every output port). The SDC is read through a copy that
# leaves the registers under a partition instance out of that measure, so the
# budgets count from the same register as at the top's sign-off.
if {[llength $partitions]} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set helper {(?n)^source \S*/sdc\.tcl[ \t]*$}
  if {[regexp -all $helper $text] != 1} {
    fail "$sdc must source sign-off's SDC helper exactly once"
  }
  set instances {}
  foreach {instance level} $partitions {
    lappend instances $instance
  }
  set leave_out "
# Added by checks/flat_timing.tcl: registers inside the partitions are left out
# of the mean clock arrival, as at the top's sign-off, where they are blocks.
set ::flat_partitions {[join $instances]}
if {\[info commands ::clock_arrival::all_latencies\] ne {}} { rename ::clock_arrival::all_latencies {} }
rename ::clock_arrival::latencies ::clock_arrival::all_latencies
proc ::clock_arrival::latencies {{skip {}}} {
  set found {}
  dict for {clock pins} \[::clock_arrival::all_latencies \$skip\] {
    dict for {pin corners} \$pins {
      if {\[lindex \[split \[sta::get_full_name \$pin\] /\] 0\] in \$::flat_partitions} continue
      dict set found \$clock \$pin \$corners
    }
  }
  return \$found
}
"
  regexp -indices $helper $text where
  set end [lindex $where 1]
  set copy $out_dir/$mode.sdc
  set handle [open $copy w]
  puts -nonewline $handle "[string range $text 0 $end]\n$leave_out[string range $text [expr {$end + 1}] end]"
  close $handle
  set sdc $copy
}
if {[strict "read_sdc $sdc" {(?i)^\[?(warning|error).*$} {read_sdc $sdc} $outside]} {
  puts "flat_timing: axi_clk is generated outside the block (warning 1062 counted)"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set comma [string first , $key]
  puts "flat_timing: [string range $key 0 [expr {$comma - 1}]] budgets count from [string range $key [expr {$comma + 1}] end]"
}

# Clock gates in shift mode
# scan_mode at 1 opens the lane clock gates, but the ASAP7 ICG cells carry
# their rising CLK to GCLK arc only in the timing group without a condition,
# which OpenSTA drops while the condition ENA | SE is held true. The
# registers behind the gates would then go untimed. We move the case analysis
# from the scan_mode port to every pin it reaches, with the same value, and
# leave the gates' SE pins free. This is not optimistic: the gates are timed
# with their own CLK to GCLK delays on both edges, and a free pin can only
# add arcs and checks. The SE setup and hold checks are disabled because the
# tester holds scan_mode through the whole mode, and the port's zero input
# delay only keeps check_setup satisfied.
proc case_loads {driver} {
  set net [$driver net]
  if {$net eq "NULL" && [$driver term] ne "NULL"} {
    set net [[$driver term] net]
  }
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_hierarchical] || ![$pin is_load]} {
      continue
    }
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      set outputs [[$pin instance] pin_iterator]
      while {[$outputs has_next]} {
        set output [$outputs next]
        if {[$output is_driver]} {
          lappend loads {*}[case_loads $output]
        }
      }
      $outputs finish
    } else {
      lappend loads $pin [sta::pin_sim_logic_value $pin]
    }
  }
  $pins finish
  return $loads
}

if {$mode eq "shift"} {
  set test_pins {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*"] {
    lappend test_pins [get_pins [get_full_name $cell]/SE]
  }
  if {[llength $test_pins]} {
    set port [get_ports scan_mode]
    set loads [case_loads [sta::get_port_pin $port]]
    unset_case_analysis $port
    set_input_delay 0 -clock core_clk $port
    set kept 0
    foreach {pin value} $loads {
      if {$pin in $test_pins} {
        continue
      }
      if {$value ni {0 1}} {
        fail "scan_mode reaches [get_full_name $pin] without a constant"
      }
      set_case_analysis $value $pin
      incr kept
    }
    foreach pin $test_pins {
      set_disable_timing -from CLK -to SE [get_cells -of_objects $pin]
      if {[sta::pin_sim_logic_value $pin] ne "X"} {
        fail "[get_full_name $pin] is still held at [sta::pin_sim_logic_value $pin]"
      }
    }
    puts "flat_timing: [llength $test_pins] clock gate SE pins left free, scan_mode held at $kept other pins"
  }
}

# The partitions' own SDCs derate their SRAMs by 10% for the missing corner
# views. The top's SDC names no SRAM, so the same derate is applied here.
# Applied again at a partition, it changes nothing.
foreach master $sram_macros {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
    set_timing_derate -late -cell_check 1.10 $cells
    set_timing_derate -early -cell_check 1.10 $cells
  }
}

# A port load set after the SPEF is timed wrongly until the SPEF is read
# again, so the top's own parasitics are read once more.
strict "read_spef $top" {(?i)^\[?(warning|error).*$} {read_spef $top_spef}

# Completeness
# With the boundary nets stitched, every load must sit in its driver's
# parasitic network, so a partly annotated driver fails the check. Every
# driver must be annotated, apart from dangling outputs (unused SRAM data
# bits, clock tree dummy loads) and, with ideal clocks, the clock network.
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
set missed ""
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
    if {$missed eq ""} {
      set missed "$load has no parasitics from $driver"
    }
  } else {
    fail "report_parasitic_annotation line not understood: $line"
  }
}
puts "flat_timing: $boundary drivers of boundary nets partly annotated, $skipped clock or dangling drivers without parasitics"
if {$boundary} {
  fail "$boundary drivers partly annotated ($missed)"
}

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

# Slew
# A partition's view carries no slew limit on its input pins, so the top's
# sign-off does not judge the slew where a top net enters a partition. Here
# that pin lies inside the flat netlist. The standard cell libraries'
# default_max_transition (320 ps) is set on the whole design, so that every
# pin, the partitions' first cells' inputs among them, is held to it.
set max_slew [setting FLAT_MAX_SLEW 320]
set_max_transition $max_slew [current_design]
set slew_report $out_dir/slew.rpt
report_check_types -max_slew -violators -digits 1 > $slew_report
set slew_violations [sta::max_slew_violation_count]
set listed 0
set channel [open $slew_report]
foreach line [split [read $channel] \n] {
  if {[string match *VIOLATED* $line]} {
    incr listed
  }
}
close $channel
if {$slew_violations != $listed} {
  fail "$slew_violations slew violations counted but $listed listed in $slew_report"
}
puts "flat_timing: $mode $corner $slew_violations pins above $max_slew ps of slew"

if {$setup_wns < 0 || $hold_wns < 0} {
  fail "$mode $corner has negative slack, see $report"
}
if {$slew_violations > 0} {
  fail "$mode $corner has $slew_violations pins above $max_slew ps of slew, see $slew_report"
}
puts "flat_timing: PASS $mode $corner"
exit 0
