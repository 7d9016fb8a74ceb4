Run 01: association interval sizing
===================================

The plan left ``ASSOC_INTERVAL`` open from 1 to 4 until the trial
synthesis gave the area, and asked for the value whose placed design comes
nearest 50,000 cells. We synthesized and placed the full design (eight
macros, scan flops, clock gates) at the interval values below, with the
same floorplan script at 54% starting utilization and 3 threads.

.. list-table::
   :header-rows: 1

   * - Interval
     - Synthesized cells
     - Registers
     - Placed cells (taps excluded, macros included)
     - Placed WNS at SS (ps)
     - Placed TNS (ps)
   * - 1
     - about 70,000 (estimate: the datapath alone grew from 31,752 to
       45,009 cells in a unit synthesis)
     - not run
     - not placed
     - not placed
     - not placed
   * - 2
     - 57,085
     - 12,911
     - 60,944
     - -11.8
     - -188
   * - 3
     - 52,973
     - 12,549
     - 56,064
     - -4.9
     - -9.5
   * - 4
     - 49,127
     - 12,181
     - 52,493
     - -10.6
     - -37.2

The interval 2 row comes from an RTL snapshot about 30 minutes older than
the other two, with the same datapath structure. The accumulator is the
part that scales: at 4 it has seven multiplier lanes instead of fourteen.

Decision: ``ASSOC_INTERVAL`` = 4. Association then takes 32,768 cycles
per tile, which the requirements accept. The bench reads the interval from
the ID register and measured 32,778 cycles for a full tile (10 over
8,192 x 4).
