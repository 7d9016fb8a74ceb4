Saluzzo-ICP integration notes
=============================

These notes are for the SoC team that places the two ``saluzzo_icp``
instances, one per sensor cluster. Port behaviour is given in the
Saluzzo-ICP interface specification, and sizes and floorplan in the
design plan. Figures below come from the release layout, run 12 in the
run table, built from a clean build folder at eight threads. The sections
on releases 1.3 to 1.6 name make targets of commit 1d4cee2, where those
releases are built; release 1.7 is the one that this commit builds.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into
``build/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS, with the SRAMs as references to the kit's macros
     - ``saluzzo_icp.gds``
     - streamed from the final layout with the kit's cell layouts
   * - Abstract
     - ``saluzzo_icp.lef``
     - from the final layout, every used layer obstructed over the block
   * - Timing, SS, TT and FF
     - ``saluzzo_icp_ss.lib``, ``saluzzo_icp_tt.lib``,
       ``saluzzo_icp_ff.lib``
     - one session a corner, from the routed netlist, the SPEF below and
       the functional constraints without driving cells
   * - Netlist, scan stitched
     - ``saluzzo_icp.v``
     - the final layout's netlist
   * - Parasitics, one extraction for every corner
     - ``saluzzo_icp_nominal_rc.spef``
     - extracted once with the kit's single RC model
   * - Constraints, functional mode and scan shift
     - ``saluzzo_icp.func.sdc``, ``saluzzo_icp.shift.sdc``
     - the project's constraints as the routed design resolves them
   * - Per-stage slack of the association pipeline
     - ``saluzzo_icp_stage_slack.txt``
     - every association stage with its worst endpoint and slack, at SS
       from the routed design
   * - Clock arrivals per corner
     - ``saluzzo_icp_clock_arrivals_ss.txt`` and the same for TT and FF
     - register and SRAM clock pins of the routed design at each corner
   * - Pin list
     - ``saluzzo_icp_pins.txt``
     - pins by edge, bus, layer and position, from the final layout

The SRAMs have a typical timing view only. Every timing figure through
them carries a 10% derate and is an estimate, in the Liberty views as in
the sign-off, and so are the SRAMs' share of power and of IR drop, which
rest on their stated figures (3 mW an index bank, 2 mW a surfel bank).

The two SDC files count port delays from the mean clock arrival at the
registers, so they name a register clock pin inside the block. The SoC
should time the block through its Liberty views and not read these files
at the top.

``make check-views`` compares each Liberty view with the routed design at
the same corner, both timed with the functional mode's clocks, derates,
drivers and loads and with zero port delays at the clock ports. It
compares setup and hold at four inputs, the late and early
clock-to-output at three outputs, and the insertion delay, minimum period
and pulse width of both clocks. Port figures and the insertion delay must
agree within 10 ps; the insertion is compared at nominal delays, because
a view holds the tree's nominal latency, which the SoC's own derates then
scale. A view may ask for more pulse width or a longer period than the
routed design needs, which is safe for the SoC.

In the release build every port figure agreed within 0.9 ps and the
insertion delays within 0.8 ps at SS, TT and FF. The views ask for 71 to
93 ps more pulse width on ``clk`` and 11 to 36 ps more on ``cfg_clk``
than the routed design, and at SS a ``clk`` period 12.2 ps longer
(998.9 against 986.8 ps), so the views leave the SoC that much margin.

Physical
--------

