.. ===========================================================================
.. interface.rst
.. Ports, records and registers of pcie_rx_tile
.. ===========================================================================

################################################
pcie_rx_tile: Interface Specification
################################################

1. Description
==============

``pcie_rx_tile`` observes one direction of an eight-lane PCI Express link at
2.5 to 32 GT/s with non-flit framing. It takes the PHY's raw lane words,
recovers symbols or blocks, descrambles them, aligns the lanes, merges them
into one 32-byte window per core cycle, frames TLPs and DLLPs, checks their
CRCs, and writes one 512-bit record for every window toward the trace
fabric. It never acknowledges, replays or reorders anything.

This document states what is seen at the ports and registers, fully enough
to verify the tile from. Internal structure is described in the design
specification.

2. Ports
========

Every port is listed in the table below. Input and output budgets count from
the mean clock arrival at the tile's registers.

================  =====  ===  ==========  ======  ===================================
Port              Width  Dir  Clock       Edge    Function
================  =====  ===  ==========  ======  ===================================
core_clk          1      in   --          south   core clock, 1.0 GHz
fab_clk           1      in   --          north   trace fabric clock, 1.1 GHz
ts_clk            1      in   --          west    timebase clock, 250 MHz
ring_clk          1      in   --          west    register ring clock, 100 MHz
scan_clk          1      in   --          east    scan shift clock, 100 MHz
core_rst_n        1      in   async       south   core domain reset, active low
fab_rst_n         1      in   async       north   fabric domain reset, active low
ring_rst_n        1      in   async       west    ring domain reset, active low
phy_data          256    in   core_clk    south   lane i on bits 32i+31:32i
phy_sync_header   16     in   core_clk    south   lane i on bits 2i+1:2i
phy_valid         8      in   core_clk    south   lane i on bit i
rec_data          512    out  fab_clk     north   record (section 9)
rec_valid         1      out  fab_clk     north   record valid
rec_ready         1      in   fab_clk     north   fabric ready
ts_gray           64     in   ts_clk      west    Gray-coded chip timebase
ring_in_data      8      in   ring_clk    west    ring frame byte in
ring_in_valid     1      in   ring_clk    west    ring byte valid in
ring_out_data     8      out  ring_clk    west    ring frame byte out
ring_out_valid    1      out  ring_clk    west    ring byte valid out
scan_en           1      in   static      east    scan shift enable
test_mode         1      in   static      east    selects scan_clk on every flop
scan_in           16     in   scan_clk    east    scan chain inputs
scan_out          16     out  scan_clk    east    scan chain outputs
================  =====  ===  ==========  ======  ===================================

The timing budgets of the ports are given in the following table, in ns.

================================  ==========  =========  =========
Ports                             Clock       Input      Output
================================  ==========  =========  =========
phy_data, phy_sync_header,        core_clk    0.05 min,
phy_valid                                     0.35 max
rec_data, rec_valid               fab_clk                0.45
rec_ready                         fab_clk     0.50
ts_gray                           ts_clk      1.6
ring_in_data, ring_in_valid       ring_clk    4.5
ring_out_data, ring_out_valid     ring_clk               4.5
scan_in, scan_out (shift mode)    scan_clk    3.0        3.0
================================  ==========  =========  =========

test_mode and scan_en are static. In functional use both are 0. With
test_mode at 1 every register is clocked by scan_clk, the synchronized
resets are held inactive, and scan_out carries the chains. Outside shift
mode scan_out has no defined value.

3. Clocks and resets
====================

3.1 Clock domains
-----------------

core_clk, fab_clk, ts_clk and ring_clk are asynchronous to each other. The
ts_clk domain holds only the capture register of ts_gray.

3.2 Reset release
-----------------

Each of core_rst_n, fab_rst_n and ring_rst_n is asserted asynchronously and
released through a synchronizer in its own domain. Assertion reaches the
domain's logic within four cycles of its clock. After the reset input rises
(meeting the synchronizer's setup time before a rising edge, counted as edge
1), the domain's logic leaves reset after edge 4, and the first transfer that
the domain accepts is the one sampled on edge 5, PHY words aside (section
3.3). While a domain is in reset its input ports accept nothing: PHY words,
rec_ready and ring bytes are ignored.

