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

The picture is build flow16 (ECO stages and finish of commit 347742c),
written by flow/images.tcl and reduced to 1000 pixels: the ten macros stand
along the north edge in facing pairs, and the data path runs west to east
below them.

## State

The design is not signed off. RTL freeze was declared at commit ec8705c.
The RTL changed once since, at commit d92c921, for review finding F2: each
store macro got its own write data and mask registers, with the same cycle
behaviour (Kopernik-SCA design review, Closure review). The outline that
the floorplan script holds is a core of 2632.8 x 1315.44 um in a die of
2663.52 x 1345.68 um, which is what 53% starting utilisation gave for the
scan netlist and its ten macros, twice as wide as tall (Kopernik-SCA
specification, Floorplan); the netlist starts at 53.7%. The block has ten
macros, not the twelve of the plan, because the taps per branch came out
at T = 2.

The newest figures come from build flow16 (run record "Rebuild after the
lost machine"). The machine that held builds flow13d, flow14 and flow15
was shut down while the previous work was handed in, and their databases
went with it; their figures stand as the runs recorded them. Build flow16
rebuilt the block from a clean clone: synthesis to detailed route with the
flow of commit 1a80192, then the three ECO stages and the finish with the
flow of commit 347742c, which adds the slow and fast corner extraction to
the ECO and a repeater at each SRAM input near its slew limit. Sign-off ran
on it for every check but DRC and the RTL-only ones, with the project's
own checks. Electrical and clocks pass there, and setup in the
functional modes is -0.080 ns. A new shift miss of -0.76 ns comes from
ECO buffers sized without their wire. The other rows still come from
build flow14 (flow of 31ef223 without its third ECO stage; run record
"Slew bound, clock rebalancing and the flow-mode ECO"). `make signoff`
has not run from a clean checkout in one piece, so there is no release.

## Targets and results

Rows that name flow16 come from two runs of `signoff run signoff/sca.toml
-D flow=build/flow` on build flow16 (commit 347742c), one `--only
lock,design,slack,clocks,electrical,routing,antenna` and one with every
check but bench, coverage, mutants, faults, drc, rebuilt, levels and
record and those of the first, from `signoff run signoff/sca-shift.toml
--only power,ir`, and from `make -k own-checks`. Other rows come
from `signoff run signoff/sca.toml -D flow=build/flow14 -j 6 --only ...`
(every check but drc, coverage, mutants, faults, rebuilt, levels and
record), `signoff run signoff/sca-shift.toml -D flow=build/flow14 --only
power,ir`, and the project's own checks on build flow14, unless the row
names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 7.0 ns, every mode, slow corner with 5% OCV | -0.080 ns in func, mbist and capture (18 of 20,375 endpoints), IFFT butterfly arithmetic (u_synth/u_ifft/turn_difference_q[17]); shift -0.76 ns on 131 scan enables behind ECO-inserted sg13g2_buf_1 fanout buffers; capture recovery met. flow15: -0.28 ns, shift -0.06 ns | sign-off slack, flow16 |
| Clock, hold | clean at slow and fast | hold clean in every mode; removal -0.034 ns at fast from rst_n to the core reset synchroniser (2 endpoints). flow15: hold +0.001 ns at fast | sign-off slack, flow16 |
| Port budgets | in 2.8 ns, out 3.5 ns, AXI 7.0 ns, TDR 22 ns, scan 4.0 ns | sdc, constrained and exceptions pass in every mode | sign-off, flow16 |
| Throughput | one sample in and out every cycle | 1000 samples per 1000 cycles | bench run test=workload |
| Latency | L0 at most 64 cycles, plus 32(D + F) | L0 = 48 cycles, F = 2 frames at T = 2 | bench run test=latency |
| Size | about 34,000 placed cells (estimate), T from 2 to 4 | T = 2; 57,078 logic cells, 79,474 placed cells | sign-off size, flow16 |
| Starting utilisation | 53% | 53.7% at the start of placement | scripts/check_utilisation.py and check_floorplan.py, flow16 |
| SRAM clock leads | 1.13 to 3.44 ns at slow (specification, Clock tree) | 1.18 to 1.98 ns, all ten inside | scripts/check_clock_tree.tcl on flow16's final database |
| Clock-pin slew | 150 ps at typical | 82.70 ps | sign-off clocks, flow16 |
| Port skew | port registers within 500 ps of the mean | passes in every mode; 0.438 ns in shift (u_analysis/u_filter/coefficient_q[1][8]) | sign-off clocks, flow16 (flow15: 0.528 ns in shift) |
| Clock tree spread | own bound: core_clk p1-p99 at most 1.0 ns at slow | 0.676 ns | scripts/check_clock_tree.tcl, flow16 (flow14: 0.562 ns) |
| Power | no target; the IR drop's load | 133.6 mW on the functional workload at typical, 50.0 mW in shift | sign-off power of sca and sca-shift, flow16 |
| IR drop | 2% per rail at 1.25 times either workload (limit 1.6% at the workload's power) | 1.11% (13.32 mV) functional at 133.6 mW, 0.34% (4.11 mV) shift at 50.0 mW, worst rail, five TopMetal1 feed points per rail; drop maps in doc/images/ir_flow16_*.png | sign-off ir of sca and sca-shift, flow16 |
| Grid, macros, LVS | every SRAM supply on the grid, VDD and VSS in one piece, every pin on its net | pass | sign-off grid, macros and lvs, flow16 |
| Routing, antenna | no router violation, no antenna | pass, pass | sign-off routing and antenna, flow16 and flow14 |
| DRC | kit decks clean | pass on flow13d (862 rules, no marker, NW.b1 included), the same placement, rows and grid; on flow14 three of nine deck parts had finished, each with no marker, when the session ended the run | sign-off drc, flow13d |
| Electrical | Liberty and SDC slew, capacitance, fanout | pass; worst SRAM input 0.548 ns against 0.5952 ns at slow (flow15: 13 pins over) | sign-off electrical, flow16 |
| Bench on the final netlist | every run passes, MBIST on every macro | 22 of 22 on the synthesised and final netlists | sign-off gatesim, flow16 |
| Shift and four-state on the final netlist | every chain flushes; no control output unknown after reset | pass, pass | scripts/shift_sim.sh and four_state.sh, flow16 and flow14 |
| Scan | groups at most 27%, chains within 2% | 25.00% each group, chains 282 to 283 (0.30%) | scripts/check_scan.py, flow16 |
| Hold buffers | under 8% of cell area | 1.09% (897 buffers) | scripts/check_hold_share.py, flow16 |
| Coverage | 90% of lines and branches | pass; 99.8% of lines and 99.7% of branches on the same RTL (d92c921) | sign-off coverage, CI run of a clean clone of 55d3223 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 16 of 20 | sign-off mutants, CI run of a clean clone of 55d3223 and build/helper-mut |

## Closed and open

Closed:
- Specification, interface, integration notes and the design review table.
- Bench on the RTL and on the synthesised and final netlists, with MBIST on
  every macro (flow16, 22 of 22); coverage; four-state run on the RTL and
  the final netlist; shift simulation through every chain.
- Scan stitching in the flow, with the chain description and the checks of
  group share and chain balance.
- Grid, macros, LVS, routing, antenna, gatesim (22 of 22) and IR of both
  workloads pass on flow16, with drop maps.
- DRC passes on flow13d, NW.b1 at the SRAM edges included.
- On flow16: electrical (slew, capacitance and fanout, SRAM inputs
  included); clock-pin slew and port skew in every mode; hold in every
  mode; capture recovery; SRAM leads inside the derived window; core_clk
  spread 0.676 ns; routing and antenna.
- The store read-select fan-in of flow13d (-0.93 ns): met on flow14.
- Equivalence, structure, crossings, placement, corners, parasitics, sdc,
  constrained, exceptions, size, power and rtl pass on flow16; goals on
  flow14 (on flow16 they were not judged, as the bench was not in that
  run).
- Hand-off views written and read back on flow16 (`make views`; axi_aclk
  forwarding 2.98 ns at slow and 1.24 ns at fast).
- Faults: the bench catches all three planted faults (sign-off faults 3 of 3
  at 203c213).

Open (each is in signoff/pending with its figure and cause):
- Setup -0.080 ns at slow in func, mbist and capture on 18 IFFT endpoints
  (flow16). Shift -0.76 ns on 131 scan enables: the ECO stages time the
  nets that their repairs create without wire, and left sg13g2_buf_1
  fanout buffers on the scan_en tree that drive up to 140 fF once routed.
  Removal -0.034 ns at fast from rst_n to the core reset synchroniser.
- Not run on flow16: DRC (last pass on flow13d, same placement, rows and
  grid).
- Mutants: 25 of 30 against 26. The five survivors change no port while the
  macros are fault-free; a second comparison of every port over four
  stimulus scenarios found no difference.
- Clock tree spread: met (0.676 ns on flow16), kept open until a
  clean-checkout `make signoff` runs the check.
- Tie cells: 5,512 in the closure netlist, one per constant pin.
- The timing models' output hold is optimistic (write_timing_model keeps
  one delay an arc); the integration notes send output hold to the
  netlist and SPEF.
- Release 1.0: no `make signoff` from a clean checkout yet, so no tag.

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
to the floorplan targets. A clean clone of commit 347742c passed all eight steps in 39
minutes with 2 threads (SIGNOFF_JOBS=2 FLOW_THREADS=2) while the machine
routed build flow16; e8fecae passed in 23 minutes with 8. `build/` may be a link to a folder elsewhere;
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
