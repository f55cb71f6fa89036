.. ===========================================================================
.. b02_idle_phases.rst : bench phases from full idle
.. ===========================================================================

B2 Bench phases from full idle
==============================

The gating of section 7.5 of the specification closes every branch clock at
full idle, so a beat, an ack, a configuration access or a reset that arrives
then must open the right branches in time. Bench phases that meet the block
at full idle were added to existing runs, written from the interface
document, so that they guard the change. Full idle is 250 core cycles with
both clocks running and no port carrying or offering a transfer
(``FULL_IDLE_CYCLES``). Any port activity inside that window fails the run.

The phases are listed below with the design review cases of section 4 that
they cover.

==================  ==========================================================  ===========
run                 phase                                                       cases
==================  ==========================================================  ===========
+test=nack          a single-flit put after full idle, with ``eg_ready`` high   G3, G6, G7,
                    throughout and with it low when the flit arrives: the word  G11
                    is on ``eg_data`` at the rise of ``eg_valid``, is taken
                    once, and leaves no later than a put behind 40 others;
                    36 single flits 1 to 12 core cycles apart, each sent once;
                    a nack after full idle of a stream whose one single-flit
                    packet is outstanding; the same after the link has
                    drained 16 flits while the core idled
+test=timeout       TIMEOUT written (600 to 400) and read back at full idle,    G7, G8, G9
                    then a packet whose ack never comes: the port stays idle
                    until the timeout replays it, at most 60 cycles after
                    TIMEOUT x (PRESCALE + 1)
+test=registers     a WINDOW write and read, each after full idle, with every   G14
                    credit back within 40 cycles; a restart ack of a stream
                    that does not wait, after which DROPPED_ACKS reads 1; an
                    ack at full idle of three 8-flit packets, whose space
                    returns within 40 cycles
+test=core_reset    core_rst_n alone for exactly 4 cycles of both clocks from   G1, G5, G16
                    full idle, with and without five flits held in the FIFO by
                    ``eg_ready`` low; reads offered through the reset return
                    the reset values of WINDOW, STREAM_ENABLE, PRESCALE and
                    DROPPED_ACKS; every stream sends its restart packet and
                    then packet 1; nothing logged before the reset is sent
+test=link_reset    link_rst_n alone for exactly 4 cycles of both clocks from   G1, G5, G16
                    full idle, with and without five flits held in the FIFO;
                    reads in the first cycle after it return the written
                    WINDOW, STREAM_ENABLE and DROPPED_ACKS; each stream whose
                    flits were held sends a replay start flit first, and every
                    stream then sends a first sending
+test=silent        a stream fails while the rest of the block idles; its       G10
                    error completion comes, and its next request is refused
==================  ==========================================================  ===========

Results
-------

In the logs of ``make bench`` on commit 2b410aa (leaf-gated RTL, unchanged
since 85a06c2) every phase passes. The first flit
after full idle takes 14.37 core cycles from ingress to the port, the same
as behind a run of puts, with ``eg_ready`` high and low. Both nacks after
full idle give a replay latency of 8 core cycles, against the bound of 10
and the worst of 9 over the runs. The timeout after full idle replays at the
port 417.4 cycles after the request with TIMEOUT x (PRESCALE + 1) = 400. The
credits of a configuration write return after 4 cycles, those of a read
after 1 and the space of the ack after 13.

The table gives the sign-off runs on commit 2b410aa. The phases add 1,600
to 3,400 core cycles to their runs, and no run takes more than 2 s of
simulation.

======================================  ===================================================
command and folder                      result
======================================  ===================================================
make bench (build/signoff/bench)        lock, design and bench pass: 12 runs, 16 of 16
                                        items, 48 s with the Verilator build
make function THREADS=2                 the same bench, coverage of lines 99.23% (1,419
(build/signoff/function)                of 1,430) and branches 98.04% (499 of 509), and
                                        mutants 30 of 30 and 20 of 20 in control logic
                                        caught
======================================  ===================================================

Each new check was seen to fail once, either on a fault planted in a copy of
the RTL or with its expectation turned the wrong way in a temporary edit of
the bench, which was then undone. The table gives each case and the first
line that the run printed.

=====================================  ==========================  =====================================================
check                                  bad input                   first failure
=====================================  ==========================  =====================================================
word on ``eg_data`` at the rise of     RTL copy: after 285 idle    eg_data at the rise of eg_valid after idle is not
``eg_valid``, taken once               link cycles a stream 3      the expected word: ... sequence 1178, expected ...
                                       word raises ``eg_valid``    sequence 1179; then 2 egress words taken after idle
                                       one edge before the data    where one was expected (``+test=nack``)
                                       and read pointer move
reads after a core reset from idle     RTL copy: WINDOW keeps its  register 1 read 0x17, expected 0x8
                                       value through a core reset  (``+test=core_reset``)
first flit after a link reset is a     RTL copy: after 200 core    stream 2 first flit after the link reset has sop 1
replay start                           cycles without a FIFO       and replay 0, so a flit from before the reset left
                                       write, a link reset leaves  after it (``+test=link_reset``)
                                       a non-empty write pointer
ports quiet in full idle               idle of 500 cycles, longer  while the timer runs: a port is active in full idle
                                       than the timeout            (``+test=timeout``)
credits back within 40 cycles          bound of 5 cycles           ack after full idle: credits not returned
                                                                   (``+test=registers``)
first flit no later than on a busy     tolerance of -0.5 cycles    first flit after full idle with eg_ready high:
block                                                              14.37 core cycles ... 14.37 on a busy block
restart packet and packet 1 after a    packet 2 expected           core reset from full idle: stream 0 sent restart
core reset                                                         packet 1 and packets up to 1 ...
error completion, then the next        two refusals expected       stream 2 failed at idle: 1 requests refused after
request refused                                                    the failure, expected 1 (``+test=silent``)
timeout replay bound                   bound of TIMEOUT x          timeout after full idle: replay 417.4 core cycles
                                       (PRESCALE + 1)              after the request (``+test=timeout``)
single flits each sent once            one flit more expected      36 single flits sent apart left as 36 flits
replay latency measured after idle     two samples expected        nack after full idle: no replay latency measured
every held stream sent after a link    streams 5 and 6 marked      link reset from full idle with flits held in the
reset                                  as held                     FIFO: stream 5 sent nothing after the reset
watched word offered and taken once    two transfers expected      egress word offered 1 times and taken 1 times
word held while ``eg_ready`` is low    ``eg_valid`` low expected   word not held at egress (offered 1 times, taken 0)
=====================================  ==========================  =====================================================

With the FIFO fault at 240 idle cycles and on every stream, the existing
scoreboard already stopped ``+test=nack`` at 4.3 µs on the repeated word, so
the fault was narrowed to stream 3 to reach the watch of the new phase.

Open
----

Nothing here has run on the gated RTL. The phases check from the ports
only. The branch assertions of cases G7, G15 and G17, the four-state reset
script on the changed RTL (G1), the crossings check (G3), a read after both
resets together and the timer state after a reset (G16), and the link reset
in mid-traffic with writes in the bank buffers (G12) are not written. The
bench takes the FIFO latency from ``FIFO_LATENCY`` in the reference model,
which is 3 and must become 4 with the change. The first-flit check compares
the idle delay with the busy delay, so it does not depend on that figure.
