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

![placed layout](doc/images/sca_placed.png)

The picture is the placed block of commit 3f151b4, written by flow/images.tcl
(`make place`) and reduced to 1000 pixels: the ten macros stand along the
north edge in facing pairs, and the data path runs west to east below them.

## Targets and results

Figures come from the runs named in the last column; sign-off has not yet
been run on a routed layout, so no row is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 7.0 ns (142.86 MHz), setup and hold clean in every mode, slow corner with OCV, hold also at fast | Placement, ideal clocks: setup +0.05 ns in func, mbist and capture, +1.16 ns in shift. After the clock tree: setup -0.33 ns (func), hold -0.26 ns slow and -0.09 ns fast | `make place` and `make cts`, commit 3f151b4 (run records First floorplan and placement, Clock tree and routing) |
| Port budgets | in 2.8 ns, out 3.5 ns, AXI 7.0 ns, TDR 22 ns, scan 4.0 ns | sdc, constrained and exceptions pass in all four modes | `signoff run --early` on the placed database, CI on commit 3f151b4 |
| Throughput | one sample in and out every cycle | 1000 samples per 1000 cycles | bench run test=workload, commit 474f225 |
| Latency | L0 at most 64 cycles, plus 32(D + F) | L0 = 48 cycles, F = 2 frames at T = 2 | bench run test=latency, commit 474f225 |
| Size | about 34,000 placed cells (estimate), T from 2 to 4 | T = 2; 55,818 cells after scan replacement, 70,550 placed, 74,640 after the clock tree | run records First synthesis and the taps per branch, and First floorplan and placement |
| Starting utilisation | 53% | 53.0% (core 2632.8 x 1315.4 um) | floorplan check, commit 397b1e5 |
| Bench | passes on RTL | 11 of 11 runs pass | `signoff run --only lock,design,bench`, commit 474f225 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | `signoff run --only coverage`, commit 474f225 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 16 of 20 | `signoff run --only mutants`, commit 474f225 (open, see below) |
| IR drop | 2% per rail at 1.25 times either workload | not run | open |
| Scan | no shift edge over 27% of scan flops, chains within 2% | On a copy of the global placement: groups of 25.03, 24.99, 24.99 and 24.99%, chains of 276 to 277 flops (0.23%), shift simulation passes through all 32 chains. The stage is not in the flow yet | flow/stitch.tcl, scripts/check_scan.py, scripts/shift_sim.sh, commit df9ba9f |
| Hold buffers | under 8% of cell area | 845 hold buffers, 0.7% of cell area, after the clock tree (hold not yet clean) | `make cts`, commit 3f151b4 |
| MBIST on the final netlist, DRC, LVS | pass | not run | open |

## State

The design is at its trial netlist: the full RTL at T = 2 (10 SRAM macros),
its specification, reference model and bench, the constraints of all four
modes, and the flow through placement and a global-route trial. RTL freeze
has not been declared. Nothing is signed off.

Closed:
- Kopernik-SCA specification, Kopernik-SCA interface, the integration notes
  and the design review table, with the cases of the second review of the
  plan fixed in the design.
- The taps per branch, set to 2 by the first synthesis, and the data path's
  area rework with bit-identical results.
- Bench on the RTL, all runs; coverage; placement timing met with ideal
  clocks (+0.05 ns in func and capture); global route without overflow.

Open:
- Mutants: 25 of 30 caught against 26. The five survivors cannot change an
  output of the block; they are listed in signoff/pending with the reason.
- Cell count: 70,556 placed cells, about twice the estimate, of which 5,351
  are tie cells on the reset pins of flops without reset.
- Timing after the clock tree: setup -0.33 ns on the IFFT sums and on
  scan_en into the group gates, rst_n recovery in capture, and port hold on
  out_q and the AXI inputs.
- Scan stitching is written and checked on a copy but not yet in the flow;
  routing, fill and GDS are scripted but no routed database exists yet.
- The whole sign-off run, IR drop for both workloads, MBIST on the final
  netlist and the shift simulation on the final netlist.
- The pin channels are crowded (72 to 78% mean usage, peaks at 100% at the
  global-route trial).
- 5,351 tie cells, one per reset pin of a flop without reset; sharing them
  is not tried yet.

## Building and testing

The project needs the installed tools of the machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with the IHP SG13G2 platform
(`$FLOW_HOME`), the kit in `$PDK_ROOT/ihp-sg13g2`, Yosys with read_slang,
OpenROAD, Verilator, KLayout and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, checks that the committed vectors are what the
generator writes, runs `signoff run signoff/sca.toml --only
lock,design,bench,coverage,mutants`, builds the flow through global and detailed
placement, runs `signoff run --early` on the placed database in every mode, and
holds the placed design to the floorplan targets. On a clean clone of commit
3f151b4 it took 21 minutes with 8 threads and passed every step, with the
same placement slack as the table (+0.05 ns in func and capture). `build/` may be a link to a folder
elsewhere; every stage reruns when the content of its inputs changes.

Other targets: `make bench` (RTL bench only), `make vectors` (regenerate the
vectors from the model), `make place` and `make groute` (flow stages), and
`make signoff` (the whole sign-off run, outside CI).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sca_pkg.sv` sets the taps per branch |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-true reference model, its tests and the vector generator |
| `tests/cases/` | Vectors generated by the model |
| `tests/faults/` | Deliberate faults that sign-off plants to see the bench fail |
| `flow/` | Synthesis, constraints by mode, and the OpenROAD stages |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `scripts/` | Generators and the project's own checks |
| `doc/` | Specification, interface, integration notes and review table |
| `runs/` | Table of runs and a record of each run that decided something |
