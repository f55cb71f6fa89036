# ============================================================================
# scan_netlist.tcl : shift test netlist and traced scan chains
# ============================================================================

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set work_dir $::env(SCAN_WORK)
file delete $work_dir/scan_chains.svh
set failures {}
set untraced 0

proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL $text"
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, fill and decaps have no signal pins and no simulation model
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical_only [$master getName]
        }
    }
}
# A net named like an instance (the lockup latch and its output) is illegal
# in Verilog, so it is renamed here; the database is not written back.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        puts "note: net [$net getName] renamed [$net getName]_net, since an instance has its name"
        $net rename [$net getName]_net
        incr renamed
    }
}

write_verilog -remove_cells $physical_only $work_dir/netlist.v
puts "Wrote $work_dir/netlist.v from $::env(SCAN_ODB)"

# ----------------------------------------------------------------------------
# Liberty behaviour of the scan cells
# ----------------------------------------------------------------------------

set liberty_files [concat \
    [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/*_SEQ_*_TT_*.lib*] \
    [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/*_TT_*.lib*]]
set liberty_text {}

# The body of the group whose opening brace is at or after start
proc group_body {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
                }
            }
        }
    }
    error "unbalanced group at $start"
}

proc liberty_cell {name} {
    global liberty_files liberty_text
    foreach file $liberty_files {
        if {![dict exists $liberty_text $file]} {
            set channel [open $file rb]
            set data [read $channel]
            close $channel
            if {[string match *.gz $file]} {
                set data [zlib gunzip $data]
            }
            dict set liberty_text $file $data
        }
        set text [dict get $liberty_text $file]
        set start [string first "cell ($name)" $text]
        if {$start >= 0} {
            return [group_body $text $start]
        }
    }
    error "no Liberty cell $name under $::env(PLATFORM_DIR)/lib/NLDM"
}

proc liberty_attribute {body name} {
    if {![regexp "\\m$name\\s*:\\s*\"(\[^\"\]*)\"" $body -> value]} {
        error "no $name in Liberty group"
    }
    return $value
}

# Value of a Liberty function with the named pins set; other pins are 0
proc liberty_value {function values} {
    set expression [string map {* " && " + " || "} $function]
    set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[pin_value \0]}]
    set ::pin_values $values
    return [expr [subst $expression] ? 1 : 0]
}

proc pin_value {pin} {
    if {[dict exists $::pin_values $pin]} {
        return [dict get $::pin_values $pin]
    }
    return 0
}

# For a flop: the clock edge, and whether its output inverts its scan input
# with scan enable at 1. For a latch: the clock level at which it is open,
# and whether its output inverts its data input.
set behaviour {}
proc cell_behaviour {master input output} {
    global behaviour
    set key "$master $input $output"
    if {[dict exists $behaviour $key]} {
        return [dict get $behaviour $key]
    }
    set body [liberty_cell $master]
    set start [string first "pin ($output)" $body]
    if {$start < 0} {
        error "$master has no pin $output in Liberty"
    }
    set output_function [liberty_attribute [group_body $body $start] function]

    if {[regexp {\mff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)} $body group state state_inverse]} {
        set group [group_body $body [string first $group $body]]
        set clocked_on [liberty_attribute $group clocked_on]
        set next_state [liberty_attribute $group next_state]
        set rising [expr {[liberty_value $clocked_on {CLK 1}] && ![liberty_value $clocked_on {CLK 0}]}]
        set low  [liberty_value $next_state [list SE 1 $input 0]]
        set high [liberty_value $next_state [list SE 1 $input 1]]
        if {$low == $high} {
            error "$master: pin $input does not reach the state with SE at 1"
        }
        set kind flop
        set clocking [expr {$rising ? "rise" : "fall"}]
    } elseif {[regexp {\mlatch\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)} $body group state state_inverse]} {
        set group [group_body $body [string first $group $body]]
        set enable [liberty_attribute $group enable]
        set data_in [liberty_attribute $group data_in]
        if {$data_in ne $input} {
            error "$master: latch data is $data_in, not $input"
        }
        set low 0
        set high 1
        set kind latch
        set open_high [liberty_value $enable {CLK 1}]
        set open_low  [liberty_value $enable {CLK 0}]
        if {$open_high == $open_low} {
            error "$master: latch enable '$enable' does not follow CLK"
        }
        set clocking [expr {$open_low ? "open_low" : "open_high"}]
    } else {
        error "$master has no ff or latch group"
    }

    # Output as a function of the state variables
    set out_low  [liberty_value $output_function [list $state $low  $state_inverse [expr {!$low}]]]
    set out_high [liberty_value $output_function [list $state $high $state_inverse [expr {!$high}]]]
    if {$out_low == $out_high} {
        error "$master: $output does not follow the state"
    }
    set result [list kind $kind clocking $clocking inverts $out_low]
    dict set behaviour $key $result
    return $result
}

# ----------------------------------------------------------------------------
# Clock of each scan cell
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port behind a net, through buffers, inverters and clock gates,
# and the number of inversions on the way
set clock_of_net {}
proc clock_source {net} {
    global clock_of_net
    set start $net
    if {[dict exists $clock_of_net $start]} {
        return [dict get $clock_of_net $start]
    }
    set inversions 0
    set port ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            set port "undriven net [$net getName]"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            set port "[$inst getName] ($master)"
            break
        }
    }
    set result [list $port [expr {$inversions % 2}]]
    dict set clock_of_net $start $result
    return $result
}

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------

# The scan inputs, lockup latch inputs and scan outputs that a net reaches
# through buffers, delay cells and inverters, each with its inversion count
proc scan_loads {net} {
    set found {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending current inversions]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDF* $master] && $pin eq "SI") || ([regexp {^D[HL]L} $master] && $pin eq "D")} {
                lappend found [list cell $iterm $inversions]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [$inst findITerm Y] ne "NULL"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]
                }
            }
        }
    }
    return $found
}

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Element: name, kind, clock port, clock inversion, cell inversion, and the
# inversions on the wire into it
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    error "no scan_in ports in $::env(SCAN_ODB)"
}

set traced {}
set tail_inversions {}
set in_chain {}
set astray {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set ending ""
    while {$ending eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {
                expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [plain [[[lindex $load 1] getInst] getName]]}
            }]
            set where [expr {[llength $elements] == 0 ? "scan_in\[$chain\]" : [lindex $elements end 0]}]
            set ending "[llength $loads] scan loads after $where: [lrange $names 0 3]"
            break
        }
        lassign [lindex $loads 0] type load wire_inversions
        if {$type eq "port"} {
            if {$load ne "scan_out\[$chain\]"} {
                set ending "reaches $load"
            } else {
                dict set tail_inversions $chain [expr {$wire_inversions % 2}]
                set ending done
            }
            break
        }
        set inst [$load getInst]
        set name [plain [$inst getName]]
        if {[dict exists $in_chain $name]} {
            set ending "reaches $name a second time (chain [dict get $in_chain $name])"
            break
        }
        dict set in_chain $name $chain
        set master [[$inst getMaster] getName]
        set output [cell_output $inst]
        if {$output eq ""} {
            set ending "$name has no connected output"
            break
        }
        set cell [cell_behaviour $master [[$load getMTerm] getName] [[$output getMTerm] getName]]
        lassign [clock_source [[$inst findITerm CLK] getNet]] port clock_inversion
        if {$port ni {core_clk link_clk}} {
            fail "chain $chain: $name is clocked from $port"
            incr untraced
            set ending "stopped at $name"
            break
        }
        lappend elements [list $name [dict get $cell kind] $port \
            [dict get $cell clocking] $clock_inversion [dict get $cell inverts] [expr {$wire_inversions % 2}]]
        set net [$output getNet]
    }
    # A chain that goes astray is simulated against the chain list, so that
    # the shift shows the fault as well
    if {$ending ne "done"} {
        fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]: $ending"
        dict set astray $chain 1
    }
    dict set traced $chain $elements
}

# ----------------------------------------------------------------------------
# Chain list written by the flow
# ----------------------------------------------------------------------------

# The clock tree stage writes a list of its own, since it reorders flops
# within each clock domain of a chain. Only that list is held to the order.
set list_file $::env(SCAN_CHAIN_LIST)
if {![file exists $list_file]} {
    puts "FAIL no chain list $list_file"
    exit 1
}
set ordered [string match *_cts.txt $list_file]
puts "Chain list: $list_file"

set listed {}
set channel [open $list_file r]
set current ""
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^scan_in\[(\d+)\]$} $line -> current]} {
        dict set listed $current {}
    } elseif {[regexp {^scan_out\[(\d+)\]$} $line -> ended]} {
        set current ""
    } elseif {$current ne ""} {
        regexp {^(\S+)( \(lockup latch\))?$} $line -> name latch
        dict lappend listed $current [list $name [expr {$latch eq "" ? "flop" : "latch"}]]
    }
}
close $channel
if {[dict size $listed] != $chain_count} {
    fail "$list_file lists [dict size $listed] chains, the netlist has $chain_count"
}

# Cells of the list found in the database, for expectations from the list
set scan_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [regexp {^D[HL]L} $master]} {
        dict set scan_cells [plain [$inst getName]] $inst
    }
}

# ----------------------------------------------------------------------------
# Comparison and expected shift
# ----------------------------------------------------------------------------

# The testbench expects each chain to shift as listed, so that a stitch that
# differs from the flow's list fails in simulation too. Each flop adds one
# cycle. A latch open while its clock is low holds the previous flop's old
# value across the common rising edge and adds none.
proc expectation {elements tail} {
    set cycles 0
    set inverts $tail
    foreach element $elements {
        lassign $element name kind port clocking clock_inversion cell_inversion wire_inversion
        set inverts [expr {$inverts ^ $cell_inversion ^ $wire_inversion}]
        if {$kind eq "flop"} {
            set edge [expr {$clock_inversion ? ($clocking eq "rise" ? "fall" : "rise") : $clocking}]
            if {$edge ne "rise"} {
                return [list error "flop $name takes the falling edge of $port"]
            }
            incr cycles
        } else {
            set open [expr {($clocking eq "open_low") != $clock_inversion ? "low" : "high"}]
            if {$open ne "low"} {
                return [list error "latch $name is open while $port is high, so it passes the new value at the edge"]
            }
        }
    }
    return [list $cycles $inverts]
}

set rows {}
set disagreements 0
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements [dict get $traced $chain]
    set names [lmap element $elements { lindex $element 0 }]
    set listed_elements [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
    set listed_names [lmap element $listed_elements { lindex $element 0 }]

    # Agreement: same cells in the same clock-domain segments; the order is
    # held only against the list of the clock tree stage
    set agrees [expr {![dict exists $astray $chain]}]
    if {[llength $names] != [llength $listed_names]} {
        fail "chain $chain has [llength $names] cells in the netlist and [llength $listed_names] in [file tail $list_file]"
        set agrees 0
    } elseif {[lsort $names] ne [lsort $listed_names]} {
        set missing [lmap name $listed_names { expr {$name in $names ? [continue] : $name} }]
        fail "chain $chain holds other cells than [file tail $list_file], such as [lindex $missing 0]"
        set agrees 0
    } elseif {$names ne $listed_names} {
        set latch_index [lsearch -index 1 $elements latch]
        if {$ordered || $latch_index != [lsearch -index 1 $listed_elements latch]} {
            fail "chain $chain holds its cells in another order than [file tail $list_file]"
            set agrees 0
        } else {
            puts "note: chain $chain holds the cells of [file tail $list_file] in another order within its clock domains"
        }
    }
    if {!$agrees} {
        incr disagreements
    }

    # Listed cells with the netlist's pins, clocks and wires where the list
    # names cells of the database, else the traced chain
    set expected_elements $elements
    if {!$agrees && [llength $listed_names] > 0} {
        set resolved 1
        set expected_elements {}
        foreach name $listed_names {
            if {![dict exists $scan_cells $name]} {
                set resolved 0
                break
            }
            set inst [dict get $scan_cells $name]
            set master [[$inst getMaster] getName]
            set input [expr {[string match SDF* $master] ? "SI" : "D"}]
            set output [cell_output $inst]
            set cell [cell_behaviour $master $input [[$output getMTerm] getName]]
            lassign [clock_source [[$inst findITerm CLK] getNet]] port clock_inversion
            lappend expected_elements [list $name [dict get $cell kind] $port \
                [dict get $cell clocking] $clock_inversion [dict get $cell inverts] 0]
        }
        if {!$resolved} {
            set expected_elements $elements
        }
    }
    set tail [expr {[dict exists $tail_inversions $chain] ? [dict get $tail_inversions $chain] : 0}]
    set expected [expectation $expected_elements $tail]
    if {[lindex $expected 0] eq "error"} {
        fail "chain $chain: [lindex $expected 1]"
        incr untraced
        set expected {0 0}
    }
    lassign $expected cycles inverts
    set longest [expr {max($longest, $cycles)}]

    # Clock domains in chain order
    set segments {}
    foreach element $elements {
        lassign $element name kind port
        set label [expr {$kind eq "latch" ? "lockup $name on $port" : "$port"}]
        if {[llength $segments] > 0 && [lindex $segments end 0] eq $label && $kind eq "flop"} {
            lset segments end 1 [expr {[lindex $segments end 1] + 1}]
        } else {
            lappend segments [list $label [expr {$kind eq "flop" ? 1 : 0}]]
        }
    }
    set description [join [lmap segment $segments {
        expr {[string match lockup* [lindex $segment 0]] ? [lindex $segment 0] : "[lindex $segment 1] [lindex $segment 0]"}
    }] ", "]
    puts [format "chain %2d: %4d cells traced (%s), expected %4d cycles, %s" \
        $chain [llength $elements] $description $cycles [expr {$inverts ? "inverting" : "not inverting"}]]
    lappend rows [list $cycles $inverts $agrees]
}

if {$untraced > 0} {
    puts "FAIL $untraced chains cannot be traced or cannot shift"
    exit 1
}
puts "Traced $chain_count chains; $disagreements differ from [file tail $list_file]"

# ----------------------------------------------------------------------------
# Testbench parameters
# ----------------------------------------------------------------------------

# Twice the longest chain, so that every flop passes pattern bits out
set shift_cycles [expr {2 * $longest + 64}]

set channel [open $work_dir/scan_chains.svh w]
puts $channel "// scan_chains.svh : chains of [file tail $::env(SCAN_ODB)], written by scan_netlist.tcl"
puts $channel "localparam int CHAINS = $chain_count;"
puts $channel "localparam int SHIFT_CYCLES = $shift_cycles;"
foreach {name column} {CHAIN_CYCLES 0 CHAIN_INVERTS 1 CHAIN_AGREES 2} {
    set values [join [lmap row $rows { lindex $row $column }] ", "]
    set type [expr {$column == 0 ? "int" : "bit"}]
    puts $channel "localparam $type $name \[CHAINS\] = '{$values};"
}
close $channel
