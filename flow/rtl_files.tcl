# RTL files of each level, package first (tclsh flow/rtl_files.tcl LEVEL prints them)

proc rtl_files {level {root .}} {
    set directory [file join $root rtl]
    set package [file join $directory am_pkg.sv]

    # The top reads every file: slang needs the modules below the partitions
    # to exist even though it elaborates nothing inside a black box.
    # Behavioural SRAM models in rtl/macros/ are never read.
    if {$level eq "am_top"} {
        set files [list $package]
        foreach path [lsort [glob -directory $directory *.sv]] {
            if {$path ne $package} {
                lappend files $path
            }
        }
        return $files
    }

    set patterns(am_slice) {
        am_slice*.sv am_lane*.sv
        am_bitmap_ram.sv am_pattern_ram.sv am_clock_gate.sv
    }
    set patterns(am_converter) {
        am_conv*.sv
        am_map_ram.sv
    }
    if {![info exists patterns($level)]} {
        error "rtl_files: unknown level '$level'"
    }
    set files [list $package]
    foreach pattern $patterns($level) {
        foreach path [lsort [glob -nocomplain -directory $directory $pattern]] {
            if {$path ne $package && $path ni $files} {
                lappend files $path
            }
        }
    }
    return $files
}

if {[info exists argv0] && [file tail $argv0] eq "rtl_files.tcl"} {
    set root [expr {[llength $argv] > 1 ? [lindex $argv 1] : "."}]
    puts [join [rtl_files [lindex $argv 0] $root] " "]
}
