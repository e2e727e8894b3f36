.. ===========================================================================
.. integration.rst
.. Notes for placing pcie_rx_tile in the analyzer top
.. ===========================================================================

######################################
pcie_rx_tile: Integration Notes
######################################

1. Hard macro
=============

The tile is delivered as one flat hard macro. The analyzer top places four
copies, one per direction of two x8 ports. Every copy is identical, and no
parameter is set at the top.

The views are written by ``make views`` from the tile's final database,
each in a session of its own, and are listed below.

==============  ===============================  ==============================================
View            Files                            Content
==============  ===============================  ==============================================
Layout          pcie_rx_tile.gds                 the final stage's GDS
Abstract        pcie_rx_tile.lef                 outline, pins, obstructions on M1 to M7
Netlist         pcie_rx_tile.v                   gate level, without taps, fill and decap
Parasitics      pcie_rx_tile_slow.spef,          one extraction, written once for each corner,
                pcie_rx_tile_fast.spef           since ASAP7 has one set of extraction rules
Timing models   pcie_rx_tile_slow.lib,           Liberty of the SS and FF corners (section 8)
                pcie_rx_tile_fast.lib
Constraints     pcie_rx_tile_func.sdc,           port budgets and port exceptions of the
                pcie_rx_tile_shift.sdc           functional and the scan shift mode, as numbers
                                                 against the tile's clock pins (section 5)
==============  ===============================  ==============================================

The abstract, the timing models and the constraints are read back once
and checked as listed below, and ``make views`` fails when a check fails.
The parasitics are read back by the session that writes each model, and
the netlist by the constraints check. Every check has also been seen to
reject a corrupted view (the make targets ``views-check-abstract-case``,
``views-check-liberty-case`` and ``views-check-sdc-case``).

==============  ===============================  ==============================================
View            Read back                        Fails when
==============  ===============================  ==============================================
Abstract        against the final database       outline, pins, directions or supply shapes
                                                 differ, a supply pin is off M8, a signal shape
                                                 lies above M7, or a layer of M1 to M7 is open
Timing models   in a top of their own, with the  a sample port's worst slack differs from the
                functional constraints           flat tile's by more than 40 ps (section 8.3)
Constraints     on the netlist                   an object that they name is not found, or the
                                                 read stops on an error
==============  ===============================  ==============================================

The views of run C11 were built from that run's final database, whose
detailed routing ended with no violation and whose whole and release
sign-off runs are recorded in run C11's record. Run C11 ran this flow from
synthesis (flow commit e45e931). Every figure below that comes from a run
names it.

.. include:: pin_table.rst

4. Power
========

4.1 Supply pins
---------------

The supply pins are the tile's VDD and VSS straps on M8, 1.6 um wide and
running the full width of the tile. In run C11's abstract each net has two
straps in every 10.8 um, at a pitch of 5.4 um per net (32 VDD and 33 VSS
straps, section 3). The straps are 1.6 um wide and 1.1 um apart, so VDD and
VSS alternate every 2.7 um.

4.2 Feeds from the top
----------------------

The top feeds the M8 pins from M9 straps that cross them. The tile's drop
is computed with the M9 straps below, placed in each copy's own frame, and
every crossing of a strap with an M8 pin of its net is a feed point. In
run C11 these were 320 points on VDD and 330 on VSS. A copy in FN or S can
always be placed so that the straps fall at these offsets of its own frame,
because VSS lies half a pitch from VDD.

The M9 straps that the tile's drop assumes are listed below.

=====  =====  ===========  ==========  ===========================
Rail   Layer  Width (um)   Pitch (um)  Centres from west edge (um)
=====  =====  ===========  ==========  ===========================
VDD    M9     1.6          21.6        5.184 + 21.6 k, k = 0 to 9
VSS    M9     1.6          21.6        15.984 + 21.6 k, k = 0 to 9
=====  =====  ===========  ==========  ===========================

4.3 Drop share
--------------

