.. ===========================================================================
.. E5.rst
.. Release 1.1 ECO: clock wires over changed cells left free; its sign-off
.. ===========================================================================

E5: Release 1.1 ECO and its sign-off
====================================

Run E4 mended the slew and the crossing, but a held clock wire shorted the
M2 SE pin of a new register under it (runs/E4.rst). Run E5 is the ECO
stage with one change: a kept clock wire that comes within 0.2 um of a
cell that the import or the repair added or resized, on M1 to M3, is not
held FIXED and may be routed again (specification, section 11.2). The
ECO scripts are those of commit 06c81c7 (a later commit changes only a
comment in eco/fixed_wires.tcl); the import, repair and router settings
are E4's.

1. Stage
--------

.. code-block:: text

   eco11: registers removed 54, kept as chain ends 2, added 28, next state changed 160
   eco11: cells added 840, removed 1176, nets reused at the cone boundary 208, nets destroyed 1176
   eco11: slew on placement estimates: target 192 ps, 42 drivers sized, 15 nets left to buffering
   eco11: repair added 48 cells and resized 44
   eco11: route nets without wires 1533
   eco11: route cells added or resized 932
   eco11: route wires held FIXED 849, not held (over changed cells) 48, not held (junctions) 0
   eco11: route detailed route           1790 s
   eco11: route held wires written back 849, changed by the router 0
   eco11: route router violations 0
   eco11: after   slow  setup worst     9.23 ps      0 endpoints below zero
   eco11: after   fast  hold  worst     5.05 ps      0 endpoints below zero
   eco11: stage 3251 s (54.2 min), peak memory 39.83 GB

The 48 clock wires left free include the ring clock's roots (ring_clock,
clknet_0_ring_clock) and 10 of its clknet_4 nets, which pass over new or
sized cells. Of the nets whose pins did not change, the router routed 82
again (E3: 123), four of them clock nets: ring_clock, clknet_0_ring_clock,
clknet_4_7_0_ring_clock and clknet_leaf_21_core_clock_regs (E3: 30),
counted from the DEF of the two databases that the frozen check writes.

2. Sign-off
-----------

``signoff run signoff/pcie_rx_tile_eco.toml --record -j 8`` (signoff
1.6d), with the ECO's views built beside it, took 27 min 18 s
(06:36:40 to 07:03:58 UTC) and at most 30.7 GB of used memory on the
machine (sampled every 10 s, the views included):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 357 s
           note: clock_tree: frozen.except allows 82 changes
           note: placement: frozen.except allows 1176 changes
   PASS  equiv        6 of 6 items passed, 454 s
   PASS  electrical   13 of 13 items passed, 471 s
   PASS  crossings    7 of 7 items passed, 488 s
   PASS  lvs          7 of 7 items passed, 525 s
   PASS  drc          3 of 3 items passed, 1187 s
           note: the deck ran on 80 of the die's 396 windows; --seed draws others
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS pcie_rx_tile-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=18577 wire_length_um=7.7514e+05 power_mw=189.8 period_ns=1
            setup_slack_ns=0.008481 hold_slack_ns=0.005047 timed_endpoints=90052 ...

Goals: cells added 888 (at most 1,700), removed 1,176 (at most 1,800),
resized 1 (at most 100), nets routed again 2,749 (at most 2,800), func
setup +8.481 ps at SS (at least +3.5), func hold +5.047 ps at FF (at least
+3.0). The figures are in runs/signoff.csv (``--record``).

``signoff run signoff/pcie_rx_tile_eco.toml --release -j 7`` (the
release bars, with nothing pending) then ran beside CI, from 07:06 to
07:38 UTC, and ended with ``SIGNOFF PASS pcie_rx_tile-eco: 30 passed;
not applicable: antenna, rebuilt, levels, faults``, the record check
comparing the figures with runs/signoff.csv.

3. Own checks
-------------

On run E5's database:

- ``make eco-clock-report`` (sign-off's parasitics): clock_report PASS at
  both corners; core_clk skew among unscheduled registers 48.9 ps at SS
  (release 1.0: 48.9 ps), 8,111 hold buffers, 51 scheduled offsets
  written.
- ``make eco-scan-flush``: ``scan_flush: PASS 16 chains flushed in 1457
  cycles``.
- ``make eco-fourstate`` (patched RTL): FOURSTATE PASS, and its bad cases
  (fab and ring resets skipped) fail as intended.
- ``make eco-views``: every view built and read back (check_abstract
  PASS, both corners' models and both modes' constraints checked). The
  model run warns 16 times (STA-1650) that the SPEF's net
  tie_u_record_builder/u_lcrc_count/eco11_backlog[2] is not found: the
  import named the two tie nets with the register's hierarchical name,
  a slash included, at the top level, and the SPEF reader takes the
  slash for a hierarchy. Those two nets (a TIELOx1 to a kept chain end's
  D pin) are timed without their wire.
- ``make views-compare``: FAIL, 67 differences (E3: 77). The ring clock's
  tree path and the ring input arcs still move by 1.0 to 1.5 ps, since the
  ring clock's roots were left free over changed cells; scan_in[11] to
  [13] setup arcs by -2.9 to +4.1 ps at SS, scan_out[4], [7], [8]
  clock-to-output by +2.8 to +9.1 ps, scan_out[11]'s capacitance 9.7 to
  0.47 fF, and three ring outputs' capacitance by 0.01 to 0.03 fF
  (integration notes, section 10).

4. Before and after
-------------------

=====================  ==============  ==============  ==============  =================
Figure                 Release 1.0     Run E3          Run E5          Goal
=====================  ==============  ==============  ==============  =================
func setup, SS         +8.48 ps        +8.48 ps        +8.48 ps        at least +3.5 ps
func hold, FF          +5.05 ps        +5.05 ps        +5.05 ps        at least +3.0 ps
cells added            --              874             888             at most 1,700
cells removed          --              1,176           1,176           at most 1,800
cells resized          --              1               1               at most 100
nets routed again      --              2,776           2,749           at most 2,800
crossings              pass            fail            pass            --
electrical             pass            fail (slew)     pass            --
lvs                    pass            pass            pass            --
whole sign-off         PASS (29)       FAIL (27)       PASS (29)       SIGNOFF PASS
boundary (views)       --              77 diffs        67 diffs        none
wire length            764,720 um      775,162 um      775,139 um      --
=====================  ==============  ==============  ==============  =================
