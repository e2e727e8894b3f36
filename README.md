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

The picture shows the routed tile of run C10 with its standard cells
coloured by unit and its 16 RAMs outlined. The lane front ends and deskew
logic fill the south band around the eight deskew RAMs, and the lane merge
lies along their north edge. The framer fills the middle and the east, and
the CRC check the north-west of the middle and the north band between the
record RAMs. The north band holds the four pairs of record RAMs with the
record FIFO along the north edge and the record builder in the north-east;
the register ring lies on the west edge. Hold, repair and clock buffers
and the top-level clock and reset cells are grey.

## Status

The tile of this tree is run C10, which is signed off in both modes:
`signoff run --release` on its final database ended with SIGNOFF PASS, with
an empty pending list. The RTL carries seven mends against release 1.0's.
Windows formed before a lane loses lock are recorded, the COM search after
a loss of symbol lock starts at the bit after the 16th faulty symbol, a row
that a held COM ends is stamped from the COM's presentation, and after a
core reset the core answers no ring request until it has seen the request
low. Every event of a window is added to its counter at once (release
1.1's counting, ID release field 2), a rise of the lanes' lock acts on the
alignment at once while a fall still acts three cycles late, and no data
symbol of an 8b/10b ordered set is descrambled, the EIEOS's D10.2 included.
The constraints derate the RAMs' own setup and hold checks by 10%. The
bench has a test of each mend that fails on the RTL before it, and the
function checks pass (bench, coverage 99.1% of lines and 97.6% of
branches, mutants 30 of 30 and 19 of 20, CI).

Run C9 was a clean-checkout `make signoff` of commit f152c9c through every
stage (runs/C9.rst). Its tile missed sign-off's port-skew bar at one fab_clk
port register, which the clock tree had left on a leaf whose other loads
lie 133 um away and which the ECO stage's clock split then fed through
about 140 um of clock wire. The ECO stage now joins such a load to a near
leaf of its own tree. Run C10 ran the ECO stage, the final stage and the
views again on run C9's routed database with that change (runs/C10.rst):
the register now reads within the bar, and fab_clk's worst port register is
12.9 ps from the mean at SS against 45.45 ps.

This tree differs from commit f152c9c in the bench, cases, model and
documents, in the design file's list of bench runs, and in the ECO stage.
A synthesis of this tree gave run C9's netlist byte for byte, but the
design file's stamp differs, so `make` here runs the flow again from
synthesis. On run C10's final database, from this tree, `signoff run
--record` passed every check (its only failure was the pending row of run
C9's miss, which had nothing under it and was removed), and `signoff run
--release` ended with SIGNOFF PASS. The clock report at both corners, the
scan flush and the four-state simulation passed, and every hand-off view
built and passed its read-back check.

Run C8 (runs/C8.rst), the earlier RTL with the first four mends, signed
off in both modes (SIGNOFF PASS in the whole run and the release run).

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
runs/C10.rst). Each of its routes runs in an OpenROAD session of its own,
since the router's first pass over the whole die takes about 40 GB here,
and a route that the router stops on a pin without access point (DRT-1231)
starts again from the edited database with that pin's net freed.

`signoff/pending` is empty.

## Targets and results

The table gives each target of the specification against the latest
measured result and the run that measured it. Run C10's figures come from
sign-off and the clock report on the final database of this tree's RTL
(run C9's flow of commit f152c9c to detailed routing, then this tree's ECO
stage; sign-off from this tree). C3's come from commit 2820af5. Runs are
described under `runs/`. Figures from before detailed routing rest on estimated parasitics.
Figures that end at a RAM pin rest on the RAMs' typical-only Liberty and
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 bytes per core cycle | 32.0 | bench `workload`, C3, C10 and CI |
| Bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | pass; 99.1% lines, 97.6% branches; 100% and 95% of mutants | C10 sign-off, and CI |
| Gate-level simulation, equivalence | pass on the final netlist | gatesim, equiv and rtl pass | C10 |
| Placed instances | about 50,000 (estimate), corrected to the RTL's 128,456 synthesized cells (specification, section 3.4) | 128,456 synthesized (run C9's synthesis); 135,304 standard cells and 16 RAMs in the final database | C10 |
| Utilization | 56% starting figure | 57.1% as defined at the floorplan in the frozen outline, 59.95% of the core less the RAMs and halos in the final database; the outline was frozen from run C2's netlist at 55.9%, and at 56% this netlist would need a die of 217.728 x 181.170 um, over the locked outline | C10 |
| Outline | at most 38,764 um2, 1.2:1 | 215.568 x 179.820 um (1.199:1), 38,763.4 um2 | C10 |
| Insertion delay (SS) | at most 350 ps on core_clk and fab_clk | core_clk mean 314.6 ps, fab_clk 177.3 ps (FF: 206.5, 118.9) | C10 |
| core_clk skew among unscheduled registers | under 80 ps | 58.4 ps at SS, 63.2 ps at FF | C10 |
| Scheduled offsets | RAM clock pins and token-loop registers, each within 120 ps and listed | 51 pins, -11.0 to +37.4 ps at SS, -16.0 to +38.3 ps at FF (doc/skew_table.rst) | C10 |
| Hold buffers | under 10% of standard-cell area | 3.51% (9,167 buffers) | C10 |
| SLVT share | at most 35% of cells | 21.1% | C10 |
| Global routing | no overflow, signal on M1 to M7 | no overflow, 1,038,941 um | C9 (C10 shares it) |
| Detailed routing | no violation | none after 7 passes (803,131 um, run C9), and none after each of the ECO stage's two routes (C10) | C9, C10 |
| LVS | clean | lvs passes: 0 of 136,612 nets open, 0 shorts (ASAP7 has no LVS deck; sign-off traces metal to pins) | C10 |
| Setup and hold in both modes, routed | no violation | sign-off, RAM checks derated by 10%: func setup +8.4 ps (SS, rec_ready to the record FIFO's skid register), func hold +5.0 ps (FF); shift hold +5.2 ps (FF), shift setup +870 ps | C10 |
| Slew | at most 320 ps (Liberty) | electrical passes (worst 295.2 ps); every port buffered | C10 |
| Clock-pin slew (TT) | at most 60 ps (sign-off's ASAP7 bar) | passes; worst pin 45.7 ps | C10 |
| Port skew (sign-off's bar, 5% of the period) | fab_clk at most 45.45 ps | passes: fab_clk 12.9 ps at SS (13.0 at FF), core_clk 16.1 ps of 50 (run C9 failed with 47.1 ps at one register) | C10 |
| Constrained | every path between clocks bounded | passes, with the lockup latches' bound | C10 |
| DRC | clean | no marker in the judged rules, on the 80 of 396 windows that sign-off samples on ASAP7; the router's own rules cover the whole tile (integration notes, section 9) | C10 |
| IR drop | 1% per rail (the tile's share) | 0.97% VDD (6.13 mV, at the supply pin of deskew RAM 7, estimate), 0.69% VSS (4.34 mV) | C10 |
| Power | -- | 190.4 mW on the workload at SS (estimate: RAM power is their stated figure) | C10 |

CLOSES_PER_WINDOW is 2, as planned. Synthesis of the RTL gives 130,413
cells, two and a half times the requirements' early estimate of 50,000
placed instances, and the specification's planned size is corrected to
that figure, unit by unit. Setting CLOSES_PER_WINDOW to 1 would not bring
it near, because every close is CRC-checked whatever the number of slots.
Most of the difference is in the framer's pipeline registers and the CRC
XOR networks (specification, section 3.4).

## RTL freeze

The RTL was frozen as of run C2 and reopened for the seven mends above, each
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
- The clock tree stage can leave a register on a leaf far from the leaf's
  other loads (133 um in run C9). The ECO stage mends it only where the
  register's clock pin is over the typical corner's slew limit less 5 ps,
  and only by joining it to a near leaf with room for it (runs/C10.rst);
  with no such leaf it falls back to a split buffer fed from the level
  above, which can put the register's clock late, as in run C9. Sign-off's
  port-skew check is the only check of that arrival.
- Func setup at SS is met by 8.4 ps and func hold at FF by 5.0 ps in run
  C10, the tile's timing alone. Flat timing of the four copies in the top
  was not run; it is the top's check.
- The static drop on VDD is 0.97% of the 1% share in run C10, at the supply
  pin of deskew RAM 7, where the current is the RAM's stated power; the
  figure is an estimate and has 0.17 mV of margin.
- Two of the clock tree's dummy loads (clkload95 and clkload97 in runs C9 and C10)
  found no free strap pair within four rows and stay off one. The flow
  moves the dummy loads only in the ECO stage, after routing, so their
  displaced neighbours and 526 nets were routed again there in run C10; the clock tree
  stage leaves them where the tree builder puts them.
- The ECO stage's routes stopped on DRT-1231 three times in run C8, at pins
  that no edit touched; each stop costs about 15 minutes before the route
  starts again without that net. The routes of runs C9 and C10 did not stop.
- The timing model's input setup arc at phy_data[0] is optimistic by
  38.3 ps in run C10, 1.7 ps inside the model check's 40 ps tolerance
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
- Run time. Run C9's stages at 8 jobs took: synthesis 348 s, floorplan
  153, global placement 523, detailed placement 227, clock tree 447, global
  routing 1,185, detailed routing 3,271 at 12 threads (7 passes), the ECO
  stage 4,393 (two rounds, no stopped route), final 459, the views about 7
  minutes and `signoff run` 1,573 s, about 3.6 h in all (runs/C9.rst). Used
  memory on the machine peaked at 47.4 GB of 48.3 between detailed
  placement and the clock tree, with bench runs beside the flow, and at
  44.5 GB during detailed routing. Run C10's ECO stage took 4,729 s (two
  rounds), final 442 s, the views about 11 minutes and `signoff run`
  1,703 s (runs/C10.rst).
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
  specification, section 11.2). The cases change the value at every write,
  but the generator does not check that they do.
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