3.3 A reset of one domain alone
-------------------------------

The effect of each reset applied alone is listed below.

==========  =============================================================================
Reset       Effect
==========  =============================================================================
core_rst_n  Lock, alignment, framing and all counters and sticky status bits are cleared.
            Unread records in the record FIFO are discarded. A record already in the
            output stage (rec_valid high) stays on rec_data with rec_valid high until
            rec_ready takes it, and one more record held in the skid entry follows it. At
            the rated clocks the fabric side takes at most seven records after core_rst_n
            falls, these two included, each whole and in order. No later record is
            offered until both sides of the FIFO are out of reset. When the core leaves
            reset it fetches the held configuration (CONTROL) from the ring domain and
            starts lock from the beginning. It takes PHY words only once it has fetched
            CONTROL. At the rated clocks, and with the ring domain out of reset, the
            first word taken is sampled 62 core cycles after edge 4 at the latest. This
            includes a core reset that meets a configuration fetch still in progress,
            which the ring then makes again. A ring frame that needs the core (a read of
            a core-domain register, a CLEAR or a CONTROL write) and is executed in that
            time goes first, and the first word taken can then be sampled as late as 92
            core cycles after edge 4.
fab_rst_n   rec_valid falls within four fab_clk cycles and the output stage is emptied.
            The FIFO's unread records are discarded. Core decoding continues, and every
            window that finds the FIFO in reset or not yet re-opened is dropped and counted
            in FIFO_DROPS. rec_valid rises again only for records written after both
            sides are out of reset.
ring_rst_n  The ring node drops any frame it holds and ring_out_valid falls. The held
            configuration returns to its reset value, but it is not sent to the core,
            which keeps decoding with the configuration it has. Core counters and status
            are kept.
==========  =============================================================================

While the core is in reset, a ring frame that needs the core completes with
status 01 (section 11.1). It can still do so when its last byte arrives up to
28 core cycles after edge 4.

4. PHY words
============

Each lane delivers one 32-bit word with ``phy_valid`` high. Bit 0 of a word
is the earliest on the wire. Valid may be low in any cycle.

4.1 8b/10b rates (2.5 and 5 GT/s)
---------------------------------

A valid word carries 32 line bits with no relation to symbol boundaries.
The sync header lines are ignored. Words are at least four cycles apart on
every lane, which any PHY meets at these rates since a word lasts 6.4 ns or
more.

4.2 128b/130b rates (8, 16 and 32 GT/s)
---------------------------------------

The PHY's gearbox delivers each block as consecutive valid words (gaps of
invalid cycles are allowed between them) and strips the sync header off the
line. The header is driven on the lane's sync header lines beside the first
word of its block, with bit 0 the first header bit on the wire:

=====  ==========================================
Value  Meaning beside a word
=====  ==========================================
00     not the first word of a block
10     first word of a data block
01     first word of an ordered-set block
11     invalid, always an error
=====  ==========================================

A data block and every ordered-set block other than SKP is four words (16
symbols). A SKP ordered set is two to six words: 4 to 20 SKP symbols (AAh),
then SKP_END (E1h) or, at 16 and 32 GT/s, SKP_END_CTL (78h) as the first
symbol of the last word, then three more symbols. Symbol k of a block is
byte k mod 4 of word k div 4, with bit 0 of the symbol earliest on the wire.

5. Lane front end
=================

5.1 Symbol lock at 8b/10b rates
-------------------------------

The line bit stream is searched for COM (K28.5, 0011111010 or 1100000101 in
transmission order abcdeifghj) at every bit offset. The first COM found
sets the symbol boundary and the running disparity, and the lane is then
locked. In the locked state every symbol is decoded by the 8b/10b table. A
decode error is a code that is not in the table (code violation) or a code
of the wrong running disparity. The lane's error counter counts decode
errors. The lane loses lock when 16 decode errors are seen without a COM at
the locked boundary in between. It then counts a slip and searches again,
starting with the bit that follows the 16th faulty symbol, so a COM that
begins inside that symbol or before it is not found. Lock falls for at least
one core cycle at every loss, even when a COM follows at once, so alignment
always restarts (section 6). A symbol with a code violation is recorded as
00h with its decode error flag set, since its value cannot be known. A
symbol with only a disparity error keeps its decoded and descrambled value.
Either way the scrambler advances as for a data symbol.

