Release 1.0 recorded, with the kit's extra DRC rules
====================================================

runs/signoff.csv still held the figures of build flow20 (setup -0.055 ns),
because a release run compares its figures with the record and cannot
write one. The release run passed that comparison, every figure being
within its tolerance, but the record did not describe the layout that was
released.

Run
---

In the clone of 991bbce that made the release run, with its build folder
as the release run left it, ``make -k -j2 signoff-run signoff-shift
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 FLOW_THREADS=12`` ran from 01:55 to
03:34 on 23 December. No flow stage ran again: the content of every
stage's inputs was unchanged. The sign-off command therefore judged the
same final database, GDS and netlists as the release run.

Without --release the command runs the kit's extra DRC rules, which it
leaves out of a release of over 10,000 cells. This run is the first on
the release layout with those rules.

Result
------

::

    PASS  drc          3 of 3 items passed, 5895 s
    SIGNOFF PASS sca-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sca: 30 passed; not applicable: frozen, rebuilt, levels, record

The deck ran 862 KLayout rules, against 590 in the release run, and every
report, the six of the extra rules included, holds no marker
(runs/excerpts/record-v1.0-drc.txt). The longest part of the extra rules
took 4,821 s. Density was not checked, as in every run: the block has no
fill, which the chip adds.

The figures written to runs/signoff.csv are those of the release run
within rounding: setup +0.0524 ns and hold +0.0497 ns, power 132.64 mW in
the functional workload and 49.63 mW in shift, cell area 1.34817e6 um2,
wire length 4.713e6 um.

=============================  ===================  ===================
Figure in runs/signoff.csv     before (flow20)      now (release 1.0)
=============================  ===================  ===================
setup_slack_ns                 -0.055151            0.052391
hold_slack_ns                  0.049543             0.049682
power_mw, sca                  132.684              132.638
power_mw, sca-shift            49.6563              49.6333
cell_area_um2                  1.34821e6            1.34817e6
wire_length_um                 4.71336e6            4.71323e6
=============================  ===================  ===================

The other fourteen figures of each configuration are unchanged.
