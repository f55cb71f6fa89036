# ============================================================================
# 5_0_grt_clocks.tcl : global route and branch balance on it
# ============================================================================

source $::env(PROJECT_ROOT)/flow/stages/settings.tcl
source $::env(PROJECT_ROOT)/flow/stages/settings_route.tcl
source $::env(PROJECT_ROOT)/flow/stages/setup.tcl
source $::env(PROJECT_ROOT)/flow/stages/late_reports.tcl

load_corners $cts_corners
read_db $pnr_dir/4_1_cts.odb
set ::clock_tree_built 1
read_constraints 1
set_propagated_clock [all_clocks]
set_routing_and_rc
dict for {layer rc} $route_layer_rc {
    lassign $rc resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
apply_dont_use
set_case_analysis 0 [get_ports scan_en]

set summary [open $pnr_dir/reports/grt_summary.txt w]
puts $summary "Global route"
slack_heading $summary

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

if {$clock_ndr_cleared} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts $summary [format "  %-34s %10d" "clock nets set to default rules" $cleared]
}

dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Branch means under the placement estimate, as the tree stage saw them
source $::env(PROJECT_ROOT)/flow/stages/clock_common.tcl
source $::env(PROJECT_ROOT)/flow/stages/clock_route_balance.tcl
set block [ord::get_db_block]
estimate_parasitics -placement
set estimate_means [group_means]

timed global_route -congestion_report_file $pnr_dir/reports/congestion_grt.rpt -verbose
estimate_parasitics -global_routing
slack_line $summary "after global route"

# ----------------------------------------------------------------------------
# Branch balance on the routes
# ----------------------------------------------------------------------------

# The changed clock nets are routed incrementally, since a second full route
# moved the branches by up to 45 ps on an unchanged design (record X6). The
# resizer then refuses to repair in the same session (EST-0104), so the
# repair follows in 5_1_grt.tcl, which reads these routes from the database.
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set delay_prefix clkroute
set delay_buffers 0

foreach line [group_spread] {
    puts $summary "  clock groups before, $line"
}
global_route -start_incremental
lassign [balance_on_routes $estimate_means] step shifts added removed
dict for {clock shift} $shifts {
    puts $summary [format "  %-34s %10.1f" "$clock target shift (ps)" $shift]
}
puts $summary [format "  %-34s %10.1f" "delay stage at SS (ps)" $step]
puts $summary [format "  %-34s %10d" "delay stages added" $added]
puts $summary [format "  %-34s %10d" "delay stages removed" $removed]

# Only the new stages are legalized
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkroute_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
connect_supplies
foreach inst [$block getInsts] {
    if {[string match clkroute_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
timed global_route -end_incremental -congestion_report_file $pnr_dir/reports/congestion_grt_clocks.rpt
estimate_parasitics -global_routing
foreach line [group_spread] {
    puts $summary "  clock groups after, $line"
}

# Port budgets count from the tree's mean arrival
read_constraints 1
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
slack_line $summary "after branch balance"
close $summary

save_stage 5_0_grt_clocks
