# ============================================================================
# write_views.tcl : hand-off views of the hardened block
# ============================================================================

source $::env(PROJECT_ROOT)/flow/stages/settings.tcl
source $::env(PROJECT_ROOT)/flow/stages/settings_route.tcl
source $::env(PROJECT_ROOT)/flow/stages/setup.tcl

set views_dir $::env(VIEWS_DIR)
set step      $::env(VIEWS_STEP)
set generator "scripts/views/write_views.tcl"
file mkdir $views_dir

# Puts the generator's line, a comment in the view's own syntax, and any
# further comment lines first
proc stamp {file opening {closing ""} {notes {}}} {
    set source [open $file]
    set text [read $source]
    close $source
    set target [open $file w]
    foreach line [list "Written by $::generator from [file tail $::env(VIEWS_ODB)]" {*}$notes] {
        puts $target [string trimright "$opening $line $closing"]
    }
    puts -nonewline $target $text
    close $target
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$step eq "lef"} {
    read_db $::env(VIEWS_ODB)

    # Every layer up to M7 is obstructed over the whole block, so the top
    # routes across it on nothing but M8 and M9, which the block lacks.
    # The obstructions stop at the last shape, 0.7 um short of the top edge,
    # so they are widened to the whole die.
    set lef $views_dir/cholet_rtb.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set die [[ord::get_db_block] getDieArea]
    set outline [format "RECT  0 0 %g %g ;" [micron [$die xMax]] [micron [$die yMax]]]
    set source [open $lef]
    set text [read $source]
    close $source
    regexp {^(.*\n  OBS\n)(.*)$} $text -> head obstructions
    regsub -all -line {RECT .*;$} $obstructions $outline obstructions
    set target [open $lef w]
    puts -nonewline $target $head$obstructions
    close $target
    stamp $lef "#"
    exit
}

# ----------------------------------------------------------------------------
# Libraries, database and parasitics of one corner
# ----------------------------------------------------------------------------

# The constraints are written with all three corners loaded, so that the
# register picked as the mean clock arrival is the nearest at every corner.
if {[string match sdc_* $step]} {
    set corners {ss tt ff}
} else {
    set corners [lindex [split $step _] 1]
}
load_corners $corners
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
set ::rtb_scan_free 0

# The parasitics are read again after the constraints, because the port
# budgets are tied to a register picked on the extracted clock tree and the
# output loads are only timed right when set before the last read.
proc read_constraints_extracted {files} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $::env(VIEWS_SPEF)
    }
    foreach file $files {
        read_sdc $file
    }
    set_propagated_clock [all_clocks]
    foreach corner $corners {
        read_spef -corner $corner $::env(VIEWS_SPEF)
    }
}

# ----------------------------------------------------------------------------
# Integration constraints
# ----------------------------------------------------------------------------

