Routed closure builds
=====================

Two builds start from the placement of build flow10 (RTL of commit
d92c921, stitched and placed with the flow of commit 96b6767 and the tie
fix of e8fecae), so that they differ only from the clock tree on:

* build flow12: the flow of commit 6569948 (SRAM clock-pin buffers,
  c34a9c6), 8 threads;
* build flow13: the flow of commits f1bc2a5 and 45fa6cb, 6 threads, which
  adds the clock-pin slew repair, takes the reset's logic inputs off the
  reset tree, and moves setup-critical hold buffers to the scan branch.

Both then ran the post-route ECO of commit 55d3223. Slack is in ns at the
slow corner unless a line names the fast one, and each corner is timed in
a session of its own.

Clock tree
----------

Build flow11 had shown that the tree builder leaves a few upper-level nets
of sparse gated branches on wires of 400 to 700 um. The worst clock pin of
its tree, an analysis filter coefficient register, saw 390 ps at slow, and
29 sinks (register, gate and SRAM clock pins) were over 150 ps, the worst
of them a deskew clock gate at 461 ps. Sign-off allows 150 ps at typical.
The repair of commit f1bc2a5 gives each group of far loads a buffer of its
own, or a repeater halfway where the group lies far from the driver. Tried
first on flow11's tree database, three rounds added 73 buffers and left no
sink over 150 ps (worst 126 ps). In build flow13's tree stage::

   [INFO FLW-0412] clock pins over 130 ps at slow before repair: 56, worst 459 ps at u_deskew/g_stage[30].u_gate/u_cell_group2/CLK
   [INFO FLW-0412] clock slew round 1: 67 buffers, 1 pins over 130 ps, worst 147 ps at u_deskew/g_stage[30].u_gate/u_cell_group2/CLK
   [INFO FLW-0412] clock slew round 2: 3 buffers, 0 pins over 130 ps, worst 126 ps at u_deskew/g_bin[6].write_data_q[3]$_DFF_P_/CLK
   [INFO FLW-0413] clock pins over 150 ps at slow with the SRAM clocks: 0, worst 126 ps at u_deskew/g_bin[6].write_data_q[3]$_DFF_P_/CLK

The leaf balancing that follows needed fewer buffers (56 early nets in its
first round against 111 on flow10), and all ten SRAM leads came out inside
the window, 1.41 to 1.98 ns (flow11: three store macros at 1.05 to
1.11 ns, under the 1.13 ns bound).

Hold stage
----------

At placement parasitics after the hold stages, with clocks propagated
(scratch timing sessions on each build's 4_hold.odb, the flow's own
timing procedures, one corner):

==========================================  ===============  ===============
Figure                                      flow12           flow13
==========================================  ===============  ===============
func setup, slow                            -0.29 (IFFT      +0.02
                                            turn sums)
capture setup, slow, core_clk group         -0.45 (clock     -0.04 (same
                                            gate enable)     enable)
capture reset recovery, slow                +0.09            -0.39
core_clk arrivals, func, p1 to p99          3.461 to 4.225   3.370 to 4.087
mean core_clk arrival, func                 3.768            3.726
==========================================  ===============  ===============

The IFFT miss on flow12 came from one hold buffer. The fast-corner repair
had put a sg13g2_dlygate4sd3_1 (0.67 ns at slow) on the output net of
u_synth/u_ifft/round_q[0], ahead of a buffer that fans out to seven loads,
for the scan data input of the next register in the chain (hold slack
0.26 ns at fast through it). The functional loads behind it carried the
0.67 ns into the turn sums. Rerunning flow12's slow hold session with the
buffer moved in front of the scan data input alone took func to -0.10 ns
and capture TNS from -5.55 to -1.55 ns; flow13 has the change from the
start.

The clock-gate enable fed from the reset improved from -0.45 to -0.04 ns
with its own buffer beside the test-mode multiplexer. Reset recovery in
capture got worse on flow13. The port budget of rst_n counts from the
register whose arrival is nearest the mean (sign-off's at_mean_arrival),
whose late arrival is now 3.87 ns against 3.58 ns on flow12, and the
analysis filter's active registers behind their clock gate arrive 0.64 ns
ahead of the mean in capture. The leaf balancing measures arrivals in the
flow's own mode, where these nets do not read early; in capture they do.
That is open.

Post-route ECO
--------------

The first ECO stage of flow12 stopped in detailed routing::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1319.04, 0.42) end=(1318.56, 0.84), layer Metal3 on net axi_rdata[9]