The specification allows 2% of static drop per rail from the bumps to the
cells, and the tile and the top share it. The tile's own drop is at most
1% (6.3 mV at the SS corner, 0.63 V) with the feed points above, and the
top keeps the other 1% for its bumps, M9 straps and vias down to M8. In run
C11 the tile's drop was 0.86% on VDD and 0.79% on VSS (estimates), within
its share. Those figures are estimates because most of the current is the
RAMs', taken from their stated power, and the RAMs' Liberty has a typical
corner only. The top's own drop adds to them in full, since the tile is fed
only at the feed points above.

5. Clocks
=========

5.1 Insertion delay
-------------------

The four functional clocks are asynchronous to each other, and the tile
contains every synchronizer between them. Each clock enters through a test
clock mux beside its pin. The insertion delay from each clock pin to the
tile's registers, with an ideal edge at the pin, is given below for run C11.
The mean is the one that the hand-off budgets count from, and the least
and greatest are the timing model's clock tree arcs (rising edge). No
model is written for shift mode, so scan_clk has its mean only. The top
adds its own driver's delay outside the pin.

==========  ==========  ======  ===========================  ===========================
Clock       Frequency   Edge    SS min / mean / max (ps)     FF min / mean / max (ps)
==========  ==========  ======  ===========================  ===========================
core_clk    1.0 GHz     south   257.2 / 295.7 / 329.0        174.1 / 199.3 / 232.1
fab_clk     1.1 GHz     north   139.9 / 156.4 / 176.1        95.6 / 110.1 / 129.2
ts_clk      250 MHz     west    83.6 / 87.4 / 90.9           56.6 / 59.1 / 61.5
ring_clk    100 MHz     west    90.4 / 105.4 / 117.7         59.8 / 74.4 / 85.8
scan_clk    100 MHz     east    -- / 362.6 / --              -- / 237.7 / --
==========  ==========  ======  ===========================  ===========================

5.2 Port budgets at the boundary
--------------------------------

The interface specification gives each port's budget against the mean
arrival of its clock at the tile's registers. The hand-off constraints give
the same budgets against the clock at the tile's own pin. An input's latest
arrival moves later by the SS mean insertion delay and its earliest by the
FF mean, and an output's times move earlier by the same amounts. The
budgets of run C11's views are listed below, in ps after the clock edge at
the tile's pin.

=================================  ==========  ===========  ==========  ==========
Ports                              Clock       Budget       Max (SS)    Min (FF)
=================================  ==========  ===========  ==========  ==========
phy_data, phy_sync_header,         core_clk    in 350, 50   645.7       249.3
phy_valid
rec_ready                          fab_clk     in 500, 0    656.4       110.1
rec_data, rec_valid                fab_clk     out 450, 0   293.6       -110.1
ts_gray                            ts_clk      in 1600, 0   1687.4      59.1
ring_in_data, ring_in_valid        ring_clk    in 4500, 0   4605.4      74.4
ring_out_data, ring_out_valid      ring_clk    out 4500, 0  4394.6      -74.4
scan_in (shift mode)               scan_clk    in 3000, 0   3362.6      237.7
scan_out (shift mode)              scan_clk    out 3000, 0  2637.4      -237.7
=================================  ==========  ===========  ==========  ==========

The figures are the hand-off constraints' set_input_delay and
set_output_delay values. For an input, the top's data reaches the tile's
pin no later than the max figure and no earlier than the min figure after
the clock edge at the tile's clock pin. For an output, they are the
external delays of the top's path from the pin, max for setup and min for
hold. The setup uncertainty of 30 ps and hold uncertainty of 10 ps are the
tile's and are carried in the constraints.

The reset inputs and, in functional mode, scan_in and scan_out are not
clocked ports. Each reset is bounded by its domain's period from its pin to
its synchronizer (core_rst_n 1000 ps, fab_rst_n 909 ps, ring_rst_n
10000 ps) without a hold check, and scan_in and scan_out by the scan_clk
period.

The budgets count from the mean, so a port register clocked away from it
takes the difference out of its port's margin. Sign-off allows 5% of the
period. In run C11 the fab_clk port register farthest from its mean is
14.3 ps from it at SS (15.5 ps at FF), against that bar of 45.45 ps, and
the core_clk one 13.5 ps at SS (15.5 ps at FF), against 50 ps.

