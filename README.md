# Manning-VTT

Manning-VTT is the vectored-line timing tracker of a DMT vectoring access-node chip. It correlates the error samples of
eight vectored lines between neighbouring tone groups, turns each line's correlation angle into a phase slope with a
CORDIC and a loop filter, and broadcasts a correction. Four identical hardened rotation partitions (`vtt_partition`)
then rotate that line's row and column of 16-bit I/Q canceller coefficients while each serves its canceller read
channel. The block is built in IHP SG13G2 at 117.76 MHz as two levels, `vtt_partition` (four copies) and `vtt_top`,
with 18 single-port SRAMs. The specification is `doc/plan.rst` and `doc/interface.rst`.

![Placed top, run top-route-3: four partitions in a row along the south edge, the top's logic, clock spine and both correlation banks in the north band above them](doc/vtt_top_placed.png)

## Status

**The partition is signed off; the top is not.** The RTL is frozen (commit 033b6a8).

The partition passes a whole sign-off run, `SIGNOFF PASS vtt_partition: 30 passed`, at the band outline of
1,183.68 x 952.56 um. It was rebuilt from an empty build folder with the flow scripts of commit 3122be5, and sign-off's
record check found every figure equal to those recorded from run partition-route-9.

The top stands on the north band floorplan at 42% utilization, the lowest tried that routes: three placements of the
same band at the specification's 54% overflowed global routing over both correlation banks (runs top-grt-9 to
top-grt-11). It was rebuilt from synthesis on the partition's final views (run top-route-3, flow scripts of commit
3122be5 with the antenna rounds after routing skipped, commit cb3520e) and routed to 0 router violations; no ECO round
was run on it. Sign-off's timing and layout checks on it read setup -2.835 ns, hold +0.065 ns, 40 slew and 31
capacitance pins, 175 antenna nets and two shorts between supply stripes and clock-spine via stacks, which short VDD to VSS
in LVS and make the IR figures meaningless. The whole sign-off run (top-signoff-4, recorded) reads SIGNOFF FAIL with 21 checks passed, bench, gate-level simulation, equivalence, crossings and power among them; DRC finds two NW.b1 markers beside the banks (1,265.84 and 3,692.72 um, y 1,044.08 um), whose cause was not read. The spine's buffers are now kept clear of the Metal4 stripes
(commit a163c63, checked on a floorplan), and the top is not rebuilt with it. Every miss
stands in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 30 checks | sign-off of partition-route-9 (eco variant), rebuilt |
| partition setup, slow corner, func and bist | >= 0 ns | +0.096 ns | same |
| partition hold, fast and slow corners | >= 0 ns | +0.030 ns | same |
| partition slew, capacitance, fanout | Liberty limits | clean | same |
| partition routing, DRC, LVS, antennas | clean | clean | same |
| partition static IR drop at 1.25 x storm power | <= 0.96% of the supply | 0.088% (worst rail) | `doc/power_vtt_partition.rst` from the same run |
| partition power over the storm window | estimate | 24.93 mW | same |
| partition electromigration at 1.25 x storm current | <= 60% of the LEF's DC limit | 0.240 of the derated limit (VSS Metal1) | `make check-em-partition` on the same run |
| partition utilization, finished | 53% | 53.2% | `make check-floorplan-final` |
| partition scan shift, MBIST, four-state | pass | 4 chains shift; clean MBIST run and the bank 3 fault found; no control output unknown | `make check-scan-partition check-mbist-partition check-four-state-partition` |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 passed; failed routing, antenna, ir, drc, lvs, clocks; open slack, electrical, goals (recorded with `--record`) | top-signoff-4 on top-route-3 |
| top scan shift, MBIST, four-state | pass | on the routed netlist with the partition's final netlist: 21 chains shift (2,356 cycles); clean MBIST run from the TAP on all 18 banks, and the faults named on partition 2, correlation bank 1 and correlation bank 0; 74,737 control output samples, none unknown | `make check-scan-top check-mbist-top check-four-state-top` on top-route-3's 6_final.odb |
| top setup, slow corner, func and bist | >= 0 ns | -2.835 ns, 242 endpoints (register read select, `reg_addr` to `reg_rdata`); recovery -0.236 ns (reset to the tracker's integrators); -0.86 ns at global route on the flow's estimate | sign-off timing checks on top-route-3 |
| top hold, every mode and corner | >= 0 ns | +0.065 ns | same |
| top slew, capacitance | Liberty limits | 40 slew and 31 capacitance pins at the slow corner, on nets whose buffers legalization moved at global route | same |
| top port skew | 0.5 ns | 0.869 ns at one register (`stage5_product_c[0]`) | same |
| top antennas | check_antennas clean | 175 nets over the rule; the flow's antenna rounds after routing are skipped | same |
| top DRC | clean | 2 markers of NW.b1 (p-well width between n-wells of different nets) at x 1,265.84 and 3,692.72 um, y 1,044.08 um, beside the banks; cause not read | top-signoff-4 |
| top routing, LVS | clean | 0 router violations; sign-off finds 2 shorts on Metal4 between supply stripes and the clock spine's via stacks (root buffer and tap 4), which LVS reads as VDD with VSS with `clk_spine` | top-signoff-4 |
| top static IR drop at 1.25 x storm power | <= 0.64% | not measured: 3.21% (VDD) and 6.85% (VSS) read on the shorted grid | top-signoff-4 |
| top utilization, (top cells + banks) / (core - partitions) | 54% | 45.9% finished, 43.0% at placement (die 4,959.36 x 1,239.84 um); 54% overflowed global routing by 6,778 to 10,830 | `make check-top-floorplan-final` on top-route-3; top-grt-9 to top-grt-11 |
| clock trunks, double width | TopMetal1 (top), Metal5 (partition) | top spine 3.28 um on TopMetal1 over 4,368.7 um (6.4 um of Metal5 jogs), partition trunk 0.4 um on Metal5 | `make check-clock-trunk-top check-clock-trunk-partition` |
| plain channels between partitions | <= 30 um | 29.76 um | `make check-top-floorplan` on top-route-3 |
| top outline | 4:1 | 4.000:1 | same |
| top scan chains | <= 1,000 flops, one domain | chains 16 to 18 of 978 on `clk`, 19 of 91 on `pclk`, 20 of 50 on `tck` | same |
| supply taps | six per rail, evenly spaced on TopMetal2 | 6 of 6 per rail, on the straps | same |
| top clock tree | top registers with the partitions' | taps 0, 2, 3, 4 and 6 delayed to 1.96 to 2.34 ns against 2.07 ns (slow corner, placement parasitics) | top-route-3 clock tree |
| correction bound, canceller ports idle | 464 cycles at one lane | 459 | bench +test=bound |
| partition cells | about 17,500 | 15,819 at one lane | synthesis |
| top's own cells | 20,713, the plan's size by unit | 20,713 | synthesis at RTL freeze, `scripts/unit_cells.tcl` |
| coverage | 90% of lines and branches | top: lines 100%, branches 98.5%, mutants 96.7%; partition: lines 100%, branches 98.9%, mutants 86.7% | CI on commit b957f92 (top); partition sign-off |

`LANES` is 1: at first synthesis a partition had 16,851 cells at one lane and 31,775 at two, and one lane is nearest the
planned 17,500. The specification's bound at one lane is 464 cycles.

Open, by class:
- Top layout: two shorts on Metal4 where the clock spine's via stacks drop onto the root buffer and tap 4, which stood
  under Metal4 supply stripes at this die length (LVS: VDD with VSS with `clk_spine`; the IR check is not
  meaningful on that grid). clock_spine.tcl now moves spine buffers clear of the stripes; a rebuild of the top from
  its floorplan is needed. 175
  antenna nets, since the flow's antenna rounds after routing are skipped (the first round's reroute stalled at bank
  0 for over two hours). Neither is fixed.
