.. ===========================================================================
.. integration.rst
.. Notes for placing pcie_rx_tile in the analyzer top
.. ===========================================================================

######################################
pcie_rx_tile: Integration Notes
######################################

1. Hard macro
=============

The tile is delivered as one flat hard macro with its GDS, LEF abstract,
Liberty timing model per corner, gate-level netlist, SPEF and a hand-off SDC
of the functional mode. Shift mode is given by the tile's own constraints. The top places four copies, one per direction of two x8 ports.
Every copy is identical, and no parameter is set at the top.

The views are written from the routed database, each corner's Liberty model
in a session of its own with only that corner loaded, and without port
drivers, so the top's own drivers are not counted twice. The hand-off SDC
gives the port budgets as numbers against the clock pins. The models carry
the tile's 5% derates, so the top adds none of its own inside them, and their
area is the tile's cell area, not its outline. The views of run C3 were
built from a routed database whose detailed routing was capped and is not
clean (runs/C3.rst); they serve for trial integration, not hand-off. Their
port budgets moved by the tile's mean register arrival: core_clk 275 ps
slow and 186 ps fast, fab_clk 131.8 and 94.5 ps.

2. Placement and pins
=====================

The PHY pins are on the south edge, lane 0 at the west end, and the record
pins on the north edge, so a copy should be placed with its south edge
toward its PHY and its north edge toward the trace fabric. The timebase and
register ring pins are on the west edge and the scan pins on the east
edge. Signal pins and routing use M1 to M7, and the supply pins are on M8.
M9 above the tile is free for the top's straps.

3. Power
========

The tile's supply pins are VDD and VSS straps on M8. The top feeds them from
M9 straps that cross the M8 pins. The specification shares the 2% IR-drop
limit per rail between the top and the tile: the tile's own drop is at most
1% (6.3 mV at the SS corner) when it is fed only at the M9 crossings, and the
top keeps the other 1% for its straps and bumps.

The tile's drop is computed with the M9 straps below, placed in each copy's
own frame. A mirrored copy can always be placed so that its straps fall at
these offsets, because VSS lies half a pitch from VDD.

=====  =====  ===========  ==========  ===========================
Rail   Layer  Width (um)   Pitch (um)  Centres from west edge (um)
=====  =====  ===========  ==========  ===========================
VDD    M9     1.6          21.6        5.184 + 21.6 k, k = 0 to 9
VSS    M9     1.6          21.6        15.984 + 21.6 k, k = 0 to 9
=====  =====  ===========  ==========  ===========================

4. Clocks and resets
====================

The four functional clocks are asynchronous to each other, and the tile
contains every synchronizer between them. The port budgets of the
interface specification count from the mean arrival of each clock at the
tile's registers, so the top balances its clock to the tile's clock pin
against the insertion delay given in the timing model. Each reset input can
be asserted asynchronously, and its release is synchronized inside the
tile.

5. Test
=======

test_mode selects scan_clk on every register and holds the synchronized
resets inactive. With scan_en high, the 16 scan chains shift from scan_in to
scan_out at up to 100 MHz. The RAMs are not scanned.
