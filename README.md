# Manning-VTT

Manning-VTT is the vectored-line timing tracker of a DMT vectoring access-node chip. It correlates the error samples of
eight vectored lines between neighbouring tone groups, turns each line's correlation angle into a phase slope with a
CORDIC and a loop filter, and broadcasts a correction. Four identical hardened rotation partitions (`vtt_partition`)
then rotate that line's row and column of 16-bit I/Q canceller coefficients while each serves its canceller read
channel. The block is built in IHP SG13G2 at 117.76 MHz as two levels, `vtt_partition` (four copies) and `vtt_top`,
with 18 single-port SRAMs. The specification is `doc/plan.rst` and `doc/interface.rst`.

![Routed top, run top-route-2 after its ECO rounds: four partitions in a row, the turned correlation banks in the central region, the top's logic in the west column, central region and north channel](doc/vtt_top_routed.png)

## Status

**The partition is signed off; the top is not.** The RTL is frozen (commit 033b6a8). The partition passes a whole
sign-off run: `SIGNOFF PASS vtt_partition: 29 passed`, rebuilt from an empty build folder with figures equal to the
earlier run to the last digit. The top was rebuilt from its floorplan against the partition's final views (run
top-route-2) and taken through two ECO rounds. The whole sign-off run of the second ECO round (with its via arrays moved onto the drawing grid, recorded
with `--record`) reads SIGNOFF OPEN: it passes 27 checks, DRC, LVS, macros, IR drop, clocks and crossings among them, and is open on setup (-0.689 ns), electrical
limits and the locked correction-cycle goal. Every miss stands in `signoff/pending`.
The top's figures are from the flow scripts of commits cbf116e (route) to 047c69d (second ECO round); the partition's
from commit be4a6e8.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 29 checks | sign-off of partition-route-8r (eco variant) |
| partition setup, slow corner, func and bist | >= 0 ns | +0.078 ns | same |
| partition hold, fast and slow corners | >= 0 ns | +0.084 ns | same |
| partition slew, capacitance, fanout | Liberty limits | clean | same |
| partition routing, DRC, LVS | clean | clean | same |
| partition static IR drop | <= 0.96% | 0.076% | sign-off of run 8 |
| partition electromigration at 1.25 x storm current | <= 60% of the LEF's DC limit | 0.259 of the derated limit (VSS), 0.205 (VDD) | `make check-em-partition` on partition-route-8r |
| partition utilization, finished | 53% | 53.1% | `make check-floorplan-final` on partition-route-8r |
| top sign-off | SIGNOFF PASS | OPEN: 27 passed; open slack, electrical, goals (run with --record; figures in runs/signoff.csv) | top-signoff-3 (base-eco2-grid) |
| top setup, slow corner, func and bist | >= 0 ns | -0.689 ns (49 endpoints, TNS -17.5 ns); -1.908 ns (3 endpoints) after the first round | top-signoff-3; top-signoff-2 |
| top hold, fast corner, every mode | >= 0 ns | +0.051 ns; -0.017 ns (13 endpoints) after the first round | same |
| top slew, capacitance, fanout | Liberty limits | 18 slew pins (antenna cells on long partition nets) and 12 capacitance pins (repeaters on rerouted nets) at the slow corner; fanout met | top-signoff-3 |
| top clock-pin slew, port skew | 150 ps at typical | met | top-signoff-3 |
| top routing | clean | 0 router violations; sign-off's routing check passes | top-route-2 |
| top DRC | clean | clean after `make grid-top`; before it one rule, via4_drw_Offgrid, 1,182,720 markers in the banks' Via4 arrays (256 arrays centred on an odd nanometre), now fixed in bank_straps.tcl | top-signoff-3; top-signoff-2 |
| top LVS, macro views | clean | pass (the partition's own GDS now placed unchanged under its cell) | top-signoff-3 |
| top static IR drop at storm power | <= 0.64% | 0.43% (VDD), 0.46% (VSS) | top-signoff-3 |
| top electromigration | <= 60% of the LEF's DC limit | 0.739 of the derated limit (VDD Metal1) | `make check-em-top` on top-signoff-3 |
| flat timing across both levels | >= 0 ns | setup -0.911 ns (func and bist, slow); hold and shift pass | `make check-flat-timing` on top-signoff-3 and partition-route-8r |
| top utilization, (top cells + banks) / (core - partitions) | 54% | 38.6% (die 5,019.84 x 1,254.96 um); 54% gives die 4,823.28 x 1,205.82 um and a 79.38 um channel, which overflowed global routing by 38,724 | top-route-1, top-grt-2 |
| plain channels between partitions | <= 30 um | 20.16 um | top-route-2 |
| top outline | 4:1 | 4.000:1 | top-route-2 |
| clock trunks, double width | TopMetal1 (top), Metal5 (partition) | top spine 3.28 um on TopMetal1, partition trunk 0.4 um on Metal5 | top-route-2, partition-route-8r |
| top registers balanced to the partitions | equal insertion delay | top registers 1.1 ns later (2.92 against about 1.81 ns, slow corner) | top-route-2 clock tree |
| correction bound, canceller ports idle | 464 cycles at one lane (240 at two) | 459 (237 at two lanes) | bench +test=bound |
| partition cells | about 17,500 | 15,819 at one lane | synthesis |
| top's own cells | 20,713, the plan's size by unit (first estimated at 14,000) | 20,713 | synthesis at RTL freeze, `scripts/unit_cells.tcl` |
| scan chains | <= 1,000 flops, one domain | partition 4 x 334; top chains 16 to 18 of 978, 19 of 91, 20 of 50 (TAP state and instruction flops left out) | check-floorplan, top-route-2 placement |
| crossings | every crossing on its scheme | pass at both levels; presetn's and trst_n's clears of their own domain are listed as scheme other, with their reasons, and not verified by sign-off | top-signoff-2 |
| coverage | 90% of lines and branches | lines 100%, branches 98.5%, mutants 96.7% | CI (`make ci-function`) |
| function | bench, coverage, mutants, gate-level | pass at both levels | top-signoff-2, partition sign-off |

`LANES` is 1: at first synthesis a partition had 16,851 cells at one lane and 31,775 at two, and one lane is nearest the
planned 17,500. The specification's bound at one lane is 464 cycles. The locked goal of 240 holds for two lanes and stands
in `signoff/pending`.

Open, by class:
- Top timing: each ECO round meets setup on sign-off's parasitics, and the reroute of its changed nets through the
  congested north channel loses it again (register read path, scheduler pending slopes). Closing it needs less
  crowding in the channel or nets routed with their repair in view; not done.
- Top electrical: slew at antenna cells on long nets into the partitions, and capacitance at repeaters on rerouted
  nets.
- Top floorplan: utilization 38.6% against 54%; the top's registers are not balanced to the partitions' insertion delay.
- Own checks: flat timing fails as listed.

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
the project's own checks. The partition runs on four threads and the top on eight (`NUM_CORES`); results repeat at a fixed count. The top's
figures above come from variants `base-eco` (first ECO round, `signoff run signoff/vtt_top.toml -j 11 -D
results=build/vtt_top/results/ihp-sg13g2/vtt_top/base-eco`) and `base-eco2` (second round, `make eco-top
TOP_ECO_SOURCE=.../base-eco TOP_ECO_VARIANT=base-eco2`). `make grid-top` moves a finished top's off-grid via arrays
onto the drawing grid (variant `base-eco2-grid`). `make signoff` runs both ECO rounds; from a clean checkout the
banks' via arrays are on the grid already.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit.

## Test command

    .ci/run

It runs `make ci`: the top's design, bench, coverage and mutant checks and the partition's design and bench checks;
the partition through global placement with its stage checks (unconstrained endpoint, unmatched constraint, illegal
macro, unconnected supply), the floorplan and scan check and its failing case; and `signoff run --early` on both levels.
It took 4 minutes 1 second on a clean clone of commit dad8db6, with an empty HOME, while a 14-core sign-off run shared the machine.
