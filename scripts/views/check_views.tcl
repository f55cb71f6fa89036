# ============================================================================
# check_views.tcl : abstract views against the flat block
# ============================================================================

source $::env(PROJECT_ROOT)/flow/stages/settings.tcl
source $::env(PROJECT_ROOT)/flow/stages/settings_route.tcl
source $::env(PROJECT_ROOT)/flow/stages/setup.tcl

set work_dir   $::env(CHECK_DIR)
set step       $::env(CHECK_STEP)
set corner     $::env(CHECK_CORNER)
set interfaces {in_ cpl_ ack_ eg_ scan_}

# Largest difference, in ps, of an interface's worst slack between the
# abstract and the flat block
set slack_tolerance 20.0
file mkdir $work_dir

set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

proc finish {name} {
    if {[llength $::failures]} {
        puts "$name FAIL ([llength $::failures] failures)"
        exit 1
    }
    puts "$name PASS"
    exit 0
}

proc read_text {file} {
    set source [open $file]
    set text [read $source]
    close $source
    return $text
}

proc interface_of {name} {
    foreach prefix $::interfaces {
        if {[string match $prefix* $name]} { return $prefix }
    }
    return ""
}

# Worst setup and hold slack, in ps, of the paths from the interface's inputs
# and, apart, of those to its outputs; "none" where no path is timed
proc interface_slacks {prefix} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $prefix*] {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set result {}
    foreach {direction key ports} [list inputs -from $inputs outputs -to $outputs] {
        foreach side {max min} {
            set worst none
            if {[llength $ports]} {
                foreach path [find_timing_paths $key $ports -path_delay $side -group_path_count 1 -sort_by_slack] {
                    set slack [get_property $path slack]
                    if {$worst eq "none" || $slack < $worst} { set worst $slack }
                }
            }
            lappend result $direction,$side $worst
        }
    }
    return $result
}

# ============================================================================
# Flat block: its own netlist, parasitics and functional constraints
# ============================================================================

if {$step eq "flat"} {
    load_corners $corner
    read_db $::env(CHECK_ODB)
    set ::clock_tree_built 1
    set ::rtb_scan_free 0

    # The parasitics are read again after the constraints, because the port
    # budgets are tied to a register picked on the extracted clock tree and
    # the output loads are only timed right when set before the last read.
    read_spef -corner $corner $::env(CHECK_SPEF)
    read_sdc $project_root/constraints/cholet_rtb_func.sdc
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $::env(CHECK_SPEF)

    set budgets $work_dir/flat_${corner}.sdc
    write_sdc -no_timestamp $budgets
    set result [open $work_dir/flat_${corner}.txt w]
    foreach prefix $interfaces {
        puts $result [list $prefix {*}[interface_slacks $prefix]]
    }
    close $result
    puts [read_text $work_dir/flat_${corner}.txt]
    exit 0
}

# ============================================================================
# Abstract: one instance in a top of its own
# ============================================================================

