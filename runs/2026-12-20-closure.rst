Closure build
=============

This build takes the first routed block's misses to their causes (review
findings F1 to F9 in the design review) and runs the flow again from
synthesis, since the deskew store's write registers changed in the RTL.
Build flow5 ran the RTL of commit d92c921 with the flow of commit f907f92,
7 threads, through placement, clock tree and hold, and stopped in global
routing. What it showed went into commits 93fb89c to e8fecae, and build
flow10 continues from a new placement of the same stitched netlist. Slack
is in ns at the slow corner unless a line names the fast one, and each
corner is timed in a session of its own.

A trial of the clock tree changes
---------------------------------

The tree stage was first tried on the placement of the previous netlist
(build flow4). Two faults showed. The arrival that the SRAM clock choice
read was zero for every pin, because the timer had not updated its
arrivals since the tree was built::

   [INFO FLW-0402] u_deskew/g_bin[5].u_sram/u_macro clocked from sram_clock_5, 2.000 ns off its lead

So the selection by arrival of the first routed block had chosen by
distance alone, which explains its leads of -0.54 to +1.22 ns. The timer is
now updated (sta::find_timing_cmd) before every arrival is read. The second
fault came from placing each SRAM's new clock buffer beside the SRAM: the
tree net that it joined then carried a wire of about a millimetre, which
slowed the whole group below it. The core_clk spread grew to 1.584 ns
(p1-p99) and seven SRAMs fell below the lead window. The buffer now stands
beside the driver of the net that it joins and drives the long wire itself.
Neither trial database went further.

Placement
---------

Synthesis of the new RTL gave 114,980 cells (112,620 before). The store
macros' write copies account for 199 flops, and the rest is the mapper's
variation on the flat netlist. After scan replacement 57,090 cells remain,
and the starting utilisation is 53.7%, inside the 53 +/- 1% that the outline
was drawn for. The rows now stop 3 um from the SRAMs' sides, and 73 flops
stand beside each store macro's pins (48 read capture, 24 write data, one
mask) and 32 beside each history macro's. The functional clock gates'
test enables got their own scan_en branch from the port (411 pins).

Detailed placement of this build left five nand2 and nor2 cells in the pin
channel east of store macro 4, since legalising took them back up where the
rows below the strip were full. The stage now moves them out in rounds
(commit 93fb89c), which on this build's stitched netlist takes one round
and passes the floorplan check (build flow6, 12 of 12). The floorplan
check also read 54.0% on the placed database, where setup repair has
already resized cells; it now reads the grid stage's database (53.7%).

Clock tree
----------

=====================================  ==============  ==============
Figure (slow, placement parasitics)    First block     This build
=====================================  ==============  ==============
core_clk p1-p99 spread                 0.869 ns        0.777 ns
SRAM leads                             -0.54 to 1.22   1.15 to 2.24
SRAMs outside 1.13 to 3.44 ns          most            0 of 10
leaf delay buffers                     none            257 on 111 nets
=====================================  ==============  ==============

Leaf balancing took three rounds (mean 3.680, 3.714 and 3.715 ns), and
four leaf nets stay more than 0.4 ns late. The store macros hang on their
group's gate output, about 1.5 ns after the root, so their leads sit at
the low end of the window (1.15 to 1.55 ns); the history macros reach
2.07 and 2.24 ns.

The tree stage's own mode, in which scan_en is free at 7 ns, read -0.59 ns
(TNS -194.6 ns) after its setup repair. Timed in func alone on the same
database the block read -0.37 ns with 8 failing endpoints.

Hold and the reset tree
-----------------------

Hold repair at fast in func and in shift, and at slow in capture, left hold
at +0.05 ns (shift, fast) and +0.06 ns (capture, slow). Capture setup ended
at -0.88 ns (TNS -43.5 ns), and nearly all of it is recovery at the reset
pins from rst_n (review finding F5)::

   rst_n (in)                      7.62
   _205580_/X (sg13g2_mux2_2)      7.96    test-mode bypass
   ...12 buffers...
   u_synth/u_filter/active[62]/RESET_B   9.98   required 9.78

The tree below the bypass multiplexer holds 920 buffers for 4,315 reset
pins and is twelve levels deep where a balanced tree needs five. Removing
those buffers and letting repair_design build the tree again on the same
database gave -5.02 ns, since its fanout tree does not look at the depth.
flow/reset_tree.tcl builds the tree by recursive halving instead: clusters
of at most eight pins get a sg13g2_buf_8 at their centre, each level above
drives at most eight sg13g2_buf_16, and the top buffer stands beside the
multiplexer. Tried on this build's hold-stage database (capture, slow):

==============================================  ===========  ===========
Reset tree                                      Worst reset  TNS capture
==============================================  ===========  ===========
repair's tree, 920 buffers, 12 levels           -0.88        -43.53
repair_design again after removal               -5.02        -11881
clusters of 8, top buffer where the cluster is  -0.30        -52.49
clusters of 4 above the leaves, 6 levels        -0.28        -46.10
clusters of 8, top buffer at the multiplexer    +0.06        -17.87
==============================================  ===========  ===========

The last one is now built in the tree stage, after the leaf balancing, and
its nets stay untouched by the tree stage's setup repair and by hold
repair. With the reset met, capture's worst path became::

   u_synth/u_ifft/round_q[0]/Q
   hold39807/X (sg13g2_dlygate4sd3_1)   0.67
   rebuffer40860 ... rebuffer40835      26 sg13g2_buf_1 in series, 2.8 ns
   u_synth/u_ifft/g_bank[2].minus_word_re[11]/D     slack -0.88

