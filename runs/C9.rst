.. ===========================================================================
.. C9.rst
.. Layout with exact counting, early lock and EIEOS mends
.. ===========================================================================

C9: Exact counting, lock at once, EIEOS data symbol
===================================================

The run laid out the RTL with three more changes against run C8's: every
event of a window added to its counter at once (release 1.1's counting,
ID release field 2), a rise of the lanes' lock acting on the alignment at
once while a fall still acts three cycles late, and no data symbol of an
8b/10b ordered set descrambled. It ran ``make signoff JOBS=8
SIGNOFF_ARGS=--record`` in a clean checkout of commit f152c9c with an empty
build folder, through every stage from synthesis, with ECO_FREE_NETS empty
since its names belong to one netlist.

The tree that holds the run differs from commit f152c9c in the bench, the
cases, the model and the documents, and in the design file's list of bench
runs, which went back to twelve. Synthesis reads the design file's list of
sources and not the bench list, but its stamp hashes the whole file, so a
``make`` in that tree would run the flow again from synthesis. A synthesis
of commit 4b1bba4 in a scratch folder gave a netlist (1_2_yosys.v) and
constraints byte for byte equal to run C9's.

1. Synthesis and floor plan
---------------------------

The netlist has 128,456 standard cells and the 16 RAMs, 1,957 fewer than
run C8's. The record builder lost 624 cells with the counting's backlogs,
and the register ring gained 167 for its wider steps; the lane front end
(901 fewer) and crc_check (552 fewer) came out of ABC smaller. The netlist
fills the frozen core to 57.1%:

.. code-block:: text

   die at 0.56             217.728 x 181.170 um
   die 215.568 x 179.820 um (1.199:1), margin 2.16 um
   utilization 18154.8 / (37074.0 - 5278.9) = 57.1%

2. Stages
---------

The stage times at 8 threads (12 for detailed routing) are listed below.

=====================  =========  ============================================
Stage                  Time (s)   Result
=====================  =========  ============================================
synthesis              348        128,472 cells with the 16 RAMs
floorplan              153        57.1% as defined
global placement       523
detailed placement     227
clock tree             447        setup +5.44 ps, hold +6.84 ps (estimated);
                                  913 of 913 clock drivers under strap pairs
global routing         1,185      no overflow, 1,038,941 um; setup +0.04 ps
                                  after repair (estimated), 866 hold buffers
detailed routing       3,271      0 violations after 7 passes, 803,131 um;
                                  44.9 GB peak
ECO                    4,393      0 violations after each route; setup and
                                  hold met (section 3)
final                  459
views                  about 400  every read-back check passes
signoff run            1,573      SIGNOFF FAIL on the port skew of one
                                  fab_clk register (section 4)
=====================  =========  ============================================

3. ECO stage
------------

On the routed database the stage read a setup miss at SS of 20.7 ps on 12
endpoints, all in the record FIFO's skid register, with the clock pins of
that register over the typical corner's slew limit:

.. code-block:: text

   eco: before slow  setup worst   -20.66 ps     12 endpoints below zero
   eco: before slow  hold  worst    16.35 ps      0 endpoints below zero
   eco: before fast  setup worst   110.55 ps      0 endpoints below zero
   eco: before fast  hold  worst     2.72 ps      0 endpoints below zero
   eco: typical corner, 21877 clock pins, worst 107.71 ps at u_record_fifo/skid_data[23]$_DFFE_PP_/CLK, 12 over 55.0 ps
   eco: clock net clknet_leaf_148_core_clock_regs, 30 loads over 26.2 x 8.6 um, 11 over the limit: eco_clock_split0 (BUFx24_ASAP7_75t_SL) drives 11 of them
   eco: clock net clknet_leaf_36_fab_clock, 11 loads over 147.4 x 1.6 um, 1 over the limit: eco_clock_split1 (BUFx24_ASAP7_75t_SL) drives 1 of them

The first round split the two leaves as in run C8, swapped 14 cells of
the skid register's paths to a faster threshold (the repair's estimate
went from -20.66 to +5.34 ps), added 16 hold buffers and 1 slew buffer,
and moved 62 of the 64 dummy loads that can cover a strap pair under one;
clkload95 and clkload97 found no free pair. Its route of 535 nets ran
without a stop on DRT-1231 (2,638, 376, 272, 13, 1, 1 and 0 violations,
1,526 s). The split left a hold miss at FF, as in runs C7 and C8, and the
second round added 41 hold buffers and routed 80 nets (94, 61, 61, 2, 2
and 0 violations, 1,433 s):

