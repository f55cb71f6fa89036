.. ===========================================================================
.. m3_repaired_models.rst : protocol models of the lookup and leave-out rules, run M3
.. ===========================================================================

M3 Protocol models of the lookup and leave-out rules
====================================================

M3 is ``make model MODEL_THREADS=3`` and ``make model-selftest`` on the
models of commit 50bceb2, whose RTL holds the lookup of specification 13.10
(the packet that commits at the table copy is registered beside it, and the
rewind candidate's stream does not commit in its decision cycle) and the
leave-out of acknowledged packets during a replay (interface document,
section *Rewind and replay*). Run M2 had failed on the repeated rewind
beside another stream's message, which 13.10 removes.

1 Model changes
---------------

The message model's replay now moves its next packet past every packet
that an ack taken during the replay covers, and asserts that no covered
packet is left to send. A nack's own acknowledgement does not move it, so
acknowledged packets of the rewound epoch are still sent again. The
pipeline model's lookup searches the table as it stood before the packet
that commits with the nack, answers with the newest entry or that packet
when only that packet covers the first unacknowledged sequence, and holds
the nack stream's commit in the decode cycle. The repeated rewind, its
pending path and its latency allowance are removed, so the latency check
now requires the start flit in the cycle after the decode, which stands for
8 cycles to the egress FIFO input. An ack applied during a replay moves the
walk past the records that it covers and drops the packet in progress while
its first flit is unissued, the start packet included. Two checks are new:
``rewind lookup missed a committed packet`` and ``packet sent again after
an ack that covers it``.

2 Results
---------

The runs of ``make model`` gave::

   rtb_messages             PASS     7152620 states   127 s
   rtb_pipeline             PASS     3906500 states   170 s
   rtb_pipeline_progress    PASS      636648 states   114 s
   rtb_pipeline_inputs      PASS     1225208 states    74 s

The table gives run M2 (before the change) and M3.

======================  ==================================  ================================
run                     M2                                  M3
======================  ==================================  ================================
rtb_messages            7,874,778 states, 144 s, pass       7,152,620 states, 127 s, pass
rtb_pipeline            4,971,481 states, 220 s, pass       3,906,500 states, 170 s, pass
rtb_pipeline_progress   765,706 states, 143 s, pass         636,648 states, 114 s, pass
rtb_pipeline_inputs     11,755 states, 1 s, fails (C10)     1,225,208 states, 74 s, pass
======================  ==================================  ================================

``make model-selftest`` found every planted fault, the ten earlier ones and
five new ones. With the commit hold off the pipeline model fails after 28
states (a one-flit packet commits in the decode cycle of a nack that found
nothing sent), with the registered late packet off after 85, with the walk
no longer moved past acknowledged records after 38,226, with the covered
packet in progress no longer dropped after 16,443, and the message model
with its leave-out off after 6,398. The repeated rewind of M2 is case C10
of the model checking document.

3 Not checked
-------------

At 4 flits the write-ready rule of 13.7 and the replay end latch are not
exercised: with either off the pipeline run gives the same 3,906,500 states
without an error, so both rest on their planted faults. The inputs run
keeps one-flit packets; with two-flit packets it had reached 4.85 million
states when the 300 s limit stopped it. At this size the start packet's
first flit always issues before a later ack applies, so its drop is held
by an assertion only. The models leave out the kept queue (one kept packet
a stream), the shared sweep, the prefetch register, the egress FIFO and its
back-pressure, the restart packet, the link reset and timeouts as pending
requests. The ``END_BY_SEQUENCE`` variant, cases C4 and C5, the message
model with two acks in flight or with the discard at reset, and the 8-flit
copy were not run again. Case C6 (free pointer no longer clearing replay
ends) still fails as expected with ``packet leaves out of sequence order``
after 2,991,586 states.
