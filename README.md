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

Figures come from the whole sign-off runs of the restacked layout
(layout-8-r5, records in `runs/`), on the RTL frozen at `1108ff8`: run
signoff-8-4 for the base and signoff-eco-3 for the 155 MHz revision, both
at commit `fa17c33`, recorded in `runs/signoff.csv`. The release runs of
release 1.1 (release-1.1-base and release-1.1-eco, a clean rebuild of commit
`5479bd6`) repeated every figure.

| target | limit | base, 150 MHz (signoff-8-4) | 155 MHz revision (signoff-eco-3) |
|---|---|---|---|
| setup, `clk_core` at the revision's period, slow corner, 5% OCV, 0.2 ns uncertainty | slack >= 0 | +0.235 ns at 6.666 ns | +0.015 ns at 6.45 ns |
| setup in shift (40 ns) | slack >= 0 | +0.759 ns | +0.759 ns |
| hold, fast corner, 0.05 ns uncertainty | slack >= 0 | +0.114 ns | +0.114 ns |
| port budgets: fabric 4.2 ns, scheduler 2.9 ns, APB 9 ns | met | met (slack check, 39 of 39 items) | met (slack check, 39 of 39 items) |
| port register skew, `clk_core`, slow | 0.5 ns | 0.450 ns | 0.452 ns |
| clock slew at register pins, typical | 150 ps | 63.5 ps | 63.5 ps |
| slew, capacitance, fanout | none over | none over (19 of 19 items) | none over (19 of 19 items) |
| utilization | 62% at start | 62.0% at start, 71.5% routed | the base's outline and cells, 9 resized |
| die area | 7,000,000 um2, and the fixed outline's 5,098,134 um2 | 5,098,134 um2 | 5,098,134 um2 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | same |
| static IR drop a rail | 3% | 0.167% (2.00 mV) | 0.172% (2.07 mV) |
| DRC (kit deck, without the extra rules), LVS | clean | clean | clean |
| throughput, workload | 920 cycles a macroblock | 297 | 297 (same RTL) |
| winner loop, final cost to next window read, resident case | 6 cycles | 6 (88 of 89 blocks of the workload in the fast order); worst stage +0.204 ns routed at 6.45 ns (layout-8-r5) | same RTL and layout |
| cells | 200,000 planned in the limits (about 100,000 in the requirements) | 113,146 synthesized, 135,478 placed | 135,478 |
| coverage, lines and branches | 90% | 100%, 99.7% | 100%, 99.7% |
| mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same RTL and bench |
| power, workload, typical corner | none set | 187.5 mW | 193.7 mW at 6.45 ns |
| ECO rounds | at most 5% of instances, no flop moved over 20 um | | 1 round: 9 cells resized (0.01%), no register moved |

## Releases

Release 1.1 is commit `5479bd6`, the restacked floorplan. A fresh clone of
it, with an empty build folder, rebuilt synthesis of the frozen RTL, the
base layout and the ECO round with `make -j2 signoff SIGNOFF_FLAGS=--release`
in 84 minutes, and both configurations printed `SIGNOFF PASS` at the release
bars (lock compared, figures held to the record, nothing open): 30 checks
for the base and 31 for the 155 MHz revision. The own checks in the same run
passed except the clock skew check, a listed miss (below);
`runs/release-1.1.rst` records the run.

Alghero-EC 1.1 is the error-concealment engine as one flat IHP SG13G2 block,
2665.44 x 1912.68 um, 113,146 synthesized cells and 15 SRAM macros at 8
pixels a cycle, 297 cycles a macroblock on the workload against the 920
that eight channels need. Two revisions are delivered from one routed
database, with views of each (`make views`):

- 150 MHz base: setup +0.235 ns, hold +0.114 ns, 187.5 mW on the workload,
  0.167% static drop.
- 155 MHz revision: the base with 9 cells resized by one ECO round, proved
  equivalent to the frozen netlist; setup +0.015 ns at 6.45 ns, hold
  +0.114 ns, 193.7 mW, 0.172% drop.

Open at release: the items under Open below; the first of them, the clock
tree's late chroma channels, is what keeps the 155 MHz margin at 15 ps.

Release 1.0 is commit `8d28fd6`, on the earlier macro stack (layout-8-r2,
the edge cache over the output buffer in the west column). From a fresh
clone, `make signoff SIGNOFF_FLAGS=--release` rebuilt both revisions and
both printed `SIGNOFF PASS` at the release bars (runs release-1.0-base and
release-1.0-eco, `runs/release-1.0.rst`): setup +0.320 ns at 6.666 ns and
+0.108 ns at 6.45 ns, hold +0.064 ns, drop 0.189% and 0.195%, 188.5 and
194.7 mW, with every own check passing.

## Status

The RTL was frozen again at commit `1108ff8`, after the resize to 8 pixels a
cycle and the job order of the winner loop. The outline was derived from its
netlist (core 2645.28 x 1890.00 um at 62.0%, 1.4:1, die 2665.44 x
1912.68 um = 5,098,134 um2) and fixed at commit `b1cf91a`. The macros were
restacked for that core at commit `f61ecf6` and the flow's repair extended
to the shift mode's reset path at commit `74d97e4`.

