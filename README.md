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

The picture shows `heron_slice` after routing (run 67 of the run table),
at 130.5 by 183.9 um of core: the eight word SRAMs in two mirrored columns,
the check-byte SRAM at the top of the logic column and the four tag SRAMs
at the bottom beside the pins. The routed top (run 33, of earlier sources)
is in `runs/heron_pxc_final.png`, and the drop maps of the slice's run 57
and the top's run 33 sign-off runs are `runs/heron_slice_ir_VDD.png` and
`runs/heron_pxc_ir_VDD.png`, with their VSS twins.

## Status

The slice of the current sources is signed off; the top is not, and no
top of the current sources has been routed in detail. Run 73 (commit
`c7e5b00`) built the slice and the top from synthesis in one empty build
folder on one machine, the top on run 73's slice. Commit `e8ccfc2` then
changed only the top's placement of its merge registers, which run 74 has
placed and taken through its tree. `runs/index.rst` gives every run with
its commit, and
`runs/top-backend.rst` and `runs/slice-backend.rst` tell each run.

`heron_slice` passes its full sign-off run, `SIGNOFF PASS heron_slice: 29
passed` (run 73, 46 min at 2 jobs). It meets setup by 4.3 ps at SS and
hold by 5.9 ps at FF, its port registers stand within 41.8 ps of their
mean clock arrival, its clock slew is 52.1 ps at TT and its static drop
0.312%. Its stages do not repeat exactly from one machine to the next
(runs 64, 66, 67 and 73 of the same sources end at 12,503, 12,500, 12,500
and 12,496 um2), but each of runs 64, 67 and 73 signs off.

The top of run 73 is placed, has its tree and is routed globally without
overflow. After its global-route stage it misses setup by 33.8 ps (TNS
-0.53 ns), worst from the engine 0 request inputs into the head
registers, and meets hold by 2.5 ps, with no pin over the slew or load
limits. The `clk_csr` to `clk` payload bound is met there by 303.0 ps.
Its detailed route fell from 55,190 markers after the first pass to 62
after the eleventh. From the fourth pass to the eleventh most markers lay
in the block of the response merge registers under slice 2. From the 21st
pass two were left, one at a pin of the line buffer's high SRAM and one
in the merge block, and the route was stopped in its 41st pass, 2 hours 8
minutes after it began on 14 threads. So run 73 has no routed database
and has not been through the split stage, whose reroute cleared the
slice's last marker, or the ECO, final and sign-off stages.

None of the mends of the open faults (`c45360b`, `fde651a`, `6dbf4a9`, and the
`clk_csr` to `clk` bound of `0bb1155`) is yet in a routed top. The last
finished top layout is that of run 33, commit `859ef2f`, whose RTL is
that of `879130b`. Its sign-off run (3 hours 36 minutes, 22 checks
passed) missed setup by 271.3 ps and hold by 53.4 ps, with slew over the
limit on 2,731 pins, clock skew and slew, and an IR drop of 3.80%.