5.2 Block lock at 128b/130b rates
---------------------------------

Unlocked, the lane discards words until one has a header of 10 or 01, which
it takes as the start of a block; it then checks the following blocks. A
block is good when its first word has a header of 10 or 01 and its other
words have 00. Four good blocks in a row give lock, and the block that the
search found counts as the first of the four. While checking, a word with a
misplaced header of 10 or 01 starts the next block to check, as the first of
four again. After any other bad block the search resumes at the word after
the bad one. Neither counts a slip. Once locked, each bad block counts one
error (a header of 11, a missing header, or a nonzero header beside any
other word), and four bad blocks in a row lose lock and count a slip. The
block that follows a misplaced header is taken from the word where the lane
expected the next header. A block whose first header is bad is taken as a
four-word data block, and every word with a header fault has the decode
error flag set on its bytes.

A SKP block's length is taken from its SKP_END symbol. A SKP block without
SKP_END in its first six words is a bad block that ends after six words.

5.3 Descrambling
----------------

At 8b/10b rates the scrambler is a 16-bit register L with the polynomial
X^16 + X^5 + X^4 + X^3 + 1. For each bit of a symbol, in line order, the
output is the input XOR L[15], and L then becomes (L << 1) XOR (L[15] ?
0039h : 0), kept to 16 bits. COM sets L to FFFFh. A SKP symbol does not
advance L, and every other symbol advances it eight bits. Data symbols are
descrambled except within an ordered set (section 5.4), whose data symbols
are sent unscrambled (PCI Express Base Specification, the section on data
scrambling). This holds for TS1 and TS2 and for the data symbol that ends an
EIEOS, whose D10.2 is recorded as 4Ah. Control symbols are never
descrambled.

At 128b/130b rates the scrambler is a 23-bit register with the polynomial
X^23 + X^21 + X^16 + X^8 + X^5 + X^2 + 1: the output is the input XOR
L[22], and L then becomes (L << 1) XOR (L[22] ? 210125h : 0). Each lane has
its own seed, chosen by its logical lane number (section 7):

======  ========  ======  ========
Lane    Seed      Lane    Seed
======  ========  ======  ========
0       1DBFBCh   4       010F12h
1       0607BBh   5       19CFC9h
2       1EC760h   6       0277CEh
3       18C0DBh   7       1BB807h
======  ========  ======  ========

L takes the seed when block lock is gained and after the last symbol of
every EIEOS block. SKP blocks do not advance L. Every other symbol, of data
and ordered-set blocks alike, advances it eight bits. Only data-block
symbols are descrambled. Ordered-set symbols are passed as received.

5.4 Ordered sets
----------------

Ordered sets are recognised as shown below. Every symbol of an ordered set
is marked as an ordered-set byte in the record. At 8b/10b rates a COM
followed by PAD (K23.7) starts a TS1 or TS2, as during link training before
link and lane numbers are assigned. A COM followed by any other control
symbol is an ordered set of the COM alone, and the symbol after it is taken
as an ordinary control symbol. A TS1, TS2, EIOS, EIEOS or FTS keeps its
length whatever decode errors its symbols have, while a SKP ordered set ends
before a SKP symbol with a decode error. A decode error on the symbol after
the COM makes the COM an ordered set of its own.

=========  ==============================  ==========================================
Set        8b/10b (after COM)              128b/130b (first symbol of the block)
=========  ==============================  ==========================================
SKP        SKP (K28.0) symbols             AAh, length from SKP_END
EIOS       IDL (K28.3), 4 symbols          66h
EIEOS      EIE (K28.7), 16 symbols: the    00h
           COM, 14 EIE and one data
           symbol (D10.2 on a PCI Express
           link)
FTS        FTS (K28.1), 4 symbols          55h
SDS        --                              E1h
TS1, TS2   a data symbol or PAD, 16        1Eh, 2Dh
           symbols
other      --                              any other first symbol: passed as received
=========  ==============================  ==========================================