set lef_file     $::env(CHECK_LEF)
set liberty_file $::env(CHECK_LIB)
set early_file   [file rootname $liberty_file]_early.lib
foreach file [list $lef_file $liberty_file $early_file $work_dir/flat_${corner}.txt $work_dir/flat_${corner}.sdc \
                  $project_root/rtl/cholet_rtb.sv] {
    if {![file readable $file]} {
        fail "$file cannot be read"
        finish view-check
    }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef_file
set master [[ord::get_db] findMaster cholet_rtb]
if {$master eq "NULL"} {
    fail "$lef_file has no macro cholet_rtb"
    finish view-check
}

# ----------------------------------------------------------------------------
# Pins against the RTL ports
# ----------------------------------------------------------------------------

set header [read_text $project_root/rtl/cholet_rtb.sv]
if {![regexp {module cholet_rtb\s.*?\)\s*\((.*?)\);} $header -> port_text]} {
    fail "no port list of cholet_rtb in rtl/cholet_rtb.sv"
    finish view-check
}
set rtl_bits {}
foreach line [split $port_text \n] {
    set line [string trim [regsub {//.*} $line ""]]
    if {$line eq ""} continue
    if {![regexp {^(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+),?$} $line -> direction high low name]} {
        fail "port line not understood: $line"
        continue
    }
    if {$high eq ""} {
        dict set rtl_bits $name $direction
    } else {
        for {set bit $low} {$bit <= $high} {incr bit} { dict set rtl_bits "$name\[$bit\]" $direction }
    }
}

# Sides and layers of the specification's port table and pin layers
set width  [$master getWidth]
set height [$master getHeight]
set lef_bits {}
set supplies {}
foreach term [$master getMTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies $name [$term getSigType]
        continue
    }
    dict set lef_bits $name [string tolower [$term getIoType]]
    switch -glob -- $name {
        in_*  - cpl_* { set expected {west M4} }
        ack_* - eg_*  { set expected {east M4} }
        default       { set expected {south M5} }
    }
    set sides {}
    set layers {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            if {[$box xMin] == 0}       { lappend sides west }
            if {[$box xMax] == $width}  { lappend sides east }
            if {[$box yMin] == 0}       { lappend sides south }
            if {[$box yMax] == $height} { lappend sides north }
        }
    }
    set sides  [lsort -unique $sides]
    set layers [lsort -unique $layers]
    if {$sides ne [lindex $expected 0] || $layers ne [lindex $expected 1]} {
        fail "pin $name on side {$sides} layer {$layers}, expected [lindex $expected 0] [lindex $expected 1]"
    }
}

foreach name [lsort -dictionary [dict keys $rtl_bits]] {
    if {![dict exists $lef_bits $name]} {
        fail "RTL port $name has no LEF pin"
    } elseif {[dict get $lef_bits $name] ne [dict get $rtl_bits $name]} {
        fail "pin $name is [dict get $lef_bits $name] in the LEF and [dict get $rtl_bits $name] in the RTL"
    }
}
foreach name [lsort -dictionary [dict keys $lef_bits]] {
    if {![dict exists $rtl_bits $name]} { fail "LEF pin $name is no RTL port" }
}
if {[lsort $supplies] ne [lsort {VDD POWER VSS GROUND}]} {
    fail "supply pins {$supplies}, expected VDD power and VSS ground"
}
puts [format "pins: %d RTL port bits, %d LEF signal pins, supplies {%s}" \
          [dict size $rtl_bits] [dict size $lef_bits] $supplies]

# Obstructions over the whole outline on M1 to M7, nothing above
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[regexp {^M(\d+)$} $layer -> level] && $level > 7} { fail "obstruction on $layer" }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend covered $layer
    }
}
foreach level {1 2 3 4 5 6 7} {
    if {"M$level" ni $covered} { fail "M$level is not obstructed over the whole outline" }
}

# ----------------------------------------------------------------------------
# Top of one instance
# ----------------------------------------------------------------------------

set widths {}
foreach name [dict keys $lef_bits] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
        dict set directions $bus [dict get $lef_bits $name]
    } else {
        dict set widths $name 0
        dict set directions $name [dict get $lef_bits $name]
    }
}
set top_file $work_dir/cholet_rtb_top.v
set top [open $top_file w]
puts $top "module cholet_rtb_top ([join [dict keys $widths] {, }]);"
dict for {name bits} $widths {
    set range [expr {$bits ? "\[[expr {$bits - 1}]:0\] " : ""}]
    puts $top "  [dict get $directions $name] $range$name;"
}
set connections {}
foreach name [dict keys $widths] { lappend connections ".$name\($name\)" }
puts $top "  cholet_rtb u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top

set tag [string toupper $corner]
read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib*]
read_liberty -max $liberty_file
read_liberty -min $early_file
read_verilog $top_file
link_design cholet_rtb_top

# ----------------------------------------------------------------------------
# Constraints of the top
# ----------------------------------------------------------------------------

