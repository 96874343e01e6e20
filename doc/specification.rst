Kopernik-SCA specification
==========================

Kopernik-SCA (level ``sca``) is the fractional-bandwidth subchannel aggregator
of the transparent satellite payload processor. The processor carries four of
them, one per destination port group. Each block takes the 32 subchannel
slots of the analysis channelizer, aligns them in time and phase, rebuilds up
to four carriers as wideband streams, moves each carrier by a fractional
offset onto the destination grid, and splits it again into subchannels for
the router. It is one flat block in IHP SG13G2 at 7.0 ns (142.86 MHz). The
estimate was about 34,000 placed cells and 12 SRAM macros. With the taps per
branch set by the first synthesis (see Sizing), the block has 10 macros.

The ports and registers are given in Kopernik-SCA interface, and the review
of this specification in Kopernik-SCA design review.

Frames and positions
--------------------

A frame is 32 cycles and carries one sample of each of the 32 input slots.
All samples of a frame stand for the same instant. The frame is therefore the
unit of time, and the order of samples inside a frame is only transport.

Inside the block a sample is named by its position ``p = 8w + b``, where ``w``
(0 to 3) is the window and ``b`` (0 to 7) the bin. A window carries one
carrier of 1 to 8 adjacent bins, and its unused bins carry zero. With four
windows, the block aggregates up to four carriers. The slot map gives each
input slot a position, and the output map gives each position a destination
slot.

The occupied band of a carrier plus its fractional offset must stay inside
the eight bins of its window, because the 8-point transforms alias anything
beyond.
The reference model flags a configuration that breaks this rule.

The taps per polyphase branch ``T`` (2 to 4) sizes the block. It is set by
the localparam ``TAPS`` in ``sca_pkg``, and is 2 in this design (see
Sizing). Each bank keeps ``T - 1`` past frames in history macros, which gives the
block ``8 + 2(T - 1)`` macros.

Data path
---------

The data path runs west to east, one sample a cycle, with no backpressure.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``sca_in``
     - Input port registers, frame counter, framing checks, slot map,
       window hold-off and per-frame snapshots of the configuration.
   * - ``sca_deskew``
     - Staging registers and the deskew store in eight single-port
       256x48 macros.
   * - ``sca_phase``
     - Complex correction of each position, 12 bits in, 16 bits out.
   * - ``sca_synth``
     - 8-point IFFT of each window, then the 8-branch polyphase synthesis
       filter with ``T - 1`` two-port 256x32 history macros.
   * - ``sca_mixer``
     - One NCO per window and the complex mixer.
   * - ``sca_analysis``
     - 8-branch polyphase analysis filter with ``T - 1`` history macros,
       then the 8-point FFT.
   * - ``sca_out``
     - Output map, rounding and saturation to 12 bits, output port
       registers.

Side units are ``sca_regs`` (AXI4-Lite slave and register map),
``sca_mbist`` (controller and one collar per macro), ``sca_tdr`` (JTAG TDR
segment) and ``sca_clkrst`` (clock gates, divider, reset synchronisers, scan
group gates and the test clock mux). SRAMs, clock gates, clock muxes and
synchronisers sit behind the wrappers ``sca_sram_1p``, ``sca_sram_2p``,
``sca_clock_gate``, ``sca_clock_mux`` and ``sca_sync``.

Number formats
~~~~~~~~~~~~~~

All samples are two's complement, I and Q alike. Coefficients are 16-bit
signed with 14 fraction bits (Q2.14), in which 16384 stands for 1.0. This
keeps an identity correction, a delta prototype and a zero-offset NCO exact.

Each stage computes its sum at full precision and rounds once. ``rnd(x, k)``
is ``floor((x + 2^(k-1)) / 2^k)``, an arithmetic shift with round half up.
``satN(x)`` limits ``x`` to the signed N-bit range.

In the equations below, ``x_G[p]`` is the input sample of position ``p`` in
input frame ``G``, and the other letters name the output of each stage in bank
frame ``j``.

Input and framing
~~~~~~~~~~~~~~~~~

The input port registers every cycle. ``in_frame`` marks cycle 0 of every
frame and is read whether or not ``in_valid`` is high. A 32-cycle frame
counter follows it:

* After reset, and while an initialisation sweep or an MBIST run is in
  progress, the block is unlocked. The first ``in_frame`` after that starts
  frame counting (lock) and counts no error.
* An ``in_frame`` where the counter expects cycle 0 is on time.
* An ``in_frame`` at any other count ``c`` is off time. The counter restarts
  at 0 in that cycle, and the frame that was cut short ends there. It counts
  as a late frame start when ``c`` is 1 to 15 and as an early one when ``c``
  is 16 to 31.
* With no ``in_frame`` the counter runs on, and each wrap starts a new frame.
* A cycle with ``in_valid`` low counts one valid gap, from the lock cycle
  on.
* Each repeat of a slot index within one frame counts one duplicate slot,
  whether or not the slot map enables the slot. The later sample replaces the
  earlier one. The slot index of a cycle with ``in_valid`` low is ignored.

The four counters saturate at 255 and are cleared through the register
``FRAME_ERRORS``. Framing errors do not stall the pipeline.

A valid sample of slot ``s`` is written to the position given by the slot map
when the slot is enabled there, and dropped otherwise. A position that
receives no sample during a frame carries zero for that frame. When two slots
are mapped to one position, the later one in the frame wins.

Deskew store
~~~~~~~~~~~~

Each position has a programmable depth ``D_p`` of 0 to 128 frames. The store
gives out, in bank frame ``j`` (the input frame that runs while the store
reads), for every position in order::

    d_j[p] = x_(j-1-D_p)[p]

Each position has two staging registers of 24 bits, used in turn by frame
parity. An arriving sample goes into the register that matches the parity of
its frame while the other register is read. Macro ``b`` holds bin ``b`` of all
four windows as four rings of 128 samples, two samples to a 48-bit word, and
each half is written alone through the bit mask. The ring of window ``w``
fills word addresses ``64w`` to ``64w + 63``, and sample index ``i`` (the
input frame number modulo 128) sits in word ``64w + i[6:1]``, low half for
even ``i``.

The store works to a fixed schedule. In cycle ``k = p`` of its frame ``j`` it
reads position ``p`` from macro ``b = p mod 8`` at sample index
``(j - 1 - D_p) mod 128``. In cycle ``k + 1`` it writes the staged sample of
frame ``j - 1`` of the same position into the same macro at index
``(j - 1) mod 128``. Because reads walk the macros in turn, a read and a
write do not meet on one macro. Each ring entry is read before it is
overwritten. With ``D_p = 128`` the read takes the entry that is rewritten in
the next cycle. With
``D_p = 0`` the sample comes from the staging register.

After an off-time frame start the store begins a new schedule at position 0.
The read wins, and the write that was due in that cycle is dropped. Positions
not visited in the cut frame keep stale ring entries, which the hold-off
below keeps away from the output. The cut frame itself is invalid in all
windows, because its transforms were left with part of a window.

