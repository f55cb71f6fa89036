.. ===========================================================================
.. b03_gated_bench.rst : bench phases from full idle on the gated RTL
.. ===========================================================================

B3 Bench phases from full idle on the gated RTL
===============================================

The bench phases from full idle of run B2 were written against the
leaf-gated RTL, while the two-level gating of section 7.5 of the
specification went into the RTL in parallel. B3 is the first run of these
phases on the gated RTL, on the merged tree of commit e41c7f9. The RTL there
is that of the gating change (specification, section 13.5), with the FIFO
latency of 4 link cycles (``FIFO_LATENCY`` = 4 in the reference model) and
the bound of 14 cycles at the port. Nothing in the RTL or the bench was
changed for this run.

Results
-------

Every phase passes on the gated RTL, with the closed-branch and idle
assertions of section 7.5.9 active in every run. The table gives the
figures of the phases against B2, on the leaf-gated RTL.

============================================  ==================  ==================
figure                                        B2, leaf-gated      B3, gated
============================================  ==================  ==================
first flit after full idle, ``eg_ready``      14.37 core cycles   15.37 core cycles
high, ingress to egress (busy block)          (14.37)             (15.37)
the same with ``eg_ready`` low                14.37 (14.37)       15.37 (15.37)
nack after full idle, replay latency          8 cycles            8 cycles
nack after the link drained a full FIFO       8 cycles            8 cycles
replay latency, worst over the runs           9 cycles            9 cycles
timeout after full idle, replay at the port   417.4 cycles        418.4 cycles
(TIMEOUT x (PRESCALE + 1) = 400)
credits after a configuration write, read     4, 1, 13 cycles     4, 1, 13 cycles
and an ack, each after full idle
============================================  ==================  ==================

The first flit and the timeout replay reach the port one cycle later, which
is the extra link cycle of the FIFO. The idle delay of the first flit equals
the busy delay, so waking the branches costs nothing at the port. The
replay latency is measured at the FIFO input and is unchanged, and the worst
figure of 9 cycles gives 13 cycles at the port, against the bound of 14.

The table gives the sign-off run. Its output folder is
``build/signoff/function``.

======================================  ===================================================
command                                 result
======================================  ===================================================
make function THREADS=3                 lock and design pass; bench 12 runs, 16 of 16 items,
                                        134 s; coverage of lines 99.31% (1,588 of 1,599)
                                        and branches 97.88% (461 of 471); mutants 28 of 30
                                        (bar 85%) and 19 of 20 in control logic (bar 70%)
                                        caught, 12 set aside by rule
make reset-check                        passes: in_ready, cpl_valid, ack_ready, eg_valid
                                        and scan_out known on every sample, no assertion
                                        message
make reset-check-selftest               fails on ``cpl_valid_q`` without its reset, as it
                                        must
======================================  ===================================================

Coverage and the mutant result are those of the gated RTL before the merge
(specification, section 13.5), so the phases from full idle add no line or
branch there.

Mutant survivors
----------------

The same three mutants survive as on the gated RTL before the merge. The run
printed:

::

    survivor 5 (all): rtl/rtb_config.sv:202: u_config.timer_written inverted
    survivor 10 (all): rtl/rtb_egress_fifo.sv:80: u_egress_fifo.write_arrive
      stuck at 1 in 'write_arrive || core_reset_seen', in the logic of
      u_egress_fifo.write_branch_enable
    survivor 100 (control): rtl/rtb_replay_scheduler.sv:762: 'setup_record <
      sweep' stuck at 1, in the logic of u_replay_scheduler.setup_behind

Survivor 10 keeps the FIFO's write half clocked, which changes only power.
The idle check fails every run with this change made in the RTL, but the
mutant runs leave the assertions out. Survivor 5 delays the timer product
by one cycle after a write of TIMEOUT or PRESCALE. The phase of
``+test=timeout`` that writes TIMEOUT at full idle restarts no timer in that
cycle, so it does not catch it. Survivor 100 changes only the order and pace
of the walker reads, which no timing rule at the ports binds. None of the
three has a better test yet.

Closed branches in the phases
-----------------------------

The phases check from the ports only. To see that they meet the gated RTL
with its branches closed, a monitor bound to ``cholet_rtb`` outside the
repository counted, for each unit's ``branch_open``, the core cycles for
which it had been low, and printed the counts when ``in_valid`` or
``ack_valid`` rose after at least 200 quiet cycles and when a reset was
asserted. It was built once with the bench for this record and is not part
of the project. The table gives the fewest closed cycles over the ten units
at each event.

==========================================================  =================
event                                                       every unit closed
==========================================================  =================
first flit after full idle, ``eg_ready`` high and low       334, 347 cycles
TIMEOUT write, TIMEOUT read, packet whose ack is lost       330, 318, 321
configuration write, read, restart ack of a stream that     351, 322, 318
does not wait (``+test=registers``)
core reset from full idle                                   293
link reset from full idle                                   318
==========================================================  =================

With five flits held in the FIFO, and for a nack or an ack while a packet is
outstanding, the ingress, combiner and configuration units were closed and
the units that hold the outstanding packet stayed open, as section 7.5.2
gives for an unacknowledged packet.

Open
----

Not written: the assertion on forced leaf gates at the release edge and the
read after both resets together (G16), a link reset with writes waiting in
the bank buffers and a check that ``eg_data`` holds through it (G12), and a
timer restart in the cycle after a TIMEOUT write, which survivor 5 needs.
Not run on the gated RTL: the tree stage with the branch level, timing, the
power check and gate-level simulation of a final netlist.