SKP symbols are removed per lane before alignment. At 8b/10b rates the COM
of a SKP ordered set is kept, and the SKP symbols after it are removed. At
128b/130b rates the words of AAh symbols are removed, and the word that
starts with SKP_END is kept.

6. Deskew and alignment
=======================

The lanes in use (section 7) are aligned on alignment markers:

* the COM of a SKP ordered set, at 8b/10b rates;
* the SKP_END word of a SKP block, the first word of an SDS block, and the
  first word of the first block that follows an EIEOS block and is not
  itself an EIEOS, at 128b/130b rates.

Alignment starts once every lane in use is locked, and a lane's lock acts
on the alignment as soon as it is gained. A marker in a later PHY word than
the one that completes the last lane's lock is therefore taken, such as the
SDS that follows the fourth TS1 block. A marker in that PHY word (at 8b/10b
rates, a SKP ordered set whose COM gives a lane its lock), or in a lane's
words sampled up to 8 core cycles before it at 8b/10b rates (a SKP ordered
set counting from the symbol after its COM) or up to 1 core cycle before it
at 128b/130b rates, can fall on either side, because the front end's
latency is not specified. The first marker that
any lane in use takes sets the type, and every other lane takes only the
first marker of that type that it sees. When every lane in use has taken a
marker, the lanes are read together from those markers on, and the tile is
aligned. The tile holds up to 63 words of skew between the earliest and the
latest lane, which is 64 ns at 32 GT/s. Markers of one type are taken to be
more than 63 words plus the skew apart on a lane, as on a PCI Express link.
Closer markers can align the lanes on different ordered sets without a
deskew error.

A deskew error is counted, the sticky status bit set, and alignment started
again when:

* a lane has held its marker for 63 further words without the tile becoming
  aligned (the skew exceeds the depth), or
* once aligned, the lanes read together do not all carry a marker of the
  same type at the same time.

A lane that loses lock restarts alignment, without a deskew error. The
loss takes effect at the PHY word that makes the fourth bad block bad at
128b/130b rates, or that completes the 16th decode error at 8b/10b rates.
The windows ended by rows whose last word was sampled before that word are
recorded, and the window still being filled is discarded (section 7.3). At
8b/10b rates a row sampled within three core cycles of that word can fall
on either side, and a lane word that a COM ends counts here from the symbol
after the COM. No window is recorded while the tile is not aligned.

7. Lane merge and windows
=========================

7.1 Link width and lane order
-----------------------------

CONTROL sets the link width W (1, 2, 4 or 8) and lane reversal. Physical
lanes 0 to W-1 are in use. Without reversal, logical lane l is physical lane
l. With reversal, logical lane l is physical lane W-1-l. Lanes W to 7 are
held idle. They never lock and count no errors or slips.

7.2 Byte order
--------------

The link's byte stream is striped over the logical lanes: stream byte n is
carried by logical lane n mod W as that lane's symbol n div W. A row is one
lane word (four symbols) from each lane in use, so it holds 4W stream bytes,
and a window of 32 bytes holds 8/W rows. Window byte j holds stream byte j
of the window.

7.3 Window ends and padding
---------------------------

A window normally ends when its 32 bytes are filled. It ends early, and its
remaining bytes are padding, in the following cases:

* before a row that carries a SKP ordered set, and right after that row, so
  that a SKP ordered set always has a window of its own;
* after every row that holds a symbol of an EIOS;
* when 256 core cycles pass without a new row while a window is partly
  filled or the last window ended still waits for its successor (section 8);
* before the lock restarts because CONTROL changed, or recording is disabled.

At 8b/10b rates the COM of a SKP ordered set also starts a new lane word of
its own, and the bytes before it in the previous word, and after it in its
own word, are padding. A padding byte is recorded as 00h with the control
and ordered-set flags set. No real symbol has that combination.

Every window's real bytes are therefore contiguous on the line, and any
padding follows them.

When alignment is lost, the window still being filled is discarded, without
a count or an overflow bit.

8. Framing and checks
=====================

The framer takes each window together with the first four bytes of the
next one. When the tile has no successor window to offer (after an EIOS,
after the 256-cycle idle time, before a lock restart, or when alignment is
lost) the window is finished as if padding followed it.

8.1 Framing at 128b/130b rates
------------------------------