The store frame is the gather frame of the synthesis bank and counts in ``F``.

Each store macro has separate write data and mask registers (``write_data_q``
and ``write_odd_q`` in ``g_bin[b]``), and the floorplan places them in the pin
channel of that macro beside its DIN and BM pins. In the first layout one
register drove the bit masks of all eight macros over about 1,100 um
through a chain of small buffers, and setup failed at the macro pins. With
a copy per macro each net reaches one macro only. Because the copies load
the same value in the same cycle, the store behaves as before. A keep
attribute stops synthesis from merging them again.

Phase aligner
~~~~~~~~~~~~~

Each position has a correction ``c_p = cr + j*ci`` in Q2.14::

    a_j[p] = sat16(rnd(d_j[p] * c_p, 10))      (I and Q alike)

The identity correction (16384, 0) gives ``16 * d``.

Synthesis bank
~~~~~~~~~~~~~~

The eight bins of window ``w`` (positions ``8w`` to ``8w + 7``) form the
input ``X[k] = a_j[8w + k]`` of an 8-point IFFT::

    v_j[8w + n] = sat16(rnd(sum_k X[k] * Wi(n*k mod 8), 18))

``Wi(m)`` is ``exp(+j*2*pi*m/8)`` scaled by 2^15 with the component
``sqrt(2)/2`` quantised to 23170, and ``Wf(m)`` below is its conjugate.
The scaling by 2^18 divides the IFFT by 8.

One complex butterfly computes both radix-2 passes of a window, and the
round counter of the transform chooses its operands. The operand selects are
decoded from the counter's next value into registers, so that the butterfly
and the turn sum after it (the parts of V1 added and subtracted for the
product by 23170) have the whole cycle. On build f11b, with the selects
decoded in the butterfly's own cycle, that path of 38 cells missed setup
at slow by 0.120 ns, and the decode took 1.2 ns of it. The analysis bank's
FFT is the same unit with I and Q swapped.

.. list-table::
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Wi(m)
     - 32768
     - 23170 + 23170j
     - 32768j
     - -23170 + 23170j
     - -32768
     - -23170 - 23170j
     - -32768j
     - 23170 - 23170j

The polyphase synthesis filter then applies branch ``n`` of the active
synthesis prototype ``hs`` (``8T`` coefficients, Q2.14) over the last ``T``
frames::

    s_j[8w + n] = sat16(rnd(sum_(t=0..T-1) hs[8t + n] * v_(j-t)[8w + n], 14))

The history macros keep ``v`` of the past ``T - 1`` frames. Macro ``h``
(``h = 0`` to ``T - 2``) holds ``v_(j-1-h)``. Each is written on port A at
address ``{frame parity, p}`` and read on port B at the other parity. No word
is therefore read and written in the same cycle. Macro ``h + 1`` is written with
the word that macro ``h`` gave out.

Carrier mixer
~~~~~~~~~~~~~

Each window has a 24-bit phase ``phi_w``. The eight samples of a window pass
back to back, and for each of them the phase is read, used, advanced by the
window's offset ``f_w`` with wrap, and written back in the same cycle::

    theta = phi_w[23:14]
    m_j[8w + n] = sat16(rnd(s_j[8w + n] * (C(theta) + j*S(theta)), 14))
    phi_w = (phi_w + f_w) mod 2^24

``C(a)`` and ``S(a)`` are ``16384 * cos(2*pi*a/1024)`` and
``16384 * sin(2*pi*a/1024)`` rounded to the nearest integer. With this sign
convention, a positive offset moves the carrier up in frequency, and an offset
of ``f`` moves it by ``8 * f / 2^24`` bins. The table holds one quarter wave
and builds the rest by symmetry (scripts/gen_sincos.py generates it).

The phase runs on across frames and across offset changes. When the
hold-off of a window is loaded (see Hold-off), the first sample of the window
in that frame is mixed with phase 0, and the phase advances from there. Each
valid output therefore has a known phase.

OFFSET is read as a two's complement number. The shift therefore runs from
-4 bins (0x800000) to just under +4 bins. Bin ``k`` of a window spans ``k - 0.5``
to ``k + 0.5``, and the window rule requires the shifted band to stay within
-0.5 to 7.5.

Analysis bank
~~~~~~~~~~~~~

The polyphase analysis filter applies the active analysis prototype ``ha``::

    u_j[8w + n] = sat16(rnd(sum_(t=0..T-1) ha[8t + n] * m_(j-t)[8w + n], 14))

and the 8-point FFT gives the bins of the destination grid::

    z_j[8w + k] = sat16(rnd(sum_n u_j[8w + n] * Wf(n*k mod 8), 15))

The analysis history macros keep ``m`` of the past ``T - 1`` frames in the
same way as the synthesis bank.

Output
~~~~~~

Position ``p`` of output frame ``j`` leaves in cycle ``p`` of that frame::

    out_i = sat12(rnd(Re z_j[p], 4))      out_q = sat12(rnd(Im z_j[p], 4))

``out_valid`` is high when the output map enables the position and the
window is valid in frame ``j`` (see Hold-off). ``out_slot`` carries the
position's destination slot. While ``out_valid`` is low, ``out_slot``,
``out_i`` and ``out_q`` are zero. ``out_frame`` marks cycle 0 of every output
frame, whatever ``out_valid`` is. It comes ``L0`` cycles after the
``in_frame`` (or counter wrap) that started input frame ``j``.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

Because each configuration item fits one 32-bit word, a write is atomic. The
window enables, the carrier offsets and the prototype commit bits are sampled
at the start of each input frame, and apply to the whole of that frame's
processing, bank by bank. A write whose response completes at least 4 core
cycles before an input frame starts applies from that frame. One that
completes later applies from that frame or the next.

The slot map, depths, corrections and output map of a window must be changed
only while the window is disabled. The change must wait until three frames
after the frame start at which the disable applies, because the frames before
it are still in the pipeline. Otherwise the change takes effect at an unspecified cycle.

The prototype of each bank has an active and a shadow set. Writes and reads
go to the shadow set. A commit bit copies the shadow set to the active set
when the next input frame reaches the bank's filter, and each bank uses the
new set from that frame on. The commit bit reads 1 until the copy has been
made. A commit made before the block locks is taken at the lock frame.

The bank reports its copy on one axi_clk edge, and the register bank clears
the bit there unless a new commit is written on that edge. The input stage
keeps a record of each commit that it has sent with a frame start, so that a
pending commit is sent once. That record clears when the bit falls, or in the
core cycle after the report ends, when the register bank has taken it. A bit
that still reads 1 then belongs to a commit written on the report edge, and
the next frame start sends it.

Hold-off
~~~~~~~~

Each window has a hold-off counter ``H_w``. At the start of input frame ``G``
it is loaded with::

    K_w = Dmax_w + 1 + 2(T - 1)

