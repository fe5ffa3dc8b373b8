# Scan insertion by odb: scan flop swap, then chain stitching by placement

proc scan_find_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Swap every DFFHQNx<n> for SDFHx<n> of the same Vt and tie SE to scan_en.
# swapMaster refuses masters with more pins, so each flop is rebuilt under
# its own name with its nets, place and orientation.
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_find_port_net $block scan_en]

    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
            if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
                lappend kept $master_name
            }
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "scan: no SDFHx${drive}_ASAP7_75t_$vt in the loaded LEF"
        }

        set name [$inst getName]
        set status [$inst getPlacementStatus]
        set origin [$inst getOrigin]
        set orient [$inst getOrient]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $scan_inst setOrient $orient
            $scan_inst setOrigin {*}$origin
            $scan_inst setPlacementStatus $status
        }
        incr swapped
    }

    set counts {}
    foreach master $kept {
        dict incr counts $master
    }
    puts "scan: $swapped flops swapped for SDFH"
    dict for {master count} $counts {
        puts "scan: $count $master left off the chains"
    }
    foreach master [dict keys $counts] {
        if {![string match DFFASRHQN* $master]} {
            error "scan: $master has no scan twin and is not a reset synchronizer flop"
        }
    }
    return $swapped
}

# Clock root of a flop: follow its clock pin through buffers, inverters and
# clock gates up to a port.
proc scan_clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Chain counts of a level from the package, in port order
proc scan_chain_plan {level package} {
    set handle [open $package]
    set text [read $handle]
    close $handle
    foreach name {SLICE_SCAN_CHAINS CONV_SCAN_CHAINS TOP_CORE_SCAN_CHAINS TOP_AXI_SCAN_CHAINS} {
        if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value]} {
            error "scan: $name not found in $package"
        }
        set chains($name) $value
    }
    switch -- $level {
        am_slice {return [list core_clk $chains(SLICE_SCAN_CHAINS)]}
        am_converter {return [list core_clk $chains(CONV_SCAN_CHAINS)]}
        am_top {return [list core_clk $chains(TOP_CORE_SCAN_CHAINS) axi_clk $chains(TOP_AXI_SCAN_CHAINS)]}
    }
    error "scan: unknown level $level"
}

# Serpentine order over bands of the core, alternating direction.
# Unplaced flops keep name order.
proc scan_order {insts} {
    set placed 1
    foreach inst $insts {
        if {![$inst isPlaced]} {
            set placed 0
            break
        }
    }
    if {!$placed} {
        set named {}
        foreach inst $insts {
            lappend named [list [$inst getName] $inst]
        }
        set ordered {}
        foreach item [lsort -dictionary -index 0 $named] {
            lappend ordered [lindex $item 1]
        }
        return $ordered
    }

    # Band height gives each band about two flops across its own height,
    # which keeps the path close to the shortest for an even spread.
    set block [ord::get_db_block]
    set area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy]}]
    set band [expr {max(1, int(sqrt(2.0 * $area / [llength $insts])))}]
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Net that drives a chain's first SI: the port's own net, or the output of
# the port buffer when the flow has put one on it.
proc scan_head_net {block name} {
    set net [scan_find_port_net $block $name]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "${name}_buffered"]
            }
            return [$output getNet]
        }
    }
    return $net
}

# Free a scan_out port, or the input of its port buffer, from the RTL's tie
# or an earlier chain, and return the terminal to connect the chain to.
# Ties and buffers left without loads are removed.
proc scan_free_port {bterm} {
    set net [$bterm getNet]
    set target $bterm
    if {$net ne "NULL" && [$net getBTermCount] == 1 && [$net getITermCount] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set target [$inst findITerm A]
            set net [$target getNet]
        }
    }
    if {$net eq "NULL"} {
        return $target
    }
    $target disconnect

    while {[$net getBTermCount] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(TIE|BUF)} $master]} {
            break
        }
        set next "NULL"
        if {[string match BUF* $master]} {
            set next [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    return $target
}

proc scan_stitch {level report {package rtl/am_pkg.sv}} {
    set limit 256
    set block [ord::get_db_block]

    # Scan flops by clock domain
    array set domain {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set root [scan_clock_root [$inst findITerm CLK]]
        if {$root eq ""} {
            error "scan: no clock port found behind [$inst getName]"
        }
        lappend domain($root) $inst
    }

    set lines [list [format "%-6s %-9s %6s  %-40s %s" chain domain length first last]]
    set port 0
    set over 0
    foreach {clock chains} [scan_chain_plan $level $package] {
        if {![info exists domain($clock)]} {
            set domain($clock) {}
        }
        set flops [scan_order $domain($clock)]
        unset domain($clock)
        set total [llength $flops]
        if {$total > $chains * $limit} {
            puts "scan: WARNING $level has $total $clock flops, more than $chains chains of $limit"
            set over 1
        }

        # Balanced chain lengths
        set start 0
        for {set chain 0} {$chain < $chains} {incr chain} {
            set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
            set members [lrange $flops $start [expr {$start + $length - 1}]]
            incr start $length

            set previous [scan_head_net $block "scan_in\[$port\]"]
            foreach inst $members {
                set si [$inst findITerm SI]
                if {[$si getNet] ne "NULL"} {
                    $si disconnect
                }
                $si connect $previous
                set qn [$inst findITerm QN]
                set previous [$qn getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                    $qn connect $previous
                }
            }
            set out [$block findBTerm "scan_out\[$port\]"]
            if {$out eq "NULL"} {
                error "scan: no port scan_out\[$port\]"
            }
            [scan_free_port $out] connect $previous

            set first [expr {$length ? [string map {\\ {}} [[lindex $members 0] getName]] : "-"}]
            set last [expr {$length ? [string map {\\ {}} [[lindex $members end] getName]] : "-"}]
            lappend lines [format "%-6d %-9s %6d  %-40s %s" $port $clock $length $first $last]
            incr port
        }
    }
    foreach clock [array names domain] {
        error "scan: [llength $domain($clock)] scan flops on clock $clock, which has no chains"
    }

    set handle [open $report w]
    puts $handle [join $lines \n]
    if {$over} {
        puts $handle "\nWARNING: flops exceed chains x $limit"
    }
    close $handle
    puts [join $lines \n]
    return $port
}

# Stand-alone run on the synthesized netlist
# The flow calls scan_swap at the floorplan and scan_stitch after global
# placement. Here both run on the unplaced netlist, so chains take name order.
if {[info exists ::env(SCAN_NETLIST)]} {
    set level $::env(LEVEL)
    set build $::env(BUILD)
    set platform $::env(FLOW_HOME)/platforms/asap7
    set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_256x32} {
        read_lef $platform/lef/$macro.lef
        read_liberty $views/$macro.lib
    }
    if {[info exists ::env(BLOCK_LEFS)]} {
        foreach lef $::env(BLOCK_LEFS) {
            read_lef $lef
        }
    }
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                       OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                       SEQ_%s_SS_nldm_220123.lib} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
        }
    }

    read_verilog $::env(SCAN_NETLIST)
    link_design $level
    scan_swap
    scan_stitch $level $build/scan_chains.txt

    write_db $build/2_scan.odb
    write_verilog $build/2_scan.v
}
