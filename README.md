# pcie_rx_tile

`pcie_rx_tile` is the eight-lane PCI Express receive decode tile of the
Potenza-LDT protocol analyzer. It takes 32 raw bits per lane per core cycle
from the PHY at 2.5 to 32 GT/s (non-flit framing), recovers symbols or
blocks, descrambles, deskews and merges the lanes into one 32-byte window per
1.0 GHz core cycle, frames TLPs and DLLPs, checks their LCRC, ECRC and DLLP
CRC, and writes one 512-bit record per window through a two-clock FIFO of
eight RAMs toward the trace fabric. It is hardened once in ASAP7 as a flat
hard macro with 16 RAM macros, and the analyzer places four copies.

![Routed tile](runs/layout.png)

The picture shows the routed tile of run C11 with its standard cells
coloured by unit and its 16 RAMs outlined. The lane front ends and deskew
logic fill the south band around the eight deskew RAMs, and the lane merge
lies along their north edge. The framer fills the middle and the east, and
the CRC check the north-west of the middle and the north band between the
record RAMs. The north band holds the four pairs of record RAMs with the
record FIFO along the north edge and the record builder in the north-east;
the register ring lies on the west edge. Hold, repair and clock buffers
and the top-level clock and reset cells are grey.

## Status

The RTL of this tree carries nine mends against release 1.0's.
Windows formed before a lane loses lock are recorded, the COM search after
a loss of symbol lock starts at the bit after the 16th faulty symbol, a row
that a held COM ends is stamped from the COM's presentation, and after a
core reset the core answers no ring request until it has seen the request
low. Every event of a window is added to its counter at once (release
1.1's counting, ID release field 2), a rise of the lanes' lock acts on the
alignment at once, a fall restarts it at once, so that a SKP ordered set
right after a lane regains lock is taken, while the row that the last word
before the fall completes is still read and its window recorded, no data
symbol of an 8b/10b ordered set is descrambled, the EIEOS's D10.2 included,
and a SKP ordered set on any lane in use ends the window before its row, so
that when some lanes lack the set the window before the marker row is
recorded and only the one that the row starts is discarded. The
constraints derate the RAMs' own setup and hold checks by 10%. The bench
has a test of each mend that fails on the RTL before it, and the function
checks pass (bench, coverage 99.1% of lines and 97.6% of branches, mutants
30 of 30 and 19 of 20, CI).

**The layout of this RTL is not signed off.** Run C12 laid it out with
`make all` at commit 58c7c7f from an empty build folder (runs/C12.rst).
Its `signoff run --record` ended with SIGNOFF FAIL on the clocks check
alone: the ECO stage split one fab_clk leaf, stretched along the north
edge, only once, so four record FIFO port registers on a copy of the leaf
driver came 47.1 ps after the fab_clk port registers' mean at SS (bar
45.45 ps), and six registers left on the leaf had 63.0 to 64.7 ps of clock
slew at TT (bar 60 ps). The ECO stage now joins such loads to several near
leaves and splits again while a pin over the limit stays on the net
(commit 674727e). Run C13 ran that stage on run C12's routed database
(runs/C13.rst): its first round left every clock pin under 55 ps at TT
(worst 48.3 ps) with setup met and hold missed by 7.8 ps at FF at three
endpoints, and it ended during the route of round 2's hold repair, so it
has no final database and no sign-off; whether the joined port registers
meet the port-skew bar is not known. signoff/pending lists the three items
of run C12's sign-off that failed.

The last signed-off tile is run C11, of the RTL before the ninth mend
(runs/C11.rst): `signoff run --record` and `signoff run --release` on its
final database ended with SIGNOFF PASS, with an empty pending list, and
the clock report at both corners, the scan flush and the four-state
simulation passed. The picture, the table of targets and results below,
the integration notes and the skew and pin tables give run C11's figures
and views. `make` in this tree rebuilds run C12's synthesis and the stages
after it with the changed ECO stage, not run C11's database.

Runs C8 (the RTL with the first four mends) and C10 (the RTL with seven)
signed off in both modes as well (runs/C8.rst, runs/C10.rst).