The die is 260.928 x 209.520 um, fixed at the RTL freeze. Pins stand on
the die edge, each on one layer as the pin list gives it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Position (um)
   * - west
     - ``map_ready``
     - M6
     - y = 179.7
   * - west
     - ``pixel_first``
     - M4
     - y = 174.3
   * - west
     - ``pixel_normal[35:0]``
     - M4, M6
     - y = 2.7 to 10.3
   * - west
     - ``pixel_valid``
     - M6
     - y = 174.5
   * - west
     - ``pixel_vertex[47:0]``
     - M4, M6
     - y = 154.4 to 173.8
   * - west
     - ``surfel_data[127:0]``
     - M4, M6
     - y = 2.1 to 188.7
   * - west
     - ``surfel_last``
     - M6
     - y = 168.8
   * - west
     - ``surfel_ready``
     - M4
     - y = 176.7
   * - west
     - ``surfel_valid``
     - M6
     - y = 177.2
   * - north
     - ``cfg_clk``
     - M5
     - x = 196.9
   * - north
     - ``cfg_rst_n``
     - M7
     - x = 196.5
   * - north
     - ``clk``
     - M5
     - x = 160.8
   * - north
     - ``dft_scan_en``
     - M7
     - x = 147.1
   * - north
     - ``dft_scan_in[7:0]``
     - M5, M7
     - x = 24.7 to 236.8
   * - north
     - ``dft_scan_out[7:0]``
     - M5, M7
     - x = 54.5 to 243.3
   * - north
     - ``dft_test_mode``
     - M7
     - x = 200.6
   * - north
     - ``reg_ack``
     - M7
     - x = 195.7
   * - north
     - ``reg_addr[7:0]``
     - M5, M7
     - x = 194.8 to 216.4
   * - north
     - ``reg_rdata[31:0]``
     - M5, M7
     - x = 210.4 to 215.7
   * - north
     - ``reg_req``
     - M7
     - x = 195.2
   * - north
     - ``reg_wdata[31:0]``
     - M5, M7
     - x = 191.2 to 194.2
   * - north
     - ``reg_write``
     - M7
     - x = 203.8
   * - north
     - ``rst_n``
     - M5
     - x = 198.2
   * - east
     - ``pair_data[63:0]``
     - M4, M6
     - y = 87.0 to 133.9
   * - east
     - ``pair_valid``
     - M4
     - y = 121.9

- West pins face the point processor, which abuts the block. East pins
  cross the channel to map fusion. North pins carry the register port,
  clocks, resets and test.
- Signals use M1 to M7 inside the block, and M8 and M9 carry the block's
  power mesh. The block's supply pins are its M9 straps, ``VDD`` and
  ``VSS``, 1.6 um wide across the whole height. The SoC grid lands on
  them, and the SoC routes no signal over the block, whose abstract
  obstructs every layer up to M9.
- Pin positions follow from the netlist at each layout and moved between
  runs. The pin list and the LEF of the release are the reference.

Clocks
------

The block builds its own trees for ``clk`` (1.0 GHz) and ``cfg_clk``
(250 MHz), which are asynchronous. Clock arrival at the registers, in ps,
with the 5% derates of the sign-off:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers, earliest to latest
     - Mean at the registers
     - SRAM clock pins
   * - ``clk``
     - SS
     - 297.5 to 425.6
     - 350.7
     - 201.7 to 393.7
   * - ``clk``
     - TT
     - 215.2 to 305.7
     - 251.9
     - 152.4 to 291.6
   * - ``clk``
     - FF
     - 166.2 to 238.4
     - 196.0
     - 125.0 to 235.3
   * - ``cfg_clk``
     - SS
     - 137.9 to 163.6
     - 150.4
     - none
   * - ``cfg_clk``
     - TT
     - 98.9 to 118.3
     - 108.9
     - none
   * - ``cfg_clk``
     - FF
     - 76.6 to 93.5
     - 85.2
     - none

The port budgets below count from the mean arrival, so the SoC times its
side against the mean, not against the earliest or latest register.
The registers at the ports lie within 50 ps of the mean at every corner,
which the sign-off checks.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
   * - west inputs
     - 400 ps input delay
   * - ``surfel_ready``, ``map_ready``
     - 400 ps output delay
   * - ``pair_valid``, ``pair_data``
     - 500 ps output delay, 15 fF load
   * - register port
     - 1.8 ns in and out on ``cfg_clk``

