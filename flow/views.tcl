# Herat-SAR parasitics and timing views

source flow/common.tcl
source flow/backend.tcl
source flow/macro_paths.tcl
source flow/extract.tcl

# Load one corner alone. With two loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the next level.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set final_dir $build_dir/final
read_db $final_dir/$design.odb
read_timing_views
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# Extract with the corner's rules and the kit's cut resistances
extract_corners $final_dir/$design
read_corner_spefs $final_dir/$design
progress "extracted the $corner parasitics"

# Report timing on the extracted parasitics, in the functional mode as the
# SDC gives it
report_slack_table $final_dir/slack_$corner.txt
report_macro_paths $final_dir/macro_paths_$corner.txt
report_clock_arrivals $final_dir/clock_arrivals_$corner.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 \
    > $final_dir/worst_setup_paths_$corner.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $final_dir/worst_hold_paths_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/electrical_$corner.txt

# Write the functional constraints of this corner, with the reference pins resolved
write_sdc -no_timestamp $final_dir/${design}_$corner.sdc

# Write the model without the ports' driving cells, which it would otherwise
# count into every arc, and without source latency
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $final_dir/${design}_$corner.lib
progress "wrote the $corner timing model"
