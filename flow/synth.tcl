# Yosys synthesis of one level to ASAP7 at the slow corner
yosys -import

set level $::env(LEVEL)
set build $::env(BUILD)
set root [expr {[info exists ::env(ROOT)] ? $::env(ROOT) : [pwd]}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$root/build/views"}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build

# Liberty at SS
# The first Vt named gives the flops and the tie and buffer cells.
set vt_list [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "LVT RVT"}]
set vt_tags {LVT L RVT R SLVT SL}
set primary [dict get $vt_tags [lindex $vt_list 0]]
set lib_dir $platform/lib/NLDM
set std_libs {}
foreach vt $vt_list {
    lappend std_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib

set sram_libs {}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_256x32} {
    set path $views/$macro.lib
    if {![file exists $path]} {
        error "synth: missing SRAM view $path (make views)"
    }
    lappend sram_libs $path
}

read_liberty -lib -overwrite -setattr liberty_cell {*}$std_libs {*}$sram_libs

# Cells kept out of mapping
# DFFHQx4 has no scan twin. Scan and clock gate cells are placed by the
# scan step and the am_clock_gate wrapper, never by the mapper.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# RTL
source [file join [file dirname [info script]] rtl_files.tcl]
set slang_args [list -j 4 -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $level]
if {$level eq "am_top"} {
    lappend slang_args --blackboxed-module am_slice --blackboxed-module am_converter
}
read_slang {*}$slang_args {*}[rtl_files $level $root]
setattr -unset init
hierarchy -check -top $level

# read_slang hands the partition instances their parameters and even the
# genvars of their generate loops. The netlist must not override anything,
# and OpenSTA cannot read parameters on a black box, so all are dropped.
if {$level eq "am_top"} {
    set text [tee -q -s result.string dump t:am_slice t:am_converter]
    foreach {-> name} [regexp -all -inline {parameter \\(\S+)} $text] {
        setparam -unset $name t:am_slice t:am_converter
    }
}

# Registers as written
# Flat synthesis would merge the copies that the RTL places next to each
# lane's macros into one flop for the whole slice. keep holds every RTL
# register until the flops are mapped, and unused ones go after that.
yosys proc
setattr -set keep 1 {*}{t:$dff t:$adff t:$sdff t:$dffe t:$adffe t:$sdffe t:$sdffce t:$aldff t:$dffsr}

# Generic synthesis, flat within the level
# The early ABC pass and the kit's full-adder map are left out, because
# both give slower adders on ASAP7 than the Liberty mapping below. -nordff
# stops a FIFO's read pointer from being copied into its read port.
synth -top $level -flatten -noabc -nordff -run :fine
synth -top $level -flatten -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
chformal -remove
delete t:\$print

# Register names
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
setattr -unset keep t:DFF*
opt
setundef -zero

# Delay mapping against the clock period
set period_ps [expr {[info exists ::env(CLOCK_PERIOD_PS)] ? $::env(CLOCK_PERIOD_PS) : 943}]
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
# Four BUFx2 inputs, in fF
puts $handle "set_load 3.898"
close $handle

set abc_round {&st; &syn2; &if -g -K 6; &synch2; &nf}
set abc_script "+&get -n; &st; &dch; &nf"
for {set round 0} {$round < 4} {incr round} {
    append abc_script "; $abc_round"
}
append abc_script "; &put; buffer -c; topo; stime -c; upsize -c; dnsize -c"

set lib_args {}
foreach lib [concat $std_libs $sram_libs] {
    lappend lib_args -liberty $lib
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $period_ps

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# Reports
tee -o $build/1_synth_check.txt check
check -assert -mapped
set stat_text [tee -q -o $build/1_synth_stat.txt -s result.string stat {*}$lib_args]

proc count_cells {selection} {
    set text [tee -q -s result.string select -count {*}$selection]
    return [lindex [regexp -inline {\d+} $text] 0]
}
set all [count_cells {t:*}]
set buffers [count_cells {t:BUF* t:HB*}]
set ties [count_cells {t:TIE*}]
set macro_area 0.0
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_256x32} {
    set count [count_cells t:$macro]
    set macro_area [expr {$macro_area + $count * [rtlil::get_attr -mod -string $macro area]}]
}
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $stat_text -> area

set summary $build/1_synth_cells.txt
set handle [open $summary w]
puts $handle "level          $level"
puts $handle "vt             $vt_list"
puts $handle "cells          $all"
puts $handle "logic_cells    [expr {$all - $buffers - $ties}]"
puts $handle "flops          [count_cells {t:DFF* t:SDF*}]"
puts $handle "buffers        $buffers"
puts $handle "inverters      [count_cells t:INV*]"
puts $handle "ties           $ties"
puts $handle "clock_gates    [count_cells t:ICG*]"
puts $handle "srams          [count_cells t:fake*]"
puts $handle "partitions     [count_cells {t:am_slice t:am_converter}]"
puts $handle "slvt_cells     [count_cells t:*_ASAP7_75t_SL]"
puts $handle "cell_area_um2  [format %.1f [expr {$area - $macro_area}]]"
puts $handle "sram_area_um2  [format %.1f $macro_area]"
close $handle
puts [exec cat $summary]

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
