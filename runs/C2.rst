.. ===========================================================================
.. C2.rst
.. First run of the whole flow on the frozen RTL
.. ===========================================================================

C2: First run of the whole flow on the frozen RTL
=================================================

The run took the frozen RTL from synthesis through every stage of the
committed flow with `make flow-final`. It is the first run whose stages
were all made by the committed scripts, with the stamps of the build
checked at each step.

1. Synthesis, outline and placement
-----------------------------------

Synthesis gave 125,042 cells, 21,755 of them registers. The outline script
derived the die from that netlist:

.. code-block:: text

   flops at scan area         21755 flops     17782.1 um2 with SDFH twins
   cells / 0.56                               31753.8 um2
   core target                37032.7 um2
   die 215.568 x 179.820 um (1.199:1), margin 2.16 um
   utilization 17782.1 / (37074.0 - 5278.9) = 55.9%

At detailed placement, with ideal clocks at SS, core_clk had +135.2 ps and
fab_clk -8.4 ps on 50 endpoints, all on the rec_ready load enable of the
512-bit skid and output registers. Timing repair after the clock tree
closed it.

2. Scan and clock tree
----------------------

Scan stitching put 21,723 scan registers into 16 chains of 1,357 to 1,358
with 16 DLLx1 lockup latches, as in C1.

C1 had missed the core_clk insertion delay (366 ps). Two trial trees on the
placed database, built with the same scripts and measured at SS with
placement parasitics, decided the settings:

==============================================  ==============  ===========
Buffers and clusters                            core_clk mean   Buffers
==============================================  ==============  ===========
BUFx4, BUFx8, BUFx12; 20 registers, 50 um       349.9 ps        not counted
BUFx12f, BUFx16f, BUFx24; 60 registers, 80 um   331.9 ps        473
==============================================  ==============  ===========

The second set was taken. In the trial tree the core_clk port and its mux
took 110 ps before the root buffer, since the placer had left the mux 99 um
from the pin, between core_clk and scan_clk. The mux is now moved beside its
pin before the tree, which gained nothing measurable, because the root
buffer then drives the same wire.

The RAM clock pins were hung on the leaf, among those of the 24 nearest
registers of their own clock net, whose arrival lies nearest the mean. All
32 came within 19 ps of the mean at SS, where C1 had put one 136 ps late.

The own clock report (scripts/clock_report.tcl) on the clock tree database,
with placement parasitics, gave these figures.

==========================  ========================  ========================  =========
Item                        SS                        FF                        Limit
==========================  ========================  ========================  =========
core_clk min / mean / max   321.8 / 332.3 / 366.7 ps  196.6 / 210.0 / 241.9 ps  350 mean
fab_clk mean                154.7 ps                  103.3 ps                  350 mean
core_clk skew               44.9 ps                   45.4 ps                   80
offsets (51 pins)           -6.6 to +31.7 ps          within 30 ps              120
hold buffers                6.84% of cell area                                  10%
SLVT share                  20.4% of cells                                      35%
utilization                 59.6% as defined                                    --
==========================  ========================  ========================  =========

Timing repair after the tree inserted 17,773 hold buffers and left setup at
+3.7 ps and hold at -23.5 ps (the flow's own estimate, hold margin 15 ps).
The worst hold misses were record RAM write data, which the RAMs' 50 ps hold
time makes hard.

3. Scan enable
--------------

Global routing warned that scan_en had 21,732 terminals. The functional
constraints hold scan_en by case analysis, and the flow's repair leaves such
a net alone, so the port drove every SE pin. The global routing stage now
lifts the case analysis, adds a port buffer and lets repair build a tree
(311 buffers in 20 nets, most of them on scan_en), then sets it again.

4. Shift mode
-------------

An own timing check of shift mode on the clock tree database (FF, placement
parasitics, the platform's clock wire resistance) showed hold misses of up
to -99.5 ps on paths from ts_clk registers to core_clk registers' D pins:

.. code-block:: text

   u_timebase_sync/u_gray_sync/capture[44]$_DFF_P_/D   344.89  245.42  -99.48 (VIOLATED)

In shift mode every register takes SI, so these paths are not captured. The
shift constraints now give scan registers' D pins no hold check, with the
reason written beside the exception.

5. Global routing
-----------------

Pin access took 836 s. Global routing ended with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              826805        407332           49.27%             0 /  0 /  0
   M3             1192727        451244           37.83%             0 /  0 /  0
   M4              920710        255948           27.80%             0 /  0 /  0
   M5              923201         52525            5.69%             0 /  0 /  0
   M6              629686        113126           17.97%             0 /  0 /  0
   M7              635790           667            0.10%             0 /  0 /  0
   Total          5128919       1280842           24.97%             0 /  0 /  0

There were 970,175 um of wire. Repair with global-route parasitics left
setup at -0.76 ps on five rec_data endpoints and inserted 4,120 more hold
buffers, which met the 15 ps hold margin. The stage took 4,866 s, most of it
in hold repair. Before detailed routing, 24 endpoints just under the margin
got one delay buffer each at their own pins.

6. Sign-off on the globally routed netlist
------------------------------------------

`signoff run --only structure,crossings,size,sdc,constrained,exceptions,equiv
-D stage=5_1_grt` gave:

* size, structure and equiv pass (equiv compared with scan_en and
  test_mode at 0).
* crossings fails on one item: the first stage of the release pointer's
  synchronizer (u_record_fifo.u_release_sync.capture[7]) is the last
  register of its tree in chain 13 and feeds that chain's lockup latch.
  The stitch script keeps such registers off chain ends but not off tree
  changes. The fix is to treat a tree change like a chain end in
  scan_stitch.tcl; it reruns the flow from the clock tree stage and is left
  for the next run.
* sdc, constrained and exceptions need extracted parasitics, so they could
  not run before detailed routing.

7. Detailed routing
-------------------

Detailed routing ran with 12 threads. The router's own pin access took
another 14 minutes, and its first pass took 51 minutes at a peak of 40.9 GB
of the machine's 47 GB:

.. code-block:: text

   Completing 100% with 27325 violations.
   [INFO DRT-0267] cpu time = 08:26:14, elapsed time = 00:50:55, memory = 38495.57 (MB), peak = 40883.47 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 20% with 47062 violations.
       elapsed time = 00:10:34, memory = 40978.57 (MB).

The second pass stood at 34,899 violations halfway through, after 32
minutes, and was stopped there, so the run reached no routed database, GDS
or whole sign-off run in the time that this revision had. No routed figure is given. At this size the route alone
takes several hours, and nothing else that needs much memory can run beside
it.

8. What was not run
-------------------

The whole sign-off run in both modes, the hand-off views, the clock report
with extracted parasitics and the scan flush of the final netlist all need
the routed database and were not run. The scan flush was run on the
stitched clock tree netlist and again on the globally routed netlist, with
its scan_en buffer tree and 149,910 instances, instead. Both passed:

.. code-block:: text

   netlist: 149910 instances, 21723 scan flops
   not scanned:      6  DFFASRHQNx1_ASAP7_75t_L, asynchronous set or reset
   scan_flush: PASS 16 chains flushed in 1458 cycles

The clock report was run on the clock tree database with placement
parasitics (section 2).