Closed:

- The base revision at 150 MHz: whole runs signoff-8-4 and
  release-1.1-base of layout-8-r5 printed `SIGNOFF PASS` (both modes, every
  corner, drop included).
- The 155 MHz revision: ECO round 1 on the routed base (9 cells resized,
  0.01% of instances, no register moved, proved equivalent to the frozen
  netlist) and whole run signoff-eco-3 of `signoff/alghero_ec_eco.toml`
  (`clk_core` at 6.45 ns, a `[frozen]` table against the base) printed
  `SIGNOFF PASS`, as did release-1.1-eco.
- The macro stack of the resized core (S1 of the design review): the
  output buffer and the edge cache stand alone at the feet of the two
  columns, the north band is sized from the fetch unit's placed area at
  70% and the south band from the register file's, and the floorplan
  script stops when the stack and bands exceed the core height. Each
  macro's reason and each region's measured density are in
  `doc/floorplan.rst`; the stacks tried are in `runs/layout-8.rst`.
- The project's own checks on layout-8-r5, except clock skew (below): scan
  shift through all 16 chains (`SCAN PASS`), the four-state reset check
  (`XCHECK PASS`), utilization (62.0% at start, 71.5% routed), the port
  register groups (within 0.180 ns of their mean arrival), the ECO limits
  (0.01% of instances, 0 um) and the winner loop's stage slacks
  (`make layout-loop`, worst +0.204 ns routed at 6.45 ns). The winner-loop
  cycle check gives 6 cycles.
- The hand-off views of both revisions (`make views`, `make views-check`):
  GDS, LEF, Liberty at the slow, typical and fast corners (one session a
  corner), the netlist, SPEF per corner and the SDC of each mode, built
  and read back on layout-8-r5.
- The supply feed points are generated from the routed grid
  (`make power-sources`), and the floorplan check fails on a committed
  point that lies on no strap of its net or on a missing one.
- A stage is redone when the content of a committed input changes, not its
  date (checksums under `build/stamps`).
- CI (`.ci/run`) passed from a clean clone with an empty HOME on commit
  `a61e99e` in 38 minutes: 12 passed, 0 failed, and the clock skew check
  failed as its listed miss. Sign-off's routed checks took 25 minutes of
  it, beside the layout's own checks; the RTL checks ran beside the layout
  (8 minutes each). The aim of 30 minutes is missed by 8 minutes, within
  the 180-minute limit (46 minutes on commit `cac1043`, before the checks
  ran in lanes).

Open:

- Clock skew inside the block. The project's own skew check fails on
  layout-8-r5: the `clk_core` registers spread over 0.785 ns at the slow
  corner (2.21 to 3.00 ns), against its bound of a tenth of the period,
  0.667 ns. The tree builder fed the chroma pairs' channels from the south
  band under the column feet and the router took those wires round the
  foot macros. The same skew leaves the 155 MHz revision 15 ps of setup
  (108 ps on the stack of release 1.0). Two fixes were tried and not kept
  (a buffer at each channel mouth before the tree, which the tree builder
  absorbed, and moving the channels' tree buffers onto centre-column nets,
  which unbalanced the tree to -0.608 ns); the next is to build each
  channel's branch as a tree of its own from the mouth and balance it
  against the rest. The earlier stack passes the check (0.410 ns). CI lists
  the check as a known miss.
- Placed size. About 122,600 placed cells were expected from the 15.2% that
  scan, the tree, hold cells and repair added at 32 (S2 of the design
  review); layout-8-r5 holds 135,478 (synthesis 113,146). The job-order
  change added about 5,200 cells to the netlist, and 8 is the bottom of the
  accepted range, so no accepted value reaches 100,000. The planned size is
  corrected to the measured 135,478 placed cells.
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
- The kit's extra DRC rules and the density rules are left out of sign-off
  (`[decks] extra_rules = false`), as the command does at this size and at a
  release. One run with them switched on (`make drc-extra`, run drc-extra-1
  on the base GDS of release 1.0) stopped at the command's time-out: the
  extra deck had not finished after 180 minutes. It was not run on
  layout-8-r5. The density rules, which need fill, have not been run; fill
  is left to the chip.
- The lock's die-area goal is still 7,000,000 um2; the project's own goal
  of 5,098,134 um2 stands in both configurations.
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
| `make winner-loop`, `make layout-loop`, `make layout-utilization`, `make layout-skew` | the winner-loop cycle check, the winner loop's stage slacks placed and routed, utilization at start and routed, clock skew and insertion delay with the port register groups |
| `python3 scripts/region_density.py DEF` | each unit's cell area and each floorplan region's density |
| `scripts/scan_shift.py NETLIST` | shifts a pattern through every scan chain of a netlist |
| `scripts/xcheck.sh` | four-state simulation: no control output unknown after reset |
| `python3 scripts/eco_limits.py` | instances changed and register movement of the ECO rounds against the base |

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
