Build s13: operand selects from registers, and the routed clock-slew repair
============================================================================

Commit 81bcc21 decodes the butterfly's operand selects of sca_dft8 a cycle
early into registers and stops the later skew passes of the setup ECO
stage from moving launch registers. ``make function`` on that commit:
bench 16 of 16 (latency L0 = 48 cycles, unchanged), coverage 100% of lines
and branches, mutants 27 of 30 and 18 of 20 in control.

A clean clone of 81bcc21 ran ``make final FLOW_THREADS=12`` from an empty
build folder, 09:04 to 12:22 (198 minutes).

Stage figures
-------------

Read from the stage logs (``wns max`` at each stage's end) and the flow's
6_final timing reports::

    3_place    -0.72 ns   u_deskew/select_pos_q[0] -> store_i[11]
    4_cts      -0.09 ns   (release 1.0: -0.43)
    4_hold     -0.11 ns   (release 1.0: -0.39)
    5_1_grt    -0.74 ns   overflow 0 (release 1.0: -0.86)
    5_2_route  0 router violations
    6_final    setup +0.03 ns at slow in func, mbist and capture,
               +0.15 in shift; hold +0.03 ns at fast (capture, shift)

At 3_place the repair had reached +0.006 ns, and then the channel rule
moved 32 logic cells of the deskew read multiplexer out of the pin channels
with no repair after them (FLW-0304), which left -0.72 ns; the tree stage's
repair closed it.

The IFFT path at global route
-----------------------------

The decode saved less than planned. At global route (flow/timing.tcl on
5_1_grt) the turn registers still missed by 0.40 ns: the data path from
the select register (named pass_two_write[3] by synthesis) is 6.25 ns, and
the gated clock of the turn registers arrives 0.69 ns before that of the
select register::

    Startpoint: u_synth/u_ifft/pass_two_write[3]$_DFF_PN0_
    Endpoint: u_synth/u_ifft/turn_difference_q[18]$_DFF_P_
                              3.80    3.80   clock network delay (propagated)
                                     10.05   data arrival time
                              3.11   10.11   clock network delay (propagated)
                                     -0.40   slack (VIOLATED)

The butterfly's carry and the turn's carry stay in series. Branch
``turn-from-bank`` (commit 78f725d, not on main) takes the turn of V1 from
the four minus-bank words in one sum instead; bench 16 of 16, and a sign
flipped in the new sum fails 11 of 16 runs. Its flow through the tree
(FLOW_THREADS=3) read 0.00 ns at 3_place and -0.14 ns at 4_cts, with no
IFFT endpoint among the failing ones (the worst is the phase stage's
product_imaginary).

Clock slew on the routed wires
------------------------------

The flow's clock report of the first 6_final read 297.7 ps at slow and
184.5 ps at fast at u_deskew/g_bin[3].write_data_q[8]/CLK. ``signoff run
--only clocks`` on that database gave 228.92 ps at typical against 150 ps,
in every mode. The tree builder had hung that register straight on an
upper net of the analysis tree, clknet_5_12_0, 393 um from its driver,
from 4_cts on; the tree stage's slew repair reads placement parasitics and
passed it.

Fix (flow/eco_size.tcl, uncommitted when the run was made, committed with
this record): the first sizing stage reads every clock pin on the extracted
wires and buffers the pins over 140 ps at slow (FLW-0527, FLW-0528). The
5_6_eco to 6_final stages ran again on the same database, 12:46 to 13:16.
They buffered eight groups::

    [INFO FLW-0527] clock net clknet_5_12_0_u_analysis\/clk_regs: 1 pins up to 297.7 ps, 393 um from the driver, buffered
    [INFO FLW-0528] clock-pin groups over 140 ps buffered: 8

After them the flow's clock report reads 138.8 ps at slow and 56.6 ps at
fast as the worst clock pin, none over 150 ps. 5_8_eco read +0.067 ns of
setup at slow, and 5_9 and 5_10 read +0.050 and +0.033 ns of hold at fast;
all three left the database as it came. Sign-off was not run on this
database.

Port skew
---------

``signoff run --only clocks`` on the first 6_final (excerpt
runs/excerpts/s13-clocks.txt) failed port skew in
func and mbist (0.63937 ns, 2 of 113), capture (0.65825 ns, 18 of 4446 port registers) and
shift (0.6917 ns, 81 of 9079), against 0.5 ns. The clock arrivals at slow
(own session, 6_final parasitics) put all 81 late registers of shift on
twelve leaves of the analysis tree, each below a clock_slew_* buffer that
the tree stage adds for slew before it balances the leaves, at 4.19 to
4.32 ns against a mean of 3.655 ns. The balancing delays early leaves to
within 0.15 ns of the mean and leaves late ones as they are. The flow's
clock report gives the same picture: the latest register is 0.48 ns after
the mean on release 1.0, 0.60 ns on f11b, 0.73 ns on s13 before the rerun
and 0.80 ns after it, and 0.745 ns already at 4_cts of the turn-from-bank
branch. The fix belongs in the tree stage (late branches under the slew
buffers), and needs a new tree; it was not made in this session.
