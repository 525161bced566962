# Manning-VTT

Manning-VTT is the vectored-line timing tracker of a DMT vectoring access-node chip. It correlates the error samples of
eight vectored lines between neighbouring tone groups, turns each line's correlation angle into a phase slope with a
CORDIC and a loop filter, and broadcasts a correction. Four identical hardened rotation partitions (`vtt_partition`)
then rotate that line's row and column of 16-bit I/Q canceller coefficients while each serves its canceller read
channel. The block is built in IHP SG13G2 at 117.76 MHz as two levels, `vtt_partition` (four copies) and `vtt_top`,
with 18 single-port SRAMs. The specification is `doc/plan.rst` and `doc/interface.rst`.

![Routed top, run top-route-1: four partitions in a row, the turned correlation banks in the central region, the top's logic in the west column, central region and north channel](doc/vtt_top_routed.png)

## Status

**The partition is signed off; the top is not.** The RTL is frozen (commit 033b6a8). The partition (run 8 with its ECO
round) passes a whole sign-off run: `SIGNOFF PASS vtt_partition: 28 passed`. The top is routed to GDS (run
top-route-1, 0 router violations) and has been through a whole sign-off run, which fails on setup, hold, electrical
limits, IR drop, one reset crossing, and two checks that follow from the top being laid out with the partition abstract
from before the partition's ECO round. The top's utilization is 38.6% against the specification's 54%. Every miss
stands in `signoff/pending`. Figures are from commit 3334c00 (top) and bcea3e3 (partition) unless the table names
another run.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 28 checks | sign-off of partition-route-8 with its ECO round |
| partition setup, slow corner, func and bist | >= 0 ns | +0.078 ns; shift +25.24 ns | same |
| partition hold, fast and slow corners | >= 0 ns | +0.084 ns (fast), +0.307 ns (slow) | same |
| partition slew, capacitance, fanout | Liberty limits | clean | same |
| partition routing, DRC, LVS | clean | clean (sign-off's decks); the kit's own KLayout DRC shows density and fill markers, its LVS a mismatch without detail | same, `make drc-partition`, `make lvs-partition` |
| partition static IR drop | <= 0.96% | 0.076% | same |
| partition electromigration at 1.25 x storm current | <= 60% of the LEF's DC limit | 0.259 of the derated limit (VSS), 0.205 (VDD) | `make check-em-partition` on run 8 |
| partition utilization, finished | 53% | 53.09% | partition-route-8 |
| top setup, slow corner, func and bist | >= 0 ns | -1.435 ns (275 endpoints); -0.478 ns after the ECO round, which adds a recovery miss of -1.242 ns | sign-off of top-route-1; slack and electrical of top-eco-1 |
| top hold, fast corner, every mode | >= 0 ns | -0.079 ns (4 endpoints at bank 0's data inputs) | sign-off of top-route-1 |
| top slew, capacitance, fanout | Liberty limits | 19 slew pins, 27 capacitance pins, one fanout of 16 (tck tree root) | sign-off of top-route-1 |
| top routing | clean | 0 router violations after detailed routing; sign-off's routing check passes | top-route-1 |
| top static IR drop at storm power | <= 0.64% | 0.806% (VDD), 0.681% (VSS) | sign-off of top-route-1 |
| top electromigration | <= 60% of the LEF's DC limit | the check fails on 2,088 current rows that match no top shape; matched segments at most 0.937 of the derated limit | `make check-em-top` |
| flat timing across both levels | >= 0 ns | fails: 618 top drivers without parasitics; setup -1.581 ns, hold -0.105 ns | `make check-flat-timing` |
| top utilization, (top cells + banks) / (core - partitions) | 54% | 38.6% (die 5,019.84 x 1,254.96 um); 54% gives die 4,823.28 x 1,205.82 um and a 79.38 um channel, which overflowed global routing by 38,724 | top-route-1, top-grt-2 |
| plain channels between partitions | <= 30 um | 20.16 um | top-route-1 |
| top outline | 4:1 | 4.000:1 | top-route-1 |
| clock trunks, double width | TopMetal1 (top), Metal5 (partition) | top spine 3.28 um on TopMetal1, partition trunk 0.4 um on Metal5, both held as special wiring through routing and laid as regular wiring after it | top-route-1, partition-route-8 |
| top registers balanced to the partitions | equal insertion delay | top registers 1.0 ns later (2.79 against about 1.76 ns, slow corner) | top-cts-2 |
| correction bound, canceller ports idle | 464 cycles at one lane (240 at two) | 459 (237 at two lanes) | bench +test=bound |
| partition cells | about 17,500 | 15,819 at one lane | synthesis |
| top's own cells | about 14,000 | 20,713 | synthesis |
| scan chains | <= 1,000 flops, one domain | partition 4 x 334; top 21 chains, but chain 20 holds 24 TAP registers that must stay out | check-floorplan, `make check-top-floorplan` |
| coverage | 90% of lines and branches | lines 100%, branches 98.5%, mutants 96.7% | CI (`make ci-function`) |
| function | bench, coverage, mutants, gate-level | 9 of 9 runs pass; gate-level passes at both levels | sign-off of both levels |

`LANES` is 1: at first synthesis a partition had 16,851 cells at one lane and 31,775 at two, and one lane is nearest the
planned 17,500. The specification's bound at one lane is 464 cycles. The locked goal of 240 holds for two lanes and stands
in `signoff/pending`.

Open, by class:
- Top timing: setup on the correlator accumulators, the tracker integrator and the register read path; hold at bank 0's
  data inputs; the ECO round (`make eco-top`) cut setup to -0.478 ns but broke recovery on the reset tree, and it has
  not had a whole sign-off run.
- Top electrical and power: slew at antenna cells on long partition nets, capacitance on input buffers, the tck tree
  root's fanout, and IR drop at the register tree's leaf buffers in the north channel.
- Top floorplan: utilization 38.6% against 54%, because the top's logic is 48% over its estimate and a third of it
  sits in the north channel; the top's registers are not balanced to the partitions' insertion delay; chain 20 holds
  TAP registers.
- Hierarchy: the top was laid out with the partition abstract from before the partition's ECO round, which sign-off's
  macro and LVS checks report. A top rebuilt from its floorplan with the final views, as `make signoff` does from a
  clean checkout, is expected to clear it; that has not been run.
- Own checks: flat timing and the top's electromigration fail as listed; the kit's own DRC and LVS on the partition.
- Sign-off's DRC of the top was still running after almost three hours when these figures were written, so the top's whole run has no DRC figure yet.
- The locked planned sizes are twice the specification's; this stands in `signoff/pending` as `size_plan`.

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
the project's own checks. Runs use four threads (`NUM_CORES`). The figures above come from the top's flow variant
`tall` (`TOP_VARIANT=tall`, the same settings as the default), signed off with
`signoff run signoff/vtt_top.toml -D results=build/vtt_top/results/ihp-sg13g2/vtt_top/tall -D partition_views=build/vtt_partition/views-run8`.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit.

## Test command

    .ci/run

It runs `make ci`: the top's design, bench, coverage and mutant checks and the partition's design and bench checks;
the partition through global placement with its stage checks (unconstrained endpoint, unmatched constraint, illegal
macro, unconnected supply), the floorplan and scan check and its failing case; and `signoff run --early` on both levels.
It took 8 minutes 13 seconds on a clean clone of commit ebdf7af, with an empty HOME.
