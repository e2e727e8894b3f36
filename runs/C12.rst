.. ===========================================================================
.. C12.rst
.. Layout with a fall of the lanes' lock acting at once
.. ===========================================================================

C12: Lock fall acting at once
=============================

The run laid out the RTL with one change against run C11's, in
deskew_control. A fall of the lanes' lock acted three cycles late before,
and restarted the alignment then even when the lock had returned in
between; no marker was taken until that restart. At 8b/10b rates a lane
whose 16th decode error is followed at once by a COM locks again one core
cycle after the fall, so a SKP ordered set right after it could be missed
on some lanes: lanes that offered their marker in the cycle of the late
restart were discarded until the next SKP ordered set, while a lane that
took its marker after the restart held it for 63 further words and counted
a deskew error, and no window was recorded up to the next SKP ordered set
(interface specification, sections 5.1 and 6).

Now the fall restarts the alignment in its own cycle, and markers are taken
from the next cycle on while every lane is locked. The row that the last
word before the fall completes is still read in the next cycle, and for
three cycles the merge is kept aligned, so that the window that row ends
leaves the merge and the window still being filled is dropped there, as
before. A new alignment may take markers in those three cycles but not
complete, so no row of it reaches the merge before that drop.

Case gen1_x1 gained six sections of that kind (2.5 GT/s x4 at 8 and 12.8
core cycles per PHY word, normal and reversed; 5 GT/s x2 at 6.4 and 4,
normal and reversed; the earliest of the other lanes' SKP words 1 or 2
cycles after the word of the loss). On the RTL before the change the bench
fails at record 465 with a deskew error in the record header; each section
alone fails it in trials. With the change it passes. Of forty random trial
sections of the same kind (both rates, x2 and x4, 4 to 13 core cycles per
word, gaps of 1 to 3 cycles, drawn end bits and skews), five failed on the
RTL before the change, all with a gap of 1 cycle, and none on the changed
RTL; the trial sections are not in the committed cases.

It ran ``make all JOBS=8`` at commit 58c7c7f with an empty build folder,
through every stage from synthesis, with ECO_FREE_NETS empty. The commits
after it up to 3fa0dd0 change the bench, the cases, the model and the
documents, which no flow stage reads. ``signoff run --record`` ran from the
tree of commit 3fa0dd0 on run C12's final database; it wrote its figures to
runs/signoff.csv, which was then put back to run C11's, since run C12 is not
signed off.

1. Synthesis and floor plan
---------------------------

The netlist has 132,183 standard cells and the 16 RAMs, 282 more than run
C11's. deskew_control grew from 408 to 428 cells and from 31 to 32
registers; the rest is the spread of the synthesis of the other units, whose
RTL is unchanged (specification, section 3.4). The netlist fills the frozen
core to 58.6%:

.. code-block:: text

   die at 0.56             219.888 x 183.330 um
   die 215.568 x 179.820 um (1.199:1), margin 2.16 um
   utilization 18623.4 / (37074.0 - 5278.9) = 58.6%

2. Stages
---------

The stage times at 8 threads (12 for detailed routing) are listed below.

=====================  =========  ============================================
Stage                  Time (s)   Result
=====================  =========  ============================================
synthesis              359        132,199 cells with the 16 RAMs
floorplan              142        58.6% as defined
global placement       724
detailed placement     226
clock tree             746        setup +2.76 ps, hold +9.44 ps (estimated);
                                  8,165 hold buffers
global routing         1,234      no overflow, 1,074,279 um; setup -54.5 ps
                                  at 545 record FIFO endpoints before repair,
                                  +5.4 ps after (estimated); 762 hold
                                  buffers
detailed routing       3,071      0 violations after 17 passes; 45.2 GB peak
ECO                    4,191      0 violations after each route; 6 clock
                                  pins over 60 ps left (section 3)
final                  481
views                  about 810  built beside the sign-off run
signoff run --record   about      SIGNOFF FAIL on clocks (section 4), beside
                       1,890      a CI run
