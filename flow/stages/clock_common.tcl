# ============================================================================
# clock_common.tcl : clock procedures read by the tree and ECO stages
# ============================================================================

# Splits clock pins into groups of at most gate_cluster_size pins that span
# at most gate_cluster_span um, halving each group across its longer side
proc split_loads {loads {size ""} {span ""}} {
    global gate_cluster_size gate_cluster_span
    if {$size eq ""} {
        set size $gate_cluster_size
        set span $gate_cluster_span
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [micron [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [micron [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {[llength $loads] <= $size && max($width, $height) <= $span} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $loads x $xs y $ys {
        lappend keyed [list [expr {$axis == 0 ? $x : $y}] $iterm]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_loads [lrange $sorted $half end] $size $span]]
}

proc centre_of {loads} {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# Late clock arrivals of the registers below a net, through buffers and gates
proc arrivals_below {net} {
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
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
                lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
            }
        }
    }
    return $arrivals
}

# Their mean
proc mean_below {net} {
    set arrivals [arrivals_below $net]
    return [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
}

# The clock port above a net
proc clock_port_of {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Delay stages go in series in front of a clock pin, placed beside it. The
# stage that calls this sets delay_master and delay_buffers, and may name the
# stages with a prefix of its own.
set delay_prefix clkdelay
proc insert_delay_stages {input count name} {
    global block delay_master delay_buffers delay_prefix
    lassign [[$input getInst] getLocation] x y
    for {set index 1} {$index <= $count} {incr index} {
        incr delay_buffers
        set buffer [odb::dbInst_create $block $delay_master "${delay_prefix}_${delay_buffers}_$name"]
        set net [odb::dbNet_create $block "${delay_prefix}_${delay_buffers}_${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $net
        $input disconnect
        $input connect $net
        set input [$buffer findITerm A]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    return $input
}

# ----------------------------------------------------------------------------
# Leaf gate slew on routed parasitics
# ----------------------------------------------------------------------------

# The tree stage sizes the leaf gates' groups under the placement estimate.
# On X2's extracted route 129 clock pins behind leaf gate copies were over
# 60 ps at TT, up to 112 ps, against 11 at the tree stage. The ECO stage
# copies such gates on its extracted parasitics with the procedures below,
# which print their figures through the stage's note procedure. Run X6 also
# moved the branch gates toward their clock's median on the global routes
# (commit d0d8b20, record X6); that step is not kept.

# Slew at TT on a clock pin
proc typical_slew {pin} {
    set typical [sta::find_scenes tt]
    set vertex [lindex [$pin vertices] 0]
    return [expr {max([$vertex slew_scenes_string rise $typical max 0 4],
                      [$vertex slew_scenes_string fall $typical max 0 4])}]
}

# Register clock pins over a limit at TT, and the worst slew
proc slow_clock_pins {limit} {
    set pins {}
    set worst 0.0
    foreach pin [sta::all_registers -clock_pins] {
        set slew [typical_slew $pin]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
            lappend pins $pin
        }
    }
    return [list $pins $worst]
}

# A leaf gate with a register clock pin over the limit at TT is copied for
# each group of its pins, as the tree stage copies gates, with smaller
# groups. A copy takes the gate's clock, enable and scan enable, so every
# register keeps its gate. The gate keeps its place and the group nearest
# to it. Returns the copies.
proc split_slow_leaf_gates {limit size span} {
    global block clock_slew_limit
    lassign [slow_clock_pins $clock_slew_limit] slow_pins worst_slew
    note [format "  %-34s %8d %8.1f" "clock pins over $clock_slew_limit ps at TT" [llength $slow_pins] $worst_slew]
    lassign [slow_clock_pins $limit] slow_pins worst_slew
    note [format "  %-34s %8d %8.1f" "clock pins over $limit ps at TT" [llength $slow_pins] $worst_slew]

    # Leaf gates driving a slow pin, whose loads are all register clock pins
    set slow_gates {}
    set other_slow_pins 0
    foreach pin $slow_pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        set driver [net_driver $net]
        set gate [expr {$driver eq "" ? "NULL" : [$driver getInst]}]
        set leaf [expr {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]}]
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ([[[$load getInst] getMaster] isBlock]
                                          || [regexp {^(ICG|BUF)} [[[$load getInst] getMaster] getName]])} {
                set leaf 0
            }
        }
        if {$leaf} {
            dict set slow_gates [$gate getName] $gate
        } else {
            incr other_slow_pins
        }
    }

    set copies {}
    dict for {name gate} $slow_gates {
        set output [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        lassign [$gate getLocation] gate_x gate_y
        set keyed {}
        foreach group [split_loads $loads $size $span] {
            lassign [centre_of $group] x y
            lappend keyed [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $group]
        }
        set groups {}
        foreach pair [lsort -integer -index 0 $keyed] {
            lappend groups [lindex $pair 1]
        }
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set copy [odb::dbInst_create $block [$gate getMaster] "${name}_split$index"]
            set copy_net [odb::dbNet_create $block "[$output getName]_split$index"]
            $copy_net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation {*}[centre_of $group]
            $copy setPlacementStatus PLACED
            lappend copies $copy
        }
    }
    note [format "  %-34s %8d" "leaf gates split" [dict size $slow_gates]]
    note [format "  %-34s %8d" "  gate copies added" [llength $copies]]
    note [format "  %-34s %8d" "  slow pins not behind a leaf gate" $other_slow_pins]
    return $copies
}