# Each mode's constraints as written out by the timer, with the port budgets
# tied to the register that sits at the mean clock arrival
if {[string match sdc_* $step]} {
    set mode [lindex [split $step _] 1]
    set files [list $project_root/constraints/cholet_rtb_$mode.sdc]
    if {$mode eq "shift"} {
        lappend files $project_root/constraints/cholet_rtb_crossings.sdc
    }
    read_constraints_extracted $files
    write_sdc -no_timestamp $views_dir/cholet_rtb_$mode.sdc
    stamp $views_dir/cholet_rtb_$mode.sdc "#"
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# An arc written with the port drivers of the block's own constraints would
# carry them into the top, which drives the pins itself.
set func_sdc $project_root/constraints/cholet_rtb_func.sdc
if {[info exists ::env(VIEWS_FUNC_SDC)]} {
    set func_sdc $::env(VIEWS_FUNC_SDC)
}
set source [open $func_sdc]
set text [read $source]
close $source
set dropped [regsub -all -line {^set_driving_cell .*$} $text "" text]
if {$dropped != 1} {
    error "expected one set_driving_cell line in $func_sdc, found $dropped"
}

# The output loads are dropped as well. The delays are annotated below, so
# an output buffer timed into the 10 fF load would keep that delay, and the
# model's load tables would then add the top's load to it a second time.
set dropped [regsub -all -line {^set_load .*$} $text "" text]
if {$dropped != 1} {
    error "expected one set_load line in $func_sdc, found $dropped"
}
regsub -line {\[file dirname \[info script\]\]} $text $project_root/constraints text

# write_timing_model sets every derate aside while it times the block, so
# the derates are folded into the delays instead: written out as SDF,
# scaled early and late, and read back as annotated delays.
set derates {}
set cells {}
foreach line [regexp -all -inline -line {^set_timing_derate .*$} $text] {
    if {![regexp {^set_timing_derate -(early|late)\s+([0-9.]+)\s*(.*)$} $line -> side value rest]} {
        error "derate not understood: $line"
    }
    if {$rest eq ""} {
        dict set derates $side $value
    } elseif {[regexp {^-cell_delay \[get_lib_cells \{(.*)\}\]$} $rest -> names]} {
        foreach name $names {
            dict set cells [string map {*/ ""} $name] $side $value
        }
    } else {
        error "derate not understood: $line"
    }
}
regsub -all -line {^set_timing_derate .*$} $text "" text
if {![dict exists $derates early] || ![dict exists $derates late]} {
    error "no early and late derates in $func_sdc"
}

set corner $corners
file mkdir $views_dir/model
set model_sdc $views_dir/model/cholet_rtb_func_$corner.sdc
set target [open $model_sdc w]
puts -nonewline $target $text
close $target

read_constraints_extracted [list $model_sdc]

set sdf $views_dir/model/cholet_rtb_$corner.sdf
write_sdf -scene $corner -no_timestamp -no_version $sdf
set own {}
dict for {name values} $cells {
    lappend own "$name:[dict get $values early]:[dict get $values late]"
}
exec python3 $project_root/scripts/views/sdf_derate.py $sdf $sdf.derated \
    --early [dict get $derates early] --late [dict get $derates late] --cells [join $own ,]
read_sdf -scene $corner $sdf.derated
file delete $sdf $sdf.derated

# Earliest and latest arrival at each output from its clock, in ps
set output_arrivals {}
foreach port [all_outputs] {
    foreach edge {rise fall} {
        foreach side {min max} {
            set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            set point [lindex [get_property $end points] end]
            dict set output_arrivals [get_full_name $port] [get_name [get_property $end startpoint_clock]] \
                $edge $side [get_property $point arrival]
        }
    }
}

set tag [string toupper $corner]
set model $views_dir/cholet_rtb_$tag.lib
write_timing_model -scene $corner -library_name cholet_rtb_$tag -cell_name cholet_rtb $model

# ----------------------------------------------------------------------------
# Early timing model
# ----------------------------------------------------------------------------

# write_timing_model gives each output one clock-to-output arc, from the
# latest path with late delays, which a top would also take for hold. The
# early model moves each arc by the earliest path with early delays, and
# the top reads it for min analysis (read_liberty -min).
set source [open $model]
set text [read $source]
close $source
set lines {}
set shifted 0
set pin ""
set clock ""
set timing_type ""
set table ""
foreach line [split $text \n] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*related_pin : "(\w+)";} $line -> clock
    regexp {^\s*timing_type : (\w+);} $line -> timing_type
    regexp {^\s*(\w+)\((?:template_\d+|scalar)\) \{} $line -> table
    if {[regexp {^\s*timing\(\) \{} $line]} {
        set clock ""
        set timing_type ""
    }
    if {$timing_type eq "rising_edge" && $table in {cell_rise cell_fall}
        && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
        set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        if {![dict exists $output_arrivals $pin $clock $edge min] || ![dict exists $output_arrivals $pin $clock $edge max]} {
            error "no earliest and latest $edge path from $clock to $pin"
        }
        set shift [expr {[dict get $output_arrivals $pin $clock $edge min] - [dict get $output_arrivals $pin $clock $edge max]}]
        set values [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $shift}] }]
        set line $head[join $values ,]$tail
        incr shifted
    }
    lappend lines $line
}
if {$shifted != 2 * [regexp -all {timing_type : rising_edge;} $text] || !$shifted} {
    error "early model: $shifted delay tables moved in $model"
}
set early_model $views_dir/cholet_rtb_${tag}_early.lib
set target [open $early_model w]
puts -nonewline $target [regsub {library \(cholet_rtb_\w+\)} [join $lines \n] "library (cholet_rtb_${tag}_early)"]
close $target

# The port budgets count from the register nearest the mean clock arrival,
# early for hold and late for setup, which the clock tree paths (earliest
# and latest sink) do not give. Its arrivals are stated on the model's
# second line, in ps from the block's clock pin.
set arrivals {}
foreach clock {core_clk link_clk} {
    set pin [lindex [at_mean_arrival $clock] end]
    set vertex [lindex [$pin vertices] 0]
    set range {}
    foreach side {min max} {
        set times [dict filter [::clock_arrival::edges $vertex rise $side] key [list $clock * rise]]
        if {[dict size $times] != 1} {
            error "no single $side arrival of $clock at [get_full_name $pin]"
        }
        lappend range [format %.1f [sta::time_sta_ui [lindex [dict values $times] 0]]]
    }
    lappend arrivals "$clock [join $range { to }] ps"
}
foreach file [list $model $early_model] {
    stamp $file "/*" "*/" [list "Clock arrival at the register nearest the mean: [join $arrivals {, }]"]
}