**Release 1.0** was declared with the figures of run C7, from the flow of
commit 2ee42b0. On run C7's final database the whole sign-off run ended
with SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels and
faults not applicable), and `signoff run --release` ended with SIGNOFF PASS
as well. The clock report at both corners, the scan flush and the
four-state simulation passed, and every hand-off view built and passed its
read-back check (runs/C7.rst). That database has the defects that the mends
remove, and was timed without the RAM check derate.

**Release 1.1** (every event counted, ID release field 2) is the counting
of this tree's RTL. It was first made as an ECO on run C7's database (runs
E1 to E6), which is not signed off: its boundary differs from release 1.0's
at 59 points after three attempts (runs E4 to E6). That ECO's patch,
scripts, cases and sign-off configuration (eco/,
signoff/pcie_rx_tile_eco.toml) stay in the tree outside the build and CI;
they run at commit 63ebd74.

The flow runs from the committed files through scan stitching, the clock
tree, global routing, detailed routing, an ECO stage, the final report and
GDS (`make flow-final`), and `make signoff` runs the whole sign-off and the
own checks on its result. The ECO stage splits the clock leaves over the
typical corner's slew limit: the far part joins a near leaf of the same
tree where one has room for it, and otherwise gets a copy of the leaf
driver in parallel. It moves the clock tree's larger dummy loads under
strap pairs, routes the changed nets again, and repairs timing in a second
round where the split leaves a miss (runs/C7.rst, runs/C8.rst,
runs/C10.rst, runs/C11.rst). Each of its routes runs in an OpenROAD session of its own,
since the router's first pass over the whole die takes about 40 GB here,
and a route that the router stops on a pin without access point (DRT-1231)
starts again from the edited database with that pin's net freed.

`signoff/pending` lists the clocks items that run C12's sign-off failed.

## Targets and results

