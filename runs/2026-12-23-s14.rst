Build s14: the turn of V1 from the bank words, and the late side of the tree
============================================================================

Branch ``turn-from-bank`` (78f725d) is merged into main. It takes the turn of
V1 from the four minus-bank words in one sum, off the butterfly's carry
chain (run record "Build s13: operand selects from registers, and the
routed clock-slew repair"). ``make function`` on the merge commit: bench
16 of 16 (latency L0 = 48 cycles), coverage 100% of lines and branches,
mutants 27 of 30 and 18 of 20 in control, as before.

Build s14 reused the branch's build through 3_place, whose stage checksums
are equal to those of the merge commit, and ran the tree stage three times,
each time from that 3_place with FLOW_THREADS=12.

Port skew at its cause
----------------------

Sign-off on build s13 failed port skew by up to 0.6917 ns in shift (limit
0.5 ns from the mean of the registers, with macros). On the branch's tree
(tree stage of 3fb4bb5), the clock report put the latest register 0.745 ns
after the mean. Per gated tree, with placement parasitics, one tree stood
out: the group 1 gate's 820 registers ran at a mean of 4.262 ns against
3.855 ns for all registers, 381 of them more than 0.4 ns after the mean.
Its clock path, read with ``report_checks -format full_clock_expanded`` to
its latest register, holds two slew-repair buffers in series behind the
gate (0.27 and 0.11 ns), because the gate, an sg13g2_slgcp_1, drives a long
wire, while the tree builder's own balancing had also put three delay
buffers above the gate and three below it (about 0.1 ns each)::

    0.117    7.796 ^ delaybuf_226_core_clk/X (sg13g2_buf_8)
    0.093    7.889 ^ delaybuf_227_core_clk/X (sg13g2_buf_8)
    0.110    7.999 ^ delaybuf_228_core_clk/X (sg13g2_buf_8)
    0.491    8.490 ^ u_clkrst/u_group_gate_1/u_cell/GCLK (sg13g2_slgcp_1)
    0.267    8.757 ^ clock_slew_83/X (sg13g2_buf_8)
    0.112    8.868 ^ clock_slew_80/X (sg13g2_buf_8)
    0.093    8.961 ^ delaybuf_92_core_clk/X (sg13g2_buf_8)
    0.092    9.053 ^ delaybuf_93_core_clk/X (sg13g2_buf_8)
    0.092    9.145 ^ delaybuf_94_core_clk/X (sg13g2_buf_8)

The tree stage (flow/cts.tcl) gained three changes, one a run:

- s14a: a leaf buffer whose registers run more than 0.3 ns after the mean
  takes its input from a nearby net of the same tree that brings them
  nearest the mean (FLW-0414, FLW-0415). The first version measured each
  candidate with a fresh parasitic estimate and managed two moves a minute
  over 74 late nets; it was stopped and rewritten to choose by estimate and
  check all moves of a round with one estimate.
- s14b: before that, a delay buffer of the builder comes out where the
  registers below it run more than 0.15 ns after the mean (FLW-0416).
- s14c: the SRAM clock feeds join only nets that a tree buffer drives. On
  the s14b database the six SRAM feeds hung on the group 1 gate's output
  had moved the gate's output from 1.419 to 1.660 ns and the latest
  register from 4.181 to 4.524 ns (the feeds taken off in a scratch
  session, placement parasitics). The stage's own leaf statistics, taken
  before the SRAMs are hung, had shown no net more than 0.4 ns late.

Clock report of each 4_cts at slow (flow/clocks.tcl; mean over the
registers and macros, as sign-off counts it), and setup at slow in the
flow's 4_cts timing reports:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Mean (ns)
     - Latest (ns)
     - Latest - mean (ns)
     - p1-p99 (ns)
     - Setup func / shift (ns)
     - Placed cells
   * - 3fb4bb5 (branch build)
     - 3.872
     - 4.617
     - 0.745
     - 0.821
     - -0.14 / 0.00
     - 
   * - s14a
     - 3.870
     - 4.453
     - 0.583
     - 0.826
     - -0.05 / 
     - 79,301
   * - s14b
     - 3.860
     - 4.524
     - 0.664
     - 0.839
     - 0.00 / 0.00
     - 
   * - s14c
     - 3.807
     - 4.200
     - 0.393
     - 0.531
     - 0.00 / 0.00
     - 79,050

s14c took 36 delay buffers out and moved 61 leaf buffers; the leaf padding
then added 941 delay buffers (1,013 on s14a). All ten SRAM leads are
inside the window (1.58 to 1.99 ns at slow), and the worst clock-pin slew
is 129.9 ps at slow with no pin over 150 ps. The tree stage log and the
clock report are in runs/excerpts/s14-cts-clocks.txt.

Still open in the tree stage: after the SRAM feeds the stage's own count
reads two clock pins over 150 ps at slow, the worst 161 ps at the clock
gate pin u_mbist/u_mask_gate/u_cell/CLK (FLW-0413). The clock report
read register clock pins only, so its 129.9 ps did not cover that pin.
flow/clocks.tcl now reads every load of a clock net but the tree's own
buffers as well; on s14's 4_cts database it gives 161.0 ps at that pin
and 2 pins over 150 ps at slow.
The routed clock-slew repair of the first sizing ECO stage treats every
clock pin over 140 ps at slow on the extracted wires, gate pins included.

Global route
------------

``make final FLOW_THREADS=12`` went on from s14c's tree at 18:38. The hold
stages and global route took until 19:31; the repair of slew and
capacitance on the global routes ran single-threaded for about 35 minutes
(195 nets repaired, 161 buffers), against about 18 minutes for the whole
stage on s13. Overflow is 0. Setup in the stage's log, on its estimate from
the global routes, is -0.76 ns (tns -206.88 ns); s13 read -0.74 ns there.
flow/timing.tcl on the stage's slow parasitics reads -0.48 ns in func at
slow (tns -66.76 ns). The failing endpoints are product registers of the
arithmetic (IFFT product_sum, phase stage product_real, filter product_q,
FFT product_sum and product_difference); no turn register is among the
first ten. Hold at slow reads -0.43 ns at the divider reset
synchroniser's first stage, and removal -0.30 ns at the core reset
synchroniser. s13 read -0.55 ns and -0.43 ns at the same registers at
global route, and its final report read hold at slow met (worst +0.14 ns)
and that removal at +0.48 ns; whether s14's ECO stages do the same is not
known yet. The clock report of
5_1_grt, on placement parasitics, keeps the latest register 0.389 ns
after the mean. Excerpts: runs/excerpts/s14-groute.txt.

Detailed route
--------------

5_2_route ran from 19:23 to 19:58 and ended with 0 router violations. The
antenna check after it found 70 nets (76 pins) over the ratio, which the
first ECO stage repairs; s13 had 54 nets at the same point.

After the first ECO stage
-------------------------

The first ECO stage (5_3_eco, 19:58 to 20:32) started at -1.41 ns at slow
on the routed extraction (s13: -0.93 ns), repaired the 70 antenna nets
(none left) and, on the extracted wires, took 52 more of the builder's
delay buffers out and added 16 leaf delay buffers. Two of those it took
out, delaybuf_93 and delaybuf_94, sit above the group 1 tree's 778
registers: with the SRAM feeds off the gate, that tree ran late again
after routing, and the routed balancing brought it to -0.018 ns from the
mean. On its output database, with the routed extraction at slow that
the next stage wrote before its edits, the flow's scripts read:

- clock report: the latest register 0.489 ns after the mean (4.307
  against 3.818 ns), p1-p99 0.669 ns. That is under the 0.5 ns of the
  port-skew limit by 11 ps only, and the skew passes of the sizing stage
  still to come delay capture leaves.
- clock-pin slew: 3 pins over 150 ps at slow, the worst 173.0 ps at the
  clock gate pin u_mbist/u_mask_gate/u_cell/CLK; the sizing stage's
  routed clock-slew repair treats pins over 140 ps.
- setup in func -0.63 ns (tns -9.22 ns), at the deskew write data of
  store 4 and the store input registers; hold at slow +0.04 ns; shift
  setup met (+0.05 ns).

The clock report first counted an antenna diode on a clock net at
244.1 ps; flow/clocks.tcl now leaves antenna cells out. Excerpts:
runs/excerpts/s14-first-eco.txt.

What is not known yet
---------------------

The ECO stages of s14 were running when the session ended, so the build
has no timing figures after routing and no sign-off check has read it. The port skew after routing, the setup after the ECO stages and the
clock-pin slew at the gate pin above are the figures the next run must
give.
