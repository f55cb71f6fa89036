# ============================================================================
# 4_1_cts.tcl : clock gates, clock trees, SRAM clocks and repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/stages/settings.tcl
source $::env(PROJECT_ROOT)/flow/stages/settings_route.tcl
source $::env(PROJECT_ROOT)/flow/stages/setup.tcl

load_corners $cts_corners
read_db $pnr_dir/3_6_scan_chains.odb
read_constraints 1
set_routing_and_rc
apply_dont_use
set block [ord::get_db_block]

set summary [open $pnr_dir/reports/cts_summary.txt w]
proc note {text} {
    global summary
    puts $text
    puts $summary $text
}

proc instance_name {pin} {
    return [get_full_name [get_cells -of_objects $pin]]
}

proc on_macro {pin} {
    return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}

set cells_placed [placed_cell_count]

# ----------------------------------------------------------------------------
# Clock gate cloning
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/stages/clock_common.tcl

# A point inside a macro row, on a macro or in a channel between two macros
# of the row, moves to the row's edge that faces the core's centre. Over the
# macros M6 is the only free horizontal layer, and in run X1 a branch gate in
# the channel of bank 6 (y 60 um) shared a leaf net with a delay stage of
# bank 7 70 um away: global route took that net around the macros (243 um
# against 70 um between its pins), its wire delay rose from 7 ps under the
# placement estimate to 59 ps, and the branches below it were clocked about
# 105 ps late. A gate at the row's edge reaches its channel vertically.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core_box [$block getCoreArea]
set core_mid_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
proc out_of_macro_rows {x y} {
    global macro_boxes core_mid_y macro_channel_width macro_row_margin
    set left ""
    set right ""
    set inside ""
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$y < $y0 || $y > $y1} {
            continue
        }
        if {$x >= $x0 && $x <= $x1} {
            set inside $box
        } elseif {$x1 < $x && ($left eq "" || $x1 > [lindex $left 2])} {
            set left $box
        } elseif {$x0 > $x && ($right eq "" || $x0 < [lindex $right 0])} {
            set right $box
        }
    }
    set row $inside
    if {$row eq "" && $left ne "" && $right ne ""
        && [micron [expr {[lindex $right 0] - [lindex $left 2]}]] <= $macro_channel_width} {
        set row [expr {$x - [lindex $left 2] < [lindex $right 0] - $x ? $left : $right}]
    }
    if {$row eq ""} {
        return [list $x $y]
    }
    lassign $row x0 y0 x1 y1
    if {($y0 + $y1) / 2 < $core_mid_y} {
        return [list $x [expr {$y1 + [dbu $macro_row_margin]}]]
    }
    return [list $x [expr {$y0 - [dbu $macro_row_margin]}]]
}

# A branch gate drives leaf gates. It is one level of its region's tree and
# gets a tree of its own below it, so it is sized up and never cloned: each
# copy's clock pin would switch whenever its branch is open.
proc drives_gate {inst} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        return 0
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set branch_master [[ord::get_db] findMaster $branch_gate_cell]
set branch_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [drives_gate $inst]} {
        $inst swapMaster $branch_master
        lappend branch_gates $inst
    }
}

# Gates of the SRAM clocks drive one macro pin each and stay as they are
set gate_master [[ord::get_db] findMaster $gate_cell]
set leaf_gates 0
set gate_clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $branch_gates} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set loads {}
    set on_macro 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set on_macro 1
        }
        lappend loads $iterm
    }
    if {$on_macro || [llength $loads] == 0} {
        continue
    }
    incr leaf_gates

    set groups [split_loads $loads]
    $inst swapMaster $gate_master
    $inst setLocation {*}[centre_of [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block $gate_master "[$inst getName]_clone$index"]
        set clone_net [odb::dbNet_create $block "[$output getName]_clone$index"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $clone_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $clone_net
        }
        $clone setLocation {*}[centre_of $group]
        $clone setPlacementStatus PLACED
        incr gate_clones
    }
}