where ``Dmax_w`` is the largest depth among the eight positions of the
window. The load takes place on any of these events: the enable of the window
rises (as sampled), the block locks to its first frame start, an off-time
frame start begins ``G``, or an MBIST run or initialisation sweep ended
before ``G`` started. Otherwise ``H_w``
counts down to 0. The window is valid in frame ``G`` when its enable is set
and ``H_w`` is 0 after this update. While the block is unlocked, and for each
frame that starts while a sweep or an MBIST run is in progress, no window is
valid. From the cycle a run or sweep begins, samples already in the pipeline
leave invalid too, since they may have read macros under test.

This count covers both banks. Output frame ``j`` reads store frames ``j`` to
``j - 2(T - 1)``, and those read input frames down to
``j - 1 - Dmax - 2(T - 1)``. Output frame ``j`` therefore holds only samples
that arrived from the event frame on when ``j >= G + K_w``. With ``T = 3`` and ``D = 0`` a
re-enabled window is valid from the fifth frame after the event.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency counts from the frame start of the input frame that carries a sample
to the frame start of the output frame that carries its main response::

    latency = L0 + 32*D + 32*F cycles

``L0`` is the pipeline depth in cycles from the input port to the output
port, the same for every slot map and depth. It must be at most 64. The
design value is given in Kopernik-SCA interface, Timing at the ports.

``F`` is the frame delay of the banks. It is the gather frame of the store
plus the frames by which the main taps of the prototypes lag. In a matched
pair of prototypes, the analysis prototype is the synthesis prototype with
the taps of each branch in reverse order (``ha[8t + n] = hs[8(T-1-t) + n]``).
Such a pair puts the main response ``T - 1`` frames after the gather, which
gives ``F = T`` (2, 3 and 4 frames for ``T`` = 2, 3 and 4). The reset prototypes form such a pair, with ``hs`` 16384 at
``t = 0``, ``ha`` 16384 at ``t = T - 1`` and both zero elsewhere. With the
reset configuration and all windows enabled, the block therefore passes each
sample through with a delay of ``F`` frames and a rounding error of at most
one LSB, for samples with ``I^2 + Q^2 < 2048^2``. Larger samples whose bins
add in phase saturate the IFFT.

The block takes one sample in and gives one sample out every cycle. With all
32 positions enabled, 1000 cycles of steady state carry 1000 valid output
samples.

Memories
--------

At the slow corner the SRAM clock-to-read-data delay is 5.26 to 5.50 ns of
the 7.0 ns period. The read data of each macro is therefore captured by flops next to
its DOUT pins, with no logic in between, and only then crosses the strips. The
macro clock may lead its capture flops. ``A_DLY`` and ``B_DLY`` are tied to 1.
MBIST drives the BIST ports of the macros, selected by ``BIST_EN``.

.. list-table::
   :header-rows: 1

   * - Macro number
     - Unit
     - Macro
     - Contents
   * - 0 to 7
     - ``sca_deskew``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - Bin 0 to 7 of every window
   * - 8 to 8 + T - 2
     - ``sca_synth``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - ``v`` of frame ``j - 1`` onwards
   * - 8 + T - 1 to 5 + 2T
     - ``sca_analysis``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - ``m`` of frame ``j - 1`` onwards

After each reset release and each MBIST run, an initialisation sweep writes
zero to all words of all macros through the BIST ports (256 cycles). No window
is valid meanwhile (see Hold-off). The output therefore carries no power-up
contents, and gate-level runs from random starts match the model.

MBIST
-----

MBIST runs March C- on every selected macro in parallel, at speed on
core_clk::

    any(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); any(r0)

Data backgrounds are all zeros and all ones, with the bit mask all ones. A
two-port macro is written through port A and read through port B. A read
that differs from the expected word sets the fail bit of that macro. A run takes
``10 * 256`` accesses plus a few cycles of pipeline, and is followed by the
initialisation sweep of all macros. While a run or a sweep is in progress the
store and history are not written by the data path.

The datasheet of the macros allows no read or write on the clock edge before
``BIST_EN`` changes, nor on the edge after, because the port and clock
selection switch there. The controller therefore leaves one free edge on
each side of every change. It spends one idle cycle after a start before
its first command, so that ``BIST_EN`` can rise two edges before the first
BIST access. At the end it lowers ``BIST_EN`` on the first edge after the
last sweep write and holds the sweep flag high until then. Reset holds
``BIST_EN`` high, so the sweep after a reset release begins with no
switch. For example, with a start taken at edge ``L`` the data path makes
its last access at ``L + 1``, ``BIST_EN`` rises after ``L + 2`` and the
first March write is at ``L + 4``. At the end, with the last sweep write
at edge ``E``, ``BIST_EN`` and the sweep flag fall after ``E + 1`` and the
data path makes its first access at ``E + 3``. The macro models of the
testbench flag any access next to a change of ``BIST_EN`` while rst_n is
high.

A run is started through AXI (``MBIST_CONTROL``) or through the TDR, with a
mask of the macros to test. The mask is taken when the run starts, and the
fail bits are cleared then. The result is the fail bit of each macro, a done
bit and a pass bit (done with no fail among the selected macros). An AXI
start that arrives during a run is ignored, and one that arrives during a
sweep waits for the sweep to end. When an AXI start and a TDR request are
both waiting, the AXI start runs first.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``core_clk``
     - port core_clk
     - 7.0 ns, and 10.0 ns in scan shift
   * - ``axi_clk``
     - core_clk through a clock gate enabled on every second cycle
     - 14.0 ns
   * - ``axi_aclk``
     - axi_clk forwarded on the output port axi_aclk
     - 14.0 ns
   * - ``tck``
     - port tck, asynchronous to core_clk
     - 50.0 ns

``axi_clk`` is core_clk through the gate ``u_clkrst/u_axi_gate``, whose
enable is a divider flop that toggles every cycle. The divider is cleared
synchronously, to the value that closes the gate, from a copy of rst_n that is
synchronised to core_clk for both assertion and release. An asynchronous
clear could cut a pulse short on the forwarded clock, which the chip's AXI
master would take as a clock edge. axi_aclk therefore stays low from two
core cycles after rst_n falls until two cycles after it rises. In scan
capture the gate is open and axi_clk equals core_clk. In scan shift the gate
opens with its scan group (see Test), so the AXI flops shift on the edges of
their group like all other scan flops. The gate that drives the axi_aclk
port belongs to group 3, and in shift axi_aclk therefore carries every
fourth core_clk edge.

rst_n resets the core and AXI domains, with asynchronous assertion and release
synchronised on core_clk. tdr_rst_n resets the tck domain, with release
synchronised on tck. In test modes rst_n and tdr_rst_n reach the flops
directly, and a clock mux selected by test_mode gives the TDR flops core_clk.
Synchronisers, the divider and the shift-phase counter are off the scan
chains.

Crossings between tck and core_clk use two-flop synchronisers. MBIST control
uses a level request with acknowledge:

