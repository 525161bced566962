# Manning-VTT

Manning-VTT is the vectored-line timing tracker of a DMT vectoring access-node chip. It correlates the error samples of
eight vectored lines between neighbouring tone groups, turns each line's correlation angle into a phase slope with a
CORDIC and a loop filter, and broadcasts a correction. Four identical hardened rotation partitions (`vtt_partition`)
then rotate that line's row and column of 16-bit I/Q canceller coefficients while each serves its canceller read
channel. The block is built in IHP SG13G2 at 117.76 MHz as two levels, `vtt_partition` (four copies) and `vtt_top`,
with 18 single-port SRAMs. The specification is `doc/plan.rst` and `doc/interface.rst`.

![Routed top, run top-route-4 after two ECO rounds (variant clk-eco2s): four partitions in a row along the south edge, the top's logic, clock spine and both correlation banks in the north band above them](doc/vtt_top_routed.png)

## Status

**The partition is signed off; the top is not.** The RTL is frozen (commit 033b6a8). Figures of the top below come
from run top-route-4 (flow scripts of commit aac8c25 for the route) after its second ECO round and a supply ECO
(scripts of commit 24d5718), recorded in `runs/top-route-4.rst`, `runs/top-pwr-1.rst` and `runs/top-eco-2.rst`.

The partition passes a whole sign-off run, `SIGNOFF PASS vtt_partition: 30 passed`, at the band outline of
1,183.68 x 952.56 um (run partition-route-9, rebuilt from an empty build folder with identical figures).

The top stands on the north band floorplan at 42% utilization, the lowest tried that routes: three placements of the
same band at the specification's 54% overflowed global routing over both correlation banks (runs top-grt-9 to
top-grt-11). Its power grid now joins the band's supply straps to the partitions' supply pins by 192 north-south
links (`flow/vtt_top/band_supply.tcl`); before them the band was fed only through the ends of the die and drew 38 mV
(VDD) and 80.6 mV (VSS) of static drop. On the routed top after two ECO rounds and the supply ECO (variant
`clk-eco2s`, run top-signoff-7), sign-off's DRC, LVS, routing, grid, clocks and IR checks pass (0.453% VDD, 0.472%
VSS against 0.64%) and so does the project's electromigration check; open are setup (-0.788 ns on 35 endpoints, a
tracker path whose last net was rerouted under bank 0), 2 slew and 12 capacitance pins, 2 antenna nets and the die
area goal. Every miss stands in `signoff/pending`. A rebuild of the top from its floorplan with the links in the
floorplan stage (variant `band`, six threads) is under way and not yet recorded.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 30 checks | partition-route-9 (eco variant), rebuilt |
| partition setup, slow corner, func and bist | >= 0 ns | +0.096 ns | same |
| partition hold, fast and slow corners | >= 0 ns | +0.030 ns | same |
| partition routing, DRC, LVS, antennas, slew, capacitance | clean | clean | same |
| partition static IR drop at 1.25 x storm power | <= 0.96% of the supply | 0.088% (worst rail) | `doc/power_vtt_partition.rst` |
| partition power over the storm window | estimate | 24.93 mW | same |
| partition electromigration at 1.25 x storm current | <= 60% of the LEF's DC limit | 0.240 of the derated limit | `make check-em-partition` |
| partition utilization, finished | 53% | 53.2% | `make check-floorplan-final` |
| partition scan shift, MBIST, four-state | pass | pass | `make check-scan-partition check-mbist-partition check-four-state-partition` |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 passed; open antenna, slack, electrical, goals (ir failed only on its stale pending row, removed since) | top-signoff-7 on `clk-eco2s`, recorded |
| top setup, slow corner, func and bist | >= 0 ns | -0.788 ns, 35 endpoints, TNS -3.70 ns, after two ECO rounds; -0.657 ns after one | top-signoff-7; top-signoff-5 |
| top recovery | >= 0 ns | met | top-signoff-7 |
| top hold, every mode and corner; shift setup | >= 0 ns | hold +0.056 ns (fast corner); shift setup +4.165 ns | top-signoff-7, `doc/paths_vtt_top.rst` |
| top slew, capacitance | Liberty limits | 2 slew and 12 capacitance pins at the slow corner (25 and 19 after the first round) | top-signoff-7 |
| top antennas | clean | 2 nets (22 after the first round) | top-signoff-7 |
| top routing, DRC, LVS, port skew, port buffers | clean | clean | top-signoff-7 on `clk-eco2s` (recorded) |
| top static IR drop at 1.25 x storm power | <= 0.64% | 0.453% (VDD, 5.43 mV), 0.472% (VSS, 5.67 mV); 3.17% and 6.72% before the supply links | top-signoff-7, `doc/power_vtt_top.rst` |
| top electromigration | <= 60% of the LEF's DC limit | 0.570 of that at worst (a VDD Metal1 rail) | `make check-em-top` on top-signoff-7 |
| top power over the storm window | estimate | 149.61 mW (four partitions 99.72 mW, top cells 40.51 mW, banks 9.38 mW) | top-signoff-7, `doc/power_vtt_top.rst` |
| flat timing across the levels | >= 0 ns | setup -1.019 ns (slow, func and bist); hold and shift met | `make check-flat-timing` on `clk-eco2` |
| clock balance, top against partitions | mean skew <= 0.3 ns, banks no later than their read registers | pass at both corners | `make check-clock-balance` on `clk-eco2` |
| top scan shift, MBIST, four-state | pass | 21 chains shift; clean MBIST from the TAP on 18 banks and faults named on partition 2 and both correlation banks; no control output unknown | `make check-scan-top check-mbist-top check-four-state-top` on `clk-eco2` |
| top utilization, (top cells + banks) / (core - partitions) | 54% | 45.7% finished (die 4,959.36 x 1,239.84 um); 54% overflowed global routing | `make check-top-floorplan-final` on `clk-eco2`; top-grt-9 to top-grt-11 |
| clock trunks, double width | TopMetal1 (top), Metal5 (partition) | top spine 3.28 um on TopMetal1 over 4,368.7 um, partition trunk 0.4 um on Metal5 | `make check-clock-trunk-top` on `clk-eco2` |
| plain channels between partitions | <= 30 um | 29.76 um | `make check-top-floorplan` |
| top outline | 4:1 | 4.000:1 | same |
| correction bound, canceller ports idle | 464 cycles at one lane | 459 | bench +test=bound |
| top's own cells | 20,713, the plan's size by unit | 20,713 | synthesis at RTL freeze |
| coverage | 90% of lines and branches | top: lines 100%, branches 98.5%, mutants 96.7%; partition: lines 100%, branches 98.9%, mutants 86.7% | CI on commit b957f92 (top); partition sign-off |

