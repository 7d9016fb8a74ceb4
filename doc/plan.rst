Saluzzo-ICP design plan
=======================

Saluzzo-ICP is the surfel-map association and point-to-plane accumulation
engine of the mapping SoC. The SoC carries two instances, one per sensor
cluster. Each renders a tile of the surfel map into a 64 by 128 index
image, associates every scan pixel with the surfel at its pixel, and sums
the Huber-weighted normal equations of the point-to-plane ICP step. Map
fusion receives one pair record per pixel.

The block is hardened flat in ASAP7 as ``saluzzo_icp``: 1.0 GHz on
``clk`` at the slow corner (SS, 0.63 V, 100 C), about 50,000 placed cells
and eight SRAM macros. What is seen at the ports and registers is given in
the Saluzzo-ICP interface specification; this plan gives the structure,
sizes, clocking and floorplan behind it.

Operation
---------

A tile runs in two phases that share the memories and never overlap.

- Render. Surfels arrive one per cycle on the 128-bit stream. Each is
  written to one of four surfel banks, projected to a pixel (column from an
  octant fold, a divider and a tangent table; row from a divider and a
  six-step search of the 64-entry ring table) and depth-tested into one of
  four index banks. The bank is (row + col)[1:0], so the pixels of one
  column spread over all four banks.
- Associate. 8,192 scan pixels arrive in raster order, at most one every
  ``ASSOC_INTERVAL`` cycles. Each reads and clears its index entry, reads
  its surfel, passes the normal and distance gates, and yields a residual,
  a Jacobian row and a Huber weight. The record leaves 16 cycles after the
  pixel's input register, and the weighted outer products go into 28
  saturating 40-bit accumulators.

At the end of a tile the accumulators are copied into result registers,
which software reads over the register port during the next tile.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``saluzzo_icp``
     - both
     - top, instances only
   * - ``reg_port``
     - cfg_clk
     - register port input and output registers, four-phase handshake
   * - ``reg_file``
     - clk
     - configuration, ring table, phase control, status, counters, result
       registers, readback
   * - ``render_project``
     - clk
     - surfel input register, surfel ID, write path, projection pipeline
   * - ``render_issue``
     - clk
     - render queue, credit for ``surfel_ready``, bank scheduler, conflict
       count, end-of-tile detection
   * - ``index_lane`` (4)
     - clk
     - index bank port mux, depth compare and write, clear on read, sweep
   * - ``surfel_store``
     - clk
     - surfel bank write, read address decode, read data select (A3)
   * - ``assoc_fetch``
     - clk
     - pixel input register (A0), pixel counter, index read, ID select
   * - ``assoc_geometry``
     - clk
     - difference, dot products, gates, residual (A4 to A8)
   * - ``assoc_weight``
     - clk
     - Huber divider, cross product, Jacobian rounding (A9 to A15)
   * - ``pair_out``
     - clk
     - record assembly and output register (A16)
   * - ``accumulate``
     - clk
     - shared multiplier lanes, 28 saturating accumulators, inlier count
   * - ``surfel_bank``, ``index_bank``
     - clk
     - wrappers of ``fakeram_256x128`` and ``fakeram7_2048x39``
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - either
     - wrappers of the ICG cell, the two-flop synchronizer and the reset
       synchronizer

Association pipeline
--------------------

A register written at clock edge K after the pixel's input register is
named ``aK_``. The per-stage slack script finds the stages by these names.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A0
     - pixel input register, classification, pixel counter
   * - A1
     - index bank read (address and bank from A0)
   * - A2
     - index read data, lane select and ID decode to the surfel banks'
       address and enable, in one cycle
   * - A3
     - surfel read data select and register; -n_p from the pixel normal
   * - A4
     - d = p - q, Booth digits of nq
   * - A5
     - residual rows, two carry-save levels to nine rows, normal dot rows,
       two levels, Booth digits of d, -d
   * - A6
     - residual rows to three, normal dot rows to three, squared-distance
       rows against ``DIST_SQ``, two levels
   * - A7
     - residual rows to two and their sum, normal gate, distance rows to
       four
   * - A8
     - residual shift, saturation and magnitude, distance rows to two and
       the carry out of their lower 12 bits
   * - A9
     - distance gate from the upper 24 bits, Huber compare, divider step 1,
       inlier
   * - A10
     - divider step 2
   * - A11
     - divider step 3, Booth digits of nq for the cross product
   * - A12
     - divider step 4, cross product rows, two levels
   * - A13
     - divider step 5, cross product rows to two
   * - A14
     - divider step 6, cross product sum, rounding half up
   * - A15
     - divider step 7 (sign only), weight select, Jacobian saturation
   * - A16
     - record masking and pair output register

The latency is 16 cycles for every pixel, the limit. The stage-balance
target asks every stage outside the SRAM reads (A0 and A4 to A16) to end
within 100 ps of the others in routed setup slack. The compute stages are
cut to carry about 500 ps of logic each at SS rather than to fill the
period, so that they end near the two stages that logic does not set:

- A0 holds the pixel input registers with no logic in front of them. Its
  slack is the 400 ps input budget less the input buffer and the hold
  buffers that the input's hold budget of 0 asks for where the registers'
  clock arrives after the mean. Routed before the trim it came to 250 and
  280 ps in the two rounds of the second re-cut, at the low edge of the
  compute stages and never above them, so no logic stands in front of
  it; the trim lifts it with the compute stages.
- A16 is the pair output register. Its worst path is the synchronous
  clear from the core reset synchronizer through the reset distribution
  (about 450 to 550 ps of buffers), not the record masking. Routed before
  the trim it came to 250 and 331 ps, inside the compute stages' range,
  so the clear stays as it is; a pipelined reset would change the reset
  timing that the specification gives.

How the compute stages are cut:

- Products are formed as radix-4 Booth rows and added in carry-save form,
  at most three levels of full adders per stage, with one carry-propagate
  adder at the end of each sum.
- Rows do not carry their sign extension. Each row's sign bit is flipped
  and one constant per sum takes the difference.
- A row of a negative Booth digit takes the complement of its multiplicand
  (or of twice it), and the one that completes it goes into a free low bit
  of the next row; the last digits' ones go in as two bits of the constant
  row. So the residual needs d alone, and A4 forms no negation: -n_p is
  formed in A3, where the pixel normal has over 600 ps to spare, and -d
  for the distance rows in A5.
- The residual rows take two adder levels in A5, three in A6 and the last
  in A7 before their sum. The distance sign's carry is split at bit 12
  between A8 and A9.
- The divider is non-restoring, one step per stage. The sign of each
  partial remainder is the quotient bit that restoring division gives.
- Synthesis spends spare time on area, so it holds a 520 ps margin on the
  data inputs of the stage registers at 1.0 GHz (derived under Speed grade
  below). A 600 ps margin was tried on both cuts and left the post-tree
  spread wider (234.6 ps on the second cut's first round); it is not used.
- Placement and routing still scatter stages of equal logic: the seven
  divider steps, one 17-bit add or subtract each, ended 90 ps apart in
  the routed second re-cut (A14 286.9, A10 376.5 ps). After routing, the
  trim stage shows every stage under its window's floor (the highest
  stage less 80 ps) to timing repair as failing by that floor, and the
  repair sizes and swaps cells on its paths until they meet it;
  low-threshold twins follow on a stage still under. No stage is slowed
  toward the band. The flow can also delay the clocks of whole stages
  (``stage_clock_delays`` in the flow settings), but that moves the mean
  clock arrival from which the port budgets count, and it is off.

The thresholds are copied into registers inside the datapath next to their
comparators. Software writes them between tiles, so the copy being one
cycle late changes no result.

The accumulator branch leaves after A15, where the weight is complete, and
does not count in the latency. With ``ASSOC_INTERVAL`` = I,
ceil(28 / I) multiplier lanes each serve I terms per pixel.

Render pipeline
---------------

The projection never stalls. It feeds a 32-entry render queue; the credit
for ``surfel_ready`` counts the free entries less the surfels in the
projection, including the one taken in the current cycle. A depth test
reads its bank at one edge and compares and writes at the next, so a bank
is busy for two cycles. Each cycle the scheduler issues the oldest queued
surfel whose bank is free. Surfels of one pixel fall in the same bank and
are serialized, so no bypass is needed. The result per pixel is the
smallest {key, ID}, whatever the issue order.

The end-of-tile token is carried by every surfel through the projection,
including dropped and outside surfels. Render ends, and ``map_ready``
rises, only when the token has left the projection, the queue is empty and
all four lanes are idle. Ending on the token alone would let the last
surfel overtake queued surfels of a busy bank and let pixels read an
incomplete image.

Throughput and sizing
---------------------

The interval was planned at 2 and left open from 1 to 4 until the trial
synthesis gave the area. The placed design came nearest the planned
50,000 cells at an interval of 4, so ``ASSOC_INTERVAL`` is 4 and
association takes 32,768 cycles per tile. The counts of the values tried
are kept with the run records.

The requirement asks rendering to sustain at least 0.75 surfels per cycle
over a tile despite index-bank conflicts, with no condition on the tile,
which is 1,024 surfels in 1,365 cycles. The design meets it only when the
surfels spread over the four bank classes, and misses it otherwise. A
depth test holds its single-port index bank for two cycles, so the surfels
on pixels of one bank class are issued at most one every two cycles, and a
tile with more than about two thirds of its surfels in one class takes
more than 1,365 cycles. Such tiles come from a close object or a surface
seen along one ray. 1,024 surfels on one pixel, or on pixels of their own
in one bank class, take 2,070 cycles from the first surfel taken to
``map_ready`` rising (0.49 surfels a cycle), while the spread tile of the
bench's workload run takes 1,051 cycles. The miss stays open (design
review, row R1).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Use
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - surfel banks, one 128-bit surfel a word, bank ID[1:0]
   * - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 4
     - index banks, one per column class, entry {ID, key, valid} in bits
       [38:12]