#. The TDR raises its request on an update with the start bit set, while no
   request is up, no acknowledge is seen and the core is out of reset. The
   mask is held stable while the request is up.
#. The core sees the request rise through a synchroniser, starts a run with
   the TDR's mask, and raises its acknowledge when the run and its sweep have
   ended. A request that arrives while an AXI-started run is in progress waits
   for that run to end.
#. The TDR copies the result when it sees the acknowledge, and drops its
   request. The core drops its acknowledge when it sees the request fall.

Reset release is never taken as a request. When the core finds a request
already up in its first synchronised sample after a reset, it acknowledges it
at once with the aborted bit set and starts no run. The TDR can then drop
the request and start again. When the TDR's request falls during a run (a
tdr_rst_n alone), the run completes, its result is visible through AXI, and
no acknowledge is raised.

Each crossing is bounded by set_max_delay of at most one core_clk period.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Notes
   * - ``func``
     - 0
     - 0
     - macros' BIST_EN held at 0
   * - ``mbist``
     - 0
     - 0
     - macros' BIST_EN held at 1, at speed on core_clk
   * - ``capture``
     - 1
     - 0
     - all flops on core_clk, 7.0 ns
   * - ``shift``
     - 1
     - free
     - core_clk 10.0 ns, scan_en left free so that its reach to every SE and
       TE pin and to the group gates is timed

Test
----

All flops are scanned except clock and reset generation. There are 32
chains, scan_in[31:0] on the west edge and scan_out[31:0] on the east edge,
stitched by location from west to east, with lengths within 2%. The chains
form four groups of eight. The flops of each group sit behind a group clock
gate ``u_clkrst/u_group_gate_g`` at the root of the tree. In shift a group's
gate opens on the edges where a 2-bit shift-phase counter equals the group
number. The counter is cleared while scan_en is 0, so group 0 always takes the
first shift edge, group 1 the second, and so on. Each group holds 25% of the
scan flops against the limit of 27%, and the groups interleave across the die
to spread shift current. The scan stage cuts the scan flops, sorted by x,
into 16 stripes of equal count, and the groups take the stripes in turn
from west to east. Each shift edge thus draws its current from the whole
width of the die. The flops of each group are then cut into eight bands
from south to north, one chain a band. Each chain runs west to east through
the stripes of its group in 20 um columns. Chains 0 to 7 form group 0, 8 to 15
group 1, and so on. A functional clock gate, the AXI gate or the TDR clock
mux that serves flops of several groups is copied once for each further
group. The scan check of release 1.0 found 25.00 to 25.01% of the scan
flops in each group and 282 to 283 flops in each chain, 0.32% from the mean.
Functional clock gates are sg13g2_slgcp_1 with the test enable on scan_en.

The test enables of the 411 functional clock gates take scan_en on a
separate branch from the port, not from the tree that feeds the SCE pins of
the scan flops. The gates sit part way down the tree, ahead of their flops,
and in shift scan_en arrives 4.0 ns after the mean clock. A gate whose clock
runs ``a`` ahead of the mean therefore leaves its test enable
10 - 4.0 - a - 0.21 ns less the setup of the gate. For example, a gate
2.2 ns ahead leaves 3.6 ns, where an SE pin at the mean has 5.8 ns. Through the shared
tree, which is built for 9,000 pins, scan_en reached the gates 1.30 ns late
on the first routed block. With the separate branch, shift setup on build
flow18 was +0.161 ns at slow, worst from scan_en to the scan enables of the
deskew store. On release 1.0 it is +0.174 ns, worst from scan_en to the
test enable of a prototype register clock gate.

Sizing
------

The taps per branch ``T`` is set from the first synthesis to come nearest
the estimate of 34,000 placed cells. The first synthesis of the full RTL gave
79,441 logic cells at ``T = 3`` and 66,276 at ``T = 2`` (buffers left out),
which sets ``T = 2``. The block then has 10 macros: the eight store macros and one
history macro per bank. The counts and the runs that gave them are in the run
records.

The measured size at ``T = 2`` replaces the estimate. Synthesis of the RTL
of the closure build gives 57,090 cells after scan replacement (buffers
from abc left out), and the block has 79,299 placed cells once the clock
tree, the reset tree and hold repair are in. The final block of build
flow18 has 79,486 standard cells from 57,078 logic cells, and that of the
release rehearsal 79,497 standard cells with 1.3478e6 um2 of standard-cell
area (sign-off size and record). Release 1.0 has 78,996 standard cells from
55,801 logic cells and 9,070 registers, with 1.3482e6 um2 of standard-cell
area. The split by kind below was measured on
the database of the hold stage of build flow10 (scripts/area_by_kind.py). It has
not been measured on a final block:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Share
   * - SRAM macros
     - 10
     - 759,332
     - 36.1%
   * - Flops, all scan flops but nine
     - 9,068
     - 575,774
     - 27.4%
   * - Logic
     - 47,663
     - 473,237
     - 22.5%
   * - Clock tree buffers
     - 4,226
     - 99,680
     - 4.7%
   * - Repair and port buffers
     - 10,220
     - 92,558
     - 4.4%
   * - Tie cells
     - 5,514
     - 40,018
     - 1.9%
   * - Reset tree buffers
     - 878
     - 24,650
     - 1.2%
   * - Clock gates
     - 738
     - 22,763
     - 1.1%
   * - Hold buffers
     - 982
     - 16,036
     - 0.8%
   * - Total
     - 79,299
     - 2,104,050
     - 100%

The flops are the largest share after the macros, because each register
carries a reset pin and a scan multiplexer (a sg13g2_sdfrbpq_1 is 16.8 x
3.78 um, 63.5 um2). The data path also keeps its samples, products and
transform words in registers. Each flop without a reset has its reset pin held by a separate tie
cell.

Floorplan
---------

The outline is fixed at RTL freeze. The scan netlist and its ties take
1,076,435 um2 and the ten macros 759,332 um2. At a starting utilisation of
53% the core is 3,463,711 um2. With the width twice the height, that is about
1316 um by 2632 um. In whole rows (3.78 um) the height is 348 rows, and the
width that then holds the area is 5486 sites (0.48 um):

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - Core
     - 2633.28
     - 1315.44
   * - Die, with a margin of four rows on every side
     - 2663.52
     - 1345.68

The floorplan stage stops if the utilisation of that core by the netlist
falls outside 53 +/- 1%.

The macros stand upright in one row along the north edge. From west to east
they are the eight store macros by bin, then the synthesis and the analysis
history. They form facing pairs. The west macro of a pair is turned R90 and
the east one MXR90, so that their pin edges face each other across a 100 um
channel. The pairs stand back to back across 20 um corridors. The read data
is captured beside the DOUT pins. Each capture flop is fixed at the end of the
row next to its pin, and a soft blockage keeps other logic out of the
channel. The data path runs west to east below the strips, in a band 610 um
to 720 um tall.

