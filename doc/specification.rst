.. ===========================================================================
.. specification.rst
.. Design specification, floorplan and clocking of pcie_rx_tile
.. ===========================================================================

############################################
pcie_rx_tile: Design Specification
############################################

1. Design
=========

``pcie_rx_tile`` decodes one direction of an eight-lane PCI Express link
(2.5 to 32 GT/s, non-flit framing) for a protocol analyzer. Data flows from
the PHY pins on the south edge to the record pins on the north edge: eight
lane front ends, eight deskew RAMs, a lane merge crossbar, the framer and
CRC checkers, the record builder, and a two-clock record FIFO of eight RAMs.
The analyzer places four copies of the tile, so it is hardened once as a
flat hard macro in the ASAP7 kit and signed off as one level.

What is seen at the ports and registers is specified in the interface
specification. This document gives the structure, the clocking, the
floorplan and the budgets that the implementation follows.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The tile has five clocks, listed below. Every functional clock passes
through a test clock mux that selects scan_clk when test_mode is 1.

==========  =========  ===========  ===========  ==========================================
Clock       Frequency  Period (ns)  Pin edge     Sinks
==========  =========  ===========  ===========  ==========================================
core_clk    1.0 GHz    1.000        south        lane, deskew, merge, framer, CRC, record
                                                 builder, FIFO write side, ring core side
fab_clk     1.1 GHz    0.909        north        FIFO read side, output register, skid entry
ts_clk      250 MHz    4.000        west         ts_gray capture register
ring_clk    100 MHz    10.000       west         ring node and held configuration
scan_clk    100 MHz    10.000       east         every register in shift mode
==========  =========  ===========  ===========  ==========================================

All functional clocks are asynchronous to each other.

2.2 Resets
----------

core_rst_n, fab_rst_n and ring_rst_n are active low. Each enters a reset
synchronizer of its own domain (asynchronous assertion, synchronous
release), followed by two plain registers of the same domain. Only the
output of those registers drives the synchronous resets of the domain, so
both the assertion and the release of every synchronous reset are timed
against the domain's clock. A pointer can therefore never be caught half
way through a change. In shift mode the synchronized resets are held
inactive. The ts_clk domain has no reset.

2.3 Modes
---------

The sign-off modes are ``func`` (test_mode 0, scan_en 0) and ``shift``
(test_mode 1, scan_en 1, scan_clk at 100 MHz on every register through 16
chains).

3. Units and pipeline
=====================

Each unit is one or more modules, one module per file. The estimated cell
counts were made before the RTL, and section 3.4 replaces them with the
synthesized counts.

================  ======  ================================================  ============
Unit              Count   Function                                          Estimate
================  ======  ================================================  ============
lane_front_end    8       input register, symbol or block lock, 8b/10b      8 x 2,600
                          decode, descramblers, ordered sets, SKP removal,
                          lane word packing
lane_deskew       8       write pointer, marker capture, deskew RAM, map    8 x 400
                          of the SKP rows ahead of the read
deskew_control    1       alignment across lanes, read release, errors      500
lane_merge        1       crossbar for x1 to x8 and reversal, window        3,500
                          register, window ends and padding, stamp
framer            1       token and control-symbol decode, token loop,      4,000
                          packet starts and closes
crc_check         1       LCRC, ECRC and DLLP CRC per close slot            9,000
record_builder    1       stamp, flags, header, close slots, drops          2,500
record_fifo       1       eight record RAMs, Gray pointers, reset           2,500
                          handshake, output register and skid entry
timebase_sync     1       ts_gray capture, synchronizer, Gray to binary     500
register_ring     1       ring node, held configuration, counters,          2,000
                          snapshot reads
wrappers                  clock_gate, clock_mux, sync_cell, reset_sync,     100
                          deskew_ram, record_ram
================  ======  ================================================  ============

3.1 Lane word
-------------

A lane front end delivers lane words of four bytes with their flags, which
is also the deskew RAM word. The word's layout is given below.

======  ======================================================================
Bits    Field
======  ======================================================================
31:0    data, byte b at 8b+7:8b, byte 0 earliest on the line
47:32   byte flags, byte b at 32+4b+3:32+4b (control, ordered set, decode
        error, zero)
49:48   alignment marker type (none, SKP, SDS, first block after EIEOS)
50      the word carries a byte of an EIOS
51      the word holds padding
63:52   zero
======  ======================================================================