Every output comes from a register, and the register port is a
four-phase handshake, so ``reg_ack`` can be sampled by any clock of the
host.

Resets
------

- Both resets are synchronized inside and reach the registers at the
  third rising edge of their own clock after the pin falls, or the fourth.
- Hold ``rst_n`` low for at least four ``clk`` cycles, so that the core is
  in reset before the pin is released.
- ``cfg_rst_n`` has no minimum. Any low level that its synchronizer
  captures resets the configuration side, which then stays in reset for
  four more ``cfg_clk`` cycles, and the ``clk`` side for at least 16
  ``clk`` cycles. After a pulse of fewer than four ``cfg_clk`` cycles the
  host waits for ``reg_ack`` low before its first request, as it does
  between requests.
- Map fusion counts records from the block's core reset, so it resets its
  record matcher with ``rst_n``.
- The point processor resets its tile sequencing with ``rst_n``, resends
  the tile from its first surfel, and sends no pixel from the assertion of
  ``rst_n`` until ``map_ready`` next rises.

Association timing
------------------

- A pixel's record reaches ``pair_valid`` and ``pair_data`` 16 clock edges
  after the pixel enters the input register, the same for every pixel, so
  a pixel on the ports in cycle n has its record in cycle n + 17. Map
  fusion matches records to pixels by count.
- The point processor sends pixels at most one every four cycles, the
  block's ``ASSOC_INTERVAL``, which the ID register reports. A tile of
  8,192 pixels takes 32,781 cycles in the bench's workload.

Test
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0
     - ``dft_scan_in[0]`` to ``dft_scan_out[0]``
     - ``clk``
     - 2,064
   * - 1
     - ``dft_scan_in[1]`` to ``dft_scan_out[1]``
     - ``clk``
     - 2,065
   * - 2
     - ``dft_scan_in[2]`` to ``dft_scan_out[2]``
     - ``clk``
     - 2,065
   * - 3
     - ``dft_scan_in[3]`` to ``dft_scan_out[3]``
     - ``clk``
     - 2,064
   * - 4
     - ``dft_scan_in[4]`` to ``dft_scan_out[4]``
     - ``clk``
     - 2,068
   * - 5
     - ``dft_scan_in[5]`` to ``dft_scan_out[5]``
     - ``clk``
     - 2,065
   * - 6
     - ``dft_scan_in[6]`` to ``dft_scan_out[6]``
     - ``clk``
     - 2,065
   * - 7
     - ``dft_scan_in[7]`` to ``dft_scan_out[7]``
     - ``cfg_clk``
     - 85

In shift mode ``dft_scan_en`` and ``dft_test_mode`` are 1 and both clocks
run at 10 ns. ``dft_test_mode`` also passes both reset pins straight past
their synchronizers. The scan flops have QN only, so a chain inverts when
it holds an odd number of flops. ``build/reports/scan_chains.tsv`` lists
each chain in order.

Power and IR drop
-----------------

On the bench's workload at TT the block draws 46.4 mW, of which 42.6 mW
are the eight SRAMs at their stated figures (estimates) and 1.1 mW
leakage. Static IR drop at the block's M9 pins is 0.89% on ``VDD`` and
0.91% on ``VSS`` (6.3 and 6.4 mV), against the requirement's 3% a rail.
The requirement's limit counts from the block's M9 pins. The SoC grid
from the bumps down to those pins adds its own drop, so the SoC's budget
for its grid is its total less the block's share, and each of the two
instances draws its own current.

Two instances
-------------

Both instances are the same hardened block, with the same views. Nothing
inside differs between them. Each is placed with its west edge against
its own point processor and its east edge toward map fusion. The block
was laid out and signed off in the north orientation only. A mirrored
placement would move the west pins to the east edge and mirror the M9
straps, which the SoC grid must then meet; it has not been checked here.
Each instance draws its own power, so the SoC budget counts two.

Release 1.3
-----------

