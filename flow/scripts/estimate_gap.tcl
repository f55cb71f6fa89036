# ============================================================================
# estimate_gap.tcl : timing of one database under the placement estimate and
# under global routes, and the wire delay of each clock net under both
# ============================================================================
#
# Run with the environment of the flow's stages and the database to read:
#   env PROJECT_ROOT=<checkout> PLATFORM_DIR=<build>/platform/asap7 \
#       PNR_DIR=<scratch folder> FLOW_THREADS=3 ODB=<4_1_cts.odb> \
#       openroad -exit -no_splash -threads 3 flow/scripts/estimate_gap.tcl
# It writes estimate_gap.txt and estimate_gap_paths.rpt into PNR_DIR. The
# database is not changed.

source $::env(PROJECT_ROOT)/flow/stages/settings.tcl
source $::env(PROJECT_ROOT)/flow/stages/settings_route.tcl
source $::env(PROJECT_ROOT)/flow/stages/setup.tcl
load_corners {ss}
read_db $::env(ODB)
set ::clock_tree_built 1
read_constraints 1
set_propagated_clock [all_clocks]
set_routing_and_rc
dict for {layer rc} $route_layer_rc {
    lassign $rc resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_case_analysis 0 [get_ports scan_en]
# As the global-route stage routes: default rules, the stage's adjustments
if {$clock_ndr_cleared} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
}
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets: those driven by a clock buffer, delay stage, tap or clock gate
set clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clkbuf|clkdelay|clkleaf|sram_clock_tap)} [$inst getName]]
        || [string match ICG* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend clock_nets [$iterm getNet]
            }
        }
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The latest wire delay from a clock net's driver to its loads, and the
# driver's own arrival, at SS
proc clock_net_delays {nets} {
    set result {}
    foreach net $nets {
        set driver [get_pins -quiet [pin_name [net_driver $net]]]
        if {$driver eq ""} {
            continue
        }
        set start [get_property $driver arrival_max_rise]
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins -quiet [pin_name $iterm]]
            if {$pin eq ""} {
                continue
            }
            set worst [expr {max($worst, [get_property $pin arrival_max_rise] - $start)}]
        }
        dict set result [$net getName] [list $worst $start]
    }
    return $result
}

proc failing_endpoints {} {
    set count 0
    set worst 0.0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        incr count
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return [list $count $worst]
}

set out [open $::env(PNR_DIR)/estimate_gap.txt w]
estimate_parasitics -placement
lassign [failing_endpoints] placed_count placed_worst
set placed [clock_net_delays $clock_nets]
global_route
estimate_parasitics -global_routing
lassign [failing_endpoints] routed_count routed_worst
set routed [clock_net_delays $clock_nets]

puts $out "Setup at SS, func mode"
puts $out [format "  %-28s %8s %10s" estimate endpoints "worst (ps)"]
puts $out [format "  %-28s %8d %10.1f" "placement" $placed_count $placed_worst]
puts $out [format "  %-28s %8d %10.1f" "global routes" $routed_count $routed_worst]

set rows {}
set sum 0.0
dict for {name values} $routed {
    if {![dict exists $placed $name]} {
        continue
    }
    lassign $values routed_wire routed_start
    lassign [dict get $placed $name] placed_wire placed_start
    set change [expr {$routed_wire - $placed_wire}]
    set sum [expr {$sum + $change}]
    lappend rows [list $change $placed_wire $routed_wire [expr {$routed_start - $placed_start}] $name]
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
    if {[lindex $row 0] > 20.0} {
        incr over
    }
}
puts $out ""
puts $out [format "Clock nets: %d, mean change of wire delay %+.1f ps, %d over +20 ps" \
    [llength $rows] [expr {$sum / max(1, [llength $rows])}] $over]
puts $out [format "  %8s %8s %8s %9s  %s" change placed routed "driver" net]
foreach row [lrange $rows 0 19] {
    lassign $row change placed_wire routed_wire shift name
    puts $out [format "  %+8.1f %8.1f %8.1f %+9.1f  %s" $change $placed_wire $routed_wire $shift $name]
}
close $out

sta::redirect_file_begin $::env(PNR_DIR)/estimate_gap_paths.rpt
foreach row [lrange $rows 0 4] {
    report_wire_length -net [lindex $row 4] -global_route -verbose
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
sta::redirect_file_end
