Slew bound, clock rebalancing and the flow-mode ECO (build flow14)
==================================================================

Build flow14 starts from build flow13's hold-stage database (RTL of commit
d92c921, flow of 45fa6cb to the hold stage, every earlier stage held with
``make -o``) and runs global route, detailed route, both ECO stages and
the finish with the flow of commit 31ef223 (without its third ECO stage and corner extraction, see below), on 8
threads. Slack is in ns at the slow corner unless a line names the fast
one. Before the build, each change was tried in scratch sessions on build
flow13's databases, as below.

The commits that this record first named did not land: the machine was
shut down while their hand-in was checked, and the build folders went with
it. Their content was committed again unchanged as ba1aa4e (bench),
31ef223 (flow) and bdebcd7 (drop maps), and the record names those. Build
flow14 ran the flow of 31ef223 without its third ECO stage and without the
slow and fast corner extraction, which were written after it; build flow15
ran the third stage on nominal-capacitance parasitics. Neither build
exists any more; the figures below are as read from them then.

Shift run from the third random start on the final netlist
-----------------------------------------------------------

Sign-off's gatesim on flow13d failed one run: "BENCH FAIL shift: STATUS
0x00000020 after the return to functional mode, expected 0". Bit 5 of
STATUS is the MBIST aborted flag. The MBIST sequencer sets it when the
TDR's request is already up in its first synchronised sample after the
core's reset, as the specification says (Clocks and resets). The bench
left test mode through rst_n alone, so the TDR domain kept the pattern
that the shift had left in it.

A probe build of sign-off's flattened netlist (same Verilator command, a
copy of the bench printing the TDR request flop, named ``tdr_request`` in
the netlist's comment, before and after the reset) read::

   seed 1   tdr_request before reset 0, at release 0   BENCH PASS
   seed 2   tdr_request before reset 0, at release 0   BENCH PASS
   seed 3   tdr_request before reset 1, at release 1   BENCH FAIL shift: STATUS 0x00000020 ...
   seed 3, tdr_rst_n pulsed with rst_n: before reset 1, at release 0   BENCH PASS

The synthesised netlist has no chains, so its shift leaves the TDR flops
as they were; the first routed block's chain order happened to leave the
flop at 0. Commit ba1aa4e makes the bench leave test mode through both
resets, releasing tdr_rst_n before rst_n, and the integration notes (Scan)
now say so. The bench passes on the RTL (15 of 15 runs, 65 s).

Store read-select fan-in
------------------------

