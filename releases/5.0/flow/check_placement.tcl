# Placement checks

set results $::env(RESULTS_DIR)
set failures {}

# Load the placed design
foreach library [concat $::env(SLOW_LIBRARIES) $::env(MACRO_LIBRARIES)] {
    read_liberty $library
}
read_db $results/3_place.odb
set block [ord::get_db_block]
puts "placement check: $results/3_place.odb, [llength [$block getInsts]] instances"

# Read the constraints, which print nothing unless a name matches nothing
with_output_to_variable messages { read_sdc $::env(FUNC_SDC) }
if {[string trim $messages] ne ""} {
    puts $messages
    lappend failures "constraints that match nothing"
}

# Find unconstrained endpoints, unclocked registers and ports without a budget
with_output_to_variable messages { check_setup -verbose }
if {[string trim $messages] ne ""} {
    puts $messages
    lappend failures "gaps in the constraints"
}

# Check each macro: fixed, inside the core, on the grid, upright or mirrored, apart from the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend macros $instance
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    lassign [$macro getLocation] x y
    if {![$macro isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$macro getOrient] ni {R0 MY MX R180}} {
        lappend failures "macro $name is turned [$macro getOrient]"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}
puts "placement check: [llength $macros] macros"

# Check that every supply pin is on a supply net of its kind
set unconnected 0
foreach instance [$block getInsts] {
    foreach pin [$instance getITerms] {
        set kind [[$pin getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$unconnected < 10} {
                puts "placement check: [$instance getName]/[[$pin getMTerm] getName] is not on a $kind net"
            }
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    lappend failures "$unconnected supply pins unconnected"
}

# Check that every supply net has its grid
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
        lappend failures "supply net [$net getName] has no grid"
    }
}

# Report
foreach failure $failures {
    puts "placement check: FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "placement check: passed"