The top's function checks (`signoff run signoff/heron_pxc.toml --only
lock,design,bench,coverage,mutants -j 3`) pass: bench 16 of 16, coverage 4
of 4 and mutants 2 of 2, with one survivor, the S7 term of the slice's
victim choice, for which no case is known (`runs/verification.rst`,
section 3).

Figures below come from the run named in the last column, whose record in
`runs/` gives its commit. The testbench's figures are those of the
function checks of the top on commit `8562f9a`, and equal those of
commit `c62795b` (`runs/full-load.rst`).

The targets of the requirements against what has been measured are given
in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| hit latency, uncontended | at most 12 cycles | 11 cycles | bench, workload |
| hits spread over slices | at least 2,000 per 1,000 cycles | 2,000 | bench, workload |
| hits to one word, one port | at least 1,000 per 1,000 cycles | 1,000 | bench, workload |
| link lines at full load | one a cycle in each direction at most | 429 (H2D), 428 (D2H) per 1,000 cycles, the rate that the slices' miss tables allow with the host at its shortest turnaround, 43% of line rate (specification, section 10.7; `runs/full-load.rst`) | bench, workload |
| setup at SS, slice | met, 30 ps uncertainty, 5% OCV | +4.3 ps routed, in sign-off (run 73); +3.5 ps (run 67); +5.4 ps (run 64) | runs 73, 67 and 64 |
| hold at FF, slice | met, 8 ps uncertainty | +5.9 ps at FF at a scan input, in sign-off (run 73), under the ECO stage's own 6 ps floor for flat timing; +0.56 ps (run 67); +3.1 ps (run 64) | runs 73, 67 and 64 |
| slew, slice | at most 320 ps | none over in sign-off, 316.2 ps at SS at worst in the ECO stage (run 73); 301.7 ps (run 67); 305.8 ps (run 64); 316.1 ps (run 57; run 55 had 331.1 ps on one net) | runs 73, 67, 64, 55 and 57 |
| setup at SS, top | met, 30 ps uncertainty, 5% OCV | -33.8 ps, TNS -0.53 ns after the global-route stage, worst from the engine 0 request inputs into the head registers, not routed in detail (run 73); -23.7 ps, TNS -1.2 ns at the same stage of run 72, -31.4 ps, TNS -1.1 ns of run 71; -271.3 ps routed in sign-off, TNS -140.9 ns, output setup -24.6 ps, on earlier sources (run 33) | runs 73, 72, 71 and 33 |
| hold at FF, top | met, 8 ps uncertainty | +2.5 ps after the global-route stage, with 25 hold buffers there (run 73); +10.0 ps with 294 (run 72) and 797 (run 71); -33.1 ps at FF and -53.4 ps at SS routed in sign-off, on the engine request inputs, on earlier sources (run 33) | runs 73, 72, 71 and 33 |
| slew, top | at most 320 ps | none over after the global-route stage, not routed in detail (runs 73, 72 and 71); 34 clock pins over at the same stage of run 68, at most 523.6 ps, on the two engine response skid gates' group buffers, before their driver buffer (`70a1ae9`); 2,731 pins over at SS in sign-off, on earlier sources (run 33) | runs 73, 72, 71, 68 and 33 |
| clock skew at port registers | within 50 ps of the mean | slice 41.8 ps at SS, none of 2,955 over, in sign-off (run 73; 45.0 ps in run 67, 53.5 ps in run 66 before the ECO stage's clock step took port paths to 0 ps; 45.4 ps in run 64; 42.0 ps in run 57); top 55.0 ps (18 registers), in sign-off at SS (run 33) | runs 73, 67, 66, 64, 57 and 33 |
| clock slew | at most 60 ps at TT | slice 52.1 ps (run 73; 48.5 ps in run 67, 37.8 ps in run 64; 39.7 ps in run 57); top 154.1 ps (508 pins) (run 33), in sign-off; one pin over after the current tree stage, with the placement's wire estimate (run 47, 625 in run 41) | runs 73, 67, 64, 57, 33 and 47 |
| clock insertion, top | balanced to the slices' leaves, 60 ps of skew budgeted | the 891 strip registers facing the slices 842.9 ps and slice leaves 819.7 to 828.7 ps at SS, 10 to 23 ps apart at every corner (`make clock-tree`) | runs 22 and 33 |
| SLVT cells | at most 32% | 0.29% (slice, routed), 3.42% (top, routed) | runs 22 and 33 |
| slice utilization | 54% | 50% placed, 52% routed (12,499 um2 after the ECO stage) | runs 55 and 57 |
| outline, top | about 1.6:1 | 584.9 by 365.6 um, 1.60:1 | run 29 |
| plain channels | at most 12 um | none wider without cells | run 22, CI |
| flops behind clock gates | at least 90% | 7,159 of 7,160 (slice, routed), 10,877 of 11,515 (94.5%, top, routed) | runs 22 and 33 |
| data SRAMs per atomic hit, idle | at most 2, none idle | at most 2 in 12,580 hits, none in 4,000 idle cycles | project check, RTL |
| idle and quarter-load power | at most 15% and 40% of full load | 8.4% and 32.5% for the block, both levels routed with their trees and SPEF, on the workload's windows before commit `c62795b` moved the quarter-load phase (not run again since); 61.2 mW of standard cells at full load, SRAMs estimated at 58.9 mW more; 214.7 mW in the top's sign-off run, each slice at its own run's 44.2 mW | project check and sign-off, runs 22 and 33 |
| static IR drop | at most 3% at 1.25 times full load, 0.48% of it the slice's at full load | slice 0.312% in sign-off (runs 73 and 67), 0.273% (VDD) and 0.312% (VSS) (runs 64 and 57; run 50 read 0.481% on VSS before the row-end straps); top 3.80% and 4.02% against its 1.92% in sign-off (run 33), and 1.14% and 1.26% in OpenROAD's analyzer on the grid of `56c720d` (run 41, placed, an estimate) | runs 73, 67, 64, 57 and 33 |
| scan chains | at most 400 flops | 20 of 358 (slice), all 20 shifted on run 57's routed netlist (7,161 flops); 35 of 320 to 327 and 1 of 56 (top), all 116 shifted on the routed netlists of runs 22 and 33 | runs 57, 22 and 33 |
| cells, slice | 24,000 planned | 33,849 at synthesis, 39,332 routed (3,807 hold buffers at the tree stage) | runs 55 and 57 |
| cells, top | 102,000 planned, at most 153,000 | 51,029 at synthesis without buffers and ties on commit `90d16a7`; 79,500 routed, 15,962 of them taps (run 33); 77,665 after the current tree stage (run 47) | runs 41, 33 and 47 |

Power, SLVT share, gated flops, SRAM enables, scan chains, utilization,
channels and the clock balance come from the project's own checks (`make
power`, `make cell-shares`, `make sram-enables`, `make scan-shift`, `make
check-floorplan`, `make clock-tree`), which `runs/verification.rst`
records. The SRAM power is counted from the stated figures per enable and
is an estimate.

## Closed

- Three faults of the top, each with a case in the testbench that failed
  before its mend and passes after it (`runs/verification.rst`): a snoop
  after GO-I or GO-Err is answered RspIHitI at once (`c45360b`), a register
  access cut by a core reset is acknowledged only after the reset, with
  the value at reset or the write in effect (`6dbf4a9`), and a writeback
  row stays in use until its line is taken at the D2H data pins
  (`fde651a`). The top's bench, coverage and mutant checks pass on them
  (commit `8562f9a`), with one mutant surviving.
- The payload paths from `clk_csr` into `clk` bounded at one core period
  without clock latency, below the request synchronizer's two
  (`flow/heron_pxc.func.sdc`, specification section 8.1); met by 302.7 ps
  at run 66's placement, not yet in a sign-off run of the top.
- The slice of the current sources signed off from an empty build folder
  on a new machine: run 73 (commit `c7e5b00`), `SIGNOFF PASS heron_slice`
  with 29 checks (`runs/slice-backend.rst`).
- The slice signed off on an earlier machine after a port skew miss: run 66
  missed it by 3.5 ps, and with the ECO stage's clock step judging port
  paths against 0 ps (`3aae2f3`), run 67 gives `SIGNOFF PASS heron_slice`
  with 28 checks (`runs/slice-backend.rst`).
- The specification, the interface and the review table with all findings
  and their tests (`doc/`).
- Two protocol models checked with rumur, whose four rule changes are built.
- The RTL of both levels and a self-checking testbench of twelve runs, all
  passing. The mutant check catches 28 of 30 and 19 of 20 on the top's
  configuration and 26 of 30 and 15 of 20 on the slice's, and coverage
  reaches 99.8% of lines and 99.7% of branches on the RTL of `c74bbe5`;
  all run in CI.
- The fill error against a replaying pending entry: the slice test `make
  replay-error` failed on the frozen RTL and passes with the fix, and CI
  requires it to fail again on a copy without the fix.
- The fill error against a new request held in S2: the slice test `make
  fill-error-s2` failed 4 of its 12 runs before the fix of `c74bbe5` and
  passes all 12 with it, and CI requires it to fail again on a copy
  without that fix.
- Constraints of both levels and modes; the early constraint runs of both
  levels pass.
- Scan at both levels, stitched by location within each clock domain.
- The slice outline, fixed at RTL freeze from the routed area of run 18 at
  54%, and the top's outline at 1.6:1.
- The top's pin file for the south edge (`flow/heron_pxc.pin_order.txt`,
  channels interleaved by byte), from which the pins are placed.
- The slice of the RTL before `c74bbe5`, signed off: run 41 to GDS and views (clock tree with the SRAM
  clocks on the register tree and its port registers moved within their
  branches, the tag SRAMs' own grid, global route without overflow,
  detailed route, the net-split stage and the ECO stage with its hold
  step), and its full sign-off run, `SIGNOFF PASS heron_slice`, 27 checks.
- The top's clock structure: the slices' pins on a branch of their own from
  the clk pin, and the strip's gated groups and leaf nets balanced to the
  slices' leaves within the slice SDC's 60 ps at every corner.
- The top's placement over its whole strip (density 0.25, the slices' row
  kept free of cells), which routes globally without overflow (run 29, DR-9).
- The top to GDS (run 33): global route with resistance-aware layer
  assignment and its repairs, detailed route with no marker and no antenna
  violation, the swap stage, final and GDS, with the congestion map
  (`runs/heron_pxc_congestion.png`), the routed picture
  (`runs/heron_pxc_final.png`) and the IR maps of both levels. Its full
  sign-off run reports every check, and every miss is listed.
- Builds by content: each stage keeps a digest of what it reads and is
  redone only when that changes, and its wall time is recorded (`make
  stage-times`).
- Scan chains stitched again after the tree in both levels
  (`flow/scan_restitch.tcl`): the slice's hold buffers fall from 6,216 to
  3,173 (run 45) and the top's from 11,808 to 7,995 (run 47).
- The top's tree stage splits register nets that reach further than 40 um
  and sizes leaf drivers, which leaves one of the 625 slow clock pins of
  run 41 at TT (run 47, with the placement's wire estimate).
- The full-load line rate derived and measured: 429 lines per 1,000
  cycles, set by the slices' miss tables (specification, section 10.7).
- Power on the two routed levels (8.4% idle, 32.5% quarter load), scan
  shift of all 116 chains on the routed netlists, cell shares, the
  floorplan check and the clock balance on both routed levels.

- The slice of the current sources signed off again from an empty build
  folder: run 64 (commit `2334f3c`), `SIGNOFF PASS heron_slice` with 29
  checks, after the split stage's hold buffers.
- The slice of the current sources signed off: run 57 (commit `b87e7bd`),
  the slice built from its floorplan in run 55 with the row-end straps of
  `effc26f`, its one slew miss buffered by the split stage, and `SIGNOFF
  PASS heron_slice` with 28 checks passed; its views are written by `make
  views`, its scan chains shift (`make scan-shift-slice`, 20 of 20) and its
  control outputs are known after reset (`make fourstate-slice`).
- The pin file of the top (`flow/heron_pxc.pins.txt`, every pin's edge,
  layer and position, generated from the floorplan), held by the floorplan
  check, which the placed top of run 52 passes; the north pins are placed
  at fixed positions.
- The top's strip tree fed from the slices' trunk where that balances it,
  and a balance that adds one buffer at a time and sizes the last to land
  nearest (run 51: 84 ps less insertion, strip and slices 3.4 ps apart).
- The integration notes (`doc/integration.rst`) as the hand-off document,
  with the open items of the hand-off set.

## Open

- The slice's hold after the ECO stage (+5.9 ps at FF in run 73's
  sign-off run, at the scan input `slot_data[257]_reg/SI`; +0.56 ps in
  run 67) is under the stage's own 6 ps floor for flat timing. The split
  stage buffers only D endpoints under that floor (runs/slice-backend.rst,
  runs 64, 67 and 73).
- The slice's stages do not repeat from one machine to the next: runs 55,
  64, 66 and 73 of the same sources end at 12,499, 12,503, 12,500 and
  12,496 um2, and run 66 missed the port skew that runs 64 and 73 met.
- The top of the current sources has no finished detailed route and no
  sign-off run. The detailed routes of runs 68, 71 and 72 were stopped
  unfinished, and that of run 73 was stopped in its 41st pass with two
  markers left (runs/top-backend.rst, sections 27 to 30). In runs 72 and
  73 most markers from the fourth pass on lie in the block of the 156
  response merge registers under slice 2, where 624 slice response nets
  meet. Commit `e8ccfc2` leaves three register widths free beside each of
  them, which takes the block's densest tiles from 51% to 39% at
  placement, and its tree stage ends at -63.0 ps against run 73's -69.6
  ps (run 74, placed and taken through its tree only). No global or
  detailed route of it has been made.
- The router's error GRT-0183 (heap underflow during 3D maze routing)
  stopped run 70's global-route stage in its electrical repair, on a net
  from one of repair's long-wire buffers to a pin of slice 3, and recurs
  when the stage is run again. Its cause is not known, and the flow has no
  guard against it; runs 71 to 73 did not meet it.
- The top's setup: -33.8 ps (TNS -0.53 ns) after run 73's global-route
  stage (run 72: -23.7 ps), worst from the engine 0 request inputs into
  the head registers.
  The register's clock is near the mean, but the budgets' reference
  register is timed with its late arrival and the register with its early
  one, and the hold buffers for the engine inputs' 68 ps of hold
  uncertainty lie on the same paths (runs/top-backend.rst, section 25;
  runs/clock-insertion.rst, sections 7 and 8). Which form of the budgets
  the top is signed off with is open; the sign-off command accepts the
  mean as a number.
- The top's clock slew on the two engine response skid gates: 34 pins
  over 320 ps after run 68's global-route stage (at most 523.6 ps). With
  the driver buffer of commit `70a1ae9`, the global-route stages of runs
  71 to 73 leave no pin over the slew or load limits; no routed top has
  shown it yet.
- The top's hold (-53.4 ps at SS, -33.1 ps at FF), slew (2,731 pins),
  clock slew (154.1 ps) and port skew (55.0 ps) in run 33's sign-off run.
  The current tree stage leaves one clock pin over 60 ps at TT with the
  placement's wire estimate, a port register's own buffer 94.5 um from it.
- The top's IR drop in sign-off: 3.80% on VDD and 4.02% on VSS against
  1.92% (run 33). The grid of `56c720d` reads 1.14% and 1.26% in
  OpenROAD's analyzer on the placed top, an estimate. Run 41's tree routes
  globally without overflow on that grid, with its M7 pairs over the
  slices taking no tracks that the strip needs (runs/top-backend.rst,
  section 16).
- The top's gate-level runs on its final netlist: no top of the current
  RTL has a final netlist.
- Flat timing of the two routed levels (runs 22 and 33): -554.8 ps setup
  top to slice, -255.1 ps slice to top, -236.3 ps inside the top, and
  -37.5 ps of hold inside the top. The ECO stage now keeps 6 ps of hold in
  the slice for it, but the 440/440 ps boundary split has not been judged
  on routed levels of the current sources.
- The levels check of the top, which needs a top sign-off run on the
  signed-off slice: runs 68 and 71 to 73 build the top on the views of
  the signed-off slices of runs 67 and 73, and none has had a sign-off run
  (`heron_pxc:levels:*` in `signoff/pending`).
- `make signoff` from an empty build folder needed at least 11 h 44 min by
  the stage times of the earlier machine, against a bar of six hours. On
  the replacement machines the slice takes 53 to 65 minutes and the top
  reaches its tree in 76 to 93 (runs 64 and 66, runs/build-digests.rst,
  section 9, and runs/top-backend.rst, section 26), and its global-route
  stage takes 69 to 89 (runs 65, 66, 68 and 71). On the machine of run 73
  the slice took 49 minutes, and the top's placement, tree and global
  route 2 hours 49 minutes on 14 threads. No detailed route of the current
  sources has ended, the top's sign-off run is not timed, and `make
  signoff` itself has not been run.
- A snoop's row in the top is freed when its line enters the link's
  output buffer, so a RdOwn can follow an RspIFwdM whose data waits at the
  pins; the interface states no rule for it and no case tests it. The new
  synchronizer of `rst_n` on `clk_csr` meets the acknowledge logic
  directly, and a reset that falls at the edge that would finish an
  access is not tested (`runs/verification.rst`).
- The top without the resets of its data registers (45,631 cells against
  51,219 at synthesis) placed worse and is not taken (run 46,
  runs/data-resets.rst).
- Power at idle and quarter load was not run again after the workload's
  quarter-load phase was corrected in `c62795b`. The full-load phase runs
  at 429 lines per 1,000 cycles, 43% of line rate, which is what the
  slices' miss tables allow.
- The top testbench does not reach the two lines of the S2 fill-error fix,
  which only the slice test covers.
- The routed top has not been held to the pin file; the placed top of run
  52 holds to it.
- The slice's views of run 57 are written by `make views`; the top's are
  not, since the top is not routed.

Every miss stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen: the slice's at commit `a67f8e6`, the top's at commit
`0d946a9`, from which runs 22 and 23 were built. A later change to either
needs a reason from a report, a review or a failing test, given in its
commit message. Eleven such changes since:

| Commit | Change | Reason | Runs built from it |
|---|---|---|---|
| `879130b` | the ports' ready inputs kept out of the enables of the skid buffers' clock gates | run 24's setup report | 28, 29, 33, 36 |
| `50aeadb` | a check cycle in the top's writeback, and a slice wake that follows waiting responses, not the response grant | run 36's setup report (-238.5 ps in the writeback, -202.7 ps into `wake_q`) | 38, 40, 41 |
| `5fdbdd5` | the pending queue's fill-error fix of `tests/cases/replay_error_fix.patch` | the failing test `make replay-error` | 37, 41 |
| `90d16a7` | the slice units' checks start once the reset has acted; synthesis drops them, so no netlist changes | the failing gatesim check of run 33's sign-off run | 41 (signed off with it) |
| `c74bbe5` | the pending queue keeps a fill error for a new request held in S2 and writes it into its entry (`tests/cases/fill_error_s2_fix.patch`) | the failing test `make fill-error-s2` | 45 |
| `9f3184e` | the slice units' checks start after two low reset edges, not one; synthesis drops the checks, but the netlist that it gives changed with them | 38 of 200 random starts of the gate-level basic test failing one check at 2,000 ps (`runs/data-resets.rst`) | 45 |
| `5b4df79` | the top's clock gates of the H2D registers and the response merge open on registered terms, the engine request buffers' main registers run ungated, and the late valids select the data | run 58's tree-stage report: the five worst paths (-94.6 to -61.2 ps) end at clock gate enables fed by the slices' responses and the H2D and engine request valids (`runs/top-backend.rst`, section 21) | 59 |
| `2d4a29a`, `20344c0` | the engine request buffers' skid data registers take their input on every edge that their gate is open, and their main data registers on every edge that they advance, so the late request valid reaches only the two valid flags | run 63's tree-stage report: the five worst paths (-59.7 ps) run from `eng0_req_valid` into `u_eng0.u_request.skid_data_q` (`runs/top-backend.rst`, section 24) | 64 |
| `c45360b` | the tracker shows the snoop lookup only granted GOs, so a snoop after GO-I or GO-Err is answered RspIHitI at once while the entry waits for its data and then fails the fill | the failing snoop run of `9a27cc9`: a snoop after GO-I or GO-Err with the H2D data held was not answered within 40 cycles | 66, 67, 68 |
| `6dbf4a9` | a synchronizer of `rst_n` on `clk_csr` clears the register acknowledge on its way and holds off `csr_ack` while the core is in reset, so an access cut by a core reset is carried out again and acknowledged after it | the failing reset_core run of `d7daeda` and `6939fd1`: reads of ID and CONTROL returned 0 and were acknowledged while `rst_n` was low, a write of ERR_INJECT was lost, and 28 of 120 offsets of a swept 10 ns reset read 0 | 66, 67, 68 |
| `fde651a` | a DirtyEvict row stays in use until its line is taken at the D2H data pins, its row number travelling with the line through the link's output buffer | the failing evict run of `3daf477`, `8de6830` and `3af5147`: with D2H data held at the pins, a DirtyEvict reused CQID 16, a RdOwn of the victim was sent, and STATUS counted one row in use of three | 66, 67, 68 |

The order of the south edge, `flow/heron_pxc.pin_order.txt`, is written by
`scripts/pin_file.tcl` in the fabric neighbor's order, and the floorplan
places the pins from it. The pin file for hand-off, `flow/heron_pxc.pins.txt`,
is written by `scripts/pin_positions.tcl` from the top's floorplan and gives
the edge, layer and position of every signal pin. The floorplan check holds
the top's database to it. The slice outline is fixed from the standard-cell
area of the routed slice of run 18 (6,263 um2) at 54% utilization, with the
SRAM columns fixing its height.

## Use

The project needs Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME`,
and `signoff`, the installed sign-off command that judges every level. Only
`SIGNOFF PASS` from it is sign-off. `make model` also needs rumur, from the
Debian package of that name.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants on both levels, the slice through placement with its checks, the early constraint runs, the pin order, pin file and bump cases on the top's floorplan and grid, and the two fill-error tests of the slice |
| `make slice`, `make top` | one level from synthesis to GDS, into `build/` |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | both levels to GDS, `signoff run` on each and the project's own checks, side by side where they are independent (`runs/build-digests.rst`); from an empty build folder it needs more than the six hours of its bar |
| `make stage-times` | the last wall time of each stage of both levels |
| `make scan-shift`, `make fourstate`, `make flat-timing`, `make clock-tree`, `make power`, `make sram-enables`, `make cell-shares`, `make check-floorplan` | the project's own checks |
| `make replay-error`, `make replay-error-frozen` | the slice test of a fill error on a replaying entry, on the RTL and on a copy without its fix |
| `make fill-error-s2`, `make fill-error-s2-frozen` | the slice test of a fill error on a new request held in S2, on the RTL and on a copy without its fix |
| `make pin-file`, `make bump-sources` | the generated pin file and IR sources |
| `make model` | the two protocol models |
| `make images`, `make ir-map` | pictures of the placed and routed levels, the congestion map and the drop map of a level's last sign-off run (`IR_LEVEL`) |

The build folder holds every result, so `make` rebuilds everything from the
committed files. A stage is redone only when the content of what it reads
changes: its scripts, RTL, kit files and settings, or the stage before it.
Each stage keeps a digest of these beside its product, so a fresh checkout
over a build folder that holds the results redoes nothing.
