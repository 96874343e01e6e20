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

Main is not signed off on a layout of its current flow. The flow now puts
an antenna diode beside every SRAM input and every cell input that an
SRAM output drives (031ef51), since the GDS of build r16 broke the kit's
antenna limit on six SRAM input nets under the strict reading that
`make antenna-check` now runs (Kopernik-SCA specification, Antennas).
Build r18 laid out main at 031ef51 (`make -k -j4 signoff FLOW_THREADS=10
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record ANTENNA_THREADS=4`, stages up to
4_hold built at 12 threads). Its GDS passes the strict antenna check with
no gate over 220 and no SRAM net over 200. Sign-off of sca (29 passed)
and sca-shift (28 passed) passed every class but clocks, DRC and LVS
among them: port skew in shift at slow is 0.50748 ns against 0.5 ns, on
six write-data registers of store 2 (SIGNOFF FAIL for both). Setup is
+0.0943 ns at slow (func, mbist and capture) and +0.1628 ns in shift,
hold +0.0369 ns at fast, IR drop 1.18% and 0.35%, power 133.50 and
49.91 mW. Run record:
"Build r18: antenna diodes at the SRAM edges". Layout picture:
runs/excerpts/r18-routed.png.

Build r16 (c1b1d9d, record run at f615308) is the last build that gave
SIGNOFF PASS for sca and sca-shift, and runs/signoff.csv holds its
figures; its layout has the antenna faults above. The rows below come
from it unless they name build r18.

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