Release 1.3 is the same block with the gate reject counts added by an
ECO. Its die, pins, pin order and the place of every release 1.2 cell are
those of release 1.2, which its sign-off compares, so the LEF and the
floorplan slot do not change. Its own views (GDS, LEF, SS, TT and FF
Liberty, netlist, SPEF, SDC per mode, stage table, clock arrivals and pin
list) come from ``make eco-views`` under ``build/gate_counters/views``.
Its Liberty views were checked against the routed ECO layout at each
corner (run 18); they were not compared with release 1.2's views. Software tells the two builds apart by
the version field of ``ID`` (0x01 or 0x02) and reads 0xBA and 0xBB only
from version 0x02. Its power at TT on the workload is 46.21 mW against
46.20 mW, an estimate as before.

Release 1.4, speed grade
------------------------

Release 1.4 is release 1.3's function laid out anew for ``clk`` at 1.1 GHz
(909 ps at SS, 0.63 V, 100 C). It fits the same SoC slot as releases 1.2
and 1.3: the same die, ports, pins and pin order as release 1.2, which its
sign-off compares with release 1.2's final layout, so the SoC's top level
takes it in release 1.2's place unchanged. Function and register map are
release 1.3's, with version 0x02 in ``ID`` and the reject counts at 0xBA
and 0xBB (the interface specification, section Builds). The cells, the
clock trees and the clock arrivals inside the slot are new, so the SoC
times the grade with its own views.

.. list-table::
   :header-rows: 1

   * - Clock
     - Releases 1.2 and 1.3
     - Release 1.4
   * - ``clk``
     - 1.0 ns (1.0 GHz)
     - 0.909 ns (1.1 GHz)
   * - ``cfg_clk``
     - 4.0 ns (250 MHz)
     - 3.636 ns (275 MHz)

The grade's ``cfg_clk`` is constrained at 275 MHz, four ``clk`` periods,
which is how the bench runs it. That is stricter than the SoC's 250 MHz,
and running ``cfg_clk`` at 250 MHz in the SoC is covered by it, since the
clock is slower. The register port budgets stay 1.8 ns in and out, which
leaves 1.836 ns inside the block at 275 MHz; at 250 MHz the SoC's side
keeps at least its 1.8 ns. The other port budgets, the resets, the
16-cycle latency and scan shift at 10 ns are as for release 1.2. The port
registers lie within 5% of the period of the mean arrival (45.5 ps),
which the sign-off checks.

``make fast-views`` builds the grade's views into ``build/fast/views``,
the same set as release 1.2's: GDS, LEF, SS, TT and FF Liberty, netlist,
SPEF, SDC per mode, stage table, clock arrivals per corner and pin list.
The grade's figures come from its release build (run 21) and are given in
the README and in runs record 20.

Release 1.5, spare cells
------------------------

Release 1.5 is release 1.4 laid out again with spare cells spread through
its logic, so that a fix found after the base layers are made can be made
by changing metal and via layers only. Function, register map (version
0x02 in ``ID``), die, ports, pins, pin order and clocks are release
1.4's, and its sign-off compares the slot with release 1.2's final
layout, so the SoC's top level takes it in release 1.4's place unchanged.
The cells, the clock tree and the clock arrivals inside the slot are new,
so the SoC times it with its own views, which ``make spares-views``
builds into ``build/spares/views``: the same set as release 1.4's, and
the spare list below.

The spare list
~~~~~~~~~~~~~~