Both have a typical timing view only. Their paths carry a 10% derate, and
every figure that rests on them is an estimate. Read data is valid only in
the cycle after a read, so it is registered or used in that cycle. The
kit's behavioural model ORs written data into the array, so the project
simulates each macro with its own model. The macro clock pins hang on the
register tree.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - all function
   * - ``cfg_clk``
     - 4.0 ns
     - 10 ns
     - ``reg_port`` only

The clocks are asynchronous. The only crossings are the register
handshake and the configuration reset:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - request level, cfg_clk to clk
     - ``sync_2ff``
   * - address, write flag, write data, cfg_clk to clk
     - held from before the request level rises until a cfg_clk cycle
       after it falls, used only after the synchronized request
   * - acknowledge level, clk to cfg_clk
     - ``sync_2ff``
   * - read data, clk to cfg_clk
     - held while the acknowledge level is up
   * - ``rst_n`` pin to clk
     - ``reset_sync``
   * - ``cfg_rst_n`` pin to cfg_clk
     - ``reset_sync``
   * - synchronized configuration reset, cfg_clk to clk
     - ``reset_sync``

The cfg_clk side holds its synchronized reset for four more cycles, and
the clk copy is taken from that held reset, a single register. The clk side
is therefore reset for 16 cycles or more even after a one-cycle pulse, and
released only after the cfg_clk side has cleared its request level and seen
the cleared acknowledge level, so a short configuration reset can not let
an old request be served after the registers were reset. The
configuration reset clears the request level but not the address, write
flag and write data. These load only while the request level is low and
was low in the cycle before, so an access that the clk side starts in the
two or three clk cycles before the cleared level reaches it takes the
host's fields whole. Every path between the clocks is bounded at 1.0 ns.

The clk side marks a request that is pending (its synchronized level is
high) while the core reset or the sweep runs, and a ``STATUS`` write of a
marked request does not clear core reset seen. The host raised such a
write before it could read the new reset's bit, because reads wait for
the sweep too. The mark ends when the synchronized request level falls,
which the handshake does between any two accesses, or with the
configuration reset.

Clock gating is used throughout: every register group with an enable sits
behind a ``clock_gate`` (ASAP7 ICG), whose test enable is ``dft_scan_en``.

Clock tree. The ``clk`` tree serves about 14,600 registers behind 193
clock gates and the root, and the eight SRAM clock pins. The tree stage:

- moves each clock gate to the middle of its registers before the tree is
  built (placement left 24 gates over 80 um from their registers, the
  farthest 244 um), so the tree reaches each gate near its registers;
- builds the tree with the SRAM clock pins taken off, at a 30 ps skew bound;
- gives each SRAM clock pin a buffer of its own beside the SRAM, fed from
  the branch of the tree whose arrival lies nearest 30 ps before the
  registers' median. Release 1.1 hung the SRAMs on their nearest leaves;
  with the chain order below that clocked two surfel banks 110 to 170 ps
  after the median in trials, and the write data into them, whose SRAM
  views ask 50 ps of hold, took 500 to 1,000 hold buffers.

Hold repair runs at the tree and route stages with a 10 ps margin and the
scan enable free, so that shift paths are repaired too, and may use the
kit's regular-threshold delay cells, which the layout's cell list bars
otherwise; paths into the SRAM
pins get 12 ps more on the routed and extracted layout (trim and ECO
stages), since their views are typical only. The stage logs label every
repair step by stage, mode and kind, and count the hold buffers it added,
functional and scan shift apart.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS (ps)
   * - index read data to surfel bank address (A2)
     - 1,000 - 30 uncertainty - about 240 SRAM clock to output with derate
       - 55 setup - about 30 macro clock skew leaves about 640 for the
       select, the decode and about 80 um of wire
   * - depth compare to index write enable
     - the same 640 for a 27-bit compare and about 140 um of wire in the
       channel
   * - west inputs to A0 and the render input register
     - 1,000 - 400 input delay - 30 - setup leaves about 490
   * - thresholds and multiplier operands
     - at most 32 loads per register after placement, so operand and
       threshold registers are copied per multiplier group and kept
       through synthesis

Floorplan
---------

The outline follows from 54% starting utilization of the cells and
macros at an aspect near 1.25, to fit the SoC slot. The macros stand in one
row across the west-to-east flow, flush with the south core edge, with
their tall sides north-south. West to east:

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
   * - west band
     - input registers, render projection, ring table, render queue
   * - IB0 (MY), channel A, IB1 (R0)
     - index banks 0 and 1, pins facing channel A, their lanes in it
   * - SB0 (MY) under SB1 (R180), channel C, SB2 (R0) under SB3 (MX)
     - surfel banks, pins facing channel C, the ID select and the A3
       register
   * - IB2 (MY), channel B, IB3 (R0)
     - index banks 2 and 3, pins facing channel B, their lanes in it
   * - east band
     - association arithmetic, accumulators, pair output register
   * - north strip
     - register port, register file, readback

