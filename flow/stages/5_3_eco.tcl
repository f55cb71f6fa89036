# ============================================================================
# 5_3_eco.tcl : repair on extracted parasitics, global route of the changed nets
# ============================================================================

source $::env(PROJECT_ROOT)/flow/stages/settings.tcl
source $::env(PROJECT_ROOT)/flow/stages/settings_route.tcl
source $::env(PROJECT_ROOT)/flow/stages/setup.tcl
source $::env(PROJECT_ROOT)/flow/stages/late_reports.tcl

# Round 1 repairs the detailed route (5_2_route); rounds 2 and 3, run by
# 5_5_eco2.tcl and 5_7_eco3.tcl, repair the route of the round before on its
# own extraction
if {![info exists ::eco_round]} {
    set ::eco_round 1
}
lassign [dict get {1 {5_2_route 5_3_eco eco} 2 {5_4_eco_route 5_5_eco2 eco2} 3 {5_6_eco2_route 5_7_eco3 eco3}} \
             $::eco_round] eco_source eco_stage eco_tag

# A round above the flow's count (ECO_ROUNDS) keeps the database as it is
if {$::eco_round > $eco_rounds} {
    read_db $pnr_dir/$eco_source.odb
    set summary [open $pnr_dir/reports/${eco_tag}_summary.txt w]
    puts $summary "ECO round $::eco_round not run: the flow runs $eco_rounds round(s) (ECO_ROUNDS); the database is kept"
    close $summary
    save_stage $eco_stage
    exit 0
}

set stage_start [clock seconds]
load_corners $cts_corners
read_db $pnr_dir/$eco_source.odb
set_routing_and_rc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# SPEF shares one name space between cells and nets, as Verilog does. The
# SRAM clock taps and the scan lockup latch share their name with their
# output net, whose parasitics are then lost, so those nets are renamed
# here as the final stage renames them.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

# Extracted as the final stage does it. Nets that repair makes or splits
# have none and fall back to wire load models (EST-0027); an estimate ahead
# of the extraction stops repair with EST-0104.
timed extract_routed $pnr_dir/$eco_stage.spef

set ::clock_tree_built 1
read_constraints 1
set_propagated_clock [all_clocks]
apply_dont_use
foreach corner $cts_corners {
    read_spef -corner $corner $pnr_dir/$eco_stage.spef
}
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $pnr_dir/reports/${eco_tag}_summary.txt w]
source $::env(PROJECT_ROOT)/flow/stages/eco_common.tcl

note "ECO round $::eco_round on the extracted route ($eco_source)"
slack_heading $summary
slack_line $summary "routed, extracted"
note [format "  %-34s %8s %8s" "" "pins" "worst"]
electrical_lines "before"

# ----------------------------------------------------------------------------
# Round without misses
# ----------------------------------------------------------------------------

# Rounds 2 and 3 repair only a route that misses their setup margin, hold,
# an electrical limit or the ECO clock slew limit. Otherwise the round keeps
# the database as it is and its route stage keeps every wire, which saves a
# full detailed route (about an hour).
source $::env(PROJECT_ROOT)/flow/stages/clock_common.tcl
set eco_setup_margin [expr {$::eco_round == $eco_last_round ? $eco_last_setup_margin : $setup_margin}]
if {$::eco_round > 1} {
    set round_misses {}
    foreach corner $cts_corners {
        if {[worst_slack $corner max] < $eco_setup_margin} {
            lappend round_misses "setup at $corner"
        }
        if {[worst_slack $corner min] < 0.0} {
            lappend round_misses "hold at $corner"
        }
    }
    foreach check {max_slew max_capacitance max_fanout} {
        if {[lindex [electrical_misses $check] 0] > 0} {
            lappend round_misses $check
        }
    }
    if {[llength [lindex [slow_clock_pins $eco_clock_slew_limit] 0]] > 0} {
        lappend round_misses "clock pin slew"
    }
    if {[llength $round_misses] == 0} {
        note "  nothing to repair: the database is kept"
        close $summary
        file delete $pnr_dir/$eco_stage.spef
        save_stage $eco_stage
        exit 0
    }
    note "  to repair: [join $round_misses {, }]"
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# Master, place and the net on each pin, so that every net whose pins
# changed or moved, pin swaps included, is routed again
proc instance_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Clock gates are free during repair, as at global route
set held_gates {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend held_gates $inst
    }
}

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# Leaf gates and leaf buffers copied where a clock pin is over the ECO limit
# at TT on the extracted wires (clock_common.tcl, eco_common.tcl)
set gate_copies [split_slow_leaf_gates $eco_clock_slew_limit $eco_gate_split_size $eco_gate_split_span]
split_slow_leaf_buffers $eco_clock_slew_limit $eco_gate_split_size $eco_gate_split_span
connect_supplies
set held_gates [concat $held_gates $gate_copies]

