# ============================================================================
# gate_split.tcl : clock pin groups of a gate, read by the tree and ECO stages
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
