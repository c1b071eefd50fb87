# Alghero-EC

Alghero-EC is the H.264 error-concealment engine of an eight-channel
broadcast-monitoring decoder. It takes lost-slice descriptors from the frame
scheduler, visits the lost macroblocks outside-in, matches up to ten
neighbour motion vectors against the neighbours' edge pixels with six-tap
quarter-pel luma and eighth-pel chroma prediction, falls back to a spatial
fill where no vector fits, and writes the result back over an AXI4 port. It
is one flat block, `alghero_ec`, in IHP SG13G2: 113,146 synthesized cells
and 15 SRAM macros at `PIXELS_PER_CYCLE` = 8, in a 2665.44 x 1912.68 um die.
Two revisions are delivered from one routed database: the base at 150 MHz
and, after one ECO round, the 155 MHz revision.

![routed layout](runs/layout.png)

## Targets

Figures come from the whole sign-off runs of layout-8-r10, the restacked
floorplan with the designed clock tree (records in `runs/`), on the RTL
frozen at `1108ff8`: run signoff-8-5 for the base and signoff-eco-4 for the
155 MHz revision, both at commit `1138cc0`, recorded in
`runs/signoff.csv`. The release runs of release 1.2 (release-1.2-base and release-1.2-eco, a clean rebuild of commit
`1eedeca`) repeated every figure (`runs/release-1.2.rst`).

| target | limit | base, 150 MHz (signoff-8-5) | 155 MHz revision (signoff-eco-4) |
|---|---|---|---|
| setup, `clk_core` at the revision's period, slow corner, 5% OCV, 0.2 ns uncertainty | slack >= 0 | +0.330 ns at 6.666 ns | +0.206 ns at 6.45 ns |
| setup in shift (40 ns) | slack >= 0 | +0.741 ns | +0.741 ns |
| hold, fast corner, 0.05 ns uncertainty | slack >= 0 | +0.109 ns | +0.109 ns |
| port budgets: fabric 4.2 ns, scheduler 2.9 ns, APB 9 ns | met | met (slack check, 39 of 39 items) | met (slack check, 39 of 39 items) |
| port register skew, `clk_core`, slow | 0.5 ns | 0.085 ns | 0.085 ns |
| `clk_core` registers and macros, spread of arrival, slow (own check) | a tenth of the period, 0.4 ns planned | 0.307 ns (2.068 to 2.374 ns) | same tree |
| clock slew at register pins, typical | 150 ps | 55.0 ps | 55.0 ps |
| slew, capacitance, fanout | none over | none over (19 of 19 items) | none over (19 of 19 items) |
| utilization | 62% at start | 62.0% at start, 71.4% routed | the base's outline and cells, 4 resized |
| die area | 5,098,134 um2, the fixed outline | 5,098,134 um2 | 5,098,134 um2 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | same |
| static IR drop a rail | 3% | 0.188% (2.26 mV) | 0.195% (2.34 mV) |
| DRC (kit deck, without the extra rules), LVS | clean | clean | clean |
| throughput, workload | 920 cycles a macroblock | 297 | 297 (same RTL) |
| winner loop, final cost to next window read, resident case | 6 cycles | 6 (88 of 89 blocks of the workload in the fast order); worst stage +0.402 ns routed at 6.45 ns (layout-8-r10) | same RTL and layout |
| cells | at most 200,000 in the limits; planned about 100,000, corrected to 135,478 placed | 113,146 synthesized, 133,927 placed | same, 4 resized |
| coverage, lines and branches | 90% | 100%, 99.7% | 100%, 99.7% |
| mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same RTL and bench |
| power, workload, typical corner | none set | 197.5 mW | 204.0 mW at 6.45 ns |
| ECO rounds | at most 5% of instances, no flop moved over 20 um, clock wires as in the base | | 1 round: 4 cells resized (0.003%), no register moved, every clock net's wires unchanged |

