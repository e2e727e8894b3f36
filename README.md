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

The picture shows the routed tile of run C3: eight deskew RAMs at the top
of the lane columns in the south band, the four back-to-back pairs of
record RAMs under the north pins, the pins in red (PHY south, records
north, timebase and ring west, scan and test east), and in orange the 1,808
violations that the capped detailed routing left.

## Status

The design is **not signed off**. The RTL is frozen (section below). The
flow runs from the committed files through scan stitching, the clock tree,
global routing, detailed routing, the final report and GDS (`make
flow-final`), and `make signoff` runs the whole sign-off and the own checks
on its result. Run C3 is the first run that reached a routed database and
GDS. Its detailed routing was capped after three passes for time and left
1,808 violations. On it, the whole sign-off run in both modes passed the
function, logic, placement, grid, macro, power, parasitics, corner, sdc and
exceptions checks, and left routing, DRC, LVS (shorts), slack (a few ps in
func mode, -76 ps shift hold at the scan inputs), electrical, clocks (slew at
TT), constrained (the lockup latches' false path, since bounded) and IR
drop open. The own clock
report and scan flush pass on the routed database. Every open item, with
its figure, is listed in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the latest
measured result and the run that measured it. Runs are described under
`runs/`. Figures from before detailed routing rest on estimated parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 32 bytes per core cycle | 32.0 | bench `workload`, C3 and CI |
| Bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% of mutants | pass; 98.5% lines, 96.1% branches; 100% and 95% of mutants | C3 and CI |
| Gate-level simulation, equivalence | pass on the final netlist | gatesim, equiv and rtl pass | C3 |
| Placed instances | about 50,000 (estimate) | 125,042 synthesized cells; 143,889 standard cells and 16 RAMs in the final database | C3 |
| Utilization | 56% starting figure | 55.9% as defined at the floorplan, 60.9% in the final database | C3 |
| Outline | rectangle, 1.2:1 | 215.568 x 179.820 um (1.199:1), 38,763.4 um2 | C2, C3 |
| Insertion delay (SS) | at most 350 ps on core_clk and fab_clk | core_clk mean 309.4 ps, fab_clk 149.4 ps (FF: 199.5, 101.8) | C3 |
| core_clk skew among unscheduled registers | under 80 ps | 59.6 ps at SS, 61.9 ps at FF | C3 |
| Scheduled offsets | RAM clock pins and token-loop registers, each within 120 ps and listed | 51 pins, -6.5 to +41.9 ps at SS, each with its slack and reason | C3 |
| Hold buffers | under 10% of standard-cell area | 8.16% (21,667 buffers) | C3 |
| SLVT share | at most 35% of cells | 19.8% | C3 |
| Global routing | no overflow, signal on M1 to M7 | no overflow, 982,373 um | C3 |
| Detailed routing, DRC | clean | 1,808 router violations after three passes (capped); DRC fails 20 markers in 80 sampled windows | C3 |
| LVS | clean | 80 shorts | C3 |
| Setup and hold in both modes, routed | no violation | func: setup -1.6 ps (1 endpoint, SS), hold -8.0 ps (5 endpoints, FF); shift: hold -75.8 ps at the scan inputs | C3 |
| Clock-pin slew (TT) | at most 60 ps (sign-off's ASAP7 bar) | 1,029 of 21,741 pins over, worst 147.5 ps | C3 |
| IR drop | 1% per rail (the tile's share) | 2.57% VDD, 2.40% VSS | C3 |

CLOSES_PER_WINDOW is 2, as planned. Synthesis of the full RTL gives
125,042 cells, two and a half times the requirements' estimate of 50,000
placed instances, and within the sign-off size bar (size passes on the
globally routed netlist). Setting CLOSES_PER_WINDOW to 1 would not bring it
near, because every close is CRC-checked whatever the number of slots. Most
of the excess is in the framer's pipeline registers and the CRC XOR networks
(runs/P2.rst).

## RTL freeze

The RTL is frozen as of run C2. The runs since P2 called for no RTL change:
the only placed setup miss (fab_clk, -8.4 ps with ideal clocks) was closed by
repair after the clock tree. The frozen netlist gives a die of 215.568 x
179.820 um (38,763.4 um2, 1.199:1) at 56% starting utilization, derived in
the specification, section 7.1. Later RTL changes need a reason from a
report, a review or a failing test.

## Known limitations

The following weaknesses are known and open.

- The synthesized size is two and a half times the estimate (see above).
- One mutant survives: the deskew spare register forced to load every
  cycle. It only matters beyond the 63 words of skew that the specification
  allows, so no test within the specification reaches it (runs/F2.rst).
- The record header's rate, width and reversal are latched when the first
  window after a restart reaches the record builder. This holds because the
  restart follows the flush by 16 core cycles and the framer drains in 15, a
  margin of one cycle that no test exercises at its edge.
- Event counters take three events a cycle and keep up to 255 waiting;
  beyond that, counts are lost (interface specification, section 11.3).
- Run C3's detailed routing was capped after three passes, so its
  database and GDS are not clean (router violations, DRC markers, 80 LVS
  shorts). Its sign-off figures for timing, slew and drop rest on that
  unfinished routing.
- Found by the C3 sign-off run and not yet fixed in the flow: the scan_in
  and other test ports (25 in all) have no input buffer, and shift mode's
  hold at the first scan registers misses by up to 76 ps since the flow
  repairs func mode only; test_mode and reset port nets reach the clock and
  reset muxes with up to 513 ps of slew; leaves of 60 registers give clock
  pins up to 147.5 ps of slew at TT against 60; the lockup latches' false
  path left func-mode paths between clocks into SI pins unbounded (now
  bounded in the constraints, to be judged on the next run); the grid over the RAMs drops 2.4 to 2.6% against 1%.
- 8 HB1xp67 buffers, which the platform bars, are in the final netlist
  (run C3), named as slew repair names its buffers. A repair in one of the
  hooks runs before the flow sets its don't-use list; which one is not yet
  traced.
- The pre-route hook buffers endpoints that already meet hold by 13.7 ps
  or more, just under the 15 ps margin, which cost 6 ps of setup in the
  flow's estimate (run C3).
- Shift mode does not check hold on scan registers' D pins, which take SI
  in that mode (the scan flush check proves that every SE pin hangs on
  scan_en through buffers). Those paths cross clock trees whose insertion delays differ
  by up to 240 ps, so a capture mode would need their hold met or masked.
- The scan flush simulation gives flops and latches a 20 ps clock-to-output
  delay, because at zero delay Icarus let a register take its neighbour's
  new value behind a deeper clock branch. The simulation therefore does not
  show whether the lockup latches are needed; shift-mode timing does.
- A run to GDS takes about five and a half hours on this machine (run C3:
  global routing 70 minutes, most of it hold repair with global-route
  parasitics; detailed routing 2 hours at 12 threads and a peak of 43 GB of
  47), and the whole sign-off run about an hour more.

## Use

The tools are the machine's: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state simulation, the bad cases of the scan flush, the clock report and the abstract check, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make` | the flow from the committed files to GDS, and the hand-off views |
| `make signoff` | the same, then `signoff run` whole in both modes, the clock report at both corners, the scan flush of the final netlist and the four-state simulation; it fails unless all pass |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC of the routed tile, in `build/views/` |
| `make clock-report` | insertion delay, skew, the skew table, hold-buffer and SLVT shares and utilization from the final database with sign-off's parasitics |
| `make scan-flush` | traces the 16 chains in the final netlist, checks that every SE pin is driven from scan_en through buffers, and flushes a pattern through each chain (Icarus) |
| `make cases` | regenerates `tests/cases/` from `tests/gen_cases.py` |

Build products go to `build/`, which may be a link to a cache folder.
The CI run takes about an hour at this size (57 minutes on a clean clone),
against an aim of 20 minutes: synthesis, global placement and the early check
of 125,000 cells take most of it.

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
| `doc/` | interface and design specifications, review table, integration notes |
| `runs/` | run table, run records, layout picture |
