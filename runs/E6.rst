.. ===========================================================================
.. E6.rst
.. Release 1.1 ECO: shape test for held clock wires, port reads, clock loads
.. ===========================================================================

E6: Release 1.1 ECO and its sign-off, in a clean-checkout make signoff
======================================================================

Run E5 passed its whole sign-off, but ``make views-compare`` found 67
differences between the two releases' models (runs/E5.rst). Run E6 is
the ECO stage with three changes aimed at the boundary (ECO scripts of
commits fb9bc4c and af034f1; specification, section 11):

- *Held clock wires.* A kept clock wire is left free only where its drawn
  shapes come within the layer's minimum spacing of a changed cell's pin
  or obstruction, instead of within 0.2 um of its box. In E5 the box test
  left the ring clock's roots free, and the router rerouted ring_clock
  (4.44 to 5.50 fF), which moved the ring ports' arcs by 1.0 to 1.5 ps.
- *Port reads.* A new load of a released net that reaches an output port
  through buffers reads the net past those buffers. E5 put a buffer on
  address_byte[3]'s output, the last register of chain 8, and scan_out[8]
  came 9 ps later at SS.
- *Clock loads.* A removed register whose clock net also clocks a chain's
  first or last register stays as a load of that net, out of its chain,
  with its data and scan inputs tied low and its output open. E5 removed
  11 loads from each of two such leaves (30 to 19 sinks), whose chain
  ends' clock then came 3 to 4 ps early and moved scan_in[11] and [12].
  The tie cells are now named inside their register's module: E5's names
  held a slash at the top level, which the views' SPEF reader took for a
  hierarchy (STA-1650, 16 warnings).

A first start of the stage with commit fb9bc4c alone was stopped at
placement to add the clock loads. A second start with commit af034f1
reached the final stage with the figures below and was lost with its
machine before the final stage ended. The run recorded here is a clean
checkout of commit af034f1 with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS=--release``: it rebuilt release
1.0, ran the ECO stage on its final database, both releases' views, both
sign-off runs and every own check (section 5 gives its time).

1. Stage
--------

.. code-block:: text

   eco11: registers removed 30, kept as chain ends 2, kept as clock loads 24, added 28, next state changed 160
   eco11: import reads of port nets past their buffers 1, on a port's path 0
   eco11: cells added 864, removed 1152, nets reused at the cone boundary 208, nets destroyed 1176
   eco11: slew on placement estimates: target 192 ps, 42 drivers sized, 16 nets left to buffering
   eco11: repair added 50 cells and resized 44
   eco11: route nets without wires 1555
   eco11: route cells added or resized 958
   eco11: route wires held FIXED 899, not held (over changed cells) 1, not held (junctions) 0
   eco11: route detailed route           1680 s
   eco11: route held wires written back 899, changed by the router 0
   eco11: route router violations 0
   eco11: after   slow  setup worst     9.23 ps      0 endpoints below zero
   eco11: after   fast  hold  worst     5.05 ps      0 endpoints below zero
   eco11: stage 3004 s (50.1 min), peak memory 40.10 GB

