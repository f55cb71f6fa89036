.. ===========================================================================
.. design_review.rst : review findings against the plan and their cover
.. ===========================================================================

=======================================
cholet_rtb design review
=======================================

The plan of cholet_rtb was reviewed before design work against the
requirements alone. Each finding below is a fault shown with a concrete
failing case, and the plan was changed for each. The specification states the
rule that each fix makes, and the section numbers below are its own. A case
is high when ordinary traffic reaches it and it loses or repeats data, stops
a port, or misses a target or a sign-off bar. It is medium when the block
recovers at a cost, or when traffic reaches it only slowly, and low when it
needs an unusual condition to show.

1 First review
==============

The first review found eleven faults, and a twelfth (DR12) came up while the
plan was being fixed. The table gives each one.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A stream sends unfenced puts, or a single unfenced put and then
       nothing. Its epoch never closes, so it never retires. The log frees
       in order, so it fills, credits stop and ingress stalls for good.
     - high: the port stops
     - An epoch also closes at 128 records, and when the acknowledged
       sequence covers all its packets. The epoch number travels in the
       packet header.
     - ``+test=combine`` (a single unfenced put, then unfenced traffic past
       two turns of the log), message model deadlock check (C2)
   * - DR2
     - core_rst_n alone in mid-traffic. The stream starts again at sequence
       0 while the receiver expects 5,000. Every packet is discarded and
       replayed for ever, and the credits lost in the reset never return.
     - high: the port stops
     - Every stream restarts with a restart packet, and the first credit
       message after the reset is absolute (refined by R1 to R3).
     - ``+test=core_reset`` (core reset in mid-traffic, a transfer in the
       first cycle after it)
   * - DR3
     - A nack arrives while half of the stream's own 8-flit packet has been
       sent. The replay's first flit either splits that packet or waits
       for its end, past the 10-cycle bound.
     - high: order or latency target missed
     - A rewind drops the rest of the packet in progress at the arbiter.
       The replay's start flit (``eg_sop``) ends the fragment, which the
       receiver discards, and the replay sends the packet again.
     - ``+test=nack`` (nacks landing across the stream's own packet), with
       ``replay_latency_cycles``
   * - DR4
     - The walker reaches the write pointer and ends the replay while
       replay flits are still going out. A record written just after is sent
       by the send engine ahead of the replayed ones, or is skipped and
       waits for a timeout.
     - high: order broken
     - The walker follows the write pointer while its stream is in replay.
       The replay ends when the walker stands at the write pointer and its
       last kept record has been issued. That pointer is latched as the
       replay end.
     - pipeline model (C8), ``+test=long_replay`` (new records of the
       replaying stream sent by the replay)
   * - DR5
     - Unit clock gates near the root must be enabled from a port valid of
       the same cycle. The path from the east pins back to the root misses
       setup by 60 to 130 ps, or the port registers run ungated and the idle
       figure is wrong.
     - high: timing or idle target missed
     - Port input and handshake registers are never gated. Gates sit at the
       leaves only, each placed with its register group.
     - clock gating checks in placed and sign-off timing, idle power script
       on the idle window of ``+test=workload`` (14.07% on the placed
       database of R8, ideal clocks, to be run again with the tree)
   * - DR6
     - With three levels of gating and gates at the root, port registers at
       the two edges arrive hundreds of ps apart, against the 50 ps bar of
       port skew.
     - high: sign-off fails
     - One level of gating at the leaves with combined enables, so every
       gated branch has the same depth. Port skew is measured at SS, TT and
       FF after the first clock-tree trial.
     - sign-off clocks check, port skew script, both after the trial clock
       tree, not yet run
   * - DR7
     - At STREAMS = 16 the block comes to 55,000 to 65,000 placed cells once
       taps, scan and SRAM hold buffers are in, so STREAMS set from
       synthesis alone misses the size by far.
     - medium: size off its estimate, but below the sign-off bar of
       100,000 cells
     - The size is sign-off's placed_cells. STREAMS is set after a trial
       placement with clock tree and hold repair (8 to 12 expected). SRAM
       clocks arrive about 50 ps early to avoid strings of hold buffers.
     - runs R4 and R5 (STREAMS = 16: 117,473 synthesized, 121,888 placed),
       R9 and R10 (STREAMS = 8: 86,853 synthesized, 86,263 placed) in the
       run table. STREAMS = 8 was chosen because every value from 8 to 24
       lies above 50,000. The count with clock tree and hold repair is still
       to be measured.
   * - DR8
     - The rewind pointer is read in cycle 1, before the nack's own
       acknowledgement has retired the epochs that it covers, so epochs
       whose fences are already satisfied are replayed.
     - medium: needless replay
     - The rewind epoch is the oldest entry whose last sequence is not
       below the first unacknowledged sequence, with a bypass of the
       acknowledgement of the same and the previous cycle.
     - pipeline model (C7), ``+test=nack`` (a nack covering several closed
       epochs)
   * - DR9
     - During a replay the walker reads all four record macros every cycle.
       Record writes stall, ingress stops, and the other streams stop
       sending.
     - medium: other streams stall
     - Record writes and the free read go first on the record macros, and
       the walker takes the macros left over.
     - ``+test=long_replay`` (other streams' flits and refused ingress beats
       during a long replay)
   * - DR10
     - The engine spends a credit per beat, but combining returns one per
       freed flit, so the engine's balance shrinks with every turn of the
       log until ingress stops. Records run out while flit credits remain.
     - medium: the port stops only after many turns of the log
     - Two kinds of credit, flits and records. What combining saves is
       returned when the packet closes, and the packet's flits and record
       when they are freed.
     - ``+test=combine`` (combined small puts over several turns, credit
       balance checked at the end)
   * - DR11
     - The handshake flops have only a synchronous reset, so ``in_ready``,
       ``ack_ready``, ``cpl_valid`` and ``eg_valid`` stay high until the
       first clock edge after a reset asserts, and one transfer is taken in
       reset.
     - low: needs a reset in mid-transfer
     - Each handshake output is ANDed with its domain's reset synchronizer
       output, which asserts at once.
     - ``+test=core_reset``, ``+test=link_reset`` (each reset asserted in
       mid-transfer)
   * - DR12
     - A destination that never acknowledges keeps its record at the head of
       the ring, and in-order freeing stalls every stream.
     - low: needs a dead destination
     - A stream that times out RETRY_LIMIT times without progress is
       failed. Its space is freed and an error completion is sent.
     - ``+test=silent``

2 Second review
===============

The plan with the fixes above was reviewed again, and six more cases were
shown. The specification settles each with the rule named in the table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a core reset a stream's first packet is a real put carrying the
       restart flag, and packets 1 to 4 follow in the same epoch. A nack of
       packet 5 rewinds to the start of that epoch. The receiver sees the
       restart flag again, resets its expected sequence to 0 and executes
       packets 0 to 4 a second time.
     - high: data executed twice
     - Each stream restarts with a packet that carries no operation
       (opcode 3), in an epoch of its own, and sends nothing else until its
       restart ack arrives (section 2.10).
     - ``+test=core_reset`` (a late restart ack, so the restart packet is
       resent after a timeout, and the receiver checks that nothing executes
       twice), message model (C3)
   * - R2
     - A stream had sent sequences up to 20 when the core was reset, and an
       ack of 12 was in flight. After the reset the stream logs new packets
       1 to 15, the old ack arrives and frees 1 to 12, which the receiver
       may never have received.
     - high: packets lost
     - The receiver marks the ack of a restart packet as a restart ack
       (kind 2). After a core reset a stream drops every other ack and nack
       until its restart ack arrives. A lost restart packet or restart ack
       is covered by the timeout (section 2.10).
     - ``+test=core_reset`` (acks in flight across the reset), message model
       (C3)
   * - R3
     - After a core reset the absolute credit message waits while
       ``cpl_ready`` is low. The engine keeps sending on credits held from
       before the reset, and then loads absolute counts that do not know
       about those beats. It holds more credit than there is space, and
       logged data is overwritten.
     - high: data overwritten
     - ``in_ready`` stays low after a core reset until 4 cycles after the
       first credit message, which is absolute, has been accepted
       (section 2.10).
     - ``+test=core_reset`` (``cpl_ready`` held low across the reset,
       credits checked against free space)
   * - R4
     - Four streams send unfenced 8-flit puts, and acks come back after 200
       cycles. Each stream fills a quarter of the log (64 records), so no
       epoch reaches 128 records, and none is covered by its acks while its
       stream keeps sending. The log fills in 2,048 cycles, ingress stops,
       and about 200 cycles pass before the acks close and retire the
       epochs. Throughput is 2,048 / 2,248 = 91%, against 99.9%.
     - high: throughput target missed
     - An epoch also closes when its first flit is 512 flits, or its first
       record 256 records, behind the write position (section 2.4).
     - ``+test=four_streams`` (four busy unfenced streams, 200-cycle ack
       latency, throughput measured)
   * - R5
     - A replay end is latched and never cleared. After the stream has
       logged more than 512 records past it, the ring has turned far enough
       that a plain comparison sees new records as lying before the old
       replay end, and the send engine discards them as already replayed.
       They go out only after a timeout and a replay.
     - medium: recovered by timeout
     - Each replay end has a valid bit, cleared when the send engine pops a
       record of that stream at or past it. Comparisons are made in ring
       distance from the free pointer (section 2.6). V2 adds a second
       clearing rule.
     - ``+test=long_replay`` (the same stream logs 700 requests after a
       replay, and no timeout may occur), pipeline model (C6)
   * - R6
     - Configuration requests spend a record credit and their beats, and
       nothing returns them. After 1,024 configuration requests the engine
       has no record credit left.
     - high: the port hangs
     - Configuration requests spend credits like other requests, and all
       of them are returned on the completion stream once the request has
       been decoded (section 2.11).
     - ``+test=registers`` (configuration reads every microsecond over a
       long run, credit balance checked)

3 Findings from verification
============================

The testbench showed two more cases while it was brought up, and the message
model one more, given here as M1. The model counterexamples named above (C2
to C8) are those of the document *cholet_rtb protocol model checking*, which
shows each failure when its fix is removed. The table gives the new cases in
the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - V1
     - The core is reset while a stream's restart ack is still in the link.
       After the reset the stream sends its new restart packet and takes
       the old restart ack as its answer. Acks that were sent behind the old
       restart ack are then applied to the new sequence space and can free
       packets that the receiver has not seen.
     - high: packets lost
     - The restart tag of M1. The old restart ack carries the tag of the
       reset before, so the stream drops it and keeps waiting, and it drops
       the acks behind it as a waiting stream does. The earlier rule that the
       link layer discard acks in flight at a core reset is no longer
       needed.
     - message model (``RESTART_TAG`` on, acks in flight across the reset).
       ``+test=core_reset`` keeps restart acks out of flight across its
       resets and does not yet return the tag (specification, section 11.2).
   * - V2
     - A stream is replayed, acknowledged and then idle, so its replay end
       stays valid. Other streams turn the log, and once the free pointer
       has passed the old end, the ring distance from the free pointer
       wraps. The stream's next records all compare as lying before the end
       and are skipped by the send engine until a timeout replays them.
     - medium: recovered by timeout
     - The valid bit of a replay end is also cleared when the record free
       pointer reaches it (section 2.6).
     - ``+test=nack`` (a stream idle after its replay while the others fill
       the log), ``+test=long_replay`` (a stream idle after its replay while
       the others move the log on by 500, 700 and 1,100 records), pipeline
       model (C6)
   * - M1
     - A stream's restart packet is still in the link when the core is reset
       again. The receiver takes it after the reset and answers with a
       restart ack, which the block takes as the answer to its new restart
       packet, although the receiver has not seen that one. If the new
       restart packet and the new packet 1 are lost, the receiver executes
       the new packet 2 as the successor of the old packet 1, and the new
       packet 1 never. Discarding acks in flight at the reset does not help,
       because this ack is made after it. Found by the message model in 4
       steps (counterexample C1, 18 steps to the lost packet).
     - high: data executed in the wrong order or lost
     - Every restart packet carries a restart tag in flit bits 79:64, and
       the restart ack returns it in its sequence field. A stream takes only
       the restart ack with its own tag and drops and counts any other. The
       tag is a count of core resets kept on link_clk and cleared only by
       the link reset (section 2.10).
     - message model (``make model``, ``RESTART_TAG`` on, passes; off, fails
       as C1), ``+test=core_reset`` (a restart packet held in the link across
       a second core reset, delivered after it while the new one is lost:
       the restart ack is dropped and counted, and the restart packet is
       resent on the timeout)

4 Gating above the leaves
=========================

The two-level clock gating (specification, section 7.5) changes the clock
architecture, so it was worked through against concrete cases before its RTL
was written. G1 to G4 are faults of the plan as first drawn. G5 to G13 came
from working further cases against section 7.5 while it was written, and
that section carries every fix. The cases were worked on paper against the
leaf-gated RTL and N1's netlist and tree report. The gating is now in the
RTL. The 12 bench runs with the closed-branch and idle assertions of section
7.5.9, coverage and mutants have been run on it (section 13.5 of the
specification). The bench phases that cover G1, G3 and G5 to G11 from the
ports were written against the leaf-gated RTL and pass there (run record
B2). On the gated RTL they pass as well, with the assertions active, and
coverage, mutants and the four-state reset script give the same results
(run record B3). The tree stage with the branch level, timing and the power
check have not been run on the change. The table gives each case, and its last column what covers the case
and what has been run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Every branch is closed at full idle and core_rst_n is asserted. No
       register behind a branch sees an edge while its synchronous reset is
       active. After the release a configuration read returns the old
       WINDOW and STREAM_ENABLE, and a stream restarts at its old sequence
       instead of with its restart packet.
     - high: stale state after a reset
     - Every branch enable, and every leaf enable whose registers have a
       synchronous reset, ORs a synchronously asserted copy of the reset.
       A reset is held for at least three cycles of each clock (section
       7.5.5).
     - Every branch enable ORs both core copies, and L1 the read-side copy
       (section 7.5.5). ``+test=core_reset`` and ``+test=link_reset`` hold
       each reset alone after 250 idle core cycles, for exactly 4 cycles of
       both clocks, with configuration reads offered in the first cycle after
       it (reset values after a core reset, written values after a link
       reset), every stream's restart packet and packet 1 after a core reset,
       and a packet of every stream after a link reset. These phases pass on
       the leaf-gated RTL (B2) and on the gated RTL (B3). Run on the gated
       RTL: the 12 bench runs, each with the power-up reset of both domains,
       core_rst_n alone and link_rst_n alone in mid-traffic, pass with the
       branches gated. The four-state reset script (``make reset-check``)
       passes on the changed RTL, with no assertion message, and its self-test
       fails as it must, before the merge and again in B3.
   * - G2
     - A branch gate in series below the root adds one gate delay (about
       60 ps at SS, N1's ICGx5) to every gated register. Dropping the
       ungated registers' delay stages to hold the insertion delay puts
       every port register outside the 50 ps bar. Keeping them keeps the
       insertion near 600 ps, and the series gate adds about 6 ps of setup
       to every path between regions at 5% OCV. The worst setup path, a
       leaf enable (N1, -79.0 ps routed), is not changed by the new level.
     - high: a sign-off bar missed
     - Each branch gate takes the place of one level of its region's tree,
       and the ungated registers are balanced to the same depth with
       enable-tied gates of the same cells. A leaf enable that fails setup
       is registered one cycle ahead from its feeding stage (section 7.5.7).
     - Run at the tree stage and global route, and missed (runs P1 and
       W2). The tree stage sizes a gate that drives leaf gates to ICGx8DC,
       never clones it and balances its region's tree from its output, but
       it hangs the branch gates on leaves of the register tree, four to a
       buffer. At SS the core_clk mean is 603.7 ps with 285.9 ps of spread,
       21 port registers lie over 50 ps, the branch gates' clock pins see
       154.2 ps of slew at TT, and setup reads -118.7 ps at global route;
       routed, W2 read 107.4 ps of port-register skew and -126.4 ps of
       setup. Two other trunks were tried (Q1, Q2) and did worse. The stage
       now copies wide branch gates and balances the branches against each
       other with delay stages in front of their gates (Q3 to Q6): mean
       618.9 ps and spread 142.3 ps at SS, no port register over 50 ps,
       -4.1 ps of setup at the tree stage and -112.0 ps at global route.
       Routed with the gates kept out of the macro rows (run X2, record
       X2), port registers are within 50 ps except two at SS (63.2 ps) and
       one at TT (50.9 ps), setup reads -59.8 ps at SS, the worst path
       between two copies of one branch gate clocked 104.9 ps apart after
       routing, and 129 clock pins exceed 60 ps of slew at TT. Run X7
       (record X6), on X2's tree, reads two port registers over at SS
       (60.1 ps), none at TT or FF, setup -57.2 ps on the same path and
       154 clock pins over 60 ps at TT. The
       balancing of the
       always-clocked registers is left to the tree stage and does not use
       enable-tied gates, because the flow's OpenSTA passes no rising edge
       through an ICG cell whose ENA or SE is held at 1 (specification, section
       7.5.3).
   * - G3
     - The link_clk side. Gated from a core_clk valid, the link-side gate's
       enable is asynchronous to its clock, and the gate can pass a runt
       pulse. Gated from a registered not-empty flag while ``eg_valid``
       stays ungated and loads from the unregistered comparison,
       ``eg_valid`` rises one link edge before ``eg_data`` and the read
       pointer are clocked, so the last word before idle is offered again.
     - medium: a word repeated after idle
     - Link-side gates take link_clk registers only. ``eg_valid``,
       ``eg_data`` and the read pointer move at the same link edge from the
       registered not-empty flag. The FIFO latency becomes 4 link cycles
       (section 7.5.4).
     - In the RTL as given (``not_empty_q``, section 7.5.4). ``+test=nack``
       sends a single-flit put after 250 idle core cycles, once with
       ``eg_ready`` high throughout and once with it low when the flit
       arrives. The word must be on ``eg_data`` at the edge at which
       ``eg_valid`` rises, be taken once and leave no later than behind a run
       of puts, and nacks after full idle give the replay latency figure (8
       cycles). These phases pass on the leaf-gated RTL (B2) and on the gated
       RTL (B3), where the first flit leaves 15.37 core cycles after ingress,
       as on a busy block, one link cycle later than in B2. Run on the gated
       RTL: the 12 bench runs pass with the scoreboard counting every flit
       once and the model taking the FIFO latency of 4, including the stress
       runs with link_clk at 0.93 and 1.37 times core_clk, and the worst
       replay latency figure is 9. The crossings check passes (8 of 8) on a
       database read from the synthesized netlist alone, with the FIFO words
       qualified through ``not_empty_q``. It has not been run on a final
       database.
   * - G4
     - A result that just meets 15% at placement reads about 16.7% routed,
       since routing raised the ratio by a factor of about 1.12 (R17 21.58%
       placed, S2 24.10% routed).
     - medium: the idle target missed at sign-off
     - The limit is judged on the routed database only, and the budget at
       placement is 13.4% of full load (section 7.5.8).
     - Run: the power check reads 5.16% on the tree stage's database of run
       W2 and 6.20% on its routed database, a factor of 1.20. The tree stage
       that followed reads 8.91% at the tree stage (Q4) and 10.30% on the
       routed database of run X2 (power-check pass, idle clock network
       2.70 mW against W2's 1.24 mW); run X7 reads 10.23% (idle clock
       network 2.69 mW).
   * - G5
     - A link reset alone at full idle while the FIFO holds five flits
       (``eg_ready`` low). If the core enables are forced on only by the
       core reset's copy, the FIFO's write half takes no edge. Its write
       pointer stays at 5 while the read side clears to 0, and after the
       release the link side offers the five flits from before the reset
       ahead of the rewind. A core reset alone leaves the read pointer in
       the same way if the link side takes only the link reset's copy.
     - high: data repeated out of order
     - Core enables OR the copies of ``u_core_reset_sync`` and of the FIFO's
       write-side synchronizer, and link enables the copy of the read-side
       synchronizer. Either reset asserts both FIFO synchronizers (section
       7.5.5).
     - In the RTL as given. ``+test=core_reset`` and ``+test=link_reset`` hold
       link_rst_n alone and core_rst_n alone from full idle with five flits
       held in the FIFO by ``eg_ready`` low, and check that no flit from
       before the reset leaves after it (after a link reset each such stream's
       first flit must start a replay). These phases pass on the leaf-gated
       RTL (B2) and on the gated RTL (B3). Run on the gated RTL:
       ``+test=link_reset`` and ``+test=core_reset`` pass, with link resets
       while a flit is held by ``eg_ready`` low and the scoreboard checking
       every flit after the release.
   * - G6
     - The registered not-empty flag is loaded from the present read
       pointer. The FIFO holds one flit and ``eg_ready`` is high. The flit
       is loaded at a link edge, but the flag, loaded at the same edge from
       the old pointer, still reads not empty. At the next edge the read
       side loads again and offers an entry written 16 flits earlier. The
       read pointer passes the write pointer, and the FIFO then offers 15
       more stale entries until the pointers meet.
     - high: data repeated
     - ``not_empty_q`` is loaded from the synchronized write pointer against
       the read pointer as it will be after the edge (section 7.5.4).
     - In the RTL as given. ``+test=nack`` sends single flits spaced further
       apart than the FIFO latency (1 to 12 core cycles apart) and 16 flits
       released at once after a full idle, with the scoreboard counting every
       flit once. These phases pass on the leaf-gated RTL (B2) and on the
       gated RTL (B3). Run on the gated RTL: the 12 bench runs pass, with
       single-flit packets after idle gaps in ``+test=combine`` and bursts
       that drain the FIFO in the stress runs, each flit counted once.
   * - G7
     - A region's activity flag is loaded from its present state alone. A
       single-flit replay after full idle: ``read_issue`` opens the bank's
       branch at edge 4, where the address register loads, but the flag
       loaded at edge 4 still shows the idle bank and ``read_issue`` has
       fallen, so the branch is closed at edge 5. The macro is not clocked,
       the read is lost, and the tag check drops the flit. The timeout's
       replay is again a single flit after idle and is lost the same way,
       until the stream fails.
     - high: data lost
     - Each flag is loaded from its region's next state, or from its
       present state ORed with the enable's other terms (section 7.5.1).
     - In the RTL as given, with the flag of section 7.5.1. The closed-branch
       assertion of every branch (section 7.5.9) holds in all 12 bench runs on
       the gated RTL. Seen to fail once: with ``read_issue`` taken out of the
       bank branch enable, it fails all 12 runs at the first read (27 ns),
       output ``signoff/fail_branch_term``. The runs of single-flit packets
       and replays after full idle are written in ``+test=nack`` and
       ``+test=timeout``. They pass on the leaf-gated RTL (B2) and on the
       gated RTL (B3).
   * - G8
     - The scheduler's decision registers have a branch of their own, whose
       terms are its flag and the ack port's valid. A stream's last packet
       is lost by the link and no message follows. Its timer runs and
       expires and sets the stream's pending rewind, but ``pending_any``
       lies behind the closed decision branch and is never loaded. The
       rewind never starts, and the packet is never sent again.
     - high: packet lost
     - The contexts, timers and decision registers form one region (S1 and
       S2, one enable), whose terms include ``unacked_any``, and ``unacked``
       is always clocked (sections 7.5.2 and 7.5.3).
     - In the RTL as given. ``+test=timeout`` holds a stream whose only packet
       is never acknowledged, which the block cannot tell from a packet that
       the link lost at the end of traffic. The port then idles and the
       timeout must replay the packet. This phase passes on the leaf-gated RTL
       (B2) and on the gated RTL (B3). Run on the gated RTL: ``+test=timeout``
       (a stream with four packets outstanding and every ack lost, replayed on
       the timeout) passes, and the closed-branch assertion of S1 and S2
       covers the pending registers.
   * - G9
     - A write of TIMEOUT or PRESCALE at full idle, as at start-up. The
       timer product registers sit behind the scheduler's branch, which no
       term opens, so the product keeps its old value and the next timer
       loads the old timeout. A shorter old value gives needless replays, a
       longer one a slow recovery.
     - medium: recovered at a cost
     - ``timer_written`` is a term of S1 and S2, and ``timer_written_q``
       holds their flag for the second stage of the product (section
       7.5.2).
     - In the RTL as given. ``+test=timeout`` writes TIMEOUT at full idle (600
       to 400), then withholds an ack, and the replay must be at the port at
       most 60 cycles after TIMEOUT x (PRESCALE + 1). This phase passes on the
       leaf-gated RTL (B2) and on the gated RTL (B3). Run on the gated RTL:
       ``+test=registers`` passes, and the closed-branch assertion checks the
       enables of the product gates under a closed S branch.
   * - G10
     - A stream fails while the configuration and completion regions are
       closed. STREAM_ENABLE keeps the failed stream's bit until the
       configuration region next opens. A request of that stream that
       opens it is decoded with the old bit in that same cycle, logged and
       then discarded without an error completion. The failure's own error
       completion waits for the next activity of the completion unit.
     - low: needs a dead destination
     - ``fail_event``, set for one cycle at the edge at which a stream
       fails, is a term of W7 and W8 (section 7.5.2).
     - In the RTL as given. ``+test=silent`` lets a stream fail at full idle
       and checks its error completion and that a request of the failed stream
       right after it is refused. This phase passes on the leaf-gated RTL (B2)
       and on the gated RTL (B3). Run on the gated RTL: ``+test=silent`` (a
       stream failed on a dead destination) passes.
   * - G11
     - The registered FIFO free count lies behind the arbiter's branch. The
       last flits fill the FIFO while ``eg_ready`` is low, the arbiter goes
       idle, and the link then drains the FIFO. A nack's first flit finds
       the stale count of 0 at edge 3 and issues at edge 4, so the replay
       takes 9 of its 10 cycles.
     - low: margin lost, the bound still met
     - ``write_free_q`` is always clocked (section 7.5.3).
     - In the RTL as given. ``+test=nack`` sends a nack after the link has
       drained a full FIFO with the core idle and gives the replay latency
       figure, 8 cycles on the leaf-gated RTL (B2) and on the gated RTL (B3).
       Run on the gated RTL: the replay latency figure over the bench runs is
       9 cycles.
   * - G12
     - G5's fix is applied to the leaf gates as well as to the branches. A
       link reset alone asserts the core copy of the FIFO's write-side
       synchronizer, so every leaf gate of the core opens, including those
       whose registers have no reset. Each epoch entry loads
       the current commit's sequence and pointers, and a bank's waiting
       write buffer loads the write bus, whose drain then writes it over a
       logged flit. On the release the rewind reads the overwritten epoch
       tables. On link_clk the egress output register changes ``eg_data``
       in reset, which must hold its last value.
     - high: logged data overwritten
     - Branch enables take every copy of their domain. A leaf enable is
       forced on only by the copy of the reset that its own registers take,
       and a leaf gate whose registers have no reset is never forced on
       (section 7.5.5).
     - In the RTL as given (``leaf_reset``, section 7.5.5). Run:
       ``+test=link_reset`` passes with every replayed flit checked by the
       scoreboard. Not yet written: a link reset with writes waiting in the
       bank buffers and a check that ``eg_data`` holds through the reset.
   * - G13
     - A stream fails on a dead destination, and traffic then stops. Its
       acknowledged sequence never reaches its last assigned one, so
       ``unacked`` stays set. If ``unacked_any`` took every stream, the
       whole replay scheduler (its 25 leaf gates with about 100 copies and
       the registers below its branches, 136 of them ungated in N1) would
       stay clocked at idle, about 0.7 mW at R17's unit costs against the
       0.52 mW margin of the budget.
     - low: needs a dead destination
     - ``unacked_any`` takes only the streams that have not failed (section
       7.5.2).
     - In the RTL as given. Run: the idle check (section 7.5.9) holds in
       ``+test=silent``, where a failed stream keeps unacknowledged packets.
       Seen to fail once: with the S enable on every stream's ``unacked``, the
       idle check fails ``+test=silent`` and the other 11 runs pass, output
       ``signoff/fail_idle_check``. Not yet run: the power check.

Four more cases were worked and showed no fault. A nack that arrives in the
cycle in which a branch closes is held by the OR, because every term is a
register on the branch's own clock. A configuration write to a closed region
opens it on ``port_valid`` at the edge at which the write takes effect. In
scan capture a pattern can open any branch, because the activity flags and
reset copies are scan flops. A core reset during a link reset opens every
branch of both domains through the FIFO synchronizers' copies.

The findings G14 to G23 come from a later review that read only the
requirements and the changed specification. The last column gives what has
been taken into the RTL and run. The bench phases of run records B2 and B3
cover parts of G14 and G16.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G14
     - Every stream is acknowledged and every branch is closed. At edge 0
       the ack port takes a restart ack for stream 2, which no longer
       waits. S1 opens at edge 1 on ``message_valid``, and at edge 2 the
       decision sets ``dropped_q`` and empties the decision stage. Section
       7.5.1 first defines the flag as the region's next state, and the S
       flag of section 7.5.2 does not list ``dropped_q``. The S flag is
       therefore low after edge 2 and S1 stays closed from edge 3, so
       ``dropped_q`` stays set, W7 stays open on it, and DROPPED_ACKS
       counts one at every edge until another event opens S1. With the
       other definition of section 7.5.1 (present state ORed with the other
       terms) the count is right, so the result depends on which of the two
       the RTL takes.
     - medium: a register counts without bound
     - Define the flag once, as the present state ORed with the enable's
       other terms. Add ``dropped_q`` to the S flag, and list in the table
       every register that is a term of another region's enable.
     - Taken: the flag is the present work indicator ORed with the other
       terms, and ``dropped_q`` and ``pending_any`` set the S flag (section
       7.5.2). Run on the gated RTL: the closed-branch assertions of S1, S2
       and W7 hold in the 12 runs, and every run reads DROPPED_ACKS at its end
       against the model. ``+test=registers`` sends a restart ack of a stream
       that does not wait at full idle, and DROPPED_ACKS, read after a further
       full idle, must read 1. This phase passes on the leaf-gated RTL (B2)
       and on the gated RTL (B3).
   * - G15
     - Stream 0 is the last active stream. Its last ack is taken at edge 0
       and decided at edge 2, where the acknowledged sequence advances and
       section 2.5 loads the timer with TIMEOUT x (PRESCALE + 1).
       ``unacked_any`` falls at edge 3. Section 2.5 then counts the timer
       down every core cycle and gives no condition that stops it, and the
       S flag holds S1 and S2 open while a timer runs. Both branches stay
       open for a whole timeout after every last ack, about 0.7 mW at the
       unit costs of case G13, which is more than the margin. At expiry
       section 2.5 increments the retry count of a stream with nothing
       outstanding, and with RETRY_LIMIT = 1 it fails the stream. Section
       7.5.4 assumes that a timeout fires only while its stream has
       unacknowledged packets, which section 2.5 does not state.
     - medium: idle power and a false failure
     - State in section 2.5 that a timer counts only while its stream is
       active and is cleared when the stream stops being active. The S flag
       then needs no timer term beyond ``unacked_any``.
     - In the RTL, a timer loads and counts only while its stream is active,
       and the S flag takes ``active_q``. Run: the idle check closes every
       branch within 512 core cycles of quiet ports in all 12 runs, with
       TIMEOUT x (PRESCALE + 1) at 4,096 cycles by default. Not yet written:
       the bound of 6 edges after the last ack, and the power check from that
       ack.
   * - G16
     - core_rst_n is held for 4 cycles. ``u_core_reset_sync`` releases at
       edge r and ``core_reset_seen`` at edge r + 1, so every leaf gate
       forced by the copy passes edge r + 1 after the synchronous reset has
       ended. By section 7.3 a group behind its own gate has no load
       enable. The dropped-ack counter, whose gate opens on ``dropped_q`` or
       the reset, then loads its count plus 1 at edge r + 1 and reads 1
       after the reset. A stream timer that counts down wraps from 0 to
       2^25 - 1 and holds S1 and S2 open. Section 7.5.5 states that every
       such register holds or recomputes, but names no group and no check.
     - medium: wrong register values after every core reset
     - Force a leaf gate with the copy ANDed with the asserted synchronizer
       output. The term rises only once the copy is set, when the
       synchronizer output is already low, and falls at the release edge,
       so the forced window ends with the synchronous reset. A reset
       asserted again in the cycle after a release can change the term
       asynchronously, but only while the registers are being reset.
     - Taken: ``leaf_reset`` is ``core_reset_seen`` ANDed with the asserted
       synchronizer output (section 7.5.5). Run on the gated RTL: the 12 bench
       runs pass, and each reads DROPPED_ACKS at its end. The DROPPED_ACKS
       reads offered in the first cycle after each reset alone from full idle
       are written in ``+test=core_reset`` and ``+test=link_reset``. They pass
       on the leaf-gated RTL (B2) and on the gated RTL (B3). Not yet written:
       the read after both resets, the timer state (seen at the ports only
       through a timeout), and an assertion that no register behind a forced
       leaf gate changes at the first edge after the release unless its own
       load condition holds.
   * - G17
     - The worst setup path of N1 ends at a leaf enable
       (``g_stream[6].count_q``, -79.0 ps routed), and section 7.5.7
       registers such an enable one cycle ahead, as the branch enables are.
       A branch enable may be a superset because the leaf enables below it
       still select the loads, but a leaf enable may not, because its groups
       have no load enable (section 7.3). An epoch entry whose gate opens
       one edge more than its write takes the committing packet's pointers
       and sequence at that edge, and a later rewind reads a wrong first
       flit. An exact enable registered ahead must be formed from the next
       value of ``count_q``, which is the end of the one-cycle retirement
       loop, so the loop that the requirements name as a risk gets longer.
     - medium: epoch table overwritten, or a slower retirement loop
     - State that a leaf enable registered ahead equals the enable that it
       replaces at every edge. Form it from the registered inputs of the
       stage that feeds the group (the commit, ``decide_valid`` and the
       registered cover flags), not from the next value of ``count_q``.
     - Not yet done: no leaf enable is registered ahead in this change, and no
       timing has been run on it.
   * - G18
     - The transmit engine holds in_valid low and keeps driving in_data,
       as a valid and ready stream allows. The 283 ingress port registers
       sample it at every edge (section 7.5.3), so at idle about half of the
       256 data bits toggle in each cycle, and so do the decode, the skid
       inputs and the input stage multiplexers behind them. At 5 fF a bit
       the output nets alone draw about 128 x 5 fF x (0.7 V)^2 x 1 GHz =
       0.31 mW, before the flops' own power and the logic behind them. The
       budget of section 7.5.8 prices these flops with static data, and
       neither it nor section 12 asks the engine to hold its data. The 34
       ack port registers behave the same way on a smaller scale.
     - medium: the idle limit depends on the transmit engine
     - Gate ``port_data``, ``port_sop``, ``port_eop`` and ``port_attr`` at
       their leaf gates with in_valid and ``in_ready_q``, and keep
       ``port_valid`` and ``in_ready_q`` ungated. in_valid arrives 450 ps
       after the mean clock, and after one ICGx5 delay (about 60 ps), 70 ps
       of gate setup and 30 ps of uncertainty about 390 ps remain for the
       input buffer and the wire, so the first beat after idle is still
       taken. The reason given in section 7.3 for leaving the port
       registers ungated changes with it.
     - Not yet done: the port registers stay ungated in the RTL, and the power
       check has not been run.
   * - G19
     - Each branch gate is sized like the BUFx12 that it replaces and must
       stay within 10 ps of it, with every register at the same depth.
       N1's 32 buffers of that level drive about 600 flops each (19,136
       flops in R12), but the regions differ by more than 20 to 1 (section
       2.1). F1 and F2 hold 8 x 264 = 2,112 FIFO entry flops each, W7 holds
       105 and W8 98. One gate cell cannot drive both loads within 10 ps,
       so either a buffer level is added below the large gates or the small
       regions arrive early. The FIFO entries are then clocked later than
       the east register and the tag pipeline that write them, which costs
       hold buffers on the 256-bit bus. T0 to T7 and S2 also lie
       interleaved in the east region, so each of their subtrees spans the
       whole unit.
     - medium: skew between regions and hold repair on wide buses
     - State a range of load for a branch gate (for example 300 to 900
       flops). Split F1 and F2 into two gates each on the same enable, give
       the small regions matched delay at their leaf level, and state the
       allowed spread of the branch means at SS.
     - Not yet done: the tree stage roots each region's tree at its branch
       gate, sized to ICGx8DC and never cloned, but states no load range and
       has not run on a netlist with branch gates.
   * - G20
     - A flit is written into the empty FIFO at core edge 0, and the
       synchronized write pointer shows it after link edge 2.
       ``not_empty_q`` registers the comparison at link edge 3, and the
       read side loads at edge 4, one link cycle later than the implemented
       FIFO. L1's enable could be the comparison itself, because both of
       its inputs (the synchronizer output and ``read_pointer``) are link_clk
       registers, and a 5-bit comparison with the OR fits easily in the
       700 ps that section 7.5.7 gives a branch enable. The extra cycle, the
       change to the interface document and the new port figure buy
       nothing.
     - low: one link cycle of latency and an interface change
     - Allow L1's enable to be the comparison of the synchronized write
       pointer with the read pointer, and keep the FIFO latency of 3 link
       cycles.
     - Not taken: the RTL follows section 7.5.4 (registered ``not_empty_q``, 4
       link cycles), as the plan gives, and the interface document, the model
       and the bench take 4 cycles. Not yet run: the setup slack of L1's
       enable.
   * - G21
     - Section 7.5.7 gives the levels of core_clk's tree only. For link_clk
       it gives the mean (415.8 ps) and a target of 430 ps, but not the
       level that L1 and the link side's enable-tied gates take the place
       of. If that tree has no such level above its leaf gates, L1 goes in
       series and adds about 60 ps, which gives about 476 ps against the
       target. The 600 and 430 ps targets are N1's means with about 15 ps
       added, and the OCV argument of the same paragraph, which prices
       unshared insertion, does not give them.
     - low: target without a derivation
     - Give link_clk's levels from the N1 report, name the level that L1
       replaces, and derive each target as N1's mean plus the 10 ps allowed
       for a gate in place of a buffer.
     - Not yet done.
   * - G22
     - The trunk row counts N1's 40 BUFx12 of core_clk. link_clk's tree,
       which runs from the south corridor to the east edge and toggles at
       idle, is in no row. The trunk's 16 µW a buffer has no source, unlike
       the other unit costs. The enable-tied gates are counted as one for
       each 24 flops, but the 28 activity flags and the reset copies stand
       with their regions in the west region, the bank channels of both
       rows, the central strip and the east region, and each group needs a
       gate of its own. Each part is small, but together they draw on the
       0.52 mW margin that G13 and G15 already use.
     - low: budget incomplete
     - Add a row for link_clk's tree, give the source of the trunk's unit
       cost, and count the enable-tied gates by the places where
       always-clocked flops stand.
     - Not yet done. Section 7.5.8 counts the balancing stages in place of
       enable-tied gates, which the RTL does not use (section 7.5.3).
   * - G23
     - A bench or script writer finds figures stated twice with different
       values. The FIFO latency is 3 link cycles in section 2.9 and 4 in
       section 7.5.4, and the port figure is 11 cycles in section 2.9
       against a bound of 14 in section 7.5.4. The power check runs on the
       placed netlist in section 7.4, is judged on the routed database only
       in section 7.5.8, which also sets 13.4% for a placed result, and has
       a limit of 15% with no database in section 11.4. The insertion
       targets of 600 and 430 ps appear only in section 7.5.7, not in the
       table of section 11.4, and the 50 ps port rule stands in sections
       7.1, 7.5.7 and 11.4.
     - low: ambiguous limits for verification
     - Give the figures that the covers of section 7.5 check in one table
       in section 7.5.9 (FIFO latency, idle ratio with its database, placed
       threshold, insertion targets, port skew, branch and always-clocked
       counts), and let sections 2.9, 7.4 and 11.4 refer to it.
     - Partly done: the FIFO latency is 4 link cycles and the port bound 14
       cycles in sections 2.9 and 7.5.4 and in the interface document, and
       section 7.5.9 gives the figures of the gating checks. The power and
       insertion figures are not yet gathered in one table.

The same review worked further cases and found no fault in them. The first
beat after idle reaches the commit, the banks, the record log and the epoch
tables through the valid terms of section 7.5.4. A nack and a timeout follow
the replay latency table in 8 cycles. A write of TIMEOUT reaches the timer
product through ``timer_written``, and the last free of a record reaches the
credit counters through the R flag. Each reset alone and both together open
every branch of both domains from full idle. In scan shift every gate passes
the clock. The branch enables have about 700 ps at SS, which the terms from
other regions meet with buffering.

5 Lookup and closed packet changes
=================================

The changes of specification sections 13.10 and 13.11 were reviewed against
the requirements, the interface document and the changed specification
alone. The findings are given below. H1, H2 and H4 were read in the RTL,
and H1, H3 and H4 have bench cases. H5 and H6 have not been worked through
the RTL or the bench. Each of those may be a gap in the plan's text as well
as in the design, and the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A stream holds only its restart packet. Its restart ack is
       registered at edge 0, and in cycle 1 the comparison finds no packet
       after the restart packet. Its data packet P commits at edge 1, which
       the commit hold does not cover. In cycle 2 the stream stops waiting
       and is not rewound. P was prefetched at edge 2 with its skip decided
       while the stream still waited, so P is skipped and the stream's next
       packet leaves first. P leaves only after a nack or a timeout.
     - none: P leaves as new, in order
     - None needed. P is registered by the record log at edge 1 and by the
       new-record queue at edge 2, so the prefetch takes it at edge 3 at the
       earliest, after the stream stopped waiting at edge 2. P is not
       skipped and leaves as new with ``eg_replay`` low, 13 cycles after
       the restart ack at the ports. The test in cycle 1 (``decide_last_zero`` in
       the scheduler) counts exactly the packets that can be prefetched at
       edge 2. Specification 2.10 now says so.
     - Read in the RTL. Bench case ``restart_ack_beside_commit`` in
       ``+test=core_reset`` takes P's request from 8 cycles before to 4
       after the restart ack (13 cases, P at the copy edge among them):
       P leaves before the stream's next packet in every case, 11 to 19
       core cycles after the ack.
   * - H2
     - A timeout request is queued in the cycle before an ack that covers
       every packet is applied. Its candidate cycle finds no unacknowledged
       packet and takes no rewind. Section 2.5 does not say that the request
       is then cleared. If it stays, the stream is the candidate in every
       cycle without a message, the commit hold is set in every such cycle,
       and the combiner's in-order commits stop for every stream.
     - high if the request stays, none if it is cleared
     - The RTL drops a pending request once its stream has no
       unacknowledged packet (``pending_q`` in the scheduler), so the
       request does not stay. Section 2.5 now says so.
     - Read in the RTL, not run in a bench case.
   * - H3
     - A nack that does not advance the acknowledged sequence leaves the
       timer running. The timer expires two cycles later and queues a
       second rewind of the same stream, which restarts the replay at the
       same epoch, so the epoch's first packet starts twice at the port.
     - medium: bandwidth, and section 5.7 of the interface says one rewind
     - The interface states the second start (section 5.7): a timeout
       that expires in another cycle than the nack is a rewind of its own.
       No RTL change.
     - Bench case ``expiry_after_nack`` in ``+test=timeout`` sweeps the
       expiry from 3 cycles before to 5 after a nack that does not
       advance: one start from 1 before to 2 after, two starts otherwise,
       and the nack's replay latency holds in every case.
   * - H4
     - A kept record loads into the kept engine at the edge at which an ack
       that covers it applies its flags. The queue entry's flag is not set,
       since the entry leaves the queue at that edge, and the engine's flag
       may compare the previous packet's sequence, so the covered packet is
       sent.
     - none: the packet is dropped
     - None needed. The RTL already loads the engine's flag with the
       packet from the queue entry's compare with the same ack
       (``queue_covered`` in the scheduler), so the packet is flagged at
       that edge and dropped before its first flit. Specification 2.5 now
       says so.
     - Read in the RTL. In the registered runs 23 such loads occur
       (``+test=nack``, ``+test=long_replay``, ``+test=timeout``), and none
       sends its packet. With the load term removed, ``+test=nack`` and
       ``+test=long_replay`` fail. Bench case ``ack_beside_kept_load`` in
       ``+test=nack`` takes an ack of each packet of an 8-packet replay 1
       to 20 cycles after the nack (160 cases), which hits every load edge
       of the kept engine, and passes.
   * - H5
     - The interface's window for a covered packet ("read from the payload
       log within 2 core cycles") can be taken as the read issue or as the
       macro read, two edges apart, and gives no delay from that read to
       the egress FIFO input.
     - low: the interface is not complete enough to verify from
     - Interface 5.3 now names the read issue and gives the 5 cycles from
       it to the FIFO input, 7 in all after the ack.
     - The bench's rule for interface 5.3 fails a covered packet whose
       first flit enters the FIFO 8 or more core cycles after the ack.
   * - H6
     - A nack of a stream whose head flit is pending holds that head flit
       in the nack's decision cycle, and the waiting head flit holds the
       next first beat of every stream. Back-to-back messages of one stream
       cost the ingress one cycle each.
     - low: throughput during message storms
     - None yet. Listed as a weakness in the README.
     - Measured in record F12 (not a registered bench run): with a nack of
       a busy stream every 2, 4 or 8 cycles the ingress of all streams
       reads 0.32, 0.46 and 0.50 flits per cycle at STREAMS = 8, and with
       one every cycle it stops for the whole storm, which fails the rate
       case's assignment bound. Open.

The same review worked further cases and found no fault in them. A nack
with its stream's packet committing at edges 0, 1, 2 or 3, joining the open
epoch or opening one, answers as the interface states. A stale nack with a
packet committing at edge 1 rewinds to that packet, and a prefetched copy
is killed by the generation. A lookup that finds nothing leaves the held
packet to leave as new, past the latched replay end. Acks one edge before
and one edge after a nack, a walk jump with reads in flight and the end on the
acknowledgement follow the rules of 2.5. Back-to-back nacks of one or of
three streams each reach the FIFO input in 8 cycles. In the combiner, an
8-beat put that hands over its own slot, due pushes after a last beat, two
entries ahead of one request, a 1-beat get with a hand-over and a fenced
slot keep the flits in commit order. Two questions fell outside the
sections read: whether a start packet read four edges after its commit
finds its head flit written or forwarded by the bank (section 3.1), and
whether the timer of section 2.5 stops while a stream has nothing
unacknowledged.

6 Write lanes
=============

The change of specification section 13.12 (two write lanes, the waiting
head register, ``closed_heads`` and parked body beats) was reviewed against
the interface document (sections 2, 4 and 5) and specification sections
2.2, 2.3, 2.7, 2.8, 3.1, 3.3, 7.3, 7.5 and 13.11, and read in
``rtb_combiner.sv``, ``rtb_payload_log.sv`` and ``rtb_payload_bank.sv``.
The findings are given below. No case loses, doubles or reorders data, and
every bench case passes. J2 costs a cycle at the ingress, and J6 and J7 are
gaps in a check and in the text.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - Put A of stream 1 waits in the waiting head register and put B of
       stream 2 in the head register, both complete. Stream 2's slot was
       pushed at B's first beat (count 1) and stream 3's slot at the first
       beat of a get of stream 3 (count 2), which waits in the stage. If
       an entry committed before a head flit that it counts, the records
       would leave the flit order, and freeing in log order (section 3.3)
       would return flits of a packet not yet sent.
     - none: the order holds
     - None needed. An entry takes the head flits pending after its push
       cycle, every head commit counts both entries down, the newer entry
       never counts fewer than the older, and only the oldest is offered.
       The commits are A, stream 2's slot, B, stream 3's slot, the get,
       the order of their flits.
     - Bench case ``heads_behind_held_egress`` in ``+test=combine``: egress
       is held behind a replay of stream 4 until the new-record queue holds
       every commit, 13 to 16 one-flit puts put the held commits at four
       places in the sequence, and 8 pairs of put lengths are taken.
   * - J2
     - A waits with every flit written, B's last body beat parks, and the
       get's first beat is staged. The RTL holds every head flit while any
       beat is parked, so A's head flit waits for B's bank and the get waits
       a cycle, although section 2.3 takes random mixes at one beat per
       cycle.
     - low: one ingress cycle for each such park
     - None needed for function. Holding only the head flit whose request
       owns the parked beat would save the cycle. The small_mixed phase
       still reads 100.000%, and none of the workload run's 18 parks meets
       two head flits.
     - Bench case ``parked_beat_beside_heads`` in ``+test=long_replay``
       (256 cases) reaches the park with both head flits waiting and the
       get's push in the same cycle (11 times), and the get waits one
       cycle each time. The model passes every case.
   * - J3
     - B's last body beat parks on lane 0 because the write of a closed
       packet 8 flits before it met a read of their bank. In the release
       cycle a commit or the next body beat of lane 0 loads the lane
       register, or the other lane writes the same bank, and the parked
       flit is lost or written twice.
     - none: no write is lost or doubled
     - None needed. A commit and a body beat both skip a parked lane, the
       release sets ``write_valid`` for one cycle, and the lanes feed
       disjoint macro rows. The release is decided on the bank's write
       ready, which is formed from registers (section 3.1), so the
       released write finds an empty buffer even when the bank reads in
       that cycle.
     - ``parked_beat_beside_heads`` and ``lanes_beside_replay`` in
       ``+test=long_replay`` (22 parks), the model's payload checks and
       the bank's assertion that no read meets a full buffer and a write.
   * - J4
     - A head flit commits in the cycle in which a parked beat of its
       request is released, or a start packet is read four edges after
       its commit (the question left open in section 5), and the read
       finds the bank's old data.
     - none: every flit is written before its read
     - None needed. The head flit commits at the earliest in the cycle
       after the release, when the beat is written, and is itself written
       at the next edge. A packet's first read issue comes three edges
       after its commit at the earliest (sections 2.9 and 3.2), and the
       macro reads two edges after the issue (section 2.8), so the flit is
       in the macro or in the buffer, which also forwards a write of the
       row read in the same cycle.
     - ``lanes_beside_replay`` and ``parked_beat_beside_heads`` in
       ``+test=long_replay``, where replays start and new packets leave
       beside commits and parked beats.
   * - J5
     - The core is reset while egress is held, both head registers and both
       closed entries are in use and requests are still offered. A valid,
       parked or count register that survives would write a stale flit over
       a restart packet or commit a packet of the old sequence space.
     - none: the reset clears them
     - None needed. Every valid, parked and count register below W2 is
       reset, the restart packets take flits 0 to 7 on alternate lanes,
       and a staged first beat needs no lane.
     - Bench case ``reset_beside_waiting_heads`` in ``+test=core_reset``
       (3 offsets): restart packets, absolute credits and the requests
       offered through the reset pass the model.
   * - J6
     - The closed-branch assertion of W2 does not include the enable of
       ``u_wait_gate``, although section 7.5.9 asks that every leaf enable
       below a closed branch be low. The enable is low today whenever the
       stage is empty, but a later term in it would not be caught.
     - low: a check that misses a class of faults
     - ``!(alone_beat && request_active)`` is now part of the assertion.
       Synthesis leaves it out, and the netlist is byte-identical to run
       X15's.
     - Seen to fail once on a bad input: in a copy whose W2 enable drops
       while a first beat waits behind a complete request, the new term
       fails first in ``+test=combine`` at 4,179 ns. The 12 registered runs
       pass on the RTL as committed (record F10).
   * - J7
     - Section 2.3 says that a first beat waits only while both head
       registers are full and the waiting one does not commit. The RTL
       also holds it while its stream's open slot finds both closed entries
       full, and while a parked beat holds the waiting head flit (J2).
       Section 3.1 says that the stage does not stall on a parked beat,
       but the beat after next stalls if a park lasts two cycles.
     - low: the text is not complete enough to verify from
     - Section 2.3 now lists the three waits and the cycle of J2, and
       section 3.1 the stall behind a park of two cycles.
     - Read in the RTL. Every park in the runs lasted one cycle except one
       of two cycles in ``+test=stress +seed=1``, and no body beat stalled
       behind a parked lane.

The review worked further cases and found no fault in them. An 8-beat
request wraps ``request_beats`` and ``wait_beats`` to 0 and gives length 7.
The head register moves to the waiting one in the cycle of the waiting
flit's commit, and a push in the cycle of a head commit takes the count
after it. A closed packet ahead of a request commits on the lane that the
body beat leaves free and never passes a head flit that it counts. A fence
that needs a ninth epoch blocks in either head register until an ack
retires an epoch, which ``+test=combine`` already covers. A closed packet's
saved credits are registered at its pop, one commit a cycle, so two returns
never meet. The lane gates open on ``commit_want`` and body beats, which
carry no bank, epoch or queue condition, and the slot and entry gates take
registers alone. The enables of ``u_head_gate`` and ``u_wait_gate`` carry
the head commit, and with it the banks' write ready, as the head gate did
before the change, which section 2.3 allows.

A probe in the combiner, not committed, counted the states that the cases
aim at in local bench builds of the worktree (Verilator 5.046, -j 4, with
plain models of the macro and the clock gate cell). The table gives the
counts without and with the new cases. Every registered run passed in both
builds.

=====================  ============  ======================  ==========================
run                    parked beats  parks with both head    cycles with both head
                                     flits waiting           registers and both closed
                                                             entries in use
=====================  ============  ======================  ==========================
``+test=combine``      1, 1          0, 0                    2, 463
``+test=core_reset``   8, 8          1, 1                    54, 201
``+test=long_replay``  0, 22         0, 11                   0, 1,802
=====================  ============  ======================  ==========================

Each of the 11 parks with both head flits waiting fell in the cycle of the
get's push, with both entries just emptied. A park with both head flits and
both entries waiting needs a park of two cycles and was not reached.

``make bench`` with the new cases passed every registered run, the 12 runs
taking 19.3 s together (``+test=long_replay`` 4.4 s)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 90 s

Coverage, mutants and the gate-level runs were not run for these cases. The
cases run at STREAMS = 8 only.

7 Budgets
=========

The budgets that close on paper are derived in the specification: the
outline and macro area (section 6.1), the macro rows (6.2), the track supply
for the buses (6.4) and the pins per edge (6.5). Some have since been
measured, as given below.

========================  ===================================  =========
budget                    measured                             run
========================  ===================================  =========
outline at 52%            344.47 x 215.46 µm, 1.60 to 1,       R9
                          52.0% at the floorplan, 52.6%
                          placed
placed timing, SS         WNS +2.3 ps, TNS 0 with ideal        R10
                          clocks
idle / full-load power    14.07%, ideal clocks, TT             R8
idle / full-load power    21.58%, clock tree, placement        R17
                          parasitics, TT
idle / full-load power    24.10%, routed, TT                   S2
placed_cells              86,263 at STREAMS = 8                R9, R10
========================  ===================================  =========

Static IR drop, port skew and timing with the clock tree rest on the grid
analysis and the tree that are still to come, and stand as targets until
they are measured.
