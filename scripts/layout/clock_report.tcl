# ============================================================================
# clock_report.tcl : clock figures of a routed database per corner
# ============================================================================

source $::env(PROJECT_ROOT)/flow/stages/settings.tcl
source $::env(PROJECT_ROOT)/flow/stages/settings_route.tcl
source $::env(PROJECT_ROOT)/flow/stages/setup.tcl

load_corners $cts_corners
read_db $::env(CLOCK_ODB)

set ::clock_tree_built 1
read_constraints 0
set_propagated_clock [all_clocks]
foreach corner $cts_corners {
    read_spef -corner $corner $::env(CLOCK_SPEF)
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

note "Clocks of [file tail $::env(CLOCK_ODB)] with [file tail $::env(CLOCK_SPEF)], func mode, propagated"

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

set port_inputs  [get_ports {in_* cpl_ready ack_valid ack_data* eg_ready}]
set port_outputs [get_ports {in_ready cpl_valid cpl_data* ack_ready eg_*}]
set port_clock_pins {}
foreach end [get_fanout -from $port_inputs -endpoints_only -flat] {
    set clock_pin [get_pins -quiet [instance_name $end]/CLK]
    if {$clock_pin ne ""} {
        dict set port_clock_pins [get_full_name $clock_pin] 1
    }
}
foreach start [get_fanin -to $port_outputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
        dict set port_clock_pins [get_full_name $start] 1
    }
}

note ""
note "Port registers against their clock's mean (ps, limit $port_skew_limit): earliest, latest"
dict for {clock pins} $latencies {
    foreach corner $cts_corners {
        set early 0.0
        set late 0.0
        set count 0
        dict for {pin corners} $pins {
            if {![dict exists $port_clock_pins [get_full_name $pin]]} {
                continue
            }
            incr count
            set offset [expr {[dict get $corners $corner] * 1e12 - [dict get $means $clock $corner]}]
            set early [expr {min($early, $offset)}]
            set late  [expr {max($late, $offset)}]
        }
        note [format "  %-10s %-3s %5d registers %+8.1f %+8.1f%s" $clock [string toupper $corner] \
            $count $early $late [expr {max(-$early, $late) > $port_skew_limit ? "  OVER" : ""}]]
    }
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
    set line [format "  %-52s %9d" [string map {\\ ""} $name] [llength $registers]]
    foreach corner $cts_corners {
        set mean [expr {[dict get $sums $corner] / [llength $registers]}]
        append line [format " %7.1f" [expr {($mean - [dict get $macro_times $corner]) * 1e12}]]
    }
    note $line
}

close $report
