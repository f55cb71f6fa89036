# ============================================================================
# settings_route.tcl : clock tree, routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_corners         {ss tt ff}
# Given BUFx24, the tree builder used it on every level, and the part of the
# tree above the gates, which runs with no traffic, took 5.5 mW of internal
# power. BUFx12 at most also cut the spread of core_clk from 109 to 93 ps.
# Every cell of the tree is LVT. With RVT, X15's registers sat 12 to 13
# cells below the core_clk port and read 700.9 ps of mean latency on the
# detailed route, and 1,468 of its 1,543 setup misses met with ideal clocks.
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx12_ASAP7_75t_L

# Leaf clusters of up to 12 sinks within 40 um. The tree's sinks are the
# clock gates and the 766 ungated registers, which lie scattered over the
# core, and clusters of 30 spread over 150 um with 112 ps of slew at TT.
set clock_cluster_size  12
set clock_cluster_span  40.0

# The tree builder clusters gates as it does macros, and took up to four
# within 168 um by default. The branch gates' clock pins then saw up to
# 154 ps of slew at TT, and every branch region inherits it.
set gate_tree_cluster_size  4
set gate_tree_cluster_span  30.0

# A branch gate is copied for each part of its loads that spans this much
set branch_cluster_span     60.0

# Branch gates, their copies and the SRAM clock taps stay out of the macro
# rows: a point in a channel no wider than this between two macros of a row
# moves to the row's edge that faces the core's centre, this far from it
set macro_channel_width     20.0
set macro_row_margin        2.0

# Clock pins farther than the reach from their leaf buffer get a buffer of
# their own cluster
set clock_leaf_reach        45.0
set clock_leaf_buffer       BUFx8_ASAP7_75t_L

# Delay buffers in front of the ungated registers' part of each tree, until
# its mean late arrival is within the tolerance of the gated registers'
set clock_delay_buffer      BUFx4_ASAP7_75t_L
set clock_delay_tolerance   10.0
set clock_delay_stages_max  10

# SRAM clocks arrive before the registers that talk to the macro, which
# covers the macros' 50 ps input hold without delay buffers. The lead is set
# at SS, where it is about 35 ps wider than at FF, so that FF keeps about
# 50 ps. A gate is fed from a tree net whose driver lies within the reach;
# the nets above the south row's leaves all lie in the central strip, 85 to
# 150 um away.
set macro_clock_lead    85.0
set macro_tap_reach     150.0
set macro_gate_cell     ICGx5_ASAP7_75t_L
set macro_tap_buffer    BUFx16f_ASAP7_75t_L

set hold_margin         10.0

# Hold repair may use the kit's delay cells, which the platform's *xp* rule
# bars everywhere else. Port and SRAM hold then takes a few cells a bit
# instead of strings of buffers.
set hold_cells          {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Setup repair after the trial tree takes the worst 5 % of the violating
# endpoints, a few passes each, and no last-gasp pass over all of them. Most
# violations there come from the tree's spread and the clock gates' early
# clock, which sizing cannot remove, and a move costs up to 3 s with three
# corners loaded.
set cts_repair_tns      5
set cts_repair_passes   5

# Delay cells for hold take the core from about 54 % to 56 %
set cts_utilization     62

# Port registers off their clock's port mean at SS by more than the
# tolerance are moved after the tree, to a leaf or a gate copy on a tree net
# within the reach. Routing added 6 ps to the 62 ps of the tree stage.
set port_balance_tolerance  35.0
set port_balance_reach      60.0

# Reported against: port registers within 5 % of the period of the mean,
# clock pins at TT
set port_skew_limit     50.0
set clock_slew_limit    60.0

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Each leaf gate is cloned until every copy drives at most this many clock
# pins within this span. A gate that drove 264 registers over 80 um put three
# buffer levels under itself, so its clock pin led its registers by 250 to
# 400 ps, which the enable paths lost.
set gate_cluster_size   24
set gate_cluster_span   30.0
# With no tree below it, a gate drives its registers itself: an ICGx5 gives
# about 45 ps of slew at 23 fF at TT, an ICGx2 about 100
set gate_cell           ICGx5_ASAP7_75t_L
# A branch gate takes the place of one buffer level of its region's tree and
# drives that tree's root buffer, so it is sized like a BUFx12
set branch_gate_cell    ICGx8DC_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity held back from global routing, by layer. Over the macro rows M6
# is the only free horizontal layer, and the platform's 0.25 on every layer
# left 2,096 overflows there and in the channels between macros after two
# extra iterations (765 of them in gcells with six M6 tracks). The upper
# layers, mostly empty, get less reduction: 76 overflows after the same two
# iterations.
set route_adjustment    {M2 0.25 M3 0.25 M4 0.20 M5 0.15 M6 0.10 M7 0.10}

# The tree builder gives its nets double spacing, which takes the same
# scarce tracks (2,585 nets when it built below every gate). Clock slew is
# held by the buffers' size and the cluster span, so routing uses default
# rules on every net.
set clock_ndr_cleared   1

# Wire resistance (kohm/um) and capacitance (fF/um) for the estimate from
# global routes. The capacitance is fitted to sign-off's extraction of V1's
# routed nets over 30 um (flow/scripts/fit_layer_rc.py). The platform's
# values read M2 to M4 and M6 to M7 low and M5 high; on V1's global routes
# the fit reads -81.0 ps of setup at SS against sign-off's -64.4 ps, where
# the platform's values corrected upwards to the flow's former extraction
# read -135.0 ps. The resistance stays the platform's. Both are given: with
# a capacitance alone, set_layer_rc left the layers without resistance.
set route_layer_rc {
    M2 {0.0462311 0.1714}
    M3 {0.0363251 0.1562}
    M4 {0.0203083 0.2053}
    M5 {0.0193005 0.1418}
    M6 {0.0118619 0.2033}
    M7 {0.0125311 0.1743}
}

# Via resistance (ohm per cut) for extraction, the platform's RC values
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2}

