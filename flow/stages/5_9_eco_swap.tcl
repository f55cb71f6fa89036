# ============================================================================
# 5_9_eco_swap.tcl : threshold swaps on the last route, no new wires
# ============================================================================

# The last ECO round repairs setup to a margin on its estimate, and its full
# route then reads a few ps worse (X10: +9.8 ps estimated, +6.2 ps routed).
# Paths from input ports read 6.6 ps worse in the sign-off command's
# sessions, which load one corner at a time, than here with the three
# corners loaded (X10: ack_data[63] into
# u_replay_scheduler.message_candidate, -0.4 ps at SS). This stage swaps
# the cells of every setup path under the margin below to a faster
# threshold flavour (R to L, L to SL) on the extracted route. The flavours
# share one footprint and pin shapes, so no wire changes. A swap that takes
# a hold path through the cell under the hold floor is taken back. The
# swaps are written to reports/eco_swap_cells.txt and made on the route
# stage's database by 5_9_eco_swap_apply.tcl.

source $::env(PROJECT_ROOT)/flow/stages/settings.tcl
source $::env(PROJECT_ROOT)/flow/stages/settings_route.tcl
source $::env(PROJECT_ROOT)/flow/stages/setup.tcl
source $::env(PROJECT_ROOT)/flow/stages/late_reports.tcl

set swap_setup_margin   15.0
set swap_hold_floor     3.0
set swap_passes         4
set swap_paths          400

set stage_start [clock seconds]
load_corners $cts_corners
read_db $pnr_dir/5_8_eco3_route.odb
set_routing_and_rc
set block [ord::get_db_block]

# Nets named as a cell lose their parasitics in SPEF; with no ECO round
# before this stage they still have their names (5_3_eco.tcl)
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

timed extract_routed $pnr_dir/5_9_eco_swap.spef
set ::clock_tree_built 1
read_constraints 1
set_propagated_clock [all_clocks]
apply_dont_use
foreach corner $cts_corners {
    read_spef -corner $corner $pnr_dir/5_9_eco_swap.spef
}
set_case_analysis 0 [get_ports scan_en]

set summary [open $pnr_dir/reports/eco_swap_summary.txt w]
set eco_tag eco_swap
source $::env(PROJECT_ROOT)/flow/stages/eco_common.tcl
note "Threshold swaps on the last ECO route (5_8_eco3_route)"
slack_heading $summary
slack_line $summary "routed, extracted"

# The faster flavour of a standard cell, or nothing
proc faster_master {master} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
        set next [expr {$flavour eq "R" ? "L" : "SL"}]
        set cell [get_lib_cells -quiet */$base$next]
        if {$cell ne "" && ![dict exists $::dont_use_names $base$next]} {
            return $base$next
        }
    }
    return ""
}
set dont_use_names {}
foreach pattern $dont_use_cells {
    foreach cell [get_lib_cells -quiet */$pattern] {
        dict set dont_use_names [get_name $cell] 1
    }
}

proc worst_hold_through {inst_name} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
        foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

set original_masters {}
foreach inst [$block getInsts] {
    dict set original_masters [$inst getName] [[$inst getMaster] getName]
}
set swapped 0
set reverted 0
for {set pass 1} {$pass <= $swap_passes} {incr pass} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -slack_max $swap_setup_margin \
                      -group_path_count $swap_paths -endpoint_path_count 1 -sort_by_slack] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {get_property $pin direction} direction] || $direction ne "output"} {
                continue
            }
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} {
                continue
            }
            set lib_cell [get_property $cell ref_name]
            # Registers, latches, clock gates, hold cells and macros keep theirs
            if {[regexp {^(DFF|SDF|DHL|DLL|ICG|HB|fakeram)} $lib_cell]} {
                continue
            }
            set faster [faster_master $lib_cell]
            if {$faster ne ""} {
                dict set candidates [get_full_name $cell] [list $lib_cell $faster]
            }
        }
    }
    if {[dict size $candidates] == 0} {
        break
    }
    set pass_swaps 0
    dict for {name masters} $candidates {
        lassign $masters old new
        set hold_before [worst_hold_through $name]
        replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
        set hold_after [worst_hold_through $name]
        if {$hold_after < $swap_hold_floor && $hold_after < $hold_before} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
            incr reverted
        } else {
            incr swapped
            incr pass_swaps
        }
    }
    note [format "  %-34s %8d" "pass $pass: cells swapped" $pass_swaps]
    if {$pass_swaps == 0} {
        break
    }
}
note [format "  %-34s %8d" "cells swapped" $swapped]
note [format "  %-34s %8d" "swaps taken back for hold" $reverted]
slack_line $summary "swapped, extracted"
electrical_lines "after"
note [format "  %-34s %8d" "placed cells" [placed_cell_count]]
note [format "  %-34s %8d" "stage run time (s)" [expr {[clock seconds] - $stage_start}]]
close $summary
file delete $pnr_dir/5_9_eco_swap.spef

# Extraction drops the router's patches from the database (X10: 17 M2
# patches missing from the GDS, lvs gds/wires), so this session's database
# is not saved. The swaps go to a list, which 5_9_eco_swap_apply.tcl makes
# on the route stage's database as it was saved.
set list [open $pnr_dir/reports/eco_swap_cells.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $original_masters [$inst getName]] && [dict get $original_masters [$inst getName]] ne $master} {
        puts $list "[$inst getName] $master"
    }
}
close $list
