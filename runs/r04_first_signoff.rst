Run 04: first whole sign-off
============================

The layout of commit 48caafb (frozen outline, eight threads) was built
from a clean build folder and the whole sign-off ran on it in both modes
at every corner. The flow placed it with +20.2 ps of setup slack, routed it
with no router marker, and the ECO stage found no violation to mend.

Sign-off passed 27 checks and failed one:

::

  FAIL  clocks
        fail slew/func/TT: 94.789 ps at u_surfel_store.a2_read_bank[0]/CLK, limit 60
        fail slew/shift/TT: 94.789 ps at u_surfel_store.a2_read_bank[0]/CLK, limit 60

The four registers ``a2_read_bank[0..3]`` shared one clock leaf with the
clock pins of all four surfel banks. The flow hangs each SRAM clock pin on
the nearest register leaf after the tree is built, and the four banks
stand side by side in channel C, so all four chose the same leaf. Their
pin capacitance slowed that leaf's edge at TT beyond the limit.

Fix: each register leaf takes one SRAM clock pin at most, and the next
SRAM goes to the nearest free leaf (commit e917407). Run 06 passed the
clock checks with it.

Other figures of this run, for comparison with run 06:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
   * - setup / hold WNS at sign-off (ps)
     - +18.1 / +5.7
   * - cell area without macros (um2)
     - 10,082
   * - wire length (um)
     - 448,810
   * - power at TT (mW)
     - 46.1
   * - stage slack spread, own check (ps)
     - 222.3 (A0 294.1, A5 72.4, A13 294.7)

The mutants check passed with two survivors, which run 06 repeats. The
drc check judged 114 of 567 windows, which is the command's draw.
