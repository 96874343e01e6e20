Build r19: port skew with the SRAM edge diodes
==============================================

Build r18 laid out the flow that puts an antenna diode at every SRAM edge
pin, and sign-off of it failed one item: port skew in shift at slow,
0.50748 ns against 0.5 ns, on six write-data registers of store 2. They
hung on a leaf of the analysis register tree that the routed wires made
0.46 ns late, and the first routed ECO stage found no earlier net of its
tree within 300 um to move it to. Build r16, before the diodes, had met
the same item with 4 ps to spare. This record follows the mend of the
routed ECO's clock balancing and the layout that it gave.

Figures marked "window" come from scripts/clock_window.tcl (committed
with this record): the core clock's register arrivals in shift at slow on
a stage's database and its extraction (the next stage's ``.before``
files), latest and earliest against their mean. They read about 5% wider
than sign-off: on build r18's final layout the window read +0.533 ns
where sign-off read 0.50748 ns.

Changes
-------

- 10a2873: a late branch that earlier_tree_net cannot move takes its
  input from an earlier net of its tree through sg13g2_buf_8 delay
  buffers (padded_tree_net, hang_on_pads); a clock gate whose registers
  all come late moves its clock input the same way; the third ECO stage
  (5_5_eco) balances the tree again; the sizing stages' clock moves keep
  registers within 0.35 ns of the mean (flow/clock_window.tcl).
- ebf3df6: nets that a clock gate drives take no load; gates move before
  branches; the padded search reaches 1.5 mm with a buffer each 500 um.
- 1210fec: the chains of a session are estimated at 0.15 ns a buffer and
  by their own estimate, since the timer reads their nets with no wire.

Attempts
--------

Each attempt ran the first routed ECO stage on a routed database and was
judged on the window of its extraction.

.. list-table::
   :header-rows: 1

   * - Flow
     - Database
     - Window after the first ECO stage
     - Cause of what was left
   * - 10a2873
     - build r18's 5_2_route, in a scratch build folder, 6 threads
     - +0.441 / -0.394 ns; 5 registers over 0.35 ns late, against 82
       with r18's own stage (+0.561 ns). After its 5_5_eco: +0.303 /
       -0.338 ns; after 5_6_eco: +0.309 / -0.340 ns
     - stage 27's deskew gate, whose own tree had no earlier net (the
       second pass moved the gate)
   * - 10a2873
     - build r19's 5_2_route
     - +1.201 ns, 261 registers over 0.45 ns
     - earlier_tree_net hung four capture leaves of store 5 and of
       store 2 on the output of their capture gate (an sg13g2_slgcp_1);
       the deskew stage gates in the west stood 0.4 to 0.8 ns late with
       no earlier net within 600 um
   * - ebf3df6
     - build r19's 5_2_route
     - +0.615 ns, 167 registers over 0.45 ns
     - gates hung on chains made moments before, which the timer read
       up to 0.45 ns early; routed, such chains took 0.17 to 0.22 ns a
       buffer
   * - 1210fec
     - build r19's 5_2_route
     - +0.374 / -0.465 ns
     - (this layout; below)

The two runs of r19 at 10a2873 and ebf3df6 were stopped during 5_4_eco.

The build
---------

A clean clone of 8c8f53d, with build/ linked to an empty folder, ran
``make -j2 route`` from about 22:37: FLOW_THREADS=12 up to 2_5_pdn, then, after
a restart in 3_gplace, FLOW_THREADS=9 up to 5_2_route (23:46). The stages
up to 5_2_route have the same inputs at every later commit of main. The
clone then followed main and ran ``make -k -j4 signoff FLOW_THREADS=10
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record ANTENNA_THREADS=4``: the routed
ECO stages and 6_final at 1210fec, the sign-off runs at 9227c31, which
differs from 1210fec only by taking the port-skew row out of
signoff/pending.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - 5_1_grt
     - 2,327 edge diodes before routing, 142 after the repair; overflow
       0 (runs/excerpts/r19-groute.txt)
   * - 5_3_eco
     - 31 delay buffers of the builder out, 23 clock gates and 37 leaves
       moved, 106 leaf delay buffers; window +0.374 / -0.465 ns
   * - 5_4_eco
     - fast hold; window +0.398 / -0.432 ns
   * - 5_5_eco
     - 8 delay buffers out, 2 gates and 30 leaves moved, 22 leaf delay
       buffers; window +0.478 / -0.365 ns, 81 registers over 0.45 ns late
   * - 5_6_eco to 5_10_eco
     - 2 launch registers moved ahead of their leaf and 2 capture leaves
       delayed, inside the 0.35 ns window; window after 5_7_eco +0.478 /
       -0.368 ns
   * - 6_final
     - flow timing report of func at slow: worst setup slack +0.10 ns,
       worst hold slack +0.14 ns; clock
       report: core_clk p1-p99 0.592 ns at slow, SRAM leads 1.257 to
       1.891 ns at slow, 0.449 to 0.774 ns at fast
       (runs/excerpts/r19-clocks.txt); window +0.478 / -0.368 ns at slow,
       +0.174 / -0.180 ns at fast (runs/excerpts/r19-window.txt)