Every row comes from build r16 (c1b1d9d, sign-off with --record at
f615308) and the project's checks in the same make, unless the row names
build r18 (031ef51, the current flow) or the release run of 991bbce.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 7.0 ns, every mode, slow corner with 5% OCV | +0.1148 ns in func, mbist and capture (u_synth/transform_i[7]); +0.2614 ns in shift; recovery +0.0104 ns in capture (store 5's men register) | sign-off slack, build r16 |
| Clock, hold | clean at slow and fast | +0.0345 ns at fast in capture and shift, +0.0500 ns at fast in func; +0.119 ns at slow; removal met | sign-off slack, build r16 |
| Port budgets | in 2.8 ns, out 3.5 ns, AXI 7.0 ns, TDR 22 ns, scan 4.0 ns | sdc (43 of 43), constrained (33 of 33) and exceptions pass in every mode | sign-off, build r16 |
| Throughput | one sample in and out every cycle | 1000 samples per 1000 cycles | bench run test=workload, build r16 |
| Latency | L0 at most 64 cycles, plus 32(D + F) | L0 = 48 cycles, F = 2 frames at T = 2 | bench run test=latency, build r16 |
| Size | about 34,000 placed cells (estimate), T from 2 to 4 | T = 2; 57,854 cells by sign-off's count (buffers and ties aside), 9,084 registers, 80,420 placed standard cells, 1.354e6 um2 of cell area | sign-off size and scripts/check_hold_share.py, build r16 |
| Starting utilisation | 53% | 53.8% at the start of placement | scripts/check_utilisation.py and check_floorplan.py, build r16 |
| SRAM clock leads | 1.13 to 3.44 ns at slow (specification, Clock tree) | 1.235 to 1.917 ns, all ten inside; at fast store 5's lead is 0.421 ns, under the 0.46 ns derived there (open, below) | scripts/check_clock_tree.tcl and flow clock report, build r16 |
| Clock-pin slew, port skew | 150 ps at typical; port registers within 500 ps of the mean | slew 92.5 ps worst; port skew 0.49617 ns in shift at slow, 0.45992 in capture, 0.39072 in func and mbist (clocks 32 of 32) | sign-off clocks, build r16 |
| Port skew, current flow | port registers within 500 ps of the mean | missed: 0.50748 ns in shift at slow, six store 2 write-data registers (clocks 31 of 32) | sign-off clocks of sca-shift, build r18 |
| Clock tree spread | own bound: core_clk p1-p99 at most 1.0 ns at slow | 0.713 ns | scripts/check_clock_tree.tcl, build r16 |
| Power | no target; the IR drop's load | 133.47 mW on the functional workload at typical, 49.83 mW in shift | sign-off power of sca and sca-shift, build r16 |
| IR drop | 2% per rail at 1.25 times either workload (limit 1.6% at the workload's power) | 1.19% (14.2 mV, VDD) functional, 0.35% (4.21 mV, VDD) in shift, five TopMetal1 feed points per rail | sign-off ir of sca and sca-shift, build r16; drop maps of the release in doc/images/ir_release_*.png |
| Grid, macros, LVS | every SRAM supply on the grid, VDD and VSS in one piece, every pin on its net | pass (grid 7 of 7, macros 11 of 11, lvs 11 of 11) | sign-off, build r16 |
| Routing, antenna | no router violation, no antenna | pass, pass (sign-off reads no wiring inside the SRAMs) | sign-off routing and antenna, build r16 |
| Antenna, strict reading of the GDS | kit's cumulative limit of 200 (Ant.b), a diode or driver counted from the metal that joins it; up to 220 may stand | no gate over 220; one sg13g2_buf_1 (two gates) at 200.3 on Metal3, open; no SRAM net over 200. Without the diodes (build r17, 574089e's flow) the check fails: 20 gates over 200, 16 of them in SRAMs, one at 235.3 | `make antenna-check`, builds r18 and r17 |
| SRAM edge diodes | a diode beside each SRAM input and each input an SRAM output drives | 2,808 pins, each with a diode on its net within 30 um | scripts/check_edge_diodes.tcl, build r18 |
| DRC | kit decks clean | pass (3 of 3) with the kit's decks; the kit's extra rules were run on the release 1.0 layout only | sign-off drc, build r16; extra rules in the record run of release 1.0 |
| Electrical | Liberty and SDC slew, capacitance, fanout | pass (37 of 37), SRAM inputs included | sign-off electrical, build r16 |
| Bench on the final netlist | every run passes, MBIST on every macro | 24 of 24 on the synthesised and final netlists, with the macro models that plant faults | sign-off gatesim, build r16 |
| Shift and four-state on the final netlist | every chain flushes; no control output unknown after reset | pass, pass | scripts/shift_sim.sh and four_state.sh, build r16 |
| Scan | groups at most 27%, chains within 2% | 24.99 to 25.00% a group, chains 283 to 284 (0.23%) | scripts/check_scan.py, build r16 |
| Hold buffers | under 8% of cell area | 1.06% (883 delay cells) | scripts/check_hold_share.py, build r16 |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage, build r16 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | sign-off mutants, build r16 |
| Views | GDS, LEF, Liberty at slow and fast, netlist with chains, SPEF, SDC by mode | written and read back | `make views` in the make of build r16 |

## Closed and open

Closed:
- Antenna faults at the SRAM edges: the flow puts an sg13g2_antennanp
  beside each SRAM input and each cell input that an SRAM output drives
  (031ef51), and the GDS of build r18 has no SRAM net over the limit
  under the strict reading. `make antenna-check` reads the final GDS
  that way, and `make antenna-selftest` (CI) shows it failing a gate
  under a long wire with no diode, or with a diode that only a higher
  metal joins, and passing it with its diode joined on the same metal.
- Closure on main's RTL, on build r16, before the diodes:
  every sign-off class passed for sca and sca-shift with an empty
  pending list (record run of f615308 on the build of c1b1d9d).
- Port skew (review finding F6 on main): 0.49617 ns in shift at slow on
  build r16, against 1.2985 ns on build s15. The tree stage's re-hang no
  longer lands more than 0.3 ns before the mean or on a net that feeds
  registers, and it treats clock-gate branches; the first routed ECO
  stage re-hangs branches that the routed wires make late (run record
  "Build r16: port skew on main's RTL"). Build r18 of the current flow
  misses it again by 7.5 ps (Open, below).
- The repairs of off-time starts, TDR fields and CI supply checks, now
  in a signed-off layout: close off-time
  starts (108b03e; the bench's cuts case fails on the RTL of e474eaf and
  passes on main), TDR fields at T = 4 (108b03e; `make tdr-fields` fails
  at T = 4 on the old RTL with 30 misses and passes at T = 2, 3 and 4),
  and supply connectivity in CI (598ba60; the check passes on the grid
  and placed databases and fails, as CI requires, on the grid with the
  SRAM feed vias taken out).
- Review finding F11: the fix (9c90e59) is in the signed-off layout of
  build r16.
- Hand-off and release: release 1.0 with its views, final-netlist
  simulations, documents and release record.
- Review findings F1 to F10, each with its covering run in the design
  review.

Open:
- Main's current flow is not signed off. On build r18 port skew in
  shift at slow is 0.50748 ns against 0.5 ns: store 2's write_data_q[13]
  to [18] at 3.908 ns against a mean of 3.400 ns, on clkbuf_leaf_37 of
  the analysis tree's register branch, which the first routed ECO stage
  read 0.462 ns late and could not re-hang (no earlier net within its
  rules). Build r16 had 4 ps of margin at the same check, on a store 4
  register. The routed ECO left other late branches with no earlier net
  as well; no search beyond the branch's own tree has been written
  into the flow.
- Under the strict antenna reading, one sg13g2_buf_1 (wire38029, a
  repeater of the global route stage's repair) has two gates at 200.3
  on Metal3 against 200, inside the 220 that may stand.
- The SRAM clock lead of store 5 at fast is 0.421 ns, under the 0.46 ns
  that the specification derives from the SRAM input hold at fast (all
  ten slow leads are inside the slow window). Hold at the SRAM inputs is
  met at sign-off. The flow clock report holds the fast leads to the slow
  window and so marks all ten "outside"; scripts/check_clock_tree.tcl
  prints the leads but holds them to no window.
- Mutant survivor in the cut logic: `any_valid` inverted in sca_out
  survives. The inverted clear is made by the off-time frame that follows
  every cut frame, which carries the same tag and no valid window; no
  input that tells the two apart was found.
- The kit's extra DRC rules were run on the release 1.0 layout only, not
  on build r16.
- Release 1.0 does not carry the F11 fix or the repairs of 108b03e and
  598ba60; no release
  tag has been made of main.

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
antenna-selftest`). A clean clone of commit a6293b3 passed all twelve
steps in 1,019 s of step time (about 17 minutes) with an empty HOME and
an empty build folder, at FLOW_THREADS=4 and SIGNOFF_JOBS=4; the commit
after it changes only the README and the specification. `build/` may be a
link to a folder elsewhere;
every stage reruns when the content of its inputs changes.

`make -k signoff` rebuilds the block from a clean checkout to GDS, runs the
sign-off command for both workloads (signoff/sca.toml and
signoff/sca-shift.toml) and the project's own checks, the strict antenna
check of the GDS among them (about 27 minutes at 4 threads), and writes the
hand-off views; it takes hours and runs outside CI. Other targets: `make
bench`, `make vectors`, `make place`, `make cts`, `make hold`, `make route`,
`make final`, `make views`, `make figures`, `make tdr-fields`, `make
supply-check`, `make supply-break`, `make shift-sim`, `make
four-state`, `make four-state-netlist`, `make antenna-check` and `make
antenna-selftest`.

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
