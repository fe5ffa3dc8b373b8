# Session setup shared by every stage and level

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set views_dir $::env(VIEWS_DIR)
set variant $::env(VARIANT)

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

proc snap {value step {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Kit files
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {RVT R LVT L SLVT SL}
set stdcell_corners {slow SS fast FF}
set sram_macros {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32}

proc stdcell_libs {vt process} {
  set dir $::platform_dir/lib/NLDM
  return [list \
    $dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
}

proc stdcell_lef {vt} {
  set tag [dict get $::vt_tags $vt]
  return $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Liberty and LEF for both corners
# The SRAMs have only a typical view, so the same build copy serves both
# corners and their derate comes from the SDC.
proc read_libraries {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get $::stdcell_corners $corner]
    foreach vt $::env(VT_LIST) {
      foreach lib [stdcell_libs $vt $process] {
        read_liberty -corner $corner $lib
      }
    }
    foreach master $::sram_macros {
      read_liberty -corner $corner $::views_dir/$master.lib
    }
    foreach lib [env_list BLOCK_LIBS_[string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
  }

  read_lef $::tech_lef
  foreach vt $::env(VT_LIST) {
    read_lef [stdcell_lef $vt]
  }
  foreach master $::sram_macros {
    read_lef $::platform_dir/lef/$master.lef
  }
  foreach lef [env_list BLOCK_LEFS] {
    read_lef $lef
  }
}

# Partition abstracts, given to the top only
proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# Constraints and parasitics estimate
# A constraint that matches nothing stops the flow.
proc read_constraints {} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(SDC_FUNC)} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  if {[regexp -line {^\[WARNING STA-[0-9]+\] .*not found.*$} $text line]} {
    utl::error FLW 151 "$::env(SDC_FUNC) names an object that does not exist: $line"
  }

  # Scan controls stay free in the flow
  # The SDC holds them at 0 for sign-off's functional mode. Held here too,
  # repair left the scan_en net of 2,500 loads unbuffered (99 ns of slew) and
  # skipped hold on the shift paths.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_input_delay 0 -clock [get_clocks core_clk] [get_ports {scan_en scan_mode}]
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Needs the tracks
proc set_routing_limits {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_clock_layer
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer \
    $::routing_adjustment
}

# After the tree, port budgets count from its arrivals
proc open_stage {name {clock_tree_built 0}} {
  read_libraries
  read_db $::build_dir/$name.odb
  set ::clock_tree_built $clock_tree_built
  read_constraints
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_routing_limits
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb.tmp
  file rename -force $::build_dir/$name.odb.tmp $::build_dir/$name.odb
}

# Every endpoint and port constrained
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[regexp -line {^Warning: There (is|are) .*$} $text line]} {
    utl::error FLW 152 "Constraints incomplete: $line"
  }
}

# Cells the resizer may not pick
# DFFHQx4 has no scan twin, and ICG and SDF cells are placed by synthesis and
# scan insertion only.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}
