# Static IR drop estimate at placement

set database $::env(GRID_DATABASE)
set sdc $::env(GRID_SDC)
set report $::env(GRID_REPORT)
set sources $::env(GRID_SOURCES)
set platform_dir $::env(PLATFORM_DIR)

# Read the typical corner, where power is judged, and the placed design
foreach library [concat $::env(TYPICAL_LIBRARIES) $::env(MACRO_LIBRARIES)] {
    read_liberty $library
}
read_db $database
read_sdc $sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Set one activity for both layouts compared
# The workload's activity needs a routed netlist, so the estimate takes a flat toggle rate on every input and
# register, and the drop is read as a ratio against a layout whose drop sign-off measured.
set_power_activity -global -activity 0.1
set_power_activity -input -activity 0.1

# Give each macro the specification's power at this clock
set block [ord::get_db_block]
foreach {pattern milliwatts} $::env(GRID_MACRO_MW) {
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
        }
    }
}

# Leave out the clock gates and tie cells
# With ideal clocks a gate drives all its registers' clock pins alone, and the power of that one net lands in one
# cell, which reads a local drop of over 100 mV. After the clock tree that power spreads over the tree's buffers.
# A tie cell never switches, though the flat activity would toggle its net.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] || [string match TIE* [[$inst getMaster] getName]]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
}

# Feed each rail from its bump points on M9, as sign-off does
set stream [open $report w]
set power [sta::design_power [sta::cmd_corner]]
puts $stream [format "total power %.2f mW" [expr {[lindex $power 3] * 1e3}]]
foreach net {VDD VSS} {
    set vsrc [file rootname $report]_$net.vsrc
    set file [open $vsrc w]
    foreach line [split [exec grep -A200 "^sources.$net" $sources] "\n"] {
        foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $line] {
            puts $file "$x, $y, 1.0, [expr {$net eq "VDD" ? 0.7 : 0.0}]"
        }
        if {[string match "\]*" $line]} {
            break
        }
    }
    close $file
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
    with_output_to_variable result {
        analyze_power_grid -net $net -vsrc $vsrc -voltage_file [file rootname $report]_$net.csv
    }
    puts $result
    # Take the worst pin from the voltage file, since the summary rounds to 1 mV
    set csv [open [file rootname $report]_$net.csv]
    gets $csv
    set drop -1.0
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields end]
        set pin_drop [expr {$net eq "VDD" ? 0.7 - $voltage : $voltage}]
        if {$pin_drop > $drop} {
            set drop $pin_drop
            set where "[lindex $fields 0] at ([lindex $fields 3], [lindex $fields 4])"
        }
    }
    close $csv
    if {$drop < 0} {
        error "grid estimate: no pin voltages for $net"
    }
    puts $stream [format "%s worst drop %.2f mV, %.3f%% of 0.7 V, %s" $net [expr {$drop * 1e3}] [expr {$drop / 0.7 * 100}] \
                      $where]
}
close $stream
puts "grid estimate: [string map {"\n" "; "} [string trim [exec cat $report]]]"
