# ============================================================================
# 2_1_floorplan.tcl : frozen core outline, rows and tracks
# ============================================================================

source $::env(PROJECT_ROOT)/flow/stages/settings.tcl
source $::env(PROJECT_ROOT)/flow/stages/setup.tcl

load_lefs
load_liberty
read_verilog $::env(SYNTH_NETLIST)
link_design cholet_rtb

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Every plain flop but the reset synchronizers becomes its scan twin later,
# so the outline is sized for the scan netlist.
set std_area    0.0
set scan_growth 0.0
set macro_area  0.0
set std_count   0
set flop_count  0
set macro_count 0
set macro_height 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_height [expr {max($macro_height, [micron [$master getHeight]])}]
        incr macro_count
        continue
    }
    set std_area [expr {$std_area + $area}]
    incr std_count
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![scan_excluded [$inst getName]]} {
        set twin_master [[ord::get_db] findMaster $twin]
        set scan_growth [expr {$scan_growth + [master_area $twin_master] - $area}]
        incr flop_count
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area [expr {$std_area + $scan_growth}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set area_height [expr {sqrt($core_area / $aspect_ratio)}]
set area_width  [expr {$core_area / $area_height}]

# Both macro rows and the central strip must fit,
set least_height [expr {2.0 * $macro_height + $strip_height}]
# whatever the cell area; the width then keeps the aspect ratio.
set core_height [expr {max($area_height, $least_height)}]
set core_width  [expr {$area_height < $least_height ? $aspect_ratio * $core_height : $area_width}]

set site [find_site $place_site]
set row_height [micron [$site getHeight]]
set site_width [micron [$site getWidth]]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set derived_width  $core_width
set derived_height $core_height

# The outline was frozen with the RTL. A later netlist keeps it, so the
# derivation above only reports how far the utilization has moved.
set core_width  $frozen_core_width
set core_height $frozen_core_height

puts ""
puts "Floorplan derivation"
puts [format "  standard cells          %8d cells  %10.1f um2" $std_count $std_area]
puts [format "  scan twins of           %8d flops  %10.1f um2 added" $flop_count $scan_growth]
puts [format "  macros                  %8d        %10.1f um2" $macro_count $macro_area]
puts [format "  core area = (%.1f + %.1f) / %.2f = %.1f um2" \
    $cell_area $macro_area $target_utilization $core_area]
puts [format "  at %.2f to 1: height sqrt(%.1f / %.2f) = %.2f um, width %.2f um" \
    $aspect_ratio $core_area $aspect_ratio $area_height $area_width]
puts [format "  least height for two %.1f um macro rows and a %.1f um strip: %.2f um" \
    $macro_height $strip_height $least_height]
if {$area_height < $least_height} {
    puts "  WARNING the cell area gives a core lower than the macro rows need; the"
    puts "  height is raised to the rows, the width keeps the ratio, and the"
    puts "  utilization falls below target"
}
puts [format "  derived core %.3f x %.3f um (rows of %.3f um, sites of %.3f um)" \
    $derived_width $derived_height $row_height $site_width]
puts [format "  frozen core %.3f x %.3f um, ratio %.2f" \
    $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "  utilization at the floorplan %.1f%%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts ""

# ----------------------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------------------

set die_width  [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $place_site

source $platform_dir/openRoad/make_tracks.tcl

report_design_area
save_stage 2_1_floorplan
