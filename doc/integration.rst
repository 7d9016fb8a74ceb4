Saluzzo-ICP integration notes
=============================

These notes are for the SoC team that places the two ``saluzzo_icp``
instances, one per sensor cluster. Port behaviour is given in the
Saluzzo-ICP interface specification; sizes and floorplan in the design
plan.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into
``build/views``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS, with the SRAMs as references to the kit's macros
     - ``saluzzo_icp.gds``
   * - Abstract
     - ``saluzzo_icp.lef``
   * - Timing, SS, TT and FF
     - ``saluzzo_icp_ss.lib``, ``saluzzo_icp_tt.lib``, ``saluzzo_icp_ff.lib``
   * - Netlist, scan stitched
     - ``saluzzo_icp.v``
   * - Parasitics, one extraction for every corner
     - ``saluzzo_icp_nominal_rc.spef``
   * - Constraints, functional mode and scan shift
     - ``saluzzo_icp.func.sdc``, ``saluzzo_icp.shift.sdc``
   * - Per-stage slack of the association pipeline
     - ``saluzzo_icp_stage_slack.txt``

The kit's extraction rules hold a single RC model, so the block is
extracted once and the SPEF is named for that model rather than for a
corner. Each Liberty view is written from it in a session that loads only
its own corner, and from constraints without the driving cells, so that
the clock-to-output of the fast view is the fast corner's own. The SRAMs
have a typical timing view only. Every figure through them is an estimate
and carries a 10% derate.

The two SDC files are the block's constraints as the routed design
resolves them. Port delays count from the mean clock arrival at the
registers, so they name a register clock pin inside the block.

``make check-views`` compares each Liberty view with the routed design at
the same corner. Both are timed with the functional mode's clocks,
derates, drivers and loads, and with zero port delays on the clock port.
The figures are setup and hold at the block's inputs, clock-to-output at
its outputs, and insertion delay, minimum period and pulse width at the
clock pins. A view passes when every figure is within 10 ps of the routed
one.

In the build of commit 4f68e58 with four threads, every port figure agreed
within 2.6 ps at SS, TT and FF, but the check fails on the clock pins:

- Pulse width. The views ask for 59 to 71 ps more pulse width on ``clk``
  than the routed design, and 9 to 33 ps more on ``cfg_clk``, at every
  corner. The views are pessimistic here and leave the top margin.
- Insertion. The views' clock tree paths carry no derate, so on ``clk``
  the latest insertion is 10 to 18 ps under the derated routed figure.
  The top's clock tree must allow for the routed figure.
- Minimum period at SS. The views give 12.3 ps (``clk``) and 10.4 ps
  (``cfg_clk``) more than OpenROAD's timing of the same netlist and SPEF.

Physical
--------

- Outline and pins: the block's own LEF. West pins (surfel stream, scan
  pixels, ``map_ready``) are on M4 and M6 and face the point processor,
  which abuts the block. East pins (``pair_valid``, ``pair_data``) are on
  M4 and M6 and cross the channel to map fusion. North pins (register
  port, clocks, resets, test) are on M5 and M7.
- Signals use M1 to M7 inside the block. M8 and M9 carry only power, and
  the block's supply pins are its M9 straps. The SoC grid lands on them.
- The static IR limit of the requirements (3% per rail) is counted at the
  block's M9 pins. The SoC grid above them adds its own drop, so the SoC's
  share must come out of its own budget and the two add up.

Clocks and resets
-----------------

- ``clk`` at 1.0 GHz and ``cfg_clk`` at 250 MHz, asynchronous. The block
  builds its own clock trees; its Liberty gives the insertion delay.
- Both resets are synchronized inside. Hold ``rst_n`` low for at least
  four ``clk`` cycles. ``cfg_rst_n`` has no minimum, and after a pulse of
  fewer than four ``cfg_clk`` cycles the host waits for ``reg_ack`` low
  before its first request.
- Map fusion counts records from the block's core reset, so it resets its
  record matcher with ``rst_n``.
- The point processor resets its tile sequencing with ``rst_n``, resends
  the tile from its first surfel, and sends no pixel from the assertion of
  ``rst_n`` until ``map_ready`` next rises.
- The point processor sends pixels at most one every four cycles, the
  block's ``ASSOC_INTERVAL``, which the ID register reports.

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

Test
----

Eight scan chains, ``dft_scan_in[i]`` to ``dft_scan_out[i]``. Chains 0 to
6 hold the ``clk`` flops and chain 7 the ``cfg_clk`` flops, so chain 7 is
shifted with ``cfg_clk``. In shift mode ``dft_scan_en`` and
``dft_test_mode`` are 1 and both clocks run at 10 ns. The scan flops have
QN only, so a chain inverts when it holds an odd number of flops;
``build/reports/scan_chains.tsv`` lists each chain in order.
