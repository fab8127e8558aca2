# Herat-SAR detailed routing

source flow/common.tcl
source flow/backend.tcl
source flow/macro_paths.tcl
source flow/extract.tcl

# Detailed routing is most of the run: it takes twelve threads, pinned, so
# that a rerun repeats exactly
set_thread_count 12

# Count port delays from the mean register arrival of the built tree
set ::clock_tree_built 1
load_stage route $build_dir/route/${design}_global.odb
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
free_scan_enable

# Route in detail, on the layers that load_stage set
detailed_route \
    -output_drc $build_dir/route/drc.rpt \
    -output_maze $build_dir/route/maze.log \
    -drc_report_iter_step 10 \
    -verbose 1
progress "routed in detail"

# Repair the antennas that the routed wires show, and route again
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
    detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $build_dir/route/antennas.txt

# Count the router's violations
set violations [drt::detailed_route_num_drvs]
puts "route: $violations detailed-route violations"
if {![design_is_routed]} {
    error "route: the design has unrouted nets"
}
report_design_area

write_db $build_dir/route/$design.odb
progress "wrote $build_dir/route/$design.odb"

# Extract both corners for the engineering change, and report the detailed
# route's timing on them, in the functional mode
extract_corners $build_dir/route/$design
read_corner_spefs $build_dir/route/$design
report_slack_table $build_dir/route/slack.txt
report_macro_paths $build_dir/route/macro_paths.txt
report_clock_arrivals $build_dir/route/clock_arrivals.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route/electrical.txt
progress "extracted and timed the detailed route"