# Setup repair at global route: the worst 10 % of violating endpoints
set grt_repair_tns      10
set grt_repair_passes   5

# Design repair at global route aims this many percent under Liberty's slew
# and capacitance limits. Routing raised slew up to 28% over the global-route
# estimate in X2 (99 pins over the limit at SS, worst 0.410 ns against
# 0.320 ns, mostly flop outputs into the next scan input and enables of gate
# copies).
set grt_slew_margin     20
set grt_cap_margin      20

# Branch balance on the global routes: the target may rise this many delay
# stages above the median shift, so that late groups can reach it
set route_balance_room  2

set route_iterations    64

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Plain fill only: decap cells placed after routing can break spacing to the
# wires over them
# Each threshold flavour has its own implant, and the filler placer needs a
# filler of each (DPL-0050 with RVT fillers only)
set fill_cells          {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# ECO on the extracted route
# ----------------------------------------------------------------------------

# Percent below the Liberty limits that the design repair aims for
set eco_slew_margin     10
set eco_cap_margin      10

set eco_repair_tns      10
set eco_repair_passes   5

# The flow runs ECO_ROUNDS rounds (flow.mk: 3 unless make is given 0 to 2);
# the stages of a round above that count keep their source database as it is.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
if {$eco_rounds ni {0 1 2 3}} {
    error "ECO_ROUNDS is $eco_rounds; it must be 0, 1, 2 or 3"
}

# The last round repairs setup to this margin in ps, since the full
# detailed route after a round reads worse than the round's estimate (X10:
# round 2 estimated +0.4 ps and read -3.5 ps routed; round 1, with 384 new
# cells, -8.5 and -35.5 ps). The rounds before it repair to $setup_margin.
set eco_last_round          $eco_rounds
set eco_last_setup_margin   10.0

# In the last round, a signal net that is still over the slew limit on the
# extracted wires after repair_design gets a buffer halfway between its
# driver and the centre of its far loads, which it then drives. Those are
# loads beyond this share of the farthest load's distance from the driver.
set eco_far_load_share      0.5
set eco_split_buffer        BUFx6f_ASAP7_75t_R

# Delay cell at a port's load by the hold shortfall in ps (the largest above)
set eco_hold_steps      {8 HB1xp67_ASAP7_75t_R 16 HB2xp67_ASAP7_75t_R 24 HB3xp67_ASAP7_75t_R}

# Leaf gates with a clock pin over this slew at TT on the extracted route
# are copied for groups of at most this many pins over this span. On X2's
# route a limit of 54 ps took 35 gates and 129 copies, which would move the
# clock of 627 registers; 56 ps leaves 4 ps under the 60 ps limit.
set eco_clock_slew_limit    56.0
set eco_gate_split_size     12
set eco_gate_split_span     15.0
