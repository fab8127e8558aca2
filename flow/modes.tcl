# Herat-SAR mode switching inside one session

# Time one mode: clear the session's constraints and read the mode's. In the
# functional mode the scan enable is timed as a core input, as in every
# stage. Parasitics are to be estimated or read again afterwards, since
# clearing the constraints clears them too.
proc use_mode {mode} {
    global sdc_file
    sta::clear_sta
    # The port-budget helper refuses a second input delay with a reference
    # pin on a port; the cleared constraints hold none
    set ::clock_arrival::referenced {}
    if {$mode eq "func"} {
        read_constraints $sdc_file
        set scan_ports [get_ports {scan_mode scan_en}]
        unset_case_analysis $scan_ports
        set_input_delay -clock core_clk 0.0 $scan_ports
        set_propagated_clock [all_clocks]
        free_scan_enable
    } else {
        read_constraints constraints/$mode.sdc
        set_propagated_clock [all_clocks]
    }
    set_parasitics
}