Two more flags of the front end go with a lane word to the deskew RAM's
write port and are not stored. They are listed below.

====  ======================================================================
Bit   Flag
====  ======================================================================
20    the word was ended by a held COM that has been reported (the COM as
      its last byte, or the padded word and own word of a SKP ordered set)
21    a held COM is reported in this cycle, with or without a word
====  ======================================================================

3.2 Window bus
--------------

The lane merge hands each complete window to the framer with its byte
flags, its stamp, a padded bit and a last bit. The last bit, or a flush
pulse without a window, tells the framer that the window has no successor,
so that it finishes the window with padding as its lookahead.

Each lane's deskew keeps a register map of the words that carry the SKP
marker and reads it with its RAM, so the merge learns from registers, not
from the RAM outputs, that a row carries a SKP ordered set. A SKP on any
lane in use ends the window before the row. A row whose other lanes lack
the set then fails the marker check and is discarded with the window it
starts, while the window before it is recorded (interface specification,
sections 6 and 7.3).

The stamp is the timebase two core cycles after the latest word of the
window's first row was presented to the deskew RAMs. A row that an ordinary
word completes enters the merge register two cycles after that word is
written, so its stamp is the timebase in that cycle. A word ended by a COM
is presented earlier than it is written. The word packer holds the COM
until the next symbol shows whether it opens a SKP ordered set, whose COM
must start a word of its own, and a pause of the PHY can make that wait as
long as the pause. Such a word is therefore presented with its COM. The
packer reports the held COM in the cycle after it arrives, or as soon as no
earlier word of its lane is still ahead of it, and marks the words that the
COM ends so that their write is not reported again. A COM that is released
before it could be reported leaves its words to be reported at their write.

A lane reports a write or a held COM only while none of its words waits to
be read after that cycle, so that the report belongs to the next row to be
completed. A word of a later row cannot be the latest word of its own row,
so the reports that are left out do not change any stamp. The lane merge
delays the reports of the lanes in use by two cycles and keeps the timebase
of the latest one in a 64-bit register, from which the window's first row
takes its stamp. The stamp therefore follows the presentation of the row
however long the PHY pauses, and no arithmetic is done on the timebase.

3.3 Configuration changes
-------------------------

The register ring's core side holds the active configuration. When rate,
width or reversal change, or enable changes, it pulses ``flush_req``, which
makes the lane merge end its partial window and the framer finish its held
window. Sixteen core cycles later it pulses ``restart`` and applies the new
configuration in the same cycle, and lock, alignment and framing start
again.

3.4 Synthesized size
--------------------

The planned size of the tile is 131,901 synthesized cells, which is what
the RTL gives at CLOSES_PER_WINDOW = 2 (run C11's synthesis, before scan,
clock tree and repair). The earlier figure of about 50,000 placed
instances, and the planned cells of the table in section 3, were estimates
made before the RTL existed. The synthesized cells, registers and area of
each unit are given below, with the area as synthesized, before the
registers are swapped for their scan cells.

================  ===========  =========  ===========  ==========
Unit              Estimate     Cells      Registers    Area (um2)
================  ===========  =========  ===========  ==========
framer            4,000        45,777     10,629       5,971.5
lane_front_end    20,800       33,368     3,720        3,966.6
crc_check         9,000        26,348     2,941        3,542.3
lane_deskew       3,200        7,464      1,144        927.8
record_builder    2,500        4,985      1,320        727.3
record_fifo       2,500        4,931      1,130        668.9
register_ring     2,000        4,643      639          557.3
lane_merge        3,500        3,081      516          415.6
timebase_sync     500          744        256          123.0
deskew_control    500          408        31           48.6
wrappers and top  100          152        12           16.9
Total             48,600       131,901    22,338       16,965.8
================  ===========  =========  ===========  ==========

Two units make up most of the difference. The framer carries the 464-bit
window and its flags through about fourteen pipeline stages beside the
token logic, so it holds half of the tile's registers. crc_check holds the
XOR networks of two CRC-32 contributions over the whole window and a DLLP
check at every byte. Every close is checked whatever CLOSES_PER_WINDOW is,
so the parameter stays at the planned 2. Neither unit is padded or cut to
meet the estimate.

3.5 Event counts
----------------

