First floorplan and placement
=============================

These runs took the flow from the synthesised netlist to a placed block and a
global-route trial. The first ones used a throw-away netlist of the right size,
and the last ones the RTL at TAPS = 2, with ten SRAMs. Each problem below
stopped a stage or missed a target. The flow used 8 threads throughout.

Capture flops in fences
-----------------------

At first the capture flops were fenced into their pin channels as exclusive
regions. Global placement did not converge inside the fences::

   [WARNING GPL-0324] Divergence detected between reported values.
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing ...

The overflow of every channel region stayed at 12.7 from the first iteration.
We now place each capture flop in the row beside its DOUT pin, at the end of
the row against the SRAM, and mark it FIRM. A soft blockage covers the rest of
the channel. An earlier version placed the flops at the SRAM edge plus the
2 um halo, which left one flop half a site past the end of its row
(DPL-0004), so the flops now take the row's own end.

Power grid channels
-------------------

With Metal5 straps tied to the Metal1 rails, pdngen stopped::

   [WARNING PDN-0178] Remaining channel (15.3600, 14.9000) - (2240.6400, 431.1400) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs east-west like the rails, so the two never cross and get no vias.
The rails now reach TopMetal1 through stacked vias of their own, and Metal5
joins TopMetal1. Row fragments in the 20 um corridors, which no TopMetal1
strap needs to cross, gave the same error, so the corridor rows are removed,
down to the fragments left in the halo under the SRAMs.

Scan enable
-----------

The first placement was repaired against the capture constraints, in which
scan_en is a constant, so nothing buffered it::

   4231   28.22   42.77   24.63   28.64 ^ scan_en_input1014/X (sg13g2_buf_4)
                                 -47.57   slack (VIOLATED)

The flow now optimises in a mode of its own: capture with scan_en free. Its
input delay there is 1.0 ns, so that at 7.0 ns the scan enable tree has the
same 5.8 ns that it has in shift at 10.0 ns. With the full 4.0 ns, timing-driven
placement and repair spent themselves on the scan enable paths, and the
functional paths stayed at -0.46 ns.

Setup at placement
------------------

The first placement of the RTL had no setup repair. Its worst paths were the
reset tree in capture, which repair_design had built for fanout alone, and
the read path of the deskew store, whose select crossed the strips through
chains of sg13g2_buf_1. A repair_timing pass after detailed placement, and a
second pass aimed at the worst path, brought the block within the target.

Worst setup slack on the placed block (slow corner, ideal clocks, 5% derates).
The RTL changed between runs, so each row names its netlist:

=========================================  ==========  ========  ========  ========
Run                                        Cells       func      capture   shift
=========================================  ==========  ========  ========  ========
TAPS = 3, no setup repair                  79,431      -2.21 ns  -2.21 ns  +0.79 ns
TAPS = 3, one repair pass, scan_en 4.0 ns  79,431      -0.48 ns  -0.48 ns  +2.52 ns
TAPS = 2, two passes, scan_en 4.0 ns       55,864      -0.46 ns  not run   not run
TAPS = 2, two passes, scan_en 1.0 ns       55,818      -0.29 ns  -0.29 ns  +1.16 ns
=========================================  ==========  ========  ========  ========

Cells are those after scan replacement, without ABC buffers. The third run
was timed only in the flow's own mode, which covers the capture paths.

The worst paths at the end are in the synthesis bank's IFFT
(u_synth/u_ifft/g_bank[2].plus_word_re[16], -0.29 ns). The capture reset
tree has 0.07 ns left.

Final figures of the last run:

==================================  ==============================
Item                                Value
==================================  ==============================
Synthesised cells                   112,620 (56,782 ABC buffers)
Cells after scan replacement        55,818, of which 8,860 scan flops
Flops off the chains                9, all in u_clkrst
Core                                2632.8 x 1315.4 um
Starting utilisation                53.0%
Placed cells                        70,556
Hold, fast corner, ideal clocks     -0.30 ns
Global route overflow               0
Global route WNS, func and capture  -0.66 ns
Channel routing usage               72 to 78% mean, 94 to 100% peak
==================================  ==============================

Adder architecture
------------------

Without the Kogge-Stone adder map the netlist had 49,384 logic cells in
place of 55,838, and 65,568 placed cells. At placement it missed by 2.10 ns
in func and capture. The deskew read path took the worst of it, and the
analysis FFT butterflies (u_analysis/u_fft/g_bank[3].plus_word_im[3]) missed
by 0.98 ns. The flow keeps the Kogge-Stone map.

Not checked
-----------

The clock tree, hold repair and the scan chains are not built yet. Timing at
global route is an estimate without the tree. The power grid has not been
through an IR drop analysis.