The planned size of about 100,000 cells was an estimate. Trial synthesis
gave 106,419 cells at 8 pixels a cycle, the bottom of the accepted range of
8 to 32, and the job order of the winner loop added about 5,200; scan, the
clock tree, hold cells and repair bring the layout to about 135,000 placed
cells. No accepted value reaches 100,000, so the planned size is corrected
to the measured 135,478 placed cells (layout-8-r5), under the locked
ceiling of 200,000.

Sign-off's rtl check, which compares the RTL with the synthesized netlist,
prints for both revisions that it is not a full proof: 429 of
63,114 compare points, the filter sums of the predict unit, the chroma
unit's write data and interpolation registers, the spatial fill's filters
and a few control registers, rest on 20,000 random cycles. The project's
own equivalence proof of the same synthesized netlist (run equiv-synth-8,
`make equiv`) is complete: its checker accepted a certificate that every
output equals the RTL's from reset with `scan_en` at 0, with registers
matched freely, so it covers the logic behind those points, though not
point by point. The routed netlists of both revisions are proved the same
way (runs equiv-8-r10 and equiv-eco-r10).

## Releases

Release 1.2 is commit `1eedeca`, the designed clock tree on the restacked
floorplan (layout-8-r10). A fresh clone of it, with an empty build folder,
rebuilt synthesis, the base layout and the ECO round with `make -j2 signoff
SIGNOFF_FLAGS=--release` in 88 minutes, and both configurations printed
`SIGNOFF PASS` at the release bars (lock compared, figures held to the
record, nothing open): 30 checks for the base and 31 for the 155 MHz
revision. Every own check passed in the same run, the skew check included
(`runs/release-1.2.rst`). Its figures are those of the tables here: setup
+0.330 ns at 6.666 ns and +0.206 ns at 6.45 ns, hold +0.109 ns, 197.5 and
204.0 mW, drop 0.188% and 0.195%. Open at release: the items under Open
below, first the kit's extra DRC rules, not run on this GDS.

