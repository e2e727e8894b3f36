.. ===========================================================================
.. design_review.rst
.. Review findings against the plan and their coverage
.. ===========================================================================

######################################
pcie_rx_tile: Design Review Findings
######################################

1. Findings
===========

The design plan was reviewed against the requirements before design work,
and a second set of cases (S1 to S5) was raised later from the plan alone.
Each finding below was worked through a concrete case.
The table gives the case, its severity, the fix made to the specification,
and the bench run or flow run that covers it. Bench runs are named by their
``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Output flops loaded by a registered rec_ready overwrite record A with
       record B when the fabric stalls for one cycle; the safe alternative
       drains one record every other fab cycle.
     - serious
     - rec_ready drives the load enables of the output register and the skid
       entry directly (379 ps after its budget). Only the RAM read request
       uses a registered copy.
     - bench ``stalls`` (random rec_ready, every record once and in order),
       ``workload`` (throughput), fab-side setup at SS in the placement run.
   * - R2
     - 32 bytes with eight flags each, a stamp and two trailers need about 600
       bits.
     - serious
     - Four flags per byte and a fixed bit map that totals 512 bits at three
       close slots (interface section 9).
     - every bench run compares every record field; synthesis at
       CLOSES_PER_WINDOW = 3.
   * - R3
     - A PHY that holds the last header makes every phase pass block lock; a
       three-word retimed SKP set moves the next header one word.
     - serious
     - 00 is driven beside non-first words, and a SKP block's length comes
       from SKP_END.
     - bench ``gen3_x1_skp`` (SKP sets of 8 to 24 symbols, differing by
       lane), ``errors`` (corrupt headers, error and slip counts).
   * - R4
     - A token starting on byte 31 cannot be decoded within its window, and
       a nullified TLP ending on byte 31 has its EDB in the next window.
     - serious
     - The framer decodes each window with the first four bytes of the next,
       and both the LCRC and its inverse are tested.
     - bench ``errors`` (x8) and ``tokens_x1`` (x1): tokens on bytes 29 to
       31 and a nullified TLP ending on byte 31.
   * - R5
     - At 2.5 GT/s x1 a window spans 128 ns, so one stamp per window is too
       coarse.
     - minor
     - The stamp follows the presentation of the window's first row, a word
       that waits for the symbol after its COM counting from the COM (design
       specification, section 3.2), and the time of each byte follows from
       its position, the rate and the width (interface section 9.4).
     - bench ``gen1_x1`` and ``workload``: stamp bound on every record,
       ``gen1_x1`` also after COMs held by 150-cycle PHY pauses at x1 and x8.
   * - R6
     - A core reset clears the write pointer, changing several Gray bits at
       once while the fab side samples them.
     - serious
     - Four-phase reset handshake; the side in reset holds its pointer until
       the other side has stopped and acknowledged.
     - bench ``resets``: core reset alone and fab reset alone in mid-traffic,
       each followed by a transfer on the first accepting edge.
   * - R7
     - Toggle handshakes depend on the parity of past writes, so a core reset
       after two writes never fetches the configuration, and a ring reset
       pushes defaults into a running core.
     - serious
     - Level four-phase handshakes carrying each side's reset state; the core
       fetches the held configuration whenever it leaves reset.
     - bench ``resets`` (CONTROL write, then core reset alone; ring reset
       alone in mid-traffic), ``ring`` (core-in-reset status).
   * - R8
     - 64 ns at 32 GT/s is 63 words; a release after the RAM write loses two
       words; beyond the depth windows interleave silently.
     - serious
     - Release from the marker flags ahead of the write, markers only on SKP,
       SDS and EIEOS, and a deskew error when a lane holds its marker for 63
       words.
     - bench ``skew``: skew of 0 and 63 words, and 70 words expecting the
       error.
   * - R9
     - The north band had 3 um for 14,500 cells beside the record RAMs while
       the middle band ran at 21%.
     - serious
     - Band heights derived from unit areas at 56%, CRC mostly in the middle
       band, record RAMs in back-to-back pairs with logic in the channels.
     - floorplan and global placement run, density and congestion maps under
       runs/.
   * - R10
     - A tile dropping 13 mV behind a top grid dropping 3 mV puts more than
       2% on its cells.
     - serious
     - The tile's share is 1% per rail, fed at the top's M9 strap crossings.
     - sign-off ir check with the stated feed points and RAM powers.
   * - R11
     - Macros flush with 0.27 um rows put their M4 pins off the 0.048 um
       track grid in seven rows of eight.
     - serious
     - Macro origins on multiples of 2.16 um in y, and on the site and M5
       grids in x.
     - floorplan check in CI; detailed routing without pin-access errors.
   * - R12
     - With 80 ps of skew a stage has about 700 ps, and deskew read wires run
       about 105 um.
     - minor
     - RTL pipelined to 700 ps; deskew RAMs flipped so their read pins face
       the crossbar.
     - placed timing at SS within 5% of each period (runs/).
   * - S1
     - Back-to-back EIEOS blocks recur four words apart, so a lane that
       gains lock between them pairs its second EIEOS with another lane's
       first one, four words off, with no error.
     - serious
     - The marker is the first block after an EIEOS run that is not itself
       an EIEOS; a marker type set by the first lane; and a deskew error
       when markers read together do not coincide.
     - bench ``skew`` (back-to-back EIEOS, lane 0 leading lane 1 by 8 words).
   * - S2
     - On an x1 link that enters electrical idle, the last DLLP and EIOS fill
       12 bytes of a window that is never written, and a full window waits
       for a successor that never comes.
     - serious
     - A window ends after a row with an EIOS, after 256 idle cycles, and
       before a lock restart; the framer then finishes it without a
       successor.
     - bench ``gen1_x1`` (DLLP, EIOS, idle) and ``gen3_x1_skp`` (packet just
       before a width change).
   * - S3
     - The reset synchronizer's output falls asynchronously and feeds
       synchronous reset logic, so a moving write pointer can be caught half
       updated.
     - serious
     - Each reset synchronizer is followed by two plain flops of its own
       domain, and only their output drives synchronous resets and the
       pointer hold.
     - RTL structure (reset_sync) and the sign-off crossings check;
       bench ``resets``.
   * - S4
     - After SKP symbols are removed inside a window, the start time derived
       from byte position is late by the removed symbols.
     - serious
     - A SKP ordered set always occupies a window of its own, so every
       window's real bytes are contiguous on the line.
     - bench ``gen3_x1_skp`` (SKP set inside what would have been one
       window), ``gen1_x1`` stamps.
   * - S5
     - A core-only reset clears rec_valid while the fabric waits for a
       record it has been offered.
     - serious
     - A core-only reset discards only unread RAM records; the output stage
       and skid entry keep their records offered until taken.
     - bench ``resets`` (core reset with rec_ready low).