`LANES` is 1: at first synthesis a partition had 16,851 cells at one lane and 31,775 at two, and one lane is nearest the
planned 17,500. The specification's bound at one lane is 464 cycles.

Open, by class:
- Top timing after two ECO rounds: -0.788 ns on 35 endpoints (the tracker's shift_line to integrate_value); the round
  sized the path's last buffer and its net came back from the reroute at 381 fF against 97 fF, in the strip between
  the partitions and bank 0. Flat timing across the levels: -1.019 ns setup.
- Top electrical and antennas: 2 slew and 12 capacitance pins on buffers of long nets that routed longer than
  estimated, bank 0's A_DOUT[36] at 72 fF against 64 fF at the typical corner, 2 antenna nets.
- Top floorplan: utilization 42% against 54% (three band placements at 54% overflowed).
- The rebuild from the floorplan with the supply links in the floorplan stage (variant `band`) has not finished; its
  global route ended at -1.07 ns against +0.15 ns on run top-route-4 (a tracker path, after repair rounds that lost
  slack on legalization).
- The partition's hand-off LEF carries its pins' antenna figures (`flow/lib/lef_antenna.tcl`), and `make views-top`
  writes the top's views; neither has been run within a whole `make signoff`.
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
`eco-partition`, `views-partition`, and `synth-top` to `finish-top`, `eco-top`, `views-top`), and each stage restarts from the last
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
It passed in about 11 minutes on a clean clone of commit 170b247, with an empty HOME and no build folder. Until that commit the build folder's link was part of the repository, so every clone, CI's too, shared one build folder, and earlier CI times did not start from an empty build.
