# Heron-PXC

Heron-PXC is the coherent atomic proxy cache of the SmartNIC. It carries out
64-bit atomic operations (fetch-add, logic, swap, compare-swap, minimum and
maximum) for two engines on 64-byte lines that it owns in the Modified state,
and gains and gives up that ownership over the six CXL.cache channels. It is
built in ASAP7 at 1.0 GHz as a top level, `heron_pxc`, over four placed
copies of the slice partition `heron_slice`. Each slice holds a 4-way,
64-set cache of 16 KB in thirteen SRAMs, and the top holds the ownership
tracker, snoop dispatch, ECC and a 64-line buffer in two more, 54 SRAM
macros in all.

![heron_slice routed](runs/heron_slice_final.png)

The picture shows `heron_slice` after routing (run 22 of the run table), at
130.5 by 183.9 um of core: the eight word SRAMs in two mirrored columns,
the check-byte SRAM at the top of the logic column and the four tag SRAMs
at the bottom beside the pins. The top after placement (run 29) is in
`runs/heron_pxc_place.png`.

## Status

The design is not signed off. Both levels are routed with no DRC marker
from the router and have their GDS. The slice (run 22, with the flow's
threshold-swap stage) has its views, and its full sign-off run with
`--record` ends SIGNOFF OPEN: 24 checks pass, setup and hold, LVS, DRC,
equivalence, crossings, the grid, power, the gate-level runs and the mutant
bar among them, and clock skew at five port registers, clock slew at two
pins, the slew limit on one net and its share of the IR drop stay open.
The top (run 33) was routed in detail in 1 hour 44 minutes on run 29's
tree and taken to GDS, and its first full sign-off run passes LVS, DRC,
the macros, equivalence with its netlist and with the RTL, placement, the
bench, coverage and the mutants. It misses setup by 271.3 ps and hold by 53.4 ps,
has 2,731 pins over the slew limit on nets that no limit covered when it
was placed, is 418 cells over the size bar, and fails the gate-level runs
on the slices' RTL assertions at the first clock edge. Its structure,
crossing and supply-pin failures are mended in the configuration and the
flow and pass when checked again. Every miss stands in `signoff/pending`.
Figures below come from the run named in the last column, whose record in
`runs/` gives its commit, or from commit `34ce9b5` (the testbench and the
mutant checks of both levels).

The targets of the requirements against what has been measured are given
in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| hit latency, uncontended | at most 12 cycles | 11 cycles | bench, workload |
| hits spread over slices | at least 2,000 per 1,000 cycles | 2,000 | bench, workload |
| hits to one word, one port | at least 1,000 per 1,000 cycles | 1,000 | bench, workload |
| link lines at full load | one a cycle in each direction at most | 425 (H2D), 423 (D2H) per 1,000 cycles | bench, workload |
| setup at SS, slice | met, 30 ps uncertainty, 5% OCV | +23.4 ps placed; +11.2 ps at global route; -4.1 ps routed and extracted; +5.4 ps after the threshold-swap stage in sign-off | run 22 |
| hold at FF, slice | met, 8 ps uncertainty | +10.0 ps at global route; met in sign-off | run 22 |
| slew, slice | at most 320 ps | 320.7 ps at SS, 322.4 ps at TT and 335.5 ps at FF on the loads of one net, after the swap stage (327 and 337 ps before) | run 22 |
| setup at SS, top | met, 30 ps uncertainty, 5% OCV | -234.1 ps placed, ideal clock; -86.8 ps after the clock tree (run 29); -252.5 ps at global route after repair; -271.3 ps routed in sign-off, TNS -140.9 ns, output setup -24.6 ps | run 33 |
| hold at FF, top | met, 8 ps uncertainty | +7.0 ps after the clock tree (run 29); +2.6 ps at global route; -33.1 ps at FF and -53.4 ps at SS routed in sign-off, on the engine request inputs | run 33 |
| clock insertion, top | balanced to the slices' leaves | strip registers 809 ps and slice leaves 845 ps before the balance loop's last step of about 60 ps on the strip's root, which it did not measure | run 29 |
| SLVT cells | at most 32% | 0.29% (slice, routed), 3.42% (top, routed) | runs 22 and 33 |
| slice utilization | 54% | 50.1% placed, 53% routed | run 22 |
| outline, top | about 1.6:1 | 584.9 by 365.6 um, 1.60:1 | run 29 |
| plain channels | at most 12 um | none wider without cells | run 22, CI |
| flops behind clock gates | at least 90% | 7,159 of 7,160 (slice, routed), 10,877 of 11,515 (94.5%, top, routed) | runs 22 and 33 |
| data SRAMs per atomic hit, idle | at most 2, none idle | at most 2 in 12,580 hits, none in 4,000 idle cycles | project check, RTL |
| idle and quarter-load power | at most 15% and 40% of full load | 8.4% and 32.5% for the block, both levels routed with their trees and SPEF; 61.2 mW of standard cells at full load, SRAMs estimated at 58.9 mW more | project check, runs 22 and 33 |
| static IR drop | at most 3% at 1.25 times full load, 0.48% of it the slice's at full load | slice alone 1.19% (VDD) and 1.26% (VSS); top not run | run 22 |
| scan chains | at most 400 flops | 20 of 358 (slice); 35 of 320 to 327 and 1 of 56 (top), all 116 shifted on the routed netlists | runs 22 and 33 |
| cells, slice | 24,000 planned | 42,277 at global route (7,449 hold buffers) | run 22 |
| cells, top | 17,000 planned | 51,418 at synthesis without buffers and ties (size bar 51,000); 79,500 routed, 15,962 of them taps | runs 29 and 33 |

