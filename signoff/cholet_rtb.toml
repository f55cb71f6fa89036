# ============================================================================
# cholet_rtb.toml : sign-off configuration of cholet_rtb
# ============================================================================

include = ["signoff/cholet_rtb.limits.toml", "signoff/cholet_rtb_feed.toml"]
design  = "design.json"

# The build folder of the run, e.g. -D build=build/trial
[vars]
build = "build"

[files]
synth = "$build/synth/results/asap7/cholet_rtb/base/1_2_yosys.v"
odb   = "$build/pnr/6_final.odb"
gds   = "$build/pnr/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cholet_rtb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cholet_rtb_shift.sdc", "constraints/cholet_rtb_crossings.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch where a scan chain passes from link_clk to core_clk flops"

# ----------------------------------------------------------------------------
# Fixed and unread port bits
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cpl_data[30]", "cpl_data[31]"]
reason = "a completion word's kind in bits 31:28 is 1, 2 or 3, so its two top bits are always 0"

[[allow]]
what   = "unread_input"
names  = ["ack_data[16]", "ack_data[17]", "ack_data[18]", "ack_data[19]", "ack_data[20]", "ack_data[21]",
          "ack_data[22]", "ack_data[23]", "ack_data[24]", "ack_data[25]", "ack_data[26]", "ack_data[27]",
          "ack_data[28]", "ack_data[29]", "ack_data[30]", "ack_data[31]", "ack_data[32]", "ack_data[33]",
          "ack_data[34]", "ack_data[35]", "ack_data[36]", "ack_data[37]", "ack_data[38]", "ack_data[39]",
          "ack_data[40]", "ack_data[41]", "ack_data[42]", "ack_data[43]", "ack_data[44]", "ack_data[45]",
          "ack_data[46]", "ack_data[47]", "ack_data[53]", "ack_data[54]", "ack_data[55]", "ack_data[56]",
          "ack_data[57]", "ack_data[58]", "ack_data[59]", "ack_data[60]", "ack_data[61]"]
reason = "reserved fields of the ack/nack message (bits 61:53 and 47:16), which the block ignores"

[[allow]]
what   = "unread_input"
names  = ["in_attr[23]"]
reason = "reserved bit of the request attributes, 0 by the interface, which the block ignores"

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/cholet_rtb_feed.toml"
built     = "$build/pnr/reports/cholet_rtb_feed.toml"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/cholet_rtb.lef"
built     = "$build/views/cholet_rtb.lef"

[[rebuilt]]
committed = "views/cholet_rtb_SS.lib"
built     = "$build/views/cholet_rtb_SS.lib"

[[rebuilt]]
committed = "views/cholet_rtb_TT.lib"
built     = "$build/views/cholet_rtb_TT.lib"

[[rebuilt]]
committed = "views/cholet_rtb_FF.lib"
built     = "$build/views/cholet_rtb_FF.lib"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "link_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through rtb_reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress_fifo.write_gray", "u_egress_fifo.read_gray"]
reason = "Gray pointers of the egress FIFO"

[[crossing]]
scheme = "synchroniser"
from   = ["u_restart_tag.count"]
reason = "count of core resets, changed while the core is in reset, or on a link reset, which the interface keeps out of the window from 2 core cycles before to 8 after core_rst_n's release, in which the core copies it"

[[crossing]]
scheme = "qualified"
from   = ["u_egress_fifo.g_entry*"]
reason = "egress FIFO words, read only after the write pointer has passed its synchronizer"