The upper surfel banks sit 84.120 um above the lower ones. M4 tracks lie
at 0.012 + 0.048 n um, and a flipped bank's pins land 83.94 um above its
origin, which is 0.036 modulo 0.048, so the pitch must be 0.024 modulo
0.048 to keep every pin on a track. 84.024 does that but leaves a 24 nm gap
between the banks, under the 72 nm that M4 needs beside wide metal, so the
pitch is two tracks more, a 120 nm gap. Back-to-back macros keep 0.2 um
apart for the same reason. West and east
pins use M4 and M6, north pins M5 and M7. Signals are routed on M1 to M7.

RTL freeze
----------

The RTL is frozen at the commit that first took the design through the
whole sign-off in both modes. From then on an RTL change needs a reason
from a report, a review finding or a failing test. The outline below is
set from the frozen netlist and stays fixed, to match the SoC slot.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard-cell area of the netlist that enters the floorplan, scan
       flops included, before taps, buffers and fill
     - 8,783.9 um2 (52,293 cells)
   * - macro area, four ``fakeram7_2048x39`` and four ``fakeram_256x128``
     - 19,165.8 um2
   * - core area at 54% starting utilization
     - 51,759 um2, or 254.4 x 203.5 um at an aspect of 1.25
   * - core, snapped to the placement sites and the macro row
     - 256.608 x 205.200 um (52,656 um2, 53.1% starting utilization)
   * - die, with a 2.16 um margin on every side
     - 260.928 x 209.520 um (aspect 1.245)

The freeze was reopened once, for the stage balance (a 16-cycle cut of the
association stages) and for the configuration reset (a held reset and an
acknowledge only for a request still held). It is declared again at the
commit of the run 10 layout. It was reopened a second time for release
1.1, for the second re-cut of the association stages that the stage
tables of the release layout called for, and is declared a third time at
commit 694c537 (run 14). The outline above did not move.

