Sizing and clock-skew ECO stages (builds flow17 and flow18)
============================================================

Build flow16 ended with three misses, each traced to its cause in the run
record "Rebuild after the lost machine": setup -0.080 ns in the functional
modes on IFFT arithmetic, shift -0.76 ns on scan enables behind two
sg13g2_buf_1 that an ECO stage sized with no wire, and removal -0.034 ns
at fast on the core reset synchroniser. Builds flow17 and flow18 keep
flow16's stages up to the third ECO stage (5_5_eco) and add two stages
after it. Slack is in ns at the slow corner unless a line names the fast
one.

Scratch sessions on flow16's final database
-------------------------------------------

The ideas were judged first in scratch sessions on flow16's 6_final.odb
with its slow-corner extraction, in the flow's mode (capture with scan_en
free), before any routing:

==========================================  ========  ===========
Step                                        WNS       TNS
==========================================  ========  ===========
routed, as signed off                       -0.76     -39.13
setup repair by sizing alone (21 cells)     -0.08     -0.69
launch registers up one tree level (3)      -0.07     -0.52
capture leaves delayed by a buffer (9)      +0.00     0.00
==========================================  ========  ===========

Sizing alone mends the scan_en tree, since on the extracted wires it sees
the 140 fF that the two sg13g2_buf_1 drive. It leaves the IFFT paths,
which are long arithmetic. Their launch register (u_synth/u_ifft/round_q)
is clocked 0.37 ns after the turn registers that capture them. Moving a
launch register ahead of its leaf buffer gains little (0.01 to 0.04 ns),
because the upper net's slower slew takes back most of the buffer's delay.
A sg13g2_buf_8 in front of a capture leaf whose registers have spare
slack at their outputs (0.18 to 1.9 ns) gains about 0.1 ns and closes the
functional paths.

Build flow17 (commit 8a6a11d)
-----------------------------

Stage 5_6_eco (slow, flow mode) sized 21 cells, moved 3 launch registers,
delayed 9 capture leaves, sized 31 more, and found no hold violation;
69 nets were routed again. The log of this stage was overwritten by the
next build, so its lines are those of the identical scratch session above.
Stage 5_7_eco (fast, func) read hold at -0.03 ns and inserted 2 hold
buffers. The finish was run by hand on a copy of 5_7_eco.odb, and
``signoff run signoff/sca.toml --only
lock,design,slack,clocks,electrical,routing,antenna`` on it (4 jobs)::

   PASS  antenna, electrical, routing, clocks
   OPEN  slack        81 of 84 items passed
     fail recovery/capture/slow: -0.54565 ns, rst_n to
          u_analysis/u_filter/active[250]/RESET_B; 3130 of 4364 endpoints miss
     fail setup/capture/slow: -0.5435 ns, rst_n to
          u_analysis/u_filter/u_active_gate/u_cell/GATE; 10 of 20371 endpoints miss
     fail setup/shift/slow: -0.084762 ns, scan_en to
          u_deskew/g_stage[52].sample_q[22]/SCE; 10 of 30162 endpoints miss
   figures: setup_slack_ns=-0.54565 hold_slack_ns=0.050082

Setup in func and mbist now passes, and so does the removal at fast. Two
new causes showed up. First, the fast hold stage put a 0.59 ns delay cell
(sg13g2_dlygate4sd3_1) at the rst_n port for the synchroniser's removal.
In func that port reaches only the synchroniser, but in capture it also
feeds the test-mode bypass to every reset pin, so 3,130 pins lost 0.6 ns
of recovery. The hold stages before routing keep hold buffers off those
nets, and the ECO stages did not. Second, the resized scan_en buffers were
routed again and the tree lost 0.09 ns against the estimate, which ended
0.009 ns above zero.

Build flow18 (commits 523acf5 and b028b65)
------------------------------------------

Two changes answer these. Sizing aims 0.15 ns above zero (523acf5), and
the ECO's hold repair leaves alone the nets from rst_n through its buffers
to the bypass multiplexer and the reset tree below it (b028b65), so that
the synchroniser's own branch takes the hold buffers.

Stage 5_6_eco ran with 523acf5: sizing resized 172 cells to -0.08 ns, 5
launch registers moved, 9 capture leaves were delayed, and 31 more cells
were resized, to an estimated ``wns max 0.00`` with hold at +0.10 ns and
no hold buffer; 529 nets were routed again in 29 minutes. An edit to the
script during the run made the session fail after it had written
5_6_eco.odb, so make was given ``-o build/flow/5_6_eco.odb`` for the
rest. The reset-net guard of b028b65 acts only on hold repair, and this
stage's hold repair found no violation, so the stage would come out the
same with b028b65. Stage 5_7_eco then ran with b028b65: hold at -0.06 ns
on 4 endpoints, 3 hold buffers.

The finish and the flow's own reports then read every mode at or above
zero (``worst slack max 0.02`` in func, mbist and capture, ``0.16`` in
shift at slow, ``worst slack min 0.05`` at fast).

Sign-off of flow18
------------------

