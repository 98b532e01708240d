# Daleth-BVH read-back, views against each other

set readback_dir [lindex $argv 0]
set corners {slow fast}

# Tolerance of a model figure against the flat timing, in ps
# A model that reads a port better than the flat block can hide a hold miss at the top. Hold it to half of the
# layout's 10 ps hold margin, whose other half covers the top's flat timing, which reads hold 4 to 6 ps worse than the
# block alone. A model that reads a port worse costs the top only slack, and may do so by up to 10 ps, 1.1% of the
# clk period.
set optimistic_limit 5.0
set pessimistic_limit 10.0

set failures 0
proc judge {passed text} {
    global failures
    puts "readback: [expr {$passed ? "PASS" : "FAIL"}] $text"
    if {!$passed} {
        incr failures
    }
}

proc read_lines {file} {
    if {![file exists $file]} {
        error "readback: $file is missing"
    }
    set stream [open $file]
    set lines [lmap line [split [read $stream] \n] {expr {[string trim $line] eq "" ? [continue] : $line}}]
    close $stream
    return $lines
}

proc group_of {port} {
    regsub {\[\d+\]$} $port {} group
    return $group
}

# Compare the ports of the netlist, the abstract and the models
proc read_ports {file} {
    set ports {}
    foreach line [read_lines $file] {
        dict set ports [lindex $line 0] [lindex $line 1]
    }
    return $ports
}

proc port_widths {ports} {
    set widths {}
    dict for {port direction} $ports {
        dict lappend widths [group_of $port] $direction
    }
    return [dict map {group directions} $widths {list [llength $directions] [lsort -unique $directions]}]
}

set views [list netlist [read_ports $readback_dir/ports_netlist.txt] lef [read_ports $readback_dir/ports_lef.txt]]
foreach corner $corners {
    lappend views liberty_$corner [read_ports $readback_dir/ports_liberty_$corner.txt]
}
set reference [dict get $views netlist]
puts "readback: netlist has [dict size $reference] ports in [dict size [port_widths $reference]] groups"
dict for {view ports} $views {
    if {$view eq "netlist"} continue
    set missing [lmap port [dict keys $reference] {expr {[dict exists $ports $port] ? [continue] : $port}}]
    set extra [lmap port [dict keys $ports] {expr {[dict exists $reference $port] ? [continue] : $port}}]
    set turned [lmap port [dict keys $reference] {
        expr {[dict exists $ports $port] && [dict get $ports $port] ne [dict get $reference $port] ? $port : [continue]}
    }]
    set widths [port_widths $ports]
    set wrong [lmap {group width} [port_widths $reference] {
        expr {[dict exists $widths $group] && [dict get $widths $group] eq $width ? [continue] : $group}
    }]
    set text "$view against the netlist: [dict size $ports] ports"
    foreach {label names} [list missing $missing extra $extra "other direction" $turned "other width" $wrong] {
        if {[llength $names]} {
            append text ", $label [llength $names] ([lrange $names 0 2])"
        }
    }
    judge [expr {![llength $missing] && ![llength $extra] && ![llength $turned] && ![llength $wrong]}] $text
}

# Take the abstract's own checks
foreach line [read_lines $readback_dir/lef.txt] {
    lassign $line verdict text
    judge [expr {$verdict eq "PASS"}] "abstract: $text"
}

# Compare each port's slack in the top with the flat block
# Both sessions apply the same budgets and drivers, so the difference of a port's slacks is the error of its model
# figure: the setup or hold at an input, or the late or early clock to output. A path that the block bounds by
# set_max_delay -ignore_clock_latency (resets, crossings) is listed apart, since a model arc counts from the clock pin
# through the block's tree and can't leave that latency out.
proc read_figures {file} {
    set figures {}
    foreach line [read_lines $file] {
        switch [lindex $line 0] {
            slack {dict set figures slack [lindex $line 1] [lindex $line 2] [lrange $line 3 4]}
            latency {dict set figures latency [lindex $line 1] [lrange $line 2 3]}
            annotation {dict set figures annotation [lrange $line 2 3]}
        }
    }
    return $figures
}

