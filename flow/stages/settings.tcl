# ============================================================================
# settings.tcl : floorplan, grid and placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set target_utilization  0.52
set aspect_ratio        1.6
set core_margin         1.08
set frozen_core_width   339.12
set frozen_core_height  211.95
set place_site          asap7sc7p5t

# Minimum height of the central strip between the macro rows
set strip_height        40.0

# Channel between the two macros of a bank pair, and between the record stacks
set bank_channel        10.0

# Gap at the south row's centre for clocks, resets and scan
set corridor_width      15.0

# Keep-out around every macro. Back-to-back pairs stand two halos apart, and
# that gap is blocked so that it leaves no short rows.
set macro_halo          1.08

# Space between the two 256x64 macros of one record stack, so that their
# edge supply pins do not touch
set stack_gap           0.54

# Least width of the west and east regions beside the macro rows
set region_min_width    40.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_sides     M4
set pin_layer_south     M5
set south_pin_span      30.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.018
set m5_strap            {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set m6_strap            {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap            {width 0.544 spacing 0.544 pitch 10.0 offset 2.0}
set feed_pitch          40.0

# pdngen's own via arrays between M6 and M7 break V6 spacing
set m6_m7_cut_pitch     {0.34 0.08}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25
set tap_limit           30.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer   M2
set max_routing_layer   M7
set min_clock_layer     M4
set max_clock_layer     M7
set top_supply_layer    M7

# ----------------------------------------------------------------------------
# Placement and timing
# ----------------------------------------------------------------------------

set place_density       0.60

# RUDY's estimate at placement stays near 1.05 in the central strip, where the
# placer's default target of 1.01 costs twenty rounds for little gain
set routability_target  1.08
set clock_wire_layer    M5
set signal_wire_layers  {M2 M3 M4 M5 M6 M7}

# Setup repair before the tree. The limit counts cells, taps and macros over
# the core, as the placed summary does.
set setup_margin        0.0
set repair_utilization  55

# Cells that placement and repair never pick. DFFHQx4 has no scan twin.
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* SDFL*}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Reset synchronizer flops stay out of scan
set scan_exclude        {*reset_sync.* *reset_link_sync.*}

# Chains are cut from the flops in order of their bearing from the scan pins
# and run out and back in radial bands of this width
set scan_chains         16
set scan_band           5.0
set scan_port_buffer    BUFx2_ASAP7_75t_R
set lockup_latch        DLLx1_ASAP7_75t_R

# A synchronizer's first stage is always followed by its second in a chain,
# so that no chain ends on it
set sync_first_stage    {*.first_stage*}

# Scan enable tree: one buffer per tile of flops, one per region of tiles
set scan_tile           12.0
set scan_region         60.0
set scan_tile_buffer    BUFx4f_ASAP7_75t_R
set scan_region_buffer  BUFx8_ASAP7_75t_R

# Fanout cap of the repair sessions after placement and after the tree
set repair_max_fanout 24
