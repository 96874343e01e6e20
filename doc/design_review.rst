Kopernik-SCA design review
==========================

The plan was reviewed before any design work by reviewers who saw only the
requirements and the plan, and a second time later by reading the plan
against the requirements. Each row below is a fault that was shown with a
concrete case, the fix that the specification now carries, and the test or
run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The divider starts on either core_clk edge after reset, so in half
       the releases the AXI master launches 7.0 ns off the block's edge.
     - high
     - axi_aclk is an output carrying axi_clk as a forwarded clock, and the
       AXI budgets count from it.
     - Sign-off timing in func and mbist; bench run test=resets (AXI access
       in the first cycle after each reset).
   * - R2
     - An MBIST start that crosses as a toggle restarts MBIST in traffic
       after either domain is reset alone.
     - high
     - Level request with acknowledge; reset release is never a request;
       starts are refused while the core is in reset; the mask is held
       while the request is up.
     - test=resets, test=mbist_tdr.
   * - R3
     - scan_en held by case analysis in every mode leaves its reach to every
       SE and TE pin untimed at 100 MHz.
     - medium
     - The shift mode leaves scan_en free with its 4.0 ns budget.
     - Sign-off timing in shift.
   * - R4
     - Power-up SRAM contents leave as valid samples after reset.
     - high
     - A zero sweep of every macro through the BIST ports after each reset
       release and each MBIST run, with no window valid meanwhile.
     - Sign-off gatesim from random starts; test=resets.
   * - R5
     - A prototype reload takes several frames of AXI writes, and carriers
       are filtered with mixed taps meanwhile.
     - medium
     - Active and shadow prototype per bank, copied by a commit at the next
       frame start.
     - test=reconfig.
   * - R6
     - A slot moved from position 3 to 27 leaves 24 cycles later within its
       frame.
     - none
     - No change. The frame is the unit of time and the order inside it is
       transport; latency is defined from frame start to frame start.
     - test=latency under several slot maps.
   * - R7
     - The latency figure left out the prototypes' delay.
     - medium
     - The specification gives F = T for matched prototypes, and the bench
       measures L0 with an impulse.
     - test=latency (FIGURE latency_cycles).
   * - R8
     - An 8-bin carrier with a fractional offset spans 9 destination bins
       and aliases onto bin 0.
     - medium
     - The interface states the window rule; the reference model rejects a
       configuration that breaks it.
     - Model test of the window rule; test=carriers inside the rule.
   * - R9
     - With one staging register, D reached 127 samples, not 128.
     - high
     - Two staging registers per position by frame parity, and the ring
       write one frame later. D runs from 0 to 128.
     - test=deskew (D = 0, 1, 127, 128, adversarial arrival orders).
   * - R10
     - Turned SRAMs' Metal4 supply stripes run parallel to the Metal5
       straps and meet them only by chance.
     - high
     - TopMetal1 straps feed the macros through stacked vias; no Metal5
       straps over the macros.
     - Sign-off grid and ir.
   * - R11
     - The outline was sized before scan replacement, so starting
       utilisation came out near 56%.
     - medium
     - The core is sized from the cell area after scan replacement.
     - The floorplan check at the start of placement.
   * - R12
     - Pin channels of 60 um are about 90% full.
     - medium
     - Channels of about 100 um with only capture flops, pin buffers and
       hold cells; soft-blocked corridors between back-to-back macros.
     - Global-route overflow and congestion map of the placed design.
   * - R13
     - The first group to shift after capture is unknown to the tester.
     - medium
     - The shift-phase counter is cleared while scan_en is 0.
     - Scan shift simulation through every chain.
   * - S1
     - A re-enabled window was marked valid after ``D + 1 + T - 1`` frames,
       which counts only one bank's history, so remains of the old carrier
       left as valid samples for two frames at T = 3.
     - high
     - The hold-off is ``Dmax + 1 + 2(T - 1)`` frames, with Dmax the largest
       depth in the window.
     - test=reconfig (full-scale old carrier, zero new carrier).
   * - S2
     - An off-time frame start made the store write and read one
       single-port macro in one cycle, and skipped positions left entries
       that were read as valid 100 frames later.
     - high
     - The read wins and the write is dropped, and every window waits out
       its hold-off from the new frame start.
     - test=framing with large depths.
   * - S3
     - With output position 0 disabled, out_frame was not defined while
       out_valid was low, so a router could lose the frame start.
     - medium
     - in_frame and out_frame mark cycle 0 of every frame and are read
       whatever the valid is.
     - test=workload and test=reconfig with disabled positions.
   * - S4
     - An asynchronous clear of the divider could give the chip's AXI master
       a short pulse on axi_aclk.
     - high
     - The divider is cleared synchronously from a synchroniser of rst_n.
     - test=resets (axi_aclk during and after reset); sign-off crossings.
   * - S5
     - A core reset during a TDR-started run left the request up for ever,
       since reset release is never taken as a request.
     - high
     - A request already up after reset is acknowledged with the aborted
       bit and starts no run.
     - test=resets (rst_n during a TDR-started run, then a new TDR start).
   * - S6
     - At ``T = 3`` the first synthesis gave 79,441 logic cells, more than
       twice the estimate of 34,000, and ``T = 2`` gave 66,276.
     - medium
     - ``T = 2``, the allowed value nearest the estimate. The banks keep one
       history macro each, so the block has 10 macros, and the two history
       macros face each other across one pin channel. The data path's
       multipliers and transforms were then restructured for area with
       bit-identical results.
     - Synthesis cell counts in the run records; all bench runs.
