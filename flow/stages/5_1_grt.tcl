# ============================================================================
# 5_1_grt.tcl : repair on the global routes, antennas
# ============================================================================

source $::env(PROJECT_ROOT)/flow/stages/settings.tcl
source $::env(PROJECT_ROOT)/flow/stages/settings_route.tcl
source $::env(PROJECT_ROOT)/flow/stages/setup.tcl
source $::env(PROJECT_ROOT)/flow/stages/late_reports.tcl

load_corners $cts_corners
read_db $pnr_dir/5_0_grt_clocks.odb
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

set summary [open $pnr_dir/reports/grt_summary.txt a]

# The routes of 5_0_grt_clocks come with its database
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing
slack_line $summary "routes read again"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The clock gates' enables are data nets. With the gates dont_touch the
# resizer stops at the first enable it would buffer (RSZ-3006), so the gates
# are free during repair and held again after it.
set held_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend held_gates $inst
    }
}

set cells_routed [placed_cell_count]
global_route -start_incremental

# The scan enable is free during the design repair, so that its net, which
# the tree's clock gate copies joined after placement, is buffered to the
# slew limit like any other; timing repair then holds it at 0 again.
unset_case_analysis [get_ports scan_en]
timed repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin -max_utilization $cts_utilization
set_case_analysis 0 [get_ports scan_en]
# Buffer removal is left out. In X13 and X15 one removal took the worst
# endpoint from -96.8 to -219.9 ps and from -136.7 to -226.6 ps in a single
# move: the merged net kept the parasitics of its shorter part until the
# next estimate, so the move was judged on a wire it no longer had.
timed repair_timing -setup -setup_margin $setup_margin -repair_tns $grt_repair_tns -max_passes $grt_repair_passes \
    -skip_buffer_removal -skip_last_gasp -max_utilization $cts_utilization -verbose
set cells_setup [placed_cell_count]

repair_hold_guarded 0

foreach inst $held_gates {
    $inst setDoNotTouch 1
}

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
timed global_route -end_incremental -congestion_report_file $pnr_dir/reports/congestion_grt_repair.rpt
estimate_parasitics -global_routing
slack_line $summary "after repair"

puts $summary [format "  %-34s %10d" "cells added by setup repair" [expr {$cells_setup - $cells_routed}]]
puts $summary [format "  %-34s %10d" "hold cells" [expr {[placed_cell_count] - $cells_setup}]]
puts $summary [format "  %-34s %10d" "placed cells" [placed_cell_count]]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules, so the repair finds no
# net to mend; it stays for a technology file that has them.
global_route -start_incremental
repair_antennas
check_placement -verbose
global_route -end_incremental
set violations [check_antennas -report_file $pnr_dir/reports/grt_antennas.rpt]
puts $summary [format "  %-34s %10s" "antenna violations" $violations]

# ----------------------------------------------------------------------------
# Hold cell sizes
# ----------------------------------------------------------------------------

# The branch balance of 5_0_grt_clocks delays launch clocks, which adds hold
# slack to paths whose hold cells the tree stage sized without it. A hold
# cell whose output has negative setup slack takes the smallest hold cell
# that keeps its hold slack at the margin and gains setup.
proc trim_hold_cells {} {
    global hold_cells hold_margin
    set db [ord::get_db]
    set trimmed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set size [lsearch $hold_cells $master]
        if {$size <= 0} {
            continue
        }
        set pin [get_pins [$inst getName]/Y]
        set setup [get_property $pin slack_max]
        if {$setup >= 0} {
            continue
        }
        set best $master
        foreach smaller [lrange $hold_cells 0 [expr {$size - 1}]] {
            $inst swapMaster [$db findMaster $smaller]
            if {[get_property $pin slack_min] >= $hold_margin && [get_property $pin slack_max] > $setup} {
                set best $smaller
                break
            }
        }
        if {[[$inst getMaster] getName] ne $best} {
            $inst swapMaster [$db findMaster $best]
        }
        if {$best ne $master} {
            incr trimmed
        }
    }
    return $trimmed
}
# A smaller hold cell keeps its pins within the global route cells of its
# nets, so the routes stand and only the parasitics are estimated again.
# Sized in the same session ahead of repair_design, the resizer stopped with
# EST-0104, so the sizes change after the repairs.
puts $summary [format "  %-34s %10d" "hold cells made smaller" [trim_hold_cells]]
estimate_parasitics -global_routing
slack_line $summary "after hold cell sizes"

save_stage 5_1_grt
write_guides $pnr_dir/5_1_grt.guide

set timing_file $pnr_dir/reports/grt_timing.rpt
sta::redirect_file_begin $timing_file
foreach corner $cts_corners {
    puts "\n=== Worst setup paths, $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1
    puts "\n=== Worst hold paths, $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
close $summary