The record builder counts each kind of close and error in the window it
builds (a popcount of the close slots' flags, or the framer's count of
framing errors), and a count_register per kind registers those six-bit
counts. The register ring registers them once more as steps, and each
saturating counter adds its step in one cycle, so every event of a window
reaches its counter together and none waits (interface specification,
section 11.4). The popcount stays a cycle ahead of the counter, so the
counter's own path is a 6-bit add, the carry through the upper bits, the
saturation select and the CLEAR, about ten gate levels against the stage
budget of section 5.1. The ID register's release field reads 2.

4. Memories
===========

Sixteen RAMs are used, each behind a wrapper with the kit macro's pins. Their
Liberty is typical only, so their figures are estimates. The constraints
derate the macros' clock-to-output delays and their setup and hold check
values by 10% in the direction that tightens each check (early 0.90 and
late 1.10 on delays, 1.10 on both checks).

======================  ==================  =====  =============  ===========  ==========  =========
Use                     Macro               Count  Size (um)      Write clock  Read clock  IR power
======================  ==================  =====  =============  ===========  ==========  =========
deskew, 64 x 64 bits    fakeregfile_64x64   8      8.36 x 28.0    core_clk     core_clk    2.5 mW
record FIFO, 128 x 64   fakeregfile_128x64  8      8.36 x 33.6    core_clk     fab_clk     3.0 mW
======================  ==================  =====  =============  ===========  ==========  =========

Both macros read synchronously with 218 ps clock-to-output and need 50 ps of
setup and hold on every input. All signal pins are on M4 along the west
edge. The project's own behavioural models carry the kit's pin names and
honour the write masks.

5. Timing budgets
=================

5.1 Stage budget
----------------

The budget of one core_clk stage at the SS corner is derived below.

====================================================  ==========
Item                                                  ps
====================================================  ==========
period                                                1000
setup uncertainty                                     -30
skew among unscheduled registers                      -80
scan register clock-to-output and setup               -100
5% late derate on the remaining data path             -40
5% derate on the non-common clock path (about 350 ps  -35
of insertion, early against late)
logic and wire available                              about 700
====================================================  ==========

5.2 Loops fixed at one cycle
----------------------------

The token loop holds the bytes remaining to the next token. Its
loop-carried logic is a compare, a 32:1 select of the precomputed exit
offset and a subtract. All per-position token decode and the exit offsets
for every start position are computed in earlier stages. These registers
may take a scheduled clock offset.

The deskew read to the merged window is one cycle: the RAM access (218 ps,
240 ps derated), up to 105 um of wire from the farthest lane, and a byte
select of at most nine inputs whose selects are static or registered. The
deskew RAMs are flipped so that their read data pins face the crossbar, and
their read clock pins may take an early offset.

5.3 Record port
---------------

The rec_data outputs leave from registers beside their pins with
909 - 450 - 30 = 429 ps for clock-to-output and wire. rec_ready drives the
load enables of the output register and the skid entry directly, through a
buffer tree, with 909 - 500 - 30 = 379 ps. Only the RAM read request uses a
registered copy of rec_ready, and the skid entry absorbs its latency.

6. Clock-domain crossings
=========================

Each crossing uses one of the schemes below, and each is bounded by
set_max_delay of the faster clock's period, with its hold check removed.

=============  =============  =====================================  ============================================
From           To             What                                   Scheme
=============  =============  =====================================  ============================================
ts_clk         core_clk       64-bit Gray timebase                   capture register, two-register synchronizer
                                                                     per bit
core_clk       fab_clk        FIFO write pointer, 8-bit Gray         two-register synchronizer
fab_clk        core_clk       FIFO read pointer, 8-bit Gray          two-register synchronizer
ring_clk       core_clk       configuration                          held register, four-phase request through a
                                                                     synchronizer
core_clk       ring_clk       status and counters                    snapshot on request, four-phase acknowledge
core_clk,      each other     reset state of the other side          four-phase reset handshake
fab_clk
asynchronous   each domain    resets                                 reset synchronizer
=============  =============  =====================================  ============================================

A reset of one side of the record FIFO never changes a Gray pointer that
the other side is sampling. The side in reset holds its pointer and signals
reset through a synchronizer; the other side stops, masks its pointer
synchronizer, clears its own pointer and acknowledges; only then are both
pointers cleared.