Only data bytes carry tokens. Ordered-set and padding bytes are never part
of a packet, and the first data byte after any of them is a token. From
there on the next token follows each token at the distance that it states:

==========  ==============================  ====================================
Token       Bytes                           Distance to the next token
==========  ==============================  ====================================
IDL         00h                             1
SDP         F0h ACh                         8 (token, 4 DLLP bytes, 2 CRC bytes)
STP         byte 0 low nibble Fh            4 x Length bytes
EDB         C0h C0h C0h C0h                 4
EDS         1Fh 80h 90h 00h                 4
==========  ==============================  ====================================

The STP token holds the TLP Length in DW, counted from the token to the last
LCRC byte: byte 0 bits 7:4 are Length[3:0], byte 1 bits 6:0 are
Length[10:4] and bit 7 is the frame parity, byte 2 bits 7:4 are FCRC[3:0]
and bits 3:0 are the sequence number bits 11:8, and byte 3 is sequence
number bits 7:0. FCRC is the CRC of Length[10:0] (bit 10 first) with the
polynomial X^4 + X + 1 and a zero start. The parity makes the 16 bits of
Length, FCRC and parity even. An STP with a bad parity, a bad FCRC, or a
Length below 5 is a framing error. A token position that holds none of the
tokens above is a framing error too. After either error the framer skips to
the next ordered-set or padding byte. An EDS whose bytes are 1Fh 80h 90h
00h is taken before the STP rule. An EDB that does not follow a TLP is a
framing error, and the framing resumes after it.

A TLP closes on its last LCRC byte. It is nullified when an EDB token
follows it at once. A DLLP closes on its second CRC byte. A packet that
meets an ordered-set or padding byte before its close is abandoned: it gets
no close slot and counts as a framing error.

8.2 Framing at 8b/10b rates
---------------------------

Packets are delimited by control symbols. STP (K27.7, FBh) starts a TLP, SDP
(K28.2, 5Ch) starts a DLLP, END (K29.7, FDh) closes a packet, and EDB
(K30.7, FEh) closes a nullified TLP. The close is on the END or EDB symbol.
Data bytes outside packets are idle and are not checked. The following
cases are framing errors:

* END or EDB outside a packet (no close);
* STP or SDP inside a packet, any other control symbol, an ordered-set or a
  padding byte inside a packet: the packet is abandoned with no close, and
  an STP or SDP then starts a new packet;
* a DLLP whose END does not follow exactly six bytes, a DLLP closed by EDB,
  or a TLP with fewer than 18 bytes between STP and END.

A close of the last kind is recorded with its framing error bit set and its
CRC and ECRC-present bits (7 to 10) clear. A TLP closed by EDB also has its
nullified bit set and counts in NULLIFIED.

A TLP at 8b/10b rates is STP, two sequence number bytes, the header, the
data, the optional ECRC, four LCRC bytes and END. A DLLP is SDP, four bytes,
two CRC bytes and END.

8.3 CRC checks
--------------

Each CRC register is updated bit by bit, bit 0 of each byte first: with
input bit b, the feedback f is b XOR the register's top bit, and the
register becomes (register << 1) XOR (f ? polynomial : 0). A transmitted
CRC is the complement of the register, sent with its top bit first (bit i
of CRC byte k is register bit W-1-(8k+i) for a W-bit CRC). Each check runs
the register on through the received CRC bytes and compares the result
with a residue.

==========  =====  ==========  =========  ===========================================
Check       Bits   Polynomial  Start      Bytes covered before the CRC
==========  =====  ==========  =========  ===========================================
LCRC        32     04C11DB7h   FFFFFFFFh  {0h, seq[11:8]}, seq[7:0], header, data, ECRC
ECRC        32     04C11DB7h   FFFFFFFFh  header and data, with Type[0] (header byte 0
                                          bit 0) and EP (byte 2 bit 6) taken as 1
DLLP CRC    16     100Bh       FFFFh      the four DLLP bytes
==========  =====  ==========  =========  ===========================================