``saluzzo_icp_spares.tsv`` lists every spare cell of the final layout,
written by ``scripts/spare_view.py`` from the final DEF and the spare
step's list, with one row a cell: ``instance``, ``cell``, ``cluster``,
``clock``, ``x_um``, ``y_um`` (the cell's origin in the block, in um) and
``orient``. Instances are named ``spare_cNN_CLASS_K`` by cluster. The
clock buffers of the clusters, ``clkbuf_spare_cNN``, belong to the clock
tree and are not in the list.

There are 94 clusters, 92 on ``clk`` and 2 on ``cfg_clk``, each with the
same 19 cells (1,786 in all, 233.0 um2, 2.2% of the standard-cell area):

.. list-table::
   :header-rows: 1

   * - Cells a cluster
     - Cell
     - Threshold
     - For
   * - 2
     - ``SDFHx1`` scan flop, the type of the block's own registers
     - RVT
     - a new register, which can join a scan chain
   * - 1
     - ``ICGx1`` clock gate
     - RVT
     - gating a new register
   * - 2 + 2 + 1 + 1 + 1 + 1 + 1
     - ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
       ``OAI22x1``, ``XOR2x2``
     - LVT
     - next-state and enable logic of a few registers
   * - 2 + 2
     - ``INVx2``, ``BUFx4``
     - LVT
     - repairing or driving a new wire
   * - 3
     - ``TIELOx1``
     - RVT
     - the tie of the cluster's inputs, at most 12 pins each

Every spare input but the clock is tied low through a tie cell of its
cluster, and every spare output is open. The two spare flops and the
clock gate of a cluster hang on the clock tree: each cluster has a clock
buffer of its own, ``clkbuf_spare_cNN``, on its clock's ungated branch,
driving the net ``clknet_spare_cNN``, so a fix needs no change to the
tree. Every register of the block lies within 19.5 um (Manhattan) of a
cluster with a spare flop and a clock gate of its own clock (8.7 um on
``cfg_clk``), inside the 20 um that the design plan, section Spare cells,
derives from the wire delay that a repaired path can afford at SS. The
spares are placed and fixed before the clock tree, and no later step of
the flow may resize, move or reuse one. On the final layout the spare
check (``make spares-check-spares``) finds every listed spare with its
listed cell, fixed, tied and with its output open, cluster by cluster.

What a fix can do with them
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Change the next-state or enable logic of a few registers: break the
  tie of a spare gate's inputs, connect them to the nets of the logic,
  and connect its output.
- Add a register: connect a spare flop's data, and its scan input and
  scan enable to a neighbour on a chain, in place of their ties. Its
  only output is ``QN``, the inverted state, as for the block's own
  registers. Its clock is already on the tree. To gate it, connect the cluster's spare
  clock gate's ``GCLK`` to the flop's clock pin in place of
  ``clknet_spare_cNN``, and its enable to the logic.
- Repair or drive a new wire with the spare buffers and inverters.

A fix of the size of release 1.3's ECO (488 cells) is beyond a metal-only
change; the spares serve a few gates at a few places. The routed track
usage around the clusters is about twice the block's mean (runs record
22), with at least two thirds of the tracks of every spare tile free.

Which release to take
~~~~~~~~~~~~~~~~~~~~~

Releases 1.4 and 1.5 fit the same slot, run at the same clocks, and have
the same function, so either can be taken. Release 1.5 is the one to take
where the SoC wants a later fix to be possible by metal and via layers
alone. It costs 0.9 mW at TT on the workload (49.66 against 48.81 mW,
0.62 mW of it in the clock) and 6.5 uW of standard-cell leakage (75.5
against 69.0 uW). Its ``clk`` insertion at SS spans 170.5 to 374.5 ps
(release 1.4: 248.1 to 373.6 ps), with the surfel bank 0 SRAM the
earliest and the spare flops the latest clock pins; the clock skew is
119.9 ps against 59.7 ps. The port skew is 25.7 ps, within the 45.5 ps
that the port budgets rest on, and both releases meet every target of
release 1.4 (the README). A later metal-only change is made on release
1.5's routed database, whose base layers its checksum rows hold.

In release 1.5's release build (run 23) its Liberty views agreed with
the routed design within 1.5 ps on every port figure and insertion delay
at SS, TT and FF; at SS the view asks for a ``clk`` period 10.6 ps longer
than the routed design (887.5 against 876.8 ps), which leaves the SoC
that margin.