At placement parasitics (build flow13's hold-stage database), the worst
path into store_i[9] met by 0.07 ns, but one sg13g2_o21ai_1 drove 60 fF at
0.92 ns of slew and one sg13g2_nand3_1 85 fF at 1.22 ns (1.39 ns of delay).
Neither cell comes in a second size (the Liberty footprints o21ai and
nand3 hold one cell each), so repair could not upsize them, and at the
routed stage their wires had grown to 111 to 143 fF (sign-off -0.93 ns).

Global route does not show it. The same endpoint at global-route
parasitics, func mode (scratch sessions on each build's 5_1_grt.odb):

==============================  ============  ============
store_i[9] setup                flow13        flow14
==============================  ============  ============
slack                           +0.399        +0.536
func WNS / TNS (core_clk)       -0.55 / -58.19  -0.55 / -57.75
==============================  ============  ============

The slew bound of 1.0 ns that commit 31ef223 sets at global route
repaired 178 nets (134 resized cells, 116 buffers) but moved this path
little, since its slews at global route were 0.70 to 0.78 ns. The cells
that drive the read-select wires at more than a nanosecond of slew show up
only on the extracted wires, so the ECO stage sets its own bound of
0.9 ns. In a scratch run of the ECO stage on flow13's routed database
(the stage's script up to the detailed router), repair_design with that
bound found 522 slew violations and inserted 396 buffers in 526 nets.

Clock rebalancing on extracted wires
------------------------------------

The tree's delay buffers were chosen on placement parasitics. On flow13's
extracted wires, in the flow's own mode, whole branches came out late
against the mean of all 9,080 registers (3.598 ns): the scan group 1
register branch (885 registers) by 0.242 ns behind two delay buffers in
series, and four smaller branches by 0.19 to 0.28 ns. Group 1 launches
the read-select registers, so the lateness cost the read-select path
setup as well as the shift port skew (the analysis filter coefficient
registers, 0.672 ns after the mean). Commit 31ef223 removes delay buffers
from the bottom of such chains while a branch's mean stays more than half
a buffer's delay after the mean of all registers; chains that reach an
SRAM clock pin are left. Commit 31ef223 adds the converse for leaves more
than 0.35 ns ahead of the mean.

Scratch run of the ECO stage's script on flow13's routed database, up to
the detailed router::

   [INFO FLW-0505] clock delay buffers removed 38
   [INFO FLW-0507] clock leaf delay buffers added 30

==========================================  ============  ============
flow mode, slow, flow13's extraction        before        after removal
==========================================  ============  ============
setup WNS / TNS                             -0.91 / -8.27  -0.70 / -10.12
hold WNS / TNS                              -0.05 / -0.17  -0.05 / -0.09
==========================================  ============  ============

(After the removal the changed clock nets keep the parasitics extracted
before it, so these figures are estimates.) With the slew bound, the setup
repair of the same scratch run started from -0.261 ns on 36 endpoints and
ended at -0.033 ns on 4, on placement estimates for the new nets.

Antennas in the ECO
-------------------

The route stage leaves antenna violations that its global-route diodes did
not foresee (61 nets on flow13), and the ECO stage used to find them after
its first detailed route and spend a round of the router on each batch of
diodes (63, 4 and 2 nets on flow13, about 25 minutes a round). The ECO
stage now gives them diodes before its first routing pass (98 diodes for
the 61 nets in the scratch run).

Drop maps
---------

scripts/ir_map.py draws a rail's node voltages from sign-off's IR results,
the worst drop in each pixel, with the five feed points of the
configuration as white squares; ``make ir-maps`` draws both workloads as
part of ``make signoff``. The maps of flow13d (doc/images/ir_flow13d_*.png)
read the same worst drops as sign-off: 13.31 mV on VDD at the analysis
history macro for the functional workload, 4.09 mV on VDD and 4.11 mV on
VSS for the shift workload. The script stops on an unexpected header or an
unreadable line (tried on two bad files).

DRC of flow13d
--------------

``signoff run signoff/sca.toml -D flow=build/flow13d -j 4 --only drc``
ran the kit's decks on flow13d's GDS in 7,605 s::

   pass gds/wires 0 shapes of the database are missing from the GDS
   pass gds/cells 0 cells differ between the GDS and the database
   pass deck ran 862 KLayout rules; markers in .../flow13d-drc/drc
   fail pending/* nothing fails under the pending row sca:drc: remove the row

Every deck part's report database is empty, NW.b1 included, so the row
stops 3 um short of the SRAMs (commit f907f92) cleared the 568 markers of
the first routed block. The pending row is removed. The run notes that
density was not checked and that the SRAMs are black boxes, checked by the
kit, not inside.

Surviving mutants
-----------------

The five survivors (signoff/pending, sca:mutants:all) were driven once
more, outside the project's bench: a copy of the bench with extra
stimulus, built on each mutated netlist of a mutants run
(``--only lock,design,mutants``, 25 of 30 as before), logged every output
port each core cycle. The scenarios were 24 TDR-started runs with masks
0x000, 0x3DF and 0x100 at shifting phases and AXI-started runs; frames of
1 to 6 and 35 cycles with 34 MBIST runs moving the lock through every
phase of the free-running counters; 40 rst_n pulses at different phases;
and a random mix. Counters in the unmutated build show that each mutant's
mechanism fired (131 same-cycle read and write pairs on one word of the
analysis history macro, 31 TDR launches leaving macro 5 out, 25 resets with
a cut-frame flag set). Every mutant's port trace matched the unmutated
one over 7,000 to 30,000 valid samples per scenario, so no bench run was
added and the row's reasons stand. The bench passed unchanged (15 of 15).

Build flow14
------------

Global route with the 1.0 ns slew bound repaired 178 nets, inserted 86
diodes for 266 antenna violations, and left no overflow. The detailed route
ended with no violation after 80 minutes on 8 threads. The first ECO stage,
on the routed database in the flow's own mode::

   wns max -0.69                 (routed, flow13: -0.91)
   [INFO ANT-0002] Found 63 net violations.
   [INFO GRT-0015] Inserted 108 diodes.
   [INFO FLW-0507] clock leaf delay buffers added 30
   [INFO FLW-0505] clock delay buffers removed 39
   [INFO FLW-0503] clock buffer clkbuf_1_0_0_u_analysis/u_filter/active_clock split: 16 loads, 8 to clock_split_0
   [INFO RSZ-0038] Inserted 240 buffers in 357 nets.
   setup repair from -0.290 ns on 23 endpoints to -0.051 ns on 2
   [INFO FLW-0501] nets routed again 1387

Its first routing pass left 35 antenna nets of its own, which one round
cleared; the stage took 70 minutes. The fast-corner stage found 68 hold
misses (worst -0.05 ns), inserted 67 hold buffers and routed 142 nets
again, with one antenna round.

The stage script was edited while that second stage ran (a third stage
was being added), and OpenROAD read the changed file past its last
command: the stage stopped with "invalid command name" after it had
written 5_4_eco.odb. The database was complete, since write_db was its last
command, and the finish ran from it with every earlier stage held by
``make -o``. Scripts of a running stage are no longer edited.

Sign-off of flow14 (``--only`` every check but drc, coverage, mutants,
faults, rebuilt, levels and record; 22 passed)::

   fail setup/func/slow_1p08V_125C -0.80897 ns (at least 0), u_deskew/read_pos_q[3]$_DFF_PN0_/Q to u_deskew/g_bin[4].write_data_q[21]$_DFF_P_/D; 212 of 20375 endpoints miss, by 45.05 ns in all
   fail recovery/capture/slow_1p08V_125C -0.4738 ns (at least 0), rst_n to u_analysis/u_filter/active[249]$_DFF_PN0_/RESET_B; 2021 of 4364 endpoints miss, by 235.2 ns in all
   fail setup/shift/slow_1p08V_125C -0.051408 ns (at least 0), scan_en to u_regs/g_proto[10].g_lane[0].u_synth_gate/u_cell/SCE; 9 of 30162 endpoints miss, by 0.3254 ns in all
   fail port_skew/shift/slow_1p08V_125C/core_clk 0.53436 ns (at most 0.5), u_analysis/u_filter/coefficient_q[1][4]$_DFF_P_/CLK at 4.014, mean 3.48; 10 of 9065 port registers over
   fail slew/func/slow_1p08V_125C 20 pins over; worst u_deskew/g_bin[4].u_sram/u_macro/A_BIST_ADDR[1] 1.023 ns (at most 0.5952), ...
   fail pending/*: nothing fails under the pending row sca:gatesim: remove the row

=====================================  ===============  ===============
Sign-off figure                        flow13d          flow14
=====================================  ===============  ===============
setup, func, slow                      -0.93 (289)      -0.81 (212)
setup, shift, slow                     -0.15            -0.05
recovery, capture, slow                met              -0.47
hold, fast                             -0.02 (21)       +0.044
capacitance and fanout pins over       10 and 2         0 and 0
slew pins over, slow                   24               20 (SRAM inputs)
port skew, func / shift                0.507 / 0.672    met / 0.534
gatesim                                21 of 22         22 of 22
IR drop, functional                    1.11%            1.11%
=====================================  ===============  ===============

The store read-select fan-in, worst on flow13d, now has +0.43 ns in the
flow's report. The new worst path runs from u_deskew/read_pos_q[3] through
sg13g2_buf_1 fanout buffers that the first ECO stage inserted, timed there
on estimated wires; their extracted wires are longer, and sign-off's slow
corner takes 12% more wire capacitance than the flow's nominal extraction
(``*C_UNIT 1.12 PF`` in sign-off's slow SPEF, 0.88 at fast, the same
extraction rules and via resistances otherwise). The flow's own report of
the same database read -0.41 ns. Commit 31ef223 makes the ECO extraction
write those two corner copies, and 31ef223 adds a third ECO stage that
repairs setup at slow once more. The capture recovery miss is new: the
clock rebalancing moved the analysis filter's branches earlier, and the
rst_n budget counts from the mean arrival register.

Own checks on flow14: floorplan 12 of 12, scan 15 of 15 (groups 25.00%,
chains 282 to 283), starting utilisation 53.7%, hold buffers 1.09% (901),
clock tree 13 of 13 (core_clk p1-p99 0.562 ns at slow, SRAM leads 1.31 to
1.98 ns), shift simulation pass, four-state run on the final netlist pass,
and ``make views`` wrote and read back every view.

Build flow15: the third ECO stage
---------------------------------

Build flow15 is flow14's second-stage database run through the third ECO
stage of commit 31ef223 (slow corner, flow mode, slew, setup and hold on
the extraction of the first two stages; nominal wire capacitance, since the
corner SPEFs came after it started) and the finish, on 6 threads::

   wns max -0.41 / tns max -128.01      (flow mode, extracted, before repair)
   [INFO RSZ-0038] Inserted 19 buffers in 57 nets.
   setup repair from -0.411 ns to -0.046 ns, 1,638 endpoints to 2
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0501] nets routed again 180

with one antenna round (7 nets, 13 diodes). The flow's report of the final
database reads -0.05 ns at slow in func and capture, shift clean, hold
+0.03 ns at fast. Sign-off (``--only
lock,design,slack,clocks,electrical,routing,antenna``, with its own slow
corner capacitance):

=====================================  ===============  ===============
Sign-off figure                        flow14           flow15
=====================================  ===============  ===============
setup, func, slow                      -0.81 (212)      -0.28 (114)
recovery, capture, slow                -0.47 (2,021)    met
setup, shift, slow                     -0.05 (9)        -0.06 (12)
hold, fast                             +0.044           +0.001
port skew, shift                       0.534 (10)       0.528 (10)
slew pins over, slow / typical         20 / 3           13 / 0
routing, antenna                       pass             pass
=====================================  ===============  ===============

The worst path is now arithmetic: u_phase/sample_i_q[7] to
u_phase/product_imaginary[23], 6 ns of multiplier logic between a group 0
launch and a group 2 capture, ending on a sg13g2_nand2_2 that drives
115 fF. Gatesim, lvs, drc, ir and the own checks were not run on flow15,
so flow14 stays the build of the README's full figures.

DRC of flow14 was started with 3 jobs and had finished three of its nine
deck parts (extra1, extra2 and extra4), each with no marker, when this
record was written; it has no verdict.

The SRAM input slews were looked at once more on flow15's final database,
in the flow's own report (nominal wire capacitance), which still shows
four of them, worst store macro 7's A_ADDR[4] at 0.70 ns against 0.595 ns.
Its net is driven by a sg13g2_buf_2 with 0.52 ns at its output and 162 fF
of load, most of it wire to the macro pin. repair_design did not touch it,
apparently because it judged the net by the driver's slew; a repeater
beside each SRAM input near the limit is left to write.
