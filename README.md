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

Figures come from the whole sign-off runs of release 1.0 (records in
`runs/`), on the RTL frozen at `1108ff8`: `make signoff SIGNOFF_FLAGS=--release`
from a clean clone at commit `8d28fd6`, which rebuilt both revisions and
printed `SIGNOFF PASS` for each. The base column is run release-1.0-base and
the 155 MHz column run release-1.0-eco. Every figure equals that of the
earlier whole runs signoff-8-2 and signoff-eco-2.

| target | limit | base, 150 MHz (release-1.0-base) | 155 MHz revision (release-1.0-eco) |
|---|---|---|---|
| setup, `clk_core` at the revision's period, slow corner, 5% OCV, 0.2 ns uncertainty | slack >= 0 | +0.320 ns at 6.666 ns | +0.108 ns at 6.45 ns |
| setup in shift (40 ns) | slack >= 0 | +0.520 ns | +0.520 ns |
| hold, fast corner, 0.05 ns uncertainty | slack >= 0 | +0.064 ns | +0.064 ns |
| port budgets: fabric 4.2 ns, scheduler 2.9 ns, APB 9 ns | met | met (slack check, 39 of 39 items) | met (slack check, 39 of 39 items) |
| port register skew, `clk_core`, slow | 0.5 ns | 0.178 ns | 0.178 ns |
| clock slew at register pins, typical | 150 ps | 52.1 ps | 52.1 ps |
| slew, capacitance, fanout | none over | none over (19 of 19 items) | none over (19 of 19 items) |
| utilization | 62% at start | 62.0% at start, 70.9% routed | the base's outline and cells, 13 resized |
| die area | 7,000,000 um2, and the fixed outline's 5,098,134 um2 | 5,098,134 um2 | 5,098,134 um2 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | same |
| static IR drop a rail | 3% | 0.189% (2.26 mV, VDD) | 0.195% (2.34 mV) |
| DRC (kit deck, without the extra rules), LVS | clean | clean | clean |
| throughput, workload | 920 cycles a macroblock | 297 | 297 (same RTL) |
| winner loop, final cost to next window read, resident case | 6 cycles | 6 (88 of 89 blocks of the workload in the fast order) | same RTL |
| cells | 200,000 planned in the limits (about 100,000 in the requirements) | 113,146 synthesized, 132,152 placed | 132,152 |
| coverage, lines and branches | 90% | 100%, 99.7% | 100%, 99.7% |
| mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (29 of 30, 19 of 20 after release, run mutants-pace) | same RTL and bench |
| power, workload, typical corner | none set | 188.5 mW | 194.7 mW at 6.45 ns |
| ECO rounds | at most 5% of instances, no flop moved over 20 um | | 1 round: 13 cells resized (0.01%), no register moved |

## Release 1.0

Release 1.0 is commit `8d28fd6`. A fresh clone of it, with an empty build
folder, rebuilt synthesis of the frozen RTL, the base layout and the ECO
round with `make signoff SIGNOFF_FLAGS=--release`, and both configurations
printed `SIGNOFF PASS` at the release bars (lock compared, nothing open):
30 checks for the base and 31 for the 155 MHz revision. The
project's own checks in the same run passed (scan shift of both netlists,
four-state reset check, ECO equivalence and limits, utilization, clock skew
and insertion delay). `runs/release-1.0.rst` records the run.

Alghero-EC 1.0 is the error-concealment engine as one flat IHP SG13G2 block,
2665.44 x 1912.68 um, 113,146 synthesized cells and 15 SRAM macros at 8
pixels a cycle, 297 cycles a macroblock on the workload against the 920
that eight channels need. Two revisions are delivered from one routed
database, with views of each (`make views`):

- 150 MHz base: setup +0.320 ns, hold +0.064 ns, 188.5 mW on the workload,
  0.189% static drop.
- 155 MHz revision: the base with 13 cells resized by one ECO round, proved
  equivalent to the frozen netlist; setup +0.108 ns at 6.45 ns, hold
  +0.064 ns, 194.7 mW, 0.195% drop.

Open at release: the items under Open below.

## Status

The RTL was frozen again at commit `1108ff8`, after the resize to 8 pixels a
cycle and the job order of the winner loop. The outline was derived from its
netlist (core 2645.28 x 1890.00 um at 62.0%, 1.4:1) and fixed at commit
`b1cf91a`. Commits after `8d28fd6` add tests, checks and records only; the
RTL, constraints, flow and ECO scripts are those of the release.

Closed:

- The base revision at 150 MHz: whole runs signoff-8-2 and release-1.0-base
  printed `SIGNOFF PASS` (both modes, every corner, drop included).