The register ring's snapshot is bounded only by the crossing's max-delay,
so it must not change while the ring loads it. The core writes it when it
answers a request and holds it until it sees that request fall, and the ring
loads it on the edge at which it lowers request. After a core reset the core
answers no request, and keeps ``running`` low, until it has seen request
low. A request that the core answered before the reset is therefore never
answered again while the ring may still load the first answer. The ring
ends a request that is still pending when it sees ``running`` low, with
status 01 for a frame, and fetches the configuration once ``running`` is
high again.

7. Floorplan
============

7.1 Outline
-----------

The outline is a rectangle 1.2 times wider than tall. Utilization is
standard-cell area over the core area less the macros and their halos. The
starting figure is 56% of the synthesized netlist's area with registers
counted at their scan cells' area. The outline is computed by the flow's
floorplan script from the synthesized netlist and printed with its
arithmetic. For the frozen RTL (run C2) it gives the figures below.

=====================================================  ============
Item                                                   Value
=====================================================  ============
synthesized cells                                      125,042
standard cells at scan register area                   17,782.1 um2
cells at 56%                                           31,753.8 um2
deskew RAMs with 1.08 um halos, 8 x 10.52 x 30.16      2,538.3 um2
record RAM pairs with halos, 4 x 19.16 x 35.76         2,740.6 um2
core target                                            37,032.7 um2
core, 211.248 x 175.500 um                             37,074.0 um2
die with a 2.16 um margin                              215.568 x 179.820 um
die area                                               38,763.4 um2
=====================================================  ============

The die is 1.199 times wider than tall, and the utilization as defined is
17,782.1 / (37,074.0 - 5,278.9) = 55.9%. The core's width and height are
rounded to the placement site and row grids. The plan's estimate of 142 x
119 um rested on 6,300 um2 of cells, and the synthesized netlist is 2.8
times that, mostly in the framer and crc_check (section 3.4).

The outline is frozen at these figures, which the flow takes as its die
size. The netlist of run C9 (128,456 cells, 18,154.8 um2 at scan register
area) fills the same core to 18,154.8 / (37,074.0 - 5,278.9) = 57.1%. At
56% it would need a die of 217.728 x 181.170 um, over the frozen outline.

7.2 Bands
---------

The floorplan follows the data flow from south to north in three bands,
whose heights are derived from their units' cell area at 56% plus their
macros. In run P2 they are 2.16 to 51.13 um (south), 51.13 to 136.63 um
(middle) and 136.63 to 177.39 um (north), and the lane columns are 26.41 um
wide.

=======  ============================================================================
Band     Contents
=======  ============================================================================
south    eight lane columns, lane 0 west; input registers at the pins; lane front
         end; the deskew RAM at the top of its column, flipped so its read data
         pins face north
middle   deskew control, the lane merge crossbar in the centre, the framer, most of
         crc_check
north    record RAMs in four back-to-back pairs under the north pins, the record
         builder and the rest of crc_check in the channels between pairs, the
         timebase synchronizer in the north-west, and a 5 um strip along the north
         edge for the output register and skid entry
=======  ============================================================================

The register ring sits at the west edge between its pins and the middle
band. Macros are placed by script at computed coordinates, in orientations
that keep their pins on a vertical edge (N, FN, S or FS). Their origins lie
on multiples of 2.16 um in y, where row boundaries (0.27 um) and M4 tracks
(0.048 um) coincide, and on the site and M5 grids in x.

7.3 Pins
--------

Each lane's 35 PHY pins lie within that lane's column on the south edge,
lane 0 at the west end. rec_data bits 64k+63:64k lie above record RAM k on
the north edge. The timebase and ring pins are on the west edge, the scan
and test pins on the east edge, and each reset beside its clock.

8. Clock tree and scheduled skew
================================

core_clk and fab_clk are built with SLVT buffers (BUFx12f, BUFx16f and
BUFx24), with clock wires estimated on M5, an insertion delay under 350 ps
and a core_clk skew under 80 ps among unscheduled registers. A sink's clock
slew at TT follows about 19 ps plus 1.9 times its Elmore delay from the leaf
driver (run C3, 21,575 sinks), so the slew limit of 60 ps is met by keeping
leaf wires short rather than by larger drivers. Sink clusters hold up to 30
registers within 40 um, which keeps the far sink's Elmore delay under about
18 ps. Each test clock mux is placed beside its functional clock pin, so the
port's buffer drives a short wire and the root buffer drives the trunk to
the tree.