The second balancing pass made the late side worse. It moved 30 leaves
that stood 0.31 to 0.42 ns late onto upper nets by earlier_tree_net's
rule, which counts the new wire to the moved leaf but not what the added
load costs the net's other branches. clkbuf_3_1_0 of the analysis
register tree took four more leaves, and the IFFT line registers below
its own branch, not moved, came out 0.478 ns after the mean (they stood
inside 0.40 ns before). This is listed as open.

Sign-off
--------

- ``SIGNOFF PASS sca: 30 passed; not applicable: frozen, rebuilt,
  levels, record`` and ``SIGNOFF PASS sca-shift: 29 passed; not
  applicable: frozen, rebuilt, levels, faults, record``, with no
  signoff/pending. Both ran at once, 4 jobs each, from 02:08 to 03:29.
- Port skew, core clock at slow: 0.45545 ns in shift
  (u_synth/u_ifft/line_im[1][9] at 3.819 ns, mean 3.364 ns), 0.45415 ns
  in capture, 0.26193 ns in func and mbist; clocks 32 of 32 in both
  runs (runs/excerpts/r19-port-skew.txt). Clock-pin slew 102.84 ps at
  typical.
- Setup +0.101897 ns at slow in func, mbist and capture
  (u_phase/sample_q_q[2] to u_phase/product_real[20]), +0.17926 ns in
  shift; recovery +0.11899 ns in capture; hold +0.051558 ns at fast.
- IR drop 1.19% (14.3 mV, VDD) functional and 0.37% (4.47 mV, VSS) in
  shift; power 135.24 and 50.35 mW at typical.
- DRC 3 of 3, LVS 11 of 11, routing 6 of 6, antenna 1 of 1, electrical
  37 of 37, gatesim 24 of 24, faults 3 of 3, mutants 27 of 30 and 18 of
  20, coverage 100% and 100%; 83,826 placed cells, 1.377e6 um2 of cell
  area. runs/signoff.csv holds the figures that --record wrote.

The project's own checks in the same make:

- ``make antenna-check`` fails (runs/excerpts/r19-antenna.txt): the deck
  ran in 1,432 s and found one gate pair inside store 6's SRAM
  (u_deskew/g_bin[6].u_sram/u_macro, at 1592.4 and 1594.2, 1025.4 um)
  at 235.8 on Metal4 against 200, over the 220 that may stand; the same
  gates are listed on Metal5 and both top metals. No other gate is over
  200. The make ended with ``Target 'signoff' not remade because of
  errors`` for this target alone.
- scripts/check_edge_diodes.tcl passes: 2,808 pins, each with a diode
  on its net within 30 um (runs/excerpts/r19-edge-diodes.txt). The
  diode is on the net, so the fault is in how the router joined it:
  the strict reading counts Metal4 unless the diode joins at Metal4 or
  below. The SRAM input that the gates belong to was not traced from
  the GDS.
- check_clock_tree.tcl, check_hold_share.py (1.14%, 958 delay cells and
  one sg13g2_buf_16), check_utilisation.py, check_floorplan.py,
  check_scan.py, shift_sim.sh, four_state.sh on the RTL and the final
  netlist, the supply checks and the views all pass.

Open after this build
---------------------

- The strict antenna check fails on store 6 (above); main is not
  signed off.
- The second balancing pass counts no load on the nets it hangs leaves
  on (above); sign-off's port skew kept 45 ps of margin.
- Store 7's SRAM clock lead at fast is 0.449 ns, under the 0.46 ns that
  the specification derives at fast.
