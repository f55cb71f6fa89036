# ============================================================================
# clock_report.tcl : clock figures of a database per corner
# ============================================================================

source $::env(PROJECT_ROOT)/flow/stages/settings.tcl
source $::env(PROJECT_ROOT)/flow/stages/settings_route.tcl
source $::env(PROJECT_ROOT)/flow/stages/setup.tcl

load_corners $cts_corners
read_db $::env(CLOCK_ODB)

set ::clock_tree_built 1
read_constraints [expr {[info exists ::env(CLOCK_SCAN_FREE)] && $::env(CLOCK_SCAN_FREE)}]
set_propagated_clock [all_clocks]

# Extracted parasitics for each corner where a SPEF is given, otherwise the
# placement estimate with the tree stage's wire settings
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
    foreach corner $cts_corners {
        read_spef -corner $corner $spef
    }
} else {
    set_routing_and_rc
    estimate_parasitics -placement
}

set report [open $::env(CLOCK_REPORT) w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

proc instance_name {pin} {
    return [get_full_name [get_cells -of_objects $pin]]
}

proc on_macro {pin} {
    return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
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

note "Clocks of [file tail $::env(CLOCK_ODB)] with\
    [expr {$spef ne "" ? [file tail $spef] : "placement parasitics"}], func mode, propagated,\
    scan_en [expr {$::rtb_scan_free ? "free" : "held at 0"}]"

# ----------------------------------------------------------------------------
# Periods
# ----------------------------------------------------------------------------

note ""
note "Clock periods (ps)"
foreach clock [all_clocks] {
    note [format "  %-10s %8.1f" [get_name $clock] [get_property $clock period]]
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Latencies are taken as sign-off takes them: midway between early and
# late, without macros and clock gates.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

note ""
note "Insertion delay of registers (ps): mean, least, most, spread"
dict for {clock pins} $latencies {
    foreach corner $cts_corners {
        set values {}
        dict for {pin corners} $pins {
            lappend values [expr {[dict get $corners $corner] * 1e12}]
        }
        set least [tcl::mathfunc::min {*}$values]
        set most  [tcl::mathfunc::max {*}$values]
        set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set means $clock $corner $mean
        note [format "  %-10s %-3s %6d registers %8.1f %8.1f %8.1f %8.1f" \
            $clock [string toupper $corner] [llength $values] $mean $least $most [expr {$most - $least}]]
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers whose D comes from one of the inputs or whose Q drives one of
# the outputs
proc port_registers {inputs outputs} {
    set pins {}
    foreach end [get_fanout -from $inputs -endpoints_only -flat] {
        set pin [get_pins -quiet [instance_name $end]/CLK]
        if {$pin ne "" && [get_property $pin is_register_clock]} {
            dict set pins [get_full_name $pin] 1
        }
    }
    foreach start [get_fanin -to $outputs -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
            dict set pins [get_full_name $start] 1
        }
    }
    return $pins
}

# The interface set is the one the integration datasheet gives. The full
# set adds the scan ports and resets, as the tree stage balances them.
# scan_en is held at 0 and left out of both.
set all_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk link_clk scan_en}} {
        lappend all_inputs $port
    }
}
set interfaces {in_* cpl_* ack_* eg_*}
set port_sets [dict create \
    interfaces [port_registers [get_ports -filter "direction == input" $interfaces] \
                    [get_ports -filter "direction == output" $interfaces]] \
    "all ports" [port_registers $all_inputs [all_outputs]]]

# The port budgets count from the mean of all registers, and sign-off's
# skew limit from the mean of the port registers, so both are given.
note ""
note "Port registers against the mean of all registers (earliest, latest) and against the mean of the port registers"
note "(port mean, worst, registers over the limit of $port_skew_limit ps and over 35 ps), in ps"
set over_pins {}
dict for {set_name port_clock_pins} $port_sets {
    dict for {clock pins} $latencies {
        foreach corner $cts_corners {
            set times {}
            dict for {pin corners} $pins {
                if {[dict exists $port_clock_pins [get_full_name $pin]]} {
                    dict set times [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
                    dict set pin_of [get_full_name $pin] $pin
                }
            }
            set mean [dict get $means $clock $corner]
            set port_mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
            set early 0.0
            set late 0.0
            set worst 0.0
            set worst_pin ""
            set over 0
            set over_35 0
            dict for {name time} $times {
                set early [expr {min($early, $time - $mean)}]
                set late  [expr {max($late, $time - $mean)}]
                set offset [expr {$time - $port_mean}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                    set worst_pin $name
                }
                if {abs($offset) > $port_skew_limit} {
                    incr over
                }
                if {abs($offset) > 35.0} {
                    incr over_35
                    if {$corner eq "ss" && $set_name eq "all ports"} {
                        dict set over_pins $name [list [format "%s %+6.1f" $clock $offset] [dict get $pin_of $name]]
                    }
                }
            }
            note [format "  %-10s %-9s %-3s %4d registers %+8.1f %+8.1f   port mean %6.1f, worst %+6.1f %s, %d over, %d over 35" \
                $set_name $clock [string toupper $corner] [dict size $times] $early $late $port_mean $worst $worst_pin \
                $over $over_35]
        }
    }
}

note ""
note "Port registers of all ports over 35 ps from the port mean at SS"
dict for {name item} $over_pins {
    note "  [lindex $item 0] $name"
    note "      [clock_path [lindex $item 1]]"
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
note ""
note [format "Clock pin slew at TT: worst %.1f ps at %s, %d of %d pins over %.0f ps" \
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
    note [format "  %5.1f ps, %d pins over, worst %s" [lindex $item 0] [llength $items] [lindex $item 1]]
    note "      [clock_path [lindex $item 2]]"
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

note ""
note "SRAM clock lead on the registers of each macro (ps)"
set heading [format "  %-52s %9s" macro registers]
foreach corner $cts_corners {
    append heading [format " %7s" [string toupper $corner]]
}
note $heading
set leads {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set registers {}
    foreach start [get_fanin -to [get_pins -filter "direction == input" $name/*] -startpoints_only -flat] {
        if {[get_property $start is_register_clock] && ![on_macro $start]} {
            lappend registers $start
        }
    }
    foreach end [get_fanout -from [get_pins -filter "direction == output" $name/*] -endpoints_only -flat] {
        set clock_pin [get_pins -quiet [instance_name $end]/CLK]
        if {$clock_pin ne "" && [get_property $clock_pin is_register_clock] && ![on_macro $clock_pin]} {
            lappend registers $clock_pin
        }
    }

    set sums {}
    foreach pin $registers {
        dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk] {
            set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
            dict set sums $corner [expr {$sum + $time}]
        }
    }
    set macro_times [dict get [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise] core_clk]
    set label [string map {\\ ""} $name]
    set line [format "  %-52s %9d" $label [llength $registers]]
    foreach corner $cts_corners {
        set mean [expr {[dict get $sums $corner] / [llength $registers]}]
        set lead [expr {($mean - [dict get $macro_times $corner]) * 1e12}]
        dict lappend leads $corner [list $lead $label]
        append line [format " %7.1f" $lead]
    }
    note $line
}

note ""
note "SRAM clock lead over the macros (ps): least, mean, most, least at"
foreach corner $cts_corners {
    set values [lsort -real -index 0 [dict get $leads $corner]]
    set sum 0.0
    foreach item $values {
        set sum [expr {$sum + [lindex $item 0]}]
    }
    note [format "  %-3s %7.1f %7.1f %7.1f  %s" [string toupper $corner] [lindex $values 0 0] \
        [expr {$sum / [llength $values]}] [lindex $values end 0] [lindex $values 0 1]]
}

close $report
