# Detailed route of a routed database after an ECO
#
# On a routed database the detailed router keeps the wires of the nets that
# the ECO did not touch, and reaches their pins through those wires. Once a
# later pass rips such a net up near a marker, a pin without an access
# point of its own stops the run with DRT-1231. R28's top stopped so in its
# ECO stage on the scan enable pin of u_regs.cfg_wdata[31], a flop that the
# repair had not moved, on a net (net4754) that was not routed again.
# Routed again with that net's wire destroyed, the same ECO then stayed at
# 98 markers from its 4th to its 20th pass, in the north and south bands
# between nets that it had not touched, where R26's ECO had reached none.
#
# The routed database was then opened in a session of its own, every signal
# wire destroyed and the block routed again from its guides: 0 markers in
# five passes. The same full route in the ECO stage's own session, after
# its two attempts, stayed at the same 98 markers, so it runs in a session
# of its own here too.
#
# eco_detailed_route runs detailed_route; where it stops with DRT-1231 it
# destroys the wire of the named pin's net, which the next call routes whole
# from its guides, and runs it again, at most eco_route_attempts times in
# all. Any other error, a pin named twice or a pin that cannot be found
# stops the stage as before. eco_full_reroute, called once the stage has
# saved its database, does nothing if the stage's last route left no
# marker; otherwise flow/lib/full_reroute.tcl, in a session of its own,
# destroys every signal wire of the saved database, routes it again from
# the guides that global routing left in it, and writes it (and the DEF)
# back. Markers that remain then are left to the stage's log and sign-off.
#
# A level that sets eco_full_on_access_error takes the full route at the
# first DRT-1231 instead of the further attempts. At the base top these
# attempts never ended clean: R28's second stayed at 98 markers, and R32's
# (as R31's) stopped again with DRT-1231 on another net and its third stayed
# at 1,096 markers from its 2nd pass to its 20th, in the north band. Each
# attempt's first two passes walk the whole block (12 minutes each at 12
# threads in R32), and R32's two further attempts took 65 minutes before
# its full route began. The full route from the guides ended R28's at 0
# markers. The full route runs as before, in its own session with the
# attempts, since there every signal wire is new.

if {![info exists eco_route_attempts]} {
  set eco_route_attempts 4
}

proc eco_detailed_route_attempts {args} {
  global eco_route_attempts
  set block [ord::get_db_block]
  set named {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message options]
    set output [utl::teeStringEnd]
    if {!$failed} {
      if {$attempt > 1} {
        puts "eco_detailed_route: routed on attempt $attempt; wires destroyed on [join $named {, }]"
      }
      return
    }
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
      return -options $options $message
    }
    if {$attempt >= $eco_route_attempts} {
      error "eco_detailed_route: DRT-1231 again on $inst_name/$pin_name after $attempt attempts"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco_detailed_route: DRT-1231 names $inst_name, which the database does not hold"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_detailed_route: DRT-1231 names $inst_name/$pin_name, which has no net"
    }
    set net [$iterm getNet]
    set net_name [$net getName]
    if {$net_name in $named} {
      error "eco_detailed_route: DRT-1231 again on net $net_name ($inst_name/$pin_name) after its wire was destroyed"
    }
    lappend named $net_name
    set wire [$net getWire]
    set had_wire [expr {$wire ne "NULL"}]
    if {$had_wire} {
      odb::dbWire_destroy $wire
    }
    puts "eco_detailed_route: attempt $attempt stopped with DRT-1231 on $inst_name/$pin_name; net $net_name (wire [expr {$had_wire ? "destroyed" : "absent"}]) is routed whole in attempt [expr {$attempt + 1}]"
  }
}

proc eco_detailed_route {args} {
  if {[info exists ::eco_full_on_access_error] && $::eco_full_on_access_error} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message options]
    set output [utl::teeStringEnd]
    if {!$failed} {
      set ::eco_route_markers [detailed_route_num_drvs]
      return
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      return -options $options $message
    }
    puts "eco_detailed_route: stopped with DRT-1231 on $pin; the block is routed again from its guides once the stage is saved"
    set ::eco_route_markers access
    return
  }
  eco_detailed_route_attempts {*}$args
  set ::eco_route_markers [detailed_route_num_drvs]
}

# The result of the stage's last ECO route, for its log. detailed_route_num_drvs
# stops with DRT-0002 after a route that DRT-1231 ended.
proc eco_route_result {} {
  if {$::eco_route_markers eq "access"} {
    return "route stopped at DRT-1231"
  }
  return "$::eco_route_markers router violations"
}

proc eco_full_reroute {stage {def ""}} {
  if {![info exists ::eco_route_markers] || $::eco_route_markers == 0} {
    return
  }
  set markers $::eco_route_markers
  if {$markers eq "access"} {
    set kept "stopped at DRT-1231"
  } else {
    set kept "kept $markers markers"
  }
  puts "eco_full_reroute: $stage $kept; every signal net is routed again from its guides in a session of its own (logs/$stage.full.log)"
  set log $::build_dir/logs/$stage.full.log
  exec env REROUTE_DB=$::build_dir/$stage.odb REROUTE_DEF=$def \
    REROUTE_DRC=[report_dir]/$stage.full.drc.rpt \
    openroad -no_init -no_splash -exit flow/lib/full_reroute.tcl >& $log
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp -line {^full_reroute: \d+ router violations .*$} $text line]} {
    error "eco_full_reroute: $log has no result line"
  }
  puts $line
}