# The arrival at the register nearest the mean, early and late, that the
# model states on its second line
set arrivals {}
set source [open $liberty_file]
gets $source
gets $source statement
close $source
foreach clock {core_clk link_clk} {
    if {![regexp "$clock (\[-0-9.\]+) to (\[-0-9.\]+) ps" $statement -> early late]} {
        fail "$liberty_file states no clock arrival of $clock"
        finish view-check
    }
    dict set arrivals $clock -min $early
    dict set arrivals $clock -max $late
}

# The environment of the flat block as its timer wrote it: clocks, case
# analysis, drivers, loads and the global derates. The model's delays carry
# the block's own derates, so its instance is held at 1.0.
set budgets 0
foreach line [split [read_text $work_dir/flat_${corner}.sdc] \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock) } $line]
        || [regexp {^(set_case_analysis|set_driving_cell|set_load) .*\[get_ports \{[^\}]*\}\]$} $line]
        || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
        eval $line
        continue
    }

    # Port delays, each counted from the block's clock pin plus the stated
    # arrival, where the flat one counts from the register itself
    if {![regexp {^set_(input|output)_delay ([-0-9.]+) (.*)\[get_ports \{(.*)\}\]$} $line -> kind value options names]} {
        continue
    }
    if {![regexp {\-reference_pin} $options]} continue
    regexp {\-clock \[get_clocks \{(\w+)\}\]} $options -> clock
    set ports {}
    foreach name $names {
        if {[interface_of $name] ne ""} { lappend ports $name }
    }
    if {![llength $ports]} continue
    if {[regexp {(?:^|\s)(-min|-max)(?:\s|$)} $options -> side]} {
        set sides [list $side]
    } else {
        set sides {-max -min}
    }
    foreach side $sides {
        set offset [dict get $arrivals $clock $side]
        set delay [expr {$kind eq "input" ? $value + $offset : $value - $offset}]
        set_${kind}_delay $delay -clock $clock -reference_pin [get_pins u_block/$clock] $side -add_delay [get_ports $ports]
    }
    incr budgets [llength $ports]
}
set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
set_timing_derate -cell_delay -late  1.0 [get_cells u_block]
puts "port delays taken from the flat block: $budgets port bits"
if {$budgets == 0} { fail "no port delay read from flat_${corner}.sdc" }
if {![llength [all_clocks]]} { fail "no clock read from flat_${corner}.sdc" }

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set flat {}
foreach line [split [string trim [read_text $work_dir/flat_${corner}.txt]] \n] {
    dict set flat [lindex $line 0] [lrange $line 1 end]
}

puts [format "\n%-6s %-7s %-5s %6s %10s %10s %8s" interface ports check corner flat abstract diff]
foreach prefix $interfaces {
    set abstract [interface_slacks $prefix]
    foreach direction {inputs outputs} {
        foreach {side check} {max setup min hold} {
            set flat_slack [dict get $flat $prefix $direction,$side]
            set abstract_slack [dict get $abstract $direction,$side]
            if {$flat_slack eq "none" || $abstract_slack eq "none"} {
                puts [format "%-6s %-7s %-5s %6s %10s %10s %8s" $prefix $direction $check $tag $flat_slack $abstract_slack -]
                if {$flat_slack ne $abstract_slack} { fail "$prefix $direction $check at $tag timed in one view only" }
                continue
            }
            set diff [expr {$abstract_slack - $flat_slack}]
            puts [format "%-6s %-7s %-5s %6s %10.1f %10.1f %8.1f" $prefix $direction $check $tag $flat_slack $abstract_slack $diff]
            if {abs($diff) > $slack_tolerance} {
                fail [format "%s %s %s slack at %s: abstract %.1f ps, flat %.1f ps, %.1f ps apart (tolerance %s ps)" \
                          $prefix $direction $check $tag $abstract_slack $flat_slack $diff $slack_tolerance]
            }
        }
    }
}
finish "view-check $tag"
