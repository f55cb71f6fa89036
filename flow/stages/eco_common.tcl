# ============================================================================
# eco_common.tcl : summary lines shared by the two ECO stages
# ============================================================================

# The caller opens the summary file as $summary
proc note {text} {
    global summary
    puts $text
    puts $summary $text
    flush $summary
}

# Violating pins of one electrical check, and the worst excess
proc electrical_misses {check} {
    set text [sta::redirect_string_begin; report_check_types -$check -violators -digits 1; sta::redirect_string_end]
    set count 0
    set worst 0.0
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)$} $line -> limit value slack]} {
            incr count
            set worst [expr {max($worst, -$slack)}]
        }
    }
    return [list $count $worst]
}

# Count and worst excess of each check in the summary; the violating pins
# in reports/TAG_electrical_TITLE.rpt
proc electrical_lines {title} {
    global pnr_dir eco_tag
    set report [open $pnr_dir/reports/${eco_tag}_electrical_$title.rpt w]
    foreach {check label} {max_slew "slew misses" max_capacitance "capacitance misses" max_fanout "fanout misses"} {
        lassign [electrical_misses $check] count worst
        note [format "  %-34s %8d %8.1f" "$label, $title" $count $worst]
        puts $report [sta::redirect_string_begin; report_check_types -$check -violators -digits 1; sta::redirect_string_end]
    }
    close $report
}

# Signal nets with load pins over the slew limit on the present parasitics.
# Each gets a buffer halfway between its driver and the centre of its far
# loads (beyond SHARE of the farthest load's distance), which drives those
# loads. Clock nets are left to the leaf gate copies. Returns the count.
proc split_slow_nets {share buffer_cell} {
    set text [sta::redirect_string_begin; report_check_types -max_slew -violators -digits 1; sta::redirect_string_end]
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            error "slew report names pin $pin_name, which the design does not have"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} {
            continue
        }
        dict set nets [get_full_name $net] $net
    }
    set count 0
    dict for {name net} $nets {
        set driver ""
        set loads {}
        foreach pin [get_pins -of_objects $net] {
            set direction [get_property $pin direction]
            if {$direction eq "output"} {
                set driver $pin
            } elseif {$direction eq "input"} {
                lappend loads $pin
            }
        }
        if {$driver eq "" || [llength $loads] < 2} {
            puts "Slow net $name left: no driving cell or one load"
            continue
        }
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok xd yd
        set far_distance 0
        set distances {}
        foreach load $loads {
            lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
            set d [expr {abs($x - $xd) + abs($y - $yd)}]
            lappend distances $d
            set far_distance [expr {max($far_distance, $d)}]
        }
        set far_pins {}
        set sx 0
        set sy 0
        foreach load $loads d $distances {
            if {$d > $share * $far_distance} {
                lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
                lappend far_pins $load
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
        }
        set n [llength $far_pins]
        set xb [expr {($xd + $sx / $n) / 2}]
        set yb [expr {($yd + $sy / $n) / 2}]
        puts [format "Slow net %s: %d of %d loads up to %.1f um away, buffer at (%.1f, %.1f)" $name $n \
                  [llength $loads] [micron $far_distance] [micron $xb] [micron $yb]]
        insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer_cell] 0] -load_pins $far_pins \
            -location [list [micron $xb] [micron $yb]] -buffer_name eco_split_$count -net_name eco_split_net_$count
        incr count
    }
    return $count
}

# A clock buffer with a register clock pin over the limit at TT is copied
# for each group of its register loads, as the leaf gates are
# (split_slow_leaf_gates). Other loads stay on the buffer. The tree builder
# leaves such buffers on the ungated branches, with 27 loads over 40 um or
# 13 over 134 um in X15. Returns the copies.
proc split_slow_leaf_buffers {limit size span} {
    global block
    lassign [slow_clock_pins $limit] slow_pins worst_slew
    set slow_buffers {}
    foreach pin $slow_pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        set driver [net_driver $net]
        if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            dict set slow_buffers [[$driver getInst] getName] [$driver getInst]
        }
    }

    set copies {}
    dict for {name buffer} $slow_buffers {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ![$master isBlock] && ![regexp {^(ICG|BUF|INV|HB)} [$master getName]]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        lassign [$buffer getLocation] buffer_x buffer_y
        set keyed {}
        foreach group [split_loads $loads $size $span] {
            lassign [centre_of $group] x y
            lappend keyed [list [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}] $group]
        }
        set index 0
        foreach pair [lrange [lsort -integer -index 0 $keyed] 1 end] {
            incr index
            set copy [odb::dbInst_create $block [$buffer getMaster] "${name}_split$index"]
            set copy_net [odb::dbNet_create $block "[$output getName]_split$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm Y] connect $copy_net
            foreach iterm [lindex $pair 1] {
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation {*}[centre_of [lindex $pair 1]]
            $copy setPlacementStatus PLACED
            lappend copies $copy
        }
    }
    note [format "  %-34s %8d" "leaf buffers split" [dict size $slow_buffers]]
    note [format "  %-34s %8d" "  buffer copies added" [llength $copies]]
    return $copies
}
