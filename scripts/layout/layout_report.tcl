# ============================================================================
# layout_report.tcl : threshold flavours, utilization and outline
# ============================================================================

set slvt_limit_pct 32.0

set failures {}
set report_lines {}

proc note {text} {
    global report_lines
    lappend report_lines $text
    puts $text
}

proc fail {text} {
    global failures
    lappend failures $text
    note "FAIL $text"
}

# A missing input ends the run with its own line, before any figure
proc finish {} {
    global failures report_lines
    if {[llength $failures] > 0} {
        note "layout-report FAIL ([llength $failures] failures)"
    } else {
        note "layout-report PASS"
    }
    if {[info exists ::env(LAYOUT_REPORT)]} {
        file mkdir [file dirname $::env(LAYOUT_REPORT)]
        set report [open $::env(LAYOUT_REPORT) w]
        puts $report [join $report_lines "\n"]
        close $report
    }
    exit [expr {[llength $failures] > 0}]
}

foreach variable {LAYOUT_ODB LAYOUT_REPORT} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
if {[llength $failures] == 0 && ![file readable $::env(LAYOUT_ODB)]} {
    fail "$::env(LAYOUT_ODB) cannot be read"
}
if {[llength $failures] > 0} {
    finish
}

if {[catch {read_db $::env(LAYOUT_ODB)} message]} {
    fail "$::env(LAYOUT_ODB) cannot be read: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    fail "$::env(LAYOUT_ODB) holds no block"
    finish
}

proc micron {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc master_area {master} {
    return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width  [micron [$core dx]]
set core_height [micron [$core dy]]
set die_width   [micron [$die dx]]
set die_height  [micron [$die dy]]
set core_area   [expr {$core_width * $core_height}]
if {$core_area <= 0.0 || $die_width <= 0.0 || $die_height <= 0.0} {
    fail "die ${die_width} x ${die_height} um or core ${core_width} x ${core_height} um is empty"
    finish
}

# ----------------------------------------------------------------------------
# Instances by kind and flavour
# ----------------------------------------------------------------------------

# The kind follows the LEF class, so that a renamed tap or filler is still
# found. Tie cells are logic cells.
set logic_classes {CORE CORE_TIEHIGH CORE_TIELOW}
set kinds {RVT LVT SLVT taps fill decap physical macros}
foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
}
set unknown {}
set macro_core_area 0.0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set class [$master getType]
    if {[$master isBlock]} {
        set kind macros
        set box [$inst getBBox]
        set width  [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$width > 0 && $height > 0} {
            set macro_core_area [expr {$macro_core_area + [micron $width] * [micron $height]}]
        }
    } elseif {$class eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {$class eq "CORE_SPACER"} {
        set kind [expr {[string match DECAP* $name] ? "decap" : "fill"}]
    } elseif {$class ni $logic_classes} {
        set kind physical
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
        set kind [dict get {R RVT L LVT SL SLVT} $suffix]
    } else {
        dict incr unknown $name
        continue
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [master_area $master]}]
}

set cells [expr {$count(RVT) + $count(LVT) + $count(SLVT)}]
set cell_area [expr {$area(RVT) + $area(LVT) + $area(SLVT)}]

note "Layout report of [$block getName]"
note "  database  $::env(LAYOUT_ODB)"
note ""
note "1 Threshold voltage"
note ""
note "  Logic cells only are counted: taps, fill, decap, other physical-only"
note "  cells and macros are not."
note ""
note [format "  %-28s %8s %8s %12s" "" cells share "area (um2)"]
foreach {kind label} {RVT "RVT (_R)" LVT "LVT (_L)" SLVT "SLVT (_SL)"} {
    note [format "  %-28s %8d %7.1f%% %12.1f" $label $count($kind) \
        [expr {100.0 * $count($kind) / max($cells, 1)}] $area($kind)]
}
note [format "  %-28s %8d %7.1f%% %12.1f" "logic cells" $cells 100.0 $cell_area]
note ""
note [format "  %-28s %8d %8s %12.1f" "taps" $count(taps) "" $area(taps)]
note [format "  %-28s %8d %8s %12.1f" "fill" $count(fill) "" $area(fill)]
note [format "  %-28s %8d %8s %12.1f" "decap" $count(decap) "" $area(decap)]
note [format "  %-28s %8d %8s %12.1f" "other physical-only" $count(physical) "" $area(physical)]
note [format "  %-28s %8d %8s %12.1f" "macros" $count(macros) "" $area(macros)]
note ""

if {$cells == 0} {
    fail "the database holds no logic cell"
}
if {[dict size $unknown] > 0} {
    fail "[dict size $unknown] masters of no known flavour: [lrange [dict keys $unknown] 0 9]"
}
set slvt_share [expr {100.0 * $count(SLVT) / max($cells, 1)}]
if {$slvt_share > $slvt_limit_pct} {
    fail [format "SLVT share %.1f%% (%d of %d logic cells) is above %.0f%%" \
        $slvt_share $count(SLVT) $cells $slvt_limit_pct]
} else {
    note [format "  SLVT share %.1f%% (%d of %d logic cells), limit %.0f%%" \
        $slvt_share $count(SLVT) $cells $slvt_limit_pct]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Taps are row cells and count as standard cells here, fill and decap do not
set standard_area [expr {$cell_area + $area(taps)}]
set free_area [expr {$core_area - $macro_core_area}]

note ""
note "2 Utilization"
note ""
note "  Standard cells are the logic cells and the taps. Macro area is the"
note "  part of each macro inside the core."
note ""
note [format "  %-52s %12.1f" "core area (um2)" $core_area]
note [format "  %-52s %12.1f" "macro area in the core (um2)" $macro_core_area]
note [format "  %-52s %12.1f" "standard-cell area (um2)" $standard_area]
note ""
if {$free_area <= 0.0} {
    fail "the macros cover the whole core"
    finish
}
note [format "  %-52s %11.1f%%" "standard cells and macros over the core" \
    [expr {100.0 * ($standard_area + $macro_core_area) / $core_area}]]
note [format "  %-52s %11.1f%%" "standard cells over the core less the macros" \
    [expr {100.0 * $standard_area / $free_area}]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

note ""
note "3 Outline"
note ""
note [format "  %-8s %12s %12s %14s %14s" "" "width (um)" "height (um)" "area (um2)" "width:height"]
note [format "  %-8s %12.3f %12.3f %14.1f %14.3f" die $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
note [format "  %-8s %12.3f %12.3f %14.1f %14.3f" core $core_width $core_height \
    $core_area [expr {$core_width / $core_height}]]
note ""

finish