The RAM clock pins are taken off the macro tree before clock tree synthesis,
because the tree builder would clock the macros on a tree of their own. The
24 registers nearest each pin on its own clock net are kept, and after the
tree the pin is clocked beside the leaf of the one whose late arrival at the
SS corner lies nearest the tree's mean. A RAM clock pin loads as much as 45
registers, so it gets a BUFx24 of its own at the RAM's pin edge, driven from
the net that feeds that leaf's driver. The RAM is then clocked with the
registers that write and read it, one buffer stage after the same branch.

Offsets are scheduled only on RAM clock pins and token-loop registers, each
within 120 ps of its tree's mean arrival, and each is listed in the skew
table with the slack it buys and its reason. The offsets that the leaves
give are kept where they are within that limit. A RAM's read and write clock
pins are separate, so a read pin can be early without moving the write
port. Hold buffers stay under 10% of standard-cell area.

Hold is repaired with a margin of 11 ps on top of the 10 ps hold
uncertainty. At the endpoints nearest the margin, the flow's estimate with
global-route parasitics exceeded the extracted figure by 10.9 ps at the 99th
percentile (run C3), and the larger differences came from long leaves. The
ECO stage repairs what is left on the routed database with extracted
parasitics.

9. Power grid
=============

VDD and VSS run on M1 and M2 rails, M5 and M6 straps, and M7 and M8 straps,
with the block's supply pins on M8. M9 is left to the chip top. The
requirements' 2% per rail is shared between the chip top and the tile,
since their drops add. The tile's share is 1%, and the top keeps the other
1%. The tile's drop is computed with the RAMs' stated power (2.5 mW per
deskew RAM, 3 mW per record RAM, on top of their Liberty power) and fed only
where the top's M9 straps cross the M8 pins. It is judged at the SS corner
(0.63 V, 100 C), where the supply is lowest and leakage highest, so the
tile's share there is 6.3 mV.

9.1 Feed points
---------------

The top's M9 straps are taken 1.6 um wide, VDD and VSS alternating every
10.8 um, so each rail repeats every 21.6 um. The first strap lies
(215.568 - 19 x 10.8) / 2 = 5.184 um from the west edge, which centres the
20 straps on the die. They are listed below.

=====  =====  ===========  ==========  ===========================
Rail   Layer  Width (um)   Pitch (um)  Centres from west edge (um)
=====  =====  ===========  ==========  ===========================
VDD    M9     1.6          21.6        5.184 + 21.6 k, k = 0 to 9
VSS    M9     1.6          21.6        15.984 + 21.6 k, k = 0 to 9
=====  =====  ===========  ==========  ===========================