Turned upright, a single-port macro is 118.78 um wide and 596.48 um tall,
and a two-port macro 136.97 um by 702.83 um. The row of strips is
therefore 8 x 118.78 + 2 x 136.97 + 5 x 100 + 4 x 20 = 1804.18 um wide,
and it is centred in the core with about 415 um of logic to the west and
east.

The channel width follows from what a pair of store macros needs there.
The 48 read capture flops of each macro and its write copies (25 flops)
stand in the rows beside their pins. They sit at the end of the row against
the macro, two sites apart where a row holds more than one, and each macro
keeps to its half of the channel. With the 3 um halos, a column of sg13g2_sdfrbpq_1
(16.8 um wide) on each side takes about 40 um. The rest is left to the
repeaters at the macro inputs, hold cells, and the north-south routes
between the pins and the logic below. Per store macro about 98 nets make
that trip: 48 captured read data, 24 write data and the odd flag, 8 address bits, 3 enables, the clock, and on the BIST port 8 address bits,
3 enables, the data bit and BIST_EN. The 48 DIN and 48 BM pins are fed by the
copies inside the channel, and the constant pins by ties there. A pair
thus sends about 196 nets along a channel whose Metal2 and Metal4 offer
416 tracks at the 0.48 um pitch, about 47% of them before the pin access of
the cells. Channels of 60 um, as first specified, were found about 90% full
(Kopernik-SCA design review, finding R12). At 100 um the first global
route of the ``T = 2`` netlist (commit 397b1e5, before the write copies)
read 72 to 78% mean and 94 to 100% peak usage in the channels with no
overflow (run record "First floorplan and placement"). Later overflow
(291 on build flow5) lay on Metal5 over the end macros, not in the channels,
and came from tie cells placed on the far side of a macro. Every build from
flow10 on routed with none (run record "Closure build"). The 20 um
corridors between back-to-back macros carry no pins and are kept free of
cells for north-south routes.
The run records give no derivation of their width. Their rows are removed,
because row fragments there broke the channel repair of the power grid.

The sample input and scan_in are on the west edge, the sample output and
scan_out on the east edge, and the clocks, resets, AXI4-Lite and TDR ports on
the south edge. West and east pins are on Metal3 and south pins on Metal2.
Each scan pin sits at the height of the first or last flop of its chain.

Signals and clocks route on Metal2 to TopMetal1. The grid has Metal1 rails,
Metal5 straps running east-west over the logic (2.2 um wide, 37.8 um pitch)
and TopMetal1 straps running north-south over the whole core (4.0 um wide,
50 um pitch), which are the supply pins of the block. Metal5 stays off the
macros so that signals can cross the strips there. The Metal4 supply stripes of
the macros run east-west under the TopMetal1 straps, which feed them through
stacked vias at every crossing.

The chip's TopMetal2 grid feeds each rail at five taps along the long axis.
For the static drop the feed points are placed on the rail's TopMetal1 strap
nearest x = W/10, 3W/10, W/2, 7W/10 and 9W/10 of the core, at its
mid-height (scripts/ir_sources.py writes them for the sign-off
configuration).

Power grid
----------

The static drop runs from the five taps on TopMetal1 to the farthest supply
pin. We estimate it with a resistor mesh of the grid described under
Floorplan (scripts/grid_drop.py). It uses the sheet and via resistances of
the tech LEF of the platform, which is the higher of the two sets in the kit
(Metal1 0.135, Metal5 0.103 and TopMetal1 0.021 ohm per square, 20 ohm per
cut of Via1 to Via4 and 4 ohm per cut of TopVia1). The via counts are those
that pdngen places: 10 of each of Via1 to Via4 and 4 of TopVia1 in every rail stack, and 8 of
TopVia1 where a Metal5 strap meets a TopMetal1 strap. The load is spread
evenly over the core, SRAMs included. The rails, each lumped per Metal5
pitch, draw it where there are rows, and the TopMetal1 straps draw it
directly over the SRAM strips. Neither Metal5 nor rails cross the strips,
and the Metal4 stripes of the macros are left out, which is pessimistic. The
drop in the chip grid above the taps is not included.

The first routed block drew 128 mW on the functional workload at typical.
At 1.25 times that (160 mW, 133 mA at 1.2 V) the mesh gives:

.. list-table::
   :header-rows: 1

   * - Path
     - VDD (mV)
     - VSS (mV)
     - Share
   * - TopMetal1 north-south
     - 8.97
     - 9.97
     - 57 to 59%
   * - Metal5 east-west
     - 3.55
     - 3.58
     - 21 to 22%
   * - Metal1 rails east-west, between straps
     - 1.92
     - 1.92
     - 11 to 12%
   * - TopVia1 between Metal5 and TopMetal1
     - 0.70
     - 0.77
     - 4 to 5%
   * - Rail via stacks
     - 0.69
     - 0.72
     - 4%
   * - Metal1 rail from its stack to the cell
     - 0.03
     - 0.03
     - 0.2%
   * - Total at 160 mW
     - 15.86 (1.32%)
     - 17.00 (1.42%)
     -
   * - Drop per mW drawn
     - 0.099
     - 0.106
     -
   * - Workload power at the limit
     - 194 mW
     - 181 mW
     -

The share of a path is its resistance times the current through it times
the current that a load at the worst point alone would draw through it. The
shares therefore add up to the total exactly. The worst point of both rails is at
the north edge over the history SRAMs (x about 2040 to 2060 um), between
the taps at 7W/10 and 9W/10, where no Metal5 crosses. If the strips carried
current east-west like the rest of the core, the worst would be about
9.2 mV at the north-west corner.

The limit is 2% of 1.2 V (24 mV) per rail at 1.25 times the power of a
workload, which the functional workload meets with 7 mV to spare on VSS. The
shift workload drops 1.25 times its power in mW times 0.106 mV, and it meets
the limit up to 181 mW. Sign-off runs its IR check against 1.6% at
the power of the workload itself. This is the same limit, because a static
drop scales with the current.

The mesh compares with the IR check of sign-off (five TopMetal1 feed points
per rail) as follows:

.. list-table::
   :header-rows: 1

   * - Workload and build
     - Power (mW)
     - Mesh, VDD / VSS (mV)
     - Sign-off, VDD / VSS (mV)
   * - Functional, build flow18
     - 133.8
     - 13.2 / 14.2
     - 13.32 (1.11%) on the worse rail
   * - Functional, release rehearsal
     - 133.8
     - 13.2 / 14.2
     - 13.3 (1.11%) / 11.8 (0.98%)
   * - Shift, build flow18
     - 50.1
     - 5.0 / 5.3
     - 4.11 (0.34%) on the worse rail
   * - Functional, release 1.0
     - 132.6
     - not computed
     - 14.32 (1.19%) / 11.92 (0.99%)
   * - Shift, release 1.0
     - 49.6
     - not computed
     - 3.91 (0.33%) / 4.09 (0.34%)

