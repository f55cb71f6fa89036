# ============================================================================
# 5_4_eco_route.tcl : detailed route of the nets that the ECO stage changed
# ============================================================================

source $::env(PROJECT_ROOT)/flow/stages/settings.tcl
source $::env(PROJECT_ROOT)/flow/stages/settings_route.tcl
source $::env(PROJECT_ROOT)/flow/stages/setup.tcl
source $::env(PROJECT_ROOT)/flow/stages/late_reports.tcl
source $::env(PROJECT_ROOT)/flow/stages/clock_common.tcl

set stage_start [clock seconds]
load_corners $cts_corners
read_db $pnr_dir/5_3_eco.odb
set_routing_and_rc
set block [ord::get_db_block]

set summary [open $pnr_dir/reports/eco_summary.txt a]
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

# The routed database keeps every net's guides from the global-route stage,
# and with them track assignment took every net again (X5: 785,000 wires).
# Only nets without wires keep their guides here; every other net keeps its
# wires, which the router reads as its initial routing. Track assignment
# then takes only the changed nets (X9: 11,206 wires), but the first pass
# still read 1.7 million violations at 30% and 4.4 million at its end (X9,
# as X5). They lie between kept nets that the stage did not touch (run
# E11: shorts on M2 to M6, spacing and min-area errors), on a route that
# the sign-off command's drc passes, so they come from the router's reading
# of the kept wires.
proc keep_guides_of_unrouted {} {
    global block
    set cleared 0
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {[llength [$net getGuides]] == 0} {
                error "net [$net getName] has neither wires nor guides"
            }
        } elseif {[llength [$net getGuides]] > 0} {
            $net clearGuides
            incr cleared
        }
    }
    return [list $cleared $unrouted]
}
lassign [keep_guides_of_unrouted] cleared unrouted
note [format "  %-34s %8d" "routed nets, guides cleared" $cleared]
note [format "  %-34s %8d" "nets to route" $unrouted]

# The router can stop with DRT-1231 on a pin of a net that was not touched,
# whose neighbour moved. Those nets lose their wires too, are routed
# globally again, and the router runs again.
set violations_file $pnr_dir/reports/eco_drt_violations.rpt
for {set attempt 1} {1} {incr attempt} {
    file delete $violations_file
    set failed [catch {
        tee -variable route_log [list timed detailed_route -output_drc $violations_file \
            -droute_end_iter $route_iterations -verbose 1]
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
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            puts "Route again: [$net getName] (pin $pin without access)"
            odb::dbWire_destroy [$net getWire]
            grt::add_net_to_route $net
        }
    }
    timed global_route -allow_congestion -verbose
    lassign [keep_guides_of_unrouted] cleared unrouted
    note [format "  %-34s %8d" "nets to route, attempt [expr {$attempt + 1}]" $unrouted]
}
if {![file exists $violations_file]} {
    error "detailed route wrote no $violations_file"
}
set report [open $violations_file]
set route_violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
note [format "  %-34s %8d" "detailed route violations" $route_violations]

if {$route_violations > 0} {
    write_db $pnr_dir/5_4_eco_route_failed.odb
    close $summary
    puts "ERROR detailed route left $route_violations violations; see $violations_file"
    exit 1
}
save_stage 5_4_eco_route

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

timed extract_routed $pnr_dir/5_4_eco_route.spef
set ::clock_tree_built 1
read_constraints 1
set_propagated_clock [all_clocks]
foreach corner $cts_corners {
    read_spef -corner $corner $pnr_dir/5_4_eco_route.spef
}
set_case_analysis 0 [get_ports scan_en]
slack_line $summary "routed again, extracted"
electrical_lines "after"
lassign [slow_clock_pins $clock_slew_limit] slow_pins worst_slew
note [format "  %-34s %8d %8.1f" "clock pins over $clock_slew_limit ps at TT, after" [llength $slow_pins] $worst_slew]
note [format "  %-34s %8d" "placed cells" [placed_cell_count]]
note [format "  %-34s %8d" "route stage run time (s)" [expr {[clock seconds] - $stage_start}]]
close $summary
file delete $pnr_dir/5_4_eco_route.spef
