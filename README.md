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

The picture shows `heron_slice` after routing (run 18 of the run table):
the eight word SRAMs in two mirrored columns, the check-byte SRAM at the top
of the logic column and the four tag SRAMs at the bottom beside the pins.
The top after placement is in `runs/heron_pxc_place.png`.

## Status

The design is not signed off. The slice is routed with no DRC marker and
has its GDS and views (run 18), but misses setup by 50.6 ps at SS on its
extracted parasitics, and no sign-off run has been made on it. The top is
placed with scan and has its clock tree (run 20), but is not routed. Figures below come from
commit `a67f8e6` (the RTL of runs 18 and 20, the testbench and the
mutant check) or from the run named in the last column, whose record in
`runs/` gives its commit.

The targets of the requirements against what has been measured are given
in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| hit latency, uncontended | at most 12 cycles | 11 cycles | bench, workload |
| hits spread over slices | at least 2,000 per 1,000 cycles | 2,000 | bench, workload |
| hits to one word, one port | at least 1,000 per 1,000 cycles | 1,000 | bench, workload |
| link lines at full load | one a cycle in each direction at most | 425 (H2D), 423 (D2H) per 1,000 cycles | bench, workload |
| setup at SS, slice | met, 30 ps uncertainty, 5% OCV | +37.0 ps at placement; +10.1 ps at global route; -50.6 ps routed and extracted | run 18 |
| hold at FF, slice | met, 8 ps uncertainty | -1.5 ps at global route | run 18 |
| setup at SS, top | met, 30 ps uncertainty, 5% OCV | -31.6 ps at placement, ideal clock; -250 ps after the clock tree | run 20 |
| setup at SS, top | met, 30 ps uncertainty, 5% OCV | -29.7 ps at placement, ideal clock (commit `0d946a9`) | run 21 |
| SLVT cells | at most 32% | 0.4% (slice at global route), 0% (top at placement) | runs 18 and 20 |
| slice utilization | 54% | 57.1% at placement with scan; 61% routed | run 18 |
| plain channels | at most 12 um | none wider without cells | run 18, CI |
| flops behind clock gates | at least 90% | 7,159 of 7,160 (slice), 95.2% (top) | project check, placed |
| data SRAMs per atomic hit, idle | at most 2, none idle | at most 2 in 12,580 hits, none in 4,000 idle cycles | project check, RTL |
| idle and quarter-load power | at most 15% and 40% of full load | 3.0% and 28.1% (estimate, no clock tree) | project check, synthesized |
| static IR drop | at most 3% at 1.25 times full load | not run | -- |
| scan chains | at most 400 flops | 20 of 358 (slice); 35 of 320 or 321 and 1 of 56 (top) | runs 18 and 20 |
| cells, slice | 24,000 planned | 45,065 at global route (15,050 buffers, 5,813 of them for hold) | run 18 |
| cells, top | 17,000 planned | 49,057 at synthesis without buffers and ties (54,725 in all) | run 20 |

Power, SLVT share, gated flops, SRAM enables, scan chains, utilization and
channels come from the project's own checks (`make power`, `make
cell-shares`, `make sram-enables`, `make scan-shift`, `make
check-floorplan`), which `runs/verification.rst` records. The power ratios
rest on a synthesized netlist without a clock tree and on the stated SRAM
figures, and are estimates.

## Closed

- The specification, the interface and the review table with all findings
  and their tests (`doc/`).
- Two protocol models checked with rumur, whose four rule changes are built.
- The RTL of both levels and a self-checking testbench of twelve runs, all
  passing. The mutant check catches 28 of 30 and 20 of 20, and coverage
  reaches 99.9% of lines and 99.8% of branches; both run in CI.
- Constraints of both levels and modes; the early constraint runs of both
  levels pass.
- Scan at both levels, stitched by location within each clock domain.
- Placement of both levels within 5% of the period at SS (slice +37.0 ps,
  top -31.6 ps).
- The top's pin file for the south edge (`flow/heron_pxc.pin_order.txt`,
  channels interleaved by byte), from which the pins are placed.
- The slice's clock tree (root gate sized up, SRAM clocks hung on the
  register tree 40 ps ahead of the mean latency), its global route without
  overflow, and its detailed route with no DRC marker, GDS and views.

## Open

- The slice's setup after routing (-50.6 ps at the check-byte and word
  SRAMs, whose clock came through another SRAM's buffer in run 18; the
  script no longer does that), its utilization of 61% at the routed
  database against 54%, and its full sign-off run.
- The top: its clock tree has an insertion delay of about 1 ns, and timing
  after the tree misses by 250 ps (clock-gate enables and the slices' scan
  chains across the strip). It is not routed, so it has no GDS, power, IR
  or sign-off run yet, and flat timing has not run on routed levels.
- The congestion map of the top's global route (DR-9), the IR map with the
  bump sources of `signoff/heron_pxc.bumps.toml`, and the power of the routed
  levels.

Every miss stands in `signoff/pending` with its figure.

## RTL freeze

The slice's RTL is frozen at commit `a67f8e6`, from which runs 18 to 20
were built; a later change to it needs a reason from a report, a review or
a failing test, given in its commit message. The top's RTL is not frozen:
run 20 shows that its clock-gate enables still need changes, and run 21
(commit `0d946a9`, one synchronizer and init-done flag for each port group)
that the line buffer's write data does. The pin file of the south edge,
`flow/heron_pxc.pin_order.txt`, is written by `scripts/pin_file.tcl`, and the
floorplan places the pins from it. The slice outline follows the
synthesized area at 54% utilization, with the SRAM columns fixing its
height.

## Use

The project needs Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME`,
and `signoff`, the installed sign-off command that judges every level. Only
`SIGNOFF PASS` from it is sign-off. `make model` also needs rumur, from the
Debian package of that name.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants on both levels, the slice through placement with its checks, and the early constraint runs |
| `make slice`, `make top` | one level from synthesis to GDS, into `build/` |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
| `make scan-shift`, `make fourstate`, `make flat-timing`, `make power`, `make sram-enables`, `make cell-shares`, `make check-floorplan` | the project's own checks |
| `make pin-file`, `make bump-sources` | the generated pin file and IR sources |
| `make model` | the two protocol models |
| `make images` | pictures of the placed and routed levels and the congestion map |

The build folder holds every result, so `make` rebuilds everything from the
committed files.
