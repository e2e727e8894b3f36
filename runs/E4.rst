.. ===========================================================================
.. E4.rst
.. Release 1.1 ECO: slew sized on placement estimates, clock wires held
.. ===========================================================================

E4: Release 1.1 ECO with its slew mended, and its sign-off
==========================================================

Run E3's whole ECO sign-off failed on crossings and on slew (runs/E3.rst).
Run E4 is the ECO stage with these changes (ECO scripts of commit
79ed7a6; specification, section 11.2):

- *Slew.* The 84 pins over the limit in E3 lie on 42 new increment nets,
  each about 140 um from a count module (u_record_builder/u_*_count) to the
  register ring, each driven by an INVx1 (u_*_count/eco11__13_ to
  __18_), with its sink, an AND2x2 of the ring, at x = 36 to 40 um. On
  E3's own extraction, sizing each driver was enough: INVx8 brought the
  worst to 296 ps (lcrc_error_inc[4]) and INVx4 to 321 ps. The repair
  session now times the changed nets on placement estimates after the hold
  and setup repair on the extraction, sizes a driver up to meet 60% of the
  limit, and buffers only a net over 80%. Trials of the repair session on
  E3's placed database: with one 20% margin for both, the estimates chose
  INVx2 and INVx3, which E3's extraction puts at 232 to 385 ps; with 40%
  for both, buffering took 65 nets (105 buffers), most of them register
  outputs at 196 to 208 ps estimated that E3's extraction does not put
  near the limit; with 40% and 20% as committed, 42 drivers sized and 12
  buffers on 6 nets.
- *Clock wires.* 26 clock nets whose pins had not changed were routed
  again in E3, the clock roots among them (clknet_0_ring_clock and
  ring_clock too). Their non-default rule doubles the spacing (the width
  stays the default) everywhere but at the tapers near their pins, and
  the detailed router reads a kept wire at the default width; most likely
  it took the tapers for spacing faults (its reasons were not traced in
  the router). The route now types every kept clock wire
  FIXED, which the router takes as an obstacle, and writes each back
  afterwards exactly as recorded, after checking that its geometry did
  not change (eco/fixed_wires.tcl). On release 1.0's database the round
  trip of all 923 clock wires gives a DEF identical to the release's, and
  ``make eco-fixed-wires-case`` shows the check naming a held wire whose
  point was moved (exit 0 when the one moved wire is named, 1 otherwise;
  run on release 1.0's database: ``moved_point: the moved wire was named``).
- *Crossings.* The kept chain ends' data inputs tied low, committed after
  E3 and run here through the whole stage for the first time.
- *New registers* take the clock net of a peer that clocks no chain's
  first or last register (none of the 28 needed the exception).

The first attempt at this run was stopped: its detailed route was killed
for memory at the start of its first pass, because a dry run of ``make
signoff`` (``make -n``) started both sign-off runs beside it (recipes that
call ``$(MAKE)`` run under ``-n``), and it wrote the ECO stage's stamp
without the stage having run. The stamp was removed and the stage run
again whole; the figures below are that run's. Of the two sign-off runs
so started, release 1.1's ran on run E3's database and was killed for
memory; release 1.0's ran whole on its unchanged database (run C7) from
03:11 to 03:35 UTC and ended with ``SIGNOFF PASS pcie_rx_tile: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``, setup
+8.481 ps and hold +5.047 ps. Its report folder was emptied by the next
run into it (section 2); the verdict above was read from its log before.

1. Stage
--------

.. code-block:: text

   eco11: registers removed 54, kept as chain ends 2, added 28, next state changed 160
   eco11: cells added 840, removed 1176, nets reused at the cone boundary 208, nets destroyed 1176
   eco11: nets whose pins changed 1446
   eco11: slew on placement estimates: target 192 ps, 42 drivers sized, 15 nets left to buffering
   [INFO RSZ-0038] Inserted 12 buffers in 6 nets.
   eco11: repair added 48 cells and resized 44
   eco11: route nets without wires 1533
   eco11: route wires held FIXED 897, not held (junctions) 0
   eco11: route detailed route           2035 s
   eco11: route held wires written back 897, changed by the router 0
   eco11: route router violations 0
   eco11: after   slow  setup worst     9.23 ps      0 endpoints below zero
   eco11: after   fast  hold  worst     5.05 ps      0 endpoints below zero
   eco11: step 5_4_eco_repair       286 s  peak   4.04 GB
   eco11: step 5_4_eco_route       2076 s  peak  40.81 GB
   eco11: stage 3607 s (60.1 min), peak memory 40.81 GB

Of the 15 nets left to buffering at 192 ps, 12 are count-module register
outputs (SDFHx1, which the flow does not size) and three increment nets
that INVx13 left at 196 to 225 ps estimated; the buffering at 256 ps took
6 nets. "resized 44" counts the repair's size changes, 43 of them on
imported cells, which are added cells for the release's database. The
route ran once, with the 38 nets around u_framer/pipe_payload[2611]/SI
cleared before it, and ended without violations after 2,035 s at 40.81 GB
of the machine's 47. None of the 897 held clock wires changed.

2. Sign-off
-----------

``signoff run signoff/pcie_rx_tile_eco.toml --only
frozen,crossings,electrical,goals,equiv`` (its own --out): frozen, equiv
pass; crossings and electrical pass in every item, and fail only on their
pending rows, which then had nothing left to hold (so the rows were
removed); goals: cells added 888, removed 1,176, resized 1, nets routed
again 2,745 (E3: 2,776), all within their bounds. The worst slew is now
release 1.0's own, 287 ps at u_framer/mark_marks[134]/D (SS), and the
largest total memory of the five checks was 15.9 GB.

The whole run was then started by ``make signoff`` with the two sign-off
runs side by side (release 1.0 at 8 jobs, release 1.1 at 7). Before it was
stopped to free the machine for run E5, release 1.1's run had passed 17
checks and failed lvs:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 580 s
           fail shorts: 1 shorts: clknet_4_7_0_ring_clock to net17089

and the routing check's tile 17 found the same short on M2 at
(5.827, 92.376) to (5.927, 92.394) um. net17089 is a scan-enable net, and
the new register u_register_ring/dllp_crc_step[3], placed at
(4.698, 92.340) um, has its SE pin on it with an M2 shape. The held clock
wire of clknet_4_7_0_ring_clock crosses that cell on M2 at y = 92.385 um;
run E3's router had routed that clock net again, which hid the conflict.
With both the held wire and the cell's pin fixed, the router neither
moved them nor reported the short. The route now leaves free every kept
clock wire that comes within 0.2 um of an added or resized cell on M1 to
M3 (48 of 897 on E4's repaired database, ring_clock and
clknet_0_ring_clock among them), and run E5 is the stage with that change.

The side-by-side pair peaked at 46.1 GB of used memory (sampled every
10 s) of the machine's 47, so ``make signoff`` keeps the two runs one
after the other unless SIDE_BY_SIDE=1 is given. Release 1.0's run, killed
with it, had passed its 22 checks by then.

3. Own checks
-------------

None was run on run E4's database, which lvs fails.
