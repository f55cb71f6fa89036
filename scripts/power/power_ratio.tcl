# ============================================================================
# power_ratio.tcl : idle against full-load standard-cell power
# ============================================================================

set project_root $::env(PROJECT_ROOT)
set platform_dir $::env(PLATFORM_DIR)
set report_dir   $::env(POWER_REPORT_DIR)
file mkdir $report_dir

# Requirement: idle at most 15% of full load. The activity must cover at
# least 95% of the pins, the share that sign-off asks of its own workload,
# and every clock network pin, since a clock pin without an activity is
# taken to toggle with its clock even behind a closed gate.
set max_ratio_pct 15.0
set min_share_pct 95.0
set vcd_scope     rtb_power_top/bench/dut

set failures {}
proc fail {text} {
    global failures
    puts "FAIL $text"
    lappend failures $text
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*] {
            read_liberty $file
        }
    }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

if {![file readable $::env(POWER_ODB)]} {
    puts "FAIL database $::env(POWER_ODB) cannot be read"
    puts "power-check FAIL (1 failures)"
    exit 1
}
read_db $::env(POWER_ODB)

set ::rtb_scan_free 0
read_sdc $project_root/constraints/cholet_rtb_func.sdc

# Extracted parasitics where given, placement estimates otherwise
set spef_file [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef_file ne ""} {
    if {![file readable $spef_file]} {
        puts "FAIL parasitics $spef_file cannot be read"
        puts "power-check FAIL (1 failures)"
        exit 1
    }
    read_spef $spef_file
    puts "Parasitics: $spef_file"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layers {M2 M3 M4 M5 M6 M7}
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "Parasitics: placement estimates"
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Walks each clock from its port through buffers, inverters and gates
proc clock_network_cells {port} {
    set block [ord::get_db_block]
    set buffers 0
    set gates 0
    set sinks 0
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    incr buffers
                } elseif {[regexp {^ICG} $master]} {
                    incr gates
                } else {
                    incr sinks
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [list $buffers $gates $sinks]
}

# A clock with its tree built is propagated, so that its pins get their
# real slews, on which the internal power of buffers, gates and flops
# depends. Without a tree the port buffer alone drives every sink, and an
# ideal clock keeps that slew out of the figures, which are then estimates.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lassign [clock_network_cells [get_full_name $source]] buffers gates sinks
        if {$buffers > 1} {
            set_propagated_clock $clock
            set mode "tree built, propagated"
        } else {
            set mode "no tree, ideal, an estimate"
        }
        puts [format "Clock network of %s: %d buffers and inverters, %d gates, %d sinks (%s)" \
                  [get_name $clock] $buffers $gates $sinks $mode]
    }
}

# ----------------------------------------------------------------------------
# Power under each activity
# ----------------------------------------------------------------------------

set groups {Sequential Combinational Clock Macro Pad Total}
set parts  {internal switching leakage total}

# Returns the share of pins with an activity from the dump, in %, and the
# clock network pins without one
proc annotation {} {
    sta::redirect_string_begin
    report_activity_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set annotated 0
    set unannotated -1
    set listed 0
    set clock_pins {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {[regexp {^(vcd|saif|input)\s+(\d+)} $line -> kind count]} {
            incr annotated $count
        } elseif {[regexp {^Unannotated pins:} $line]} {
            set listed 1
        } elseif {$listed && $name ne ""} {
            set pin [get_pins -quiet $name]
            if {$pin eq "" && [get_ports -quiet $name] ne ""} {
                set pin [sta::get_port_pin [get_ports $name]]
            }
            if {$pin eq ""} {
                return {}
            }
            if {[sta::is_clock $pin]} {
                lappend clock_pins $name
            }
        }
        regexp {^unannotated\s+(\d+)} $line -> unannotated
    }
    if {$unannotated < 0 || !$listed} {
        return {}
    }
    return [list [expr {100.0 * $annotated / max($annotated + $unannotated, 1)}] $clock_pins]
}

# report_power counts no switching power on a net that a port drives. For
# each clock port's net (the root buffer's input after the clock tree, every
# gate and flop clock pin before it) that power is added here from the net's
# capacitance and activity.
proc clock_port_power {} {
    set supply [sta::OperatingConditions_voltage [sta::default_operating_conditions]]
    set power 0.0
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set net [get_nets -quiet [get_full_name $source]]
            if {$net eq ""} {
                fail "clock [get_name $clock] has no net at its source [get_full_name $source]"
                continue
            }
            set capacitance [$net capacitance [sta::cmd_scene] max]
            set density [lindex [get_property $source activity] 0]
            set net_power [expr {0.5 * $capacitance * $supply * $supply * $density}]
            puts [format "  clock net %-10s %8.1f fF %10.3e toggles/s %8.3f mW" [get_full_name $net] \
                      [expr {$capacitance * 1e15}] $density [expr {$net_power * 1e3}]]
            set power [expr {$power + $net_power}]
        }
    }
    return $power
}

