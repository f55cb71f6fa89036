# ============================================================================
# clock_report.tcl : port register skew and clock pin slew of a tree
# ============================================================================

# Reads CLOCK_ODB (a database from 4_1_cts or later) with the tree stage's
# corners, wire settings and placement parasitics, or CLOCK_SPEF where set,
# and writes to CLOCK_REPORT. CLOCK_SCAN_FREE=1 leaves scan_en free, as the
# stage's own slack lines do.

source $::env(PROJECT_ROOT)/flow/stages/settings.tcl
source $::env(PROJECT_ROOT)/flow/stages/settings_route.tcl
source $::env(PROJECT_ROOT)/flow/stages/setup.tcl

load_corners $cts_corners
read_db $::env(CLOCK_ODB)
set_routing_and_rc
set ::clock_tree_built 1
read_constraints [expr {[info exists ::env(CLOCK_SCAN_FREE)] && $::env(CLOCK_SCAN_FREE)}]
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

set report [open $::env(CLOCK_REPORT) w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers whose D comes from an input port or whose Q drives an output
# port, scan ports included and scan_en left out, since it is held at 0
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {core_clk link_clk scan_en}} {
        lappend data_inputs $port
    }
}
set port_pins {}
foreach end [get_fanout -from $data_inputs -endpoints_only -flat] {
    set pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
        dict set port_pins [get_full_name $pin] 1
    }
}
foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
        dict set port_pins [get_full_name $start] 1
    }
}

# Late clock path of a register: driver of its net, fanout, span, depth
proc clock_path {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm CLK] getNet]
    set driver [net_driver $net]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set span [format "%.0fx%.0f" [micron [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
        [micron [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
    set depth 0
    set stages {}
    set current $driver
    while {$current ne "" && $depth < 30} {
        set cell [$current getInst]
        lappend stages [[$cell getMaster] getName]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? [$cell findITerm CLK] : [$cell findITerm A]}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set current [net_driver [$input getNet]]
        incr depth
    }
    return [format "net %s driver %s (%s), fanout %d, span %s um, %d stages: %s" [$net getName] \
        [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [llength $xs] $span $depth \
        [join [lreverse $stages] " "]]
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
line "Database $::env(CLOCK_ODB)"
line ""
line "Port registers against the mean of their clock's port registers (ps, limit $port_skew_limit)"
set over_pins {}
dict for {clock pins} $latencies {
    foreach corner $cts_corners {
        set values {}
        dict for {pin corners} $pins {
            if {[dict exists $port_pins [get_full_name $pin]]} {
                lappend values [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
                dict set pin_of [get_full_name $pin] $pin
            }
        }
        set count [expr {[llength $values] / 2}]
        set mean [expr {[tcl::mathop::+ {*}[dict values $values]] / $count}]
        set worst 0.0
        set worst_pin ""
        set over 0
        set over_35 0
        dict for {name time} $values {
            set offset [expr {$time - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_pin $name
            }
            if {abs($offset) > $port_skew_limit} {
                incr over
            }
            if {abs($offset) > 35.0} {
                incr over_35
                if {$corner eq "ss"} {
                    dict set over_pins $name [list [format "%s %+6.1f" $clock $offset] [dict get $pin_of $name]]
                }
            }
        }
        line [format "  %-9s %-3s %4d registers, mean %6.1f, worst %+6.1f %s, %d over, %d over 35" \
            $clock [string toupper $corner] $count $mean $worst $worst_pin $over $over_35]
    }
}

line ""
line "Port registers over 35 ps at SS"
dict for {name item} $over_pins {
    line "  [lindex $item 0] $name"
    line "      [clock_path [lindex $item 1]]"
}

# ----------------------------------------------------------------------------
# Clock pin slew at TT
# ----------------------------------------------------------------------------

set typical [sta::find_scenes tt]
set slews {}
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $typical max 0 4], [$vertex slew_scenes_string fall $typical max 0 4])}]
    lappend slews [list $slew [get_full_name $pin] $pin]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach item $slews {
    if {[lindex $item 0] > $clock_slew_limit} {
        incr over
    }
}
line ""
line [format "Clock pin slew at TT: worst %.1f ps at %s, %d of %d pins over %.0f ps" \
    {*}[lrange [lindex $slews 0] 0 1] $over [llength $slews] $clock_slew_limit]

# Drivers of the nets with slow pins
set drivers {}
foreach item $slews {
    if {[lindex $item 0] <= $clock_slew_limit} {
        break
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $item 2]]]
    set net [[$inst findITerm CLK] getNet]
    dict lappend drivers [$net getName] $item
}
dict for {net items} $drivers {
    set item [lindex $items 0]
    line [format "  %5.1f ps, %d pins over, worst %s" [lindex $item 0] [llength $items] [lindex $item 1]]
    line "      [clock_path [lindex $item 2]]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

line ""
line "Worst slack (ps), setup and hold, scan_en [expr {$::rtb_scan_free ? "free" : "held at 0"}]"
foreach corner $cts_corners {
    set values {}
    foreach side {max min} {
        set worst 1e30
        foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        lappend values $worst
    }
    line [format "  %-3s %8.1f %8.1f" [string toupper $corner] {*}$values]
}
close $report
