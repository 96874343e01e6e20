# Kopernik-SCA

Kopernik-SCA (level `sca`) is the fractional-bandwidth subchannel aggregator of
a transparent satellite payload processor, one of four per processor. It takes
32 subchannel slots from the analysis channelizer, deskews them by up to 128
frames, corrects their phase, rebuilds up to four carriers through an 8-point
IFFT and a polyphase synthesis filter, moves each carrier by a fractional
offset with an NCO, and splits it again onto the destination grid with a
polyphase analysis filter and an 8-point FFT. It is one flat block in IHP
SG13G2 at 7.0 ns (142.86 MHz), with an AXI4-Lite slave, MBIST on every macro,
a JTAG TDR segment and full scan.

![routed layout](doc/images/sca_routed.png)

The picture is build flow18 (finish of commit b028b65), written by
flow/images.tcl and reduced to 1000 pixels: the ten macros stand along the
north edge in facing pairs, and the data path runs west to east below
them.

## State

The design is not signed off and not released. Build flow20, a clean
clone of dd52907 built from an empty folder with `make -k -j4 signoff
FLOW_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`, passed every
sign-off check but slack: setup misses by 0.055 ns on 5 endpoints at slow
in func, mbist and capture (run record "Build flow20"). DRC, LVS, gatesim
(24 of 24), IR, electrical, clocks and mutants pass on it, and
runs/signoff.csv now holds its figures. The rows below that name flow18
are older figures. Review finding F11 (a PROTO_COMMIT write during the
done pulse) stays open as a rule for software. Release 1.0 has not been
made.

