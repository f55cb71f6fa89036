# ============================================================================
# 5_4_eco_route.tcl : detailed route of the whole die after the ECO repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/stages/settings.tcl
source $::env(PROJECT_ROOT)/flow/stages/settings_route.tcl
source $::env(PROJECT_ROOT)/flow/stages/setup.tcl
source $::env(PROJECT_ROOT)/flow/stages/late_reports.tcl
source $::env(PROJECT_ROOT)/flow/stages/clock_common.tcl

# Round 1 routes 5_3_eco's repair; rounds 2 and 3, run by
# 5_6_eco2_route.tcl and 5_8_eco3_route.tcl, route 5_5_eco2's and 5_7_eco3's
if {![info exists ::eco_round]} {
    set ::eco_round 1
}
lassign [dict get {1 {5_3_eco 5_4_eco_route eco} 2 {5_5_eco2 5_6_eco2_route eco2} 3 {5_7_eco3 5_8_eco3_route eco3}} \
             $::eco_round] eco_source eco_stage eco_tag

# A round above the flow's count (ECO_ROUNDS) keeps the database as it is
if {$::eco_round > $eco_rounds} {
    read_db $pnr_dir/$eco_source.odb
    set summary [open $pnr_dir/reports/${eco_tag}_summary.txt a]
    puts $summary "  route of round $::eco_round not run: the route is kept"
    close $summary
    save_stage $eco_stage
    exit 0
}

set stage_start [clock seconds]
load_corners $cts_corners
read_db $pnr_dir/$eco_source.odb
set_routing_and_rc
set block [ord::get_db_block]

set summary [open $pnr_dir/reports/${eco_tag}_summary.txt a]
source $::env(PROJECT_ROOT)/flow/stages/eco_common.tcl

# Session-only via above M7, as in detailed route
set tech [[ord::get_db] getTech]
if {[$tech findVia VIA7Pad] eq "NULL"} {
    set via [odb::dbTechVia_create $tech VIA7Pad]
    foreach layer {M7 V9 Pad} {
        odb::dbBox_create $via [$tech findLayer $layer] -50 -50 50 50
    }
    $via setDefault
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_layer-$max_clock_layer

# Every signal net loses its wires and keeps its guides (from the global
# route of 5_2 for kept nets, from 5_3_eco's for the changed ones), and the
# router routes the whole die again. Routing only the changed nets beside the
# kept wires failed: the first pass read 4.4 million violations between kept
# nets that the stage did not touch, on a route that the sign-off command's
# drc passes (runs X9 and E11), so the router's reading of kept wires is not
# used.
proc destroy_signal_wires {} {
    global block
    set destroyed 0
    set unguided {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} {
            continue
        }
        if {[llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    if {[llength $unguided] > 0} {
        error "[llength $unguided] nets without guides: [lrange $unguided 0 19]"
    }
    return $destroyed
}

# A repair stage that found nothing to repair leaves every signal net with
# its wires, and the route is kept
proc unrouted_signal_nets {} {
    global block
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}
set route_kept [expr {[unrouted_signal_nets] == 0}]
if {$route_kept} {
    note "  repair changed no net: the route is kept"
} else {
    note [format "  %-34s %8d" "nets with wires destroyed" [destroy_signal_wires]]

    # The router can stop with DRT-1231 on a pin without an access point. Those
    # nets are routed globally again, and the router runs again.
    set violations_file $pnr_dir/reports/${eco_tag}_drt_violations.rpt
    for {set attempt 1} {1} {incr attempt} {
        file delete $violations_file
        set failed [catch {
            tee -variable route_log [list timed detailed_route -output_drc $violations_file \
                -droute_end_iter $route_iterations -drc_report_iter_step 5 -verbose 1]
        } message]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {$attempt >= 3 || [llength $pins] == 0} {
            error "detailed route failed: $message"
        }
        foreach {match pin} $pins {
            set iterm [$block findITerm $pin]
            set net [expr {$iterm ne "NULL" ? [$iterm getNet] : "NULL"}]
            if {$net ne "NULL"} {
                puts "Route again: [$net getName] (pin $pin without access)"
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                grt::add_net_to_route $net
            }
        }
        timed global_route -allow_congestion -verbose
        note [format "  %-34s %8d" "wires destroyed, attempt [expr {$attempt + 1}]" [destroy_signal_wires]]
    }
    if {![file exists $violations_file]} {
        error "detailed route wrote no $violations_file"
    }
    set report [open $violations_file]
    set route_violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    note [format "  %-34s %8d" "detailed route violations" $route_violations]

    if {$route_violations > 0} {
        write_db $pnr_dir/${eco_stage}_failed.odb
        close $summary
        puts "ERROR detailed route left $route_violations violations; see $violations_file"
        exit 1
    }
}
save_stage $eco_stage

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

timed extract_routed $pnr_dir/$eco_stage.spef
set ::clock_tree_built 1
read_constraints 1
set_propagated_clock [all_clocks]
foreach corner $cts_corners {
    read_spef -corner $corner $pnr_dir/$eco_stage.spef
}
set_case_analysis 0 [get_ports scan_en]
slack_line $summary "routed again, extracted"
electrical_lines "after"
lassign [slow_clock_pins $clock_slew_limit] slow_pins worst_slew
note [format "  %-34s %8d %8.1f" "clock pins over $clock_slew_limit ps at TT, after" [llength $slow_pins] $worst_slew]
note [format "  %-34s %8d" "placed cells" [placed_cell_count]]
note [format "  %-34s %8d" "route stage run time (s)" [expr {[clock seconds] - $stage_start}]]
close $summary
file delete $pnr_dir/$eco_stage.spef
