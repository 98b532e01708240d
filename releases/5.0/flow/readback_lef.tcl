# Daleth-BVH read-back of the abstract

set flow_dir [file dirname [file normalize [info script]]]
set handoff_dir $::env(HANDOFF_DIR)
set readback_dir $::env(READBACK_DIR)
set design $::env(DESIGN_TOP)
file mkdir $readback_dir

# Read the technology and the block's abstract
read_lef $::env(TECH_LEF)
read_lef $handoff_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "readback: $design.lef holds no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "readback: %s.lef, %s is %.3f x %.3f um" $design $design [expr {double($width) / $dbu}] \
          [expr {double($height) / $dbu}]]

# Take the pin order and layers from the pin placement, with the bus widths of the abstract's own pins
set pin_names {}
foreach mterm [$master getMTerms] {
    lappend pin_names [$mterm getName]
}
set sheet [exec python3 -c "
import sys
sys.path.insert(0, '$flow_dir')
import pins
widths = pins.port_widths(sys.argv\[1:\])
print(' '.join(pins.expand(pins.NORTH_ORDER, widths)))
print(' '.join(pins.expand(pins.WEST_ORDER, widths)))
print(pins.NORTH_LAYER, pins.WEST_LAYER, pins.TOP_SIGNAL_LAYER)
" {*}$pin_names]
lassign [split $sheet \n] north_order west_order layers
lassign $layers north_layer west_layer top_signal_layer

set out [open $readback_dir/lef.txt w]
set failures 0
proc judge {passed text} {
    global out failures
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    puts $out [list $verdict $text]
    puts "readback: $verdict $text"
    if {!$passed} {
        incr failures
    }
}

# Sort the pins by edge and note their layers
set ports [open $readback_dir/ports_lef.txt w]
set north {}
set west {}
set astray {}
set supply {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply $name [list [$mterm getSigType] $shapes]
        continue
    }
    puts $ports [list $name [string tolower [$mterm getIoType]]]
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    if {[llength $shapes] == 1 && $y1 == $height && $layer eq $north_layer} {
        lappend north [list $name [expr {($x0 + $x1) / 2.0}]]
    } elseif {[llength $shapes] == 1 && $x0 == 0 && $layer eq $west_layer} {
        lappend west [list $name [expr {($y0 + $y1) / 2.0}]]
    } else {
        lappend astray "$name ([llength $shapes] shapes, first on $layer)"
    }
}
close $ports

# Check the sides and the order along each edge
set north_names [lmap pin [lsort -real -index 1 $north] {lindex $pin 0}]
set west_names [lmap pin [lsort -real -decreasing -index 1 $west] {lindex $pin 0}]
set text "every signal pin on the north edge on $north_layer or the west edge on $west_layer"
if {[llength $astray]} {
    append text ", not so: [lrange $astray 0 4]"
}
judge [expr {![llength $astray]}] $text
foreach edge {north west} {
    set placed [set ${edge}_names]
    set wanted [set ${edge}_order]
    set first [lsearch -exact -not [lmap a $placed b $wanted {expr {$a eq $b}}] 1]
    if {$first < 0} {
        judge 1 "$edge edge holds its [llength $wanted] pins in the sheet's order"
    } else {
        judge 0 "$edge edge breaks the sheet's order at position $first: [lindex $placed $first] stands where\
            [lindex $wanted $first] belongs ([llength $placed] pins, [llength $wanted] on the sheet)"
    }
}

# Check the supply pins: straps on M9 from the south edge to the north
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $supply $name]} {
        judge 0 "no supply pin $name"
        continue
    }
    lassign [dict get $supply $name] found shapes
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set straps [lsort -integer -unique [lmap shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$y0 != 0 || $y1 != $height} continue
        expr {$x0}
    }]]
    set widths [lsort -unique [lmap shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$y0 != 0 || $y1 != $height} continue
        format %.3f [expr {double($x1 - $x0) / $dbu}]
    }]]
    set pitches [lsort -unique [lmap a [lrange $straps 0 end-1] b [lrange $straps 1 end] {
        format %.3f [expr {double($b - $a) / $dbu}]
    }]]
    judge [expr {$found eq $use && $layers eq "M9" && [llength $straps] > 1}] \
        "$name is $found on $layers, [llength $straps] straps from edge to edge, $widths um wide at $pitches um"
}

# Check the obstructions: each signal layer closed over the whole die
set obstructed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        dict set obstructed $layer 1
    }
}
set open {}
for {set level 1} {$level <= $top_signal_layer} {incr level} {
    if {![dict exists $obstructed M$level]} {
        lappend open M$level
    }
}
set text "M1 to M$top_signal_layer obstructed over the whole die"
if {[llength $open]} {
    append text ", open: $open"
}
judge [expr {![llength $open]}] "$text (whole-die obstructions on [lsort [dict keys $obstructed]])"

close $out
puts "readback: abstract checks, $failures failed"
