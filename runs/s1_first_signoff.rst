.. ===========================================================================
.. s1_first_signoff.rst : first sign-off run on the routed database
.. ===========================================================================

S1 First sign-off run on the routed database
============================================

F1 and S1 ran ``signoff run signoff/cholet_rtb.toml`` on the database, GDS
and netlists of R17 (``build/pnr/6_final.*``). F1 took the function groups
and size on the working tree of commit f410303 (``--only
lock,design,bench,coverage,mutants,size -j 4``). S1 took the remaining
groups in five runs side by side, each with its own output folder, from a
clean work tree of commit 013d622 with ``-D build`` pointing at the R17
build (``--only timing -j 6``, ``layout -j 3``, ``logic,gatesim -j 3``,
``decks -j 2``, ``project -j 1``). The final database was written by the
final stage of commit 6a70431. S1's first attempt stopped in every check
that reads the final netlist, since nets named like the SRAM clock taps and
the lockup latch stopped Yosys, and the grid check found the taps' supply
pins on no net::

   ERROR: Cannot add cell `\scan_lockup_0' because a signal with the same
   name was already created
   fail pins: 40 supply pins are on no net of their kind ... sram_clock_tap_3/VDD

The final stage now renames those nets and connects the supplies of
dont_touch cells, and S1 was run again on the database it wrote. This is not
yet the one complete run in one invocation that ``make signoff`` makes, and
the run was made outside a clean checkout.

1 Results
---------

The table gives the verdict of each check. A check marked "pass" failed
only on the pending row that the previous list had for it, which has since
been removed.

==============  ======  =============================================================
check           result  figure or cause
==============  ======  =============================================================
lock            pass    F1 (not applicable in S1's work tree, which has no lock copy)
design          pass    14 of 14 (F1)
bench           pass    16 of 16; throughput 100%, replay latency 9 cycles (F1)
coverage        pass    lines 99.2%, branches 97.9% (F1)
mutants         pass    29 of 30, 19 of 20 in control logic; two survivors (F1)
size            pass    73,109 synthesized cells
gatesim         pass    24 of 25, the miss being the pending row
equiv           pass    final netlist equal to the synthesized one, with scan_en = 0
rtl             open    5,001 of 18,993 registers' next states differ from the RTL
structure       open    cpl_data[31:30] constant, 42 unread ack_data bits, not listed
crossings       open    u_egress_fifo.read_pointer[4] into its synchronizer, not listed
placement       pass
macros          pass
grid            pass
routing         pass    966,510 µm of signal wire
antenna         pass    the kit has no antenna rules
power           pass    92.06 mW with the SRAM estimates
ir              open    VDD 13.4%, VSS 11.3% (limit 3%), at SRAM macros
lvs             pass    metal and vias traced to the cells' pins; SRAMs black boxes
drc             .       not finished when this record was written
corners         pass
parasitics      pass
slack           open    func setup -91.3 ps at SS; func hold -8.8 ps at SS, -3.2 ps at
                        FF; shift hold -135.6 ps at SS
electrical      open    643 to 881 slew misses, worst 0.625 ns at clock gate SE pins
clocks          open    clock pin slew 81.8 ps at TT on 52 pins (limit 60); one port
                        register 54.8 ps early at SS (limit 50), message_select[1]
sdc             pass
constrained     pass    the two reset inputs are timed by set_max_delay alone
exceptions      pass    14 exceptions over 598 endpoints
rebuilt         pass    feed points equal the committed list
goals           pass    in F1 (S1's project group ran no bench, so it had no figure)
record          open    no complete run recorded
==============  ======  =============================================================

2 Diagnosis
-----------

Setup at SS misses on input-port paths. Hold repair puts delay cells behind
the input buffers where a port register's clock at FF is later than the
mean that the input delay counts from, and the same paths then miss setup
at SS::

   setup/func/SS: -0.091286 ns, cpl_ready to u_completion.fail_pending[6]$_SDFFE_PN0P_/D;
   121 of 42022 endpoints miss, by 1.818 ns in all

Shift-mode hold misses on the egress FIFO's Gray pointers into the first
stage of their synchronizers. The functional D pins of those scan flops are
timed in shift mode, where the crossing exceptions of the functional mode
are not read::

   hold/shift/SS: -0.13556 ns, u_egress_fifo.read_gray[0]$_SDFFE_PN0P_/QN to
   u_egress_fifo.g_read_sync[0].u_sync.first_stage$_SDFF_PN0_/D

The slew misses sit on the net of scan_en, which drives the SE pin of every
clock gate copy. The repair steps run with scan_en held at 0 by case
analysis, so they never buffered it::

   slew/func/SS: 881 pins over; worst
   u_epoch_tracker.g_stream[7].g_entry_gate[5].u_last_gate.u_icg_clone1/SE 0.6249 ns (at most 0.32)

The clocks misses lie on one leaf of the ungated registers' tree, whose
registers are scattered over the core: its slew and its early arrival at
message_select[1] are one cause.

The drop is highest at the SRAM macros, which draw their estimated 1.8 to
3.0 mW each from a grid fed only at the 45 M7 points a rail.

The rtl check compares the final netlist with the RTL over random cycles,
and 5,001 registers disagree, starting with the egress arbiter's start
generation counters. Since equiv finds the final netlist equal to the
synthesized one, the cause lies between the RTL and synthesis (for example
the clock gates, which the RTL instantiates) and has not been diagnosed.

3 Not run or not finished
-------------------------

The drc check had not finished when this record was written. The
allowances and the crossing entry that structure and crossings asked for
were added to the configuration afterwards and have not been run.

4 Surviving mutants (F2)
------------------------

The two mutants that survived F1 both break the rule of the interface
document (section 5.3) that no replay is in progress once every packet of a
stream is acknowledged and its space returned, so that a packet logged
after that leaves with ``eg_replay`` low. The bench's ``long_replay`` run
now checks it after a replay ends beside another stream's held replay, and
after two rewinds start just ahead of a long walk. F2 (``--only
lock,design,bench,mutants -j 2`` on the bench of commit that follows this
record) caught 30 of 30 mutants, and 20 of 20 in control logic, with 16 of
16 bench items passing.

A first form of the second case failed on the frozen RTL itself: stream 4
with two 8-flit packets, stream 6 with 100, a nack on stream 4 and one on
stream 6 20 to 70 cycles later, and stream 4 acknowledged 200 cycles after
the second nack. Stream 4's walk, slowed by stream 6's records in the kept
queue, was still open when its space came back, and its next packet left
with ``eg_replay`` set (also with a wait of 300 cycles, for offsets up to
60). That case is not in the bench yet. It is listed as an open miss: either
the interface's rule needs a bound on the wait, or the RTL must end a walk
once its stream is fully acknowledged.
