Runs of sca
===========

One row per run that decided something. Slack is at the slow corner with 5%
OCV and the specified uncertainty, hold at the fast corner; before the clock
tree both are with ideal clocks. Cells are those after scan replacement
without ABC buffers, unless the row says placed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS func / capture (ns)
     - TNS func (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Cells
     - Record
   * - First synthesis, T = 3
     - 000b6fd
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 79,441 logic
     - First synthesis and the taps per branch
   * - First synthesis, T = 2
     - 000b6fd with TAPS = 2
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 66,276 logic
     - First synthesis and the taps per branch
   * - T = 3, no setup repair
     - 000b6fd
     - detailed placement
     - -2.21 / -2.21
     - -24.00
     - -0.33
     - 
     - 
     - 79,431
     - First floorplan and placement
   * - T = 2 after the area rework
     - 397b1e5
     - global route trial
     - -0.29 / -0.29 (placement), -0.66 (global route)
     - -1.21
     - -0.30
     - 0
     - 
     - 55,818 (70,556 placed)
     - First floorplan and placement
   * - Rebuffer chains removed at placement
     - 3f151b4
     - detailed placement
     - +0.05 / +0.05
     - 0.00
     - -0.30
     - 
     - 
     - 70,550 placed
     - First floorplan and placement
   * - Clock tree, one session per corner
     - 3f151b4
     - clock tree
     - -0.33 / -0.33
     - -3.43
     - -0.26 slow, -0.09 fast
     - 
     - 
     - 74,640 placed
     - Clock tree and routing
   * - Scan in the flow, hold by corner
     - 43a5532
     - hold repair after the tree
     - -0.10 / -0.13 (placement parasitics)
     - -0.82
     - +0.05 fast, -0.08 slow in func
     - 
     - 
     - 77,173 placed
     - Scan in the flow, and hold by corner
   * - First routed block, whole sign-off
     - 43a5532
     - GDS, sign-off FAIL
     - -2.43 / -2.43 (sign-off, extracted)
     - -214.8
     - -0.77 slow, -0.41 fast
     - 0
     - 0 router, 568 NW.b1 in the deck
     - 77,417 placed
     - First routed block and whole sign-off
   * - SRAM grid and clocks fixed, post-route ECO
     - 9e220a0
     - detailed route, stopped at 1 violation after 40 iterations
     - -0.41 capture (placement parasitics, after hold)
     - 
     - +0.05 fast, +0.06 slow in capture
     - 0
     - 1 after 40 iterations, not finished
     - 76,977 placed
     - First routed block and whole sign-off (Fixes that followed)
   * - Closure build, write copies, SRAM clock buffers, leaf balancing
     - d92c921 RTL, f907f92 flow (build flow5)
     - global route, stopped with 291 overflows after 100 iterations
     - -0.37 func at the tree, -0.88 capture after hold (placement parasitics)
     - -0.79 func at the tree
     - +0.05 fast in shift, +0.06 slow in capture
     - 291
     - 
     - 79,378 placed
     - Closure build
   * - Ties beside their loads
     - e8fecae (build flow9, placement only)
     - detailed placement and a trial global route
     - -0.11 (ideal clocks)
     - -0.16
     - 
     - 1 (15 iterations)
     - 
     - 73,336 placed
     - Closure build (Global routing)
   * - Closure build from the new placement
     - d92c921 RTL, 96b6767 flow (build flow10)
     - detailed route, 0 violations after 13 iterations; ECO running
     - -0.33 func / -0.45 capture (placement parasitics, after hold)
     - -4.97
     - +0.04 fast func, +0.05 fast shift, +0.05 slow capture
     - 0
     - 0 router
     - 79,299 placed
     - Closure build (Build flow10)
   * - Tree with SRAM pin buffers, routed, first ECO stage
     - d92c921 RTL, 6569948 flow to detailed route, 55d3223 ECO (build flow12, flow12d)
     - first post-route ECO stage, taken to GDS
     - -0.29 func / -0.45 capture (placement parasitics, after hold); -0.86 capture routed before ECO
     - 
     - -0.10 slow before ECO
     - 0
     - 0 router
     - 
     - Routed closure builds
   * - Clock-pin slew repair, reset logic off the tree, hold buffers to the scan branch
     - d92c921 RTL, 45fa6cb flow to detailed route, 55d3223 ECO (build flow13, flow13d)
     - first post-route ECO stage, taken to GDS; sign-off without drc
     - +0.02 func / -0.39 capture (placement parasitics, after hold); sign-off -0.93 / -0.93
     - -51.63 (sign-off func)
     - -0.02 fast (sign-off)
     - 0
     - 0 router
     - 
     - Routed closure builds
   * - DRC of flow13d
     - 55d3223 flow, 42b51cf configuration
     - sign-off drc
     - 
     - 
     - 
     - 
     - 
     - 
     - Slew bound, clock rebalancing and the flow-mode ECO
   * - Slew bound, clock rebalancing, flow-mode ECO
     - d92c921 RTL, 45fa6cb flow to the hold stage, 31ef223 from global route (build flow14)
     - both ECO stages, final, sign-off without drc, own checks, views
     - -0.81 / -0.81 (sign-off); -0.41 flow report
     - -45.05 (sign-off func)
     - +0.044 (sign-off)
     - 0
     - 0 router
     - 79,454 placed
     - Slew bound, clock rebalancing and the flow-mode ECO
   * - Third ECO stage
     - flow14's second ECO stage, 31ef223 third stage (build flow15)
     - third ECO stage, final, sign-off slack, clocks, electrical, routing, antenna
     - -0.28 / -0.28 (sign-off); -0.05 flow report
     - -9.07 (sign-off func)
     - +0.001 (sign-off)
     - 0
     - 0 router
     - 
     - Slew bound, clock rebalancing and the flow-mode ECO
   * - Rebuild to detailed route
     - 1a80192 (build flow16)
     - detailed route
     - -0.39 capture after hold (placement parasitics); -1.43 func routed, slow extraction
     - -35.77 (routed, func)
     - 
     - 0
     - 0 router
     - 78,942 after global route
     - Rebuild after the lost machine
   * - ECO stages with corner extraction and SRAM input repeaters
     - 347742c from the first ECO stage (build flow16)
     - three ECO stages, final, sign-off slack, clocks, electrical, routing, antenna, own checks
     - -0.080 / -0.080 (sign-off); shift -0.76
     - -0.756 (sign-off func)
     - met; removal -0.034 fast
     - 0
     - 0 router
     - 79,474 standard cells
     - Rebuild after the lost machine
   * - Sizing and skew stage, fast hold stage
     - flow16's third ECO stage, 8a6a11d (build flow17)
     - two more ECO stages, final, sign-off slack, clocks, electrical, routing, antenna
     - +0.018 func; -0.546 capture (recovery, rst_n delay cell); shift -0.085
     - 
     - +0.050 (sign-off)
     - 0
     - 0 router
     - 
     - Sizing and clock-skew ECO stages
   * - Sizing margin 0.15 ns, reset nets guarded in ECO hold repair
     - flow16's third ECO stage, 523acf5 and b028b65 (build flow18)
     - two more ECO stages, final, make signoff
     - +0.018 / +0.018 (sign-off); shift +0.161
     - 0.00 (sign-off)
     - +0.050 (sign-off)
     - 0
     - 0 router
     - 79,486 standard cells
     - Sizing and clock-skew ECO stages
   * - Three ECO stages instead of five
     - flow16's detailed route; an uncommitted worktree with one eco.tcl stage and the eco_size.tcl stages of b028b65
     - three ECO stages, final, flow reports
     - -0.01 / -0.01 (flow report); shift +0.18
     - -0.02 (flow report)
     - +0.05 (flow report)
     - 0
     - 0 router
     - 
     - Sizing and clock-skew ECO stages
   * - Detailed route on flow18's final block, tree rules kept and removed
     - b028b65's database, scratch sessions
     - detailed route only
     - 
     - 
     - 
     - 
     - 2,334 markers, 11.5 min / 0 markers, 3.5 min
     - 
     - ECO routing without the tree's rules, and the release rehearsal
   * - Release rehearsal (design of flow18, ECO stages without the tree's rules)
     - a27820e from a clean clone with an empty build; sign-off from d8fd93e
     - final, own checks, ``signoff run --release`` and the shift workload's power and IR
     - -0.003 / -0.003 (sign-off); shift passes
     - -0.0045 (sign-off)
     - +0.050 (sign-off)
     - 0
     - 0 router, DRC clean (main deck)
     - 79,497 standard cells
     - ECO routing without the tree's rules, and the release rehearsal
   * - Last look at slow with pin swaps, on the rehearsal's 5_7_eco.odb
     - uncommitted eco_size.tcl before 4b6b962, scratch folder
     - 5_8 and 5_9, finish, ``signoff run --only slack,electrical``
     - -0.025 / -0.025 (sign-off)
     - -0.062 (sign-off)
     - +0.049 (sign-off)
     - 0
     - 0 router
     - 
     - Last look at each corner, and the fixed RTL's clean build
   * - Last look at slow with sizing and clock skew, on the rehearsal's 5_7_eco.odb
     - 4b6b962, scratch folder
     - 5_8 and 5_9, finish, ``signoff run --only slack,electrical``
     - +0.014 / +0.014 (sign-off)
     - 0
     - +0.0485 (sign-off)
     - 0
     - 0 router
     - 
     - Last look at each corner, and the fixed RTL's clean build
   * - Build flow19, first sign-off (RTL of 2bf450b)
     - clean clone from 2bf450b, moved to f26708e, 4b6b962 and 2c566a7 between stages; empty build folder
     - final, ``make -k -j4 signoff SIGNOFF_FLAGS=--record``, stopped during DRC
     - +0.0009 / +0.0009 (sign-off); shift hold -0.083 at fast
     - 0
     - +0.032 capture, +0.050 func (sign-off)
     - 0
     - 0 router
     - 79,036 standard cells
     - Last look at each corner, and the fixed RTL's clean build
   * - Build flow20, clean build with --record
     - clean clone of dd52907, empty build folder, FLOW_THREADS=12
     - final, ``make -k -j4 signoff SIGNOFF_FLAGS=--record``
     - -0.055 / -0.184 (sign-off, 5 endpoints)
     - 0
     - +0.0495 (sign-off)
     - 0
     - DRC clean
     - cell area 1.34821e6 um2
     - Build flow20: clean build of dd52907 with a --record sign-off
   * - Release run of 1.0 (tag v1.0)
     - clean clone of 991bbce, empty build folder, FLOW_THREADS=12
     - final, views and drop maps, ``make -k -j4 signoff SIGNOFF_FLAGS=--release``
     - +0.0524 / +0.0524 (sign-off)
     - 0
     - +0.0497 (sign-off)
     - 0
     - DRC clean
     - 78,996 placed standard cells
     - Release 1.0: release run of 991bbce
   * - Record of release 1.0, with the kit's extra DRC rules
     - the release run's clone of 991bbce and its build folder
     - sign-off only, ``SIGNOFF_FLAGS=--record``
     - +0.0524 / +0.0524 (sign-off)
     - 0
     - +0.0497 (sign-off)
     - 0
     - DRC clean, extra rules included (862 rules)
     - 78,996 placed standard cells
     - Release 1.0 recorded, with the kit's extra DRC rules
   * - F11 fix, flow of release 1.0 (f11a)
     - clean clone of 9c90e59, empty build folder, FLOW_THREADS=12
     - 5_8_eco, stopped
     - -0.436 (routed, 5_8_eco arrival), -0.297 after its repair
     - 
     - 
     - 0
     - 
     - 
     - Builds of the F11 fix: skew passes for the IFFT turn registers
   * - F11 fix, skew passes (f11b)
     - 9f41a58 with the skew passes (30ef8a5), f11a's stages to 5_5_eco
     - final; sign-off of slack, electrical and clocks only (clocks fail: slew 173.55 ps, port skew 0.572 ns)
     - -0.120 / -0.120 (sign-off, 6 endpoints)
     - 
     - +0.045 (sign-off)
     - 0
     - 
     - 
     - Builds of the F11 fix: skew passes for the IFFT turn registers
   * - s13
     - 81bcc21
     - 6_final, ECO stages again with the routed clock-slew repair
     - +0.03 / +0.03 (flow report, first pass)
     - 0
     - +0.03 (flow report)
     - 0
     - 0
     - 
     - Build s13: operand selects from registers, and the routed clock-slew repair
   * - s14
     - 17e95fb, the branch build's stages to 3_place, FLOW_THREADS=12
     - 4_cts judged (latest register 0.393 ns after the mean); detailed route with 0 violations; ECO stages unfinished at the session's end
     - 0.00 / 0.00 (4_cts), -0.48 func (5_1_grt, flow timing on its slow parasitics)
     - -66.76 (5_1_grt)
     - 
     - 0
     - 
     - 79,050 (4_cts), 80,299 (5_1_grt)
     - Build s14: the turn of V1 from the bank words, and the late side of the tree
   * - Build s15, sign-off of both workloads
     - 6b11ce8 (97e8599)
     - 6_final, sign-off
     - +0.025 (sign-off, all modes)
     - 0
     - +0.050
     - 0
     - 0
     - 78,684 (4_cts), 1.3554e6 um2 at sign-off
     - Build s15: close cuts, TDR fields at T = 4, and the supply check
   * - Build r16, sign-off of both workloads
     - c1b1d9d (sign-off record at f615308)
     - 6_final, sign-off
     - +0.115 (sign-off, func and capture)
     - 0
     - +0.034
     - 0
     - 0
     - 78,659 (4_cts), 80,420 placed at 6_final
     - Build r16: port skew on main's RTL
   * - Build r18, SRAM edge diodes, sign-off of both workloads
     - 031ef51 (report script f5221b2)
     - 6_final, sign-off; sca-shift fails clocks (port skew 0.50748 ns)
     - +0.094 (sign-off, func and capture)
     - 0
     - +0.037
     - 0
     - 0
     - 83,494 placed at 6_final
     - Build r18: antenna diodes at the SRAM edges
   * - Build r19, routed ECO clock balancing with the edge diodes, sign-off of both workloads
     - 1210fec (sign-off at 9227c31)
     - 6_final, sign-off PASS for sca and sca-shift; strict antenna check fails (store 6, 235.8)
     - +0.102 (sign-off, func and capture)
     - 0
     - +0.052
     - 0
     - 0
     - 83,826 placed at 6_final
     - Build r19: port skew with the SRAM edge diodes