The one clock wire left free is clknet_4_7_0_ring_clock (E5: 48, the
ring clock's roots among them). The import read scan_out[8]'s net at
u_register_ring/net16854, which reaches no port. The second start of the
stage gave the same lines up to its detailed route (1,544 s there).

2. Sign-off
-----------

``signoff run signoff/pcie_rx_tile_eco.toml --release -j 8`` (signoff
1.6d; the release bars, nothing pending under signoff's own checks),
from 14:13:31 to 14:35:48 UTC, after release 1.0's run:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 296 s
           note: clock_tree: frozen.except allows 58 changes
           note: placement: frozen.except allows 1152 changes
   PASS  equiv        6 of 6 items passed, 329 s
   PASS  electrical   13 of 13 items passed, 422 s
   PASS  drc          3 of 3 items passed, 1166 s
           note: the deck ran on 80 of the die's 396 windows; --seed draws others
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=18587 wire_length_um=7.753e+05 power_mw=189.83 period_ns=1
            setup_slack_ns=0.008481 hold_slack_ns=0.005047 timed_endpoints=90052 ...
   SIGNOFF PASS pcie_rx_tile-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Goals: cells added 914 (at most 1,700), removed 1,152 (at most 1,800),
resized 1 (at most 100), nets routed again 2,770 (at most 2,800), func
setup +8.481 ps at SS (at least +3.5), func hold +5.047 ps at FF (at least
+3.0). The record check compared the figures with runs/signoff.csv, which
holds run E5's, and found them within its 2%. The lock check had nothing
to compare in the clean checkout, which lies outside the project's
folder.

Release 1.0's run in the same ``make signoff`` (``--release``) ended with
``SIGNOFF PASS pcie_rx_tile: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``, its figures those of run C7 (setup
+8.481 ps, hold +5.047 ps, 764,720 um).

3. Own checks
-------------

- ``make clock-report`` and ``make eco-clock-report``: clock_report PASS
  at both corners for both releases, 51 scheduled offsets each; release
  1.0's report rewrote doc/skew_table.rst in the clean checkout without a
  change.
- ``make scan-flush`` (release 1.0): ``scan_flush: PASS 16 chains flushed
  in 1458 cycles``.
- ``make eco-scan-flush``: FAIL in the clean run, ``24 scan flops are on
  no chain``: the flush required every scan flop on a chain, and the 24
  clock loads are out of their chains by design. The flush now takes a
  list of flops allowed off chain, which ``make eco-scan-flush`` draws from
  the import's log, and accepts a listed flop only with its D and SI pins
  driven by a tie-low cell alone and no output reaching a pin or port
  (``make scan-flush-case`` shows a listed flop that drives a buffer
  failing). On E6's database it then gave ``off chain: 24 listed scan
  flops, each with D and SI tied low and its outputs open`` and
  ``scan_flush: PASS 16 chains flushed in 1457 cycles``.
- ``make fourstate`` and ``make eco-fourstate``: FOURSTATE PASS, and the
  bad cases fail as intended.
- ``make eco-views``: every view built and read back. The model runs give
  no STA-1650 warning (E5: 16), so the tie nets are timed with their wire.
- ``make views-compare``: FAIL, 59 differences (E5: 67, E3: 77):

=======================  ==============================  ====================================
Pins                     Change (E6)                     Cause
=======================  ==============================  ====================================
scan_out[11]             capacitance 9.66 to 0.47 fF      six functional loads of its port
                         (SS)                            buffer are removed with the ECRC
                                                         backlog logic
ring_clk, ring_in_*,     tree path +1.05 to +1.51 ps;    not traced; the ring clock's roots
ring_rst_n               input arcs 1.28 to 1.35 ps      were held, and one of its nets
                                                         (clknet_4_7_0_ring_clock) was free
scan_in[13]              setup -1.4 to -2.9 ps           coupling: in E5 a neighbour net
                                                         (u_ecrc_count/_005_) was rerouted
                                                         away from the port net (6.91 to
                                                         6.21 fF); not traced again in E6
scan_out[4], [7]         clock-to-output +2.5 to         coupling with new increment nets
                         +6.5 ps                         beside the port nets (E5 trace of
                                                         scan_out[4]), and the ring clock
ring_out_data[0], [5],   capacitance +0.01 to +0.02 fF   not traced in E6; in E5 a new
[6]                                                      parallel neighbour of
                                                         ring_out_valid
=======================  ==============================  ====================================

scan_in[11] and [12], scan_out[8] and ring_out_valid no longer differ.
This is the third attempt at an unchanged boundary (E4 held every kept
clock wire, E5 freed those near changed cells, E6 the three changes
above); the comparison stays open in signoff/pending with this figure.

4. Before and after
-------------------

=====================  ==============  ==============  ==============  =================
Figure                 Release 1.0     Run E5          Run E6          Goal
=====================  ==============  ==============  ==============  =================
func setup, SS         +8.48 ps        +8.48 ps        +8.48 ps        at least +3.5 ps
func hold, FF          +5.05 ps        +5.05 ps        +5.05 ps        at least +3.0 ps
cells added            --              888             914             at most 1,700
cells removed          --              1,176           1,152           at most 1,800
cells resized          --              1               1               at most 100
nets routed again      --              2,749           2,770           at most 2,800
clock wires left free  --              48              1               --
whole sign-off         PASS (29)       PASS (29)       PASS (29)       SIGNOFF PASS
boundary (views)       --              67 diffs        59 diffs        none
wire length            764,720 um      775,139 um      775,300 um      --
=====================  ==============  ==============  ==============  =================

5. Clean-checkout make signoff
------------------------------

From 10:34:14 to 14:49:22 UTC, 4 h 15 min 8 s, at 8 jobs, the two
sign-off runs one after the other. Release 1.0's flow to its final
database took 2 h 1 min (synthesis 226 s, global placement 298,
clock tree 300, global routing 906, detailed routing 2,183, its ECO stage
2,880), its views about 10 min, the release 1.1 ECO stage 3,004 s and its
views about 8 min, release 1.0's sign-off run about 23 min (its longest
check 1,372 s), release 1.1's 22 min (1,324 s), and the own checks of
both releases 13.5 min. The make ended with exit 2, from the ECO's scan
flush (mended since, above) and the views comparison. Used memory,
sampled every 10 s, peaked at 47,022 MB at 12:29:29, during release
1.0's own ECO stage (its detailed route), within 1 GB of the machine's
47 GB; the release 1.1 ECO stage peaked at 40.1 GB.
