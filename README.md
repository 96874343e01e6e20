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

The picture is the first routed block (flow of commit 43a5532), written by
flow/images.tcl and reduced to 1000 pixels: the ten macros stand along the
north edge in facing pairs, and the data path runs west to east below them.

## State

The design is not signed off. RTL freeze was declared at commit ec8705c.
The RTL changed once since, at commit d92c921, for review finding F2: each
store macro got its own write data and mask registers, with the same cycle
behaviour (Kopernik-SCA design review, Closure review). The outline that
the floorplan script holds is a core of 2633.28 x 1315.44 um (5486 sites
by 348 rows) in a die of 2663.52 x 1345.68 um, which is what 53% starting
utilisation gave for the scan netlist and its ten macros, twice as wide as
tall (Kopernik-SCA specification, Floorplan); the new netlist starts at
53.7%. The block has ten macros, not the twelve of the plan, because the
taps per branch came out at T = 2.

The first routed block (flow of commit 43a5532) has been through the whole
sign-off run in all four modes; its misses are listed in signoff/pending
and in the run record "First routed block and whole sign-off", and the
table below gives its figures. The closure build that followed has reached
the clock tree and hold stages with the fixes of review findings F1 to F9
and has no routed block yet (see Closure build below).

## Targets and results

Figures from the first routed block come from `signoff run signoff/sca.toml`
on the database of the flow at commit 43a5532 (build/signoff/sca), unless the
row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 7.0 ns, every mode, slow corner with 5% OCV | -2.43 ns in func, mbist and capture (452 endpoints in func); shift -1.30 ns (scan_en to the clock gates' test enables); rst_n recovery -0.20 ns in capture | sign-off slack, first routed block |
| Clock, hold | clean at slow and fast | -0.77 ns slow, -0.41 ns fast, at the inputs of the late-clocked store macro 4 | sign-off slack, first routed block |
| Port budgets | in 2.8 ns, out 3.5 ns, AXI 7.0 ns, TDR 22 ns, scan 4.0 ns | sdc, constrained and exceptions pass in every mode; scan_out[6] misses by 0.02 ns in capture | sign-off, first routed block |
| Throughput | one sample in and out every cycle | 1000 samples per 1000 cycles | bench run test=workload |
| Latency | L0 at most 64 cycles, plus 32(D + F) | L0 = 48 cycles, F = 2 frames at T = 2 | bench run test=latency |
| Size | about 34,000 placed cells (estimate), T from 2 to 4 | T = 2; 55,818 cells after scan replacement, 77,417 in the routed block | sign-off size, run records |
| Starting utilisation | 53% | 53.01% at the start of placement | scripts/check_utilisation.py on 2_5_pdn.odb |
| Scan groups and chains | no shift edge over 27% of scan flops, chains within 2% | groups of 25.03, 24.99, 24.99 and 24.99%, chains of 276 to 277 flops (0.23%) | flow/stitch.tcl, scripts/check_scan.py |
| Shift simulation | every chain | PASS through all 32 chains on the final netlist | scripts/shift_sim.sh on the first routed block |
| Hold buffers | under 8% of cell area | 1.79% | scripts/check_hold_share.py on the first routed block |
| Power | no target; the IR drop's load | 128 mW on the full-scale workload at typical | sign-off power, first routed block |
| IR drop | 2% per rail at 1.25 times either workload (limit 1.6% at the workload's power) | not measured: the SRAM supplies float in that grid, so neither rail is in one piece | sign-off ir, first routed block |
| MBIST on the final netlist | passes on every macro | gatesim 22 of 22, with both MBIST runs, on the synthesised and the final netlist | sign-off gatesim, first routed block |
| Four-state control outputs | none unknown after reset | PASS on the RTL and on the final netlist | scripts/four_state.sh |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | sign-off coverage, first routed block |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 16 of 20 | sign-off mutants (open, see signoff/pending) |
| DRC, LVS | kit decks clean | DRC: 568 NW.b1 markers where rows end 1 um from the SRAMs' channel edges. LVS: every net matches but VDD and VSS, which are in 11 pieces | sign-off drc and lvs, first routed block |
| Routing | no router violation, no antenna | 0 router violations, no open or short; 95 nets over the antenna ratio | sign-off routing and antenna, first routed block |
| Clock tree | own bounds: core_clk p1-p99 at most 1.0 ns at slow | 1.106 ns (0.842 ns at placement parasitics); insertion 3.83 ns mean at slow, 1.67 ns at fast | scripts/check_clock_tree.tcl, first routed block |

## Closure build

The flow now gives each SRAM clock a buffer of its own on the tree net that
sets its lead, derived in the specification as 1.13 to 3.44 ns with a
2.0 ns target; delays the leaf clock nets that run more than 0.3 ns ahead
of the mean; keeps the shift-phase counter on the leaves; gives the clock
gates' test enables their own scan_en branch; builds the reset tree below
the test-mode bypass by clustering; places the write registers and the tie
cells beside their SRAM pins and loads; stops the rows 3 um from the SRAMs
for NW.b1; and repairs slew at both corners after routing. At placement
parasitics the builds gave:

| Figure | First routed block flow | Closure build |
|---|---|---|
| core_clk p1-p99 spread after the tree, slow | 0.869 ns | 0.777 ns (flow5) |
| SRAM leads after the tree | -0.54 to 1.22 ns (9e220a0) | 1.18 to 2.19 ns, all ten inside the window (flow10) |
| Setup in func after hold | -0.10 ns (43a5532) | -0.33 ns, IFFT turn sums (flow10) |
| Capture after hold, slow | -0.41 ns (9e220a0) | -0.45 ns at a clock gate enable; rst_n recovery +0.09 ns (flow10) |
| Hold after repair, fast / slow | +0.05 / +0.06 ns (9e220a0) | +0.04 / +0.05 ns (flow10) |
| Global route | no overflow | 291 overflows, stopped (flow5); no overflow in 1 minute, 21% less wire (flow10) |

Build flow5 (RTL d92c921, flow f907f92) stopped in global routing with
overflow over the end macros, which came from tie cells set down on the far
side of those macros from their pins. With the ties beside their loads,
the clustered reset tree and the chain removal, build flow10 (flow of
96b6767, 8 threads) reached global routing without overflow and detailed
routing with 0 violations after 13 iterations (58 minutes); its post-route
ECO, GDS and sign-off run are the next steps. None of these changes has a
sign-off run yet. The run record
"Closure build" gives the reports.

## Closed and open

Closed:
- Specification, interface, integration notes and the design review table.
- Bench on the RTL and on the synthesised and final netlists, with MBIST on
  every macro; coverage; shift simulation through all 32 chains on the final
  netlist; four-state run on the RTL and the final netlist.
- Scan stitching in the flow, with the chain description and the checks of
  group share and chain balance.
- Clock tree with the group, AXI and TDR clocks at the root; hold repaired in
  one session per corner; routed with no router violation; GDS streamed
  from the final database; hand-off views (`make views`).
- Equivalence, RTL match, structure, crossings, placement, routing, sdc,
  constraints and exceptions pass in sign-off on the first routed block.
- Faults: the bench catches all three planted faults, among them a read
  fault in one store macro and one in the analysis history macro, which
  MBIST reports as exactly that macro (sign-off faults 3 of 3 at 203c213).
- Review findings F1 to F9 each have a fix in the flow, RTL, bench or views;
  their covering runs are listed in the design review.

Open (each is in signoff/pending with its figure and cause):
- No routed block of the closure flow yet, so every fix above still waits
  for its sign-off figures: grid, macros and LVS (SRAM supplies floating in
  the first routed block; fixed in pdn.tcl at 57618e4), IR drop of both
  workloads (derived as 15.9 mV VDD and 17.0 mV VSS at 1.25 x 128 mW against
  24 mV, scripts/grid_drop.py), slack, electrical limits, port skew and
  clock slew, antennas, and DRC (568 NW.b1 on the first routed block).
- Mutants: 25 of 30 against 26. The five survivors change no port while the
  macros are fault-free; the new masked TDR runs and the planted faults of
  one macro at a time did not move the figure.
- Clock tree spread 1.106 ns on the first routed block against the
  project's own bound of 1.0 ns (0.777 ns after the closure build's tree).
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
to the floorplan targets. A clean clone of commit e8fecae passed all eight
steps in 23 minutes with 8 threads. `build/` may be a link to a folder elsewhere;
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