The table gives each target of the specification against the latest
measured result and the run that measured it. Run C11's figures come from
sign-off and the clock report on run C11's final database, the last signed
off, whose RTL lacks the ninth mend (flow of commit e45e931); run C12's
sign-off figures are in runs/C12.rst. C3's come from
commit 2820af5. Runs are
described under `runs/`. Figures from before detailed routing rest on estimated parasitics.
Figures that end at a RAM pin rest on the RAMs' typical-only Liberty and
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 bytes per core cycle | 32.0 | bench `workload`, C3, C11 and CI |
| Bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | pass; 99.1% lines, 97.6% branches; 100% and 95% of mutants | C11 sign-off, and CI |
| Gate-level simulation, equivalence | pass on the final netlist | gatesim, equiv and rtl pass | C11 |
| Placed instances | about 50,000 (estimate), corrected to the RTL's 131,901 synthesized cells (specification, section 3.4) | 131,901 synthesized; 138,295 standard cells and 16 RAMs in the final database | C11 |
| Utilization | 56% starting figure | 58.5% as defined at the floorplan in the frozen outline, 61.19% of the core less the RAMs and halos in the final database; the outline was frozen from run C2's netlist at 55.9%, and at 56% this netlist would need a die of 219.888 x 183.060 um, over the locked outline | C11 |
| Outline | at most 38,764 um2, 1.2:1 | 215.568 x 179.820 um (1.199:1), 38,763.4 um2 | C11 |
| Insertion delay (SS) | at most 350 ps on core_clk and fab_clk | core_clk mean 317.3 ps, fab_clk 178.1 ps (FF: 208.7, 119.6) | C11 |
| core_clk skew among unscheduled registers | under 80 ps | 70.9 ps at SS, 49.3 ps at FF | C11 |
| Scheduled offsets | RAM clock pins and token-loop registers, each within 120 ps and listed | 51 pins, -10.3 to +24.0 ps at SS, -15.1 to +24.5 ps at FF (doc/skew_table.rst) | C11 |
| Hold buffers | under 10% of standard-cell area | 3.28% (8,757 buffers) | C11 |
| SLVT share | at most 35% of cells | 21.2% | C11 |
| Global routing | no overflow, signal on M1 to M7 | no overflow, 1,056,703 um | C11 |
| Detailed routing | no violation | none after 6 passes (810,127 um), and none after the ECO stage's route | C11 |
| LVS | clean | lvs passes: 0 of 139,603 nets open, 0 shorts (ASAP7 has no LVS deck; sign-off traces metal to pins) | C11 |
| Setup and hold in both modes, routed | no violation | sign-off, RAM checks derated by 10%: func setup +1.3 ps (SS, rec_ready to the record FIFO's rec_data[409]), func hold +4.0 ps (FF); shift hold +4.0 ps (FF), shift setup +870 ps | C11 |
| Slew | at most 320 ps (Liberty) | electrical passes (worst 276.6 ps); every port buffered | C11 |
| Clock-pin slew (TT) | at most 60 ps (sign-off's ASAP7 bar) | passes; worst pin 52.3 ps | C11 |
| Port skew (sign-off's bar, 5% of the period) | fab_clk at most 45.45 ps | passes: fab_clk 14.3 ps at SS (15.5 at FF), core_clk 13.5 ps of 50 | C11 |
| Constrained | every path between clocks bounded | passes, with the lockup latches' bound | C11 |
| DRC | clean | no marker in the judged rules, on the 80 of 396 windows that sign-off samples on ASAP7; the router's own rules cover the whole tile (integration notes, section 9) | C11 |
| IR drop | 1% per rail (the tile's share) | 0.86% VDD (5.42 mV, at the supply pin of deskew RAM 7, estimate), 0.79% VSS (5.00 mV) | C11 |
| Power | -- | 191.2 mW on the workload at SS (estimate: RAM power is their stated figure) | C11 |

CLOSES_PER_WINDOW is 2, as planned. Synthesis of the RTL gives 131,901
cells (run C11), two and a half times the requirements' early estimate of 50,000
placed instances, and the specification's planned size is corrected to
that figure, unit by unit. Setting CLOSES_PER_WINDOW to 1 would not bring
it near, because every close is CRC-checked whatever the number of slots.
Most of the difference is in the framer's pipeline registers and the CRC
XOR networks (specification, section 3.4).

## RTL freeze

The RTL was frozen as of run C2 and reopened for the nine mends above, each
with a failing test. The outline stays frozen at 215.568 x 179.820 um
(38,763.4 um2, 1.199:1), derived from run C2's netlist at 56% in the
specification, section 7.1, and the flow takes it as given. Later RTL
changes need a reason from a report, a review or a failing test.

## Known limitations

The following weaknesses are known and open.

- One mutant survives: the deskew spare register forced to load every
  cycle. It only matters beyond the 63 words of skew that the specification
  allows, so no test within the specification reaches it (runs/F2.rst).
- The record header's rate, width and reversal are latched when the first
  window after a restart reaches the record builder. This holds because the
  restart follows the flush by 16 core cycles and the framer drains in 15, a
  margin of one cycle that no test exercises at its edge.
- The clock tree stage can leave registers on a leaf far from the leaf's
  other loads (133 um in run C9, 135 um in run C11, 110 and 80 um on either
  side of the driver in run C12). The ECO stage mends them only where their
  clock pins are over the typical corner's slew limit less 5 ps, and only
  by joining them to near leaves with room for them, as it did for three
  fab_clk registers in run C11 (runs/C11.rst, section 3); with too little
  room within 25 um it falls back to a split buffer fed from the level
  above, which can put the register's clock late, as in runs C9 and C12.
  Sign-off's port-skew check is the only check of that arrival.
- Func setup at SS is met by 1.3 ps (rec_ready to the record FIFO's
  output register) and func hold at FF by 4.0 ps in run C11, the tile's
  timing alone (by 31.1 and 5.1 ps in run C12, whose sign-off failed on
  clocks). Flat timing of the four copies in the top
  was not run; it is the top's check.
- The static drop on VDD is 0.86% of the 1% share in run C11, at the supply
  pin of deskew RAM 7, where the current is the RAM's stated power; the
  figure is an estimate and has 0.88 mV of margin.
- Four of the clock tree's dummy loads (clkload78, clkload91, clkload92 and
  clkload95 in run C11) found no free strap pair within four rows and stay
  off one. The flow moves the dummy loads only in the ECO stage, after
  routing, so their displaced neighbours and 615 nets were routed again
  there in run C11; the clock tree stage leaves them where the tree builder
  puts them.
- The ECO stage's route stops on DRT-1231 at pins that no edit touched:
  twice in run C11, at two scan registers' SE pins, once in run C12, at a
  scan register's SI pin, and three times in run C8. Each stop costs 5 to 20 minutes before the route starts again without
  that net, and a third stop in one round would end the stage with an
  error (runs/C11.rst, section 3).
- The timing model's input setup arc at phy_data[0] is optimistic by
  38.2 ps in run C11, 1.8 ps inside the model check's 40 ps tolerance
  (integration notes, section 8.3).
- Global placement pads every cell by one site on each side. It cut the
  router's pin access from 9.8 minutes to 14 s, but not its first pass
  (18,228 violations in C4 and 35,954 in C5, against C3's 18,590), which
  converges in later passes.
- Shift mode does not check hold on scan registers' D pins, which take SI
  in that mode (the scan flush check proves that every SE pin hangs on
  scan_en through buffers). Those paths cross clock trees whose insertion delays differ
  by up to 240 ps, so a capture mode would need their hold met or masked.
- The scan flush simulation gives flops and latches a 20 ps clock-to-output
  delay, because at zero delay Icarus let a register take its neighbour's
  new value behind a deeper clock branch. The simulation therefore does not
  show whether the lockup latches are needed; shift-mode timing does.
- Run time. Run C11's stages at 8 jobs took: synthesis 355 s, floorplan
  122, global placement 523, detailed placement 215, clock tree 492, global
  routing 1,019, detailed routing 3,401 at 12 threads (6 passes), the ECO
  stage 4,653 (two DRT-1231 stops, one route and a measuring round), final
  426, the views about 12 minutes and `signoff run` about 34 minutes, about
  3.8 h in all (runs/C11.rst). Detailed routing peaked at 44.3 GB in the
  router's count of the machine's 48, so nothing else runs beside it.
- The model and the tile can place a loss of lock apart by up to three core
  cycles. At 128b/130b rates the model loses lock at the last word of the
  fourth bad block and the tile at the word that makes it bad, which
  matters only for rows of skewed lanes completed in between. At 8b/10b
  rates the model drops a lane word that the PHY word holding the 16th
  decode error completes, which the tile records. No case reaches either
  difference. The word packer's clear one cycle after a loss of symbol lock
  cannot be seen at the outputs, because a SKP COM flushes the lane's bytes
  before its marker, so a mutant that removed it would survive if drawn.
- The model restarts lock and alignment at every CONTROL write, where the
  tile restarts only when rate, width, reversal or enable change (interface
  specification, section 11.2). The cases change the value at every write;
  the generator checks it only between the sections of a SKP set right
  after a lane regains lock.
- A marker in the PHY word that completes the last lane's lock, such as a
  SKP ordered set whose COM gives a lane its 8b/10b lock, can be taken or
  not (interface specification, section 6), so no case has one; the model
  refuses it. A trial case of that kind at x1, x2 (one cycle of skew), x4
  and x8 matched the tile with the marker taken, on the RTL of this tree.
- The line encoder's word_cycles() rounds each word's cycle and spaces the
  next from the rounded one, so a spacing of 6.4 core cycles (5 GT/s) puts
  words 6 cycles apart and one of 12.8 (2.5 GT/s) 13 apart. The 8b/10b
  cases therefore run slightly off their stated rates, within the four-cycle
  minimum of the interface specification (section 4.1). Correcting it would
  change every 8b/10b case.
- At a loss of alignment the model finishes the window still being filled
  as a padded window, where the tile and the interface specification
  (section 7.3) discard it. No case reaches the difference.
- The bench's lower bound on the stamp is the timebase one core cycle
  before the sampling edge, stricter than the interface specification's
  two cycles (section 9.4). It holds at the bench's one phase of ts_clk,
  and would fail at others that the specification allows.
- A PHY that breaks the four-cycle spacing of 8b/10b words overflows the
  symbol aligner's bit buffer, which drops the bits it holds unsearched and
  searches again from the next word (interface specification, section 4.1,
  rules such a PHY out).
- The stamp of a row that a held COM ends is tested at one phase of
  ts_clk against core_clk. Its report passes two registers in lane_merge,
  which must match the read and row registers of deskew_control.
- The ring test of a read that meets a short core reset (case ring) times
  the reset from the bench's fixed clock phases, 118 and 104 core cycles
  after the step. If the ring's latency changes, the reset can miss the
  window between the ring's sample of acknowledge and its load, and the
  assertion on the snapshot then passes without meeting the hazard. The
  first read compares only the STATUS bits that are equal before and
  after the reset.
- A TLP whose header sets TD and that has no room for its digest is a
  framing error (interface specification, section 8.3). The cases have
  three such TLPs, all at 128b/130b rates in case errors, and each closes in
  the window after its STP's. No case has one that closes in its STP's
  window at 128b/130b rates, or one at 8b/10b rates. Two trials that removed
  the rule from just those paths, one in token_frame and one in
  symbol_frame, passed every case on the RTL of this tree.
- The mutant check uses its default draw. Another draw (`--seed 2`),
  run once on the RTL with the COM-search mend alone, caught 23 of 30 over
  all modules, with
  survivors in the framer, record_builder, timebase_sync, lane_deskew,
  deskew_control and word_packer; that draw was not run on the RTL before
  the mends.

## Use

The tools are the machine's: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state simulation, the bad cases of the scan flush, the clock report, the abstract and the hand-off constraints, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make` | the flow from the committed files to GDS, and the hand-off views |
| `make signoff` | the same, then `signoff run` whole on the final database (`SIGNOFF_ARGS=--release` for the release bars, `--record` to record its figures), then the clock report at both corners, the scan flush of the final netlist and the four-state simulation; it fails unless all pass |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC of the routed tile, in `build/views/` |
| `make clock-report` | insertion delay, skew, the skew table, hold-buffer and SLVT shares and utilization from the final database with sign-off's parasitics |
| `make scan-flush` | traces the 16 chains in the final netlist, checks that every SE pin is driven from scan_en through buffers, and flushes a pattern through each chain (Icarus) |
| `make cases` | regenerates `tests/cases/` from `tests/gen_cases.py` |

Build products go to `build/`, which may be a link to a cache folder.

`make ci` runs in two rounds on the 15 cores of the CI machine, each round
as two parts side by side with a log of its own in `build/ci/`, which is
printed when the part fails. In the first round the flow runs through
global placement on 8 cores, while the model tests, the function checks of
`signoff run`, the four-state simulation and the bad cases run on the other
7. In the second, the flow's own checks of the placed database run beside
`signoff run --early`. A clean clone of commit 38c7c4e with an empty HOME
took 1,432 s (24 minutes, against an aim of 20; the CI of commit 1d8f094 took 1,667 s beside a sign-off run). The function part took
6 minutes and is hidden behind the flow: synthesis (359 s, most of it ABC
mapping of the flat netlist), the floorplan and global placement (724 s),
and the early check (292 s, most of it the audit of the shift-mode
exceptions, which name every scan register's D pin). The stage stamps hash
the content of their inputs, so a cache of the synthesis result in CI would
skip 6 minutes whenever the RTL and its settings are unchanged.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the two RAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and line encoder |
| `tests/` | case generator, generated cases, model tests, four-state bench |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | ORFS settings and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `eco/` | the patch and scripts of release 1.1's ECO on run C7's database, outside the build and CI (they run at commit 63ebd74) |
| `doc/` | interface and design specifications, review table, integration notes |
| `runs/` | run table, run records, layout picture |