.. list-table::
   :header-rows: 1

   * - Figure
     - First freeze
     - Second freeze
     - Third freeze
   * - synthesized cells, scan flops included, before taps, buffers and
       fill
     - 52,293 (8,783.9 um2)
     - 53,670 (9,624.3 um2), 14,541 registers
     - 53,559 (9,640.2 um2), 14,681 registers
   * - starting utilization of the fixed core, cells and macros
     - 53.1%
     - 54.7%
     - 54.7%
   * - placed cells and utilization, without fill and taps
     - 55,349
     - 57,134, 55.3%
     - 57,087, 55.3% (components of the placed DEF; the same count
       gives 57,269 for the second freeze's layout)
   * - routed design area with macros, flow
     - 29,447 um2 (56%)
     - 30,950 um2 (59%)
     - 30,051 um2 (57%)

Speed grade
-----------

Release 1.4 builds release 1.3's function (the RTL and bench with the gate
counter ECO's patches) for ``clk`` at 909 ps (1.1 GHz) at SS, in release
1.2's slot. ``make fast-TARGET`` runs any stage of the flow for it in
``build/fast``. The bench runs ``cfg_clk`` at four ``clk`` periods and the
power check allows no clock faster than its SDC, so the grade's
``cfg_clk`` is 3.636 ns. Its functional SDC is written by
``scripts/grade_sdc.py`` from the 1.0 GHz one, with only the two clock
periods changed, and CI compares the two (``make check-grade-sdc``).
Shift mode keeps the releases' constraints. Every other target keeps its
figure.

Synthesis margin. A0 has no logic in front of its registers, so its slack
is about the ``clk`` period less the fixed 400 ps west input budget and
80 ps more, and it falls with the period. The compute stages A4 to A16 are
synthesized with that as their margin, the period less 480 ps: 520 ps at
1.0 GHz and 429 ps at 909 ps. The releases' 520 ps would have held the
compute stages about 91 ps above A0. A trial at 384 ps (run 20, round 2)
widened the routed spread to 246.7 ps, with the compute stages higher (A16
at 403.6 ps) and A0 at 156.9 ps, so the derived margin is kept.

Pins. The flow places pins after global placement, so a new netlist moves
them. The grade must keep release 1.2's pins, so it takes each as fixed
from ``flow/pin_assignment.tsv`` (port, direction, edge, layer and box in
database units) and skips the pin placement steps. ``make
pin-assignment`` wrote the file once from release 1.2's final DEF, and it
is committed because CI builds no final DEF. The sign-off compares ports,
pins, pin order and outline with release 1.2's final DEF.

Floorplan. Macros, channels and bands are release 1.2's. Release 1.3's
routed layout, timed at 909 ps with the flow's extraction, failed setup at
735 endpoints at SS, in no class that the floorplan sets. Nearly all were
in the render projection and the accumulator, synthesized for 1.0 GHz,
which the grade synthesizes again at the new period. No association stage
failed.

.. list-table::
   :header-rows: 1

   * - Failing class at 909 ps
     - Endpoints
     - Worst slack (ps)
   * - render projection
     - 403
     - -50.9
   * - accumulator
     - 321
     - -64.1
   * - register file
     - 7
     - -32.8
   * - index lane, SRAM read to write
     - 3
     - -11.8
   * - render issue
     - 1
     - -5.1

Threshold mix. Synthesis leaves SLVT cells out. The layout's timing
repairs, which swap thresholds, may use them, and so may the trim stage,
whose twins go from RVT to LVT and then from LVT to SLVT (delay cells
excepted). The 35% SLVT limit is checked on the final layout by the own
threshold check (``make fast-check-vt``). The release layout (run 20,
round 4) has 3,096 SLVT cells of 64,185 logic cells (4.8%). The releases load no SLVT
library, which meets the limit by construction.

Hold cells. The releases' hold repair may use the kit's delay cells
(Clocks and resets above); the grade's uses plain buffers alone. A delay
cell's SS delay is about 2.7 times its FF delay, against about 2 for a
buffer, so for the same hold at FF it takes more of the setup slack at SS.
In round 1 of run 20, A0's input paths carried 145 ps of delay cells at SS
for 54 ps at FF, which held A0 at 228.9 ps against A15 at 341.1 ps (spread
112.2 ps). With buffers the spread was 96.6 ps in round 3 and 89.6 ps in
round 4, and the hold buffers rose to 3,989 against release 1.2's 2,165.

Flow timing. The layout tool times the inputs of a gate that carry one
signal as switching together (a multi-input switching term), and only
while the scan enable is held at 0. On the full adder chains this speeds
early edges by up to 20 ps an arc at FF, so release 1.2's final functional
hold reads +1.1 ps in the flow against +10.1 ps in the sign-off (design
review, rows L3 and L6). The grade's stage hooks turn the term off from
the clock tree stage on. The releases keep their reading, because the ECO
placed 49 of its 68 hold buffers on it and its layout must come out as
recorded. Two known differences from the sign-off remain. SS setup reads
about 5.5 ps lower in the flow, whose extraction gives more capacitance
than the sign-off's. Output port paths read 8 to 21 ps pessimistic in the
flow, which counts an output delay's reference pin from its early arrival
with a reconvergence credit where the sign-off timer takes the late
arrival.

Spare cells
-----------

Release 1.5 is the grade laid out again with spare cells spread through
its logic, so that a fix found after the base layers are made can be
wired by changing metal and via layers only. The spares serve no
function. Their inputs are tied, their outputs are open, and the flow's
spare step adds them after placement (``SPARES=1``, ``make
spares-TARGET``, in ``build/spares``). The plan below is in
``flow/spare_plan.tsv``, which the spare step and the spare check both
read.

Budget. Release 1.4's routed layout has 10,594.6 um2 of standard cells
(64,185 cells, taps and fill left out). 2% of it is 211.9 um2. One
cluster holds 16 spares and 3 tie cells in 2.479 um2, so the budget gives
85 clusters of 1,615 cells in 210.7 um2. The step adds a cluster wherever
a register is still out of reach after the 85 are placed, so the count in
a layout can be a little higher. The standard-cell rows clear of the
SRAMs and their halos hold about 33,200 um2, so the spares raise their
mean fill from about 31% to 31.7%. Within the 5 um tile that holds a
cluster they add about 10 points of density.

Mix. Release 1.3's ECO is the one measured change of this design. It
added 428 gates, 58 registers and 2 clock gates (runs record 17), about
seven gates to a register. A metal fix is far smaller, typically a few
gates on the next-state or enable logic of a few registers, a buffer to
repair a new wire, and now and then a new register. Each cluster holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Threshold
     - Use in a fix
   * - ``SDFHx1`` (the flow's scan flop)
     - 2
     - RVT
     - a new register, which can join a scan chain
   * - ``ICGx1``
     - 1
     - RVT
     - a clock gate for new registers
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - LVT
     - next-state and enable terms
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - LVT
     - multiplexers and set/clear terms
   * - ``XOR2x2``
     - 1
     - LVT
     - a comparison or a polarity (with an inverter, XNOR)
   * - ``INVx2``, ``BUFx4``
     - 2 each
     - LVT
     - a polarity, or a repeater on a new wire
   * - ``TIELOx1``
     - 3
     - RVT
     - ties for the cluster's 36 spare inputs, at most 12 each

Flops and clock gates are RVT like the design's own, so a new register
has the clock-to-output and hold of its neighbours. A metal fix cannot
change a cell's threshold, so the logic and buffers are LVT, for the
speed that a repaired path needs at 909 ps. No spare is SLVT, which keeps
the 35% limit untouched.

Reach. A fix wires a spare gate into a register's cone, so the path
gains a wire out to the cluster and one back. At SS a X1 driver loads
about 6.5 ps/fF (``NAND2x1``, RVT) and the LVT spare 5.1 ps/fF, and a
signal wire carries 0.173 fF and 0.032 kOhm per um, so a detour of
distance d adds about (6.5 + 5.1) x 0.173 x d + 0.0056 x d^2 ps, that is
2.0 ps/um plus the wire's own delay. We allow a repaired path 5% of the
909 ps period for it (45 ps), which gives a reach of 20 um (42 ps).
Every register must lie within 20 um (Manhattan) of a cluster holding a
spare flop and a clock gate on its own clock.

Clusters. The step places the 85 clusters by Lloyd's iterations on the
register clock pins, seeded along a serpentine through 20 um bands, so
clusters are denser where registers are dense. Each clock takes a share
in proportion to its registers, at least one (``cfg_clk`` has 85
registers and one cluster). A centre then moves to the nearest register
outside the crowded tiles, so it lies in a standard-cell row clear of
the SRAMs and their halos. The crowded tiles are the 10% of 5.13 um tiles
(nine gcells square) with the highest M2 to M7 demand in release 1.4's
global route, written once into ``flow/crowded_gcells.tsv`` by
``scripts/route_guides.tcl`` and ``scripts/track_usage.py``. Where a
register is still beyond reach, a cluster is added at the register
farthest out, until none is.

Connections. Every spare input but the clock (data, scan input, scan
enable, clock gate enable, gate inputs) is tied low through a tie cell of
its cluster, at most 12 pins to a tie. Every spare output is left open.
The spare flops and clock gates are clocked, not tied. A fix then needs
no change to the tree, and a new register gets a clock pin already on
the tree beside its neighbours. Tied clock pins would cost no clock
power, but every fix with a new register would tap a leaf net of the
routed tree and move its skew, and the spares would be unclocked
registers in the placement check and the sign-off's timing.

The tree is built without them. As sinks of the tree builder (run 22,
rounds 1 to 4) the 282 spare clock pins changed the whole tree, so A0's
registers came about 20 ps earlier against the mean clock arrival that
the port budgets count from and A15 about 25 ps later than in the same
flow without spares, and the stage spread opened to 130 ps. The tree
stage therefore takes the spare clock pins off before the tree is built.
Afterwards each cluster gets a ``BUFx2`` of its own beside it, driving
its three clock pins, whose input joins the ungated branch of its clock
whose arrival plus the buffer's (25 ps) lies nearest the median arrival
of that clock's registers, each um of new wire counting 1 ps, as the
SRAM clock pins do. The buffer's net is the cluster's own leaf. The
price is clock power: 94 small buffers and the spare clock pins, about
3 fF of pins and short wire per cluster (1.6 uW at 1.1 GHz and 0.7 V),
and the tap wires, some long where a cluster stands among gated
registers alone. The runs record measures the whole.

Keeping them. The spare step follows the stitch by clock gate and the
placement's own legalization, so the stitch takes no spare. The spares
start on their cluster centres, the legalizer moves them to the nearest
free sites (the other cells are already legal), and they are then fixed
and made dont_touch, with their tie nets, since the repairs size, remove
and rebuild cells put in by hand. A dont_touch flop or clock gate stops
the tree builder, which is one more reason for taking their clock pins
off while it runs. A guard step after the tree fails the build if any
spare was sized, moved, removed or left touchable, or if a spare clock
pin is not on its cluster's buffer. The floorplan and scan check exempts
only the flops of the spare list whose data, scan input and scan enable
are tied and whose output is open. Any other flop off the chains fails
it.

Flow changes of release 1.5. The spare build and the same flow without
spares (``SPARES=0``, ``make nospares-TARGET``, measured against in the
runs record) share three changes to the trim stage, which the releases
do not take:

- Hold recovery. The tree and route stages pad hold with a 10 ps margin
  on estimated wires and clocks, and their repairs also pad ends that
  already meet hold, so on release 1.4's routed layout 3,080 of its 3,989
  hold buffers sat on paths with over 30 ps of hold slack at FF. After
  the trim's own hold repair, each group of hold buffers that drive one
  another and feed timing ends alone gives up buffers, largest delay
  first, while its least hold slack stays at 10 ps or more. Groups in
  front of logic are left, because two of them can share a path and
  spend its slack twice (round 3 of run 22 ended at -17.6 ps that way).
- Trim rounds. The stage repair and threshold twins run again, up to
  three rounds, while the spread stays over the trim window (80 ps).
- Twins taken back by path. Where the twins on the extracted wires cost
  hold, only the twins on the failing hold paths go back, not all.

Saturation flag fix
-------------------

Release 1.6 adds the ``SATURATED`` bit of ``RESULT_INLIERS`` and ``ID``
version 0x03 (Interface specification, Registers) to release 1.5 by a
metal fix from its spares. Cells, places, fill and the base layers stay
as they are. This section was written from release 1.5's routed netlist
and spare list (run 23's build) before the RTL patch and the ECO script,
which follow it.

Register structure. Only e can clamp (the specification's bounds), and e
is the fourth term of accumulator lane 6, with b3, b4 and b5. Its lane
adder and saturation select sit at about (226, 104) um, and cluster 19 is
3 um away. Two new registers, both spare flops of cluster 19, hold the
flag:

- The lane flag, set by lane 6's upper clamp when the lane's ring takes a
  term (the ring's clock gate enable is up), and cleared with the ring
  (core reset or the lane's clear). Of the lane's four terms only e can
  reach the bound, so this is the clamp of e. It sees the last update of
  a tile on the same edge as the ring does.
- The result flag, loaded from the lane flag by the lane's clear (a copy
  of the copy pulse, registered beside the ring) and cleared by the core
  reset only. The copy reaches the result registers on the same edge, so
  the result flag follows their rules. Its input is a register output of
  the same cluster, so it has a whole cycle for a 2 um wire.

The RTL patch writes both registers in the accumulator with these terms,
so that equivalence compares them register by register. The read path
puts the result flag into bit 16 of word 0xB8 at the first readback
level, and the version bit 8 of word 0x00 there too.

Existing nets. Each of the following is a net of release 1.5's netlist,
found by simulating the cones of the lane's ring and of the readback
registers against the intended functions, so none is rebuilt:

.. list-table::
   :header-rows: 1

   * - Function
     - Net (driver)
     - Use
   * - lane 6 sum above 2^39 - 1
     - ``u_accumulate._12198_`` (``AND2x4``, 30 ring loads)
     - tapped by a spare buffer beside its driver
   * - lane 6 ring clear (core reset or clear)
     - ``net1837`` (``INVx4``, 21 ring loads)
     - tapped by a spare buffer beside its driver
   * - lane 6 ring clock enable
     - ``u_accumulate._10309_`` (``NAND2x1``, one clock gate)
     - tapped by a spare buffer of cluster 12
   * - lane 6 clear, inverted
     - ``u_accumulate._00007_`` (the clear register's output)
     - tapped
   * - core reset
     - ``net3128`` (a buffer of the reset tree)
     - tapped
   * - address bits [5:0] not 0x38
     - ``u_reg_file._01808_`` (``OR2x2``)
     - tapped
   * - address not 0x00
     - ``u_reg_file._01746_`` (``INVx1``)
     - tapped
   * - bit 16 of the first readback level, inverted
     - ``u_reg_file._04405_`` (``AND5x1``), into ``u_reg_file._08040_``
     - cut at the inverter's input
   * - bit 8 of the first readback level, inverted
     - ``u_reg_file._04735_`` (``AND3x1``), into ``u_reg_file._08370_``
     - cut at the inverter's input

The old value of both readback bits is 0 at the decoded address, so
each new bit is the old one ORed with the decode, and with the flag for
bit 16. The inverters that drive the two readback registers stay, with
their long wires to the registers, and take the new bits inverted.

Gates. The spare flops have an inverted output only (QN), which the
mapping uses directly.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Function
   * - ``spare_c19_buffer_14``
     - ``BUFx4``
     - clamp, buffered
   * - ``spare_c19_buffer_15``
     - ``BUFx4``
     - ring clear, buffered
   * - ``spare_c12_buffer_15``
     - ``BUFx4``
     - ring clock enable, buffered
   * - ``spare_c19_logic_3``
     - ``NAND2x1``
     - not (enable and clamp)
   * - ``spare_c19_logic_7``
     - ``AOI21x1``
     - lane flag next state, not (QN and the NAND, or clear)
   * - ``spare_c19_flop_0``
     - ``SDFHx1``
     - lane flag
   * - ``spare_c19_buffer_12``
     - ``INVx2``
     - lane clear
   * - ``spare_c19_logic_9``
     - ``AOI22x1``
     - clear selects the lane flag, else holds
   * - ``spare_c19_buffer_13``
     - ``INVx2``
     - the select, inverted
   * - ``spare_c19_logic_5``
     - ``NOR2x1``
     - result flag next state, with the core reset
   * - ``spare_c19_flop_1``
     - ``SDFHx1``
     - result flag
   * - ``spare_c12_logic_8``
     - ``OAI21x1``
     - bit 16, old bit or (0xB8 and result flag)
   * - ``spare_c12_buffer_12``
     - ``INVx2``
     - bit 16 inverted, into ``u_reg_file._08040_``
   * - ``spare_c59_logic_3``
     - ``NAND2x1``
     - bit 8, old bit or address 0x00
   * - ``spare_c59_buffer_12``
     - ``INVx2``
     - bit 8 inverted, into ``u_reg_file._08370_``

Wires and delays. By the spare plan's model (2.0 ps/um at SS plus the
wire's own delay, and about half of that at FF), with Manhattan lengths
between cell origins:

.. list-table::
   :header-rows: 1

   * - Path
     - Wire (um)
     - SS (ps)
     - FF (ps)
   * - clamp driver to its buffer to the NAND
     - 4.4
     - 9
     - 5
   * - ring clear driver to its buffer to the AOI21
     - 6.7
     - 14
     - 7
   * - ring clock enable driver to the cluster 12 buffer to the NAND
     - 22.2
     - 47
     - 24
   * - lane clear to the inverter and the AOI22
     - 2.2
     - 4
     - 2
   * - core reset to the NOR2
     - 1.0
     - 2
     - 1
   * - result flag to the cluster 12 OAI21
     - 14.1
     - 29
     - 15
   * - 0x38 decode to the OAI21
     - 9.4
     - 19
     - 10
   * - old bit 16 to the OAI21, inverter, ``_08040_``
     - 12.9
     - 26
     - 13
   * - old bit 8 to the NAND2, inverter, ``_08370_``
     - 21.8
     - 45
     - 23
   * - address 0x00 decode to the NAND2
     - 3.3
     - 7
     - 4

Every single wire is within the 20 um reach. The ring clock enable and
the old bit 8 pass two wires of about 9 and 13 um; both end on paths
that have the whole cycle, with the readback's first level and the lane
flag's enable a full cycle from their sources. The lane flag's clamp
path follows the ring's own critical path through the saturation select,
so its setup is the ring's slack less about 35 ps for the buffer, the
NAND2 and the AOI21 against the ring's OA21, plus the later clock of the
spare flops. The ECO reads that slack before and after and names the
worst path through the spares.

Layers. New wires are routed on M2 and M3 only, with V1 onto pins and V2
between them. A cut removes the V1 that lands on the cut pin and leaves
the net's other wires as they are. Every tapped net keeps its wires and
gains a stub from one of its pins to the new load. So the fix changes V1,
M2, V2 and M3, and M1, V3 to V8 and M4 to M9 stay as in release 1.5.
Run 24 found that the sign-off's frozen check counts the M1 pads of the
new V1 vias as M1 shapes, so M1 is left out of its held layers, while the
GDS comparison finds the M1 mask unchanged (the pads lie inside the pins).

Scan and clocks. The two flops keep their cluster's clock buffer on
``clk``. They join scan chain 5, which passes through the lane: the lane
flag between ``acc_lane_term[36]`` and ``acc_lane_term[34]`` of lane 6,
the result flag between ``acc_ring[2][35]`` and ``acc_ring[3][6]``.
Chain 5 grows from 2,093 to 2,095 flops (chain 4 has 2,096). Their scan
enables join ``net13220``, the scan enable net of those neighbours. The
spare flops are clocked later than the lane's registers, so the hops
into them are repaired for hold at FF with spare buffers where needed,
from cluster 12 (1 ``BUFx4`` and 1 ``INVx2`` left) and then cluster 18.

Left for a later fix. Cluster 19 keeps ``NAND2``, ``NOR2``, ``OAI22``,
``XOR2`` and the clock gate, cluster 12 both flops, its clock gate and
12 gates, and cluster 59 both flops, its clock gate and 13 gates, less
any buffers that hold repair takes.

Power
-----

Rails on M1 and M2, straps on M5 and M6 over the whole core and over the
macros' M4 pins, a sparse M7 grid joining them upward, and a mesh of M8
and M9 that carries only power. The block's supply pins are its M9 straps.
The static drop limit is 3% per rail, counting 3 mW per index bank and
2 mW per surfel bank.

Test
----

Full scan with the kit's scan flops, which have QN only, so chains
invert. Flops are swapped after the floorplan and stitched after a first
global placement and again after the last (below), in eight chains, none
mixing the two clocks and none ending on a synchronizer's first stage. In
mode ``shift`` both clocks run at 10 ns with ``dft_scan_en`` and
``dft_test_mode`` at 1.

Chain order follows the clock gates. The seven ``clk`` chains each take a
vertical strip of equal register count (about 2,085 flops, since the
longest chain sets the shift time). Within a strip, the flops behind one
clock gate follow each other: the gate groups west of the strip's middle
are taken north to south and those east of it south to north, so each
chain starts and ends near its scan pins on the north edge, and inside a
group the flops run in 8 um bands, alternating east and west. The
``cfg_clk`` chain is ordered the same way on its own.

Why by gate, and after placement. On release 1.1's layout (stitched by
location alone) 7,980 of the 14,681 chain hops crossed between gates, and
they held 4,198 of the 4,235 hold buffers on chain hops; the 1,913 hops
between two leaves under one gate held 8, and the 4,780 hops on one leaf
none. Capture clocks were not late on the crossings (the late arrival of
the capturing flop less the launching one's averaged 0.0 ps at FF, at most
17.1 ps): the buffers paid for the 5% clock derates on the two branches
below the point where they part, which only a shared branch avoids. Since
sharing a gate was enough and sharing a leaf added nothing, the chains are
grouped by gate before the tree, so that the placed netlist, the
equivalence check and the scan simulation of the placed netlist already see
the final order; no reorder after the tree is needed. The chains are first
stitched by location, which keeps the scan nets short while the placer
runs, and stitched again by gate after the last global placement, keeping
the scan pins and their port buffers: stitched by gate before the
timing-driven placement (run 15), the chains pulled each gate's registers
together and the two largest stages, A5 and A12, lost 75 and 30 ps of
placed setup slack.
A crossing between gates still comes once or twice per gate group in each
strip (329 crossings in all in run 16), and no lock-up latch is used:
the crossings stay within one clock, whose hold the repair meets.
