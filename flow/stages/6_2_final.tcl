# ============================================================================
# 6_2_final.tcl : final database, netlist, parasitics and timing
# ============================================================================

source $::env(PROJECT_ROOT)/flow/stages/settings.tcl
source $::env(PROJECT_ROOT)/flow/stages/settings_route.tcl
source $::env(PROJECT_ROOT)/flow/stages/setup.tcl
source $::env(PROJECT_ROOT)/flow/stages/late_reports.tcl

load_corners $cts_corners
read_db $pnr_dir/6_1_fill.odb

# global_connect passes over dont_touch cells, so the SRAM clock taps,
# placed after the tree's cells were held, had no supply nets
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
connect_supplies
foreach inst $held {
    $inst setDoNotTouch 1
}

# Verilog keeps cells and nets in one name space. The SRAM clock taps and
# the scan lockup latch share their name with their output net, which
# stops Yosys from reading the netlist, so those nets are renamed.
foreach net [[ord::get_db_block] getNets] {
    if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

save_stage 6_final
write_def $pnr_dir/6_final.def
write_verilog -remove_cells [get_lib_cells -quiet {*/FILLER* */TAPCELL*}] $pnr_dir/6_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_routed $pnr_dir/6_final.spef

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints 0
set_propagated_clock [all_clocks]
foreach corner $cts_corners {
    read_spef -corner $corner $pnr_dir/6_final.spef
}

set summary [open $pnr_dir/reports/final_summary.txt w]
puts $summary "Final database, extracted"
slack_heading $summary
slack_line $summary "functional mode"
puts $summary [format "  %-34s %10d" "placed cells" [placed_cell_count]]
close $summary

set timing_file $pnr_dir/reports/final_timing.rpt
sta::redirect_file_begin $timing_file
foreach corner $cts_corners {
    puts "\n=== Worst setup paths, $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1
    puts "\n=== Worst hold paths, $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The image is saved last, since the batch session ends with it
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $pnr_dir/routed.png
