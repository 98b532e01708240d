# Daleth-BVH final views

set flow_dir [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set platform_dir $::env(PLATFORM_DIR)
set design $::env(DESIGN_TOP)
file mkdir $reports_dir
set start_time [clock seconds]
set_thread_count [expr {min(4, $::env(THREADS))}]
source $flow_dir/session.tcl
source $flow_dir/clock_report.tcl

# Read the routed stage after its ECO
set ::clock_tree_built 1
layout_open $results_dir/5_eco.odb

# Write the final database and DEF
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def

# Write the netlist without the fill and tap cells
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $results_dir/6_final.v

# Write each mode's constraints as the layout resolves them
# write_sdc names the slow library in every set_driving_cell, which stops a reader that has loaded only the fast
# corner. Take the library out, so that the cell is found in whichever corner is loaded.
foreach mode $layout_modes {
    set sdc_file $results_dir/6_final_$mode.sdc
    write_sdc -mode $mode $sdc_file
    set stream [open $sdc_file]
    set text [read $stream]
    close $stream
    regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
    set stream [open $sdc_file w]
    puts -nonewline $stream $text
    close $stream
}

# Write the abstract
# Every layer that the block uses is closed over the die, M8 and M9 with the supply straps too, so the top meets the
# block only at its pins.
write_abstract_lef -bloat_occupied_layers $results_dir/6_final.lef

# Extract and write the parasitics
# The kit has one set of extraction rules, so one extraction serves both corners' files.
set step_time [clock seconds]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $layout_corners {
    write_spef $results_dir/6_final_$corner.spef
}
read_spef $results_dir/6_final_slow.spef
puts "final: parasitics in [expr {[clock seconds] - $step_time}] s"

# Report timing, clocks and size
layout_report_slack 6_final
clock_report 6_final
report_design_area
report_cell_usage -file $reports_dir/6_final_cells.json

# Write the constraints for the timing models, without the port drivers
# A driving cell on the clock port would be counted into every arc of the models. They are taken from the resolved
# functional constraints, which read no file outside the hand-off.
set source [open $results_dir/6_final_func.sdc]
set model [open $results_dir/6_final_model.sdc w]
while {[gets $source line] >= 0} {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $model $line
    }
}
close $source
close $model
puts "final: done in [expr {[clock seconds] - $start_time}] s"