6. Resets
=========

core_rst_n, fab_rst_n and ring_rst_n are active low and belong to the
core_clk, fab_clk and ring_clk domains. Each is asserted asynchronously,
reaches its domain's logic within four cycles of the domain's clock, and is
released through a synchronizer of its own domain. After the reset input
rises, the domain leaves reset after the fourth rising edge of its clock,
and the first transfer that it accepts is sampled on the fifth, PHY words
aside (interface specification, section 3.3). The ts_clk
domain has no reset, and in shift mode the synchronized resets are held
inactive.

The resets can be released in any order. The core fetches its
configuration from the ring domain whenever it leaves reset, and the two
sides of the record FIFO wait for each other through their reset
handshake. CONTROL resets to disabled, so no record is written until the
ring master has written CONTROL with enable set.

7. Test interface
=================

test_mode and scan_en are static inputs, both 0 in functional use. With
test_mode at 1, every register is clocked by scan_clk through the clock
muxes, and the synchronized resets are held inactive. With scan_en at 1 as
well, the 16 scan chains shift from scan_in to scan_out on the rising edge
of scan_clk at up to 100 MHz. Outside shift mode scan_out has no defined
value. The RAMs are not scanned, and neither are the six registers with an
asynchronous set or reset.

The chains of run C11 are listed below, as the scan flush check traced them
in the final netlist. A chain that passes from one clock tree to another
holds a DLLx1 lockup latch at the change, 12 in all. The
scan registers have only an inverted output, so a chain with an odd number
of registers delivers the complement of what was shifted in.

=====  =========  ==========================  =======  ========
Chain  Registers  Ports                       Latches  Output
=====  =========  ==========================  =======  ========
0      1,389      scan_in[0], scan_out[0]     0        inverted
1      1,389      scan_in[1], scan_out[1]     0        inverted
2      1,390      scan_in[2], scan_out[2]     0        true
3      1,389      scan_in[3], scan_out[3]     1        inverted
4      1,389      scan_in[4], scan_out[4]     1        inverted
5      1,390      scan_in[5], scan_out[5]     1        true
6      1,389      scan_in[6], scan_out[6]     1        inverted
7      1,390      scan_in[7], scan_out[7]     1        true
8      1,389      scan_in[8], scan_out[8]     1        inverted
9      1,389      scan_in[9], scan_out[9]     0        inverted
10     1,390      scan_in[10], scan_out[10]   0        true
11     1,389      scan_in[11], scan_out[11]   0        inverted
12     1,389      scan_in[12], scan_out[12]   1        inverted
13     1,390      scan_in[13], scan_out[13]   1        true
14     1,389      scan_in[14], scan_out[14]   2        inverted
15     1,390      scan_in[15], scan_out[15]   2        true
=====  =========  ==========================  =======  ========

A full load or unload takes 1,390 scan_clk cycles, 13.90 us at 100 MHz.

8. Timing model
===============

8.1 Corners and contents
------------------------

One model is written for each corner, each in a session of its own with
only that corner's Liberty and parasitics loaded, so that neither model
takes the other corner's delays. The corners are listed below.

======  ==========================  ======================================
Corner  Conditions                  Model
======  ==========================  ======================================
SS      0.63 V, 100 C               pcie_rx_tile_slow.lib (pcie_rx_tile_slow)
FF      0.77 V, 0 C                 pcie_rx_tile_fast.lib (pcie_rx_tile_fast)
======  ==========================  ======================================

Each model is written from the functional constraints without port drivers,
so that the top's own drivers are not counted twice. It holds a setup and
a hold arc from every clocked input to its clock pin, a clock-to-output arc
for every clocked output as a table over the output load, the least and
greatest insertion delay of each clock, and the input capacitance of every
pin. Its area is the tile's cell area (23,494.4 um2 in run C11), not its
outline.

8.2 Use at the top
------------------

