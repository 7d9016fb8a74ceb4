Run 07: what sets each stage's slack
====================================

Run 07 rebuilt the signed-off layout of run 06 (flow inputs unchanged,
8 threads) from an empty build folder and broke the worst routed setup
path of every association stage into its parts. The stage table now
writes each stage's worst path beside itself, and the breakdown script
reads it. The rebuild gave a spread of 179.0 ps over A0 and A4 to A13,
against 184.5 ps in run 06 (A0 278.4 against 284.1 ps, A6 99.4 against
99.6 ps). A second rebuild at four threads gave run 06's table exactly,
spread 184.5 ps, so run 06 was made at four threads and not at eight as
the README said. The layout repeats at a fixed thread count and differs
a little between counts.

Routed at SS, with the 5% derates
---------------------------------

Launch and capture are clock arrivals at the register pins. A0 starts at
an input port, whose arrival is the 400 ps budget counted from the mean
clock arrival. Logic is the cell delay after the launching register's
output. All figures in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Launch
     - Capture
     - Capture less launch
     - Clock to output
     - Logic (levels)
     - Wire
     - Setup
     - Slack
   * - A0
     - 788.1 (port)
     - 324.4
     - port
     - 0
     - 203.2 (5)
     - 1.4
     - 23.2
     - 278.4
   * - A4
     - 417.8
     - 342.9
     - -74.9
     - 120.5
     - 656.0 (15)
     - 1.7
     - 29.7
     - 115.4
   * - A5
     - 398.4
     - 339.8
     - -58.6
     - 111.8
     - 669.7 (14)
     - 22.1
     - 28.9
     - 107.0
   * - A6
     - 396.4
     - 331.9
     - -64.5
     - 151.5
     - 635.8 (14)
     - 8.3
     - 22.0
     - 99.4
   * - A7
     - 384.4
     - 327.5
     - -56.9
     - 152.2
     - 577.7 (15)
     - 7.7
     - 31.6
     - 170.8
   * - A8
     - 389.2
     - 326.5
     - -62.7
     - 105.0
     - 667.0 (18)
     - 6.8
     - 22.2
     - 133.3
   * - A9
     - 380.7
     - 324.5
     - -56.2
     - 68.0
     - 705.0 (19)
     - 5.3
     - 35.4
     - 127.3
   * - A10
     - 375.6
     - 326.9
     - -48.7
     - 120.3
     - 650.6 (15)
     - 27.5
     - 32.5
     - 107.7
   * - A11
     - 381.2
     - 322.3
     - -58.9
     - 101.9
     - 674.0 (15)
     - 2.9
     - 36.8
     - 120.2
   * - A12
     - 378.7
     - 320.8
     - -57.9
     - 70.9
     - 709.4 (16)
     - 5.0
     - 27.5
     - 123.9
   * - A13
     - 375.6
     - 322.4
     - -53.2
     - 82.5
     - 531.3 (9)
     - 45.6
     - 25.1
     - 249.8

A few lines of the A4 path (report_checks, JSON form)::

  "startpoint": "u_surfel_store.a3_surfel[69]$_DFF_P_/QN",
  "endpoint": "u_assoc_geometry.a4_normal_high[1][16]$_DFF_P_/D",
  "data_arrival_time": 1.196e-09,
  "crpr": 2.831e-11,
  "margin": 2.965e-11,
  "required_time": 1.312e-09,
  "slack": 1.154e-10

The same endpoints timed without the derates (a side session, not part of
the flow) split the clock term. There the capture clock arrives 13.6 to
36.9 ps before the launch clock in every compute stage, and the rest of
the 49 to 75 ps comes from the derates. The launch clock is taken late
(1.05) and the capture clock early (0.95) over about 360 ps of insertion
delay, and the two share only the root of the tree, so the pessimism
removal returns just 2 to 7 ps of it at nominal and 11 to 28 ps with the
derates.

Causes
------

- A4 to A12 are set by their logic. Each carries 578 to 709 ps of logic
  after a clock to output of 68 to 152 ps (the highest where one flop
  drives a whole row of partial products). Wire is 2 to 28 ps. With about
  95 ps of clock and derate loss on top, a stage has 100 to 170 ps left.
- Every reg-to-reg stage pays the same clock term of about 50 to 75 ps
  (15 to 37 ps of tree skew, which the worst path always finds at a 30 ps
  skew bound, and about 35 ps of derate on the unshared branches). Clock
  gate levels are not a separate cause: in every compute stage both the
  launch and the capture clock pass exactly one gate and nine to eleven
  cells. The SRAM leaves are not either: the eight SRAM clock pins hang on
  leaves that clock no register of A4 to A13 (one of them clocks the A2
  registers).
- A0 is set by the port. Its launch is the budget from the mean arrival,
  so it pays no launch derate, and the 203 ps of logic is the input
  buffer and repeaters from the west pins to the A0 registers. Its
  capture clock arrives 28 ps before the mean arrival at nominal delays,
  and 64 ps before it with the derates.
- A13 is set by the reset, not by the record: its worst path runs 531 ps
  from the core reset synchronizer through the reset buffer tree to the
  synchronous clear of the pair data register.
- The latency is 13 of the 16 cycles allowed. The three cycles left are
  worth about 800 ps of logic each to the compute stages.

So the compute stages lie within 71 ps of each other, and the spread is
the gap of 100 to 180 ps between them and the two port stages. Margin and
threshold voltage (run 05) shortened the compute stages a little and the
port stages not at all. The next attempt acts on logic, latency and the
clock term together.

Placed, ideal clocks
--------------------

For judging a new cut before the tree, the same table from the placed
database with ideal clocks and placement parasitics: A0 355.8, A4 139.9,
A5 92.7, A6 97.0, A7 109.0, A8 125.7, A9 163.8, A10 85.5, A11 129.0,
A12 126.1, A13 279.5 (spread 270.3 ps). The compute stages read within
about 30 ps of their routed figures; A0 loses about 80 ps to the clock
tree and the input repeaters, and A13 about 30 ps.