Release 1.1 is commit `5479bd6`, the restacked floorplan on the tree
builder's own clock tree (layout-8-r5). From a fresh clone, `make -j2
signoff SIGNOFF_FLAGS=--release` printed `SIGNOFF PASS` at the release bars
for both revisions (`runs/release-1.1.rst`): setup +0.235 ns at 6.666 ns and
+0.015 ns at 6.45 ns, hold +0.114 ns, 187.5 and 193.7 mW, drop 0.167% and
0.172%. Its own clock skew check failed (0.785 ns of spread), so it was not
signed off by the project's definition.

Release 1.0 is commit `8d28fd6`, on the earlier macro stack (layout-8-r2).
Both revisions printed `SIGNOFF PASS` at the release bars from a fresh
clone (`runs/release-1.0.rst`): setup +0.320 ns at 6.666 ns and +0.108 ns
at 6.45 ns, hold +0.064 ns, drop 0.189% and 0.195%, 188.5 and 194.7 mW,
with every own check passing.

Against release 1.1, the designed clock tree gives:

| figure | release 1.1 (layout-8-r5) | layout-8-r10 |
|---|---|---|
| setup, base at 6.666 ns | +0.235 ns | +0.330 ns |
| setup, 155 MHz revision at 6.45 ns | +0.015 ns | +0.206 ns |
| hold, fast corner | +0.114 ns | +0.109 ns |
| `clk_core` spread, registers and macros, slow / fast | 0.785 / 0.435 ns | 0.307 / 0.135 ns |
| port register skew, `clk_core`, slow | 0.450 ns | 0.085 ns |
| insertion delay, mean at the slow corner | 2.364 ns (registers), 2.593 ns (macros) | 2.275 ns (registers and macros) |
| latest macro against its pair's first capture register, slow | 0.441 ns after (Cb chroma pair) | every macro ahead, by 35 ps or more (0 ps at the fast corner) |
| clock buffers and gates | 4,096 buffers, 3 gates | 4,985 buffers, 46 gate copies |
| clock wire | 421,325 um | 417,396 um |
| power, workload, base / revision | 187.5 / 193.7 mW | 197.5 / 204.0 mW |
| static drop, base / revision | 0.167% / 0.172% | 0.188% / 0.195% |

## Status

The RTL was frozen at commit `1108ff8`. The outline was derived from its
netlist (core 2645.28 x 1890.00 um at 62.0%, 1.4:1, die 2665.44 x
1912.68 um = 5,098,134 um2) and fixed at commit `b1cf91a`, and the macros
were restacked for that core at commit `f61ecf6`. The clock tree was
designed on that floorplan from commit `5d8ed8d` on (layout-8-r6 to r10,
`runs/clock-tree.rst`).

Closed:

- The base revision at 150 MHz: whole run signoff-8-5 of layout-8-r10
  printed `SIGNOFF PASS` (both modes, every corner, drop included).
- The 155 MHz revision: ECO round 1 on the routed base (4 cells
  resized, no register moved, every clock net's wires as in the base,
  proved equivalent to the frozen netlist) and whole run signoff-eco-4 of
  `signoff/alghero_ec_eco.toml` (`clk_core` at 6.45 ns, a `[frozen]` table
  against the base) printed `SIGNOFF PASS` with +0.206 ns of setup, above
  the +0.108 ns of release 1.0.
- The designed clock tree (design review K1 to K4): a root buffer at the
  pin, a balanced trunk up the centre column on Metal4 and Metal5 at double
  width and spacing, 57 taps (channel mouths, status map, column tops and
  feet, and a grid derived from the sink density and the fanout limit),
  46 gate copies beside their taps, 98 leaf nets built alone and balanced
  net by net, and the macros clocked ahead of their capture registers.
  The reference is the clocking section of `doc/floorplan.rst`, with the
  table of taps; each region's insertion delay is in `doc/integration.rst`,
  the picture in `runs/clock_tree.png`, the trials in
  `runs/clock-tree.rst`.
- The project's own checks on layout-8-r10, all passing: clock skew and
  insertion with the macro clock pins and the rule that a macro is clocked
  before its pair's capture registers (`make layout-skew`: 0.307 ns of
  spread at the slow corner, 0.135 ns at the fast one), scan shift through all 16 chains (`SCAN PASS`), the
  four-state reset check (`XCHECK PASS`), utilization (62.0% at start,
  71.4% routed, limit 72%), the port register groups (0.080 ns at most),
  the ECO
  limits with the clock wire comparison, and the winner loop's stage
  slacks (+0.402 ns). The winner-loop cycle check gives 6 cycles.
- The hand-off views of both revisions (`make views`, `make views-check`),
  built and read back on layout-8-r10.
- CI (`.ci/run`) lists no known miss. It passed from a clean clone with an
  empty HOME on commit `a61e99e` in 38 minutes, before the clock tree;
  the aim of 30 minutes was missed by 8 minutes, within the 180-minute
  limit, and it has not been timed since.

Open:

- The kit's extra DRC rules and the density rules are left out of sign-off
  (`[decks] extra_rules = false`), as the command does at this size and at a
  release. The one run with them switched on (`make drc-extra`, run
  drc-extra-1 on the base GDS of release 1.0) stopped at the command's
  time-out after 180 minutes. It has not been run on the base GDS of
  release 1.2, which needs a session of its own of about five hours. The
  density rules, which need fill, have not been run; fill is left to the
  chip.
- The trunk reaches its taps within 89 ps at the slow corner, against
  the plan's 50 ps. The total spread, which is the target, keeps 0.093 ns
  to spare; resizing the early taps' buffers did not close it (tree-3).
- The macro-before-capture rule of the skew check passes with nothing in
  hand at the fast corner: the two chroma pairs' macros lead their earliest
  capture registers by 1 and 0 ps there (35 ps or more at the slow corner).
  The balance sets the lead on slow-corner estimates, and it shrinks with
  the delays.
- `clk_apb`'s 58 registers are not all in the south band as the plan has
  them: the placer drew 36 of the APB bridge's registers up the centre
  column toward the register file. Their own small tree spreads them over
  0.017 ns at the slow corner.
- Two mutants survive the mutant check: one bit of the predict unit's pass
  edges and the refill unit's `held_channel` load. Property proofs show that
  neither changes an output (`runs/mutants-pace.rst`), but the check's own
  proof gives up on them, and one proof joins three unit proofs by the top's
  wiring as written.
- The winner-loop cycle check runs as its own script with a checker bound
  to the predict unit, because the sign-off bench may not reach inside the
  design. Two conditions beyond the specification's make the fast order
  rarer: the tail stage must be idle at the decision and the next block's
  reads must have arrived; a failed tile anywhere in the window store also
  blocks it.
- Sign-off's rtl check is not a full proof on 429 compare points
  (above); the project's own proof covers their logic, not each point.
- The block is flat, so there is no hierarchy and no flat-timing script.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, which runs sign-off's lock, design, bench and mutant checks, the winner-loop and reset checks, the layout through detailed routing, `signoff run --early` on the placed DEF, the floorplan and scan check, sign-off's routed checks, scan shift, utilization, skew, the winner loop's slacks and the equivalence of the routed netlist with the RTL, in three lanes side by side; it ends with `N passed, N failed` |
| `make synth` | synthesis to `build/synth/alghero_ec.v` |
| `make layout` | floorplan, scan, placement, clock tree, routing and GDS in `build/layout/` |
| `make eco` | the 155 MHz revision: copies the routed base and applies the ECO rounds of `eco/` in `build/eco/` |
| `make views`, `make views-check` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC of each mode for both revisions in `build/views/base` and `build/views/eco`, and their read-back |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized or routed netlist with the RTL |
| `make signoff` | rebuilds both revisions and runs both sign-off configurations and the project's own checks (scan shift, four-state reset check, ECO limits and equivalence, utilization, clock skew, winner loop slack); `SIGNOFF_FLAGS=--release` holds both to the release bars, and `-j2` runs the two configurations side by side |
| `make drc-extra`, `make power-sources` | the kit's extra DRC rules on the base GDS (`DRC_EXTRA_PATIENCE` multiplies the command's time-outs); the drop check's feed points written from the routed grid |
| `make winner-loop`, `make layout-loop`, `make layout-utilization`, `make layout-skew` | the winner-loop cycle check, the winner loop's stage slacks placed and routed, utilization at start and routed, clock skew and insertion delay with the macro clock pins and the port register groups |
| `make layout-taps` | insertion delay and skew of every clock tap at both corners, and the tap table of `doc/clock_taps.rst` |
| `python3 scripts/clock_picture.py REPORT DEF PNG` | the clock tree's trunk, taps and tap regions over the floorplan, from the clock tree stage's `4_clock_top.txt` |
| `python3 scripts/region_density.py DEF` | each unit's cell area and each floorplan region's density |
| `scripts/scan_shift.py NETLIST` | shifts a pattern through every scan chain of a netlist |
| `scripts/xcheck.sh` | four-state simulation: no control output unknown after reset |
| `python3 scripts/eco_limits.py` | instances changed, register movement and every clock net's wires and pins of the ECO rounds against the base; `tests/eco_limits/clock_wire_mutant.sh` shows it failing on a moved clock wire |

`build/` is scratch and can be a link to a cache folder. The project needs
the `signoff` command, the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, KLayout,
Verilator, Yosys and the synthesis, place-and-route, simulation and
equivalence tools that `tools/README.rst` lists with their versions and
steps. Only `tools/` names those four tools.

| folder | contents |
|---|---|
| `doc/` | specification, interface, unit interfaces, floorplan and clocking, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, reset check and scan shift benches |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`), arranged by clock and interface |
| `flow/` | layout scripts and settings by stage |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | runs table, run records, layout picture |