The model is timed with propagated clocks, so that the clock edge stands at
the model's clock pins and the insertion delay is counted once, inside the
arcs. With ideal clocks OpenSTA takes the tile's registers as clocked at
the ideal edge and moves the pin back by the model's clock tree arcs. On
run C3's SS model that moved the setup slack of phy_data[0] by -247 ps and
that of rec_data[0] by +169 ps, the least core_clk and the greatest fab_clk
insertion delay. The hand-off constraints hold no derates, loads or
drivers, since those are the top's.

The model leaves out the following:

* shift mode, since it is written with test_mode and scan_en at 0;
* the RAMs' paths and every other path inside the tile, and the crossings
  between its clocks, none of which reaches a port;
* the dependence of its setup and hold arcs on the input transition, since
  they are written for an ideal edge at each port;
* on-chip variation on its setup and hold arcs, which carry no derate;
* an early clock-to-output delay, since its output arcs give the late one,
  which the top's hold checks also use;
* power.

No setup, hold or clock-to-output arc of the model passes through a RAM,
so none of them rests on the RAMs' typical-only Liberty. Inside the tile,
the RAMs' clock-to-output delays and their own setup and hold check values
carry a 10% derate on that view, in the direction that tightens each check.
Wires and standard cells on those paths take the 5% of the other paths.

8.3 Model check
---------------

Each model is placed in a top of its own and timed with the functional
hand-off constraints, propagated clocks, and the project's port loads and
derates, and without port drivers. Its worst slack at a lane data input
(phy_data[0], a setup arc) and a record output (rec_data[0]) is compared
with the flat tile's, which is timed on the final database with the
corner's SPEF and the project's functional constraints in the session that
writes the model. The SS model is compared on setup and the FF model on
hold, since the hand-off budgets move by the SS mean for the late side and
by the FF mean for the early side.

The tolerance is 40 ps, because the model and the flat tile handle
on-chip variation differently. The model's setup and hold arcs carry no
derate, and its clock-to-output arcs take the top's 5% on the tile's whole
insertion delay. The hand-off budgets count from the mean arrival, where
the flat constraints take the late arrival of the reference register. Each
of these is about 5% of the insertion delay, and two of them add up on an
input, which gives 2 x 5% of core_clk's 296 ps at SS (run C11), or 29.6 ps.
The other 10.4 ps cover the reference register's own offset from the mean
and the load tables. The figures of run C11's views are listed below.

===========  ======  ======  ===============  ===============  ================
Port         Corner  Check   Model (ps)       Flat (ps)        Difference (ps)
===========  ======  ======  ===============  ===============  ================
phy_data[0]  SS      setup   563.6            525.4            +38.2
rec_data[0]  SS      setup   245.6            272.4            -26.9
phy_data[0]  FF      hold    49.9             24.9             +25.0
rec_data[0]  FF      hold    72.6             64.7             +7.9
===========  ======  ======  ===============  ===============  ================

A positive difference means that the model is optimistic. In run C11 it
was optimistic by up to 38.2 ps on input setup and 25.0 ps on input hold,
and the top keeps that margin at the tile's inputs. The setup figure is
1.8 ps inside the tolerance.

9. Layout checks
================

The tile's layout checks and what each one covers are listed below.

=====================  ==========================  ==============================================
Check                  Area covered                Result in run C11
=====================  ==========================  ==============================================
Detailed router's own  the whole tile, routing      no violation after 6 passes and after
design rules           layers M1 to M7 and vias     the ECO stage's route
Sign-off drc           80 of the tile's 396         no marker in the judged rules
                       windows, chosen by the
                       sign-off command
Sign-off lvs           every net and pin            passes, 0 of 139,603 nets open, 0 shorts
Sign-off antenna       none                         not applicable in the sign-off report
=====================  ==========================  ==============================================

The sign-off drc check runs the kit's rules on a sample of windows on
ASAP7, so about a fifth of the tile's area has been checked against the
full rule deck. No check of the tile covers the whole GDS against the full
deck. The top's DRC run on its merged GDS is the first check that does.

10. Release
===========

The tile counts every event of a window at once, and its ID register's
release field reads 2 (interface specification, section 11.4). That
counting is part of the RTL that the flow lays out, so the views of section
8 include it. An earlier ECO of the same counting on run C7's database was
not signed off, and its boundary comparison against run C7's views does
not apply to this layout.
