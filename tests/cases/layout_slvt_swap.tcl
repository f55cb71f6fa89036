# ============================================================================
# layout_slvt_swap.tcl : database copy with 41 % SLVT cells
# ============================================================================

# RVT and LVT logic cells are swapped to their SLVT twins, in database order,
# until 41 % of the logic cells are SLVT. The twins have the same
# footprint and pins, so the placement stays legal. Clock tree cells are
# dont_touch and keep their masters.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

set candidates {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    } else {
        lappend candidates $inst
    }
}
set total [expr {[llength $candidates] + $slvt}]
set wanted [expr {int(ceil(0.41 * $total))}]

foreach inst $candidates {
    if {$slvt >= $wanted} {
        break
    }
    if {[$inst isDoNotTouch]} {
        continue
    }
    if {![regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin_name]} {
        continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || $twin eq ""} {
        continue
    }
    if {[$inst swapMaster $twin]} {
        incr slvt
    }
}
if {$slvt < $wanted} {
    error "only $slvt SLVT cells of the $wanted wanted"
}
puts [format "%d SLVT cells of %d (%.1f%%) after the swap" $slvt $total [expr {100.0 * $slvt / $total}]]
write_db $::env(BAD_TARGET)
