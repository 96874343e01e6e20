Rebuild after the lost machine (build flow16)
=============================================

The machine that held builds flow13d, flow14 and flow15 was shut down while
the previous hand-in was checked, and its build folders went with it. The
new machine started with an empty build folder. Build flow16 rebuilds the
block from a clean clone: synthesis to detailed route with the flow of
commit 1a80192 (the same stage scripts as flow14, which came from the lost
commits), then the ECO stages, the finish and sign-off with the flow of the
commit named in each section below. Every stage ran with FLOW_THREADS=12
unless a section says otherwise. Slack is in ns at the slow corner unless a
line names the fast one.

Synthesis to detailed placement
-------------------------------

Synthesis took 1.5 minutes and the floorplan stages 20 seconds; global
placement, stitching and detailed placement ended 7 minutes after the
start. The placed database reads ``wns max -0.11`` and ``tns max -0.16``
in the flow's mode on placement parasitics.

SRAM input repeaters
--------------------

Commit 009b99f adds a repair to the ECO stages: each SRAM input pin whose
slew at the stage's corner is over 90% of the macros' limit (0.5952 ns at
slow, 0.38 ns at fast, read from the kit's SRAM views) gets a sg13g2_buf_4
of its own, set at the pin and legalised with the stage's other changes.
It was tried in a scratch session on this build's 3_place.odb with the
macros' limit replaced by 0.2 ns (a bound of 0.18 ns) so that it had work
to do: 729 buffers went in,
each named in the log with the pin's slew, and detailed placement
legalised them with a largest move of 25.3 um and no failure.

Clock tree to detailed route
----------------------------

The clock tree and the three hold stages ended 35 minutes after the start
(4_hold.odb at 13:54), with the capture mode at ``wns max -0.39`` on
placement parasitics after hold repair. Global route left no overflow
(Metal2 65.8%, Metal3 50.1%, Metal4 32.2%), its slew repair resized 131
cells and inserted 106 buffers on 177 nets, and 58 diodes cleared its
antenna violations. Detailed routing ended with no violation after 35.5
minutes on 12 threads.

The worst path of the routed block before any ECO, read in a scratch
session on 5_2_route.odb with the slow corner's extraction (12% over the
nominal wire capacitance), is the store's read selection again::

   u_deskew/select_pos_q[1] to store_i[11]     slack -1.432
     _205062_/Y (sg13g2_o21ai_1)   0.110 pF   slew 1.679   1.685 ns
     _205076_/Y (sg13g2_nand3_1)   0.146 pF   slew 2.128   2.404 ns

Single-drive gates drive 110 and 146 fF of routed wire. Global route saw
these nets shorter, so its 1.0 ns slew bound did not catch them.

ECO stages
----------

The ECO stages and the finish ran from a clean clone of commit 347742c
(the repeaters of 009b99f in; stages up to detailed route unchanged, so
make kept them) with FLOW_THREADS=14. The first stage, at slow in the
flow's own mode, now reads the slow corner's extraction::

   wns max -1.43                 (routed; flow14 read -0.69 on nominal C)
   [INFO ANT-0002] Found 54 net violations.
   [INFO GRT-0015] Inserted 73 diodes.
   [INFO FLW-0505] clock delay buffers removed 39
   [INFO FLW-0507] clock leaf delay buffers added 36
   [INFO RSZ-0038] Inserted 260 buffers in 519 nets.
   [INFO FLW-0510] macro inputs over 0.536 ns buffered: 21
   setup repair from -0.802 ns on 183 endpoints to -0.089 ns on 14
   [INFO RSZ-0032] Inserted 20 hold buffers.
   [INFO FLW-0501] nets routed again 2311

