.. ===========================================================================
.. h1_view_check.rst : timing models of V1 against flat timing
.. ===========================================================================

H1 Timing models against flat timing
====================================

The view check of release 1.0's run V1 failed at SS. The block through its
LEF and SS model in a one-instance top read two interfaces' setup slack
worse than the flat block on the same database::

   in_    setup     SS       93.1       64.5    -28.6
   FAIL in_ setup slack at SS: abstract 64.5 ps, flat 93.1 ps, -28.6 ps apart (tolerance 20.0 ps)
   eg_    setup     SS      -11.4      -37.2    -25.8
   FAIL eg_ setup slack at SS: abstract -37.2 ps, flat -11.4 ps, -25.8 ps apart (tolerance 20.0 ps)

All figures below are from V1's final database and SPEF (copied, read only),
with the views rebuilt by ``scripts/views/write_views.tcl`` one corner a
session on one thread, as ``make views`` runs it.

1 Cause
-------

Both worst paths end at an output: ``in_ready`` from
``u_core_reset_sync.rst_out_n`` and ``eg_valid`` from
``u_link_reset_sync.rst_out_n``. The flat report and the model session's
report of the ``in_ready`` path differ only in the clock path, at the port
and its buffer, where the flat block sees its driver, and by 1.9 ps after
them. From the register's clock pin to the port both read 405.6 ps. The flat
path reaches ``in_ready`` at 1070.2 ps, of which 103.7 ps is the port
driver, so 966.5 ps from the block's clock pin. The model session reaches it
at 976.8 ps, with the output buffer ``output713`` (BUFx2) at 51.8 ps into
11.0 fF, which is the 10 fF load of the functional constraints and the pin's
wire.

The model's arc for ``in_ready`` read 1004.6 ps at 11.5 fF.
write_timing_model takes the arrival at the output and adds the driver's
delay from its load table less its delay into the net without the port load.
The arrival is made of annotated delays, so it kept the 10 fF, and the load
was counted a second time. The same holds for every output (314 outputs, 9.8
to 37.0 ps at SS and 5.5 to 18.0 ps at FF).

Three other causes were read and ruled out. The reference register of the
port budgets (``u_egress_fifo.g_entry[14].data[29]``) arrives at 643.3 ps
in the flat block and at 651.6 ps in the top (103.7 ps of driver and the
model's stated 547.9 ps), 8.3 ps apart. Reconvergence pessimism plays no
part: the flat reports show none (0.00 ps) on paths that count from the
reference pin. The folded derates match the flat late delays cell for
cell (``clkbuf_0_net126_regs`` 47.81 ps in both reports).

Comparing inputs and outputs apart showed a second fault. A model has one
clock-to-output arc for each output, taken from the latest path with late
delays, and a top also takes it for hold. The check compared the worst of
inputs and outputs together, and the input hold rows hid it (at FF, cpl\_
matched the models' input hold of 32.3 ps against the flat output hold of
28.4 ps).

2 Fix
-----

The model session drops ``set_load`` with ``set_driving_cell`` before the
delays are written out and annotated. Each session also writes an early
model in which every clock-to-output arc is moved by the earliest arrival
with early delays less the latest with late delays. The top reads the early
model with ``read_liberty -min``. The view check now compares each
interface's inputs and outputs apart, and reads both models.

3 Results
---------

The table gives the flat slack and the abstract less the flat slack, with
V1's views and with the rebuilt ones, in ps. The V1 column is taken with
the new comparison, which splits inputs and outputs.

=========  ==========  =======  ========  =======  =======  ========  =======
interface  check       SS flat  SS V1     SS new   FF flat  FF V1     FF new
=========  ==========  =======  ========  =======  =======  ========  =======
in\_       in setup      100.0      +6.3     +6.3    319.5      +0.7     +0.7
in\_       in hold        70.2      -2.0     -2.0     26.2      -2.7     -2.7
in\_       out setup      93.1     -28.6     +0.3    231.2     -12.1     +2.0
in\_       out hold      171.5    +340.9     +0.6     79.4    +241.3     +1.1
cpl\_      in setup       45.7      +7.7     +7.7    273.9      +0.8     +0.8
cpl\_      in hold        88.3      +0.6     +0.6     34.5      -2.2     -2.2
cpl\_      out setup     111.8     -10.6     -0.9    241.5      -4.5     +1.2
cpl\_      out hold       86.6    +110.4     +0.2     28.4     +57.6     +0.5
ack\_      in setup       -9.5     +10.4    +10.4    239.9      +2.4     +2.4
ack\_      in hold        46.4      -0.4     -0.4     13.3      -2.5     -2.5
ack\_      out setup      49.7     -29.4     -0.1    182.7     -12.4     +1.3
ack\_      out hold      203.7    +288.6     +1.2    100.6    +217.2     +1.6
eg\_       in setup       59.5      +8.7     +8.7    303.9      -1.2     -1.2
eg\_       in hold        76.1      -1.5     -1.5      1.0      +3.0     +3.0
eg\_       out setup     -11.4     -25.8     +3.4    224.1     -12.6     +1.2
eg\_       out hold      108.6    +100.6     +3.1     46.6     +49.1     +0.8
scan\_     in setup       80.7      +7.5     +7.5    432.7      -4.8     -4.8
scan\_     in hold        48.1      -1.9     -1.9      7.8      -7.4     -7.4
scan\_     out setup     106.6     -35.2     +1.1    346.5     -13.2     +2.1
scan\_     out hold      181.8    +116.5     +0.7     79.4     +66.9     +0.6
=========  ==========  =======  ========  =======  =======  ========  =======

With the rebuilt views the check passes at SS and FF, the largest
difference being ack\_ input setup at SS (+10.4 ps). The inputs keep what
the tolerance of the specification (section 12.1) allows for: the models'
input checks are scalar, taken with no transition at the pin, while the
flat block sees its driver's transition (``ack_data[52]``: 31 ps into a
hold buffer of 157 ps). The outputs keep up to 3.4 ps, from the output
net's wire delay into the load and the load term of the table, which is
not derated. Both self-tests still fail as they must: the model written
with the port drivers fails on ack\_ and eg\_ input setup and eg\_ input
hold at SS (21.4 to 49.4 ps apart), and the abstract with ``in_valid`` on
the east edge fails its pin check.

4 Not run
---------

The SDC views were not rebuilt, since their step is unchanged. The views
committed in ``views/`` are still V1's, so the sign-off command's rebuilt
check will fail against views built with the fix until views from a
complete run are committed. No top was built with the early models beyond
the view check.
