Last look at each corner, and the fixed RTL's clean build
=========================================================

The release rehearsal missed setup by 3.4 ps on two synthesis filter
registers and slew on two SRAM BIST address pins (run record "ECO routing
without the tree's rules, and the release rehearsal"). Both came from the
ECO stages' order. The sizing stage (5_6_eco) stopped at -0.00 ns on its
estimate with ``RSZ-0062 Unable to repair all setup violations``, and the
hold stage after it rerouted nets without a look at slow. The macro inputs
were checked once, in the third stage, and the sg13g2_buf_1 that drives
A_BIST_ADDR[2] of store macros 6 and 7 gave them 0.635 ns once its net had
been routed again, against the macros' 0.595 ns. The flow's own extraction
of the rehearsal's final block read the same figures as sign-off (0.6347 ns
on that pin, -0.004 ns on that path).

Fix
---

Commit 4b6b962 adds two stages to flow/eco_size.tcl. 5_8_eco looks at
slow in the flow's mode, and 5_9_eco at fast in the functional mode. Each
extracts the routed database first, counts its misses (setup or hold under
0.01 ns, a macro input over 95% of the macros' limit), and writes the
database as it came when there are none. On a miss, 5_8_eco sizes up the
driver of each macro input over the bound while it is a buffer, or puts a
buffer at the pin, and then repeats the sizing and clock-skew repair of
5_6_eco. 5_9_eco repairs hold as 5_7_eco does.

A first version let the slow look also swap pins and buffer. On the
rehearsal's final block that read well and routed badly:

::

   [INFO RSZ-0043] Swapped pins on 15 instances.
   wns max 0.00                                     (estimate, +0.053 ns)
   fail setup/func/slow_1p08V_125C: -0.025032 ns    (sign-off after routing)

A session with extracted parasitics times a net whose pins were swapped,
or a new buffer's net, with no wire, so the repair believed 78 ps that the
router did not give. Sizing keeps every net's extracted wire, so the stage
now only sizes, and moves clocks as 5_6_eco does.

Scratch runs on the rehearsal's database
----------------------------------------

Both versions ran on a copy of the rehearsal's 5_7_eco.odb, followed by
the finish stage and ``signoff run signoff/sca.toml --only
slack,electrical``:

============================  ============  ============  ===========
Rehearsal's final block       Setup, slow   Hold, fast    SRAM slew
============================  ============  ============  ===========
as built                      -0.0034 ns    +0.050 ns     0.635 ns
5_8 with pin swaps            -0.0250 ns    +0.049 ns     passes
5_8 with sizing and skew      +0.0141 ns    +0.0485 ns    passes
============================  ============  ============  ===========

The second version sized the driver of the BIST address net from
sg13g2_buf_1 up (0.635 to 0.328 ns at the pins), sized 14 and 2 cells, and
moved the path's launch register ahead of its leaf buffer. 5_9_eco found
hold at +0.049 ns and left the database as it came.

Build flow19
------------

Build flow19 is the fixed RTL (commit 2bf450b, review finding F10) from a
clean clone with an empty build folder at 12 threads. It began on
2bf450b, ran to the first ECO stage beside the rehearsal, and stopped
with the session. The same clone then went on, moved to each later
commit of main before the stages that it changes: f26708e before 5_3_eco,
4b6b962 before 5_6_eco, and 2c566a7 before sign-off. Each stage's
checksum covers its scripts and inputs, so every stage that ran is the one
that commit's flow makes. The sign-off run was ``make -k -j4 signoff
FLOW_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on 2c566a7.

==========  ==========  =================  ==================
Stage       Time        Worst setup, slow  Nets routed again
==========  ==========  =================  ==================
5_3_eco     35 min      -1.39 ns routed    2,061
5_4_eco     13 min      (fast, hold)       184
5_5_eco     18 min      -1.06 ns routed    289
5_6_eco     10 min      -1.51 ns routed    433
5_7_eco     8 min       (fast, hold)       4
5_8_eco     9 min       -0.11 ns routed    59
5_9_eco     2 min       (fast, no miss)    none
==========  ==========  =================  ==================

The routed misses at the start of 5_6_eco were scan_en to the scan enables
of the IFFT and FFT butterfly registers in the flow's mode. A fanout buffer
that 5_5_eco had put on the scan_en tree (an sg13g2_buf_1, instance
fanout40417) drove 297 fF of routed wire at 1.87 ns of slew::

     8    0.297    1.873    1.419    7.115 ^ fanout40417/X (sg13g2_buf_1)
    -1.512   slack (VIOLATED)   u_synth/u_ifft/g_bank[3].plus_word_re[6]$_DFF_P_/SCE

This is the hazard that the sizing stage was written for, and it sized the
buffer up. 5_8_eco then started from -0.11 ns, sized 16 and 1 cells,
moved one launch register and delayed six capture leaves, and sized the
driver of B_BIST_EN of the synthesis filter's history macro (0.733 to
0.397 ns). 5_9_eco found hold at +0.050 ns and left the database as it
came. The flow's own report of the final block reads no setup miss in
func, mbist or capture at slow, and +0.05 ns of hold at fast.