# The slew and capacitance margins cover the gap between this extraction
# and sign-off's
unset_case_analysis [get_ports scan_en]
timed repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -max_utilization $cts_utilization

# repair_design judges its fixes with its own wire estimate and leaves nets
# whose slew comes from the resistance of long routed wires (X10 round 2:
# net15133, 15 loads over 110 um from a BUFx12f, 409 ps at SS, found and
# left). In the last round each such net gets a buffer halfway to its far
# loads.
set split_nets 0
if {$::eco_round == $eco_last_round} {
    set split_nets [split_slow_nets $eco_far_load_share $eco_split_buffer]
}
note [format "  %-34s %8d" "slow nets split" $split_nets]
set_case_analysis 0 [get_ports scan_en]
# No buffer removal, as at global route: the merged net would keep the
# extracted parasitics of its shorter part
timed repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_repair_tns -max_passes $eco_repair_passes \
    -skip_buffer_removal -skip_last_gasp -max_utilization $cts_utilization -verbose
set cells_setup [placed_cell_count]

# Hold cells stay off the shared part of an input's net, from the port
# through its buffers to the first fork. A delay there moves every path from
# the input (S2: 124 ps on cpl_ready's branch, which its setup paths lost).
# Those nets are held during hold repair, and a load that still misses gets
# its own delay cell at its pin.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_branches {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [lsearch $clock_ports [$term getName]] >= 0} {
        continue
    }
    while {$net ne "NULL" && ![dict exists $port_branches [$net getName]]} {
        dict set port_branches [$net getName] $net
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            break
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}
foreach name [dict keys $port_branches] {
    set_dont_touch [get_nets $name]
}
repair_hold_guarded 0

unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set load_cells 0
set load_misses {}
for {set round 0} {$round < 3} {incr round} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        lappend misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set inserted 0
    foreach {pin_name slack} $misses {
        set pin [get_pins $pin_name]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [lsearch [get_property $pin direction] input] < 0} {
            continue
        }
        set net_name [get_full_name $net]
        if {![dict exists $port_branches $net_name] && ![dict exists $load_misses $pin_name]} {
            continue
        }
        set shortfall [expr {$hold_margin - $slack}]
        set setup_slack 1e30
        foreach setup_path [find_timing_paths -path_delay max -to $pin -group_path_count 1] {
            set setup_slack [expr {min($setup_slack, [get_property $setup_path slack])}]
        }
        # A delay cell is about three times slower at SS than at FF
        if {$setup_slack < $setup_margin + 3.0 * $shortfall} {
            dict set load_misses $pin_name skipped
            continue
        }
        set cell [lindex $hold_cells end]
        foreach {limit choice} $eco_hold_steps {
            if {$shortfall < $limit} {
                set cell $choice
                break
            }
        }
        unset_dont_touch $net
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin \
            -location [list [micron $x] [micron $y]] -buffer_name eco_hold_$load_cells \
            -net_name eco_hold_net_$load_cells
        if {[dict exists $port_branches $net_name]} {
            set_dont_touch $net
        }
        dict set load_misses $pin_name inserted
        incr load_cells
        incr inserted
    }
    if {$inserted == 0} {
        break
    }
}
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
foreach name [dict keys $port_branches] {
    unset_dont_touch [get_nets $name]
}
foreach inst $held_gates {
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Unchanged cells and threshold swaps keep their place; only new and resized
# cells move
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master "" base
    return $base
}

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# Pin and obstruction shapes of a master. A threshold swap whose shapes
# match keeps its pin access, so the wires on it stay.
set master_shapes_cache {}
proc master_shapes {name} {
    global master_shapes_cache
    if {[dict exists $master_shapes_cache $name]} {
        return [dict get $master_shapes_cache $name]
    }
    set master [[ord::get_db] findMaster $name]
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    # Implant obstructions differ between the threshold flavours
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}} {
            lappend shapes [list OBS [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set shapes [list [$master getWidth] [$master getHeight] [lsort $shapes]]
    dict set master_shapes_cache $name $shapes
    return $shapes
}
proc box_layer {box} {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
        return [$layer getName]
    }
    return [[$box getTechVia] getName]
}

set added 0
set resized 0
set swapped 0
set touched {}
proc touch {name} {
    global block touched
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [instance_state $inst]
    if {![dict exists $before $name]} {
        incr added
    } else {
        set old [dict get $before $name]
        if {$old eq $state} {
            continue
        }
        lassign $old old_master old_location old_orient old_pins
        lassign $state master location orient pins
        set same_shapes [expr {[master_shapes $old_master] eq [master_shapes $master]}]
        if {$old_master ne $master} {
            if {$same_shapes && [footprint $old_master] eq [footprint $master]} {
                incr swapped
            } else {
                incr resized
            }
        }

        # In place with the same shapes, only the pins that changed nets;
        # moved or resized, all
        if {$old_location eq $location && $old_orient eq $orient && $same_shapes} {
            set old_nets [dict create {*}$old_pins]
            foreach {pin net} $pins {
                if {![dict exists $old_nets $pin] || [dict get $old_nets $pin] ne $net} {
                    touch $net
                    if {[dict exists $old_nets $pin]} {
                        touch [dict get $old_nets $pin]
                    }
                }
            }
            continue
        }
        foreach {pin net} $old_pins {
            touch $net
        }
    }
    foreach {pin net} [lindex $state 3] {
        touch $net
    }
}
set removed 0
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        foreach {pin net} [lindex $state 3] {
            touch $net
        }
    }
}

note [format "  %-34s %8d" "cells added" $added]
note [format "  %-34s %8d" "  of them delay cells at port loads" $load_cells]
note [format "  %-34s %8d" "cells removed" $removed]
note [format "  %-34s %8d" "cells resized" $resized]
note [format "  %-34s %8d" "threshold swaps in place" $swapped]
note [format "  %-34s %8d" "port loads left to hold repair" \
    [llength [lsearch -all [dict values $load_misses] skipped]]]
note [format "  %-34s %8d" "nets routed again" [dict size $touched]]
slack_line $summary "repaired, new nets unextracted"
flush $summary

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

connect_supplies

# Only the touched nets lose their wires and get new guides; every other net
# keeps its wires, which the detailed router leaves alone in its first three
# passes. Incremental global routing is not used, since it destroys the wires
# of every net on a cell that repair resized, swapped or moved (moves undone
# included) and of every net in a congested tile.
set cleared 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
    grt::add_net_to_route $net
}
note [format "  %-34s %8d" "nets with wires destroyed" $cleared]
timed global_route -allow_congestion -verbose -congestion_report_file $pnr_dir/reports/congestion_$eco_tag.rpt

# Nets without wires outside the touched set would be routed from scratch
set unrouted 0
set strays {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {![dict exists $touched [$net getName]]} {
            lappend strays [$net getName]
        }
    }
}
note [format "  %-34s %8d" "nets without wires" $unrouted]
if {$unrouted > [dict size $touched] || [llength $strays] > 0} {
    close $summary
    puts "ERROR [llength $strays] nets without wires outside the touched set: [lrange $strays 0 19]"
    exit 1
}

# The detailed route runs in a stage of its own (5_4_eco_route.tcl), in a
# session without this one's timing data
note [format "  %-34s %8d" "repair stage run time (s)" [expr {[clock seconds] - $stage_start}]]
close $summary
file delete $pnr_dir/$eco_stage.spef
save_stage $eco_stage
