Build flow20: clean build of dd52907 with a --record sign-off
=============================================================

We built the block from a clean clone of dd52907 with an empty build
folder, ``make -k -j4 signoff FLOW_THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record``, started at 09:34 and ended with sign-off a little
before 13:30 on the same machine. Both configurations end in SIGNOFF FAIL
on one class, slack, with every other check passing (DRC, LVS, gatesim 24
of 24, IR, electrical, clocks, antenna, mutants, goals)::

    FAIL  slack        81 of 84 items passed, 392 s
        fail setup/func/slow_1p08V_125C: -0.055151 ns (at least 0), u_analysis/u_fft/active_q$_DFF_PN0_/Q to u_analysis/u_fft/turn_difference_q[11]$_DFF_P_/D; 5 of 20391 endpoints miss, by 0.1837 ns in all
    SIGNOFF FAIL sca (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, record

The same three items (func, mbist and capture at slow) fail in sca-shift.
Hold is +0.0495 ns at fast. The worst path (runs/excerpts,
flow20-func-worst-path.txt) has an sg13g2_o21ai_1 driving 53.6 fF at
0.84 ns of slew. The last-look stage 5_8_eco found 31 violating endpoints,
resized 12 cells and stopped with RSZ-0062. Flow19, the same flow on the
same RTL, met setup by 0.0009 ns, so the result is not repeatable between
machines to within the margin we had.

The record renewed runs/signoff.csv from this run. The project's own
checks that ran passed (clock tree 12 of 12, shift simulation); the views
and drop maps were not made, since make stops them on a failed sign-off.

=========================  ==============  ===============
Figure                     flow19          flow20
=========================  ==============  ===============
Setup at slow, func        +0.0009 ns      -0.055 ns (5)
Hold at fast               +0.050 ns       +0.0495 ns
Cell area                  not recorded    1.34821e6 um2
Functional power           not recorded    132.7 mW
=========================  ==============  ===============