With two M8 straps per rail in every 10.8 um they cross 32 VDD and 33 VSS
pins, which gives 320 VDD and 330 VSS feed points (scripts/feed_points.py on
run C4's placed database).

9.2 Grid from the RAM current
-----------------------------

The RAMs draw 134 of the tile's 182 mW (run C3), about forty times the
logic's current density, so they set the grid. At 0.63 V a deskew RAM draws
12.6 mA and a record RAM 14.0 mA, so within 6.3 mV each RAM's resistance from
its feed points to its M4 supply pins must stay below 0.50 and 0.45 ohm.
The feed points hold the M8 pins near the supply, and a RAM's drop comes
almost entirely from its own current (full load adds under 0.05 mV at a
deskew RAM and up to 0.72 mV at a record RAM from its neighbour).

M8 is the only horizontal supply layer that can carry a RAM's current from
a feed point to the RAM, and the technology caps its width at 2 um with
1 um spacing, so each rail gets two 1.6 um straps in every 10.8 um. Over
each RAM and its halo a grid of its own adds M7 straps (0.544 um every
2.7 um), M6 straps (0.288 um every 2.16 um) and M5 straps (0.216 um every
1.08 um), so that no point of a RAM's M4 rail lies more than 0.54 um from
a strap of its net. The straps are listed below with the share of each
layer that they take.

=====  ====================  ====================  ======  =============  ============
Layer  Core straps (um)      RAM straps (um)       Area    Tracks (die)   Tracks (RAM)
=====  ====================  ====================  ======  =============  ============
M5     0.120 every 5.40      0.216 every 1.08      7.4%    13.3%          57.1%
M6     0.288 every 5.40      0.288 every 2.16      10.9%   16.2%          33.2%
M7     0.544 every 10.80     0.544 every 2.70      12.3%   16.1%          47.2%
M8     1.600 every 5.40      --                    57.9%   62.2%          64.0%
=====  ====================  ====================  ======  =============  ============

Signals used M5 at 15%, M6 at 24% and M7 under 1% of their resources in
global routing (run C4), so the straps leave room. The worst resistance is
0.42 ohm, at the gen_lane[7] deskew RAM on VDD, because the next M9 VDD
strap east of it would lie outside the die. It splits into about 0.31 ohm
of M8, 0.07 ohm of M7 to M5 and 0.05 ohm of V4 and M4 rail. On run C3's
placement this grid gives an estimated 0.85% on VDD and 0.76% on VSS at the
RAM pins (own static analysis with sign-off's resistances, feed points and
powers); the grid without the denser RAM M5 straps gave 1.12% on VDD.
Sign-off on run C4, whose grid lacked only those M5 straps, read 2.11% on
VDD and 1.74% on VSS, worst at clock buffers in the rows beside the record
RAMs, which the grid over the RAMs does not reach (section 9.3).

9.3 Clock drivers and the cell rails
------------------------------------

The cell rails on M1 and M2 are 18 nm wide, as the cells' own rails are,
about 70 and 46 ohm per micron, or 28 ohm per micron with the two layers
joined. They reach the M5 straps only where a VDD and VSS strap pair
crosses them, every 5.4 um, and at the end of a row beside a RAM the first
pair can lie up to 5.4 um away, since the core straps stop at the RAM's
halo. A logic cell draws about 2 uA there, which loses well under 1 mV on
any rail. A clock buffer draws some 50 uA (0.03 to 0.04 mW in the power
list of run C4), since it switches twice in every cycle, and 100 uA drawn
4 um from a pair loses about 11 mV, almost twice the tile's share. Every
buffer that drives a clock net therefore stands under the nearest core
strap pair, so that both of its rails meet the pair's vias inside its own
outline, and is fixed there for the later legalizations
(flow/strap_columns.tcl, after the clock tree). On run C4's final database,
with sign-off's powers and feed points, moving its 906 clock drivers so
brought the own static solve from 2.11% to 0.94% on VDD and from 1.74% to
0.90% on VSS. Sign-off on run C5, the first run with the clock drivers so
placed and the denser M5 over the RAMs, read 0.85% on VDD (5.33 mV) and
0.76% on VSS.

The tree's dummy loads, which drive nothing, are left where the tree builder
puts them, but the larger ones are clock inverters and buffers of up to
twenty times the unit size, and switch as the drivers do. In run C8 a
CKINVDCx20 dummy load drew 10.2 uW at the end of a rail beside record RAM
slice 5, 4 um from its strap pair, and sign-off read 1.06% on VDD there
(runs/C8.rst). The ECO stage's first round therefore moves every dummy
load that can cover a strap pair under the nearest one, as the clock
drivers stand, and the cells that it then overlaps are legalized around it.

10. Scan
========

Registers are swapped to SDFH scan registers by a database script after the
floorplan and stitched by location after global placement into 16 chains
whose lengths differ by at most one. A chain that passes from one clock tree
to another gets a DLLx1 lockup latch. No chain ends on a synchronizer's
first stage. Clock gates are ICGx1 cells behind the clock_gate wrapper, with
their SE pin on scan_en. The RAMs are not scanned.

scan_en is held by case analysis in functional mode, so the flow's repair
would leave it unbuffered. It gets a port buffer and a buffer tree before
global routing. In shift mode every scan register takes SI, so paths that
end on a D pin have no hold check there. The scan flush check proves on
the netlist that every SE pin is driven from scan_en through buffers alone,
which that exception rests on. Those paths cross between clock trees whose
insertion delays differ by up to 240 ps, and a capture mode, if one is added
later, would need their hold met or masked.

11. Release 1.1 ECO
===================

Release 1.1's counting was first made as an ECO on release 1.0's database
of run C7, which was not signed off. The RTL now counts that way (section
3.5) and is laid out through the whole flow. The ECO's patch, scripts and
sign-off configuration stay in the tree outside the build and CI, and run
at commit 63ebd74. This section describes the ECO on run C7's database.

11.1 Change
-----------

Release 1.1 makes every counter exact (interface specification, section
11.4). In release 1.0 each of the seven close and error counts of a window
passed through a spreading register that held up to 255 events and passed
at most three a cycle. In release 1.1 the count_register of each kind only
registers the window's popcount, the register ring's step registers widen
from 2 to 6 bits, and the seven saturating counters take a 6-bit step. The
ID register's release field changes from 1 to 2. The popcount stays a
cycle ahead of the counter, so the counter's own path is a 6-bit add, the
carry through the upper bits, the saturation select and the CLEAR, about
ten gate levels against the stage budget of section 5.1.

The change is made as an ECO on release 1.0's final database, so that
every released cell keeps its place and every unchanged net its wires. The
RTL, model and bench changes are a patch (eco/release_1_1.patch), and the
release's own files stay as they are. The registers that the change adds,
removes or gives a new next state are listed below.

================================================  =====  ==========================
Registers                                         Count  Change
================================================  =====  ==========================
``u_record_builder/u_*_count/backlog``            30     removed
``u_record_builder/u_*_count/backlog``            24     kept as clock loads
``u_record_builder/u_{ecrc,lcrc}_count/backlog``  2      kept as scan chain ends
``u_register_ring/*_step`` bits 5:2               28     added
``u_register_ring/*_step`` bits 1:0               14     next state from the window
``u_register_ring/u_*`` counters (7)              144    next state
``u_register_ring`` ring read word bits 5:4       2      ID release field
================================================  =====  ==========================

11.2 Layout steps
-----------------

The patched RTL is synthesized with release 1.0's settings. The fan-in
cones of the changed registers are compared between the two netlists, and
only the cones that differ are removed from the database and copied in
from the new netlist, joined at their boundary to the database's nets of
the same registers and ports. A buffered input port is joined behind the
release's port buffer, so that the port's load stays. Likewise a released
net from which an output port is reached through buffers is read past
those buffers, on the nearest net that reaches no port, where the
release's own logic reads it: a load added on the port's way moves the
port's arcs (run E5 read address_byte[3], the last register of chain 8, at
its output, and scan_out[8] came 9 ps later at SS). New registers become
scan registers. The scan chains change as follows (section 10):

- A removed scan register is bypassed: its predecessor drives the first
  pin on the way to its successor from which the cells serve the chain
  alone. Hold buffers that shift-mode repair shares with a functional load
  stay on the functional net.
- A new register goes into a chain right before a released register of its
  own module on its own clock tree, of the shortest chain among them. It
  takes that register's clock net, and of the registers that qualify, one
  whose clock net clocks no chain's first or last register: a load added
  to such a net moves that register's clock and with it a scan port's
  timing in the views.
- A removed register whose clock net also clocks a chain's first or last
  register stays in its place as a load of that net, out of its chain,
  its data and scan inputs tied low and its output open. Run E5 removed 11
  registers from each of two such nets; their chain ends' clock then came
  3 to 4 ps early and 5 ps sharper, which moved scan_in[11] and [13]'s
  arcs. On release 1.0's database 24 of the 54 removed backlog registers
  stay so. The import names each, and the scan flush of the ECO's netlist
  accepts these registers off chain only with their data and scan inputs
  driven by a tie-low cell and their outputs open.
- No chain's first or last register changes, so the scan ports' timing
  stays the release's. Two removed backlog registers end chains; they stay
  as scan registers without a function, their data input tied low, and
  equivalence finds them without a partner. (In run E3 their data input
  was on their scan input, which at the head of chain 12 is scan_in[12]'s
  net, an unlisted crossing.)
- The 16 chains are brought back within one register of each other. The
  longest chains keep the extra register; a chain short of its share takes
  a register straight from a chain over its share, the one nearest a
  register of the short chain on the same clock tree, and puts it right
  before that register, so no lockup latch is added.

The new cells are placed in free sites with every released cell locked.

Nets whose pins changed lose their wires, and every other net keeps its
own, except where the detailed router finds no access point at a pin
among kept wires (DRT-1231): the nets of the cells within a micron of that
pin whose wires come within half a micron of it lose theirs too, for the
pins listed in eco/route_clear_pins.txt before the route and for any
other that the router names, after which the route starts again from no
wires on the open nets. Timing repair runs before routing, on the extraction of the placed
database, where the changed nets have only their pins' load. Every net
that kept its wires is held from the repair, and so are the clock nets and
the rec_ready tree, whose trunk took a hold buffer and 31 ps of setup in
run C7's ECO stage (runs/C7.rst, section 7). Slew and capacitance, hold
and setup are repaired on that extraction first. The changed nets' wires
are then judged on placement estimates: a net over 60% of the slew limit
(192 ps of 320 ps at SS) first gets the smallest stronger size of its
driver that brings it under, without pushing the driver's input net over,
and only a net still over 80% of the limit is buffered. The estimates read
low on long nets (410 to 551 ps against 479 to 559 ps on run E3's
extraction for the 42 increment nets to the register ring), hence the
margins; sizing adds no net to route, and each buffer adds one. Hold is
not repaired on the estimates: a trial did so and left -23 ps.

The changed nets are then routed in one pass of the global and the
detailed router. The kept clock wires are held FIXED through the detailed
route, and written back afterwards exactly as they were. The router reads
a kept wire at the layer's default width, and the release's clock nets,
whose non-default rule doubles the spacing except at the tapers near
their pins, most likely looked faulty to it (its reasons were not traced):
run E3 routed 26 of them again, though their pins had not changed, the
clock roots among them. A cell that the import or the repair added or
resized can sit under a kept clock wire with pins on M2 (SDFHx1's D, SE
and SI), and in run E4 a held wire shorted a new register's SE pin
without the router reporting it. A kept clock wire whose drawn shapes
(its segments at their width, its vias and patches) come closer to a pin
or obstruction of such a cell than the layer's minimum spacing is
therefore left free. Run E5 left free every kept clock wire within
0.2 um of such a cell's box on M1 to M3, 48 of 897, among them the ring
clock's first two nets, which the router routed again; the shape test
leaves one free on E5's placed database. A held wire near a pin that the
router cannot reach (DRT-1231) is given back to the router before the
route starts again. The detailed
router's first pass visits the whole die however few nets are open, so the
route takes about half an hour and 40 GB at eight threads. Routing in a
window with the other wires held as fixed shapes would have scaled with the
change, but the router stopped on the held wires (runs/E1.rst). Fill and
the GDS follow as in the release's final stage.

11.3 Targets
------------

The ECO's own targets are the goals of its sign-off configuration. An ECO
that changes more than about 1.5% of the tile's 130,983 cells is better
made through the whole flow. A trial of the import on the clock tree
stage's database added 838 cells, removed 1,178 and reconnected 1,866
nets, and its timing repair added 250 cells. The cell and net bounds are
about 1.5 times those figures and stay within that share.

Release 1.0's sign-off read func setup +8.5 ps at SS and func hold
+5.0 ps at FF (run C7). The changed paths are core_clk counter paths with
far more slack, so neither worst path should move. The setup bound allows
5 ps for wires rerouted beside a critical path, and the hold bound 2 ps for
the difference between the ECO stage's timing and sign-off's (0.05 ps in
run C7).

==========================  ===========  =====================================
Goal                        Bound        Basis
==========================  ===========  =====================================
cells added                 at most      838 imported and 250 repair cells,
                            1,700        times 1.5
cells removed               at most      1,178 removed, times 1.5
                            1,800
cells resized               at most 100  repair resizes on the changed paths
nets routed again           at most      1,866 reconnected, times 1.5
                            2,800
func setup, SS              at least     release 1.0's +8.5 ps less 5 ps
                            +3.5 ps
func hold, FF               at least     release 1.0's +5.0 ps less 2 ps
                            +3.0 ps
==========================  ===========  =====================================

The bound on nets routed again was derived from the nets that the import
reconnects. Sign-off's figure also counts every net whose wires are
deleted with a removed cell and every net that the router reroutes beside
the change: in run E1, 1,178 deleted nets, 925 new ones and 1,199 released
nets with new wires made 3,294 (runs/E1.rst). The bound stays as derived.
Run E2 cut the nets that the scan balance reconnects (section 11.2) and
reached 2,804; run E3 cleared only the nets near the pin that stops the
detailed router (section 11.2) and reached 2,776; run E5 held the kept
clock wires through the route and reached 2,749; run E6, with fewer
clock wires left free and the clock loads kept, reached 2,770
(runs/E2.rst, runs/E3.rst, runs/E5.rst, runs/E6.rst).