Commit 33c8542 makes the setup ECO stages buffer the drivers that the kit
offers in one size only (the sg13g2_o21ai_1 of flow20's worst path). The
release run of 991bbce, which carries that change, was started from a clean
clone with an empty build folder. Its pending setup row was taken out
because a release run allows nothing open. Until that run is recorded
here, flow20's setup miss of 0.055 ns is the latest sign-off figure.

The outline that the floorplan script holds is a core of 2632.8 x 1315.44
um in a die of 2663.52 x 1345.68 um, which is what 53% starting
utilisation gave for the scan netlist and its ten macros, twice as wide as
tall (Kopernik-SCA specification, Floorplan). The block has ten macros,
not the twelve of the plan, because the taps per branch came out at T = 2.

The layout figures below come from build flow18 (run record "Sizing and
clock-skew ECO stages"). It keeps build flow16 up to its third ECO stage
(synthesis to detailed route with the flow of commit 1a80192 from a clean
clone, ECO stages with 347742c) and adds two last ECO stages: sizing and
clock skew at slow with commit 523acf5, and hold at fast with the finish
of commit b028b65. Sign-off ran as `make -k -j4 signoff -o
build/flow/5_6_eco.odb SIGNOFF_JOBS=8 FLOW_THREADS=4` in the working
checkout of b028b65 (the `-o` keeps the sizing stage that ran with
523acf5; the rerun that b028b65 would ask for changes nothing, since that
stage's hold repair found no violation). Every timing check passes: setup
+0.018 ns at slow in func, mbist and capture, +0.161 ns in shift, hold
+0.050 ns at fast.

## Targets and results

Rows come from that sign-off run on build flow18 and the project's own
checks in it, unless the row names another run. The release rehearsal is
a clean clone of a27820e built from an empty folder, with flow18's RTL,
signed off with `--release` from d8fd93e (run record "ECO routing without
the tree's rules, and the release rehearsal").

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 7.0 ns, every mode, slow corner with 5% OCV | flow18: +0.018 ns in func, mbist and capture (IFFT, u_synth/u_ifft/round_q[2] to turn_difference_q[17]); +0.161 ns in shift; recovery met. Release rehearsal: -0.003 ns on 2 endpoints (u_synth/transform_q[8] to u_filter/product_q[0][29]), open | sign-off slack, flow18; release rehearsal |
| Clock, hold | clean at slow and fast | +0.050 ns at fast, +0.182 ns at slow, every mode; removal met. flow16: removal -0.034 ns | sign-off slack, flow18 |
| Port budgets | in 2.8 ns, out 3.5 ns, AXI 7.0 ns, TDR 22 ns, scan 4.0 ns | sdc, constrained and exceptions pass in every mode | sign-off, flow18 |
| Throughput | one sample in and out every cycle | 1000 samples per 1000 cycles | bench run test=workload |
| Latency | L0 at most 64 cycles, plus 32(D + F) | L0 = 48 cycles, F = 2 frames at T = 2 | bench run test=latency |
| Size | about 34,000 placed cells (estimate), T from 2 to 4 | T = 2; 57,078 logic cells (synthesis as flow16), 79,486 placed standard cells | sign-off size, flow18 |
| Starting utilisation | 53% | 53.7% at the start of placement | scripts/check_utilisation.py and check_floorplan.py, flow18 |
| SRAM clock leads | 1.13 to 3.44 ns at slow (specification, Clock tree) | 1.18 to 1.99 ns, all ten inside | scripts/check_clock_tree.tcl on flow18's final database |
| Clock-pin slew, port skew | 150 ps at typical; port registers within 500 ps of the mean | pass in every mode | sign-off clocks, flow18 |
| Clock tree spread | own bound: core_clk p1-p99 at most 1.0 ns at slow | 0.704 ns (flow18: 0.714 ns) | scripts/check_clock_tree.tcl, release rehearsal |
| Power | no target; the IR drop's load | 133.8 mW on the functional workload at typical (sum of sign-off's per-instance table), 50.1 mW in shift | sign-off power of sca and sca-shift, flow18 |
| IR drop | 2% per rail at 1.25 times either workload (limit 1.6% at the workload's power) | 1.11% (13.32 mV) functional, 0.34% (4.11 mV) in shift, worst rail, five TopMetal1 feed points per rail; drop maps in doc/images/ir_flow18_*.png | sign-off ir of sca and sca-shift, flow18 |
| Grid, macros, LVS | every SRAM supply on the grid, VDD and VSS in one piece, every pin on its net | pass | sign-off grid, macros and lvs, flow18 |
| Routing, antenna | no router violation, no antenna | pass, pass | sign-off routing and antenna, flow18 |
| DRC | kit decks clean | pass, no marker in any part of the kit's decks (9 parts, 97 minutes); the release rehearsal's main deck also clean (31 minutes) | sign-off drc, flow18; release rehearsal |
| Electrical | Liberty and SDC slew, capacitance, fanout | flow18: pass, SRAM inputs included. Release rehearsal: A_BIST_ADDR[2] of store macros 6 and 7 at 0.635 ns against 0.595 ns, open | sign-off electrical, flow18; release rehearsal |
| Bench on the final netlist | every run passes, MBIST on every macro | 24 of 24 on the synthesised and final netlists, with the macro models that plant faults | sign-off gatesim, release rehearsal (flow18: 22 of 22) |
| Shift and four-state on the final netlist | every chain flushes; no control output unknown after reset | pass, pass | scripts/shift_sim.sh and four_state.sh, flow18 |
| Scan | groups at most 27%, chains within 2% | 25.00% each group, chains 282 to 283 (0.30%) | scripts/check_scan.py, flow18 |
| Hold buffers | under 8% of cell area | 1.10% (905 buffers; flow18 1.09%) | scripts/check_hold_share.py, release rehearsal |
| Coverage | 90% of lines and branches | pass | sign-off coverage, flow18 run |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | sign-off mutants on the RTL of 2bf450b (flow18's run: 25 of 30) |

## Closed and open

Closed:
- Specification, interface, integration notes and the design review table.
- Timing in every mode and corner, with recovery and removal (flow18; the
  release rehearsal misses setup by 3.4 ps, see Open).
- Bench on the RTL and on the synthesised and final netlists, with MBIST on
  every macro and planted faults in the macro models (24 of 24 on the
  rehearsal); coverage; mutants (27 of 30 and 18 of 20); four-state run on
  the RTL and the final netlist; shift simulation through every chain.
- Scan stitching in the flow, with the chain description and the checks of
  group share and chain balance.
- Electrical, clocks, grid, macros, LVS, routing, antenna, gatesim and IR
  of both workloads pass on flow18, with drop maps.
- Equivalence, structure, crossings, placement, corners, parasitics, sdc,
  constrained, exceptions, size, power and rtl pass on flow18.
- Hand-off views written and read back on flow18 (`make views`; axi_aclk
  forwarding 2.977 ns at slow and 1.240 ns at fast).
- DRC passes on flow18, the kit's decks with no marker; faults 3 of 3;
  goals 4 of 4.

Open (the first three are rows of signoff/pending, with figure and cause):
- Setup on the release rehearsal: -0.003 ns on 2 endpoints at slow. The
  sizing stage ends on its estimate, and the hold stage after it reroutes
  without a last look at slow.
- Slew at two SRAM BIST address pins on the release rehearsal (0.635 ns
  against 0.595 ns), for the same reason.
- runs/signoff.csv holds flow16's cell area; a `--record` run renews it.
- The fixed MBIST RTL (2bf450b) has not been laid out yet.
- Release 1.0: not made. A release run is `make -k -j4 signoff
  FLOW_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` from a clean
  clone with an empty build folder, after a `--record` run of the same
  design. The rehearsal took 3 hours 12 minutes to the final database,
  while a second build shared the machine, and 40 minutes of sign-off.

Not in signoff/pending:
- Tie cells: 5,512 in the closure netlist, one per constant pin.
- The timing models' output hold is optimistic (write_timing_model keeps
  one delay an arc); the integration notes send output hold to the
  netlist and SPEF.

## Building and testing

The project needs the installed tools of the machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with the IHP SG13G2 platform
(`$FLOW_HOME`), the kit in `$PDK_ROOT/ihp-sg13g2`, Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, checks that the committed vectors are what the
generator writes, runs `signoff run signoff/sca.toml --only
lock,design,bench,coverage,mutants`, runs the four-state simulation on the
RTL, builds the flow through scan stitching and detailed placement, checks
the chain description against the stitched netlist, runs `signoff run
--early` on the placed database in every mode, and holds the placed design
to the floorplan targets. A clean clone of commit 6373902 passed all eight
steps in 26 minutes with 4 threads (SIGNOFF_JOBS=4 FLOW_THREADS=4) while the
machine ran sign-off on build flow18. `build/` may be a link to a folder elsewhere;
every stage reruns when the content of its inputs changes.

`make -k signoff` rebuilds the block from a clean checkout to GDS, runs the
sign-off command for both workloads (signoff/sca.toml and
signoff/sca-shift.toml) and the project's own checks, and writes the
hand-off views; it takes hours and runs outside CI. Other targets: `make
bench`, `make vectors`, `make place`, `make cts`, `make hold`, `make route`,
`make final`, `make views`, `make figures`, `make shift-sim`, `make
four-state` and `make four-state-netlist`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sca_pkg.sv` sets the taps per branch |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-true reference model, its tests and the vector generator |
| `tests/cases/` | Vectors generated by the model |
| `tests/faults/` | Deliberate faults that sign-off plants to see the bench fail |
| `tests/fourstate/`, `tests/scan/` | Four-state bench, and the shift simulation's cell model |
| `flow/` | Synthesis, constraints by mode, and the OpenROAD stages |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `scripts/` | Generators and the project's own checks |
| `doc/` | Specification, interface, integration notes and review table |
| `runs/` | Table of runs and a record of each run that decided something |
