# ============================================================================
# setup.tcl : libraries, database and constraints for every stage
# ============================================================================

set_thread_count $::env(FLOW_THREADS)

set platform_dir $::env(PLATFORM_DIR)
set pnr_dir      $::env(PNR_DIR)
set project_root $::env(PROJECT_ROOT)
file mkdir $pnr_dir/reports

set macro_masters {fakeram_256x128 fakeram_256x64}

proc load_lefs {} {
    global platform_dir macro_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
}

# Slow corner only: SS, 0.63 V, 100 C, and the macros' typical view
proc load_liberty {} {
    global platform_dir macro_masters
    source $platform_dir/liberty_suppressions.tcl
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
                read_liberty $file
            }
        }
    }
    foreach macro $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
}

# Several corners in one session, each with the macros' typical view. The
# file dates follow the platform's own lists; FF has a second SIMPLE view.
proc load_corners {corners} {
    global platform_dir macro_masters
    source $platform_dir/liberty_suppressions.tcl
    set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
    define_corners {*}$corners
    foreach corner $corners {
        set tag [string toupper $corner]
        foreach flavour {RVT LVT SLVT} {
            dict for {group date} $dates {
                set file [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib*] 0]
                read_liberty -corner $corner $file
            }
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
        }
    }
}

proc load_stage {name} {
    global pnr_dir
    load_liberty
    read_db $pnr_dir/$name.odb
}

proc save_stage {name} {
    global pnr_dir
    write_db $pnr_dir/$name.odb
    puts "Wrote $pnr_dir/$name.odb"
}

# Standard cells without taps, fill or decap, as sign-off counts placed_cells
proc placed_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr count
    }
    return $count
}

# The cell on the output side of a net, or an empty string for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc micron {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc master_area {master} {
    return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# The scan twin of a plain flop: DFFHQNxN becomes SDFHxN, DFFLQNxN SDFLxN.
# An empty result means the cell is no flop to swap.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
        return SDFH${drive}_$suffix
    }
    if {[regexp {^DFFLQN(x\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
        return SDFL${drive}_$suffix
    }
    return ""
}

proc scan_excluded {inst_name} {
    global scan_exclude
    foreach pattern $scan_exclude {
        if {[string match $pattern $inst_name]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pin sides follow the data flow: ingress and completion west, egress and
# ack/nack east, clocks, resets and scan at the south corridor.
proc constrain_pins {} {
    global south_pin_span
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_width  [micron [$die dx]]
    set die_height [micron [$die dy]]
    set centre [expr {$die_width / 2.0}]

    set west {}
    set east {}
    set south {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        switch -glob -- $name {
            in_*    -
            cpl_*   { lappend west $name }
            eg_*    -
            ack_*   { lappend east $name }
            default { lappend south $name }
        }
    }

    set_io_pin_constraint -pin_names [lsort -dictionary $west] -region left:*
    set_io_pin_constraint -pin_names [lsort -dictionary $east] -region right:*
    set low  [expr {$centre - $south_pin_span / 2.0}]
    set high [expr {$centre + $south_pin_span / 2.0}]
    set_io_pin_constraint -pin_names [lsort -dictionary $south] -region bottom:$low-$high
    return [list [llength $west] [llength $east] [llength $south]]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

proc set_routing_and_rc {} {
    global platform_dir min_routing_layer max_routing_layer min_clock_layer max_clock_layer
    global clock_wire_layer signal_wire_layers
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set_routing_layers -clock $min_clock_layer-$max_clock_layer
    set_wire_rc -signal -layers $signal_wire_layers

    # The platform estimates clock wires at 51 ohm/um; they are routed on M5
    # and above, which has 19.
    set_wire_rc -clock -layer $clock_wire_layer
}

# Functional constraints, with scan_en left free so that repair also sees
# the shift paths. Reports are made with it held at 0, as sign-off does.
proc read_constraints {{scan_free 1}} {
    global project_root pnr_dir
    set ::rtb_scan_free $scan_free
    set sdc $project_root/constraints/cholet_rtb_func.sdc
    set crossings $project_root/constraints/cholet_rtb_crossings.sdc

    # Until the crossing constraints exist, a temporary copy without them
    # keeps the two clocks apart as asynchronous groups.
    if {![file exists $crossings]} {
        set temporary $pnr_dir/temporary_func.sdc
        set source [open $sdc]
        set text [read $source]
        close $source
        regsub -line {^source \[file join .*cholet_rtb_crossings.sdc\]$} $text \
            "set_clock_groups -asynchronous -group core_clk -group link_clk" text
        set target [open $temporary w]
        puts $target $text
        close $target
        puts "WARNING $crossings is missing; timing uses $temporary"
        set sdc $temporary
    }
    read_sdc -echo $sdc
}

proc apply_dont_use {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells] > 0} {
            set_dont_use $cells
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL" && $site ne ""} {
            return $site
        }
    }
    error "no site $name"
}

# Runs one command and reports its run time when it is noticeable
# Extraction with the kit's own rules and the platform's via resistances,
# as sign-off extracts. A copy of the trimmed rules with its levels
# renumbered read M5 up to twice as high on long nets (V1: 0.181 against
# 0.142 fF/um fitted), and the final stage read -144.9 ps of setup where
# sign-off read -64.4 ps on the same database.
proc extract_routed {spef} {
    global cut_resistance
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

proc timed {args} {
    set start [clock milliseconds]
    set result [uplevel 1 $args]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    if {$seconds >= 5} {
        puts [format "Took %.0f s: %s" $seconds [string range [join $args] 0 80]]
    }
    return $result
}

# ----------------------------------------------------------------------------
# Fanout trees
# ----------------------------------------------------------------------------

# Moves the loads of a net onto one buffer per square tile, each buffer at
# its loads' centre and driven from the net. Returns the new buffers.
proc buffer_by_tiles {net loads tile master prefix} {
    set block [ord::get_db_block]
    set size [dbu $tile]
    set groups {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups "[expr {$x / $size}] [expr {$y / $size}]" $iterm
    }
    set buffers {}
    set index 0
    dict for {key members} $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name ${prefix}_$index
        set buffer [odb::dbInst_create $block $master $name]
        set tile_net [odb::dbNet_create $block $name]
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $tile_net
        }
        [$buffer findITerm Y] connect $tile_net
        [$buffer findITerm A] connect $net
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        incr index
    }
    return $buffers
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Hold repair sees the shift paths with scan_en free, but the setup paths
# from scan_en are cut meanwhile. With them in, their -380 ps at SS stood as
# the worst setup slack, so the resizer's check against a hold cell that
# costs setup never tripped, and a cell on cpl_ready's shared branch took
# the fail_pending paths from +33 to -91 ps. After the tree a setup pass
# follows, which keeps the hold cells; after global route none does: there
# the pass left -59 ps of hold on the SRAM read paths after rerouting.
proc repair_hold_guarded {setup_pass} {
    global hold_cells hold_margin cts_utilization setup_margin
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    unset_dont_use [get_lib_cells [lmap cell $hold_cells { expr {"*/$cell"} }]]
    timed repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
        -max_utilization $cts_utilization -verbose
    apply_dont_use
    unset_path_exceptions -setup -from [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
    if {$setup_pass} {
        timed repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_last_gasp \
            -max_utilization $cts_utilization
    }
}