On VDD the mesh is within 1% of sign-off, and on VSS it reads 2.4 mV
high, on the pessimistic side. Sign-off placed the worst VDD drop at the
analysis history macro (build flow13d), where the mesh puts it too.
At 1.25 times the functional power, the 13.32 mV of flow18 becomes 16.7 mV
(1.39%) against the limit of 24 mV, and the 14.32 mV of release 1.0 becomes
17.9 mV (1.49%).

Most of the drop is on TopMetal1, which makes it the layer to widen. Straps of
8 um instead of 4 um bring the worst drop at 160 mW to 10.9 mV (VDD) and
11.8 mV (VSS), about 30% less. Metal5 of 4.4 um gains only 14%, and Metal5
at half the pitch 20%, at the cost of signal tracks that cross the strips.
Neither change is needed unless the shift workload misses the limit.

Clock tree
----------

The root of core_clk drives the four scan group gates, the AXI gate and its
copies for the other scan groups, and the test clock mux of the TDR. The
registers that drive those gates' enables (the divider, its reset flop and
the shift-phase counter) are clocked at the root too, because balanced with
the leaves they would launch each enable about 3 ns after the gate's clock.
Below the root gates the tree uses sg13g2_buf_8 alone, with at most eight
loads per buffer, as the fanout limit of the kit requires.

The clock pin of each SRAM is taken off before the tree is built. Afterwards
each SRAM gets two dedicated sg13g2_buf_8. The first stands beside the driver
of a net of the gated clock of that SRAM, the net that gives the pin the
target lead below over the mean clock of its read capture flops. Only nets
that a tree buffer drives qualify: on build s14 six of these buffers on the
output of the group 1 gate, an sg13g2_slgcp_1, clocked that gate's 820
registers 0.34 ns later, after the leaf balancing had set them. Placed
there, it adds no long wire to the tree net. It drives the wire to the
second, which stands beside the SRAM clock pin, because with the first buffer
alone the pins saw up to 480 ps of slew at slow. The flow picks the four
nearest nets whose estimate lies within 0.3 ns of the best, connects each in
turn and measures the arrival at the SRAM pin itself. The figure then
includes the wire and the load of the pin. Port budgets count from the mean
arrival at the registers, and the constraints are therefore read again once
the tree exists. The clock report of the tree and of the final block gives
the lead of each SRAM against the window.

The lead ``L`` is the clock arrival at the capture flops minus the arrival
at the SRAM clock pin. Three checks bound it. The read data must reach the capture
flops within ``T + L``. The inputs (address, enables, DIN and BM, and their
BIST ports) leave flops in the logic and must meet the SRAM's setup within
``T - L``. They must also still be stable for the hold time of the SRAM after its
clock, and a lead moves that clock earlier. With the derate ``d`` (5%), the
uncertainties ``us`` and ``uh``, the tree's insertion delay ``M``, the input
logic and wire budget ``B`` and the shortest input path ``P``::

    read setup    (1 - d) L >= (1 + d) tcq_sram + tsu_flop + us - T
    input setup   (1 - d) L <= T - us - tsu_sram - (1 + d)(tcq_flop + B) - 2 d M
    input hold    (1 + d) L >= th_sram + uh + 2 d M - (1 - d)(tcq_flop_min + P)

Because the capture flops hang below the clock net of the SRAM itself,
only the lead is derated on the read path. The input flops are taken to
share nothing but the root with the SRAM, and the whole insertion delay is
therefore derated on both sides (``M`` is 3.9 ns at slow and 1.8 ns at fast in the first
tree). The figures come from the Liberty tables of the kit (scripts/sram_window.py)
at these conditions: clock slew 0.15 ns at slow and 0.10 ns at fast at
every clock pin, SRAM input slew 0.30 ns (slow) and 0.15 ns (fast) for
setup and 0.05 ns for hold, 0.010 pF on DOUT, and 0.020 pF (0.005 pF for the
minimum) on the input flops. The capture flops are sg13g2_sdfrbpq_1 after
scan insertion. ``B`` is 2.0 ns at slow and ``P`` is zero, a flop right at
the pin. A lead at fast is 0.46 times the lead at slow, the ratio of the
sg13g2_buf_8 delays.

.. list-table::
   :header-rows: 1

   * - Master
     - Corner
     - Read setup
     - Input hold
     - Input setup
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - slow
     - L >= -0.91 ns (clock to DOUT 5.34 ns)
     - L >= 1.13 ns (A_DIN hold 1.08 ns)
     - L <= 3.44 ns (A_MEN setup 0.57 ns)
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - slow
     - L >= -0.92 ns (clock to DOUT 5.33 ns)
     - L >= 1.08 ns (A_DIN hold 1.04 ns)
     - L <= 3.44 ns (A_MEN setup 0.57 ns)
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - fast
     - not binding
     - L >= 0.46 ns, 1.00 ns as a slow lead (A_DIN hold 0.40 ns)
     - not binding
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - fast
     - not binding
     - L >= 0.44 ns, 0.96 ns as a slow lead (A_ADDR hold 0.38 ns)
     - not binding

The window at the slow corner is therefore 1.13 to 3.44 ns for the
single-port macros and 1.08 to 3.44 ns for the two-port ones.
Note that the read data does not need the lead at all. Captured beside the
pins, it meets setup with the SRAM clock up to 0.9 ns after the clock of the
flops. The lower bound is set by the hold time of the SRAM, which at slow is
longer than the clock-to-Q delay of a flop (0.36 ns). The target lead is 2.0 ns, a little
below the middle of the window, which leaves 0.87 ns to the hold bound and
1.44 ns to the input setup bound. We keep more room on the setup side
because the input paths cross the strips from the logic, while a hold miss
is mended with a buffer. A lead below 1.13 ns still works, but hold buffers
on the SRAM inputs must make up the difference. At a lead of zero the
shortest input path needs about 1.2 ns. On the final block of build flow18
the ten leads were 1.18 to 1.99 ns at slow, all inside the window.

Hold is repaired after the tree in one session for each corner, first at the
fast corner in the functional mode and in shift, then at the slow corner in
scan capture, where setup is repaired again with the hold buffers kept. With
both corners in one session, the divided AXI clock mixes their latencies and
shows hold misses that neither corner has. After detailed routing the
parasitics are extracted, and three ECO stages repair slew, setup and hold
on them (slow in the mode of the flow, fast in func, then slow again). Each
stage routes its changed nets again. A buffer that such a repair adds is timed
with no wire until the next extraction. On build flow16 that left two
sg13g2_buf_1 on 140 and 82 fF of the scan_en tree and a shift miss of
0.76 ns.

