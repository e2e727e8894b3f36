.. ===========================================================================
.. C11.rst
.. Layout with the SKP flag of every lane
.. ===========================================================================

C11: SKP flag of every lane
===========================

The run laid out the RTL with one change against run C9's: every lane's
deskew keeps the map of its SKP rows, and the lane merge ends the window
before a row in which any lane in use carries a SKP ordered set. Before it
only lane 0's map existed, so a SKP set missing on physical lane 0 while
the other lanes carried theirs let the marker row into the window being
filled, and the deskew error that the row raised discarded that window
with it (interface specification, sections 6, 7.3 and 8).

It ran ``make all JOBS=8`` at commit e45e931 with an empty build folder,
through every stage from synthesis, with ECO_FREE_NETS empty. The commits
after it change the bench, the cases, the model and the documents, none of
which a flow stage reads, so ``make`` in the tree that holds this record
finds every stage up to date. Sign-off, the clock report, the scan flush
and the four-state simulation ran from that tree.

1. Synthesis and floor plan
---------------------------

The netlist has 131,901 standard cells and the 16 RAMs, 3,445 more than
run C9's. Nearly all of them are the seven new SKP maps: lane_deskew grew
from 4,475 to 7,464 cells and from 689 to 1,144 registers (specification,
section 3.4). The netlist fills the frozen core to 58.5%:

.. code-block:: text

   die at 0.56             219.888 x 183.060 um
   die 215.568 x 179.820 um (1.199:1), margin 2.16 um
   utilization 18592.0 / (37074.0 - 5278.9) = 58.5%

2. Stages
---------

The stage times at 8 threads (12 for detailed routing) are listed below.

=====================  =========  ============================================
Stage                  Time (s)   Result
=====================  =========  ============================================
synthesis              355        131,917 cells with the 16 RAMs
floorplan              122        58.5% as defined
global placement       523
detailed placement     215        core_clk +109.3 ps with ideal clocks, from
                                  lane 7's SKP flag to the framer
clock tree             492        setup +0.68 ps, hold +9.08 ps (estimated);
                                  924 of 924 clock drivers under strap pairs;
                                  8,023 hold buffers
global routing         1,019      no overflow, 1,056,703 um; setup -2.2 ps
                                  at one rec_data endpoint after repair
                                  (estimated), 730 hold buffers
detailed routing       3,401      0 violations after 6 passes, 810,127 um;
                                  44.3 GB peak in the router's count
ECO                    4,653      0 violations after the route; setup and
                                  hold met (section 3)
final                  426
views                  about 700  every read-back check passes
signoff run --record   2,000      SIGNOFF PASS, figures recorded in
                                  runs/signoff.csv (section 4); wall clock,
                                  to the nearest minute or so
signoff run --release  2,150      SIGNOFF PASS, release bars, pending list
                                  empty (section 4); wall clock
=====================  =========  ============================================

3. ECO stage
------------

On the routed database the stage read a setup miss at SS of 0.6 ps on one
endpoint and three clock pins over the typical corner's slew limit, on the
fab_clk leaf that the clock tree had stretched along the north edge. The
three far loads joined the leaf whose driver stands near them, with no
split buffer:

.. code-block:: text

   eco: before slow  setup worst    -0.61 ps      1 endpoints below zero
   eco: before fast  hold  worst     4.17 ps      0 endpoints below zero
   eco: typical corner, 22264 clock pins, worst 89.00 ps at u_record_fifo/skid_data[22]$_DFFE_PP_/CLK, 3 over 55.0 ps
   eco: clock net clknet_leaf_36_fab_clock, 11 loads over 188.9 x 5.9 um, 3 over the limit: 3 of them join clknet_leaf_8_fab_clock, 135.3 um from their own driver

The round changed 6 cells, moved 161 cells for the clock buffers and the
dummy loads, and routed 615 nets again. The router stopped twice on
DRT-1231, at the SE pins of gen_lane[6].u_front_end/u_symbol_aligner/code[5]
and u_framer/pipe_decode[1579], neither of them edited; each time the route
started again from the edited database with the stopped net's wires
removed, and the third attempt ran through (2,872, 362, 253, 11 and 0
violations, 1,493 s). The second round measured and found nothing to mend:

.. code-block:: text

   eco: after1 slow  setup worst     1.39 ps      0 endpoints below zero
   eco: after1 slow  hold  worst    15.46 ps      0 endpoints below zero
   eco: after1 fast  setup worst   105.89 ps      0 endpoints below zero
   eco: after1 fast  hold  worst     4.02 ps      0 endpoints below zero
   eco: 0 clock pins over 60.0 ps at the typical corner after the stage

Of the 72 dummy loads that could cover a strap pair and stood off one, 68
moved under one; clkload78, clkload91, clkload92 and clkload95 found no
free pair.

4. Sign-off
-----------

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` from the tree that holds this
record ran the whole sign-off on run C11's final database and recorded its
figures; ``signoff run --release`` then ran on the same database with an
empty pending list:

.. code-block:: text

   pass port_skew/func/SS/fab_clk: 0.014262 ns (at most 0.04545), u_record_fifo/rec_data[76]$_DFFE_PN_/CLK at 0.1924, mean 0.1781; 0 of 1030 port registers over
   pass setup/func/SS: 0.001306 ns (at least 0), rec_ready to u_record_fifo/rec_data[409]$_DFFE_PN_/D
   SIGNOFF PASS pcie_rx_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pcie_rx_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the run (sign-off and the clock report):

================================  ============================================
Item                              Run C11
================================  ============================================
func setup, SS                    +1.3 ps, rec_ready to rec_data[409]
func hold, FF                     +4.0 ps, timebase capture to the register
                                  ring's scan input
shift hold, FF                    +4.0 ps, the same path
port skew, SS                     fab_clk 14.3 ps (bar 45.45), core_clk
                                  13.5 ps (bar 50)
IR drop                           0.86% VDD (5.42 mV at deskew RAM 7's pin),
                                  0.79% VSS (5.00 mV), estimates
clock-pin slew, TT                52.3 ps (bar 60 ps)
core_clk insertion, SS            mean 317.3 ps, skew 70.9 ps (bar 80)
fab_clk insertion, SS             mean 178.1 ps, skew 35.9 ps
scheduled offsets                 51 pins, -10.3 to +24.0 ps at SS, -15.1 to
                                  +24.5 ps at FF
hold buffers                      8,757, 3.28% of standard-cell area
SLVT                              21.2% of cells
standard cells                    138,295, 19,454.3 um2, 61.19% utilization
lvs                               0 of 139,603 nets open, 0 shorts
power                             191.2 mW on the workload (estimate)
================================  ============================================

Bench, coverage (99.1% of lines, 97.6% of branches), mutants (30 of 30 and
19 of 20, the known survivor spare_load), gate-level simulation,
equivalence, drc on the 80 sampled windows, ir and slack all passed. The
clock report passed at both corners, the scan flush flushed the 16 chains
(1,389 or 1,390 registers, 12 lockup latches) in 1,490 cycles, and the
four-state simulation passed. The model check passed with the input setup
difference at +38.2 ps of its 40 ps tolerance. In the pin table the ring's
20 pins on the west edge lie 1.68 um further north than in run C10.

The setup margin of 1.3 ps is the smallest of the project's signed-off
runs; the path is rec_ready, an input with a 500 ps budget from the top,
into the record FIFO's output register, as in runs C9 and C10.
