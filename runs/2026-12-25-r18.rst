Build r18: antenna diodes at the SRAM edges
===========================================

Read with the macros' own wiring, the GDS of 574089e (build r16's flow)
broke the kit's cumulative antenna limit of 200 (Ant.b) on six SRAM input
nets, with ratios of 224 to 251 on Metal4: store 0's A_ADDR[5], store 6's
A_BIST_ADDR[4], B_ADDR[1] and A_BIST_ADDR[0] and A_BIST_ADDR[7] of the
synthesis history, and A_ADDR[1] of the analysis history. That reading
counts a diode or a driver only from the metal level that joins it to the
gate. The kit's own antenna deck counts a diode for the whole net once any
level joins it, and OpenROAD's check_antennas sees an SRAM pin only
through the gate and Metal2 areas of its LEF, so neither showed them, nor
did sign-off's antenna class.

Changes
-------

- 031ef51: flow/diodes.tcl puts an sg13g2_antennanp beside each SRAM
  input and each cell input that an SRAM output drives (2,808 pins). The
  global route stage places them before routing and again after its
  repair; each routed ECO stage places them again where its buffers took
  an SRAM pin off its diode's net. scripts/antenna_check.sh makes the
  strict copy of the kit's deck at run time, checks its three edits, runs
  it, and scripts/antenna_report.py gives the verdict (fail over 220, or
  on any item of a rule without a ratio; 200 to 220 listed).
  ``make antenna-check`` runs it on the final GDS, ``make
  antenna-selftest`` (CI) on three small layouts, and
  scripts/check_edge_diodes.tcl (``make figures``) holds every such pin
  to a diode on its net within 30 um.
- f5221b2: the report reads the final DEF's indented component lines,
  so that each gate is named by its instance.

Self-test of the check
----------------------