- Top electrical: 40 slew and 31 capacitance pins on nets whose repair buffers legalization moved up to 477 um at
  global route; one port register 0.869 ns off the port skew bound.
- Top timing: the tracker's loop state (integrators and slope accumulators) is placed along 1,750 um of the band,
  pulled west by the register block's readback of the slope accumulators, and the register read path spans the same
  stretch; sign-off's worst path (-2.835 ns) is that register read. Legalization after each repair moves repair
  buffers hundreds of micrometres along the full rows under bank 0 and in the middle of the band. A lower placement
  density (0.62) spread the loop state further and congested global routing (run top-route-3). Not closed.
- Top floorplan: utilization 42% against 54% (three band placements at 54% overflowed).
- Own checks on the routed top: scan shift, MBIST, four-state, clock trunk pass; clock balance, flat timing and
  electromigration have not run (electromigration and the power report would read the shorted grid).
- No ECO round was run on the band top.
- Release 1.0 needs a clean `make signoff` at both levels, which has not been run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/`, `model/` | self-checking testbench of `vtt_top` and its bit-exact reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library (`flow/lib`) and each level's setup, floorplan, grid, clock and scan scripts, on OpenROAD-flow-scripts |
| `scripts/` | the project's own checks (scan shift, MBIST and four-state simulations, flat timing, electromigration, clock trunks, floorplans) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, own checks |
| `runs/` | the run table and a record of each run that decided something |

## Building

`make help` lists the targets. Each level is built stage by stage (`make synth-partition` to `finish-partition`,
`eco-partition`, `views-partition`, and `synth-top` to `finish-top`, `eco-top`), and each stage restarts from the last
saved database. `make signoff` builds both levels from a clean checkout to GDS and runs `signoff run` on each level and
the project's own checks. The build folder `build/` is not part of the repository; a clone starts with none. Results
repeat at a fixed thread count (`NUM_CORES`): the partition's figures come from placement at four threads and the
later stages at six, the top's from eight threads for every stage.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit.

## Test command

    .ci/run

It runs `make ci`: the top's design, bench, coverage and mutant checks and the partition's design and bench checks;
the partition through global placement with its stage checks (unconstrained endpoint, unmatched constraint, illegal
macro, unconnected supply), the floorplan and scan check and its failing case; and `signoff run --early` on both levels.
It took 8 minutes 7 seconds on a clean clone of commit b957f92, with an empty HOME and no build folder, while the top's detailed route shared the machine. Until that commit the build folder's link was part of the repository, so every clone, CI's too, shared one build folder, and earlier CI times did not start from an empty build.
