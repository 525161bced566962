# Manning-VTT

Manning-VTT is the vectored-line timing tracker of a DMT vectoring access-node chip. It correlates the error samples of
eight vectored lines between neighbouring tone groups, turns each line's correlation angle into a phase slope with a
CORDIC and a loop filter, and broadcasts a correction. Four identical hardened rotation partitions (`vtt_partition`)
then rotate that line's row and column of 16-bit I/Q canceller coefficients while each serves its canceller read
channel. The block is built in IHP SG13G2 at 117.76 MHz as two levels, `vtt_partition` (four copies) and `vtt_top`,
with 18 single-port SRAMs. The specification is `doc/plan.rst` and `doc/interface.rst`.

![Routed top after its fourth ECO round (run top-route-13, variant column-eco4): four partitions in a row, both correlation banks turned in the column between P1 and P2, and the top's logic and clock spine in the band along the north edge](doc/vtt_top_routed.png)

## Status

**Both levels are signed off at the specification's targets after the arithmetic repair, the top at 54% on the column
floorplan (`SIGNOFF PASS vtt_partition: 30 passed`, `SIGNOFF PASS vtt_top: 30 passed`).** The figures below come
from `make signoff` in the project's folder (runs partition-route-12 and top-route-13): layout from the RTL of commit
945c68a, sign-off runs with the testbench and model of commit 2c828e2, none of them changed since, and sign-off's
record renewed by `--record` runs of both levels on those databases. No fresh-clone run of this commit
was made, so it is not a release. The latest release is still 1.2, commit 13964f0 (`doc/release.rst`), whose RTL has
the faults that the repair mends.

The repair (`doc/plan.rst`, Arithmetic, and Changes after freeze) mends two faults that the specified arithmetic had.
A quiet line got drift corrections, because the tracker's fixed shift of the total turned small totals into the zero
vector or coarse angles and floored products gave a quiet line's total a constant angle. Every correction also shrank
the coefficients by 3 to 4 LSB at a magnitude of 30,000. The correlator now rounds its products and leaks its sums to
exactly 0, the tracker normalizes each total and gives real-axis totals their exact angle, and the phasor carries three
guard bits from the right start value, with the lanes taking its components whole in 17 bits. The testbench's runs
`quiet` and `magnitude` hold both cases, and both failed on the RTL before the repair. The RTL was frozen at commit
033b6a8; commit 9cd10e0 changed two top units for timing, and the repair is the third change after freeze.

The new layout runs every ECO and metal script of release 1.2: the top's four ECO rounds unchanged, and the
partition's round without buffer removal and with one buffer beside each slow single-size driver (`runs/partition-route-12.rst`).
No script became unused. Release 1.2's partition round, with buffer removal, runs at commit 13964f0. The column
floorplan now also fixes the partition's height, since the repaired phasor asked for two more rows.

The top's floorplan (`doc/plan.rst`, Floorplan, Top): four partitions of 1,085.76 x 1,039.50 um in a row with 4.80 um
channels, both correlation banks turned side by side in a 462.24 um column between P1 and P2 with their read and
write registers in the strip between them, and one band of 147.42 um along the north edge over all of it for the
top's logic; die 4,823.28 x 1,205.82 um (5,816,007 um2, 4:1). The band of release 1.1 did not route at 54%: over a
bank only Metal5 runs east-west, and each bank walled the band (runs top-grt-9 to top-route-9). The column floorplan
routes globally without overflow (run top-grt-18), has its own clock tap on a TopMetal1 drop of the spine for the
column's registers (run top-route-11), and after four ECO rounds passes sign-off (runs top-route-12 and top-route-13). The band is
still built by `make signoff TOP_FLOORPLAN=band`.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 30 checks, record included | partition-route-12 (`make signoff`) |
| partition setup, slow corner, func and bist | >= 0 ns | +0.104 ns | same |
| partition hold, fast and slow corners | >= 0 ns | +0.076 ns | same |
| partition routing, DRC, LVS, antennas, slew, capacitance | clean | clean | same |
| partition static IR drop at 1.25 x storm power | <= 0.96% of the supply | 0.07% (0.82 mV) | same |
| partition power over the storm window | estimate | 25.63 mW | same |
| partition utilization, finished | 53% | 54.3% | `make check-floorplan-final` |
| top sign-off | SIGNOFF PASS | PASS, 30 checks | top-route-13 (`--record` run) |
| top setup, every mode and corner | >= 0 ns | +0.088 ns | same |
| top hold, every mode and corner | >= 0 ns | +0.073 ns (fast corner) | same |
| top slew, capacitance, fanout | Liberty limits | no pin over | same |
| top antennas | clean | clean | same |
| top routing, DRC, LVS, grid, clocks, port skew, levels | clean | pass | same |
| top static IR drop | <= 0.64% at storm power | 0.49% (VDD 5.83 mV, VSS 5.75 mV) | same |
| top power over the storm window | estimate | 153.58 mW (each partition at 25.63 mW) | same |
| top die area | <= 5,824,000 um2 at 54% | 5,816,007 um2 | same |
| top utilization, (top cells + banks) / (core - partitions) | 54% | 59.1% finished | `make check-top-floorplan-final` |
| top electromigration | <= 60% of the LEF's DC limit at 1.25 x storm current | pass, both levels | `make check-em` |
| flat timing across the levels | >= 0 ns | setup +0.033 ns (func and bist, slow corner), hold +0.073 ns (fast corner), every mode and corner met | `make check-flat-timing` |
| clock balance, top against partitions | mean skew <= 0.3 ns; each bank before its read registers | +0.001 ns slow, -0.015 ns fast; banks 0.042 to 0.122 ns before | `make check-clock-balance` |
| top scan shift, MBIST, four-state | pass | 21 chains shift (the top's own at most 1,000 flops, the limit); clean MBIST from the TAP on 18 banks, faults named; no control output unknown | `make checks` |
| clock trunks | TopMetal1 (top), Metal5 (partition) | pass | `make check-clock-trunk` |
| plain channels between partitions | <= 30 um | 4.80 um | `make check-top-floorplan-final` |
| top outline | 4:1 | 4.000:1 | same |
| correction bound, canceller ports idle | 464 cycles at one lane | 459 | bench +test=bound |
| top's own cells | 20,713 at freeze | 21,588 after the changes after freeze (synthesis) | top-route-13 |
| coverage | 90% of lines and branches | pass, and sign-off's mutant check passes | top-route-13 |

The own checks' figures come from `make -k checks` on the project folder's build of runs partition-route-12 and
top-route-13, where every own check passed.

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
- Mutants: the partition's draw at the default seed leaves six survivors within its bars (`runs/partition-route-12.rst`),
  none in the repaired arithmetic; the testbench was opened for the repair alone, so no test was added for them.
- Liberty revision: the flow, sign-off and the flat check time the standard cells with the flow platform's Liberty
  (revision 0.1.3). The kit also holds a later revision (0.1.4) whose input pins carry capacitance ranges up to about
  20% above that value. On it this build reads -0.236 ns flat in func and bist at the slow corner, on the recovery
  path from the top's reset synchronizer to a reset pin of the correlator (`make check-flat-timing-kit` on runs
  partition-route-12 and top-route-13; release 1.2's column read -0.207 ns on a reset pin in P2, and the band's
  release 1.1 -0.148 ns on the partition's lane paths, `doc/checks.rst`). Every other mode and corner passes on it
  (hold +0.037 ns at the fast corner).
- The ECO route's passes over the guides' tiles run on one thread: 36 min 39 s in release-2's second round, 30 min
  30 s of the column's first round's 38 min 7 s detailed route (run top-route-12) and 20 min 15 s of 26 min 37 s in
  run release-4. Each is one detailed-router worker over the merged global-route guides of a violation's nets, which
  the router merges without a size bound. In run top-route-13 the first round's route took 5 min 11 s. The router's
  own flow, not fixed here; it sets how long a clean `make signoff` takes.
- `make -n signoff` is not a dry run: the recipe is one shell line that calls `$(MAKE)`, and make runs such a line
  under `-n`, so its `signoff run` steps run too.
- The band at 42% (release 1.1, `TOP_FLOORPLAN=band`) was not built again after release 1.2's changes to the band
  supply links and the EM check, and not with the repaired RTL.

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

It passed in 4 min 16 s on a clean clone of commit 5fb89d9 (the repaired design) with an empty HOME and no build
folder on an otherwise idle machine, and in 5 min 23 s on 2c828e2 beside a top flow running at seven threads. Until commit 170b247 the build folder's link was part of the repository, so
earlier CI times did not start from an empty build.