set names {max,input "setup at input" min,input "hold at input" max,output "clock to output, late"
    min,output "clock to output, early"}
set table {}
foreach corner $corners {
    set flat [read_figures $readback_dir/flat_$corner.txt]
    set model [read_figures $readback_dir/model_$corner.txt]
    lassign [dict get $flat annotation] count unread
    judge [expr {$count == 0}] "$corner parasitics: $count loaded nets without them [lrange $unread 0 2]"
    set rows {}
    dict for {port sides} [dict get $flat slack] {
        set direction [dict get $reference $port]
        dict for {side flat_figure} $sides {
            lassign $flat_figure flat_slack kind
            set model_slack [lindex [dict get $model slack $port $side] 0]
            set key [list [group_of $port] $side,$direction $kind]
            if {$flat_slack eq "none" && $model_slack eq "none"} continue
            if {$flat_slack eq "none" || $model_slack eq "none"} {
                dict lappend rows $key [list $port $flat_slack $model_slack untimed]
                continue
            }
            dict lappend rows $key [list $port $flat_slack $model_slack [expr {$model_slack - $flat_slack}]]
        }
    }
    dict for {key members} $rows {
        lassign $key group kind bound
        set untimed [lmap member $members {expr {[lindex $member 3] eq "untimed" ? [lindex $member 0] : [continue]}}]
        set timed [lmap member $members {expr {[lindex $member 3] eq "untimed" ? [continue] : $member}}]
        if {[llength $untimed]} {
            judge 0 "$corner $group, [dict get $names $kind]: timed in one view only at [lrange $untimed 0 2]"
        }
        if {![llength $timed]} continue
        set flat_worst [tcl::mathfunc::min {*}[lmap member $timed {lindex $member 1}]]
        set model_worst [tcl::mathfunc::min {*}[lmap member $timed {lindex $member 2}]]
        set errors [lmap member $timed {lindex $member 3}]
        set high [tcl::mathfunc::max {*}$errors]
        set low [tcl::mathfunc::min {*}$errors]
        set within [expr {$high <= $optimistic_limit && $low >= -$pessimistic_limit}]
        if {$bound eq "bound"} {
            set verdict "bound, not modelled"
        } elseif {$within} {
            set verdict within
        } else {
            set verdict outside
            incr failures
        }
        lappend table [list $corner $group [dict get $names $kind] [llength $timed] $flat_worst $model_worst $low $high \
                           $verdict]
    }

    # Compare the clock latencies, the model's tree against the flat block's nominal one
    foreach clock {clk hclk} {
        lassign [dict get $flat latency $clock] flat_early flat_late
        lassign [dict get $model latency $clock] model_early model_late
        set errors [list [expr {$flat_early - $model_early}] [expr {$model_late - $flat_late}]]
        set within [expr {[tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]] <= $optimistic_limit}]
        lappend table [list $corner $clock "clock latency" 2 "$flat_early to $flat_late" "$model_early to $model_late" \
                           [format %.2f [lindex $errors 0]] [format %.2f [lindex $errors 1]] \
                           [expr {$within ? "within" : "outside"}]]
        if {!$within} {
            incr failures
        }
    }
}

# Print the table
set format "%-5s %-13s %-23s %5s %15s %15s %8s %8s  %s"
puts [format $format corner group figure ports flat model low high verdict]
foreach row $table {
    lassign $row corner group figure count flat_worst model_worst low high verdict
    foreach name {flat_worst model_worst low high} {
        if {[string is double -strict [set $name]]} {
            set $name [format %.2f [set $name]]
        }
    }
    puts [format $format $corner $group $figure $count $flat_worst $model_worst $low $high $verdict]
}
puts "readback: model figures held to $optimistic_limit ps optimistic and $pessimistic_limit ps pessimistic\
    (model slack less flat slack: low is the most pessimistic port, high the most optimistic)"
puts "readback: $failures failed"
exit [expr {$failures ? 1 : 0}]