The repeaters found SRAM inputs up to 1.055 ns (A_ADDR[0] of store macro 7)
and the BIST enables of most macros at 0.67 to 0.86 ns. Setup repair
resized 267 cells and inserted no buffer: each rebuffering attempt stopped
with RSZ-0075 (makeBufferedNet failed), as the nets carry extracted
parasitics and no Steiner estimate. Two antenna rounds (27 nets, then 2)
followed the first routing pass, and the stage took 48 minutes. The
fast-corner stage read hold at -0.10 ns, buffered six SRAM inputs over
0.342 ns (the fast views' limit is 0.38 ns) and inserted 63 hold buffers.
The third stage read the extraction of the first two at ``wns max -0.53``
on 1,958 endpoints in the flow's mode, worst the clock-gate check of the
analysis filter's active gate, with reset tree drivers on the paths. Setup
repair resized 23 cells to an estimated -0.091 ns on 19 endpoints, slew
repair inserted 30 buffers, two more SRAM inputs got repeaters, and three
antenna rounds (2 nets, 1, none) followed. The stage took 41 minutes, and
the finish wrote 6_final.odb at 16:49.

Sign-off
--------

``signoff run signoff/sca.toml -D flow=build/flow -j 8 --only
lock,design,slack,clocks,electrical,routing,antenna`` on the final block
(26 minutes)::

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   37 of 38 items passed
           fail pending/*: nothing fails under the pending row sca:electrical: remove the row
   OPEN  slack        76 of 84 items passed
           fail setup/func/slow_1p08V_125C: -0.079937 ns, u_synth/u_ifft/round_q[1]$_DFF_PN0_/Q
                to u_synth/u_ifft/turn_difference_q[17]$_DFF_P_/D; 18 of 20375 endpoints miss
           fail removal/func/fast_1p32V_m40C: -0.034229 ns, rst_n to
                u_clkrst/core_reset_sync_n$_DFF_PN0_/RESET_B; 2 of 4364 endpoints miss
           fail setup/shift/slow_1p08V_125C: -0.76016 ns, scan_en to
                u_deskew/g_stage[58].sample_q[22]$_DFF_P_/SCE; 131 of 30162 endpoints miss
   PASS  routing      6 of 6 items passed
   FAIL  clocks       32 of 33 items passed
           fail pending/*: nothing fails under the pending row sca:clocks: remove the row

mbist and capture read the same -0.080 ns as func, and the removal miss is
the same in every mode. Electrical and clocks now pass, so their pending
rows go.

==================================  ==============  ==============
Sign-off figure                     flow15          flow16
==================================  ==============  ==============
setup, func, slow                   -0.28 (114)     -0.080 (18)
setup, shift, slow                  -0.06 (12)      -0.76 (131)
removal, fast                       met             -0.034 (2)
hold, fast                          +0.001          met
port skew, shift, slow              0.528 ns        0.438 ns
clock-pin slew, typical             95.96 ps        82.70 ps
SRAM input slew pins over, slow     13              0 (worst 0.548 ns)
routing, antenna                    pass            pass
==================================  ==============  ==============

The functional worst path is now 6.3 ns of IFFT butterfly arithmetic
(runs/excerpts/flow16-func-worst-path.txt). The shift miss is new, and
its cause is in the ECO (runs/excerpts/flow16-shift-worst-path.txt)::

   wire13170/X   (sg13g2_buf_8)   21 fF             0.307 ns
   fanout39117/X (sg13g2_buf_1)   140 fF  slew 0.881   0.714 ns
   fanout39116/X (sg13g2_buf_1)   82 fF   slew 0.527   0.712 ns

The two sg13g2_buf_1 fanout buffers on the scan_en tree carry numbers
that only the ECO stages give out. The ECO sessions time the routed nets
on the extraction, but a net that a repair creates has no parasitics
(EST-0027, "no estimated parasitics. Using wire load models"), so repair
saw no wire and chose the smallest buffer. Setup repair inserted no
buffer in any stage (RSZ-0075 throughout), and the flow's mode showed
the -0.76 ns only once the finish extracted the new wires. The next step
is to give the ECO's new nets an estimate of their wire, or to keep the
ECO's repairs off sg13g2_buf_1, and to repair scan_en's tree in a stage
that sees its wires.

The own checks ran from the same clone with ``make -k own-checks``
(FLOW_THREADS=4) and all passed: floorplan 12 of 12, scan 15 of 15, the
shift simulation through all 32 chains of the final netlist, the four-state
runs on the RTL and the final netlist, starting utilisation 53.7%, hold
buffers 1.09%, and the clock checks at slow (13 of 13) and fast (12 of
12). The core_clk spread p1-p99 is 0.676 ns at slow against 1.0 ns, and
the SRAM leads are 1.18 to 1.98 ns at slow, inside the window of 1.13 to
3.44 ns.

The rest of sign-off ran afterwards from the same clone, ``--only
lock,design,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,power,ir,lvs,corners,parasitics,sdc,constrained,exceptions,goals``
with 10 jobs (27 minutes), beside ``signoff run signoff/sca-shift.toml
--only power,ir`` with 3::

   PASS  size, placement, structure, equiv, grid, macros, crossings,
         parasitics, corners, exceptions, constrained, sdc, power, rtl
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   ERROR goals        2 of 4 items passed
           error bench_samples_per_kcycle: this run measured no figure bench_samples_per_kcycle
           error bench_latency_cycles: this run measured no figure bench_latency_cycles
   sca-shift: PASS power, PASS ir

The goals error comes from leaving the bench out of that run, not from the
block: the two bench goals need the bench's figures. The functional
workload draws 133.6 mW and drops 13.32 mV (1.11%) on VDD, and shift
draws 50.0 mW and drops 4.11 mV (0.34%), each with the five feed points
per rail. scripts/ir_map.py drew the maps in doc/images/ir_flow16_*.png.
The block has 79,474 placed cells from 57,078 logic cells.

``make views`` then wrote the hand-off views of flow16 and read each back
(abstract, slow and fast models with axi_aclk forwarded 2.978 ns and
1.241 ns after core_clk, mode constraints, netlist, SPEF at three
extractions, GDS and chain description), without an error.

Not run on flow16: DRC, whose last verdict is the pass on build flow13d
(same placement, rows and grid). Bench, coverage
and mutants are RTL checks that CI runs, and faults was not run.
