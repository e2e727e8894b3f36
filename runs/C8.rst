.. ===========================================================================
.. C8.rst
.. Layout of the mended RTL, signed off
.. ===========================================================================

C8: The mended RTL from a clean checkout
========================================

The run laid out the RTL with the four mends of lock loss, COM search after
a loss of symbol lock, the stamp of held rows and the ring's answer after a
core reset, and with the RAMs' check derate, by ``make signoff JOBS=8
SIGNOFF_ARGS=--record`` in a clean checkout of commit 0095ab4 with an empty
build folder. It routed with no violation. Its ECO stage then ran five
times on that routed database, the stages before it held by their stamps:
it stopped on routing violations, then for memory, then signed off on all
but the static drop, then stopped by hand, and the fifth run, from commit
95f30db, gave the final database that signed off in both modes.

1. First attempt: the outline grew
----------------------------------

The first attempt, from commit 1daa1a6, was stopped after the clock tree.
The outline script still derived the die from the netlist at 56%, and the
mended netlist (130,413 cells, 18,386.1 um2 at scan register area, against
run C2's 17,782.1) gave a larger die than the frozen outline:

.. code-block:: text

   core target                38111.2 um2
   die 219.024 x 181.980 um (1.204:1), margin 2.16 um

That is 39,858 um2, over the locked die_area_um2 goal of 38,764 um2. The
outline now comes from TILE_DIE_SIZE (215.568 x 179.820 um), and the floor
plan check holds the die to it. The mended netlist fills the frozen core to
57.8% at the floorplan:

.. code-block:: text

   die at 0.56             219.024 x 181.980 um
   die 215.568 x 179.820 um (1.199:1), margin 2.16 um
   utilization 18386.1 / (37074.0 - 5278.9) = 57.8%

2. Stages
---------

The stage times of the second attempt at 8 threads are listed below.

=====================  =========  ============================================
Stage                  Time (s)   Result
=====================  =========  ============================================
synthesis              328        130,429 cells with the 16 RAMs
floorplan              130        57.8% as defined
global placement       543
detailed placement     214
clock tree             434        setup +0.35 ps, hold +7.28 ps (estimated)
global routing         1,043      no overflow, 1,049,714 um; setup +0.59 ps
                                  after repair (estimated)
detailed routing       2,931      0 violations after 16 passes, 807,868 um
ECO, fifth run          5,553      0 violations; setup and hold met (section 8)
final                  459
views                  about 600  every read-back check passes
signoff run            1,790      SIGNOFF PASS
=====================  =========  ============================================

The first make ended with exit 2 after 8,279 s in the ECO stage. Used
memory peaked at 47,481 MB of the machine's 48,330 during that stage's
detailed route in its first run, and at 44.9 GB in its third to fifth.

3. ECO stage, first run
-----------------------

The stage timed the routed database with extracted parasitics, with the
RAMs' setup and hold checks derated by 10%, and split two clock leaves over
the typical corner's slew limit:

.. code-block:: text

   eco: before slow  setup worst    21.11 ps      0 endpoints below zero
   eco: before slow  hold  worst    18.85 ps      0 endpoints below zero
   eco: before fast  setup worst   135.20 ps      0 endpoints below zero
   eco: before fast  hold  worst     4.93 ps      0 endpoints below zero
   eco: typical corner, 21778 clock pins, worst 84.42 ps at u_crc_check/range_lcrc_first[101]$_DFF_P_/CLK, 15 over 55.0 ps
   eco: clock net clknet_leaf_148_core_clock_regs, 30 loads over 26.7 x 9.2 um, 13 over the limit: eco_clock_split0 (BUFx24_ASAP7_75t_SL) drives 13 of them
   eco: clock net clknet_leaf_36_fab_clock, 11 loads over 105.1 x 2.4 um, 2 over the limit: eco_clock_split1 (BUFx24_ASAP7_75t_SL) drives 2 of them
   eco: timing repair not needed
   eco: 2 cells added or resized, 5 to move for the clock buffers
   eco: 21 nets to route again
   [ERROR DRT-1231] Pin u_framer/mark_marks\[286\]$_DFF_P_/SE does not have access point
   eco: wires of net18509 removed after DRT-1231
   eco: detailed route                 2251 s
   eco: routing violations 0 before, 83 after
   Error: eco.tcl, 651 eco: more routing violations than the router left

The first route pass had made 83 violations by 30% of the die when it
stopped on DRT-1231, at a scan register that the ECO did not touch, more
than 60 um from both new clock buffers. The stage removed that net's wires and routed
again, and the second route started from the 83 violations that the
stopped pass had left, rose to 397 in its first pass and came back to 83.
The violations lie all over the die (35 metal spacing, 24 end-of-line
keep-out, 22 shorts, 2 others), with about a third beside the two new
buffers. Run C7's same stage, with 24 nets to route again, ended with none.
The cause of the violations far from the change was not traced in the
time of the run.

4. ECO stage, second run
------------------------

ECO_FREE_NETS now names net18509, and the stage removes its wires with
those of the changed nets before its first route, so that no pass stops
on it. The stages before it were not run again (their stamps held), and
the stage repeated its first round's split exactly. The first round's
route then ended clean, and the split brought the clock pins under the
limit:

.. code-block:: text

   eco: wires of net18509 removed, as ECO_FREE_NETS asks
   eco: 22 nets to route again
   [INFO DRT-0199]   Number of violations = 314.
   [INFO DRT-0199]   Number of violations = 107.
   [INFO DRT-0199]   Number of violations = 105.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed route                 1409 s
   eco: routing violations 0 before, 0 after
   eco: typical corner, 21778 clock pins, worst 51.89 ps at u_record_fifo/release_gray[1]$_SDFFE_PP0P_/CLK, 0 over 55.0 ps
   eco: after  slow  setup worst    17.99 ps      0 endpoints below zero
   eco: after  slow  hold  worst    17.61 ps      0 endpoints below zero
   eco: after  fast  setup worst   131.51 ps      0 endpoints below zero
   eco: after  fast  hold  worst   -12.91 ps     11 endpoints below zero
   eco: round 1 leaves a timing miss, so repair runs in round 2
   eco: 22 cells added or resized, 0 to move for the clock buffers
   eco: 45 nets to route again

As in run C7, the split's branch left a hold miss at FF, here 12.91 ps on
11 endpoints, and the second round inserted 21 hold buffers. Its route ran
at 12 threads in the same session as the first round's, and the kernel
killed the router at 46.9 GB after 60% of its first pass
(``oom_reaper: reaped process 29294 (openroad.bin)``), with 107
violations open at that point. The stage ended with exit 137 after
2,715 s.

5. ECO stage, third run: a session for each route
-------------------------------------------------

From commit 41f8be4 the stage runs as a series of OpenROAD sessions: in
each round an edit session measures its input with extracted parasitics
and edits the netlist, and a route session of its own, which holds no
timing data, routes the result. A last edit session measures the second
round's route and writes the stage's database. The stages before it held
their stamps. The first round repeated the second run's split exactly, and
each route started from about 4 GB and peaked under 45 GB of used memory
on the machine (run C8's second run had started its second route at
38.7 GB):

.. code-block:: text

   eco: after1 slow  setup worst    20.44 ps      0 endpoints below zero
   eco: after1 slow  hold  worst    17.61 ps      0 endpoints below zero
   eco: after1 fast  setup worst   134.56 ps      0 endpoints below zero
   eco: after1 fast  hold  worst   -12.91 ps     11 endpoints below zero
   eco: round 1 leaves a timing miss, so repair runs in round 2
   [INFO RSZ-0032] Inserted 21 hold buffers.
   eco: 45 nets to route again
   eco: detailed route                 1693 s
   eco: routing violations 0 before, 0 after
   eco: after2 slow  setup worst    21.15 ps      0 endpoints below zero
   eco: after2 slow  hold  worst    18.40 ps      0 endpoints below zero
   eco: after2 fast  setup worst   134.08 ps      0 endpoints below zero
   eco: after2 fast  hold  worst     2.50 ps      0 endpoints below zero
   eco: typical corner, 21778 clock pins, worst 51.89 ps at u_record_fifo/release_gray[1]$_SDFFE_PP0P_/CLK, 0 over 55.0 ps

The stage took 4,811 s, the final stage 426 s, and every hand-off view
built and passed its read-back check.

6. Sign-off of the third run: static drop
-----------------------------------------

``signoff run --record`` on that final database failed one check of 29:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 997 s
           fail drop/VDD: 1.0625 % (at most 1), 6.69 mV at clkload35 (144.612, 156.87)
   figures: ... power_mw=190.27 ... setup_slack_ns=0.020806 hold_slack_ns=0.002502 ...
   SIGNOFF FAIL pcie_rx_tile (not signed off): 26 passed; failed: ir; ...

VSS read 0.80% (5.04 mV). The drop over 1% covered 2 um at the west end
of one VDD rail, rows 572 and 573, which start at x = 143.4 um beside record
RAM slice 5. The core grid's M5 straps stop at the RAM's halo, so that rail
reaches its first strap pair at x = 148.4 um. The tree's dummy load
clkload35, a CKINVDCx20 on clknet_6_52_0_core_clock_regs, drew 10.2 uW
there at x = 144.6 um; the logic cells on the same 5 um of rail drew about
2 uW together. The rail's west end read 1.7 mV below the rail at its strap
pair (623.3 against 625.0 mV). The
flow moves every cell that drives a clock net under a strap pair after the
clock tree, but leaves the dummy loads, on the assumption that they draw
little; the 96 dummy loads of this database include 16 CKINVDCx20 and
10 BUFx24. The next point over 0.95% was the VDD pin of deskew RAM 7
(6.13 mV, 0.97%), which rests on the RAM's stated power.

The clock report, scan flush and four-state simulation of this database
were not run; the fourth run replaced it.

7. ECO stage, fourth run: the dummy loads
-----------------------------------------

From commit 89ac738 the stage's first round also moves every dummy load of
the clock tree that can cover a strap pair and does not stand under one
under the nearest pair, as the flow places the clock drivers after the
tree (specification, section 9.3). In this database 66 dummy loads were
off a pair; 63 moved, and clkload77, clkload79 and clkload86 found no free
pair within four rows and stayed. The cells that they overlapped moved
with them:

.. code-block:: text

   eco: 66 clock dummy loads that can cover a strap pair stand off one
   eco: 2 cells added or resized, 143 to move for the clock buffers
   eco: 578 nets to route again

The first round's route went from 2,686 violations to 296 in two passes,
and the router then stopped on DRT-1231 at
gen_lane[6].u_front_end/u_descrambler_gen3/_793_/B, a pin that the stage
had not touched. The stage freed that net and routed again in the same
session, which had ended with the stopped pass's violations in the first
run; this route was stopped by hand at 1,524 violations, 70% through its
first pass.

8. ECO stage, fifth run: a route that stops starts again
--------------------------------------------------------

From commit 95f30db a route that DRT-1231 stops writes the net's name and
leaves its session, and flow.mk starts the route session again, which frees
the listed nets in the edited database before it routes (at most three
times a round). ECO_FREE_NETS now also names the lane 6 net. The first
round's edit repeated the fourth run's, and its routes went as follows:

.. code-block:: text

   route 1: 2,686 and 296 violations, then DRT-1231 at u_lane_merge/win_data[79]$_SDFFCE_PN0P_/SE (net18344)
   route 2: 2,705, 292, 241, 2 and 0 violations; detailed route 1,330 s

The second round then measured the first and repaired hold:

.. code-block:: text

   eco: after1 slow  setup worst    25.66 ps      0 endpoints below zero
   eco: after1 slow  hold  worst     6.97 ps      0 endpoints below zero
   eco: after1 fast  setup worst   135.51 ps      0 endpoints below zero
   eco: after1 fast  hold  worst   -15.24 ps      3 endpoints below zero
   eco: typical corner, 21778 clock pins, worst 51.71 ps at u_record_fifo/release_gray[1]$_SDFFE_PP0P_/CLK, 0 over 55.0 ps
   [INFO RSZ-0032] Inserted 20 hold buffers.
   eco: 43 nets to route again
   eco: round 2, route: 6, 6 and 0 violations; detailed route 1,650 s
   eco: after2 slow  setup worst    25.66 ps      0 endpoints below zero
   eco: after2 slow  hold  worst    18.63 ps      0 endpoints below zero
   eco: after2 fast  setup worst   135.51 ps      0 endpoints below zero
   eco: after2 fast  hold  worst     2.61 ps      0 endpoints below zero
   eco: 0 clock pins over 60.0 ps at the typical corner after the stage

The stage took 5,553 s with its stopped route, and each route session
peaked under 45 GB of used memory. Its FF hold figure (+2.61 ps, the
flow's extraction, RAM checks derated) is under the stage's 5 ps repair
margin; the stage ends after two rounds, and a figure above zero does not
start another.

9. Sign-off
-----------

On the fifth run's final database, ``signoff run --record`` ended with
SIGNOFF PASS (27 checks passed; lock, frozen, antenna, rebuilt, levels,
faults and record not applicable, lock because the clone had no locked
limits beside it), and wrote runs/signoff.csv:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1011 s
   figures: ... cell_area_um2=19226 wire_length_um=8.0786e+05 power_mw=190.26 period_ns=1 setup_slack_ns=0.025903 hold_slack_ns=0.002607 ...
   SIGNOFF PASS pcie_rx_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The static drop read 0.97% on VDD (6.13 mV, at the supply pin of deskew
RAM 7, which rests on the RAM's stated power) and 0.69% on VSS (4.34 mV);
the rail beside record RAM slice 5 read 4.9 mV. The worst hold endpoint
in both modes at FF is wdata_in[44] of record RAM slice 2, +2.6 ps against
its derated 55 ps check (an estimate), and func setup at SS is +25.9 ps.
The clock report passed at both corners (core_clk mean insertion 314.1 ps
at SS, skew 67.3 ps; 51 scheduled offsets from -15.3 to +21.5 ps), the
scan flush flushed the 16 chains (1,359 or 1,360 registers, 10 lockup
latches), and the four-state simulation passed. ``signoff run --release``
on the same database, from the project's root with the locked limits
beside it, ended with SIGNOFF PASS (29 checks passed; frozen, antenna,
rebuilt, levels and faults not applicable).
