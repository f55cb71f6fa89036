# ============================================================================
# 5_2_drt.tcl : detailed route
# ============================================================================

source $::env(PROJECT_ROOT)/flow/stages/settings.tcl
source $::env(PROJECT_ROOT)/flow/stages/settings_route.tcl
source $::env(PROJECT_ROOT)/flow/stages/setup.tcl

read_db $pnr_dir/5_1_grt.odb

# The trimmed stack puts V9 right above M7 with no via on it, and track
# assignment looks up the via above the top routing layer: without one it
# stops with a segmentation fault in FlexTAWorker::initFixedObjs. A via from
# M7 to Pad, shaped as the kit's VIA9Pad, is defined in this session only.
# No route reaches Pad, since M7 is the top routing layer.
set tech [[ord::get_db] getTech]
if {[$tech findVia VIA7Pad] eq "NULL"} {
    set via [odb::dbTechVia_create $tech VIA7Pad]
    foreach layer {M7 V9 Pad} {
        odb::dbBox_create $via [$tech findLayer $layer] -50 -50 50 50
    }
    $via setDefault
}
if {![grt::have_routes]} {
    read_guides $pnr_dir/5_1_grt.guide
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_layer-$max_clock_layer

# A report every 5 passes shows where the violations of a route that does
# not converge lie
timed detailed_route -output_drc $pnr_dir/reports/drt_violations.rpt -droute_end_iter $route_iterations \
    -drc_report_iter_step 5 -verbose 1

# No antenna rules in the kit's LEF; the check still runs on the routed wires
set violations [check_antennas -report_file $pnr_dir/reports/drt_antennas.rpt]

set summary [open $pnr_dir/reports/drt_summary.txt w]
puts $summary "Detailed route"
puts $summary [format "  %-34s %10s" "antenna violations" $violations]
puts $summary [format "  %-34s %10s" "routed" [expr {[design_is_routed] ? "yes" : "no"}]]
close $summary

save_stage 5_2_route
