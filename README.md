# Manning-VTT

Manning-VTT is the vectored-line timing tracker of a DMT vectoring access-node chip. It correlates the error samples of
eight vectored lines between neighbouring tone groups, turns each line's correlation angle into a phase slope with a
CORDIC and a loop filter, and broadcasts a correction. Four identical hardened rotation partitions (`vtt_partition`)
then rotate that line's row and column of 16-bit I/Q canceller coefficients while each serves its canceller read
channel. The block is built in IHP SG13G2 at 117.76 MHz as two levels, `vtt_partition` (four copies) and `vtt_top`,
with 18 single-port SRAMs. The specification is `doc/plan.rst` and `doc/interface.rst`.

![Routed top after its fourth ECO round (run top-route-15, variant column-eco4): four partitions in a row, both correlation banks turned in the column between P1 and P2, and the top's logic and clock spine in the band along the north edge](doc/vtt_top_routed.png)

## Status

**Both levels are signed off at the specification's targets, the top at 54% on the column floorplan
(`SIGNOFF PASS vtt_partition: 30 passed`, `SIGNOFF PASS vtt_top: 30 passed`).** One own check fails: the finished
partition's utilization (Known issues). The figures below come from runs
partition-route-14 and top-route-15, built in the project's folder with the flow of commit 10a9307 (the partition
from placement, the top from synthesis on the partition's new views) and signed off with the testbench of commit
3fc14db, which reads `CORR_REQ`. Sign-off's records of both levels were renewed by `--record` runs on these databases:
the top's first run passed every other check and failed `record` on the wire length, which the new layout moved by
3.3% from run top-route-14's figure.
No fresh-clone run was made, so this is not a release. The latest release is still 1.2, commit 13964f0 (`doc/release.rst`), whose RTL
has the faults that the arithmetic repair mends.

This layout carries an antenna diode at every partition input pin, at every gate that a partition output drives and
at every driven input of the 18 banks, put in at global routing and kept through every repair, and every driven bank
input has a driver of its own beside its pin, so that the pin's net holds only the pin, that driver and its diode
(`doc/plan.rst`, Antenna diodes): an `sg13g2_buf_4` at each of the 356 in a partition and an `sg13g2_buf_1` at each of
the 306 of the correlation banks. The top's TopMetal2 pairs stand 5 um apart, the kit's space beside a line wider than 5 um (TM2.bR), which
sign-off's DRC now checks with a deck of our own (`signoff/decks/topmetal2_spacing.drc`). `make check-antenna-strict`
counts a diode or a driver only from the layers that join it, on the GDS with the partitions and banks in it, and
passes on both levels. The run records are `runs/partition-route-14.rst` and `runs/top-route-15.rst`.

The repair (`doc/plan.rst`, Arithmetic, and Changes after freeze) mends two faults that the specified arithmetic had.
A quiet line got drift corrections, because the tracker's fixed shift of the total turned small totals into the zero
vector or coarse angles and floored products gave a quiet line's total a constant angle. Every correction also shrank
the coefficients by 3 to 4 LSB at a magnitude of 30,000. The correlator now rounds its products and leaks its sums to
exactly 0, the tracker normalizes each total and gives real-axis totals their exact angle, and the phasor carries three
guard bits from the right start value, with the lanes taking its components whole in 17 bits. The testbench's runs
`quiet` and `magnitude` hold both cases, and both failed on the RTL before the repair. The RTL was frozen at commit
033b6a8; commit 9cd10e0 changed two top units for timing, and the repair is the third change after freeze.

The layout runs every ECO and metal script of release 1.2: the top's four ECO rounds, the fourth now repairing setup
to 0.2 ns because a partition output path reads up to 0.14 ns worse flat than in the top's own view
(`runs/top-route-14.rst`), and the partition's round without buffer removal, with one buffer beside each slow
single-size driver (`runs/partition-route-12.rst`) and now to 0.2 ns (`runs/partition-route-14.rst`). No script became unused. Release 1.2's partition round, with buffer
removal, runs at commit 13964f0. The column floorplan also fixes the partition's height, since the repaired phasor
asked for two more rows.

The top's floorplan (`doc/plan.rst`, Floorplan, Top): four partitions of 1,085.76 x 1,039.50 um in a row with 4.80 um
channels, both correlation banks turned side by side in a 462.24 um column between P1 and P2 with their read and
write registers in the strip between them, and one band of 147.42 um along the north edge over all of it for the
top's logic; die 4,823.28 x 1,205.82 um (5,816,007 um2, 4:1). The band of release 1.1 did not route at 54%: over a
bank only Metal5 runs east-west, and each bank walled the band (runs top-grt-9 to top-route-9). The column floorplan
routes globally without overflow (run top-grt-18), has its own clock tap on a TopMetal1 drop of the spine for the
column's registers (run top-route-11), and after four ECO rounds passes sign-off (runs top-route-12 to top-route-15). The band is
still built by `make signoff TOP_FLOORPLAN=band`.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 30 checks, record included | partition-route-14 |
| partition setup, slow corner, func and bist | >= 0 ns | +0.056 ns | same |
| partition hold, fast and slow corners | >= 0 ns | +0.071 ns | same |
| partition routing, DRC, LVS, antennas, slew, capacitance | clean | clean | same |
| partition static IR drop at 1.25 x storm power | <= 0.96% of the supply | 0.07% (0.82 mV) | same |
| partition power over the storm window | estimate | 25.78 mW | same |
| partition utilization, finished | 53% (the check allows 2 points) | 55.1% (miss, below) | `make check-floorplan-final` |
| top sign-off | SIGNOFF PASS | PASS, 30 checks | top-route-15 (`--record` run) |
| top setup, every mode and corner | >= 0 ns | +0.212 ns | same |
| top hold, every mode and corner | >= 0 ns | +0.081 ns (fast corner) | same |
| top slew, capacitance, fanout | Liberty limits | no pin over | same |
| top antennas (sign-off) | clean | clean | same |
| top routing, DRC with TM2.bR, LVS, grid, clocks, port skew, levels | clean | pass | same |
| top static IR drop | <= 0.64% at storm power | 0.48% (5.79 mV) | same |
| top power over the storm window | estimate | 153.01 mW (each partition at 25.78 mW) | same |
| top die area | <= 5,824,000 um2 at 54% | 5,816,007 um2 | same |
| top utilization, (top cells + banks) / (core - partitions) | 54% | 59.2% finished | `make check-top-floorplan-final` |
| antenna ratio in the GDS, diode or driver counted from the layers that join it | <= 200 (up to 220 stands) | pass on both levels: at most 200.4 (two standard gates in the partition), no top net over 200, no bank gate with a marker | `make check-antenna-strict` |
| top electromigration | <= 60% of the LEF's DC limit at 1.25 x storm current | pass, both levels | `make check-em` |
| flat timing across the levels | >= 0 ns | setup +0.056 ns (func and bist, slow corner), hold +0.083 ns (fast corner), every mode and corner met | `make check-flat-timing` |
| clock balance, top against partitions | mean skew <= 0.3 ns; each bank before its read registers | -0.042 ns slow, -0.035 ns fast; correlation banks 0.027 to 0.088 ns before | `make check-clock-balance` |
| top scan shift, MBIST, four-state | pass | 21 chains shift (the top's own at most 1,000 flops, the limit); clean MBIST from the TAP on 18 banks, faults named; no control output unknown | `make checks` |
| clock trunks | TopMetal1 (top), Metal5 (partition) | pass | `make check-clock-trunk` |
| plain channels between partitions | <= 30 um | 4.80 um | `make check-top-floorplan-final` |
| top outline | 4:1 | 4.000:1 | same |
| correction bound, canceller ports idle | 464 cycles at one lane | 459 | bench +test=bound |
| top's own cells | 20,713 at freeze | 21,588 after the changes after freeze (synthesis) | top-route-15 |
| coverage | 90% of lines and branches | pass, and sign-off's mutant check passes | top-route-15 |

The own checks' figures come from the targets of `make checks` run on the project folder's build of runs
partition-route-14 and top-route-15, each target on its own: every one passed except `make check-floorplan-final`,
which fails on the partition's utilization (below).

`LANES` is 1. At first synthesis a partition had 16,851 cells at one lane and 31,775 at two, and one lane is nearest the
planned 17,500. The specification's bound at one lane is 464 cycles.

Open, by class:
- Release: no `make signoff` on a fresh clone of the repaired design has been run, so release 1.2 (13964f0) remains
  the latest release and its RTL has the arithmetic faults. The figures above come from the project folder's build,
  which also rebuilt from synthesis at both levels.
- Verification of the repair: the testbench passes with the tracker's fold taken before or after its normalizing
  shift, since the two orders differ (by up to 4 LSB) only for 0.22% of totals that shift right, and no run drives
  such a total into the tracker on purpose. The RTL's angle and phasor were compared with a script of the plan's
  arithmetic (20,025 totals and all 65,536 phasor angles, equal) outside the repository. No run checks an angle on
  the imaginary axis directly: (0, 40) gives 16383 and (0, -40) gives -16383, each 1 LSB from exact.
- Arithmetic left as specified: the loop filter's shifts (e >>> KI, e >>> KP) floor, so a noisy angle biases a
  line's integrator by up to half an LSB a trigger. The closed loop absorbs it, and a quiet line's angle is now
  exactly 0; the repair did not change the filter.
- Mutants: the partition's draw at the default seed leaves six survivors within its bars (run partition-route-14),
  none in the repaired arithmetic, and no test was added for them. The top's draw leaves two (run top-route-15).
- Liberty revision: the flow, sign-off and the flat check time the standard cells with the flow platform's Liberty
  (revision 0.1.3). The kit also holds a later revision (0.1.4) whose input pins carry capacitance ranges up to about
  20% above that value. On it this build reads -0.241 ns flat in func and bist at the slow corner, on the tracker's
  path from `step_line[2]` to `acc_value[11]` (`make check-flat-timing-kit` on runs partition-route-13 and
  top-route-14). The build of runs partition-route-12 and top-route-13 read -0.236 ns there on a reset recovery path,
  release 1.2's column -0.207 ns on a reset pin in P2, and the band's release 1.1 -0.148 ns on the partition's lane
  paths (`doc/checks.rst`). Every other mode and corner passes on it (hold +0.019 ns at the fast corner).
- The ECO route's passes over the guides' tiles run on one thread: 36 min 39 s in release-2's second round, 30 min
  30 s of the column's first round's 38 min 7 s detailed route (run top-route-12) and 20 min 15 s of 26 min 37 s in
  run release-4. Each is one detailed-router worker over the merged global-route guides of a violation's nets, which
  the router merges without a size bound. In run top-route-13 the first round's route took 5 min 11 s. The router's
  own flow, not fixed here; it sets how long a clean `make signoff` takes.
- `make -n signoff` is not a dry run: the recipe is one shell line that calls `$(MAKE)`, and make runs such a line
  under `-n`, so its `signoff run` steps run too.
- The band at 42% (release 1.1, `TOP_FLOORPLAN=band`) was not built again after release 1.2's changes to the band
  supply links and the EM check, and not with the repaired RTL, the antenna diodes or the TopMetal2 spacing.

Known issues:
- `make check-floorplan-final`: the finished partition stands at 55.1% utilization ((293,570 + 318,880) / 1,112,514
  um2) against the 53% planned and the check's 2 points either way (run partition-route-14). The 356 bank input
  drivers (`sg13g2_buf_4`) and their diodes added 8,080 um2 of cells to run partition-route-13's 54.5%. A smaller
  driver (`sg13g2_buf_2` would save about 1,940 um2) needs a new partition layout and a new top on its views; it was
  not run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/`, `model/` | self-checking testbench of `vtt_top` and its bit-exact reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library (`flow/lib`) and each level's setup, floorplan, grid, clock and scan scripts, on OpenROAD-flow-scripts |
| `tests/` | the register map bench (an extra bench of `vtt_top`, which reads `CORR_REQ` as the main bench does) and the bad inputs of the own checks |
| `scripts/` | the project's own checks (scan shift, MBIST and four-state simulations, flat timing, electromigration, clock trunks, floorplans, strict antenna ratios) |
| `signoff/` | sign-off configurations, locked limits, the pending list and the own TopMetal2 spacing deck |
| `doc/` | specification, interface, design review, integration notes, own checks |
| `runs/` | the run table and a record of each run that decided something |

## Building

`make help` lists the targets. Each level is built stage by stage (`make synth-partition` to `finish-partition`,
`eco-partition`, `views-partition`, and `synth-top` to `finish-top`, `eco-top`, `views-top`), and each stage restarts
from the last saved database. `make signoff` builds both levels from a clean checkout to GDS and runs `signoff run` on
each level and the project's own checks. The build folder `build/` is not part of the repository, and a clone starts
with none. Results repeat at a fixed thread count (`NUM_CORES`), so `make signoff` runs each stage at the count that
its recorded run used. The partition's placement runs at four threads and its later stages at six. The top's stages
run at seven threads through global route and at twelve after it. The column floorplan at 54% is the default
(`TOP_FLOORPLAN=column`): its partition (variant `column` and its ECO round `column-eco`, views in
`build/vtt_partition/views-column`), its top (variant `column` and its ECO rounds `column-eco` to `column-eco4`) and
its sign-off supply taps (`signoff/vtt_top_column.toml`). `TOP_FLOORPLAN=band` builds release 1.1's band at 42%
(variants `base` and `eco`, views in `build/vtt_partition/views`), with sign-off's `-D floorplan=band` and its own
results and views.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit.

## Test command

    .ci/run

It runs `make ci`, which covers:
- the top's design, bench, coverage and mutant checks, and the partition's design and bench checks
- the partition through global placement with its stage checks (unconstrained endpoint, unmatched constraint, illegal
  macro, unconnected supply), and the floorplan and scan check with its failing case
- `signoff run --early` on both levels
- the bad cases of the own layout decks: the strict antenna deck on an inverter input with 1 mm of Metal1, and the
  TopMetal2 spacing deck on two 10 um lines 4 um apart, each of which must fail

It passed in 5 min 31 s on a clean clone of commit a7438d7 with an empty HOME and no build folder on an otherwise idle
machine, and in 8 min 14 s on a clean clone of 36dcd74 beside a top sign-off running at twelve threads. Until commit 170b247 the build folder's link was part of the repository, so
earlier CI times did not start from an empty build.
