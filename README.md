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

![heron_slice placed](runs/heron_slice_place.png)

The picture shows `heron_slice` after placement (run 6 of the run table):
the eight word SRAMs in two mirrored columns, the check-byte SRAM at the top
of the logic column and the four tag SRAMs at the bottom beside the pins.
The top is in `runs/heron_pxc_place.png`.

## Status

The design is not signed off. Both levels are synthesized at full size and
placed on their designed floorplans. Scan, clock trees, routing, GDS and
the full sign-off runs have not been done yet. Figures below come from
commit `fda9d6b` (run 9, the testbench and the mutant check) or from the
earlier commit that the run named in the last column records. The
records are in `runs/`.

The targets of the requirements against what has been measured so far are
given in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| hit latency, uncontended | at most 12 cycles | 11 cycles | bench, workload |
| hits spread over slices | at least 2,000 per 1,000 cycles | 2,000 | bench, workload |
| hits to one word, one port | at least 1,000 per 1,000 cycles | 1,000 | bench, workload |
| link lines at full load | one a cycle in each direction at most | 427 (H2D), 426 (D2H) per 1,000 cycles | bench, workload |
| setup at SS, slice | met, 30 ps uncertainty, 5% OCV | +47.0 ps at placement, ideal clock | run 6 |
| setup at SS, top | met, 30 ps uncertainty, 5% OCV | -215.6 ps at placement, ideal clock | run 9 |
| hold at FF | met, 8 ps uncertainty | not run | -- |
| SLVT cells | at most 32% | 0% (slice), 0% (top) | runs 6 and 8 |
| slice utilization | 54% | 54% | run 6 |
| plain channels | at most 12 um | none wider without rows | CI, slice |
| flops behind clock gates | at least 90% | 7,159 of 7,160 (slice), 95.2% (top) | runs 6 and 8 |
| data SRAMs per atomic hit, idle | at most 2, none idle | held by RTL assertions in every bench run | bench |
| idle and quarter-load power | at most 15% and 40% of full load | not run | -- |
| static IR drop | at most 3% at 1.25 times full load | not run | -- |
| scan chains | at most 400 flops | no scan yet | -- |
| cells, slice | 24,000 planned | 34,044 (29,953 without buffers) | run 6 |
| cells, top | 17,000 planned | 57,671 (51,238 without buffers and ties) | run 8 |

The cell shares come from `scripts/cell_shares.tcl`, the utilization and
channels from `scripts/check_floorplan.tcl`.

## Closed

- The specification, the interface and the review table with all findings
  and their tests (`doc/`).
- Two protocol models checked with rumur, whose four rule changes are built.
- The RTL of both levels and a self-checking testbench of twelve runs, all
  passing, with random seeds 1 to 120. The mutant check passes with 27 of 30
  and 16 of 20 caught.
- Constraints of both levels and modes. The early constraint runs of both
  levels pass.
- Synthesis, floorplan, power grid and placement of both levels.

## Open

- Timing of the top at placement (run 9): part of the engine ports' output
  gating still reads the core's reset synchronizer on the north edge, and
  the writeback merge and the line buffer's write data are too deep.
- Size: the top is three times its estimate, and 238 cells over the 51,000
  that the sign-off size check allows; the slice is about 25% over its
  estimate.
- Scan, clock trees, routing, GDS, power, IR drop, hold and the full sign-off
  runs of both levels, flat timing, coverage, the scan shift simulation and
  the four-state simulation.
- The bump sources of the top's grid.

The timing and size misses of the top stand in `signoff/pending` with their
figures.

## Use

The project needs Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, the ASAP7 platform under `$FLOW_HOME`, and
`signoff`, the installed sign-off command that judges every level. Only
`SIGNOFF PASS` from it is sign-off. `make model` also needs rumur, from the
Debian package of that name.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench and mutants on both levels, the slice through placement with its checks, and the early constraint runs |
| `make slice`, `make top` | synthesis to placement of one level, into `build/` |
| `make model` | the two protocol models |
| `make images` | pictures of the placed levels |

The build folder holds every result, so `make` rebuilds everything from the
committed files.
