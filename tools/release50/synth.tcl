# Daleth-BVH synthesis

set top $::env(DESIGN_TOP)
set reports $::env(SYNTH_REPORTS)
set_thread_count $::env(SYNTH_THREADS)

# Read the cell libraries, macros last
puts "synthesis: reading [llength $::env(SYNTH_LIBS)] libraries"
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# Bar what the layout can't use
# DFFHQx4 and DFFLQx4 have no scan twin, and the SDF flops are swapped in by the scan script only. DFFASRHQNx1, which
# has none either, stays free for the reset synchronizers, the only registers with a clear, which no chain takes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* SDF*}

# Keep every register of the source
# The sign-off RTL check pairs registers by name, so none may be joined, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -G $parameter
}
puts "synthesis: reading [llength $::env(SYNTH_SOURCES)] sources with $::env(SYNTH_PARAMETERS)"
read_slang -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)
link_design $top

# Keep the clock gates of the wrappers, also one whose enable turns out constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *.u_cell]
puts "synthesis: keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

# Keep the revision bits' tie cells, which a metal-only ECO rewires
# Each drives its bit of the ID read mux, so the constant must not be folded into the mux.
set revision_ties [get_cells -hierarchical -filter "ref_name =~ TIE*" *.u_cell]
puts "synthesis: keeping [llength $revision_ties] revision tie cells"
set_dont_touch $revision_ties

# Read the constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
puts "synthesis: building"
synthesize -stages $::env(SYNTH_STAGES)
report_results > $reports/synth_results.txt

# Write the netlist and reports
write_netlist $::env(SYNTH_NETLIST)
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_timing.txt

# Count cells, flops and SLVT
set cells [get_cells *]
set flops 0
set slvt 0
foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[string match {DFF*} $master]} {
        incr flops
    }
    if {[string match {*_ASAP7_75t_SL} $master]} {
        incr slvt
    }
}
set total [llength $cells]
set share [format %.1f [expr {100.0 * $slvt / $total}]]
puts "synthesis: $total cells, $flops flops, $slvt SLVT ($share%)"

# Report the worst setup slack of each clock's registers
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set worst 1e30
    foreach pin [all_registers -clock $name -data_pins] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    puts "synthesis: worst slack at $name registers [format %.1f $worst] ps"
}