=====================  =========  ============================================

3. ECO stage
------------

On the routed database the stage read setup met at SS by 32.6 ps, hold met
at FF by 3.2 ps, and 21 clock pins over the typical corner's 55 ps target,
the worst at 79.1 ps on u_record_fifo/skid_data[6]:

.. code-block:: text

   eco: clock net clknet_leaf_145_core_clock_regs, 30 loads over 26.6 x 8.1 um, 13 over the limit: eco_clock_split0 (BUFx24_ASAP7_75t_SL) drives 13 of them
   eco: clock net clknet_leaf_36_fab_clock, 11 loads over 196.9 x 5.6 um, 8 over the limit: eco_clock_split1 (BUFx24_ASAP7_75t_SL) drives 4 of them

fab_clk leaf 36, which the clock tree had stretched along the north edge as
in run C11, held four record FIFO registers 110 um west of its driver and
six 80 um east of it. The split took the western four, and no near leaf
had room for all four (each held 30 or 31 loads, against at most the
fullest leaf's 31 plus two), so they got a copy of the leaf driver fed
from the level above. The route stopped once on DRT-1231 at
u_framer/pipe_payload[2616]'s SI pin, not edited, and ran through without
that net's wires. Round 2 found hold missed at FF by 7.8 ps at six
endpoints after the split, and repaired it (53 cells); its route stopped
nowhere. The round after measured:

.. code-block:: text

   eco: after2 slow  setup worst    30.61 ps      0 endpoints below zero
   eco: after2 fast  hold  worst     5.14 ps      0 endpoints below zero
   eco: 6 clock pins over 60.0 ps at the typical corner after the stage

The six are the eastern loads, which stayed on the leaf: fetch_pointer[0],
core_state_sync capture[0], capture[1] and q[1], and write_sync
capture[0] and capture[2], at 63.0 to 64.7 ps.

4. Sign-off
-----------

``signoff run --record`` on the final database ended with SIGNOFF FAIL: 27
checks passed, clocks failed, and frozen, antenna, rebuilt, levels, faults
and record were not applicable:

.. code-block:: text

   fail port_skew/func/SS/fab_clk: 0.047069 ns (at most 0.04545), u_record_fifo/skid_data[33]$_DFFE_PP_/CLK at 0.2268, mean 0.1798; 4 of 1030 port registers over
   fail slew/func/TT: 64.685 ps (at most 60), u_record_fifo/u_write_sync/capture[2]$_DFF_P_/CLK; 6 of 22275 pins over
   fail slew/shift/TT: 64.685 ps (at most 60), u_record_fifo/u_write_sync/capture[2]$_DFF_P_/CLK; 6 of 22275 pins over

The four port registers over the bar are the western loads on the copied
driver, clocked late as in run C9. The other figures of the run:

================================  ============================================
Item                              Run C12
================================  ============================================
func setup, SS                    +31.1 ps
func hold, FF                     +5.1 ps
shift hold, FF                    +5.1 ps; shift setup +859.6 ps at SS
core_clk insertion, SS            mean 317.6 ps
fab_clk insertion, SS             mean 179.8 ps
IR drop                           0.86% VDD (5.42 mV), estimate
placed standard cells             138,847, 19,518.7 um2
wire                              819,337 um, 0 router violations
DRC                               0 in the judged rules on the 80 sampled
                                  windows
power                             191.4 mW on the workload (estimate)
================================  ============================================

Bench, coverage (99.1% of lines, 97.6% of branches), mutants (30 of 30 and
19 of 20, the known survivor spare_load), gate-level simulation,
equivalence, lvs, drc, ir and slack passed. The clock report, the scan
flush and the four-state simulation were not run on this database.

The ECO stage was changed after this run (commit 674727e): far loads join
several near leaves when one lacks room, and a part is split off again
while a pin that was over the limit stays on the net. Run C13 is that
stage again on this run's routed database (runs/C13.rst).
