.. ===========================================================================
.. C13.rst
.. ECO stage again on run C12's routed database, with far clock loads joined
.. to several near leaves
.. ===========================================================================

C13: Far clock loads joined to several near leaves
==================================================

Run C12's sign-off failed on clocks alone (runs/C12.rst, section 4). The
ECO stage was changed so that a far part of a clock leaf joins several
near leaves of the same tree when one lacks room, each taking up to two
loads more than the tree's fullest leaf as the stage found it, and so that
what stays on the leaf is split again while a pin that was over the limit
remains on it (flow/eco.tcl, near_leaves and split_clock_nets; commit
674727e). The stage and those after it ran again on run C12's routed
database, in the build that holds run C12, by ``make all JOBS=8``: the
stage stamps hash their inputs' content, so synthesis to detailed routing
stood as run C12 left them.

1. ECO stage
------------

The first round read the same figures as run C12's and split the two
clock nets over the limit:

.. code-block:: text

   eco: clock net clknet_leaf_145_core_clock_regs, 30 loads over 26.6 x 8.1 um, 13 over the limit: eco_clock_split0 (BUFx24_ASAP7_75t_SL) drives 13 of them
   eco: clock net clknet_leaf_36_fab_clock, 11 loads over 196.9 x 5.6 um, 8 over the limit: 4 of them join clknet_leaf_0_fab_clock (3), clknet_leaf_5_fab_clock (1), 110.3 um from their own driver
   eco: clock net clknet_leaf_36_fab_clock, 7 loads over 79.0 x 5.6 um, 8 over the limit: 6 of them join clknet_leaf_34_fab_clock (2), clknet_leaf_29_fab_clock (3), clknet_leaf_35_fab_clock (1), 85.7 um from their own driver

A first try of the change let the cap grow with each join, and put four of
the eastern loads on leaf 34 (35 loads); it was stopped in its edit round,
before any route, and the cap is now taken once per tree.

The route stopped once on DRT-1231 at the same unedited pin as in run C12
(u_framer/pipe_payload[2616]'s SI) and ran through without that net's
wires, with 0 violations after it (1,619 s). The second round measured:

.. code-block:: text

   eco: after1 slow  setup worst    32.87 ps      0 endpoints below zero
   eco: after1 slow  hold  worst    18.51 ps      0 endpoints below zero
   eco: after1 fast  setup worst   134.08 ps      0 endpoints below zero
   eco: after1 fast  hold  worst    -7.82 ps      3 endpoints below zero
   eco: typical corner, 22291 clock pins, worst 48.25 ps at u_framer/pipe_payload[436]$_DFF_P_/CLK, 0 over 55.0 ps

Every clock pin is now under the 55 ps target at the typical corner, where
run C12 left six at 63.0 to 64.7 ps. The joins left hold missed at FF by
7.8 ps at three endpoints, as run C12's split did at six, and round 2
repaired it (37 cells added or resized, 74 nets to route again).

2. State
--------

The session ended during round 2's route, so the run has no final
database: the round after it, which measures the repair, the final stage,
the views and sign-off did not run. Whether the joined fab_clk port
registers meet sign-off's port-skew bar is therefore not known; the ECO
stage does not measure port skew. ``make all`` in a tree of this commit or
later runs the stage again from run C12's routed database, or the flow
from synthesis in an empty build.