# Reads one VCD and returns the report as a dict of group and part, in W
proc activity_power {name file} {
    global vcd_scope report_dir groups parts
    if {![file readable $file]} {
        fail "$name activity $file cannot be read"
        return {}
    }
    # A pin that this dump misses would keep the earlier dump's activity
    foreach pin [get_pins -hierarchical *] {
        sta::unset_power_pin_activity $pin
    }
    foreach port [get_ports *] {
        sta::unset_power_pin_activity [sta::get_port_pin $port]
    }

    sta::redirect_string_begin
    read_vcd -scope $vcd_scope $file
    set log [sta::redirect_string_end]
    puts [string trim $log]
    if {![regexp {Annotated (\d+) pin activities} $log -> pins] || $pins == 0} {
        fail "$name activity $file annotates no pin"
        return {}
    }

    set annotation [annotation]
    if {[llength $annotation] != 2} {
        fail "$name annotation report could not be read"
        return {}
    }
    lassign $annotation share clock_pins
    puts [format "%s activity: %d pins annotated, %.1f%% of all pins" $name $pins $share]
    if {$share < $::min_share_pct} {
        fail [format "%s activity covers %.1f%% of the pins, below %.0f%%" $name $share $::min_share_pct]
    }
    if {[llength $clock_pins] > 0} {
        fail [format "%s activity leaves %d clock network pins unannotated, %s first" $name \
                  [llength $clock_pins] [lindex $clock_pins 0]]
    }

    report_power > $report_dir/power_$name.rpt
    sta::redirect_string_begin
    report_power -format json -digits 6
    set text [sta::redirect_string_end]

    set result {}
    dict set result ClockPorts [clock_port_power]
    foreach group $groups {
        if {![regexp "\"$group\": \\{(\[^\}\]*)\\}" $text -> body]} {
            fail "$name report has no $group group"
            continue
        }
        foreach part $parts {
            if {![regexp "\"$part\": (\[-+0-9.eE\]+)" $body -> value]} {
                fail "$name report has no $part power in $group"
                continue
            }
            dict set result $group $part $value
        }
    }
    if {[dict exists $result Clock total] && [dict get $result Clock total] <= 0.0} {
        fail "$name report counts no clock network power"
    }
    return $result
}

set full [activity_power full $::env(POWER_FULL_VCD)]
set idle [activity_power idle $::env(POWER_IDLE_VCD)]

# ----------------------------------------------------------------------------
# Table and ratio
# ----------------------------------------------------------------------------

# Standard cells are the total without macros and pads, with the clock
# nets, clock gates and flop clock pins included.
proc clock_network {result part} {
    set power [dict get $result Clock $part]
    if {$part in {switching total}} {
        set power [expr {$power + [dict get $result ClockPorts]}]
    }
    return $power
}

proc standard_cells {result part} {
    set power [expr {[dict get $result Total $part] - [dict get $result Macro $part] \
                     - [dict get $result Pad $part]}]
    if {$part in {switching total}} {
        set power [expr {$power + [dict get $result ClockPorts]}]
    }
    return $power
}

proc line {handle text} {
    puts $text
    puts $handle $text
}

if {[llength $failures] == 0} {
    set table [open $report_dir/power_ratio.txt w]
    line $table [format "%-32s %10s %10s %10s %10s" "power (mW), TT" internal switching leakage total]
    foreach {label result} [list "full load" $full idle $idle] {
        set row [list "$label, standard cells"]
        foreach part $parts {
            lappend row [expr {1e3 * [standard_cells $result $part]}]
        }
        line $table [format "%-32s %10.3f %10.3f %10.3f %10.3f" {*}$row]
        set row [list "$label, of which clock network"]
        foreach part $parts {
            lappend row [expr {1e3 * [clock_network $result $part]}]
        }
        line $table [format "%-32s %10.3f %10.3f %10.3f %10.3f" {*}$row]
        set row [list "$label, macros (not counted)"]
        foreach part $parts {
            lappend row [expr {1e3 * [dict get $result Macro $part]}]
        }
        line $table [format "%-32s %10.3f %10.3f %10.3f %10.3f" {*}$row]
    }

    set full_total [standard_cells $full total]
    set idle_total [standard_cells $idle total]
    set full_share [expr {100.0 * [clock_network $full total] / max($full_total, 1e-12)}]
    set idle_share [expr {100.0 * [clock_network $idle total] / max($idle_total, 1e-12)}]
    line $table [format "%-32s %10.1f %%  full load, %.1f %% idle" "clock network share" \
                     $full_share $idle_share]
    if {$full_total <= 0.0} {
        fail "full-load standard-cell power is $full_total W"
    } else {
        set ratio [expr {100.0 * $idle_total / $full_total}]
        line $table [format "%-32s %10.2f %%  (limit %.0f %%)" "idle / full load" $ratio $max_ratio_pct]
        if {$ratio > $max_ratio_pct} {
            fail [format "idle power is %.2f%% of full load, above %.0f%%" $ratio $max_ratio_pct]
        }
    }
    close $table
}

if {[llength $failures] > 0} {
    puts "power-check FAIL ([llength $failures] failures)"
    exit 1
}
puts "power-check PASS"
