# Partition abstract: LEF from the database and a Liberty view of one corner
# One corner a session, because with both loaded every view would get the
# slow corner's clock-to-output. The SDC is read with ::timing_views set, so
# that no driving cell is folded into the arcs.

source flow/lib/common.tcl
source flow/$level/setup.tcl

set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
set out_dir $build_dir/abstract
file mkdir $out_dir

read_libraries [list $corner]
read_db $build_dir/$stage.odb
set ::timing_views 1
read_constraints
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib.tmp
file rename -force $out_dir/${level}_$corner.lib.tmp $out_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef.tmp
  file rename -force $out_dir/$level.lef.tmp $out_dir/$level.lef
}