on nets that no repair had touched. The wires of those nets in
5_2_route.odb decode orthogonal (odb's wire decoder, scratch script); in a
trial session the same nets' wire lengths changed right after
extract_parasitics, before any repair. Extraction rewrites the wires it
reads, which finish.tcl already knew ("extraction drops the router's
patches"). Commit 55d3223 runs the extraction in a child session. The
rerun of flow12's first ECO stage then routed the 123 changed nets to 0
violations in three iterations.

flow12's second ECO stage and flow13's were stopped unfinished, for time:
each ECO stage with its three antenna rounds took about 65 minutes (the
router's first passes run again in every round). Builds flow12d and
flow13d are the databases of the first ECO stage taken to GDS through
finish.tcl and stream.py (the stage's output copied in as 5_4_eco.odb,
every earlier stage held with make -o), so they have slew, setup and hold
repaired at slow in capture but not the fast-corner hold repair.

=====================================  ===============  ===============
First ECO stage                        flow12           flow13
=====================================  ===============  ===============
routed, capture, slow, before repair   -0.86 / -17.92   -0.91 / -8.27
(WNS / TNS, flow's extraction)
hold before repair (slow)              -0.10            -0.05
nets routed again                      123              144
antenna nets after each round          57, 1, 0         63, 4, 2, 0
=====================================  ===============  ===============

Sign-off
--------

Runs, each with its own output folder:

* ``signoff run signoff/sca.toml -D flow=build/flow12d -j 8 --only
  drc,lvs,grid,macros,routing,antenna,placement``;
* ``signoff run signoff/sca.toml -D flow=build/flow13d -j 8 --only
  lock,design,bench,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``;
* ``signoff run signoff/sca-shift.toml -D flow=build/flow13d -j 4 --only
  power,ir``, and both ir checks again after the feed points were
  regenerated (below).

Coverage, mutants and faults depend on the RTL alone and ran in the CI run
of a clean clone of 55d3223 (coverage pass, mutants 25 of 30, open).

Grid, macros, antenna and routing pass on both databases, and lvs passes
on flow12d: the SRAM supplies, which floated on the first routed block, are
on the grid, and VDD and VSS are each in one piece. The antenna rounds of
the ECO stage cleared every net. The pending rows of those classes fail
now only because nothing fails under them, and are removed.

On flow13d, placement, size, structure, equivalence, crossings, corners and
parasitics pass. The rest:

* slack: setup -0.93 ns in func, mbist and capture (289 of 20,375
  endpoints in func), hold -0.02 ns at fast on 21 scan data inputs, shift
  setup -0.15 ns from scan_en to 12 clock-gate test enables. The worst path
  (runs/excerpts/routed-flow13d-func-worst-path.txt) is the store
  read-select fan-in: an sg13g2_o21ai_1 and two sg13g2_nand3_1 drive 111 to
  143 fF each, 1.3 to 2.1 ns a stage. The ECO's setup repair left it
  (RSZ-0075, makeBufferedNet failed, on these drivers). This is review
  finding F3 in its routed form: the fan-in needs its cells placed along
  the crossing or a pipeline stage, which the latency bound allows.
* electrical: at slow 24 slew pins over (worst the enable of scan group 0's
  clock gate, 3.09 ns against 2.51), 10 capacitance pins (worst a store
  write-data register at 350 fF against 300), fanout 16 on two clock
  buffers of the analysis filter's active clock, and BIST address inputs
  over the SRAMs' slew limit.
* gatesim: 21 of 22. The final netlist fails the shift run from the third
  random start: "BENCH FAIL shift: STATUS 0x00000020 after the return to
  functional mode, expected 0 (time 33274.5 ns, core cycle 3415)". The
  synthesised netlist passes the same run, and the first routed block
  passed all 22. The cause is not found yet.
* ir: the first run of both workloads stopped with "power.sources:
  ['TopMetal1', 1872.34, 672.84] lies on no wire of VSS": the feed points
  in the configuration came from an older grid. scripts/ir_sources.py on
  flow13d's grid stage moves that VSS tap to x = 1877.86 um, and the ir
  checks ran again.

The flow's own clock report of flow13d's final database
(runs/excerpts/routed-flow13d-clock-slow.txt) gives core_clk p1-p99
0.709 ns (the project's bound is 1.0 ns), SRAM leads 1.28 to 2.16 ns, all
inside the window, and a worst clock-pin slew of 141.8 ps at slow with no
pin over 150 ps.

Results of the reruns and the checks that finished last: the ir checks
with the regenerated feed points pass for both workloads, 1.11% (13.3 mV)
on the functional workload at 133.7 mW and 0.34% (4.1 mV) on the shift
workload at 49.9 mW, each the worst rail at five TopMetal1 feed points.
LVS passes on flow13d as on flow12d; rtl, sdc, constrained, exceptions
and goals pass. Clocks: clock-pin slew passes in every mode (98.3 ps at
typical); port skew misses by 7 ps in func and mbist (one FFT register
0.507 ns ahead of the mean) and by 0.17 ns in shift (29 analysis filter
coefficient registers up to 0.672 ns after the mean, behind their gated
branch, which the clock slew repair buffered).

Not run or not checked
----------------------

DRC ran on flow12d only (same placement, rows and grid; flow13d differs in
clock and hold buffers and their routing), and had not ended when this
record was written: of the deck's nine parts, eight had written their
report databases, each with no item, wells (which holds NW.b1) among them;
the part extra0 was still running. That is no verdict, and the class stays
open. Coverage, mutants and faults
ran on the RTL in CI, not in these sign-off runs. The fast-corner ECO
stage, the final-netlist shift simulation, the four-state run on the final
netlist, the hand-off views and scripts/check_clock_tree.tcl were not run
on these databases. The IR drop maps were not rendered.