2. Coverage status
==================

Every bench run named in the table exists and passes in run F2, and again
in the whole sign-off runs of runs C3, C5, C7 and C8 and the release runs
of runs C6, C7 and C8. The flow findings stand as listed below, with the
whole sign-off runs of runs C5, C7 and C8 and the release runs of runs C7
and C8.

=======  ====================================================================
Id       Status
=======  ====================================================================
R9       bands derived from the synthesized areas and placed in run P2;
         global routing in runs C4 and C5 had no overflow and detailed
         routing ended with no violation (runs/C5.rst, sections 4 and 5)
R10      run C5: the sign-off ir check, with the RAM powers and the feed
         points of the grid derived from the RAM current (specification,
         sections 9.2 and 9.3), reads 0.85% on VDD and 0.76% on VSS
         against 1%; closed
R11      the floorplan check holds the macro origins to the grid in CI (run
         P2); run C5's router found pin access for every pin, and
         sign-off's LVS found every pin on its net
R12      placed setup at SS met on every clock in run P2; routed setup and
         hold in both modes met in the sign-off runs of runs C5, C7 and
         C8 and in the release runs of runs C7 and C8, the rec_ready enable and the deskew
         read paths included
=======  ====================================================================

3. Review of release 1.1's counting
===================================

The change of the interface specification for release 1.1 (sections 11.4
and 12) was reviewed before its RTL against the requirements and the
specification alone, by working bursts at saturation, a CLEAR and a
snapshot in mid-burst, a core reset in mid-burst and the counters' timing
at 1.0 GHz. The findings, and the fix made to the change, are listed
below. The bench runs are the project's bench on the RTL, which counts
this way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Back-to-back DLLPs at x8 and 32 GT/s put four DLLP closes in every
       window, so DLLP_COUNT and DLLP_CRC_ERRORS fall behind in release
       1.0 too. The first text said that only FRAMING_ERRORS could.
     - serious
     - Section 11.4 gives the largest count of each kind in a window and
       names every counter that release 1.0 lets fall behind.
     - bench ``framing_8b10b``, counting part b: 2,048 windows of four
       DLLPs with bad CRCs read 8,192 on DLLP_COUNT and DLLP_CRC_ERRORS
       (release 1.0: 6,396). Its counting runs read FRAMING_ERRORS
       32,000 after 1,000 windows of 32 stray END and EDB symbols at
       5 GT/s x8, and DLLP_COUNT 12,000 after 3,000 windows of four DLLPs
       at 32 GT/s x8 (release 1.0: 22,734 and 9,252).
   * - E2
     - "Exact once the link has been idle for 256 core cycles" does not
       hold when a partly filled window waits for the idle time of
       section 7.3 before it is framed.
     - moderate
     - Counts are exact four core cycles after the last window is offered
       to the record FIFO or dropped.
     - bench ``framing_8b10b``, exact reads after each burst (parts a to
       c). The bench allows 256 cycles, so the four-cycle figure itself
       is not measured.
   * - E3
     - The core cycle in which a CLEAR or a snapshot acts was not stated,
       so a count after a CLEAR in mid-burst could not be bounded.
     - moderate
     - A CLEAR or snapshot acts after its frame and before its response,
       and the count after a CLEAR is the sum of the windows added after
       it.
     - bench ``framing_8b10b``, part d: a read and a CLEAR in mid-burst,
       read within bounds that exclude release 1.0's counts.
   * - E4
     - Section 12 left out a sticky event meeting a CLEAR, a CLEAR during
       a core reset, and a read that meets a core reset.
     - moderate
     - Three rows added to section 12.
     - bench ``ring`` for the CLEAR during a core reset. The other two
       rows are not covered by a bench run, since the ring's clock
       crossing leaves their cycle unknown to the bench.
   * - E5
     - Saturation of a 32-bit counter cannot be reached by the bench,
       which would need 10^9 core cycles at four events a cycle.
     - minor
     - None in the specification. The 32-bit counters are the same
       counter design as the 16-bit ones at a larger width.
     - bench ``framing_8b10b``, part c, for a 16-bit counter
       (FRAMING_ERRORS at FFFFh after 67,000 events). 32-bit saturation
       is not covered.
   * - E6
     - Rules stated twice (sections 11.4 and 12), and one row of section
       12 that was not a meeting of two requests.
     - minor
     - Each meeting rule stands once, in section 12.
     - document only
   * - E7
     - A counter that adds up to 63 in one cycle at 1.0 GHz: with the
       window's popcount in the same cycle the path would exceed the
       stage budget.
     - found correct
     - The count is registered before the counter adds it, as before.
     - sign-off slack check on the ECO's database in run E1: func setup
       +8.48 ps at SS, as in release 1.0.