The hold stage's second setup repair had strung that chain after the first
chains were removed. The tree, hold and ECO stages now remove the chains
that their last setup repair leaves, without another repair. Both changes
go through the tree and hold stages of build flow8 (this build's stitched
netlist with the placement of commit 93fb89c).

Global routing
--------------

The first global route stopped after 100 overflow iterations::

   Metal4          540791        236195           43.68%             0 /  1 / 17
   Metal5          784900        242538           30.90%             2 /  0 / 272
   Total          2100286        884258           42.10%             3 /  2 / 291
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay over the end macros, store macro 0 and the analysis
history macro, on Metal5, the only horizontal layer over an SRAM, whose
tracks the grid's via stacks to the SRAM supply stripes already thin out.
Metal5 now keeps its full capacity over the macros, where no cell needs pin
access (commit a0b9e56), but the run with that change was still in its
overflow iterations after 75 minutes and was stopped.

The nets that crossed the end macros above their bottom edge (248 over the
analysis history macro, 225 over store macro 0) were mostly tie cells'
nets: the tie of a fixed channel flop's reset pin, or of an SRAM's constant
pin, placed on the far side of the macro, since the soft blockage kept the
placer out of the channel::

   net921   synth_rdata[31]$_DFF_P__921 (tie)  ->  synth_rdata[31]$_DFF_P_
   net288   u_synth/.../u_macro_288 (tie)      ->  u_synth/.../u_macro
   net1956  u_deskew/g_bin[0].write_data_q[10]$_DFF_P__1956 (tie) -> its flop

Detailed placement now sets every tie cell down at its load before
legalising (commit e8fecae). A global route straight on the placed
database, 15 overflow iterations at most, compares the two placements of
the same stitched netlist:

==============================  ===============  ===============
Global route on 3_place.odb     flow6            flow9, ties
                                                 beside loads
==============================  ===============  ===============
Metal2 usage                    64.52%           59.87%
Metal3 usage                    54.03%           46.24%
Total demand (GCell edges)      781,851          612,037
Overflow                        713              1
Run time                        5 min 7 s        51 s
==============================  ===============  ===============

Build flow10
------------

Build flow10 starts again from flow9's placement, with the flow of commit
96b6767 (reset tree, chain removal), 8 threads. At placement parasitics:

==========================================  ===============  ===============
Figure                                      flow5            flow10
==========================================  ===============  ===============
Tree stage, own mode, after repair          -0.59 / -194.6   -0.64 / -6.55
func after hold, WNS / TNS                  -0.37 / -0.79    -0.33 / -4.97
                                            (at the tree)
capture after hold, WNS / TNS               -0.88 / -43.53   -0.45 / -6.17
worst reset recovery in capture             -0.88            +0.09
hold after repair, fast func / fast shift   +0.04 / +0.05    +0.04 / +0.05
/ slow capture                              / +0.06          / +0.05
global route overflow                       291, stopped     0, 1 min 4 s
global route wirelength                     8.19 m           6.46 m
==========================================  ===============  ===============

The reset tree came out at 878 buffers in five levels, the SRAM leads after
the tree at 1.18 to 2.19 ns, all inside the window. What is left at
placement parasitics is logic: the IFFT's turn sums and differences in func
(-0.33 ns at u_synth/u_ifft/turn_sum_q[18]) and, in capture, the enable of
the analysis filter's active-register clock gate (-0.45 ns at
u_analysis/u_filter/u_active_gate/u_cell/GATE).

The SRAM clock pins on flow5's tree saw up to 480 ps of slew at slow, since
one buffer at the tree net's driver fed them over about a millimetre; 24
clock pins were over 150 ps at slow, ten of them SRAM pins. Commit c34a9c6
adds a second buffer beside each SRAM clock pin. Build flow11 ran the tree
stage alone with it on flow9's placement (6 threads):

==========================================  ===============  ===============
After the tree, slow                        flow5            flow11
==========================================  ===============  ===============
core_clk p1-p99 spread                      0.777 ns         0.778 ns
worst clock-pin slew                        479 ps (SRAM)    390 ps (flop)
clock pins over 150 ps                      24               14
SRAM leads                                  1.15 to 2.24 ns  1.05 to 2.04 ns
SRAMs below the 1.13 ns bound               0                3 (store 1, 6, 7)
==========================================  ===============  ===============

The second buffer adds about 0.13 ns to each SRAM clock, and the store
macros, which can tap their gated clock no earlier than at its gate, drop
to 1.05 to 1.40 ns. Below 1.13 ns their inputs need hold buffers, which the
hold stages add. The worst clock pin is now a flop of the analysis filter's
coefficient registers behind a gated branch (390 ps at slow, 343 ps at
fast), which the tree builder left on a long wire.

Detailed routing of flow10 started at once from the global route. Its
violation count fell faster than the first routed block's, iteration by
iteration (8 threads both)::

   flow10             23937  4690  3969   268    83    51    45    42    42     4     2     2     0
   first routed block 26714  6275  5209   977   737   646   532   437   ...

flow10 reached 0 violations after 13 iterations in 57 min 48 s (the first
routed block needed 22 iterations and 49 min), and its post-route ECO was
running when this record was written.

Not run or not checked
----------------------

No database of the closure flow has been routed in detail, so none of the
sign-off checks that need the layout (grid, macros, LVS, IR of both
workloads, DRC, antenna, electrical, slack and clocks on extracted
parasitics) has run on it, and the NW.b1 fix is unchecked by the deck. The
hold-stage figures above come from placement parasitics. Build flow10 was
in its post-route ECO when this record was written, so it has no final
database, GDS or sign-off figure yet. The mutants figure is
that of the function run on the RTL of d92c921 (25 of 30), and the
clean-clone CI of e8fecae passed all eight steps. Of the leaf balancing,
only the spread after the tree has been measured; port skew waits for
sign-off.
