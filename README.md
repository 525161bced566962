# Manning-VTT

Manning-VTT is the vectored-line timing tracker of a DMT vectoring access-node chip. It correlates the error samples of
eight vectored lines between neighbouring tone groups, turns each line's correlation angle into a phase slope with a
CORDIC and a loop filter, and broadcasts a correction. Four identical hardened rotation partitions (`vtt_partition`)
then rotate that line's row and column of 16-bit I/Q canceller coefficients while each serves its canceller read
channel. The block is built in IHP SG13G2 at 117.76 MHz as two levels, `vtt_partition` (four copies) and `vtt_top`,
with 18 single-port SRAMs. The specification is `doc/plan.rst` and `doc/interface.rst`.

![Routed top of run top-route-7 after four ECO rounds (variant base-eco4), with four partitions in a row along the south edge and the top's logic, clock spine and both correlation banks in the north band above them](doc/vtt_top_routed.png)

## Status

**The partition is signed off. The top passes every sign-off check except its die area goal (`SIGNOFF OPEN vtt_top
(not signed off): 29 passed; open: goals`). The project's own checks pass except the top's floorplan check, on
utilization and die area.** The latest release is 1.1, commit a678363 (`doc/release.rst`, which also lists release
1.0). The RTL was frozen at commit 033b6a8; commit 9cd10e0 changed two top units for timing
(`doc/plan.rst`, Changes after freeze): a register access registers its answer before it returns it, and the tracker
reads a line's integrator a cycle ahead of its add.

The figures below come from run release-2 (`runs/release-2.rst`): `make signoff` as one command on a fresh clone
of commit a678363 with no build folder, 3 h 59 min on 15 cores, which ended with status 2 on the top's floorplan check
(utilization and die area) alone. It gave `SIGNOFF PASS vtt_partition: 29 passed` and `SIGNOFF OPEN vtt_top (not
signed off): 29 passed; open: goals`, with sign-off's record check passing at both levels, and every own check but the
top's floorplan check passed. Its routed top and both levels' hand-off LEF came out byte for byte equal to those of the
project folder's build (run top-route-7 with its fourth ECO round, and run top-signoff-9).

The top stands on the north band floorplan at 42% utilization, the highest tried that routes; three placements at
the specification's 54% overflowed global routing over both correlation banks (runs top-grt-9 to top-grt-11). Two
probes at 48% (run top-grt-16) did not converge either: with the gaps beside the end partitions kept free of cells,
624 to 852 overflow remained at the inner ends of both banks, where their data meets the correlator.

The 54% work after release 1.1 (`doc/plan.rst`, Floorplan, and runs top-grt-17 to top-route-9) found that the global
router halves Metal5 over any macro's Metal4 obstruction for the TopVia1 pad. Without the halving
(`TOP_FULL_METAL5=1`) the band at 54% routes globally without overflow, but the detailed router stalls on Metal5
shorts over the banks (2,257 and 2,444 violations), because the global router then steps between Metal5 rows through
TopMetal1. With TopMetal1 shut over the banks the band overflows by 240 at the banks' pin edges. The third floorplan,
both banks turned in a column between P1 and P2 under one band (`TOP_FLOORPLAN=column`), routes globally at 54%
without overflow on its partition's own views with TopMetal1 shut over the banks, 0.39 ns short of setup at the
slow corner at global route (run top-grt-18), and its detailed route converges to no violations in 15 min 44 s
(run top-route-10, picture `doc/top-route-10.png`; -0.06 ns in the flow's final report, 119 antenna nets left to
the ECO rounds). Its partition at the new outline (`PARTITION_SHAPE=column`), built again from synthesis at commit
d525d25, passes every sign-off check but the record of the band partition's wire length (`SIGNOFF FAIL vtt_partition
(not signed off): 29 passed; failed: record`; setup +0.098 ns, hold +0.041 ns, 24.63 mW, run partition-route-11).
The top's first ECO round on it converged, but its second left the canceller outputs short of hold, filled the
three-row south strip with hold cells and routed 26 of those nets around the die: 839 of the top's flops, at the
banks' pins up to 1,050 um below the spine, were clocked 1.2 ns late from the spine's taps, and the top's port
budgets moved with them (run top-route-11). A column tap on a TopMetal1 drop of the spine now clocks them (commit
55c0cd0): at the clock tree every tap's registers stand within 0.18 ns of the partitions' 1.83 ns, and the top
rebuilt on it routes globally at 54% without overflow and detailed-routes to no violations (variant `coltest`, run
top-route-11). After one ECO round that top passes sign-off's timing in every mode and corner (setup +0.012 ns,
hold +0.067 ns) and its IR drop limits, and its floorplan check meets every target (57.6% finished, die 5,816,007
um2, channels 4.80 um); sign-off's die-area goal passes on it. What it still misses, by sign-off run before and after
that round: six antenna nets, both banks' `A_DIN[27]` at 0.638 ns against 0.595 ns, the spine root's fanout of 9
against 8, 1,182,720 Via4 cut edges off the 5 nm grid in the turned banks' strap vias, and a partition LEF that
changed under the build. The last four have fixes committed after it (commits 55c0cd0 to 5323f03: seven spine taps
besides the column tap, bank strap vias on the grid, bank inputs buffered in the ECO round, a build on the final
views). The top built again with them (variant `column`) routes to no violations in 15 min 21 s, and after its
first ECO round sign-off finds its bank slews, root fanout and IR clean, hold +0.080 ns, and setup -0.039 ns on two
endpoints, recovery -0.106 ns on 14 reset pins that the round's held reset tree leaves alone, one pin at 344 fF and
seven antenna nets (run top-route-11). Its later ECO rounds and whole sign-off are the next step. `make signoff` still builds the released band at 42%;
`TOP_FLOORPLAN=column` selects the column floorplan, its partition, views and sign-off taps throughout. These
figures come from the runs named, made at commits bd21b12 to this one.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 29 checks | release-2 (and the `--record` run after top-route-7) |
| partition setup, slow corner, func and bist | >= 0 ns | +0.096 ns | release-2 (release-1 and partition-route-9 equal) |
| partition hold, fast and slow corners | >= 0 ns | +0.030 ns | same |
| partition routing, DRC, LVS, antennas, slew, capacitance | clean | clean | same |
| partition static IR drop at 1.25 x storm power | <= 0.96% of the supply | 0.089% (worst rail) | release-2, `doc/power_vtt_partition.rst` |
| partition power over the storm window | estimate | 25.00 mW | same |
| partition utilization, finished | 53% | 53.2% | `make check-floorplan-final` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 passed; open goals (die area) | release-2 (top-signoff-9 equal) |
| top setup, slow corner, func and bist | >= 0 ns | +0.138 ns (typ +3.247, fast +3.870; shift slow +4.341); -0.580 ns in release-1 | release-2, `doc/paths_vtt_top.rst` |
| top hold, every mode and corner | >= 0 ns | +0.080 ns (fast corner; slow +0.274, typ +0.162) | release-2 |
| top slew, capacitance | Liberty limits | no pin over; release-1 had 6 capacitance pins on bank outputs | release-2 |
| top antennas | clean | clean (2 nets over after the third round; the fourth round put in 2 diodes) | release-2 |
| top routing, DRC, LVS, grid, clocks, port skew, levels | clean | pass | release-2 |
| top static IR drop | <= 0.64% at storm power | 0.4525% (5.43 mV) at storm power | release-2, `doc/power_vtt_top.rst` |
| top power over the storm window | estimate | 150.37 mW | same |
| top electromigration | <= 60% of the LEF's DC limit | pass | `make check-em-top` in release-2 |
| flat timing across the levels | >= 0 ns | setup +0.096 ns (func and bist, slow corner), hold +0.015 ns (fast corner), every mode and corner met; -0.148 ns on the kit's later standard-cell Liberty revision (listed weakness below) | `make check-flat-timing` in release-2; `make check-flat-timing-kit` on `base-eco4` at commit a678363 |
| clock balance, top against partitions | mean skew <= 0.3 ns | pass at both corners | `make check-clock-balance` in release-2 |
| top scan shift, MBIST, four-state | pass | 21 chains shift (chains 16 to 18 of 996 flops); clean MBIST from the TAP on 18 banks, faults named; no control output unknown | `make checks` in release-2 |
| top utilization, (top cells + banks) / (core - partitions) | 54% | 45.1% finished (die 4,974.48 x 1,243.62 um, 6,186,363 um2 against the goal's 5,824,000 um2) | `make check-top-floorplan-final` |
| clock trunks | TopMetal1 (top), Metal5 (partition) | pass | `make check-clock-trunk-top check-clock-trunk-partition` |
| plain channels between partitions | <= 30 um | 29.76 um | `make check-top-floorplan-final` |
| top outline | 4:1 | 4.000:1 | same |
| correction bound, canceller ports idle | 464 cycles at one lane | 459 | bench +test=bound |
| top's own cells | 20,713 at freeze | 20,929 after the RTL changes (synthesis) | top-route-7 |
| coverage | 90% of lines and branches | passes on the new RTL; mutants with the same two survivors as at freeze | `signoff run signoff/vtt_top.toml --only lock,design,bench,coverage,mutants` |

`LANES` is 1. At first synthesis a partition had 16,851 cells at one lane and 31,775 at two, and one lane is nearest the
planned 17,500. The specification's bound at one lane is 464 cycles.

Open, by class:
- Die area and utilization: the top is built at 42% (45.1% finished) against 54%, for the reasons above. In
  `signoff/pending`. The column floorplan is the candidate that stays: its partition passes sign-off at its outline
  but for the band's recorded wire length, and its column-tap top met timing and IR after one ECO round with the
  misses listed above. Still to do: the ECO rounds and sign-off of variant `column`, `signoff run --record` for the
  new outline, the project's checks on it (flat timing, clock balance and trunks, scan, MBIST, four-state, EM), making
  it the default and a clean-clone `make signoff` as release 1.2.
- Liberty revision: the flow, sign-off and the flat check time the standard cells with the flow platform's Liberty
  (revision 0.1.3). The kit also holds a later revision (0.1.4) whose input pins carry capacitance ranges up to about
  20% above that value; on it the partition's worst lane path reads -0.148 ns flat in func and bist at the slow corner
  (`make check-flat-timing-kit`, `doc/checks.rst`). Until commit a678363 the flat check read that revision, which was
  the 0.24 ns that it found against the partition's own sign-off.
- The ECO route's first pass over the guides' tiles runs on one thread: 36 min 39 s in release-2's second round,
  27 min 29 s of 34 min 29 s in the column's first round (run top-route-11). It is one detailed-router worker over
  the merged global-route guides of a violation's nets, which the router merges without a size bound; the column's
  global routes hold guides up to 1,346 um long. The router's own flow, not fixed here.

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
run at seven threads through global route and at twelve after it. `TOP_FLOORPLAN=column` builds the column
floorplan at 54% instead of the released band at 42%: its partition (variant `column`, views in
`build/vtt_partition/views-column`), its top (variant `column` and its ECO rounds) and its sign-off supply taps
(`-D floorplan=column`).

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

It passed in 3 min 58 s on a clean clone of commit 7d16c2b, with an empty HOME and no build folder, beside a top ECO
round at twelve threads (4 min 14 s on b138199, 4 min 6 s on 217927f, 196 seconds on commit 458502e on an otherwise
idle machine). Until commit 170b247
the build folder's link was part of the repository. Every clone, CI's included, therefore shared one build folder, and
earlier CI times did not start from an empty build.
