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

The picture is the final block of release 1.0, written by flow/images.tcl
and reduced to 1000 pixels. The ten macros stand along the north edge in
facing pairs, and the data path runs west to east below them.

## State

Main is not signed off: build r19, the layout of main's current flow,
gives SIGNOFF PASS for sca (30 passed) and sca-shift (29 passed), but
the strict antenna check of its GDS fails.
One gate pair inside store 6's SRAM (u_deskew/g_bin[6]) reads 235.8 on
Metal4 against the limit of 200, over the 220 that may stand
(`make antenna-check`; Kopernik-SCA specification, Antennas). Its edge
diode stands within 30 um on the net, as on every SRAM edge pin, but the
strict reading counts Metal4 unless the diode joins at Metal4 or below.
The project signs a layout off only when both sign-off runs pass and
the project's own checks pass, this one among them.

Build r19 laid out main from a clean clone (`make -k -j4 signoff
FLOW_THREADS=10 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record
ANTENNA_THREADS=4`): the stages up to 5_2_route at 12 and 9 threads
with the inputs of every commit since 8c8f53d, the routed ECO stages
and 6_final at 1210fec, sign-off at 9227c31. Port skew, which build r18
missed by 7.5 ps, passes in every mode: 0.45545 ns in shift at slow by
sign-off (0.45415 in capture, 0.26193 in func and mbist). The routed ECO now moves a
late clock gate, or a late branch that no near net can take, to an
earlier net of its tree through delay buffers, and balances the tree a
second time in its third stage (run record "Build r19: port skew with the
SRAM edge diodes"). Setup is +0.1019 ns at slow in func, mbist and
capture and +0.1793 ns in shift, hold +0.0516 ns at fast, IR drop 1.19%
and 0.37%, power 135.24 and 50.35 mW, DRC 3 of 3 and LVS 11 of 11.
There is no signoff/pending: sign-off of build r19 has nothing open. Layout picture:
runs/excerpts/r19-routed.png.

Build r18 (031ef51) passed the strict antenna check and missed port
skew. Build r16 (c1b1d9d), before the edge diodes, had SIGNOFF PASS and
six SRAM input nets over the strict antenna limit. runs/signoff.csv
holds the figures of build r19's record run.

Main's RTL differs from release 1.0 by the F11 fix (9c90e59), operand
selects from registers (81bcc21), the turn of V1 from the bank words
(1efdc75), and the repairs of 108b03e and 6b11ce8. With those repairs a
complete frame no longer takes the cut mark of a frame cut a few cycles
later, and the TDR's start and status bits sit above the macro fields at
every T. CI also runs the TDR field bench at T = 2, 3 and 4 and checks
supply connectivity on the grid and placed databases (598ba60).

Release 1.0 (commit 991bbce, tag `v1.0`) stays the last tagged release;
its release run and views are described in run record "Release 1.0:
release run of 991bbce". The picture at the top is of that release.

The outline that the floorplan script holds is a core of 2632.8 x 1315.44
um in a die of 2663.52 x 1345.68 um. That is what 53% starting utilisation
gave for the scan netlist and its ten macros, twice as wide as tall
(Kopernik-SCA specification, Floorplan). The block has ten macros, not the
twelve of the first plan, because the taps per branch came out at T = 2.

## Targets and results

Every row comes from build r19 (clean clone; routed ECO stages and
6_final at 1210fec, sign-off with --record at 9227c31) and the
project's checks in the same make, unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 7.0 ns, every mode, slow corner with 5% OCV | +0.1019 ns in func, mbist and capture (u_phase/product_real[20]); +0.1793 ns in shift; recovery +0.1190 ns in capture | sign-off slack, build r19 |
| Clock, hold | clean at slow and fast | +0.0516 ns at fast in every mode; +0.137 ns at slow; removal met | sign-off slack, build r19 |
| Port budgets | in 2.8 ns, out 3.5 ns, AXI 7.0 ns, TDR 22 ns, scan 4.0 ns | sdc (43 of 43), constrained (33 of 33) and exceptions pass in every mode | sign-off, build r19 |
| Throughput | one sample in and out every cycle | 1000 samples per 1000 cycles | bench run test=workload, build r19 |
| Latency | L0 at most 64 cycles, plus 32(D + F) | L0 = 48 cycles, F = 2 frames at T = 2 | bench run test=latency, build r19 |
| Size | about 34,000 placed cells (estimate), T from 2 to 4 | T = 2; 57,854 cells by sign-off's count (buffers and ties aside), 9,084 registers, 83,826 placed standard cells, 1.377e6 um2 of cell area | sign-off size, build r19 |
| Starting utilisation | 53% | 53.8% at the start of placement | scripts/check_utilisation.py and check_floorplan.py, build r19 |
| SRAM clock leads | 1.13 to 3.44 ns at slow (specification, Clock tree) | 1.257 to 1.891 ns, all ten inside; at fast store 7's lead is 0.449 ns, under the 0.46 ns derived there (open, below) | scripts/check_clock_tree.tcl and flow clock report, build r19 |
| Clock-pin slew, port skew | 150 ps at typical; port registers within 500 ps of the mean | slew 102.84 ps worst; port skew 0.45545 ns in shift at slow, 0.45415 in capture, 0.26193 in func and mbist (clocks 32 of 32) | sign-off clocks, build r19 |
| Clock tree spread | own bound: core_clk p1-p99 at most 1.0 ns at slow | 0.728 ns | scripts/check_clock_tree.tcl, build r19 |
| Power | no target; the IR drop's load | 135.24 mW on the functional workload at typical, 50.35 mW in shift | sign-off power of sca and sca-shift, build r19 |
| IR drop | 2% per rail at 1.25 times either workload (limit 1.6% at the workload's power) | 1.19% (14.3 mV, VDD) functional, 0.37% (4.47 mV, VSS) in shift, five TopMetal1 feed points per rail | sign-off ir of sca and sca-shift, build r19; drop maps of the release in doc/images/ir_release_*.png |
| Grid, macros, LVS | every SRAM supply on the grid, VDD and VSS in one piece, every pin on its net | pass (grid 7 of 7, macros 11 of 11, lvs 11 of 11) | sign-off, build r19 |
| Routing, antenna | no router violation, no antenna | pass, pass (sign-off reads no wiring inside the SRAMs) | sign-off routing and antenna, build r19 |
| Antenna, strict reading of the GDS | kit's cumulative limit of 200 (Ant.b), a diode or driver counted from the metal that joins it; up to 220 may stand | **fails**: one gate pair inside store 6's SRAM at 235.8 on Metal4; no other gate over 200. Build r18 passed (one sg13g2_buf_1 at 200.3); build r17, without the diodes, failed with 20 gates over 200 | `make antenna-check`, builds r19, r18 and r17 |
| SRAM edge diodes | a diode beside each SRAM input and each input an SRAM output drives | 2,808 pins, each with a diode on its net within 30 um | scripts/check_edge_diodes.tcl, build r19 |
| DRC | kit decks clean | pass (3 of 3) with the kit's decks; the kit's extra rules were run on the release 1.0 layout only | sign-off drc, build r19; extra rules in the record run of release 1.0 |
| Electrical | Liberty and SDC slew, capacitance, fanout | pass (37 of 37), SRAM inputs included | sign-off electrical, build r19 |
| Bench on the final netlist | every run passes, MBIST on every macro | 24 of 24 on the synthesised and final netlists, with the macro models that plant faults | sign-off gatesim, build r19 |
| Shift and four-state on the final netlist | every chain flushes; no control output unknown after reset | pass, pass | scripts/shift_sim.sh and four_state.sh, build r19 |
| Scan | groups at most 27%, chains within 2% | 24.99 to 25.00% a group, chains 283 to 284 (0.23%) | scripts/check_scan.py, build r19 |
| Hold buffers | under 8% of cell area | 1.14% (958 delay cells and one buffer) | scripts/check_hold_share.py, build r19 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage, build r19 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | sign-off mutants, build r19 |
| Views | GDS, LEF, Liberty at slow and fast, netlist with chains, SPEF, SDC by mode | written and read back | `make views` in the make of build r19 |

## Closed and open

Closed:
- Port skew with the SRAM edge diodes (review finding F6 on main's
  current flow): 0.45545 ns in shift at slow on build r19, against
  0.50748 ns on build r18; clocks 32 of 32 for sca and sca-shift. The
  routed ECO moves a late clock gate, or a late branch that no net of its
  tree within 300 um can take, to an earlier net of its tree up to 1.5 mm
  away through delay buffers (1210fec), and balances the tree a second
  time in its third stage; the sizing stages keep their clock moves
  within 0.35 ns of the mean (run record "Build r19: port skew with the
  SRAM edge diodes").
- Closure on main's RTL: every sign-off class passed for sca and
  sca-shift with an empty pending list on build r16 (record run of
  f615308 on the build of c1b1d9d), before the edge diodes, and on build
  r19 (record run at 9227c31), with them; build r19 fails the project's
  strict antenna check (Open).
- The repairs of off-time starts, TDR fields and CI supply checks, in
  layouts with SIGNOFF PASS: close off-time starts (108b03e; the bench's cuts
  case fails on the RTL of e474eaf and passes on main), TDR fields at
  T = 4 (108b03e; `make tdr-fields` fails at T = 4 on the old RTL with
  30 misses and passes at T = 2, 3 and 4), and supply connectivity in CI
  (598ba60; the check passes on the grid and placed databases and fails,
  as CI requires, on the grid with the SRAM feed vias taken out).
- Review finding F11: the fix (9c90e59) is in the layouts of builds r16
  and r19, both with SIGNOFF PASS.
- Hand-off and release: release 1.0 with its views, final-netlist
  simulations, documents and release record.
- Review findings F1 to F10, each with its covering run in the design
  review.

Open:
- Main is not signed off: the strict antenna check fails on build r19.
  A gate pair inside store 6's SRAM reads 235.8 on Metal4 against 200
  (and 220 that may stand). The edge diode of each SRAM pin stands
  within 30 um on its net (2,808 pins), but the router may join it to
  the pin's wire only above Metal4, and the strict reading then counts
  the lower metal. Build r18 of the previous flow passed the same check;
  the flow does not yet make the diode join at the pin's own level. The
  SRAM input that the gate belongs to was not traced from the GDS.
- The routed ECO's second balancing pass moves late leaves by
  earlier_tree_net's rule, which counts the new wire but not what the
  added load costs the net's other branches. On build r19 it took the
  latest register from 0.398 to 0.478 ns after the mean by the flow's own
  reading (scripts/clock_window.tcl), and sign-off's port skew kept
  45 ps of margin.
- The SRAM clock lead of store 7 at fast is 0.449 ns, under the 0.46 ns
  that the specification derives from the SRAM input hold at fast (all
  ten slow leads are inside the slow window). Hold at the SRAM inputs is
  met at sign-off. The flow clock report holds the fast leads to the slow
  window and so marks all ten "outside"; scripts/check_clock_tree.tcl
  prints the leads but holds them to no window.
- Mutant survivors of build r19's draw (27 of 30, 18 of 20): `any_valid`
  inverted in sca_out (the inverted clear is made by the off-time frame
  that follows every cut frame, which carries the same tag and no valid
  window; no input that tells the two apart was found); read_pos_q of
  sca_deskew never reset; the synthesis history macro's A_CLK inverted;
  bit 0 of hold_q in sca_in inverted (control); start_previous stuck at
  1 in sca_mbist (control). The last four were not analysed on this
  build.
- The kit's extra DRC rules were run on the release 1.0 layout only.
- Release 1.0 does not carry the F11 fix or the repairs of 108b03e and
  598ba60; no release tag has been made of main.

Not in signoff/pending:
- Tie cells: one per constant pin.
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
lock,design,bench,coverage,mutants`, runs the TDR field bench at T = 2, 3
and 4, runs the four-state simulation on the RTL, builds the flow through
scan stitching and detailed placement, checks the chain description
against the stitched netlist, runs `signoff run --early` on the placed
database in every mode, and holds the placed design to the floorplan
targets. It then checks the supply connectivity of the grid and placed
databases with OpenROAD's `check_power_grid` on VDD and VSS (every supply
pin of every cell and macro on its net, the SRAM array supply included,
and no rail shape off the grid), and requires the same check to fail on a
copy of the grid with the SRAM feed vias taken out (`make supply-check`,
`make supply-break`). Last, it runs the self-test of the strict antenna
check on three small layouts that it makes from the kit's cells (`make
antenna-selftest`). A clean clone of commit 132d24c passed all twelve
steps in 1,273 s of step time (about 21 minutes, beside a sign-off run)
with an empty HOME and an empty build folder, at FLOW_THREADS=4 and
SIGNOFF_JOBS=4; the commits after it change only documents, run records
and excerpts. `build/` may be a link to a folder elsewhere; every stage
reruns when the content of its inputs changes.

`make -k signoff` rebuilds the block from a clean checkout to GDS, runs the
sign-off command for both workloads (signoff/sca.toml and
signoff/sca-shift.toml) and the project's own checks, the strict antenna
check of the GDS among them (about 27 minutes at 4 threads), and writes the
hand-off views; it takes hours and runs outside CI. Other targets: `make
bench`, `make vectors`, `make place`, `make cts`, `make hold`, `make route`,
`make final`, `make views`, `make figures`, `make tdr-fields`, `make
supply-check`, `make supply-break`, `make shift-sim`, `make
four-state`, `make four-state-netlist`, `make antenna-check`, `make
antenna-selftest` and `make clock-window` (the spread of the final
layout's register clock arrivals in shift; scripts/clock_window.tcl
reads any routed stage).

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
