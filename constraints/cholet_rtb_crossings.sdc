# ============================================================================
# cholet_rtb_crossings.sdc : reset inputs and clock domain crossings
# ============================================================================

set crossing_bound 1000

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# core_rst_n and link_rst_n are asynchronous to both clocks and reach only
# the clear pins of the reset synchronizers. Their two stages absorb a release
# that lands in the recovery or removal window, so the hold side is cut. The
# bound keeps the assertion within one period at every synchronizer. The input
# delays count from the clock's edge at the port and not from a register's
# arrival, because no register outside launches the reset. With the mean
# arrival as reference, the tree's latency (about 700 ps at SS) came on top
# of the 300 ps budget inside the 1000 ps bound.
set reset_ports [get_ports {core_rst_n link_rst_n}]
set_input_delay -clock core_clk -max 300 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0   [get_ports core_rst_n]
set_input_delay -clock link_clk -max 300 [get_ports link_rst_n]
set_input_delay -clock link_clk -min 0   [get_ports link_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Egress FIFO, core_clk to link_clk
# ----------------------------------------------------------------------------

set fifo_words       [get_cells {u_egress_fifo.g_entry*data*}]
set fifo_read_regs   [get_cells {u_egress_fifo.read_entry*}]
set write_gray_regs  [get_cells {u_egress_fifo.write_gray*}]
set write_gray_sync  [get_cells {u_egress_fifo.g_write_sync*first_stage*}]
set read_gray_regs   [get_cells {u_egress_fifo.read_gray*}]
set read_gray_sync   [get_cells {u_egress_fifo.g_read_sync*first_stage*}]

# The FIFO words are written at least two link cycles before the read side
# can see the written entry, through the Gray pointer synchronizers. The
# bound keeps the word's skew below one period, so it is stable when read.
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to $fifo_read_regs
set_false_path -hold -from $fifo_words -to $fifo_read_regs

# The Gray pointers change one bit a step. The bound keeps the skew between
# their bits below one period of the synchronizing clock.
set_max_delay $crossing_bound -ignore_clock_latency -from $write_gray_regs -to $write_gray_sync
set_false_path -hold -from $write_gray_regs -to $write_gray_sync

# The read pointer returns to the write side in the same way.
set_max_delay $crossing_bound -ignore_clock_latency -from $read_gray_regs -to $read_gray_sync
set_false_path -hold -from $read_gray_regs -to $read_gray_sync

# ----------------------------------------------------------------------------
# Restart tag, link_clk to core_clk
# ----------------------------------------------------------------------------

set tag_count_regs [get_cells {u_restart_tag.count*}]
set tag_count_sync [get_cells {u_restart_tag.g_tag_sync*first_stage*}]

# The count of core resets changes while the core is in reset, or on a link
# reset, which the interface keeps out of the window from 2 core cycles before
# to 8 after core_rst_n's release, in which the core copies it, so each bit
# crosses alone.
set_max_delay $crossing_bound -ignore_clock_latency -from $tag_count_regs -to $tag_count_sync
set_false_path -hold -from $tag_count_regs -to $tag_count_sync
