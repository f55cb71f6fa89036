# ============================================================================
# power_netlist.tcl : netlist of a database for simulation
# ============================================================================

read_db $::env(POWER_ODB)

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
puts "Left out of the netlist: [llength $physical_only] masters without signal pins"

# Verilog keeps instances and nets in one name space, and the simulator
# refuses a net named as an instance (the flow names each SRAM clock tap
# and the scan lockup latch after their own output net). Such nets are
# renamed in this session only.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "Renamed $renamed nets that share a name with an instance"

write_verilog -remove_cells $physical_only $::env(POWER_NETLIST)
puts "Wrote $::env(POWER_NETLIST)"
