# Herat-SAR finishing

source flow/common.tcl
source flow/backend.tcl

load_stage mend
set final_dir $build_dir/final
file mkdir $final_dir

# Fill the empty sites. Decap cells are left out, because their met1 and li1
# shapes were not seen by the router.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
progress "filled the empty sites"

# Check supplies, routing and antennas
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
if {![design_is_routed -verbose]} {
    error "finish: the design has unrouted nets"
}
check_antennas -report_file $final_dir/antennas.txt
check_stitched_constraints

# Write the layout and the netlist without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $physical $final_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $final_dir/${design}_power.v

# Write the abstract, then obstruct li1 to met4 over the whole outline and
# leave met5 to the supply pins, so that the chip's grid can reach them. The
# tool obstructs every occupied layer up to the rows' top only, and met5 too.
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
set die [[ord::get_db_block] getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set obstruction "  OBS\n"
foreach layer {li1 met1 met2 met3 met4} {
    append obstruction "    LAYER $layer ;\n      RECT $outline ;\n"
}
append obstruction "  END\n"
set lef [open $final_dir/$design.lef]
set text [read $lef]
close $lef
if {![regsub {  OBS\n.*?\n  END\n} $text $obstruction text]} {
    error "finish: the abstract LEF has no obstruction section"
}
set lef [open $final_dir/$design.lef w]
puts -nonewline $lef $text
close $lef
progress "wrote the database, DEF, netlists and LEF"

# Report the hold buffers and the area
report_hold_buffers $final_dir/hold_buffers.txt
report_design_area

# Stream the GDS with KLayout, merging the cell and SRAM layouts. The
# technology file names its LEFs relative to the DEF's folder, or the vias
# are lost.
set klayout_tech $final_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/sky130hd.lyt \
    --output $klayout_tech \
    --lef-files $tech_lef $cell_lef {*}[lmap master $sram_masters {string cat $sram_dir/lef/$master.lef}] \
    --reference-dir $final_dir
set layouts [list $platform_dir/gds/sky130_fd_sc_hd.gds {*}[lmap master $sram_masters {string cat $sram_dir/gds/$master.gds}]]
exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=$final_dir/$design.def \
    -rd in_files=[join $layouts] \
    -rd seal_file= \
    -rd out_file=$final_dir/$design.gds \
    -rd tech_file=$klayout_tech \
    -rd layer_map=$::env(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
progress "wrote $final_dir/$design.gds"

# Save a picture of the layout, without the power grid
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    save_image -width 1600 $final_dir/$design.png" false