A correct LCRC, ECRC or DLLP CRC leaves the residue C704DD7Bh, C704DD7Bh or
F6AAh. An inverted LCRC leaves 0. A TLP's LCRC check passes when it leaves
C704DD7Bh and the TLP is not nullified, or when it leaves 0 and the TLP is
nullified. The ECRC is present when TD (header byte 2 bit 7) is 1, and is
then the four bytes before the LCRC. A TLP with TD set and fewer than 20
bytes from the first header byte to the last LCRC byte is a framing error.
Its close is recorded with the framing error bit set and its CRC and
ECRC-present bits (7 to 10) clear, and at 128b/130b rates framing goes on at
the next token.

8.4 Close slots
---------------

A window has CLOSES_PER_WINDOW close slots (2 in this tile). The packets
that close in a window fill its slots in order of their close position. A
window with more closes than slots is not recorded, CLOSE_OVERFLOWS counts
it, and the next record written has its overflow bit set. The framer keeps
framing through such a window.

9. Record
=========

9.1 Bit map
-----------

One 512-bit record is written for every window formed while the tile is
enabled and aligned, unless the window is dropped (section 8.4 and 10). The
bit map is given below.

=========  ========================================================================
Bits       Field
=========  ========================================================================
255:0      window bytes: byte j at 8j+7:8j
383:256    byte flags: byte j at 256+4j+3:256+4j (bit 0 control symbol, bit 1
           ordered-set byte, bit 2 decode error, bit 3 packet start)
447:384    timebase stamp, binary
463:448    record header (section 9.2)
511:464    close slots: slot k at 464+16k+15:464+16k (section 9.3); slots at and
           above CLOSES_PER_WINDOW are zero
=========  ========================================================================

The control flag marks an 8b/10b control symbol, and is never set at
128b/130b rates except on padding. The packet start flag marks the first
byte of an STP or SDP that starts a packet.

9.2 Record header
-----------------

The record header fields are listed below.

=====  ===================================================================
Bits   Field
=====  ===================================================================
1:0    number of close slots in use
4:2    rate: 0 = 2.5, 1 = 5, 2 = 8, 3 = 16, 4 = 32 GT/s
6:5    width: 0 = x1, 1 = x2, 2 = x4, 3 = x8
7      lane reversal
8      overflow: at least one window was dropped since the last record
9      a byte of this window has a decode error
10     a framing error was found in this window
11     a close slot of this window has an LCRC, ECRC or DLLP CRC error
12     a deskew error occurred since the last record
13     this window holds padding
15:14  zero
=====  ===================================================================

9.3 Close slot
--------------

The fields of a close slot are listed below. CRC and framing bits are 1 for
an error.

=====  ===================================================================
Bits   Field
=====  ===================================================================
0      valid
5:1    close position: window byte of the packet's last byte
6      0 = TLP, 1 = DLLP
7      LCRC error (TLP)
8      ECRC present (TLP)
9      ECRC error (TLP with ECRC)
10     DLLP CRC error (DLLP)
11     nullified (TLP)
12     framing error
15:13  zero
=====  ===================================================================

9.4 Timebase stamp
------------------