- The 155 MHz revision: ECO round 1 on the routed base (13 cells resized,
  0.01% of instances, no register moved, proved equivalent to the frozen
  netlist) and whole runs signoff-eco-2 and release-1.0-eco of
  `signoff/alghero_ec_eco.toml` (`clk_core` at 6.45 ns, a `[frozen]` table
  against the base) printed `SIGNOFF PASS`.
- The project's own checks on both layouts, last in the release run: the
  scan shift through all 16 chains (`SCAN PASS`), the four-state reset check
  (`XCHECK PASS`), utilization (62.0% at start, 70.9% routed), clock skew and
  insertion delay (`clk_core` 0.410 ns skew over 19,554 registers, insertion
  2.06 to 2.47 ns at the slow corner; port groups within 0.134 ns) and the
  ECO limits (0.01% of instances, 0 um). The winner-loop check gives 6
  cycles.
- The hand-off views of both revisions (`make views`) were built and read
  back (`make views-check`): GDS, LEF, Liberty at the slow, typical and fast
  corners (one session a corner), the netlist, SPEF per corner and the SDC of
  each mode, in `build/views/base` and `build/views/eco`.
- The supply feed points of the drop check are generated from the routed
  grid (`make power-sources`), and the floorplan check fails on a committed
  point that lies on no strap of its net or on a missing one.
- A stage is redone when the content of a committed input changes, not its
  date (checksums under `build/stamps`).
- CI (`.ci/run`) passed from a clean clone with an empty HOME on commit
  `cac1043` in 46 minutes (12 passed, 0 failed), of which sign-off's routed
  checks took 22 and the layout 7; on commit `b487a8a` it had taken 24
  minutes. The aim of 30 minutes is missed on this run, within the
  180-minute limit.

Open:

- Placed size. About 122,600 placed cells were expected from the 15.2% that
  scan, the tree, hold cells and repair added at 32 (S2 of the design
  review); the layout holds 132,152 (synthesis 113,146). The job-order
  change added about 5,200 cells to the netlist, and 8 is the bottom of the
  accepted range, so no accepted value reaches 100,000. The planned size is
  corrected to the measured 132,152 placed cells.
- The macro stack was not rebuilt for the smaller core (S1 of the review).
  The kept stack fits the 1,890 um core with 27.4 um to spare and routed
  clean, and one restack with bands sized from measured areas missed timing
  at global route (`runs/layout-8.rst`).
- Two mutants survive the mutant check: one bit of the predict unit's pass
  edges and the refill unit's `held_channel` load. Property proofs show that
  neither changes an output (`runs/mutants-pace.rst`), but the check's own
  proof gives up on them, and one proof joins three unit proofs by the top's
  wiring as written.
- The winner-loop check runs as its own script with a checker bound to the
  predict unit, because the sign-off bench may not reach inside the design.
  Two conditions beyond the specification's make the fast order rarer: the
  tail stage must be idle at the decision and the next block's reads must
  have arrived; a failed tile anywhere in the window store also blocks it.
- The kit's extra DRC rules and the density rules are left out of sign-off
  (`[decks] extra_rules = false`), as the command does at this size and at a
  release. One run with them switched on (`make drc-extra`, run drc-extra-1 on
  the base GDS) stopped at the command's time-out: the extra deck had not
  finished after 180 minutes, while the other two drc items passed. The density rules, which need fill, have not
  been run; fill is left to the chip.
- The block is flat, so there is no hierarchy and no flat-timing script.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, which runs sign-off's lock, design, bench and mutant checks, the layout through detailed routing, `signoff run --early` on the placed DEF, the floorplan and scan check, sign-off's routed checks and the equivalence of the routed netlist with the RTL; it ends with `N passed, N failed` |
| `make synth` | synthesis to `build/synth/alghero_ec.v` |
| `make layout` | floorplan, scan, placement, clock tree, routing and GDS in `build/layout/` |
| `make eco` | the 155 MHz revision: copies the routed base and applies the ECO rounds of `eco/` in `build/eco/` |
| `make views`, `make views-check` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC of each mode for both revisions in `build/views/base` and `build/views/eco`, and their read-back |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized or routed netlist with the RTL |
| `make signoff` | rebuilds both revisions and runs both sign-off configurations and the project's own checks (scan shift, four-state reset check, ECO limits and equivalence, utilization, clock skew); `SIGNOFF_FLAGS=--release` holds both to the release bars |
| `make drc-extra`, `make power-sources` | the kit's extra DRC rules on the base GDS; the drop check's feed points written from the routed grid |
| `make winner-loop`, `make layout-utilization`, `make layout-skew` | the winner-loop path check, utilization at start and routed, clock skew and insertion delay with the port register groups |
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
