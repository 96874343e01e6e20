Builds of the F11 fix: skew passes for the IFFT turn registers
==============================================================

Commit 9c90e59 fixes review finding F11 in the RTL (two flops and their
logic in sca_in, one new connection from each bank's copy report). The
bench's registers run on that RTL passes, with the new commit sweep, and
so do the other eleven runs, coverage (100% of lines and branches) and
mutants (27 of 30, 18 of 20 in control), in ``make function`` of
commit 0fe52dd. A clean clone of 9f41a58 passed the eight CI steps.

Build f11a: the flow of release 1.0 on the fixed RTL
----------------------------------------------------

A clean clone of 9c90e59 with an empty build folder ran ``make -k -j4
final FLOW_THREADS=12`` from 02:25. The RTL change moved placement enough
that the IFFT of the synthesis bank became the worst path, by more than
on release 1.0. The setup stages of that flow did not close it::

    5_5_eco  repair_timing final           -0.688 ns  u_synth/u_ifft/turn_sum_q[17]
    5_6_eco  [INFO FLW-0525] single-size drivers buffered 21
             [INFO FLW-0514] capture leaves delayed 9
             repair_timing final           -0.388 ns  u_synth/u_ifft/turn_sum_q[18]
    5_8_eco  [INFO FLW-0523] worst setup slack -0.436 ns    (routed)
             repair_timing final           -0.297 ns  after one more skew pass

The run was stopped in 5_8_eco, since it could not reach zero.

Cause
-----

The worst path at slow in func after 5_6_eco, read on its routed
database (flow/timing.tcl), starts at the IFFT round counter and ends at
the turn registers::

    Startpoint: u_synth/u_ifft/round_q[2]$_DFF_PN0_
    Endpoint: u_synth/u_ifft/turn_sum_q[17]$_DFF_P_
                              4.12    4.12   clock network delay (propagated)
                                     10.62   data arrival time
                              3.64   10.64   clock network delay (propagated)
                                     -0.44   slack (VIOLATED)

The data path is 6.5 ns of 38 cells: the round counter selects the
butterfly operands, the butterfly adds them, and the turn register adds
the real and imaginary parts again. Its launch clock arrives 0.48 ns
after its capture clock, while the turn registers have 1.0 to 1.8 ns
spare on their own outputs (FLW-0513). The skew step of the setup
stages takes one leaf level from the launch register and gives about
0.1 ns to the capture leaf once per stage, which is less than this path
needs.

Fix
---

The setup stages repeat the two skew steps, up to five passes, while any
of them still changes something (flow/eco_size.tcl, FLW-0526). Each pass
acts only on paths that still fail, and only where the launch register
has 0.3 ns spare at its inputs and the capture registers 0.15 ns after
them, as the first pass does.

A weakness of the step as committed: the pass condition reads
``sta::worst_slack -max``, which in 5_6_eco of build f11b printed
-4.167 ns after every pass, while the repair that follows began at
+0.002 ns and a fresh session on the same mode read -0.44 ns before the
passes. The cause of that figure was not looked into. The condition was
therefore always true, and the passes ran until nothing changed, which
the spare bounds limit. The printed figure is not the stage's slack.

Build f11b: the skew passes on the same placement
-------------------------------------------------

A clone of 9f41a58 with the step above took a copy of build f11a's
folder up to 5_5_eco, whose inputs are unchanged, and ran ``make -k -j4
final FLOW_THREADS=12`` from 06:29; the flow began again at 5_6_eco::

    5_6_eco  [INFO FLW-0526] skew pass 2: 10 changes
             [INFO FLW-0526] skew pass 3: 6 changes
             [INFO FLW-0526] skew pass 4: 3 changes
             [INFO FLW-0526] skew pass 5: 0 changes
             repair_timing final           +0.025 ns  u_analysis/u_fft/turn_difference_q[12]
    5_8_eco  [INFO FLW-0523] worst setup slack -0.104 ns    (routed)
             repair_timing final           +0.029 ns  u_synth/u_ifft/turn_difference_q[15]

=============================  ===================  ===================
Figure                         f11a (one pass)      f11b (passes)
=============================  ===================  ===================
5_6_eco repair, end            -0.388 ns            +0.025 ns
Capture leaves delayed, 5_6    9                    24
5_8_eco on arrival (routed)    -0.436 ns            -0.104 ns
5_8_eco repair, end            -0.297 ns            +0.029 ns
=============================  ===================  ===================

Result of f11b at final
-----------------------

The flow reached the final database at 07:31, with 5_9_eco (hold +0.050
ns) and 5_10_eco (shift hold +0.045 ns) writing the database as it came.
The flow's own timing of 6_final, which read +0.05 ns on release 1.0 as
sign-off did, reads::

    func     slow  worst slack max -0.12   worst slack min 0.10
    mbist    slow  worst slack max -0.12   worst slack min 0.10
    capture  slow  worst slack max -0.12   worst slack min 0.10
    shift    slow  worst slack max  0.16   worst slack min 0.10
    each mode at fast: hold +0.05 ns

Six endpoints are under zero, all turn registers of the synthesis
bank's IFFT, the worst turn_difference_q[15] at -0.12 ns
(runs/excerpts/f11b-func-setup-worst-path.txt). Its launch register,
u_synth/u_ifft/active_q, was moved up the clock tree by two passes and
now sees a clock slew of 0.26 ns, and its clock-to-output delay grew to
0.48 ns. Its clock arrives at 4.12 ns, as before the passes, so the
moves of the launch registers gained nothing once routed, and the
capture buffers gave less than 5_8_eco estimated on unrouted clock nets
(+0.029 ns there, -0.12 ns routed).

What follows from the two builds
--------------------------------

* The IFFT turn path is the block's critical path in every build:
  -0.055 ns on flow20, +0.052 ns on release 1.0, -0.44 and -0.12 ns on
  f11a and f11b after the ECO stages. Clock skew at the ECO stages
  recovers part of it, and the estimate of a skew move before its clock
  net is routed is optimistic by about 0.15 ns here.
* Moving a launch register to a higher clock net more than once costs
  slew that the move does not repay. Later passes should delay capture
  leaves only.
* The margin belongs in the RTL: the round counter of sca_dft8 selects
  the butterfly operands in the same cycle as the butterfly and the turn
  sum, 38 cells in 7.0 ns. Decoding the selects one cycle earlier into
  registers, or a register after the butterfly inside the latency bound,
  takes the counter off the path. That needs a new build and was not
  started in this session.

Sign-off of f11b: slack, clocks and electrical only
---------------------------------------------------

In a clean clone of 9ff1f13 whose build folder is f11b's, ``signoff run
signoff/sca.toml --only slack`` and ``--only clocks,electrical`` (each
with its own --out) read the final database::

    FAIL  slack        81 of 84 items passed, 285 s
    setup/func/slow_1p08V_125C | -0.11963 ns (at least 0),
      u_synth/u_ifft/active_q$_DFF_PN0_/Q to u_synth/u_ifft/turn_difference_q[15]$_DFF_P_/D;
      6 of 20396 endpoints miss, by 0.3783 ns in all
    (mbist and capture the same)
    figures: setup_slack_ns=-0.11963 hold_slack_ns=0.045208
    PASS  electrical   37 of 37 items passed, 394 s

The miss stands in signoff/pending with this figure.

The clocks check, run in the same way, fails too::

    FAIL  clocks       26 of 32 items passed, 858 s
    fail slew/func/typ_1p20V_25C: 173.55 ps (at most 150), u_synth/u_ifft/active_q$_DFF_PN0_/CLK; 1 of 9072 pins over
    (mbist, capture and shift the same)
    fail port_skew/capture/slow_1p08V_125C/core_clk: 0.57186 ns (at most 0.5),
      u_out/result_slot_q[4]$_DFF_PN0_/CLK at 4.282, mean 3.71; 8 of 4434 port registers over
    (shift the same)

The slew is that of the launch register that the passes moved twice. The
port registers' leaves were not touched by any ECO stage; the cause of
their late clock in this build was not analysed. Both stand in
signoff/pending.

No other sign-off check was run on f11b: not the bench on its netlists,
DRC, LVS, IR or the shift workload.