The stamp is the binary value of ts_gray, resynchronised into core_clk, that
the core takes L core cycles after the core_clk edge that sampled the last
word of the window's first row at the PHY pins. L is 5 at 128b/130b rates.
At 8b/10b rates the last word is the PHY word that carries the last bit of
the row's last symbol, and L is 10 to 14, depending on that symbol's place
in the word and on the words of its lane ahead of it. A lane word whose last
symbol is a COM (the own word of a SKP ordered set's COM among them), and
the padded word before the COM of a SKP ordered set, count as sampled with
the PHY word that carries the last bit of that COM, although the tile
completes them only with the symbol after it. A PHY pause after a COM
therefore does not move the stamp.

Packets that start in one window share its stamp. Because every window's
real bytes are contiguous on the line, the line time of window byte j
follows that of byte 0 by (j div W) symbol times (4 ns, 2 ns, 1 ns, 0.5 ns
or 0.25 ns at 2.5 to 32 GT/s, the 128b/130b sync header aside).

The timebase reaches the core through the ts_clk capture register, a
two-register synchronizer and an output register, so the value taken on a
core_clk edge left the ts_gray pins 3 to 7 ns before that edge (three core
cycles, and up to one ts_clk period more). At 128b/130b rates the stamp's
value therefore left the pins between two core cycles before and two after
the edge that sampled the row's last word, and at 8b/10b rates later. For
verification, the stamp lies between the timebase value at the ts_gray pins
2 core cycles before the edge that sampled the last word of the window's
first row, and the value 64 core cycles after that edge.

10. Record output
=================

A record moves on a fab_clk rising edge at which rec_valid and rec_ready are
both high. While rec_valid is high and rec_ready low, rec_data and rec_valid
hold. Records leave in the order of their windows, each exactly once. The
record FIFO holds 128 records, the output register and the skid entry
included. A window that finds it full is dropped and
counted in FIFO_DROPS, and the next record written has its overflow bit set.
Since fab_clk is faster than core_clk, a fabric that holds rec_ready high
takes every window.

11. Register ring
=================

11.1 Frames
-----------

A frame is seven bytes on consecutive ring_clk cycles with the valid line
high, separated from the next frame by at least one cycle with valid low.

======  ======================================================================
Byte    Content
======  ======================================================================
0       hop: bit 7 done, bits 6:0 node count
1       command: bit 7 write, bits 6:0 ignored in a request. A response keeps
        bits 7:2 as received and holds the status in bits 1:0
2       register address (byte address, a multiple of 4)
3 to 6  data, least significant byte first
======  ======================================================================

A frame that ends early is discarded. Bytes that follow the seventh without
a gap are discarded. A frame with the done bit set is passed on unchanged.
A frame whose node count is not zero is passed on with the count lowered by
one. A frame with count zero is executed and replaced by its response: done
set, the status in the command byte, and in bytes 3 to 6 the read value, or
the written value for a write. The node stores each frame whole before it
sends it, so a passed frame starts within four cycles after its last byte
arrived, and a response within 64 cycles.

The ring master keeps one frame in flight. A frame whose first byte arrives
while the node holds one is discarded to its end.

The status codes are given below.

======  ======================================
Status  Meaning
======  ======================================
00      done
01      core in reset, nothing was done
10      no register at this address
======  ======================================

11.2 Configuration transfer
---------------------------

CONTROL is held in the ring domain. A write to it is sent to the core by a
handshake, and its response leaves once the core has taken the value, or at
once with status 01 when the core is in reset (the core fetches the held
value when it leaves reset). When rate, width or reversal change, or enable
falls, the tile finishes its windows (section 7.3) and restarts lock,
alignment and framing.

11.3 Registers
--------------

The registers are listed below.

=======  ===============  ====  =============================================================
Address  Name             Type  Content
=======  ===============  ====  =============================================================
00h      ID               ro    bits 31:8 505254h, bits 7:4 release (2), bits 3:0
                                CLOSES_PER_WINDOW
04h      CONTROL          rw    bit 0 enable, bits 3:1 rate, bits 5:4 width, bit 6 reversal;
                                bits 31:7 are ignored and read as 0; reset 00000030h (x8,
                                2.5 GT/s, disabled); rate codes 5 to 7 act as 4
08h      CLEAR            wo    writing bit 0 as 1 clears every core counter and sticky bit;
                                reads 0
0Ch      STATUS           ro    bits 7:0 lane locked, bit 8 aligned, bit 9 deskew error,
                                bit 10 close overflow, bit 11 FIFO drop (bits 9 to 11 sticky)
10h      TLP_COUNT        ro    32-bit count of TLP closes
14h      DLLP_COUNT       ro    32-bit count of DLLP closes
18h      LCRC_ERRORS      ro    16-bit count of TLPs with an LCRC error
1Ch      ECRC_ERRORS      ro    16-bit count of TLPs with an ECRC error
20h      DLLP_CRC_ERRORS  ro    16-bit count of DLLPs with a CRC error
24h      NULLIFIED        ro    16-bit count of nullified TLPs
28h      FRAMING_ERRORS   ro    16-bit count of framing errors
2Ch      CLOSE_OVERFLOWS  ro    16-bit count of windows dropped for too many closes
30h      FIFO_DROPS       ro    16-bit count of windows dropped at the record FIFO
34h      DESKEW_ERRORS    ro    16-bit count of deskew errors
40h+4i   LANE_i (i 0..7)  ro    bits 15:0 errors (decode errors at 8b/10b, bad blocks at
                                128b/130b), bits 23:16 slips, bit 24 locked
=======  ===============  ====  =============================================================

Counts of closes count every close recorded or not. STATUS and the
registers after it are in the core domain. A write to a read-only register, or a read of CLEAR,
completes with status 00 and changes nothing. Any other address returns
status 10.

11.4 Counting
-------------

Every counter counts each event of its kind up to its largest value, where
it saturates and stays until a CLEAR or a core reset. The events of one
window are added to their counters together, at most four core cycles after
the window's record is offered to the record FIFO or the window is dropped.
No event waits for a later window, so the counts are exact four core cycles
after the last window. After the link's last word, the last window can take
the idle time of section 7.3 to finish. A window of 32 bytes holds fewer
than 64 events of one kind, which is the most that a counter takes at once.
The largest counts are listed below.

===============================  ==================  ==================
Counter                          8b/10b rates        128b/130b rates
===============================  ==================  ==================
TLP_COUNT, NULLIFIED             16                  2
DLLP_COUNT                       16                  4
DLLP_CRC_ERRORS                  4                   4
LCRC_ERRORS, ECRC_ERRORS         2                   2
FRAMING_ERRORS                   32                  17
every other counter              1                   1
===============================  ==================  ==================

A CLEAR and a snapshot are carried out in the core domain after the last
byte of their frame arrives and before the first byte of the response
leaves, so a response with status 00 means that the counters have been
cleared or copied. The count read after a CLEAR is the sum of the events of
every window added after the cycle in which the CLEAR took effect.

Release 1.0 of the tile passed at most three events of one kind a cycle to
its counter and held the rest back, up to 255 events of each kind. A
counter falls behind where a run of windows brings more than three of its
events a cycle. This happens to DLLP_COUNT and DLLP_CRC_ERRORS with
back-to-back DLLPs at x8 and 32 GT/s (four a window). It happens to
FRAMING_ERRORS with a run of stray END symbols at x8 and 5 GT/s (32 a window
every eight cycles), and at 128b/130b rates with EDB tokens that follow no
TLP (up to eight a window) or where the bad blocks of alternate lanes (one
lane of two at x2) are taken as data between the ordered-set bytes of the
others. Every byte of those lanes is then a token, and a framing error
unless it is IDL, so a window holds up to 16, or 17 when its first byte also
abandons a packet from an earlier window. In release 1.0 the excess over 255
waiting events is lost, and events still waiting when a CLEAR takes effect
are counted after it. The other counters take at most three events a cycle
at the word rate of section 4, so they count alike in both releases.

The ID register's bits 7:4 give the release, as listed below.

=======  ===========  =======================================================
Release  ID bits 7:4  Counting
=======  ===========  =======================================================
1.0      1            up to three events of a kind a cycle, up to 255 wait
1.1      2            every event of a window at once
=======  ===========  =======================================================

12. Where requests meet
=======================

The outcome where two requests can meet on one resource is listed below.

=======================================  =================================================
Case                                     Outcome
=======================================  =================================================
counter increment and CLEAR, same cycle  counter is 0; the increment is cleared with it
sticky status event and CLEAR            bit is 0; the event is cleared with it
counter increment and snapshot           the snapshot holds the value before it; a later
                                         read sees the increment
CLEAR during a core reset                status 01; nothing else is done
read that meets a core reset             one of three outcomes, never a mix of the two
                                         values: the value before the reset with status
                                         00, status 01 with data 0, or a value after the
                                         reset with status 00
two CONTROL writes                       each completes before the next frame is taken,
                                         so the core applies them in order
CONTROL write during a core reset        status 01; the core takes the value on release
frame while a frame is held              the new frame is discarded
rec_ready during fab reset               ignored
windows while the FIFO is in reset       dropped, counted in FIFO_DROPS
more closes than slots                   window dropped, CLOSE_OVERFLOWS counts it
=======================================  =================================================

13. Throughput
==============

With every lane in use presenting a word in every cycle, x8 at 32 GT/s, and
no SKP ordered set in the interval, the tile writes 32 window bytes to the
record FIFO per core cycle.
