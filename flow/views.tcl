set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
source flow/views_corner.tcl

read_db build/flow/final.odb

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
file mkdir $views
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/aalborg_fmt_$mode.sdc
}

# The test modes need their constraints only.
if {$mode ne "func"} {
  exit
}

# PARASITICS
# The kit's extraction rules with its cut resistances, as sign-off and the
# sixth ECO round read them (flow/extract_signoff.tcl), and each corner's
# capacitance scaled as sign-off scales it: x1.12 slow, x1.0 typical, x0.88
# fast (flow/spef_scale.py). The rules hold one process corner.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set nominal build/flow/views_${corner}_nominal.spef
write_spef $nominal
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
puts [exec python3 flow/spef_scale.py $nominal $factor $views/aalborg_fmt_$corner.spef]
file delete $nominal
read_spef $views/aalborg_fmt_$corner.spef

# TIMING MODEL
# The model writer's own model; flow/liberty_merge.py completes it with the
# arcs of flow/views_ports.tcl into the corner's view.
write_timing_model -library_name aalborg_fmt_$corner build/flow/views_${corner}_base.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/aalborg_fmt.lef
}