Two further stages therefore add no buffer on a setup path. The first, at
slow, buffers the clock pins that slew over 140 ps on the extracted wires
(Clock tree, below), then sizes cells on those wires and aims 0.15 ns above
zero. The
margin is there because the nets of a resized cell are routed again, which
on build flow17 cost the scan_en tree 0.09 ns against the estimate. Where
sizing leaves a path failing, its launch register moves up one level of the
clock tree if the inputs of that register have 0.3 ns to spare and it still
sits on a leaf. The leaf of the capture register gets one sg13g2_buf_8 (about
0.1 ns) if each register on that leaf has 0.15 ns to spare at its output.
Up to four further passes delay capture leaves again while endpoints stay
under zero, since on build f11a of the F11 fix one pass left the IFFT turn
registers 0.39 ns short. They move no launch register: on build f11b a second
move put the IFFT's active_q on a clock net with 173.55 ps of slew at typical
(bound 150 ps), and the registers that the moves added to one upper net of
the analysis tree delayed its other leaves, so that eight output port
registers clocked 0.572 ns after the mean in capture and shift (bound
0.5 ns). The gain of the capture buffers is estimated on unrouted clock nets,
0.15 ns better than routed on f11b (run record "Builds of the F11 fix: skew
passes for the IFFT turn registers"). Skew is the last resort here: the IFFT
path that needed it was shortened in the RTL (Data path, Synthesis bank).
The second stage repairs hold at the fast
corner. Both keep hold buffers off the nets that rst_n shares with the
test-mode bypass, as the hold stages before routing do. On build flow17 a
delay cell at the rst_n port, put there for removal at the synchroniser at
fast, cost 3,130 reset pins 0.55 ns of recovery in capture.

The stages after the sizing stage reroute the nets they change. On the
release rehearsal that cost 3.4 ps of setup at slow on two endpoints, and
two SRAM BIST address pins at 0.635 ns of slew against 0.595 ns for the
macro. Two last stages therefore look once more at each corner on the
extracted result of the stages before. The one at slow counts a miss when
setup slack is under 0.01 ns or a macro input is over 95% of the macros'
slew limit at that corner. It sizes up the buffer that drives each such
input, or, where no size is enough, gives the input a separate sg13g2_buf_4
at the pin. It then repeats the sizing and clock-skew repair of the first
sizing stage. The one at fast repairs hold when hold slack is under
0.01 ns. Each writes the database unchanged when it finds no miss. A
third last stage repairs hold in shift at fast, because on build flow19
the sizing stages sped up the scan_en tree and scan_en then reached the
shift-phase counter 0.083 ns inside its hold time.

Sizing alone cannot help a cell that the kit offers in one size only
(sg13g2_o21ai_1, xnor2_1, a221oi_1 and a22oi_1, for example). On build
flow20 an sg13g2_o21ai_1 drove 53.6 fF of routed wire at 0.84 ns of slew,
and setup missed by 0.055 ns after the last sizing stage had nothing left
to size. Both setup stages therefore place an sg13g2_buf_4 beside each such
driver that slews slower than 0.35 ns on a path within the 0.15 ns margin,
and the buffer takes over all loads of the driver. The session still times
the extracted wire on the net of the driver and none on the new net, so
the estimate for that driver is never better than the routed result.

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - Mode
     - Repairs
   * - 5_3_eco
     - slow
     - flow (capture, scan_en free)
     - clock delay chains and clock fanout, antennas, slew, capacitance
       and fanout with repeaters at macro inputs over 90% of their limit,
       setup, hold
   * - 5_4_eco
     - fast
     - func
     - antennas, slew, capacitance and fanout with macro input repeaters,
       hold
   * - 5_5_eco
     - slow
     - flow
     - antennas, slew, capacitance and fanout with macro input repeaters,
       setup, hold
   * - 5_6_eco
     - slow
     - flow
     - sizing, single-size driver buffers and clock skew for setup, hold
   * - 5_7_eco
     - fast
     - func
     - hold
   * - 5_8_eco
     - slow
     - flow
     - macro input slew, sizing, single-size driver buffers and clock
       skew for setup, only on a miss
   * - 5_9_eco
     - fast
     - func
     - hold, only on a miss
   * - 5_10_eco
     - fast
     - shift
     - hold, only on a miss

The fast-corner sessions cannot see setup at slow. A hold buffer that they
put ahead of a shared net for its scan data input therefore delays the
functional loads as well. In the slow session, a hold buffer leaves the
shared net when its setup slack at slow is negative and it has scan data
inputs below it through buffers only. A copy of it then goes in front of
each of those scan data inputs. Hold on the functional loads is repaired again
after routing.

The port budgets, the reset recovery in capture and the port skew of
sign-off (every register on a port path within 500 ps of the mean, with macros) all
count from the mean clock arrival at the registers. The tree builder
balances the gated branches against the free ones only coarsely. After the
tree, each leaf net whose registers run more than 0.3 ns ahead of the mean
therefore gets sg13g2_buf_8 delay buffers in series, about 0.1 ns each at slow,
until it is within 0.15 ns of the mean. The
registers that drive the enables of the root gates are clocked beside those
gates. The exceptions are registers that an input port reaches, such as the
shift-phase counter, which stay on the leaves where the builder balances
them.

The late side needs the same care, since in shift every register is a
port register and the whole tree must lie within 0.5 ns of the mean. On
build s13 it did not, and on the tree of the turn-from-bank branch the
group 1 gate's 820 registers ran at a mean 0.41 ns after the mean of all
registers, the latest 0.76 ns after it (placement parasitics). The slew
repair below had put two buffers in series behind that gate, whose
sg13g2_slgcp_1 drives a long wire, while the builder's own balancing
buffers still stood in its path. Two steps between the slew repair and the
leaf padding treat the late side, and the SRAM feeds keep off the gates'
outputs (above). On build s14 the latest register came to 0.39 ns after
the mean at 4_cts, against 0.75 ns on the branch's tree (run record "Build
s14: the turn of V1 from the bank words, and the late side of the tree"):

- The builder balances the gated trees with chains of delay buffers, by
  its own estimate of each tree, and six of them, about 0.6 ns, still
  stood in the path of the group 1 tree. A delay buffer of the builder comes out
  where the registers below it run more than 0.15 ns after the mean,
  about 0.1 ns a buffer, one buffer a path in each round, up to six
  rounds, and not where the nets joined would pass eight loads.
- A branch, a tree buffer that drives no other tree buffer, with the
  registers on its net and below the clock gates there, whose registers
  still run more than 0.3 ns after the mean takes its input from another
  net of the same tree within 300 um. That net must have room under the
  fanout limit and feed no register or SRAM, since the leaf padding treats
  only nets that feed registers alone. Of such nets the one is taken whose
  estimate (the net driver's arrival plus 0.2 ns a millimetre, plus what
  the buffer and its branch add) brings the registers nearest the mean,
  at least 0.15 ns earlier and no more than 0.3 ns before the mean. A
  move that leaves a clock pin of the net it joins over 130 ps, a buffer
  input there over 260 ps, or its registers no earlier, is taken back.
  Up to three rounds.

Placement parasitics do not show where the global router takes a clock
net around the SRAM channels. On build s15 two upper nets of the
analysis tree were routed over 1.3 and 1.2 mm for spans of 0.3 to 0.4 mm,
and the deskew staging registers below them ran 0.59 ns after the mean at
sign-off, against 0.12 ns at the tree stage. The routed ECO therefore
balances the tree again on the extracted wires, in its first stage and
again in its third, where the first stage's moves are timed on routed
wires:

- A clock gate whose registers all run more than 0.3 ns late moves its
  clock input to an earlier net of the tree above it, through delay
  buffers as below, since a gate's own tree (a buffer and two leaves at
  the deskew stage gates) has no earlier net. Gates move before
  branches, so that a gate's tree moves once and its leaves are judged
  after.
