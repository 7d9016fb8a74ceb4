Runs 24 and 25: release 1.6, the saturation flag as a metal-only fix
====================================================================

Release 1.6 adds ``SATURATED`` (bit 16 of ``RESULT_INLIERS``) and ``ID``
version 0x03 to release 1.5 by wiring 16 of its spare cells, with every
cell, place and fill cell of release 1.5 kept. The design plan, section
Saturation flag fix, was written from release 1.5's routed netlist before
the RTL patch and the ECO script (fe302ab) and gives the mapping. The
change stands in ``eco/saturation_flag/``: the RTL and bench patches,
applied after release 1.3's, the ECO script ``eco.tcl``, the stub anchors
chosen by hand, the list of used spares and the chain insertions. The fix
runs in ``build/saturation_flag`` (``make sat-layout sat-final
sat-views``) from release 1.5's routed database in ``build/spares``.

How a metal-only change is routed
---------------------------------

The router cannot be told to keep other wires: given a routed database it
moves neighbours to make way. ``scripts/metal_eco.py`` therefore builds a
scratch layout from DEF in which every net that the change leaves alone is
a special net, with its wires as special wiring that the router never
moves, and only the change's own nets are ordinary nets without wires:

- A new net (a spare's output) is routed whole.
- A net that loses a pin keeps its wires, less the via that lands on the
  cut pin (or a leaf wire that ends on the pin's M2 shape). The via's
  upper pad stays as a patch, so the layer above keeps its shapes. A net
  that loses pins and has wire on M1 to M3 only (the tie nets of three
  clusters and one scan hop net) is routed anew.
- A net that gains a pin keeps every wire and gets a stub from one of its
  pins (the anchor, nearest the new load and reached by a lone via) to the
  new pins. In the scratch layout the anchor's own via is left out so
  that the router can reach the anchor; in the layout the two meet on the
  anchor's pin.

``flow/metal_route.tcl`` routes the scratch layout on M2 and M3 alone,
without timing and without antenna repair (which could add cells), the
splice puts the new wiring into the edited layout, and
``flow/metal_load.tcl`` checks the whole layout against the rules with the
router's own check. ``metal_eco.py check`` fails on any violation of the
scratch route and on any finding of the whole layout but the dead ends of
the cut nets, whose wires stay behind a removed via on purpose.

Run 24: the fix
---------------

A first single-gate trial was skipped: the first trial was the whole
mapping, in a scratch folder on run 23's build, because the routing
machinery is the same for one gate or sixteen. Three rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Result
   * - 1
     - the plan's mapping, cuts by the via whose centre lies in the pin
     - 12 violations left by the router, all next to the two spare flops
       of cluster 19 and at one stub: the tie net's via on the flop's D
       pin had its centre 5 nm outside the pin and was not cut, so it
       shorted to the new D nets; an M2 end of line beside the stub of
       ``u_reg_file._01808_``
   * - 2
     - cuts by any via pad or leaf wire that touches the pin's M1 or M2
       shape
     - 4 violations: a min-area M3 stub left under a removed V2 via, and
       the end of line at the stub of ``_01808_``, whose anchor
       ``_06935_/B1`` sits between held wires
   * - 3
     - a removed via keeps its upper pad; the anchor of ``_01808_`` chosen
       by hand (``_07005_/B1``, 14.8 um from the OAI21 against 13.1)
     - scratch route clean; whole layout 55 findings, all dead ends of
       the five cut nets; hold -3.2 ps at FF on the hop into the result
       flag's scan input
   * - 3, with hold buffer
     - the hop from ``acc_ring[2][35]`` into the result flag's scan input
       goes through ``spare_c12_buffer_14`` and back (about 15 um each
       way)
     - hold on that hop +26.5 ps at FF (flow); clean as round 3

The tie nets of clusters 12, 19 (two of three) and 59 (one of three) and
the scan hop net ``_2581_`` lost pins and had wire on M1 to M3 only, so
they were routed anew; the tie nets ``spare_c19_tie_net_0`` and
``spare_c59_tie_net_0`` have M4 wire and were cut instead, like the two
readback nets and the lane flag's scan hop net.

What changed
------------

By the scratch route and the splice of round 3 (the release build gives
the same layout):

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Change
   * - new (spare outputs)
     - 16
     - routed whole on M2 and M3
   * - routed anew (lost pins, wire on M1 to M3 only)
     - 6
     - routed whole on M2 and M3
   * - tapped (gained pins)
     - 11
     - every wire kept, a stub from the anchor to the new pins
   * - cut (lost pins)
     - 5, of which 3 also tapped
     - 15 statements removed: the vias on the cut pins (their upper pads
       kept) and two leaf wires on M2
   * - all others
     - 66,709
     - unchanged, held as special nets while routing

The sign-off's frozen check counts 35 nets rerouted, 0 cells added,
removed, resized or moved, and no change on the base layers, the ports,
pins, pin order, outline, or on V3 to V9, M4 to M9 and Pad. The new wire
is 81.5 um on M2 and 83.1 um on M3 with 286 vias (the stubs 54.6 um,
``eco_sat_result_n`` 16.4 um, ``eco_sat_result_scan`` 14.9 um and
``eco_sat_ring_enable`` 13.5 um the longest new nets). The whole layout's
wire grew from 505,269 to 505,409 um by the sign-off's count. The
router's rule check of the whole layout finds 55 dead ends, all on the
five cut nets: ``spare_c19_tie_net_0`` 26, ``u_reg_file._04735_`` 10,
``u_reg_file._04405_`` 9, ``spare_c59_tie_net_0`` 6,
``u_accumulate._00284_`` 4. They are the wires left behind a removed via,
still joined to their drivers; no other finding is left.

The mask change list (``build/saturation_flag/views/
saluzzo_icp_mask_changes.tsv``, ``scripts/mask_changes.py`` against
release 1.5's GDS) names four layers, all metal:

::

    layer       gds    class  xor_um2    texts_changed
    M2 drawing  20/0   metal  1.4713     0
    V1 drawing  21/0   metal  0.030132   0
    V2 drawing  25/0   metal  0.068688   0
    M3 drawing  30/0   metal  1.64533    0
    # 46 layers compared, 4 differ, 42 equal; rows by class: 4 metal

M1 is among the equal layers: the M1 pads of the new V1 vias lie inside
the cell pins. The sign-off's frozen check counts those pads as M1 shapes
(35 changes in the first sign-off of run 24), so M1 is not among its held
layers.

Pictures
--------

.. image:: ../doc/layout_saturation_flag_c19.png
   :width: 700

Clusters 12 (lower left) and 19 (upper right) with the fix's cells
(black), the unused spares (light blue), the wires of the new and
rerouted nets on M2 (blue) and M3 (red) and the tapped nets with their
stubs (orange), drawn by ``make sat-pictures`` from the final DEF.
``doc/layout_saturation_flag_c59.png`` shows cluster 59 with the ``ID``
bit, and ``doc/layout_saturation_flag.png`` the whole layout with the
used spares marked.

Timing of the fix
-----------------

``make sat-views`` times the final netlist with its extraction at SS
(setup) and FF (hold), in the functional mode and with the scan enable
free (``scripts/eco_timing.tcl``). Flow extraction, slack in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS
     - Hold FF
   * - whole design, functional, release 1.5 / fix
     - +32.2 / +32.2
     - +9.8 / +8.9
   * - lane flag D, worst through the spares
     - +147.5 (``acc_ring[0][11]`` through the clamp)
     - +40.5 (its own QN through the AOI21)
   * - lane flag scan input, from ``acc_lane_term[36]``
     - +437.7
     - +8.9
   * - result flag D
     - +438.1 (core reset)
     - +50.8 (lane clear)
   * - result flag scan input, through ``spare_c12_buffer_14``
     - +664.6
     - +26.5 (-3.2 without the buffer)
   * - readback bit 16 through the OAI21 of cluster 12
     - +141.3 (``access_addr[1]``)
     - +75.3
   * - ``ID`` bit 8 through the NAND2 of cluster 59
     - +152.2 (``access_addr[5]``)
     - +70.2

The worst setup path through the spares is the lane flag's D input from
lane 6's ring through the clamp net, its buffer, the NAND2 and the AOI21,
at +147.5 ps; the ring's own paths through the same clamp are at +112.2
ps. The whole design's worst hold at FF in the flow's timing is the lane
flag's scan hop, +8.9 ps.

The tapped nets, worst slack of the paths through them before (release
1.5) and after the tap:

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Setup SS before / after
     - Hold FF before / after
   * - ``u_accumulate._12198_``
     - lane 6 clamp
     - +115.3 / +112.2
     - +68.0 / +68.7
   * - ``net1837``
     - lane 6 ring clear
     - +388.6 / +373.2
     - +116.0 / +116.8
   * - ``u_accumulate._10309_``
     - lane 6 ring clock enable
     - +381.9 / +346.8
     - +104.5 / +63.0
   * - ``u_accumulate._00007_``
     - lane 6 clear, inverted
     - +393.0 / +346.8
     - +28.4 / +38.3
   * - ``net3128``
     - core reset
     - +404.3 / +399.3
     - +127.7 / +111.6
   * - ``u_reg_file._01808_``
     - address not 0x38
     - +197.4 / +180.4
     - +155.6 / +140.8
   * - ``u_reg_file._01746_``
     - address not 0x00
     - +361.1 / +343.0
     - +112.5 / +107.3
   * - ``u_reg_file._04405_``
     - old bit 16, inverted
     - +181.5 / +141.3
     - +74.3 / +89.2
   * - ``u_reg_file._04735_``
     - old bit 8, inverted
     - +210.2 / +152.2
     - +51.4 / +70.3
   * - ``u_accumulate._00284_``
     - ``acc_lane_term[36]``, scan hop
     - +443.6 / +437.7
     - +31.3 / +8.9
   * - ``_2581_``
     - ``acc_ring[2][35]``, scan hop
     - +682.6 / +664.6
     - +28.1 / +26.5
   * - ``net13220``
     - scan enable (timed with it free)
     - +3.8 / see the release build
     - +91.5 / +82.0

The readback nets keep their paths, now through the new OAI21 or NAND2
and the inverter, which cost 40.2 and 58.0 ps of their setup slack at SS.
On the clear, the enable and the two scan hop nets the worst "after" is a
new path through the spares, not a slower old one. The clamp net, whose
old loads are the ring, loses 3.1 ps of setup to its one new buffer load.

Spares used and left
--------------------

The fix uses 16 spares of three clusters, listed in
``eco/saturation_flag/spares_used.tsv`` and marked in the fix's own
spare list (``build/saturation_flag/views/saluzzo_icp_spares.tsv``, column
``use``), which ``make sat-checks`` checks as used. Release 1.5's spare
list and its checksum row stay as they were.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Used
     - Left for a later fix
   * - 19 (225.0, 106.7)
     - both flops, ``BUFx4`` x2, ``INVx2`` x2, ``NAND2``, ``NOR2``,
       ``AOI21``, ``AOI22``
     - ``NAND2``, ``NOR2``, ``OAI22``, ``XOR2``, the clock gate
   * - 12 (220.4, 98.3)
     - ``BUFx4`` x2 (the ring clock enable, the result flag's scan hop),
       ``INVx2``, ``OAI21``
     - both flops, the clock gate, ``NAND2`` x2, ``NOR2`` x2, ``AOI21``,
       ``AOI22``, ``OAI22``, ``XOR2``, ``INVx2``
   * - 59 (215.1, 167.8)
     - ``NAND2``, ``INVx2``
     - both flops, the clock gate, ``NAND2``, ``NOR2`` x2, ``AOI21``,
       ``OAI21``, ``AOI22``, ``OAI22``, ``XOR2``, ``INVx2``, ``BUFx4`` x2
   * - the other 91
     - none
     - all 16 spares each

1,770 spares are left. The spare check on the fix's layout still finds
every unused flop within 20 um (Manhattan) of a spare flop and clock gate
on its clock (worst 19.5 um).

Scan
----

Chain 5 grows from 2,093 to 2,095 flops: the lane flag after
``acc_lane_term[36]`` of lane 6 and the result flag after
``acc_ring[2][35]`` (``eco/saturation_flag/chain_insertions.tsv``). The
other clk chains hold 2,093 and chain 4 2,096; the chains end at their
north pins as before. The scan enables of both flops join ``net13220``,
their neighbours' scan enable net. Both flops keep their cluster's clock
buffer, which comes 12.6 and 16.6 ps after their neighbours' clock at FF
(20.1 and 27.3 ps at SS).

Bench
-----

The new cases are tiles of the saturation run (``+test=saturate``); no
run was added. Its surfels face the scan and ``HUBER_K`` is at its
largest, so every hit has weight 128 and adds the residual squared to e.

.. list-table::
   :header-rows: 1

   * - Tile
     - Hits
     - Checks
   * - 1
     - 511 of 2^30, then 32,767^2, 255^2, 22^2 and 6^2
     - the only clamp is the tile's last update before the copy
   * - 2
     - clamps in mid-tile, stopped by the core reset
     - tile 1's flag read first; the configuration reset alone leaves the
       results and the flag at 1; the core reset clears them
   * - 3
     - as tile 1 with 5^2 last
     - e lands exactly on 2^39 - 1, the flag reads 0; the running flag was
       cleared by the core reset
   * - 4
     - 512 of 2^30, then 188 adding 0
     - the earliest clamp; the held flag (0) read while the running flag is
       1; a configuration reset after the clamp leaves the running flag
   * - 5
     - the distance-edge tile, no clamp
     - tile 4's flag read as 1 while it runs; it ends with 0 (the restart)

Every run compares all of word 0xB8, bit 16 among it, with the model at
every tile's end; the register run also checks that a write to 0xB8 is
ignored and the reset sweep the new ``ID``. The model computes the flag
from its own accumulation. Broken copies of the RTL were each seen to
fail the saturation run: the flag stuck at 0, a clamp taken at ``>=``
instead of ``>``, the lane flag not cleared at the copy or by the core
reset, set one cycle late, and the running flag read in place of the held
one; so was a model whose flag is never set.

Run times, simulated microseconds and the simulator's CPU seconds, each
run alone on the shared machine (CPU seconds vary by about 2 s between
repeats):

.. list-table::
   :header-rows: 1

   * - Run
     - Before (us / s)
     - After (us / s)
   * - workload
     - 38 / 0.57
     - 38 / 0.60
   * - random, seed 1
     - 79 / 0.85
     - 79 / 0.97
   * - random, seed 2
     - 84 / 0.90
     - 84 / 0.91
   * - backtoback
     - 102 / 1.06
     - 102 / 1.11
   * - registers
     - 75 / 0.72
     - 75 / 0.81
   * - saturate
     - 104 / 1.06
     - 153 / 1.59
   * - render_cases
     - 275 / 2.86
     - 275 / 3.03
   * - sizes
     - 203 / 2.18
     - 206 / 2.15
   * - token
     - 103 / 1.07
     - 103 / 1.07
   * - pixels
     - 71 / 0.76
     - 71 / 0.78
   * - core_reset
     - 408 / 4.72
     - 408 / 4.39
   * - cfg_reset
     - 376 / 3.83
     - 376 / 5.60
   * - total
     - 1,918 / 20.6
     - 1,970 / 22.8

"Before" is release 1.3's bench on the patched RTL, which reports the
``ID`` mismatch and runs to its end; the totals are 21 to 23 s of CPU,
under the 40 s aim. Earlier records give 46 to 52 s for the patched
runs; those were taken another way and were not reproduced here, so both
stand.

The sign-off's coverage of the patched RTL: 1,191 of 1,198 lines and 294
of 295 branches. The lower clamp of the accumulators (``sum < -2^39``),
which no tile reaches, is among the lines not covered. Its mutants: 30 of
30 and 20 of 20 caught, mutant 21's class set aside by rule as before. A
second draw (``--seed 2``, not part of the sign-off) left three survivors
(``reg_file``: the core reset dropped from the access start; ``surfel_store``:
bank 3 write enable stuck at 1; ``reg_port``: the capture condition
inverted), which survive release 1.3's bench under the same draw too. No
test was added for them in this release.

Clamps that no tile reaches
---------------------------

A tile has at most 1,024 hits, and one hit adds at most 2^22 to an H
term, 2^26 in magnitude to a b term and 2^30 to e, which is never
negative (the interface specification's bounds):

.. list-table::
   :header-rows: 1

   * - Accumulator
     - Largest magnitude over a tile
     - Upper clamp (2^39 - 1)
     - Lower clamp (-2^39)
   * - H (21 terms)
     - 2^32
     - never
     - never
   * - b (6 terms)
     - 2^36
     - never
     - never
   * - e
     - 2^40 before the clamp
     - from the 512th hit
     - never (e is never negative)

So the flag, set by the upper clamp of lane 6 (b3, b4, b5 and e), is the
clamp of e. The lower clamp branch of every lane stays uncovered.

Run 25: the release build
-------------------------

A clone of 4cdeb50 with an empty build folder built the four earlier
layouts (``make -j2 views eco-views fast-views spares-views``, eight
threads, 50 minutes); they matched the checksum table, 27 rows. The clone
was then brought to 286f3a6 and ran ``make -j2 signoff
SIGNOFF_ARGS=--record`` in 101 minutes:

::

    sources of releases 1.2 and 1.3 unchanged since 039f4c8
    inputs of releases 1.2 to 1.5 unchanged since 8cfa310
    release layouts: release_1_2, release_1_3, release_1_4, release_1_5, 27 rows as in tools/release_checksums.tsv
    SIGNOFF PASS saluzzo_icp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS saluzzo_icp_gate_counters: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS saluzzo_icp_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS saluzzo_icp_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF FAIL saluzzo_icp_saturation_flag (not signed off): 0 passed; failed: design, bench, ...

Two faults of the target itself: it did not build the patched synthesis,
which the release 1.6 sign-off and its outline check read (run 24 had
built it by hand), so that sign-off failed as a whole; and three check
cases of the release checksums missed, their test script not giving
release 1.6's stamp. 9fe7857 mends the test script and 623d318 makes the
fix's views depend on the synthesis. On the same build at 623d318,
``make sat-synth``, then the target's last step (``make -k -j2
signoff-sat sat-checks sat-check-cases mask-case-full
SIGNOFF_ARGS=--record``) and ``make check-cases`` ran in 21 minutes:

::

    SIGNOFF PASS saluzzo_icp_saturation_flag: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every own check on the fix's layout passed (outline, fanout, threshold
mix, stage balance 83.4 ps, views within 10 ps, reset runs of the patched
RTL, synthesis and final netlist, scan shift through eight chains with
chain 5 at 2,095, scan hops, hold buffers, SRAM pin hold 15.9 ps, the
spare check with 16 used and 1,770 left, the floorplan and scan check
in its final-layout mode), every bad case failed as it must, among them
the full-size mask case (a cell moved: 14 base layers named), and
``make check-cases`` passed. The fix's final DEF is byte for byte run
24's. Release 1.6's figures went into ``runs/signoff.csv`` and its rows
into ``tools/release_checksums.tsv`` (ab0aa74), at the release commit
0cc78b5.

Highlights of the sign-off: setup +39.7 ps at SS, hold +2.5 ps at FF
(``surfel_data[71]``, release 1.5: +2.6 ps), frozen with 0 cells added,
removed, resized or moved and 35 nets rerouted, equivalence with every
point proved (14,741 registers, 768 macro inputs), the rtl check on
random cycles for 721 of 45,307 points, power 49.66 mW at TT (clock 2.41
mW), IR drop 1.47%, clock skew 119.9 ps, port skew 25.7 ps.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on run 25's build at the
release commit 0cc78b5:

::

    SIGNOFF PASS saluzzo_icp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS saluzzo_icp_saturation_flag: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check passed 20 of 20 in both, and mutant 21's class was set
aside by rule in both. The first release run of release 1.6, beside
release 1.2's, was killed
by the kernel for want of memory after its first checks (two sign-offs and their
simulations at once); it was run again alone. Release 1.3's release run
was stopped 5 minutes in to leave memory to it. The release runs of
releases 1.3, 1.4 and 1.5 were not made at 0cc78b5 in this session. Their
layouts are byte for byte those of release 1.5's commit 8cfa310, whose
release runs passed (runs record 22), and this build's record run passed
them again.

Not checked
-----------

- Release runs of releases 1.3, 1.4 and 1.5 at the release commit (above).
- The fix's path timing is the flow's extraction; the sign-off times the
  whole design but names no path through the spares.
- The lane flag's scan hop has +8.9 ps of hold at FF by the flow and was
  not padded.
- The dead ends of the cut nets (55 by the router's check) were not
  pruned, which would change M4 and V3 too.
- No single-gate trial came before the whole mapping.
- The second mutant draw's three survivors have no new test.
- The rtl check rests on random cycles for 721 of 45,307 points.
