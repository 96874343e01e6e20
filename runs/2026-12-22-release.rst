Release 1.0: release run of 991bbce
===================================

Build flow20 missed setup by 0.055 ns on five endpoints at slow (run record
"Build flow20: clean build of dd52907 with a --record sign-off"). Its worst
path had an sg13g2_o21ai_1 driving 53.6 fF of routed wire at 0.84 ns of
slew. The kit has the o21ai in one size only, so the sizing stages could
not make that driver stronger, and 5_8_eco stopped with RSZ-0062 after 12
resizes.

Fix
---

Commit 33c8542 adds a step to both setup stages (5_6_eco and 5_8_eco) of
flow/eco_size.tcl. After the first sizing pass, every driver on a path
within the 0.15 ns margin whose master has no larger size in the kit, and
whose output slews slower than 0.35 ns, gets an sg13g2_buf_4 beside it that
takes over all its loads. The session keeps the extracted wire on the
driver's net and times the new net with none, so the estimate for the
driver is the routed delay or worse. A smoke test on a placed database
(flow mode, estimated wires) buffered 13 such drivers. The first version
crashed in PathExpanded because a pin query searched again while the path
ends were still in use, so the step now reads every path's pins before it
asks anything else.

Run
---

We cloned 991bbce (33c8542 with the pending setup row taken out, since
--release allows nothing open) into an empty folder and ran ``make -k -j4
signoff FLOW_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` from
20:19. The flow reached the final database at about 00:00 and both sign-off runs
ended at about 00:50 on 23 December. The views, their read-back checks and
the drop maps followed, and make ended with status 0.

The ECO stages of this run::

    5_6_eco  [INFO FLW-0525] single-size drivers buffered 17
    5_8_eco  [INFO FLW-0523] worst setup slack 0.052 ns
             [INFO FLW-0519] nothing to repair: the database is written as it came
    5_9_eco  [INFO FLW-0523] worst hold slack 0.050 ns
    5_10_eco [INFO FLW-0523] worst hold slack -0.066 ns    (shift, fast; 4 nets routed again)

Result
------

Both configurations end in SIGNOFF PASS with the release bars, and the
record check compares every figure with runs/signoff.csv (22 of 22)::

    PASS  slack        84 of 84 items passed, 935 s
    PASS  drc          3 of 3 items passed, 2000 s
    PASS  lvs          11 of 11 items passed, 2014 s
    SIGNOFF PASS sca-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sca: 31 passed; not applicable: frozen, rebuilt, levels

The worst setup path at slow now ends at u_analysis/u_fft/turn_sum_q[16]
(+0.0524 ns), and the turn_difference path that failed on flow20 is no
longer the worst. The worst paths of each mode, the congestion at global
route and the drop maps are in runs/excerpts (release-*.txt) and
doc/images (ir_release_*.png). The project's own checks passed in the same
make: the floorplan check (12 of 12), the scan check (15 of 15), the shift
simulation through every chain, the four-state run on the RTL and on the
final netlist, the clock tree check (core_clk p1-p99 spread 0.591 ns at
slow, SRAM leads 1.52 to 2.29 ns) and the hold-buffer share (1.50%). The
views were written and read back (sca_fast.lib with 245 ports as in
sca.lef and 161 AXI arc sets, sca.gds at 2663.52 x 1345.68 um).

The kit's extra DRC rules were not run. The sign-off command leaves them out
of a release of over 10,000 cells and says so in its log.

=============================  ===================  ===================
Figure                         flow20 (dd52907)     release (991bbce)
=============================  ===================  ===================
Setup at slow, func            -0.0552 ns (5)       +0.0524 ns
Setup at slow, shift           not recorded         +0.1742 ns
Hold at fast                   +0.0495 ns           +0.0497 ns
5_8_eco on arrival (routed)    -0.176 ns            +0.052 ns
Placed standard cells          not recorded         78,996
Cell area                      1.34821e6 um2        1.34817e6 um2
Functional power (typical)     132.68 mW            132.64 mW
Shift power (typical)          49.66 mW             49.63 mW
IR drop, functional, worst     not recorded         1.19% (14.32 mV, VDD)
IR drop, shift, worst          not recorded         0.34% (4.09 mV, VSS)
Verdict                        SIGNOFF FAIL         SIGNOFF PASS
=============================  ===================  ===================

Commit 991bbce is tagged v1.0.