First sign-off of flow19
------------------------

Every check that finished passed but one::

   PASS  electrical   37 of 37 items passed
   FAIL  slack        83 of 84 items passed
     fail hold/shift/fast_1p32V_m40C: -0.083158 ns (at least 0),
          scan_en to u_clkrst/shift_phase[1]$_SDFF_PN0_/D; 1 of 30192 endpoints miss
   PASS  ir, lvs, mutants, gatesim (24 of 24), routing, power, clocks, sdc,
         constrained, exceptions, macros, grid, crossings, equiv, coverage,
         bench, antenna, placement, structure, size, design, lock, rtl, corners,
         parasitics

Setup was +0.0009 ns at slow in func, mbist and capture, and +0.203 ns in
shift. Hold at fast was +0.050 ns in func and mbist, +0.032 ns in capture.
Both workloads gave the same figure for the shift hold miss. The run was
stopped during DRC, faults and the record, once the miss was understood,
to give the machine to the rebuild below.

The path is the shift-phase counter's clear, which takes scan_en through
two gates. The counter's clock arrives 0.26 ns after the registers' mean,
from which scan_en's minimum input delay counts::

     0.0000    1.3737 v input external delay
     0.0577    1.4546 v scan_en_clocks_input5717/X (sg13g2_buf_4)
     0.0889    1.5434 ^ _205164_/Y (sg13g2_o21ai_1)
     0.0353    1.5788 v _205166_/Y (sg13g2_a21oi_1)
               1.6364 ^ u_clkrst/shift_phase[1]$_SDFF_PN0_/CLK
    -0.0832   slack (VIOLATED)

Shift hold is repaired once, before routing (4_hold_shift). On the
rehearsal that stage put a delay cell (hold39004, sg13g2_dlygate4sd3_1,
0.274 ns) between the scan_en port and this branch, and the path met by
0.157 ns. On flow19 the same stage ended short::

   [INFO RSZ-0046] Found 57 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack min -0.18

and no stage after it looked at shift. The routed block then kept one
miss. Commit cf2457d adds 5_10_eco, a last hold look in shift at fast,
the same as 5_9_eco in its own mode. On flow19's database it read
-0.083 ns, repaired it and routed 4 nets again. Why 4_hold_shift stopped
short on this netlist was not looked into further.

The sign-off of the rerun (``make -k -j4 signoff SIGNOFF_FLAGS=--record``
on a clone of cf2457d, started from flow19's database) was cut off with
its machine during DRC, and its build folder was lost with it. Its flow
reports of 6_final showed no setup or hold miss in any mode; no sign-off
verdict of it was seen. The next clean build of this commit stands in for
it, and is recorded on its own.
