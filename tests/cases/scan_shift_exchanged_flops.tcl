# ============================================================================
# scan_shift_exchanged_flops.tcl : two flops' scan inputs exchanged between chains
# ============================================================================

# The 100th flop of chain 3 and the 700th of chain 4 swap their scan input
# nets, so scan_in[3] reaches scan_out[4] and scan_in[4] reaches scan_out[3].
# The trace and the shift simulation must fail on both chains.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

set list_file $::env(SCAN_CHAIN_LIST)

# Flop names of each chain in list order, without the lockup latch
set chains {}
set channel [open $list_file r]
while {[gets $channel line] >= 0} {
    if {[regexp {^scan_in\[(\d+)\]$} $line -> current]} {
        dict set chains $current {}
    } elseif {[regexp {^[^#\s]\S*$} $line] && ![string match scan_out* $line]} {
        dict lappend chains $current $line
    }
}
close $channel

set flops {}
foreach inst [$block getInsts] {
    dict set flops [string map {\\ ""} [$inst getName]] $inst
}
set first  [dict get $flops [lindex [dict get $chains 3] 99]]
set second [dict get $flops [lindex [dict get $chains 4] 699]]

set first_input  [[$first findITerm SI] getNet]
set second_input [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_input
[$second findITerm SI] connect $first_input
puts "Exchanged the scan inputs of [$first getName] (chain 3) and [$second getName] (chain 4)"

write_db $::env(BAD_TARGET)
