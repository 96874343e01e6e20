Clock tree and routing
======================

These runs took the placed block of the TAPS = 2 netlist (3_place.odb, scan
chains not yet stitched) through the clock tree and global routing. Every
OpenROAD session used 8 threads, and the timing reports ran two at a time on
4 each. Timing is at the slow corner
for setup and at both corners for hold, in the flow's own mode unless a mode
is named.

AXI clock left without a tree
-----------------------------

The first tree had 19 ns of insertion delay and -16.85 ns of setup slack.
The tree builder had skipped the AXI gate's net::

   [WARNING CTS-0105] Net "net5451" already has clock buffer output5451. Skipping...

The port buffer of axi_aclk is a sg13g2_buf_4, and the builder leaves alone
any net that holds a buffer from its own list. The 386 AXI flops then hung
on the gate's output unbuffered, and the latency balancer matched every
other branch to them with 624 delay buffers. The tree now takes
sg13g2_buf_8 alone. The balancer also stopped on its dummy loads
(CTS-0118, no layout for sg13g2_inv_4), so they are turned off.

Gate enables launched from the leaves
-------------------------------------

The four group gates and the AXI gate hang on the root net, but the balancer
gave the registers that drive their enables (the shift-phase counter, the
divider and its reset flop) the leaves' latency of about 3 ns. The enable of
the AXI gate then missed by 0.79 ns with ideal port budgets. The stage now
moves those four registers onto each gate's own clock net after the tree
is built, found as the fan-in of the gates' GATE pins. The scan enable still
reaches the gates late, because its input delay counts from the registers'
mean arrival (3.4 ns) while the gates are clocked at 0.5 ns::

   u_clkrst/u_group_gate_1/u_cell/GATE (sg13g2_slgcp_1)    6.89    7.18   -0.29 (VIOLATED)
   u_clkrst/u_axi_gate/u_cell/GATE (sg13g2_slgcp_1)        7.50    7.71   -0.21 (VIOLATED)

SRAM clocks
-----------

The SRAM clock pins are taken off before the tree is built, because the
builder would give them a shallow tree of their own. Each SRAM is then hung
on its own gated clock, two or more buffer levels above its read capture
flops, on a net with room under the fanout limit of 8. The read data gains
the lead:

==================================================  ============
SRAM                                                Lead (ns)
==================================================  ============
u_deskew/g_bin[0 to 7].u_sram/u_macro               0.72 to 0.92
u_synth/u_filter/g_history[0].u_history/u_macro     0.33
u_analysis/u_filter/g_history[0].u_history/u_macro  0.33
==================================================  ============

Hold with both corners in one session
-------------------------------------

Hold repair after the tree left -1.87 ns on the AXI input registers after
845 buffers::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   u_regs/read_word[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    3.22    1.35   -1.87 (VIOLATED)

The path launches at the fast corner's latency of axi_aclk (1.24 ns) and
captures at the slow corner's (3.40 ns). With both corners in one session
the generated clocks mix them, so these misses are not real, and the
repair's buffers on those paths are wasted. The timing reports after the
tree therefore open one session for each corner.

Global route
------------

With the timer loaded, each of the router's overflow iterations took 24 s,
and 30 had not ended the overflow. Without it they took 3 s. A trial with
10 iterations left 19 gcells over, 18 of them on Metal5 at the east end
(x 2100 to 2160 um). The stage now routes before it reads the timing, and
reached zero overflow after 20 iterations in 2.5 minutes.

Global route repair did not finish
----------------------------------

At global route, before any repair, the flow's mode read -1.03 ns of setup
(TNS -267 ns) and -2.00 ns of hold, both corners in one session. The setup
repair on the routes' parasitics then ran for 10 minutes without reaching
its first progress line, and the run was stopped. Its worst path was the
same IFFT path as at placement::

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -1.030 | -425.1 | -264.3 | 1757 | u_synth\/u_ifft\/g_bank\[3\].plus_word_re\[16\]$_DFF_P_/D

Rebuffer chain at placement
---------------------------

That path (u_synth/u_ifft/round_q[2] to g_bank[2].plus_word_re[16]) ran
through 17 sg13g2_buf_1 cells in series, named rebuffer387xx, which the
placement repair had strung on a side path. The placement stage now removes
every series of three or more such buffers, by an explicit list, and repairs
again. It found 17 and left none:

   [INFO FLW-0302] buffers in rebuffer chains 17
   [INFO FLW-0303] buffers in rebuffer chains after repair 0

Worst setup slack at placement went from -0.29 ns to +0.05 ns in func,
mbist and capture (shift +1.16 ns), with hold at -0.30 ns on ideal clocks.

Results
-------

The tree has 2,764 buffers and 157 delay buffers, all sg13g2_buf_8, for
8,881 registers. The setup repair after it added 322 buffers and resized
391 cells, and the hold repair added 845 hold buffers (0.7% of the area).
Placed cells went from 70,550 to 74,640. Register clock arrival in the
flow's mode:

======  ========  =========  ========  =========  ===============
Corner  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)  Middle 98% (ns)
======  ========  =========  ========  =========  ===============
slow    1.13      3.50       3.89      2.77       0.91
fast    0.56      1.57       1.75      1.18       0.39
======  ========  =========  ========  =========  ===============

The four registers moved beside the gates and a few port registers make
the full spread. Worst slack after the tree, in ns, with TNS in
parentheses, each corner in a session of its own:

=======  ==============  ==============  ==============
Mode     Setup, slow     Hold, slow      Hold, fast
=======  ==============  ==============  ==============
func     -0.33 (-3.43)   -0.26 (-5.59)   -0.09 (-3.84)
mbist    -0.33 (-3.43)   -0.26 (-5.59)   -0.09 (-3.84)
capture  -0.33 (-113.8)  -0.22 (-5.44)   -0.09 (-3.79)
shift    -0.29 (-0.50)   -0.22 (-0.83)   -0.02 (-0.06)
=======  ==============  ==============  ==============

Setup still misses on the IFFT sums (g_bank[2..3].plus_word_re[12]), on the
scan enable into the group gates, and in capture on the recovery of rst_n
at the u_in registers (-0.26 ns, most of the capture TNS). Hold misses at
the ports: out_q at -0.26 ns and the AXI inputs at -0.17 ns, slow corner,
where the port registers are clocked ahead of the mean arrival.

Before and after, worst setup slack in ns:

===========================================  =========  =====  ============
Run                                          Placement  Tree   Global route
===========================================  =========  =====  ============
Chains left in, both corners in one session  -0.29      -0.52  -1.03
Chains removed, flow's mode, both corners    +0.05      -0.33  running
===========================================  =========  =====  ============

Global route on the first placement had no overflow, with Metal2 at 62%
and Metal3 at 47% of their adjusted capacity.

Not checked
-----------

Global route with repair, antenna repair and detailed routing of the
second placement were still running when this record was written, so there
is no router DRC count, final netlist or GDS yet. The scan chains are not
stitched in these runs. Hold was repaired in a session with both corners,
so part of its 845 buffers sit on paths that only the mixed corners fail.
The GDS streaming was tried only on a small hand-written DEF, where it
passed and failed as it should without the technology LEF or the cell GDS.