# A branch gate stands at the centre of its leaf gates and registers, where
# the tree below it starts. Where they span more than the branch span, the
# gate is copied for each part, since the tree below one gate then took up
# to 320 ps at SS across 202 um (u_replay_scheduler.u_branch_s1), against
# about 200 ps for a compact branch, and the deepest branch sets the
# insertion delay of every register. An SRAM gate stays on the branch
# gate itself.
proc drives_macro {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return 0
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        return 0
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

set branch_copies {}
foreach inst $branch_gates {
    set output [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && ![drives_macro [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    set groups [split_loads $loads 100000 $branch_cluster_span]
    $inst setLocation {*}[out_of_macro_rows {*}[centre_of [lindex $groups 0]]]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block $branch_master "[$inst getName]_part$index"]
        set copy_net [odb::dbNet_create $block "[$output getName]_part$index"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation {*}[out_of_macro_rows {*}[centre_of $group]]
        $copy setPlacementStatus PLACED
        lappend branch_copies $copy
    }
}
set branch_originals [llength $branch_gates]
set branch_gates [concat $branch_gates $branch_copies]
connect_supplies
detailed_placement
estimate_parasitics -placement

# The enables now fan out to every copy of their gate
set_max_fanout $repair_max_fanout [current_design]
timed repair_design -max_utilization $cts_utilization
detailed_placement
note "Clock gates: $branch_originals branch gates with [llength $branch_copies] copies, $leaf_gates leaf gates, $gate_clones copies added"
set cells_cloned [placed_cell_count]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# Each macro is clocked through a gate of its own. The gate's clock pin is
# taken off the net, since the tree builder would put every macro on a
# separate tree, and hung on the register tree once it is built. Where the
# macro has no gate, its own clock pin is moved.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set pin [$inst findITerm clk]
    set driver [net_driver [$pin getNet]]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set pin [[$driver getInst] findITerm CLK]
    }

    # Registers that launch into the macro or capture from it. The macros
    # themselves are left out, since a macro's read data reaches its own
    # inputs.
    set inputs  [get_pins -filter "direction == input" $name/*]
    set outputs [get_pins -filter "direction == output" $name/*]
    set registers {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_register_clock] && ![on_macro $start]} {
            lappend registers $start
        }
    }
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        set clock_pin [get_pins -quiet [instance_name $end]/CLK]
        if {$clock_pin ne "" && [get_property $clock_pin is_register_clock] && ![on_macro $clock_pin]} {
            lappend registers $clock_pin
        }
    }

    # The gate stands beside the macro's clock pin, outside the halo, so that
    # its output wire is short; legalization moves it to the nearest site.
    if {[$pin getInst] ne $inst} {
        set clock_box [[$inst findITerm clk] getBBox]
        set macro_box [$inst getBBox]
        set gate_width [[[$pin getInst] getMaster] getWidth]
        if {[$clock_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$clock_box xMax]} {
            set x [expr {[$macro_box xMin] - [dbu $macro_halo] - $gate_width}]
        } else {
            set x [expr {[$macro_box xMax] + [dbu $macro_halo]}]
        }
        [$pin getInst] setLocation $x [$clock_box yMin]
    }

    dict set macro_gates $name [dict create pin $pin registers $registers source [$pin getNet]]
    $pin disconnect
}
puts "Took [dict size $macro_gates] SRAM clock pins off the tree"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is built on the clock ports' own nets only, so that the gates
# are its sinks and drive their registers directly. Built below every gate
# as well, it put 4,273 BUFx24 buffers under 1,309 gates of 3 to 24
# registers each, and they took 6.3 mW with no traffic.
set tree_roots {}
foreach port {core_clk link_clk} {
    set net [$block findNet $port]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set root [$net getName]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            set root [[[$buffer findITerm Y] getNet] getName]
        }
    }
    lappend tree_roots $root
}

# Each branch gate's output is a root of its own, and its region's tree is
# balanced there before the trunk is balanced against the ungated registers
set branch_roots {}
foreach inst $branch_gates {
    lappend branch_roots [[[$inst findITerm GCLK] getNet] getName]
}
set tree_roots [concat $branch_roots $tree_roots]
puts "Tree roots: [join $tree_roots " "]"

# Names are passed as one plain string: a Tcl list braces the branch nets'
# escaped brackets, and the tree builder then finds none of them (CTS-0056)
timed clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -clk_nets [join $tree_roots " "] \
    -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_span \
    -macro_clustering_size $gate_tree_cluster_size -macro_clustering_max_diameter $gate_tree_cluster_span

set_propagated_clock [all_clocks]

# The tree builder stops dividing at 15 sinks a region, and where a
# branch's registers or gates lie scattered, one leaf buffer drove 14 clock
# pins up to 126 um away with 148 ps of slew at TT. Each leaf net whose
# pins lie beyond the leaf reach from its driver gets a buffer for each
# cluster of them.
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set leaf_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set sinks {}
    set far 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
            set sinks {}
            break
        }
        lappend sinks $iterm
        lassign [$inst getLocation] x y
        if {[micron [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $clock_leaf_reach} {
            set far 1
        }
    }
    if {!$far || [llength $sinks] == 0} {
        continue
    }
    foreach group [split_loads $sinks $clock_cluster_size $clock_cluster_span] {
        incr leaf_buffers
        set buffer [odb::dbInst_create $block $leaf_master "clkleaf_$leaf_buffers"]
        set leaf_net [odb::dbNet_create $block "clkleaf_${leaf_buffers}_net"]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        $buffer setLocation {*}[centre_of $group]
        $buffer setPlacementStatus PLACED
    }
}
note "Leaf buffers added where clock pins lay beyond [format %.0f $clock_leaf_reach] um: $leaf_buffers"
proc clock_cells_in_macro_rows {} {
    global block
    set count 0
    set total 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^(clkbuf_|clkdelay_|sram_clock_tap_)} $name] && !([string match ICG* $master] && [regexp {u_branch|_part[0-9]+$} $name])} {
            continue
        }
        incr total
        lassign [$inst getLocation] x y
        if {[out_of_macro_rows $x $y] ne [list $x $y]} {
            incr count
        }
    }
    return "$count of $total"
}
note "Tree buffers and branch gates in the macro rows: [clock_cells_in_macro_rows]"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ungated registers against gated ones
# ----------------------------------------------------------------------------

# Late clock arrival of the registers below a tree root, mean of those behind
# a gate and of the rest
proc register_arrivals {root} {
    set gated {}
    set ungated {}
    set pending [list [list $root 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net behind_gate
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$behind_gate || [string match ICG* $master]}]]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
                set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
                if {$behind_gate} {
                    lappend gated $arrival
                } else {
                    lappend ungated $arrival
                }
            }
        }
    }
    set means {}
    foreach values [list $gated $ungated] {
        lappend means [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
    }
    return $means
}

proc late_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

proc mean_late_arrival_of {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [late_arrival $iterm]}]
    }
    return [expr {$sum / max([llength $iterms], 1)}]
}

# Late arrival of the registers on a net, empty where it also drives buffers
proc leaf_arrival {net} {
    set loads {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set master [[[$load getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            return ""
        }
        if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
            lappend loads $load
        }
    }
    if {[llength $loads] == 0} {
        return ""
    }
    return [mean_late_arrival_of $loads]
}

# Delay stages go in series in front of a clock pin, placed beside it
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set delay_buffers 0

# The number of stages is worked out from one measured stage, since each
# parasitic estimate of the whole block takes about 20 s and stage by stage
# the balancing took about 30 minutes
set delay_step ""
proc stages_for {short} {
    global delay_step clock_delay_stages_max
    return [expr {min($clock_delay_stages_max, max(0, int(round($short / $delay_step))))}]
}

# Gates are the tree's sinks, so their registers are clocked one gate delay
# and one wire after the ungated registers, which are mostly port and status
# registers (95 ps at SS without this step). Delay buffers go in front of
# the ungated part of each tree until the two means agree at SS.
proc balance_ungated {roots} {
    global block delay_step clock_delay_tolerance
    set inputs {}
    foreach root $roots {
        set regs_net [$block findNet "${root}_regs"]
        if {$regs_net eq "NULL"} {
            continue
        }
        set top_input [[[net_driver $regs_net] getInst] findITerm A]
        lassign [register_arrivals [$block findNet $root]] gated_mean ungated_mean
        set short [expr {$gated_mean - $ungated_mean}]
        puts [format "Tree %s: gated registers %.1f ps, ungated %.1f ps before delay stages" \
            $root $gated_mean $ungated_mean]
        if {$ungated_mean == 0.0 || $short < $clock_delay_tolerance} {
            continue
        }
        if {$delay_step eq ""} {
            set top_input [insert_delay_stages $top_input 1 $root]
            estimate_parasitics -placement
            lassign [register_arrivals [$block findNet $root]] gated_mean after_mean
            set delay_step [expr {$after_mean - $ungated_mean}]
            note [format "Delay stage: %.1f ps at SS" $delay_step]
            set short [expr {$gated_mean - $after_mean}]
        }
        dict set inputs $root [insert_delay_stages $top_input [stages_for $short] $root]
    }
    estimate_parasitics -placement

    # One correction of a stage either way where the estimate missed
    set corrected 0
    dict for {root top_input} $inputs {
        lassign [register_arrivals [$block findNet $root]] gated_mean ungated_mean
        set short [expr {$gated_mean - $ungated_mean}]
        if {$short > 0.6 * $delay_step} {
            insert_delay_stages $top_input 1 $root
            incr corrected
        } elseif {$short < -0.6 * $delay_step} {
            set buffer [$top_input getInst]
            if {[string match clkdelay_* [$buffer getName]]} {
                set output [$buffer findITerm Y]
                set net [$output getNet]
                set source [$top_input getNet]
                foreach iterm [$net getITerms] {
                    if {$iterm ne $output} {
                        $iterm disconnect
                        $iterm connect $source
                    }
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                incr corrected
            }
        }
    }
    if {$corrected > 0} {
        estimate_parasitics -placement
    }
    dict for {root top_input} $inputs {
        lassign [register_arrivals [$block findNet $root]] gated_mean ungated_mean
        puts [format "Tree %s: gated registers %.1f ps, ungated %.1f ps after delay stages" \
            $root $gated_mean $ungated_mean]
    }
}

# Within each branch first
balance_ungated $branch_roots

# Each branch gate is one level of its clock's tree, with the branch's own
# depth below it, so the branches of one clock are balanced against each
# other by delay stages in front of the gates' clock pins, up to the latest
# branch. The tree builder clocks the gates at about the same time, and the
# branches' depths differ with their size and span.
proc balance_branches {} {
    global block branch_gates
    set means {}
    foreach inst $branch_gates {
        set clock [clock_port_of [[$inst findITerm CLK] getNet]]
        dict set means $clock $inst [mean_below [[$inst findITerm GCLK] getNet]]
    }
    set inputs {}
    dict for {clock gates} $means {
        set latest [tcl::mathfunc::max {*}[dict values $gates]]
        dict for {inst mean} $gates {
            set count [stages_for [expr {$latest - $mean}]]
            puts [format "Branch %s: %.1f ps, %d delay stages to %.1f" [$inst getName] $mean $count $latest]
            if {$count > 0} {
                insert_delay_stages [$inst findITerm CLK] $count [$inst getName]
            }
        }
        dict set inputs $clock $latest
    }
    estimate_parasitics -placement
    return $inputs
}
set branch_targets [balance_branches]
foreach inst $branch_gates {
    set clock [clock_port_of [[$inst findITerm CLK] getNet]]
    note [format "Branch %-52s %s %7.1f ps at SS, target %7.1f" [$inst getName] $clock \
        [mean_below [[$inst findITerm GCLK] getNet]] [dict get $branch_targets $clock]]
}

# Then the ungated registers of each clock against its branches
balance_ungated [lrange $tree_roots [llength $branch_roots] end]

# The tree builder hung u_replay_scheduler.message_select[1] on
# clknet_3_4_0_net126_regs, a level-3 net that drives four leaf buffers and
# spans 99 x 45 um. Without a leaf buffer the register was clocked 54.8 ps
# before the mean at SS and saw 81.8 ps of slew at TT. Such a register moves
# to the nearest leaf net below the same net.
proc leaf_nets_below {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set below {}
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend below $output
            }
        }
        if {[llength $below] == 0 && $current ne $net && [leaf_arrival $current] ne ""} {
            lappend leaves $current
        }
        lappend pending {*}$below
    }
    return $leaves
}

set moved_sinks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaves [leaf_nets_below $net]
    if {[llength $leaves] == 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
            || [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set nearest ""
        set best 1e30
        foreach leaf $leaves {
            lassign [[[net_driver $leaf] getInst] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $leaf
            }
        }
        $iterm disconnect
        $iterm connect $nearest
        puts [format "Clock pin %s moved from %s to %s, %.1f um from its driver" \
            [$inst getName] [$net getName] [$nearest getName] [micron $best]]
        incr moved_sinks
    }
}
puts "Registers moved from upper tree nets to leaves: $moved_sinks"

connect_supplies
detailed_placement
estimate_parasitics -placement
set cells_tree [placed_cell_count]

# ----------------------------------------------------------------------------
# Scan order by leaf
# ----------------------------------------------------------------------------

# Each chain keeps its flops, ports and lockup latch, but within a clock
# domain its flops are now taken leaf net by leaf net, in the order in which
# the chain first reached each leaf. Flops on one leaf see the same clock, so
# only the steps between leaves can need hold buffers; ordered by location
# alone, the shift paths took 9,000 of 15,000 hold buffers.

# The scan input, lockup latch or scan output that a net reaches through
# buffers and delay cells
proc scan_load {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set current [lindex $nets $index]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                return $iterm
            }
            if {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
                dict set ::scan_buffers [$iterm getInst] 1
            }
        }
    }
    error "scan path from [$net getName] reaches nothing"
}

set scan_buffers {}

set reordered 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set segments {{}}
    set latch ""
    while {1} {
        set load [scan_load $net]
        if {[string match *dbBTerm* $load]} {
            break
        }
        set inst [$load getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set latch $inst
            lappend segments {}
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {[llength [lindex $segments end]] == 0} {
            set head($chain,[llength $segments]) [[$inst findITerm SI] getNet]
        }
        lset segments end [concat [lindex $segments end] [list $inst]]
        set net [[$inst findITerm QN] getNet]
    }

    # The pin that takes the last flop's output towards scan_out
    set tail [[net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    set tail_pin [$tail findITerm A]
    while {1} {
        set driver [net_driver [$tail_pin getNet]]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set tail_pin [[$driver getInst] findITerm A]
    }

    set previous ""
    set index 0
    foreach segment $segments {
        incr index
        # A first stage and the second stage after it stay together
        set groups {}
        set skip 0
        foreach inst $segment position [lrange $segment 1 end] {
            if {$skip} {
                set skip 0
                continue
            }
            set unit [list $inst]
            if {[string match $sync_first_stage [$inst getName]] && $position ne ""} {
                lappend unit $position
                set skip 1
            }
            dict lappend groups [[$inst findITerm CLK] getNet] {*}$unit
        }
        set order [concat {*}[dict values $groups]]
        if {[llength $order] != [llength $segment]} {
            error "chain $chain lost flops in its new order"
        }

        if {$previous eq ""} {
            set previous $head($chain,1)
        } else {
            [$latch findITerm D] disconnect
            [$latch findITerm D] connect $previous
            set previous [[$latch findITerm Q] getNet]
        }
        foreach inst $order {
            [$inst findITerm SI] disconnect
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        incr reordered [llength $order]
    }
    $tail_pin disconnect
    $tail_pin connect $previous
}

# Buffers that served the old order now drive nothing. The tree's dummy
# loads drive nothing either, and stay.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [dict keys $scan_buffers] {
        if {![dict exists $scan_buffers $inst]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
            dict unset scan_buffers $inst
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set found 1
        }
    }
}
puts "Scan order: $reordered flops taken leaf by leaf, $removed buffers of the old order removed"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Every net of a tree above the leaves, with its driver. Leaf nets are left
# alone, since a gate on one would load its registers. Below a branch gate
# the branch's own net counts as well, so that a macro behind a branch stays
# behind it.
proc tree_above_leaves {root} {
    set tree {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [net_driver $net]
        set inner 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [$master getName]]} {
                continue
            }
            set inner 1
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {$driver ne "" && ($inner || ($net eq $root && [string match ICG* [[[$driver getInst] getMaster] getName]]))} {
            lappend tree $net $driver
        }
    }
    return $tree
}
set core_tree [tree_above_leaves [[$block findBTerm core_clk] getNet]]
puts "core_clk tree: [expr {[llength $core_tree] / 2}] nets above the leaves"

proc mean_late_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / max([llength $pins], 1)}]
}

# The tree net whose driver's arrival is nearest the one wanted, among those
# within the reach of the gate. A branch's tree may hold no net within
# reach, and then each of its nets is a candidate.
proc tap_net {gate wanted tree} {
    global macro_tap_reach
    lassign [[$gate getInst] getLocation] gate_x gate_y
    set best ""
    set best_error 1e30
    set reach $macro_tap_reach
    set near 0
    foreach {net driver} $tree {
        lassign [[$driver getInst] getLocation] x y
        if {[micron [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] <= $reach} {
            set near 1
        }
    }
    if {!$near && [string match ICG* [[[[lindex $tree 1] getInst] getMaster] getName]]} {
        set reach 1e30
    }
    foreach {net driver} $tree {
        lassign [[$driver getInst] getLocation] x y
        if {[micron [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] > $reach} {
            continue
        }
        set error [expr {abs([late_arrival $driver] - $wanted)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "no core_clk tree net within $macro_tap_reach um of [[$gate getInst] getName]"
    }
    return $best
}

# The macro's own gate is sized up, since the macro's clock pin is a large
# load: an ICGx1 gave it 290 ps of slew at SS. Each gate is fed by a tap
# buffer halfway between the chosen tree net's driver and the gate, so that
# the wire to the gate loads no register's branch. Beside the driver, 150 um
# of wire gave the gate's clock pin 123 ps of slew at TT.
proc place_tap {tap net gate} {
    lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
    lassign [[$gate getInst] getLocation] gate_x gate_y
    $tap setLocation {*}[out_of_macro_rows [expr {($driver_x + $gate_x) / 2}] [expr {($driver_y + $gate_y) / 2}]]
    $tap setPlacementStatus PLACED
}

set gate_master [[ord::get_db] findMaster $macro_gate_cell]
set tap_master [[ord::get_db] findMaster $macro_tap_buffer]
set index 0
dict for {name gate} $macro_gates {
    set pin [dict get $gate pin]
    if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
        [$pin getInst] swapMaster $gate_master
    }
    set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
    set tap_output [odb::dbNet_create $block sram_clock_tap_$index]
    [$tap findITerm Y] connect $tap_output
    dict set macro_gates $name tap $tap
    dict set macro_gates $name tree $core_tree

    # A macro behind a branch gate keeps it, through a copy of the branch
    # gate beside its own gate, fed from the core tree. The branch's own
    # tree comes after the delay stages in front of the branch gate, and
    # clocked the record log's macros 170 to 190 ps after their registers.
    # Fed from the core tree without the copy, the payload macros' gates
    # were clocked while their branch was closed, and sign-off's equiv
    # check found their state unequal to the RTL (run W2).
    set source [dict get $gate source]
    set source_driver [net_driver $source]
    if {$source_driver ne "" && [$source_driver getInst] in $branch_gates} {
        set branch [$source_driver getInst]
        set copy [odb::dbInst_create $block $gate_master "[$branch getName]_sram$index"]
        set copy_net [odb::dbNet_create $block "sram_clock_branch_$index"]
        $copy_net setSigType CLOCK
        foreach term {ENA SE} {
            [$copy findITerm $term] connect [[$branch findITerm $term] getNet]
        }
        [$copy findITerm CLK] connect $tap_output
        [$copy findITerm GCLK] connect $copy_net
        $pin connect $copy_net
        $copy setLocation {*}[[$pin getInst] getLocation]
        $copy setPlacementStatus PLACED
        dict set macro_gates $name branch_copy $copy
    } else {
        $pin connect $tap_output
    }
    dict set macro_gates $name target \
        [expr {[mean_late_arrival [dict get $gate registers]] - $macro_clock_lead}]
    incr index
}

# The tap buffer, gate and wires are first taken at 120 ps. Each later round
# moves the tap by what the last one missed, and the best round is kept.
foreach round {1 2 3} {
    dict for {name gate} $macro_gates {
        set tap [dict get $gate tap]
        set input [$tap findITerm A]
        if {$round == 1} {
            set wanted [expr {[dict get $gate target] - 120.0}]
        } else {
            set wanted [expr {[late_arrival [net_driver [$input getNet]]] - [dict get $gate miss]}]
        }
        set net [tap_net [dict get $gate pin] $wanted [dict get $gate tree]]
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
            place_tap $tap $net [dict get $gate pin]
        }
    }
    estimate_parasitics -placement
    dict for {name gate} $macro_gates {
        set miss [expr {[get_property [get_pins $name/clk] arrival_max_rise] - [dict get $gate target]}]
        dict set macro_gates $name miss $miss
        if {![dict exists $gate best] || abs($miss) < abs([lindex [dict get $gate best] 1])} {
            dict set macro_gates $name best [list [[[dict get $gate tap] findITerm A] getNet] $miss]
        }

    }
}
dict for {name gate} $macro_gates {
    set input [[dict get $gate tap] findITerm A]
    set net [lindex [dict get $gate best] 0]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        place_tap [dict get $gate tap] $net [dict get $gate pin]
    }
}

# ----------------------------------------------------------------------------
# Port registers near their clock's mean
# ----------------------------------------------------------------------------

# Registers whose D comes from an input port or whose Q drives an output
# port. The scan chains' ends count, as set by the order above; scan_en is
# held at 0.
proc port_register_pins {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk link_clk scan_en}} {
            lappend inputs $port
        }
    }
    set pins {}
    foreach end [get_fanout -from $inputs -endpoints_only -flat] {
        set pin [get_pins -quiet [instance_name $end]/CLK]
        if {$pin ne "" && [get_property $pin is_register_clock]} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
            dict set pins [get_full_name $start] $start
        }
    }
    return $pins
}

proc db_iterm {pin} {
    return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
}

# Port registers of each clock that are off the mean of that clock's port
# registers at SS by more than the tolerance: clock, name, pin, offset
proc port_offsets {} {
    global port_balance_tolerance
    set ports [port_register_pins]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set off {}
    set means {}
    set members {}
    dict for {clock pins} $latencies {
        set times {}
        dict for {pin corners} $pins {
            set name [get_full_name $pin]
            if {[dict exists $ports $name]} {
                dict set times $name [list $pin [expr {[dict get $corners ss] * 1e12}]]
                dict lappend members $clock $pin
            }
        }
        if {[dict size $times] == 0} {
            continue
        }
        set sum 0.0
        dict for {name item} $times {
            set sum [expr {$sum + [lindex $item 1]}]
        }
        set mean [expr {$sum / [dict size $times]}]
        dict set means $clock $mean
        dict for {name item} $times {
            set offset [expr {[lindex $item 1] - $mean}]
            if {abs($offset) > $port_balance_tolerance} {
                lappend off [list $clock $name [lindex $item 0] $offset]
            }
        }
    }
    return [list $means $off $members]
}

# Nets of the clock trees driven by buffers, with their driver. The trees
# below the branch gates count too.
proc tree_buffer_nets {} {
    global block branch_gates
    set nets {}
    foreach clock_port {core_clk link_clk} {
        set pending [list [[$block findBTerm $clock_port] getNet]]
        while {[llength $pending] > 0} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {$inst in $branch_gates} {
                    set output [[$inst findITerm GCLK] getNet]
                    lappend nets [list $clock_port $output [$inst findITerm GCLK]]
                    lappend pending $output
                    continue
                }
                if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && ![string match sram_clock_tap* [$output getName]]} {
                    lappend nets [list $clock_port $output [$inst findITerm Y]]
                    lappend pending $output
                }
            }
        }
    }
    return $nets
}

# The net at the top of a net's buffer tree: a clock port's net or a branch
# gate's output. A clock pin is only ever moved within its own tree, since
# moving it across a branch gate would take it out from behind that gate.
proc clock_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# The SRAM taps load the tree nets above bank 6, whose gates then clock their
# registers 50 to 60 ps after the port mean at SS, and the scan order puts
# six chain ends there. The off registers of each gate get a copy of the
# gate, fed from the tree net whose arrival brings them to the mean; an
# ungated register moves to the nearest leaf whose registers are clocked
# nearer the mean.
set gate_master [[ord::get_db] findMaster $gate_cell]
lassign [port_offsets] port_means port_off port_members
note [format "Port registers over %.0f ps at SS before balancing: %d" $port_balance_tolerance [llength $port_off]]
set tree_nets [tree_buffer_nets]

# Late means of the port registers, which the moves below aim at
set late_means {}
dict for {clock pins} $port_members {
    set iterms {}
    foreach pin $pins {
        lappend iterms [db_iterm $pin]
    }
    dict set late_means $clock [mean_late_arrival_of $iterms]
}

set balance_gates {}
set balance_moves 0
foreach item $port_off {
    lassign $item clock name pin offset
    set iterm [db_iterm $pin]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
        continue
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
        dict lappend balance_gates $gate [list $clock $iterm]
        continue
    }

    lassign [[$iterm getInst] getLocation] x y
    set wanted [dict get $late_means $clock]
    set best ""
    set best_error [expr {abs([late_arrival $iterm] - $wanted) - 5.0}]
    set root [clock_root [$iterm getNet]]
    foreach entry $tree_nets {
        lassign $entry net_clock net output
        if {$net_clock ne $clock || $net eq [$iterm getNet] || [clock_root $net] ne $root} {
            continue
        }
        lassign [[$output getInst] getLocation] net_x net_y
        if {[micron [expr {abs($net_x - $x) + abs($net_y - $y)}]] > $port_balance_reach} {
            continue
        }
        set arrival [leaf_arrival $net]
        if {$arrival ne "" && abs($arrival - $wanted) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - $wanted)}]
        }
    }
    if {$best ne ""} {
        puts [format "Port register %s moved from %s to %s" $name [[$iterm getNet] getName] [$best getName]]
        $iterm disconnect
        $iterm connect $best
        incr balance_moves
    }
}

# One copy of a gate for each group of its off registers
set copies {}
set index 0
dict for {gate items} $balance_gates {
    set clock [lindex [lindex $items 0] 0]
    set loads {}
    foreach item $items {
        lappend loads [lindex $item 1]
    }
    foreach group [split_loads $loads] {
        incr index
        set before [mean_late_arrival_of $group]
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_port$index"]
        set copy_net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_port$index"]
        $copy_net setSigType CLOCK
        foreach pin {ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation {*}[centre_of $group]
        $copy setPlacementStatus PLACED
        dict set copies $copy [dict create gate $gate clock $clock group $group \
            root [clock_root [[$gate findITerm CLK] getNet]] \
            before [expr {$before - [dict get $late_means $clock]}] \
            wanted [expr {[late_arrival [$gate findITerm CLK]] - $before + [dict get $late_means $clock]}]]
    }
}

# The tree net whose driver output arrives nearest the wanted time, within
# reach of the copy
proc balance_net {copy clock wanted root} {
    global tree_nets port_balance_reach
    lassign [$copy getLocation] x y
    set best ""
    set best_error 1e30
    foreach entry $tree_nets {
        lassign $entry net_clock net output
        if {$net_clock ne $clock || [clock_root $net] ne $root} {
            continue
        }
        lassign [[$output getInst] getLocation] net_x net_y
        if {[micron [expr {abs($net_x - $x) + abs($net_y - $y)}]] > $port_balance_reach} {
            continue
        }
        set error [expr {abs([late_arrival $output] - $wanted)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    return $best
}

# The copy's delay is first taken as the gate's. Each later round moves the
# copy's clock pin by what the last one missed, and the best round is kept.
foreach round {1 2 3} {
    dict for {copy info} $copies {
        set clock_pin [$copy findITerm CLK]
        if {$round == 1} {
            set wanted [dict get $info wanted]
        } else {
            set wanted [expr {[late_arrival $clock_pin] - [dict get $info miss]}]
        }
        set net [balance_net $copy [dict get $info clock] $wanted [dict get $info root]]
        if {$net ne "" && [$clock_pin getNet] ne $net} {
            if {[$clock_pin getNet] ne "NULL"} {
                $clock_pin disconnect
            }
            $clock_pin connect $net
        }
    }
    estimate_parasitics -placement
    dict for {copy info} $copies {
        set net [[$copy findITerm CLK] getNet]
        if {$net eq "NULL"} {
            # No tree net within reach: the copy stays unclocked and is removed below
            dict set copies $copy miss 1e30
            dict set copies $copy best [list NULL 1e30]
            continue
        }
        set miss [expr {[mean_late_arrival_of [dict get $info group]] - [dict get $late_means [dict get $info clock]]}]
        dict set copies $copy miss $miss
        if {![dict exists $info best] || abs($miss) < abs([lindex [dict get $info best] 1])} {
            dict set copies $copy best [list $net $miss]
        }
    }
}

# A copy that brings its registers no nearer the mean is removed again
set kept {}
dict for {copy info} $copies {
    lassign [dict get $info best] net miss
    set clock_pin [$copy findITerm CLK]
    if {abs($miss) > abs([dict get $info before]) - 5.0} {
        set gate_net [[[dict get $info gate] findITerm GCLK] getNet]
        foreach iterm [dict get $info group] {
            $iterm disconnect
            $iterm connect $gate_net
        }
        set copy_net [[$copy findITerm GCLK] getNet]
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $copy_net
        note [format "Port registers of %s left on their gate: %+.1f ps, with a copy %+.1f" \
            [[dict get $info gate] getName] [dict get $info before] $miss]
        continue
    }
    if {[$clock_pin getNet] ne $net} {
        $clock_pin disconnect
        $clock_pin connect $net
    }
    lappend kept $copy
    incr balance_moves [llength [dict get $info group]]
    note [format "Port gate copy %s on %s: %d registers from %+.1f to %+.1f ps at SS" [$copy getName] \
        [$net getName] [llength [dict get $info group]] [dict get $info before] $miss]
}

# Only the new copies, the SRAM taps and their branch copies are legalized
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $kept && ![string match sram_clock_tap* [$inst getName]]
        && ![regexp {_sram[0-9]+$} [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
connect_supplies
estimate_parasitics -placement
lassign [port_offsets] port_means port_off port_members
note [format "Port registers: %d moved, %d gate copies, %d still over %.0f ps at SS" \
    $balance_moves [llength $kept] [llength $port_off] $port_balance_tolerance]

# The tree keeps its cells through repair: clock buffers stay RVT and sized
# as the tree builder left them. Clock gates are left free, since repair
# buffers their enable nets, and on a dont_touch gate it stops with
# ODB-0370 when it moves the gate's ENA pin to a new buffer.
foreach clock_port {core_clk link_clk} {
    set pending [list [[$block findBTerm $clock_port] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                continue
            }
            if {![string match ICG* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again.
set ::clock_tree_built 1
read_constraints 1
estimate_parasitics -placement

# scan_en is held at 0 but for hold repair. Its paths to the scan enables
# are never timed at the functional period, since shift holds it at 1, and
# with it free, hold repair also covers the shift paths.
set_case_analysis 0 [get_ports scan_en]

proc worst_slack {corner side} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc slack_line {title} {
    global cts_corners
    set line [format "  %-34s" $title]
    foreach corner $cts_corners {
        append line [format " %8.1f %8.1f" [worst_slack $corner max] [worst_slack $corner min]]
    }
    note $line
}

note "Clock tree"
note [format "  %-34s %10d" "placed cells before the tree" $cells_placed]
note [format "  %-34s %10d" "placed cells after gate cloning" $cells_cloned]
note [format "  %-34s %10d" "placed cells after the tree" $cells_tree]
set heading [format "  %-34s" "worst slack, setup and hold (ps)"]
foreach corner $cts_corners {
    append heading [format " %17s" [string toupper $corner]]
}
note $heading
slack_line "after the tree"

timed repair_timing -setup -setup_margin $setup_margin -repair_tns $cts_repair_tns -max_passes $cts_repair_passes \
    -skip_last_gasp -max_utilization $cts_utilization -verbose
set cells_setup [placed_cell_count]
slack_line "after setup repair"

repair_hold_guarded 1
set cells_hold [placed_cell_count]

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
estimate_parasitics -placement
slack_line "after hold repair, legal"

note [format "  %-34s %10d" "cells added by setup repair" [expr {$cells_setup - $cells_tree}]]
note [format "  %-34s %10d" "hold buffers" [expr {$cells_hold - $cells_setup}]]
note [format "  %-34s %10d" "placed cells after repair" [placed_cell_count]]

save_stage 4_1_cts

# Chain lists in their new order
set chain_file [open $pnr_dir/reports/scan_chains_cts.txt w]
puts $chain_file "# Scan chains of cholet_rtb after the clock tree, from scan_in\[i\] to scan_out\[i\], written by 4_1_cts.tcl"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $chain_file "\nscan_in\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set load [scan_load $net]
        if {[string match *dbBTerm* $load]} {
            break
        }
        set inst [$load getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            puts $chain_file "[$inst getName] (lockup latch)"
            set net [[$inst findITerm Q] getNet]
            continue
        }
        puts $chain_file [string map {\\ ""} [$inst getName]]
        set net [[$inst findITerm QN] getNet]
    }
    puts $chain_file "scan_out\[$chain\]"
}
close $chain_file

# ----------------------------------------------------------------------------
# Clocks at each corner
# ----------------------------------------------------------------------------

# Register latencies are taken as sign-off takes them: midway between early
# and late, at each corner, without macros and clock gates.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

note ""
note "Clock latency of registers (ps): mean, least, most, spread"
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

# Registers on the paths of the ports, scan ports included
set port_clock_pins [port_register_pins]

note ""
note "Port registers against the mean of their clock's port registers (ps, limit $port_skew_limit)"
dict for {clock pins} $latencies {
    foreach corner $cts_corners {
        set times {}
        dict for {pin corners} $pins {
            if {[dict exists $port_clock_pins [get_full_name $pin]]} {
                dict set times [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
        set worst 0.0
        set worst_pin ""
        set over 0
        dict for {name time} $times {
            set offset [expr {$time - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_pin $name
            }
            if {abs($offset) > $port_skew_limit} {
                incr over
            }
        }
        note [format "  %-10s %-3s %5d registers, worst %+7.1f  %s, %d over" $clock [string toupper $corner] \
            [dict size $times] $worst $worst_pin $over]
    }
}

# Clock pins of registers, gates and macros at TT
note ""
set worst 0.0
set worst_pin ""
set over 0
set typical [sta::find_scenes tt]
foreach pin [concat [sta::all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]] {
    set slew [[lindex [$pin vertices] 0] slew_scenes_string rise $typical max 0 4]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $clock_slew_limit} {
        incr over
    }
}
note [format "Clock pin slew at TT: worst %.1f ps at %s, %d pins over %.0f" $worst $worst_pin \
    $over $clock_slew_limit]

# SRAM clocks against the registers that talk to each macro
note ""
note "Tree cells in the macro rows after the stage: [clock_cells_in_macro_rows]\n"
note "SRAM clock lead on their registers (ps; target $macro_clock_lead)"
dict for {name gate} $macro_gates {
    set sums {}
    foreach pin [dict get $gate registers] {
        dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk] {
            set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
            dict set sums $corner [expr {$sum + $time}]
        }
    }
    set macro_corners [dict get [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise] core_clk]
    set line [format "  %-48s %4d registers" $name [llength [dict get $gate registers]]]
    foreach corner $cts_corners {
        set mean [expr {[dict get $sums $corner] / [llength [dict get $gate registers]]}]
        append line [format "  %s %6.1f" [string toupper $corner] [expr {($mean - [dict get $macro_corners $corner]) * 1e12}]]
    }
    note $line
}

set clock_file $pnr_dir/reports/cts_clocks.rpt
sta::redirect_file_begin $clock_file
foreach corner $cts_corners {
    puts "\n=== Skew, setup, $corner"
    report_clock_skew -setup -scenes $corner
    puts "\n=== Latency, $corner"
    report_clock_latency -scenes $corner
}
foreach corner $cts_corners {
    puts "\n=== Worst setup paths, $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1
    puts "\n=== Worst hold paths, $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

close $summary
puts "Clock reports in $clock_file"