Power, SLVT share, gated flops, SRAM enables, scan chains, utilization and
channels come from the project's own checks (`make power`, `make
cell-shares`, `make sram-enables`, `make scan-shift`, `make
check-floorplan`), which `runs/verification.rst` records. The power ratios
rest on the routed slice and the top's synthesized netlist without a clock
tree, and on the stated SRAM figures, and are estimates.

## Closed

- The specification, the interface and the review table with all findings
  and their tests (`doc/`).
- Two protocol models checked with rumur, whose four rule changes are built.
- The RTL of both levels and a self-checking testbench of twelve runs, all
  passing. The mutant check catches 28 of 30 and 19 of 20 on the top's
  configuration and 26 of 30 and 15 of 20 on the slice's, and coverage
  reaches 99.9% of lines and 99.8% of branches; all run in CI.
- Constraints of both levels and modes; the early constraint runs of both
  levels pass.
- Scan at both levels, stitched by location within each clock domain.
- The slice outline, fixed at RTL freeze from the routed area of run 18 at
  54%, and the top's outline at 1.6:1.
- The top's pin file for the south edge (`flow/heron_pxc.pin_order.txt`,
  channels interleaved by byte), from which the pins are placed.
- The slice to GDS and views (run 22): clock tree with the SRAM clocks on
  the register tree, global route without overflow, detailed route with no
  DRC marker, and a threshold-swap stage on the routed wires that met setup
  at SS. Its sign-off run passes 24 checks, slack, LVS, DRC and the
  mutants among them.
- The top's clock structure: the slices' pins on a branch of their own from
  the clk pin, and the strip's gated groups and leaf nets balanced.
- The top's placement over its whole strip (density 0.25, the slices' row
  kept free of cells), which routes globally without overflow (run 29, DR-9).
- The top to GDS (run 33): global route with resistance-aware layer
  assignment and its repairs, detailed route with no marker and no antenna
  violation, the swap stage, final and GDS, with the congestion map
  (`runs/heron_pxc_congestion.png`) and the routed picture
  (`runs/heron_pxc_final.png`). Its first full sign-off run passes LVS,
  DRC, the macros, equivalence, the RTL comparison, placement, the bench,
  coverage and the mutants, and its listed structure and crossings.
- Power on the two routed levels (8.4% idle, 32.5% quarter load), scan
  shift of all 116 chains on the routed netlists, cell shares and the
  floorplan check on both routed levels.

## Open

- The top's setup (-271.3 ps at SS, 2,406 endpoints) and hold (-53.4 ps at
  SS, -33.1 ps at FF) in its sign-off run. The worst paths cross nets into
  the slices that no slew limit covered when run 33 was placed, since the
  slices' views give their pins none; both SDCs of the top now set the
  kit's 320 ps on the design, and run 36 places the top with it (-238.5 ps,
  148 output ports left over the limit, whose port buffers must sit at
  their pins). The writeback merge across the slices and the engine ports'
  readies are next, and the plan's merge chain along the strip is the RTL
  step. The hold misses are the engine request inputs into skid registers
  clocked about 60 ps after the mean arrival that the ports' budgets count
  from.
- The top's 2,731 pins over the slew limit and one over its capacitance
  limit (run 33), from the same cause and from `test_mode`, which port
  buffering and repair passed over while case analysis held it; the flow
  now frees it for them.
- The top's size: 51,418 cells against the bar of 51,000, since the skid
  buffers' data select of commit `879130b`.
- The top's gate-level runs fail at the first clock edge in the slices'
  RTL assertions, which check under the slice's retimed reset while it
  still holds its start value.
- Flat timing of the two routed levels: -554.8 ps setup top to slice,
  -255.1 ps slice to top, -236.3 ps inside the top, and -37.5 ps of hold
  inside the top.
- The slice's clock skew at five port registers (84 ps against 50 ps), its
  clock slew at two pins (84 ps against 60 ps), one net over the slew limit
  (335.5 ps at FF against 320 ps), whose slew is in its wire and needs a
  buffer, and its own IR drop (1.2% against its 0.48% share). The flow's
  new net-split stage takes the slice's worst slew to 267.4 ps at FF on a
  copy of the routed slice (run 34), which is not yet the slice in use. A
  grid of its own over the tag SRAMs (estimated 0.42% for the slice) and a
  tree step that moves the early and late port registers are in the flow,
  but run 37, which has them, was not routed, since its detailed route
  outgrew the 12 GB that the run was given (`runs/slice-backend.rst`).
- The top's clocks, IR drop, power, routing, levels and record checks of
  its sign-off run, and the timing audits of its constraints, had not
  reported when these figures were committed; they have no figure yet.
- The top's clock balance loop assumes 34 ps for a BUFx4 at a root, which
  gives about 60 ps, so it overshoots, and its last step is not measured.

Every miss stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen: the slice's at commit `a67f8e6`, the top's at commit
`0d946a9`, from which runs 22 and 23 were built. A later change to either
needs a reason from a report, a review or a failing test, given in its
commit message. Two such changes since: commit `879130b` keeps the ports'
ready inputs out of the enables of the skid buffers' clock gates, with run
24's report as its reason, and runs 28, 29, 33 and 36 are built from it.
The pending queue's fill-error fix of `tests/cases/replay_error_fix.patch`
has the failing test `make replay-error` as its reason, and run 37 is built
from it.
The pin file of the south edge,
`flow/heron_pxc.pin_order.txt`, is written by `scripts/pin_file.tcl` in the
fabric neighbor's order, and the floorplan places the pins from it. The
slice outline is fixed from the standard-cell area of the routed slice of
run 18 (6,263 um2) at 54% utilization, with the SRAM columns fixing its
height.

## Use

The project needs Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME`,
and `signoff`, the installed sign-off command that judges every level. Only
`SIGNOFF PASS` from it is sign-off. `make model` also needs rumur, from the
Debian package of that name.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants on both levels, the slice through placement with its checks, the early constraint runs, and the replay-error test |
| `make slice`, `make top` | one level from synthesis to GDS, into `build/` |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
| `make scan-shift`, `make fourstate`, `make flat-timing`, `make power`, `make sram-enables`, `make cell-shares`, `make check-floorplan` | the project's own checks |
| `make replay-error`, `make replay-error-frozen` | the slice test of a fill error on a replaying entry, on the RTL and on a copy without its fix |
| `make pin-file`, `make bump-sources` | the generated pin file and IR sources |
| `make model` | the two protocol models |
| `make images` | pictures of the placed and routed levels and the congestion map |

The build folder holds every result, so `make` rebuilds everything from the
committed files.
