# ============================================================================
# clock_route_balance.tcl : branch balance on the global routes
# ============================================================================

# The tree stage balances its branch gates under the placement estimate.
# On the global routes of X12 the registers' clock arrived 39 ps later at the
# median and up to 189 ps later, unit by unit (payload banks 2 and 6 about
# 140 ps, four units 40 ps, others 0), and the detailed route kept that
# pattern within 28 ps (5% to 95%). Delay stages in front of the branch gates
# and of each clock's ungated registers are therefore added or taken away on
# the global routes, so that every group moves from the estimate by about
# the same time. The stage sets delay_master, delay_prefix and delay_buffers,
# and sources clock_common.tcl first.

# Mean late arrival of the registers below a net that no gate opens
proc ungated_mean_below {net} {
    set arrivals {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]
                      && ![[$inst getMaster] isBlock]} {
                lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
            }
        }
    }
    if {[llength $arrivals] == 0} {
        return ""
    }
    return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

# Whether a clock gate lies below a net, through buffers
proc gate_below {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match ICG* $master]} {
                return 1
            }
            if {[regexp {^(BUF|INV)} $master]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
    return 0
}

# Late clock arrivals of the macros below a net. Each SRAM hangs on a branch
# gate copy of its own, which moves with the registers so that the tree
# stage's SRAM clock lead is kept.
proc macro_arrivals_below {net} {
    set arrivals {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[[$inst getMaster] isBlock]} {
                lappend arrivals [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
            }
        }
    }
    return $arrivals
}

# Branch gates, SRAM gates and each clock's ungated registers, with the
# clock pin that their delay stages stand in front of
proc balance_groups {} {
    global block
    set groups {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            continue
        }
        if {![gate_below $output]} {
            continue
        }
        set arrivals [arrivals_below $output]
        if {[llength $arrivals] == 0} {
            set arrivals [macro_arrivals_below $output]
        }
        if {[llength $arrivals] == 0} {
            continue
        }
        set clock [clock_port_of [[$inst findITerm CLK] getNet]]
        lappend groups [dict create name [$inst getName] clock $clock input [$inst findITerm CLK] \
            mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] registers [llength $arrivals]]
    }

    # Ungated registers of each clock hang below the root's _regs net
    foreach port {core_clk link_clk} {
        set net [[$block findBTerm $port] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set net [[$inst findITerm Y] getNet]
                break
            }
        }
        set regs_net [$block findNet "[$net getName]_regs"]
        if {$regs_net eq "NULL"} {
            continue
        }
        set ungated [ungated_mean_below $regs_net]
        if {$ungated eq ""} {
            continue
        }
        lassign $ungated mean registers
        lappend groups [dict create name "[$net getName] ungated" clock $port \
            input [[[net_driver $regs_net] getInst] findITerm A] mean $mean registers $registers]
    }
    return $groups
}

# Delay stages in series in front of a clock pin, nearest first
proc delay_chain {input} {
    set chain {}
    while {1} {
        set driver [net_driver [$input getNet]]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(clkdelay|clkroute)_} [$inst getName]] || [llength [[$input getNet] getITerms]] != 2} {
            break
        }
        lappend chain $inst
        set input [$inst findITerm A]
    }
    return $chain
}

# Takes the stage that drives a clock pin out of the chain
proc remove_delay_stage {input} {
    set buffer [[net_driver [$input getNet]] getInst]
    set output_net [$input getNet]
    set source [[$buffer findITerm A] getNet]
    $buffer setDoNotTouch 0
    $input disconnect
    $input connect $source
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}

# One stage's delay at SS, the median over the stages that the tree placed
proc delay_step {} {
    global block
    set steps {}
    foreach inst [$block getInsts] {
        if {![string match clkdelay_* [$inst getName]]} {
            continue
        }
        set name [$inst getName]
        lappend steps [expr {[get_property [get_pins $name/Y] arrival_max_rise]
                             - [get_property [get_pins $name/A] arrival_max_rise]}]
    }
    set steps [lsort -real $steps]
    return [lindex $steps [expr {[llength $steps] / 2}]]
}

proc median_of {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Group means by name, for a later comparison
proc group_means {} {
    set means {}
    foreach group [balance_groups] {
        dict set means [dict get $group name] [dict get $group mean]
    }
    return $means
}

# Each group moves by whole stages so that its shift from the placement
# estimate to the routes equals one target shift for its clock. The tree
# stage's repair worked on the estimate's skews, so those skews are kept
# rather than every group being pulled to one time. A late group loses at
# most the stages it has, and an early one gains at most
# clock_delay_stages_max.
proc balance_on_routes {estimate} {
    global clock_delay_stages_max route_balance_room block
    set step [delay_step]
    set groups [balance_groups]
    set added 0
    set removed 0
    set shifts {}
    foreach clock {core_clk link_clk} {
        set values {}
        foreach group $groups {
            if {[dict get $group clock] eq $clock && [dict exists $estimate [dict get $group name]]} {
                lappend values [expr {[dict get $group mean] - [dict get $estimate [dict get $group name]]}]
            }
        }
        if {[llength $values] == 0} {
            continue
        }
        # A late group can only lose the stages it has, so the target rises
        # above the median to what the latest group can reach, by at most
        # route_balance_room stages
        set median [median_of $values]
        set reachable $median
        foreach group $groups {
            set name [dict get $group name]
            if {[dict get $group clock] eq $clock && [dict exists $estimate $name]} {
                set shift [expr {[dict get $group mean] - [dict get $estimate $name]}]
                set chain [llength [delay_chain [dict get $group input]]]
                set reachable [expr {max($reachable, $shift - $chain * $step)}]
            }
        }
        set target [expr {min($reachable, $median + $route_balance_room * $step)}]
        dict set shifts $clock $target
        foreach group $groups {
            set name [dict get $group name]
            if {[dict get $group clock] ne $clock || ![dict exists $estimate $name]} {
                continue
            }
            set shift [expr {[dict get $group mean] - [dict get $estimate $name]}]
            set input [dict get $group input]
            set stages [expr {int(round(($target - $shift) / $step))}]
            set gate [$input getInst]
            set held [$gate isDoNotTouch]
            $gate setDoNotTouch 0
            if {$stages > 0} {
                set stages [expr {min($stages, $clock_delay_stages_max)}]
                insert_delay_stages $input $stages [string map {" " _} $name]
                incr added $stages
            } elseif {$stages < 0} {
                set stages [expr {min(-$stages, [llength [delay_chain $input]])}]
                for {set index 0} {$index < $stages} {incr index} {
                    remove_delay_stage $input
                }
                incr removed $stages
                set stages [expr {-$stages}]
            }
            $gate setDoNotTouch $held
            puts [format "Route balance %-60s %s %7.1f ps at SS, shift %+6.1f, %+d stages" $name \
                $clock [dict get $group mean] $shift $stages]
        }
    }
    return [list $step $shifts $added $removed]
}

# Spread of the group means of each clock
proc group_spread {} {
    set lines {}
    foreach clock {core_clk link_clk} {
        set means {}
        foreach group [balance_groups] {
            if {[dict get $group clock] eq $clock} {
                lappend means [dict get $group mean]
            }
        }
        if {[llength $means] > 0} {
            lappend lines [format "%s %d groups, %.1f to %.1f ps, median %.1f" $clock [llength $means] \
                [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [median_of $means]]
        }
    }
    return $lines
}
