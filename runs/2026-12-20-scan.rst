Scan stitching on a copy of the placement
=========================================

flow/stitch.tcl ran on a copy of the global placement of the TAPS = 2
netlist (3_gplace.odb before the rebuffer fix), outside the flow. It reverts
the eight synchroniser stages outside u_clkrst to plain flops, cuts the scan
flops into 16 stripes of equal count from west to east, gives the stripes to
the four groups in turn, copies every clock cell whose flops fall into more
than one group, and stitches eight chains per group from south to north
bands, west to east.

=====================================  ======================================
Item                                   Result
=====================================  ======================================
Scan flops on chains                   8,852
Group shares                           25.03, 24.99, 24.99, 24.99%
Chain lengths                          276 to 277, 0.23% from the mean at most
Copies                                 357 functional gates, 3 AXI gates
check_scan.py                          15 of 15 checks pass
Shift simulation                       PASS, 146,220 port and 150,484 cell compares
Detailed placement after stitching     legal, WNS -0.18 ns in the flow's mode
=====================================  ======================================

Both checks were seen to fail on bad inputs: two neighbouring cells swapped,
two chains swapped, a link cut, a flop moved to another group's clock, a
chain relabelled into another group (28.12% share), cells dropped (3.37%
imbalance), and a synchroniser's first stage at a chain end.

The stage is not yet in the flow. It belongs between global and detailed
placement, with these lines in flow/flow.mk::

   $(eval $(call flow_stage,3_stitch,stitch,$(FLOW_BUILD)/3_gplace.odb))
   $(eval $(call flow_stage,3_place,dplace,$(FLOW_BUILD)/3_stitch.odb))

and dplace.tcl reading 3_stitch.odb. Func timing after stitching needs the
axi_clk generated clock on every copy of the AXI gate, which the SDC now
gives (without it the copies' flops read -1.67 ns). repair_design in the
stage upsized one fixed read-capture flop, which then overlapped its row
end; the stage sets such flops back to PLACED for detailed placement.

Not checked: shift timing with the four group edges modelled, equivalence
and crossings with the copies, and shift IR drop per stripe.