``make antenna-selftest`` on the clean checkout of 031ef51 (the layouts
are made at run time from the kit's cells):

.. list-table::
   :header-rows: 1

   * - Layout
     - Strict check
     - Kit's own deck, run by hand on the same layouts
   * - inverter under 500 um2 of Metal2, no diode
     - fails, 2068.6 on Metal2
     - 12 items
   * - the same, diode joined by Metal2
     - passes, no item
     - no item
   * - the same, diode joined only by a Metal3 bridge
     - fails, 2049.6 on Metal2
     - no item

With PDK_ROOT pointed at a folder without the kit, all three cases fail
and the self-test fails. scripts/check_edge_diodes.tcl fails on the
placed database of build r17, which has no diodes yet (2,808 pins with no
diode on their net).

The build
---------

Build r17 ran ``make build/flow/4_hold.odb FLOW_THREADS=12`` on a clean
clone of 574089e into an empty build folder from 17:04 to 17:43. Its
stages are those of main at 031ef51, whose changes start at the global
route stage. A copy of that folder under a clean clone of 031ef51 then ran
``make -k -j4 signoff FLOW_THREADS=10 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record ANTENNA_THREADS=4`` from 17:45, keeping the stages
up to 4_hold by their checksums. Stages up to 4_hold therefore ran at 12
threads and the later ones at 10.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - 5_1_grt
     - 2,327 diodes placed before routing (2,808 pins; farthest 22.0 um
       of legalising), 142 more after the repair, which found 111 fanout
       violations that the diodes made and buffered them; overflow 0
       (runs/excerpts/r18-groute.txt); OpenROAD's antenna repair left 0
       nets
   * - 5_2_route
     - 0 router violations; 37 antenna nets for the ECO stages
   * - 5_3_eco to 5_10_eco
     - 153, 98, 101 and 9 diodes placed again by 5_3 to 5_6; 22 late
       clock branches re-hung by 5_3_eco, others with no earlier net
   * - 6_final
     - setup +0.09 ns at slow in func, mbist and capture and +0.16 ns in
       shift, hold +0.13 ns (flow timing reports); SRAM leads 1.236 to
       1.879 ns at slow; core_clk p1-p99 0.643 ns
       (runs/excerpts/r18-clocks.txt)

Antenna results (runs/excerpts/r18-antenna.txt,
runs/excerpts/r18-edge-diodes.txt):

- Strict check of 6_final.gds: the first make stopped after the deck
  (1,600 s) at its report, with "no placed components", since the final
  DEF indents its component lines (fixed in f5221b2). ``make
  antenna-check ANTENNA_THREADS=4`` at f5221b2 then ran the deck again
  (1,253 s) and passed. No gate is over 220. Two gates, both of one
  sg13g2_buf_1 (wire38029, a repeater of the global route stage's
  repair), read 200.3 on Metal3 and above, 0.15% over the limit of 200:
  listed as open. No SRAM pin and no gate driven by an SRAM is over the
  limit.
- Edge diodes on 6_final.odb: 2,808 pins, each with a diode on its net
  within 30 um (farthest 30.0 um). 83 nets have more than 8 loads with
  their diodes; sign-off counts antenna diodes as capacitance and not as
  fanout.

Sign-off
--------

- sca-shift: every class passed but clocks (``SIGNOFF FAIL sca-shift
  (not signed off): 28 passed; failed: clocks``). Port skew in shift at slow
  is 0.50748 ns against 0.5 ns: six write-data registers of store 2
  (write_data_q[13] to [18]) at 3.908 ns against a mean of 3.400 ns, 6
  of 9,081 port registers over (runs/excerpts/r18-port-skew.txt). The
  next latest, store 5's write data, stand at 3.865 ns. The six hang on
  clkbuf_leaf_37 of the analysis tree's register branch, at the end of
  a chain of sg13g2_buf_8 whose last wire runs 193 um up into the store
  2 channel; 5_3_eco read that branch 0.462 ns late and found no
  earlier net within its rules. Build r16 had 4 ps of margin here.
- sca: the first run was killed by the kernel for want of memory (two
  sign-off runs of 8 jobs each, the DRC decks, the antenna deck and the
  r17 flow at once). It ran again alone with ``make signoff-run SIGNOFF_JOBS=4
  SIGNOFF_FLAGS=--record`` from 20:16 and ended at 21:27 with ``SIGNOFF
  FAIL sca (not signed off): 29 passed; failed: clocks``, on the same
  port-skew item.
- Figures of both runs: setup +0.094287 ns at slow in func, mbist and
  capture, +0.162794 ns in shift; recovery in capture +0.34797 ns; hold
  +0.0369 ns at fast; IR drop 1.18% (14.1 mV) functional and 0.35% in
  shift; power 133.50 and 49.91 mW; DRC 3 of 3 with 0 violations, LVS
  11 of 11, routing 6 of 6, electrical 37 of 37, gatesim 24 of 24,
  mutants 27 of 30 and 18 of 20, 83,494 placed cells. The sign-off
  antenna class passes, as it did on build r16.

runs/signoff.csv keeps the figures of build r16, the last build that
signed off; the --record figures of this build are not committed.

The layout without the diodes
-----------------------------

Build r17 went on from its 4_hold with 574089e's flow (``make
build/flow/6_final.gds FLOW_THREADS=4``, at the same time as build r18),
and the committed antenna check of f5221b2 was run on its GDS by hand
with ANTENNA_THREADS=6 (runs/excerpts/r17-antenna.txt). It failed: 20
gates over the limit, 16 of them inside SRAMs. One gate pair of the
synthesis history macro read 235.3 on Metal4, over 220; the others read
200.0 to 215.8, at the SRAMs of stores 0, 4 and 5 and of both histories,
and at two sg13g2_buf_2 repeaters. Its stages after 4_hold ran at 4
threads, so its routes are not those of the layout in which the six nets
above were found, and its nets differ; the kind of fault is the same.

Open after this build
---------------------

- Port skew in shift at slow, 7.5 ps over on six registers (above).
- One sg13g2_buf_1 input at 200.3 under the strict antenna reading.
