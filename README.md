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

The picture is build flow13d (flow of commit 55d3223, see State), written
by flow/images.tcl and reduced to 1000 pixels: the ten macros stand along
the north edge in facing pairs, and the data path runs west to east below
them.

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
sign-off run in all four modes; its misses are listed in the run record
"First routed block and whole sign-off". The closure flow has since routed
two blocks from one placement of the new netlist (run record "Routed
closure builds"): build flow12 (flow of 6569948) and build flow13 (flow of
45fa6cb, with the clock-pin slew repair, the reset's logic inputs off the
reset tree and hold buffers moved to the scan branch). Each went through
the first post-route ECO stage (slow corner, capture: slew, setup, hold,
antenna rounds) with the extraction fix of 55d3223, and was taken to GDS
from that stage's database (builds flow12d and flow13d); the second ECO
stage (fast corner, hold) was left out for time. The sign-off figures of
these two databases stand in the table below; `make signoff` from a clean
checkout, which runs both ECO stages, has not been run on this flow.

## Targets and results

Figures of the closure flow come from `signoff run signoff/sca.toml -D
flow=build/flow13d --only ...` (every check but drc, coverage, mutants,
faults, rebuilt, levels and record) on build flow13d, with the flow of
commit 55d3223, unless the row names another run. Build flow13d is the
database of the first post-route ECO stage taken to GDS, so it lacks the
fast-corner hold ECO that the flow runs after it (see State).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 7.0 ns, every mode, slow corner with 5% OCV | -0.93 ns in func, mbist and capture (289 of 20,375 endpoints in func), the store read-select fan-in (u_deskew/select_pos_q[0] to store_i[9]); shift -0.15 ns, scan_en to 12 clock-gate test enables | sign-off slack, flow13d |
| Clock, hold | clean at slow and fast | -0.02 ns at fast on 21 scan data inputs, the stage that repairs them left out; clean at slow | sign-off slack, flow13d |
| Port budgets | in 2.8 ns, out 3.5 ns, AXI 7.0 ns, TDR 22 ns, scan 4.0 ns | sdc, constrained and exceptions pass in every mode | sign-off, flow13d |
| Throughput | one sample in and out every cycle | 1000 samples per 1000 cycles | bench run test=workload |
| Latency | L0 at most 64 cycles, plus 32(D + F) | L0 = 48 cycles, F = 2 frames at T = 2 | bench run test=latency |
| Size | about 34,000 placed cells (estimate), T from 2 to 4 | T = 2; 57,090 cells after scan replacement | sign-off size, run records |
| Starting utilisation | 53% | 53.7% at the start of placement | scripts/check_floorplan.py, closure build |
| SRAM clock leads | 1.13 to 3.44 ns at slow (specification, Clock tree) | 1.28 to 2.16 ns, all ten inside | flow/clocks.tcl on flow13d's final database |
| Clock-pin slew | 150 ps at typical | 98.3 ps at typical (sign-off); 141.8 ps worst at slow, 0 pins over 150 ps (flow/clocks.tcl) | sign-off clocks and flow/clocks.tcl, flow13d |
| Clock-pin slew and port skew (sign-off clocks) | 150 ps at typical; port registers within 500 ps of the mean | slew passes in every mode; port skew 0.507 ns in func and mbist (1 of 114 registers), 0.672 ns in shift (29 of 9,065) | sign-off clocks, flow13d |
| Clock tree spread | own bound: core_clk p1-p99 at most 1.0 ns at slow | 0.709 ns | flow/clocks.tcl on flow13d's final database |
| Power | no target; the IR drop's load | 133.7 mW on the functional workload, 49.9 mW on the shift workload, at typical | sign-off power, flow13d (sca and sca-shift) |
| IR drop | 2% per rail at 1.25 times either workload (limit 1.6% at the workload's power) | 1.11% (13.3 mV) functional, 0.34% (4.1 mV) shift, worst rail, five TopMetal1 feed points per rail | sign-off ir of sca and sca-shift, flow13d, after the feed points were regenerated |
| Grid and macros | every SRAM supply on the grid, VDD and VSS in one piece | pass | sign-off grid and macros, flow12d and flow13d |
| LVS | every pin and port on its net | pass | sign-off lvs, flow12d and flow13d |
| Routing, antenna | no router violation, no antenna | pass, pass | sign-off routing and antenna, flow12d and flow13d |
| Electrical | Liberty and SDC slew, capacitance, fanout | 24 slew and 10 capacitance pins over at slow, fanout 16 on two clock buffers | sign-off electrical, flow13d |
| MBIST and bench on the final netlist | passes on every macro | 21 of 22: MBIST passes; the shift run from the third random start fails on the final netlist (cause not found) | sign-off gatesim, flow13d |
| Coverage | 90% of lines and branches | pass; 99.8% of lines and 99.7% of branches on the same RTL (d92c921) | sign-off coverage, CI run of a clean clone of 55d3223 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 16 of 20 | sign-off mutants, CI run of a clean clone of 55d3223 |
| DRC | kit decks clean | no verdict yet: on flow12d eight of the deck's nine parts had finished with no marker (NW.b1 among them) when the run record was written; first routed block 568 NW.b1 | sign-off drc, flow12d (unfinished) |

## Closed and open

Closed:
- Specification, interface, integration notes and the design review table.
- Bench on the RTL and on the synthesised and final netlists, with MBIST on
  every macro; coverage; four-state run on the RTL.
- Scan stitching in the flow, with the chain description and the checks of
  group share and chain balance.
- The grid reaches every SRAM supply and each rail is in one piece: sign-off
  grid, macros and lvs pass on builds flow12d and flow13d.
- IR drop of both workloads within the limit on flow13d: 1.11% functional,
  0.34% shift.
- Routing and antenna pass on flow12d and flow13d (the antenna rounds of
  the ECO stage took flow13 from 63 nets to none).
- SRAM clocks: every lead inside the derived window after routing, and no
  clock pin over 150 ps at slow (flow13d); core_clk p1-p99 0.709 ns, inside
  the project's 1.0 ns bound.
- Equivalence, structure, crossings, placement, corners and parasitics pass
  on flow13d.
- Faults: the bench catches all three planted faults (sign-off faults 3 of 3
  at 203c213).

Open (each is in signoff/pending with its figure and cause):
- Setup: -0.93 ns on the store read-select fan-in, whose small cells drive
  the wires across the strips (review finding F3); shift -0.15 ns from
  scan_en to 12 clock-gate test enables.
- Hold: -0.02 ns at fast on 21 scan data inputs, because flow13d leaves out
  the fast-corner ECO stage.
- Electrical: 24 slew and 10 capacitance pins over at slow, fanout 16 on
  two clock buffers of the analysis filter's active clock, SRAM BIST
  address inputs over the macros' slew limit.
- Port skew: 7 ps over in func and mbist, 0.17 ns over in shift (the
  analysis filter's coefficient registers behind their gated branch).
- DRC on the closure flow: see the run record "Routed closure builds".
- The IR drop maps are not yet committed as pictures beside the figures.
- gatesim: the final netlist of flow13d fails the shift run from the third
  random start (status bit 0x20 after the return to functional mode); the
  cause is not found yet.
- Mutants: 25 of 30 against 26. The five survivors change no port while the
  macros are fault-free.
- Reset recovery in capture reads -0.39 ns at placement parasitics on
  flow13 (analysis filter active registers 0.64 ns ahead of the mean in
  capture; the leaf balancing measures in the flow's own mode) and met at
  routed parasitics; to be watched.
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
to the floorplan targets. A clean clone of commit 55d3223 passed all eight steps in 51
minutes with 2 threads (SIGNOFF_JOBS=2 FLOW_THREADS=2, the machine being
busy); e8fecae passed in 23 minutes with 8. `build/` may be a link to a folder elsewhere;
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