- The branch rule above. No net that a clock gate drives takes a load:
  an sg13g2_slgcp_1 output with four more leaves on it clocked a store's
  read capture registers 1.2 ns after the mean.
- A late branch for which no net of its tree within 300 um qualifies
  takes its input from an earlier net of its tree up to 1.5 mm away,
  which a tree buffer drives, through one to eight sg13g2_buf_8 delay
  buffers: the first at that net's driver, so that the net sees one more
  pin and not the new wire, the others spread towards the branch, at
  least one for each 500 um. Of the nets whose estimate, with 0.1 ns a
  buffer, brings the branch at least 0.15 ns earlier and to within
  0.2 ns after the mean, the nearest is taken. The SRAM edge diodes
  (section Antennas) crowd the SRAM channels; on the first layout with
  them a leaf 193 um up a store channel ran 0.46 ns late with no earlier
  net of its tree within 300 um, and on the next the deskew stage gates
  in the west ran up to 0.8 ns late with the early enough nets of their
  tree 1 to 1.3 mm away.
- The leaf padding, 0.35 ns ahead of the mean here, also reaches the
  registers of a leaf net that feeds tree buffers as well.

The sizing stages after them move clocks for setup: a launch register
goes from its leaf to the net above, and a capture leaf gets a buffer in
front of its registers. Each such move is made only where it keeps the
registers within 0.35 ns of the mean of the core clock's registers. On
build r19 port skew in shift came to 0.455 ns at slow (run record
"Build r19: port skew with the SRAM edge diodes").

Sign-off holds the slew at every clock pin to 150 ps at the typical corner.
The builder leaves some upper-level nets of sparse gated branches, and the
root net that carries the enable registers, on wires of 400 to 700 um, whose
far pins saw up to 461 ps at slow (build flow11). Before the leaf balancing,
each clock net with a register, gate or SRAM clock pin over 130 ps at slow
(placement parasitics) gets a sg13g2_buf_8 for each group of far loads. A group
is the load farthest from the driver over the limit together with the other
loads of the net within 80 um of it, at most eight. The buffer stands at the
centre of the group, or halfway to it where the group lies more than 160 um
from the driver. A later round treats the rest of the wire. The input of a
tree buffer counts at 260 ps, because its output slew follows its input
slew. The margin from 130 ps at slow to 150 ps at typical is left for the
routed wire.

That margin did not hold on build s13. The builder had hung a write
register in store macro 3's pin channel, and a register of the phase stage,
straight on an upper net of the analysis tree, 385 um from its driver. The
placement estimate passed it, but the routed wire slewed at 297.7 ps at slow
and 184.5 ps at fast. The first sizing stage after routing therefore reads
every clock pin on the extracted wires and treats the pins over 140 ps at
slow the same way, in groups within 80 um, with the buffer beside the group
or halfway from the driver past 160 um. The buffer's net is routed with the
stage's other edits, and the stages after it time it on extracted wires.

Reset tree
~~~~~~~~~~

In capture rst_n reaches every reset pin through the test-mode bypass, and
its recovery budget is what remains of the period after the 4.0 ns input
delay of the port. At slow that leaves about 2.3 ns from the port to a reset
pin clocked at the mean. Once 0.21 ns of uncertainty and 0.23 ns of
recovery time are taken off, the bypass multiplexer and the tree below it
get about 1.9 ns. A
fanout tree from repair had twelve levels for the 4,315 pins and took
2.2 ns. The flow builds the tree by halving the pins along the longer side
of their bounding box until each cluster holds at most eight, and places a
sg13g2_buf_8 at the centre of each cluster. It then groups the buffers the
same way, level by level with sg13g2_buf_16, up to one buffer beside the
multiplexer. That gives five levels, 1.9 ns at placement parasitics, and
+0.06 ns of slack on the database where the tree from repair missed by
0.88 ns.
Recovery and removal both passed at sign-off on build flow18.

Only register reset pins hang on this tree. The few logic inputs that read
the reset below the bypass (clock-gate enables held open during reset, the
input of a synchroniser) are fed from a separate buffer beside the
multiplexer, on a net that timing repair may buffer further. On the tree they
would sit five levels down. One of them, the enable of the clock gate of a
polyphase filter, also meets a gate clock about 1.3 ns ahead of the mean,
and there it missed by 0.45 ns in capture.

Antennas
~~~~~~~~

The kit limits the cumulative ratio of metal area to the gate area that
it charges to 200 (Ant.b) where no diode protects the gate. A diode, or a
driver's diffusion, protects a gate only from the metal level at which it
joins the gate's net: the metal of lower levels that was etched before the
join still counts. The kit's own antenna deck counts a diode for the whole
net once any level joins it, and OpenROAD's check_antennas sees an SRAM
input only through the gate area and the Metal2 area that its LEF gives,
not through the macro's own wiring as the GDS holds it.

Every SRAM input, and every cell input that an SRAM output drives,
therefore has an sg13g2_antennanp on its net beside the pin
(flow/diodes.tcl).
The SRAM pins stand on Metal2 along the macro's channel edge, closer
together than a diode is wide, so the diodes of one row's pins queue into
the channel, up to 30 um from their pin. The global route stage places
them before it routes, and again after its repair; each routed ECO stage
adds one wherever a buffer it put in front of an SRAM pin took the pin off
its diode's net. OpenROAD's antenna repair then treats the rest of the
nets as before. A diode beside the pin does not by itself bound the
ratio: where the router joins the diode to the pin's wire only through a
higher level, the lower metal still counts. On build r19 one input of
store 6's SRAM read 235.8 on Metal4 this way (open).

Two checks hold this. check_edge_diodes.tcl (make figures) finds a diode
within 30 um on the net of each such pin of the final database.
make antenna-check reads the final GDS with a strict copy of the kit's
deck, made at run time, in which a level's metal counts unless a diode or
driver joins the gate at that level or below. It lists every gate over the
limit with its instance. It fails any gate over 1.1 times the limit, a
ratio of 220 (a gate up to 220 may stand under this strict reading), and
any item of a rule without a ratio; gates between 200 and 220 are listed
as open items. make antenna-selftest (CI) runs the same check on three small
layouts made at run time: an inverter under a 500 um2 Metal2 wire with no
diode, the same with a diode that only a Metal3 bridge joins (which the
kit's deck passes), and the same with its diode on Metal2. The first two
must fail and the last must pass.
