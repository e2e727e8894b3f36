.. ===========================================================================
.. C10.rst
.. ECO stage again on run C9's routed database, with far clock loads joined
.. to a near leaf
.. ===========================================================================

C10: Far clock load joined to a near leaf
=========================================

Run C9's tile missed sign-off's port-skew bar at one fab_clk port register
(runs/C9.rst, section 4). The ECO stage was changed so that a clock load
that a split would leave far from its leaf driver joins a near leaf of the
same tree instead (flow/eco.tcl, near_leaf), and the stage and everything
after it ran again on run C9's routed database.

The run took place in the clean checkout of commit f152c9c that holds run
C9's build, with flow/eco.tcl of commit 87ed94f, by ``make all JOBS=8``.
The stage stamps hash their inputs' content, so synthesis, floorplan,
placement, clock tree, global and detailed routing stood as run C9 left
them, and the ECO stage, the final stage and the views ran. Sign-off, the
clock report, the scan flush and the four-state simulation ran from the
tree that holds this record, on that build. Its design file differs from
commit f152c9c's only in the list of bench runs, which the flow does not
read (runs/C9.rst). A ``make`` in this tree runs the flow from synthesis,
which gives run C9's netlist, and then the same stages.

1. Stages
---------

=====================  =========  ============================================
Stage                  Time (s)   Result
=====================  =========  ============================================
synthesis to routing   --         run C9's (runs/C9.rst, section 2)
ECO                    4,729      0 violations after each route; setup and
                                  hold met (section 2)
final                  442
views                  about 690  every read-back check passes
signoff run            1,703      SIGNOFF FAIL only on the pending row, which
                                  no longer had a miss under it (section 3)
signoff run --release  1,806      SIGNOFF PASS, release bars, pending list
                                  empty (section 3)
=====================  =========  ============================================

2. ECO stage
------------

The stage read run C9's routed database as before: a setup miss at SS of
20.7 ps on 12 endpoints of the record FIFO's skid register, and 12 clock
pins over the typical corner's slew limit less its margin. The leaf that
the clock tree had stretched 147 um along the north edge no longer gets a
buffer of its own for its far register; that register joins the leaf whose
driver stands 3.4 um from it:

.. code-block:: text

   eco: before slow  setup worst   -20.66 ps     12 endpoints below zero
   eco: typical corner, 21877 clock pins, worst 107.71 ps at u_record_fifo/skid_data[23]$_DFFE_PP_/CLK, 12 over 55.0 ps
   eco: clock net clknet_leaf_148_core_clock_regs, 30 loads over 26.2 x 8.6 um, 11 over the limit: eco_clock_split0 (BUFx24_ASAP7_75t_SL) drives 11 of them
   eco: clock net clknet_leaf_36_fab_clock, 11 loads over 147.4 x 1.6 um, 1 over the limit: 1 of them join clknet_leaf_0_fab_clock, 133.8 um from their own driver

clknet_leaf_0_fab_clock had 30 loads, as many as the tree's fullest leaf,
and has 31 now. In a timing session at SS on run C9's final database with
that run's extracted parasitics, its loads' clock arrived within 5.4 ps of
one another, and the split buffer's single load 37 to 43 ps after them.

The first round swapped 14 cells of the skid register's paths to a faster
threshold voltage, added 13 hold buffers and 1 slew buffer, and moved 62 of
the 64 dummy loads that can cover a strap pair under one; clkload95 and
clkload97 again found no free pair. Its route of 526 nets ran without a
stop (2,618, 330, 269, 16, 5, 5 and 0 violations, 1,585 s). The core_clk
split left a hold miss at FF, smaller than in run C9, and the second round
added 26 hold buffers and routed 52 nets (72, 60, 60, 2, 2 and 0
violations, 1,668 s):

.. code-block:: text

   eco: after1 slow  setup worst     8.42 ps      0 endpoints below zero
   eco: after1 fast  hold  worst    -2.26 ps      5 endpoints below zero
   eco: typical corner, 21877 clock pins, worst 45.67 ps at gen_lane[3].u_front_end/input_data[5]$_DFF_P_/CLK, 0 over 55.0 ps
   eco: after2 slow  setup worst     8.42 ps      0 endpoints below zero
   eco: after2 slow  hold  worst    17.07 ps      0 endpoints below zero
   eco: after2 fast  setup worst   114.88 ps      0 endpoints below zero
   eco: after2 fast  hold  worst     5.04 ps      0 endpoints below zero
   eco: 0 clock pins over 60.0 ps at the typical corner after the stage

The routes peaked at 42.2 and 43.4 GB in the router's own count.

3. Sign-off
-----------

``signoff run --record`` from this tree, with run C9's port-skew row still
in signoff/pending, passed every check but clocks, which failed only on
that row, since nothing failed under it any more:

.. code-block:: text

   pass port_skew/func/SS/fab_clk: 0.012862 ns (at most 0.04545), u_record_fifo/skid_data[386]$_DFFE_PP_/CLK at 0.1645, mean 0.1773; 0 of 1030 port registers over
   fail pending/port_skew/func/SS/fab_clk: nothing fails under the pending row pcie_rx_tile:clocks:port_skew/func/SS/fab_clk: remove the row

The row was removed, and ``signoff run --release`` ran on the same
database with an empty pending list:

.. code-block:: text

   PASS  clocks       19 of 19 items passed, 1509 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pcie_rx_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the run (sign-off and the clock report):

================================  ============================================
Item                              Run C10
================================  ============================================
func setup, SS                    +8.4 ps, rec_ready to skid_data[207]
func hold, FF                     +5.0 ps, inside the framer
shift hold, FF                    +5.2 ps
port skew, SS                     fab_clk 12.9 ps (bar 45.45), core_clk
                                  16.1 ps (bar 50)
IR drop                           0.97% VDD (6.13 mV at deskew RAM 7's pin),
                                  0.69% VSS (4.34 mV), estimates
clock-pin slew, TT                45.7 ps (bar 60 ps)
core_clk insertion, SS            mean 314.6 ps, skew 58.4 ps
fab_clk insertion, SS             mean 177.3 ps, skew 38.2 ps
scheduled offsets                 51 pins, -11.0 to +37.4 ps at SS, -16.0 to
                                  +38.3 ps at FF
hold buffers                      9,167, 3.51% of standard-cell area
SLVT                              21.1% of cells
standard cells                    135,304, 19,060.7 um2, 59.95% utilization
lvs                               0 of 136,612 nets open, 0 shorts
power                             190.4 mW on the workload (estimate)
================================  ============================================

Bench, coverage (99.1% of lines, 97.6% of branches), mutants (30 of 30 and
19 of 20, the known survivor spare_load), gate-level simulation,
equivalence, drc on the 80 sampled windows, ir and slack all passed. The
clock report passed at both corners, the scan flush flushed the 16 chains (1,365 or 1,366 registers, 10 lockup
latches, as in run C9) in 1,466 cycles, and the
four-state simulation passed. The model check passed with the input setup
difference at +38.3 ps of its 40 ps tolerance.

Run C11 laid out the RTL with the SKP flag of every lane from synthesis
with this ECO stage (runs/C11.rst).