``make -k -j4 signoff -o build/flow/5_6_eco.odb SIGNOFF_JOBS=8
FLOW_THREADS=4`` in the working checkout of b028b65, 21:37 to 23:15::

   PASS  lock, design, size, structure, bench, equiv, placement, antenna,
         crossings, coverage, power, parasitics, electrical, corners,
         grid, ir, lvs, rtl, macros, gatesim (22 of 22), exceptions,
         clocks, constrained, sdc, routing
   FAIL  slack        84 of 85 items passed
           fail pending/*: nothing fails under the pending row sca:slack: remove the row
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  drc          3 of 3 items passed, 5819 s (9 deck parts, no marker)
   PASS  goals        4 of 4 items passed
   PASS  faults       3 of 3 items passed
   FAIL  record       15 of 22 items passed
           fail setup_slack_ns: 0.017821, recorded as -2.4268 (within 0.14)
           fail hold_slack_ns: 0.05005, recorded as -0.7733 (within 0.14)
           fail power_mw: 133.79, recorded as 127.98 (within 2.56)
           and cell_area_um2, excepted_endpoints, synth_cells, wire_length_um
   sca-shift: PASS power (50.074 mW), PASS ir

Every timing item passes, so the slack row leaves signoff/pending. The
worst paths (runs/excerpts/flow18-func-worst-path.txt and
flow18-shift-worst-path.txt)::

   func, slow   +0.0178  u_synth/u_ifft/round_q[2] to turn_difference_q[17],
                         captured behind eco_capture_delay (sg13g2_buf_8, 0.096 ns)
   shift, slow  +0.1605  scan_en to u_deskew/g_stage[52].sample_q[22]/SCE,
                         fanout39117 and fanout39116 now sg13g2_buf_4
   hold, fast   +0.0501  every mode

=================================  ==============  ==============
Sign-off figure                    flow16          flow18
=================================  ==============  ==============
setup, func, mbist, capture, slow  -0.080 (18)     +0.018
setup, shift, slow                 -0.76 (131)     +0.161
removal, fast                      -0.034 (2)      met
recovery, capture, slow            met             met
hold, fast                         met             +0.050
electrical, clocks                 pass            pass
=================================  ==============  ==============

The own checks ran in the same make: floorplan 12 of 12, scan 15 of 15,
the shift simulation through all 32 chains of the final netlist, the
four-state runs on the RTL and the final netlist, starting utilisation
53.7%, hold buffers 1.09% (900), and the clock checks at slow and fast,
with the core_clk spread p1-p99 at 0.714 ns against 1.0 ns. ``make
views`` wrote and read back the hand-off views (axi_aclk forwarded
2.977 ns after core_clk at slow and 1.240 ns at fast).

Three ECO stages instead of five
--------------------------------

The five ECO stages take about three hours of a rebuild. A second
worktree, with changes that were not committed, tried a shorter chain on
flow16's detailed route (5_2_route.odb):
the first ECO stage as before (slow, the flow's mode, clock rebalancing,
slew, setup and hold repair), then the sizing and skew stage at slow and
the hold stage at fast, with FLOW_THREADS=8 beside the runs above. The
first stage read ``wns max -1.43`` routed and the sizing stage started at
-0.387 ns on its extraction, then::

   [INFO RSZ-0051] Resized 166 instances        (to -0.091 ns)
   [INFO FLW-0512] launch registers moved ahead of their leaf 4
   [INFO FLW-0514] capture leaves delayed 7
   [INFO RSZ-0032] Inserted 5 hold buffers      (at slow, scan data inputs)
   fast hold stage: -0.02 ns, 55 hold buffers

The finish of that chain reads ``wns max -0.01`` (tns -0.02) in func,
mbist and capture at slow, shift +0.18 ns and hold +0.05 ns at fast, in
the flow's own reports. It was not signed off. The chain is 10 ps short
where the five stages end 18 ps over, so the flow keeps five stages. Its
sizing stage ran before the reset guard of b028b65 (it inserted no hold
buffer on a reset net), and its hold stage after.

The ECO script of the first three stages now shares its placement and
routing steps with the last two (eco_route.tcl, commit 0ec5344). Stage
5_4_eco rerun with it in a scratch folder on flow16's 5_3_eco.odb
buffered the same six SRAM inputs and inserted the same 63 hold buffers as
the original stage.

The record check compares the run's main figures with runs/signoff.csv,
which still held those of the first routed block. After the slack row
left signoff/pending, ``signoff run signoff/sca.toml -D flow=build/flow
--only lock,design,size,slack,power,exceptions,routing,record --record``
renewed the file. In that run slack passed 84 of 84 items, and lock,
design, size, power, routing and exceptions passed (23:17 to 23:31).
cell_area_um2 kept its old value (1.30268e+06 against 1.3477e+06 now),
since none of the checks in that run measures it, so the record check
will fail on it until a whole run is recorded.

make's ir-maps step waits for the whole sign-off run, which failed on the
record, so scripts/ir_map.py drew the maps of doc/images/ir_flow18_*.png
by hand from the same run's voltage files, with the arguments that make
gives it.

Not run on flow18: `make signoff` from a clean checkout. The flow took
about 4.7 hours on flow16 before sign-off (the five ECO stages about three
of them), and sign-off 1.6 hours more, 97 minutes of it DRC.
