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
   * - Parasitics per corner
     - ``saluzzo_icp_ss.spef``, ``saluzzo_icp_tt.spef``, ``saluzzo_icp_ff.spef``
   * - Constraints of the block
     - ``saluzzo_icp.sdc``
   * - Per-stage slack of the association pipeline
     - ``saluzzo_icp_stage_slack.txt``

The Liberty views are written one corner to a session, from constraints
without the driving cells, so that the clock-to-output of the fast view is
the fast corner's own. The SRAMs have a typical timing view only; every
figure through them is an estimate and carries a 10% derate.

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
