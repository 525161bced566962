# Manning-VTT

Manning-VTT is the vectored-line timing tracker of a DMT vectoring access-node chip. It correlates the error samples of
eight vectored lines between neighbouring tone groups, turns each line's correlation angle into a phase slope with a
CORDIC and a loop filter, and broadcasts a correction. Four identical hardened rotation partitions (`vtt_partition`)
then rotate that line's row and column of 16-bit I/Q canceller coefficients while each serves its canceller read
channel. The block is built in IHP SG13G2 at 117.76 MHz as two levels, `vtt_partition` (four copies) and `vtt_top`,
with 18 single-port SRAMs. The specification is `doc/plan.rst` and `doc/interface.rst`.

![Routed top of run top-route-5 after three ECO rounds (variant base-eco3), with four partitions in a row along the south edge and the top's logic, clock spine and both correlation banks in the north band above them](doc/vtt_top_routed.png)

## Status

**The partition is signed off; the top is not.** Release 1.0 is commit a8d0cb8, described in `doc/release.rst`.
The RTL is frozen (commit 033b6a8). Every figure below comes from one run of `make signoff` as a single command on a
fresh clone of commit a8d0cb8 with no build folder (run release-1, `runs/release-1.rst`, 3 h 57 min on 15 cores).
Sign-off's record check found in it every figure recorded from the earlier stage-by-stage runs partition-route-9 and
top-signoff-8, so the tables name those runs too. Later commits change only documents and settings whose defaults
leave `make signoff` as it was.

The partition passes a whole sign-off run, `SIGNOFF PASS vtt_partition: 29 passed`, at the band outline of
1,183.68 x 952.56 um (30 in the project's own folder, where the lock check also runs).

The top stands on the north band floorplan at 42% utilization, the highest tried that routes. Three placements of the
same band at the specification's 54% overflowed global routing over both correlation banks (runs top-grt-9 to
top-grt-11). A band with a bank at each end was counted, and it would carry as many nets over a bank column
(`doc/plan.rst`, top floorplan). After three ECO rounds on the routed top (variant `base-eco3`), sign-off's DRC, LVS,
routing, grid, antenna, clocks, power and IR checks pass, and so do the project's electromigration, clock balance,
scan, MBIST, four-state and clock trunk checks. The verdict is `SIGNOFF OPEN vtt_top (not signed off): 27 passed;
open: slack, electrical, goals`. The open items are setup (-0.580 ns on 92 endpoints, the register read select),
6 capacitance pins on correlation bank outputs, flat timing (-0.707 ns) and the die area goal. Every miss stands in
`signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 29 checks (30 with the lock check) | release-1 (`make signoff`, commit a8d0cb8); equal to partition-route-9 |
| partition setup, slow corner, func and bist | >= 0 ns | +0.096 ns | same |
| partition hold, fast and slow corners | >= 0 ns | +0.030 ns | same |
| partition routing, DRC, LVS, antennas, slew, capacitance | clean | clean | same |
| partition static IR drop at 1.25 x storm power | <= 0.96% of the supply | 0.088% (worst rail) | `doc/power_vtt_partition.rst` |
| partition power over the storm window | estimate | 24.93 mW | same |
| partition electromigration at 1.25 x storm current | <= 60% of the LEF's DC limit | 0.240 of the derated limit | `make check-em-partition` |
| partition utilization, finished | 53% | 53.2% | `make check-floorplan-final` |
| partition scan shift, MBIST, four-state | pass | 4 chains shift; clean MBIST and the bank 3 fault named; no control output unknown | `make check-scan-partition check-mbist-partition check-four-state-partition` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 passed (28 with the lock check); open slack, electrical, goals | release-1 on `base-eco3` (`make signoff`, commit a8d0cb8); equal to top-signoff-8 |
| top setup, slow corner, func and bist | >= 0 ns | -0.580 ns, 92 endpoints, TNS -8.15 ns; -0.502 ns after the first round, -1.533 ns after the second | top-signoff-8; `runs/top-route-5.rst` |
| top recovery | >= 0 ns | met | top-signoff-8 |
| top hold, every mode and corner; shift setup | >= 0 ns | hold +0.060 ns (fast corner); shift setup +4.888 ns | top-signoff-8, `doc/paths_vtt_top.rst` |
| top slew, capacitance | Liberty limits | no slew pin; 6 capacitance pins at the slow corner, all correlation bank outputs (worst 73.9 fF against 64 fF) | top-signoff-8 |
| top antennas | clean | clean | top-signoff-8 |
| top routing, DRC, LVS, port skew, port buffers | clean | clean | top-signoff-8 |
| top static IR drop at 1.25 x storm power | <= 0.64% at storm power | 0.452% (VDD, 5.42 mV), 0.454% (VSS, 5.45 mV) at storm power | top-signoff-8, `doc/power_vtt_top.rst` |
| top electromigration | <= 60% of the LEF's DC limit | 0.573 of that at worst (a VDD Metal1 rail) | `make check-em-top` on top-signoff-8 |
| top power over the storm window | estimate | 149.61 mW (four partitions 99.72 mW, top cells 40.51 mW, banks 9.38 mW) | top-signoff-8, `doc/power_vtt_top.rst` |
| flat timing across the levels | >= 0 ns | setup -0.707 ns (slow, func and bist); hold (+0.030 ns) and shift met | `make check-flat-timing` on top-signoff-8 |
| clock balance, top against partitions | mean skew <= 0.3 ns, banks no later than their read registers | pass at both corners | `make check-clock-balance` on top-signoff-8 |
| top scan shift, MBIST, four-state | pass | 21 chains shift; clean MBIST from the TAP on 18 banks and faults named on partition 2 and both correlation banks; no control output unknown | `make check-scan-top check-mbist-top check-four-state-top` on `base-eco3` |
| top utilization, (top cells + banks) / (core - partitions) | 54% | 45.8% finished (die 4,959.36 x 1,239.84 um); 54% overflowed global routing | `make check-top-floorplan-final` on `base-eco3`; top-grt-9 to top-grt-11 |
| clock trunks, double width | TopMetal1 (top), Metal5 (partition) | top spine 3.28 um on TopMetal1 over 4,368.7 um, partition trunk 0.4 um on Metal5 | `make check-clock-trunk-top check-clock-trunk-partition` |
| plain channels between partitions | <= 30 um | 29.76 um | `make check-top-floorplan-final` |
| top outline | 4:1 | 4.000:1 | same |
| correction bound, canceller ports idle | 464 cycles at one lane | 459 | bench +test=bound |
| top's own cells | 20,713, the plan's size by unit | 20,713 | synthesis at RTL freeze |
| coverage | 90% of lines and branches | top: lines 100%, branches 98.5%, mutants 96.7%; partition: lines 100%, branches 98.9%, mutants 86.7% | CI on commit b957f92 (top); partition sign-off |

`LANES` is 1. At first synthesis a partition had 16,851 cells at one lane and 31,775 at two, and one lane is nearest the
planned 17,500. The specification's bound at one lane is 464 cycles.

Open, by class:
- Top setup -0.580 ns and flat timing -0.707 ns, on the register read select (`u_apb.reg_addr` to
  `u_core.u_registers.reg_rdata`). It crosses the band on weak cells (a buf_2 at 476 fF, a nand4_1 and an a22oi_1 on
  long wires) whose nets each ECO round reroutes longer than its estimate. The second round lost 1 ns this way
  through a buf_1; the third keeps buf_1 out.
- Six capacitance pins on correlation bank outputs (A_DOUT at up to 73.9 fF against the macro's 64 fF).
- Top floorplan: utilization 42% against 54% (three band placements at 54% overflowed).
- The flow estimates wires with the platform's nominal values, which give TopMetal1 none. Values per corner
  (`VTT_CORNER_RC=1`, run top-route-6, off by default) took sign-off after detailed route from -1.84 to -1.32 ns, but
  after one ECO round the tracker's loop (`shift_line` to `integrator`, registers spread over 3 mm of the band) stays
  at -0.57 ns, and at -0.59 ns after a second. The next step is placement that keeps the tracker and the register read multiplexer together.
- The first ECO round's routing takes 60 minutes, 45 of them on its last 94 violations.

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
run at seven threads through global route and at twelve after it.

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

It passed in 196 seconds on a clean clone of commit 458502e, with an empty HOME and no build folder, on an otherwise
idle machine (6.5 minutes on commit 0da9c39 beside three flow runs). Until commit 170b247 the build folder's link was
part of the repository. Every clone, CI's included, therefore shared one build folder, and earlier CI times did not
start from an empty build.