.. code-block:: text

   eco: after1 slow  setup worst     8.44 ps      0 endpoints below zero
   eco: after1 fast  hold  worst   -13.67 ps     15 endpoints below zero
   eco: typical corner, 21877 clock pins, worst 45.67 ps at gen_lane[3].u_front_end/input_data[5]$_DFF_P_/CLK, 0 over 55.0 ps
   [INFO RSZ-0032] Inserted 41 hold buffers.
   eco: after2 slow  setup worst     8.46 ps      0 endpoints below zero
   eco: after2 slow  hold  worst    17.13 ps      0 endpoints below zero
   eco: after2 fast  setup worst   118.56 ps      0 endpoints below zero
   eco: after2 fast  hold  worst     5.03 ps      0 endpoints below zero
   eco: 0 clock pins over 60.0 ps at the typical corner after the stage

The stage took 4,393 s, one pass of each round, and each route session
peaked under 44 GB of used memory on the machine (43.9 GB).

4. Sign-off
-----------

The whole sign-off run of the clone, ``signoff run --record``, failed the
function checks because the clone's design file listed fourteen bench
runs, two more than the design check allows and without their cases, and
failed clocks on one register. The tree that holds the run lists twelve
runs, and ``signoff run --record`` from it on the same database passed
every function check (bench, coverage 99.1% of lines and 97.6% of
branches, mutants 30 of 30 and 19 of 20, gate-level simulation,
equivalence) and every layout check but one:

.. code-block:: text

   FAIL  clocks       18 of 19 items passed
         fail port_skew/func/SS/fab_clk: 0.047095 ns (at most 0.04545), u_record_fifo/skid_data[23]$_DFFE_PP_/CLK at 0.2263, mean 0.1792; 1 of 1030 port registers over

The same register reads 44.9 ps at TT and 43.4 ps at FF, under the bar. The
clock tree stage put skid_data[23], at x = 14.9 um on the north edge, on
the leaf clknet_leaf_36_fab_clock, whose driver and ten other loads lie
between x = 147.5 and 162.3 um. Its clock pin was over the typical
corner's slew limit (107.7 ps), so the ECO stage's split gave it a
BUFx24 of its own, placed beside it at x = 12.5 um and fed from the leaf
driver's input net, clknet_2_2__leaf_fab_clock. That net's driver and
its other loads lie between x = 115 and 202 um, so the buffer hangs on
about 140 um of clock wire and the register's clock arrives 47 ps after
the port registers' mean. In run C8 the same split drove two loads and
the check passed. Joining such a far load to a near leaf of its own clock,
in the ECO stage or at the clock tree, would mend it. That needs the ECO
stage and everything after it, about two hours here, and was not run; the
miss stands in signoff/pending, whose row was written after this sign-off
run had started, so the run ended with SIGNOFF FAIL (27 checks passed).

The other figures of the run (the tree's report and the clock report):

================================  ============================================
Item                              Run C9
================================  ============================================
func setup, SS                    +8.0 ps, rec_ready to skid_data[306]
func hold, FF                     +5.0 ps, inside the framer
shift hold, FF                    +5.2 ps
IR drop                           0.97% VDD (6.13 mV at deskew RAM 7's pin),
                                  0.69% VSS (4.34 mV), estimates
clock-pin slew, TT                45.7 ps (bar 60 ps)
core_clk insertion, SS            mean 314.5 ps, skew 58.5 ps
scheduled offsets                 51 pins, -11.0 to +37.5 ps at SS, -16.0 to
                                  +38.3 ps at FF
hold buffers                      9,185, 3.51% of standard-cell area
SLVT                              21.1% of cells
standard cells                    135,323, 19,062.4 um2, 59.95% utilization
lvs                               0 of 136,631 nets open, 0 shorts
power                             190.5 mW on the workload (estimate)
================================  ============================================

The clock report passed at both corners, the scan flush flushed the 16
chains (1,365 or 1,366 registers, 10 lockup latches) in 1,466 cycles, and
the four-state simulation passed. The model check passed with the input
setup difference at +38.0 ps of its 40 ps tolerance. ``signoff run
--release`` was not run, since the run does not sign off.

Run C10 took this run's routed database through the ECO stage again with
the far load joined to a near leaf, and signs off (runs/C10.rst).