Release 1.6, saturation flag
----------------------------

Release 1.6 is release 1.5 with the saturation flag (bit 16 of
``RESULT_INLIERS``, ``ID`` version 0x03; interface specification,
Registers and Builds) wired from 16 of its spare cells. Every cell, place
and fill cell, the clock tree, the die, ports, pins and pin order are
release 1.5's, and the base layers of its GDS are release 1.5's. Software
reads the flag only where ``ID`` gives version 0x03; releases 1.3 to 1.5
read bit 16 as 0.

The fix changes four masks: V1, M2, V2 and M3. ``make sat-views`` builds
the hand-off views into ``build/saturation_flag/views``, the same set as
release 1.5's, and two of its own:

- ``saluzzo_icp_spares.tsv``, release 1.5's spare list with a column
  ``use``: ``spare`` for the 1,770 spares still free, and the use of each
  of the 16 that the fix took (clusters 12, 19 and 59). A later fix takes
  its spares from the rows marked ``spare``.
- ``saluzzo_icp_mask_changes.tsv``, the layers of the fix's GDS that
  differ from release 1.5's, with the changed area of each, for ordering
  the masks. It names no base layer.

The two new registers are scan flops on ``clk`` in chain 5, which grows
to 2,095 flops; the scan ports and the other chains are unchanged. The
block's timing, power and clocks are release 1.5's within the noise of
extraction: the sign-off of run 24 gave setup +39.7 ps at SS, hold +2.5
ps at FF (release 1.5: +2.6), clock skew 119.9 ps, port skew 25.7 ps and
49.66 mW at TT on the workload. The SoC can take release 1.6 in release
1.5's place with its own views, and either in release 1.4's slot.

Release 1.7, register port fixes
--------------------------------

Release 1.7 is release 1.6's function laid out anew in the same slot, at
the same clocks and with the same spare plan, with two fixes of the
register port (``ID`` version 0x04; interface specification, Where
requests meet, Resets and Builds):

- A ``STATUS`` write that clears core reset seen and whose request is
  pending while a core reset or its sweep runs leaves the bit set. In
  earlier releases such a write cleared the bit after the sweep, so the
  host that cleared it for an earlier reset never learned of the new one.
- A configuration reset clears the request level but not the held
  address, direction and write data. An access that the core side starts
  in the few ``clk`` cycles before the cleared level reaches it is
  performed whole with the host's fields and is not acknowledged. In
  earlier releases such an access could take a mix of old and cleared
  fields and write a word that the host never wrote.

Software that clears core reset seen keeps working unchanged. It reads
``ID`` to know whether a clear that waited through a core reset can have
taken effect (versions 0x01 to 0x03).

The hand-off views are built by ``make views`` into ``build/views``: the
same set as release 1.5's, with the spare list ``saluzzo_icp_spares.tsv``
(1,710 spares in 90 clusters). A later metal-only fix takes its spares
from that list. Release 1.7's spares are its own: their cells, places and
clusters follow the same plan as release 1.5's but are not at the same
coordinates, and release 1.6's fix cannot be applied to release 1.7's
layout.

The block's figures at sign-off (run 27): setup +34.0 ps at SS, hold
+3.8 ps at FF, 49.28 mW at TT on the workload (2.20 mW in the clock),
clock skew 117.9 ps by the sign-off's figure, and port skew 34.9 ps at
SS, within the 45.5 ps that the port budgets rest on. Its Liberty views agree with the
routed design as the own check ``make check-views`` requires.

The render rate is the one of every earlier release: a tile whose
surfels crowd pixels of one bank class renders at about 0.5 surfels a
cycle, below the requirement's 0.75 (interface specification, Render).
The SoC must allow 2,070 cycles for a tile of 1,024 surfels in the worst
case, where 1,365 were planned.

Release 1.7 replaces release 1.6 in the SoC. Releases 1.4 to 1.6 remain
in the same slot at the same clocks for an SoC that has not taken it.
