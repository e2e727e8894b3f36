.. ===========================================================================
.. README.rst
.. Table of the project's runs
.. ===========================================================================

####
Runs
####

Every run that decided something is listed below, failed ones too, with a
short record of its own. Function runs are ``signoff run --only`` on the
RTL. Placement runs are the flow through detailed placement at the SS
corner with ideal clocks, scan registers, 5% derates and 30 ps of setup
uncertainty. Slack figures are worst slack in ps; hold, global-route
overflow and DRC are not measured before the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - F1
     - function checks
     - --
     - --
     - --
     - --
     - --
     - --
     - F1.rst
   * - F2
     - function checks
     - --
     - --
     - --
     - --
     - --
     - --
     - F2.rst
   * - P1
     - detailed placement
     - fab_clk -7.4
     - -73.2
     - not run
     - not run
     - not run
     - 20,485 synthesized
     - P1.rst
   * - P2
     - detailed placement
     - 0 (core_clk +126.5, fab_clk +11.9)
     - 0
     - not run
     - not run
     - not run
     - 17,770 at scan area
     - P2.rst
   * - C1
     - global route, no routed database
     - fab_clk -113, ts_clk -294 (SS, estimated)
     - -1,269
     - -75 (FF), 553 endpoints
     - 0
     - not run
     - 19,576 with 6.6% hold buffers
     - C1.rst
   * - C2
     - detailed routing, not finished
     - -0.76 (global-route estimate, rec_data)
     - -2.3
     - met with 15 ps margin (global-route estimate)
     - 0
     - 27,325 after the first routing pass
     - 18,951 after the clock tree, hold buffers 6.8%
     - C2.rst
   * - C3
     - GDS (detailed routing capped after three passes) and whole sign-off run
     - func -1.6 (SS, rec_ready); shift met
     - -1.6
     - func -8.0 (FF, 5 endpoints); shift -75.8 (SS, scan inputs)
     - 0
     - 1,808 router violations; sign-off DRC 20 markers in 80 sampled windows
     - 19,363.5 standard cells, hold buffers 8.16%
     - C3.rst
   * - C4
     - GDS (detailed routing clean after seven passes), sign-off checks in groups
     - func -4.5 (SS, rec_ready); shift met
     - -41.6
     - func met (+2.3 FF, ECO measurement); shift -48.4 (SS, scan inputs)
     - 0
     - no router violation; sign-off DRC clean in 80 sampled windows
     - 18,615.9 standard cells, hold buffers 3.18%
     - C4.rst
   * - C5
     - GDS (detailed routing clean after eight passes) and whole sign-off run with its record
     - func +21.3 (SS); shift met
     - 0
     - func +2.1 (FF); shift +29.3 (SS), +4.2 (FF)
     - 0
     - no router violation; no sign-off DRC marker in the judged rules
     - 18,616.9 standard cells, hold buffers 3.16%
     - C5.rst
   * - C6
     - GDS (C5's flow; ECO stage splits two clock leaves, routing clean after four ECO passes) and release run
     - func +21.3 (SS); shift met
     - 0
     - func +0.75 (FF); shift +29.3 (SS), +0.75 (FF)
     - 0
     - no router violation; no sign-off DRC marker in the judged rules
     - 18,617.8 standard cells, hold buffers 3.16%
     - C6.rst
   * - C7
     - GDS (C6's routed database; ECO stage splits two clock leaves by a parallel copy of each driver, then repairs hold) and SIGNOFF PASS, release run
     - func +8.5 (SS); shift met
     - 0
     - func +5.0 (FF); shift +27.8 (SS), +5.0 (FF)
     - 0
     - no router violation; no sign-off DRC marker in the judged rules
     - 18,619.0 standard cells, hold buffers 3.17%
     - C7.rst
   * - C8
     - signed off (whole run and release): the mended RTL from a clean checkout; the ECO stage's fifth run gave the final database
     - func +25.9 (SS), sign-off
     - 0
     - func and shift +2.6 (FF, at a RAM pin, RAM checks derated, estimate)
     - 0
     - 0 after 16 passes and after each ECO route of the fifth run
     - 19,225.8 routed (60.5%)
     - C8.rst
   * - C9
     - GDS and whole sign-off of this tree's RTL (exact counting, lock at once, EIEOS) from a clean checkout; SIGNOFF FAIL on fab_clk port skew only, not signed off
     - func +8.0 (SS), sign-off
     - 0
     - func +5.0 (FF); shift +5.2 (FF)
     - 0
     - 0 after 7 passes and after each ECO route
     - 19,062.4 routed (59.95%)
     - C9.rst
   * - C10
     - signed off (whole run and release): run C9's routed database through the ECO stage again, a far clock load joined to a near leaf of its tree; fab_clk port skew 12.9 ps
     - func +8.4 (SS), sign-off
     - 0
     - func +5.0 (FF); shift +5.2 (FF)
     - 0
     - 0 after each ECO route
     - 19,060.7 routed (59.95%)
     - C10.rst
   * - C11
     - signed off (whole run and release): the SKP flag of every lane, laid out from synthesis; three far fab_clk loads joined a near leaf in the ECO stage
     - func +1.3 (SS), sign-off
     - 0
     - func +4.0 (FF); shift +4.0 (FF)
     - 0
     - 0 after 6 passes and after the ECO route
     - 19,454.3 routed (61.19%)
     - C11.rst
   * - C12
     - sign-off FAIL on clocks alone: the lock fall mend laid out from synthesis; the ECO stage's single split of a fab_clk leaf left four port registers late on a copied driver and six clock pins over 60 ps
     - func +31.1 (SS), sign-off
     - 0
     - func +5.1 (FF); shift +5.1 (FF)
     - 0
     - 0 after 17 passes and after the ECO route
     - 19,518.7 routed
     - C12.rst
   * - C13
     - ECO stage only, not finished: run C12 routed database with far clock loads joined to several near leaves; every clock pin under 55 ps at TT after round 1; ended during round 2's route
     - func +32.9 (SS), ECO estimate after round 1
     - --
     - func -7.8 (FF) at 3 endpoints after round 1, repair not measured
     - 0 (run C12's)
     - 0 after round 1's route
     - --
     - C13.rst
   * - F3
     - function checks of release 1.1's patch; its bench fails on release 1.0's RTL as intended
     - --
     - --
     - --
     - --
     - --
     - --
     - F3.rst
   * - E1
     - release 1.1 ECO on release 1.0's rebuilt final database, to GDS; partial sign-off FAIL (equiv, frozen, goals)
     - func +8.5 (SS)
     - 0
     - func +5.0 (FF)
     - 0
     - no router violation
     - 925 cells added, 1,178 removed
     - E1.rst
   * - E2
     - release 1.1 ECO with the import fixed, to GDS (second route; the first stuck at 286 router violations); frozen PASS, equiv PASS, nets routed again 2,804 against 2,800
     - func +9.2 (SS, stage's own timing)
     - 0
     - func +5.1 (FF, stage's own timing)
     - 0
     - no router violation
     - 874 cells added, 1,176 removed
     - E2.rst
   * - E3
     - release 1.1 ECO with the narrower DRT-1231 clearing, to GDS; whole ECO sign-off FAIL (crossings, electrical slew), 27 checks pass
     - func +8.5 (SS)
     - 0
     - func +5.0 (FF)
     - 0
     - no router violation
     - 874 cells added, 1,176 removed, 2,776 nets routed again
     - E3.rst
   * - E4
     - release 1.1 ECO with slew sized on placement estimates and the kept clock wires held, to GDS; crossings, electrical, frozen, equiv and goals PASS; whole sign-off stopped after lvs FAIL (a held clock wire shorted a new register's M2 pin)
     - func +9.2 (SS, stage's own timing)
     - 0
     - func +5.1 (FF, stage's own timing)
     - 0
     - no router violation
     - 888 cells added, 1,176 removed, 2,745 nets routed again
     - E4.rst
   * - E5
     - release 1.1 ECO with the clock wires over changed cells left free, to GDS; whole ECO sign-off PASS (29 checks), clock report, scan flush and four-state PASS; views differ at 67 points
     - func +8.5 (SS)
     - 0
     - func +5.0 (FF)
     - 0
     - no router violation
     - 888 cells added, 1,176 removed, 2,749 nets routed again
     - E5.rst
   * - E6
     - release 1.1 ECO with the shape test for held clock wires, port reads past buffers and clock loads kept, in a clean-checkout ``make signoff`` (4 h 15 min); whole ECO sign-off PASS with --release (29 checks), clock report and four-state PASS, scan flush PASS once it took the listed off-chain flops; views differ at 59 points
     - func +8.5 (SS)
     - 0
     - func +5.0 (FF)
     - 0
     - no router violation
     - 914 cells added, 1,152 removed, 2,770 nets routed again
     - E6.rst
