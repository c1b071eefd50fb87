# Alghero-EC

Alghero-EC is the H.264 error-concealment engine of an eight-channel
broadcast-monitoring decoder. It takes lost-slice descriptors from the frame
scheduler, visits the lost macroblocks outside-in, matches up to ten
neighbour motion vectors against the neighbours' edge pixels with six-tap
quarter-pel luma and eighth-pel chroma prediction, falls back to a spatial
fill where no vector fits, and writes the result back over an AXI4 port. It
is one flat block, `alghero_ec`, in IHP SG13G2: 91,465 synthesized cells
with 1,311 clock gates inferred from register enables, and 15 SRAM macros at `PIXELS_PER_CYCLE` = 8, in a 2665.44 x 1912.68 um die.
Two revisions are delivered from one routed database: the base at 150 MHz
and, after one ECO round, the 155 MHz revision.

![routed layout](runs/layout.png)

## Targets

Figures come from the whole sign-off runs of layout-8-r17, the restacked
floorplan with the designed clock tree and register clock gates inferred
by synthesis, laid out from the RTL as mended at commit `d6f2791` (records
in `runs/`): run signoff-8-9 for the base and signoff-eco-9 for the 155 MHz
revision, both from commit `e87165e` with the testbench cases of every
mended fault, and recorded in `runs/signoff.csv`.

| target | limit | base, 150 MHz (signoff-8-9) | 155 MHz revision (signoff-eco-9) |
|---|---|---|---|
| setup, `clk_core` at the revision's period, slow corner, 5% OCV, 0.2 ns uncertainty | slack >= 0 | +0.360 ns at 6.666 ns | +0.309 ns at 6.45 ns |
| setup in shift (40 ns) | slack >= 0 | +0.849 ns | +0.849 ns |
| hold, fast corner, 0.05 ns uncertainty, both modes | slack >= 0 | +0.110 ns | +0.110 ns |
| port budgets: fabric 4.2 ns, scheduler 2.9 ns, APB 9 ns | met | met (slack check, 39 of 39 items) | met (slack check, 39 of 39 items) |
| port register skew, `clk_core`, slow | 0.5 ns | 0.065 ns | 0.065 ns |
| `clk_core` registers and macros, spread of arrival, slow / fast (own check) | 0.4 ns, and every macro before its pair's first capture register | 0.330 / 0.151 ns (2.179 to 2.508 ns slow); macros ahead by 66 ps or more slow, 25 ps or more fast | same tree |
| hold from a free register into a gated one, fast (own check) | slack >= 0 | +0.110 ns (6,940 paths) | same tree |
| clock slew at register pins, typical | 150 ps | 57.9 ps | 57.9 ps |
| slew, capacitance, fanout | none over | none over (19 of 19 items) | none over (19 of 19 items) |
| utilization | 62% at start, 72% routed | 59.2% at start (missed, see Open), 69.9% routed | the base's cells |
| die area | 5,098,134 um2, the fixed outline | 5,098,134 um2 | 5,098,134 um2 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | same |
| static IR drop a rail | 3% | 0.174% | 0.180% |
| DRC (kit deck), LVS | clean | clean; the extra rules clean too (drc-extra-1.6) | clean; the extra rules clean too (drc-extra-1.6-eco) |
| throughput, workload | 920 cycles a macroblock | 297 | 297 (same RTL) |
| winner loop, final cost to next window read, resident case | 6 cycles | 6; worst stage +0.304 ns routed at 6.45 ns (layout-8-r17) | same RTL and layout |
| cells | at most 200,000 in the limits; planned about 100,000 | 91,465 synthesized, 117,296 placed | same |
| coverage, lines and branches | 90% | 100%, 99.6% | same RTL and bench |
| mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same RTL and bench |
| power, workload, typical corner | at most 158 mW (base, project goal) | 143.7 mW | 148.5 mW at 6.45 ns |
| ECO rounds | at most 5% of instances, no flop moved over 20 um, clock wires as in the base | | 1 round: 20 cells resized (0.02%), none added or removed, no register moved, every clock net's wires as in the base |

Power by kind at the workload (sign-off's instance table, grouped by
`scripts/power_groups.py`), for the base at 150 MHz:

| kind | release 1.2 (signoff-8-5) | release 1.3 (signoff-8-6) | release 1.4 (signoff-8-7) | release 1.5 (signoff-8-8) | release 1.6 (signoff-8-9) |
|---|---|---|---|---|---|
| registers | 110.996 mW | 62.756 mW | 62.743 mW | 62.696 mW | 62.723 mW |
| clock tree buffers | 58.009 mW | 52.467 mW | 48.635 mW | 49.012 mW | 47.696 mW |
| unit clock gate copies | 0.224 mW | 0.216 mW | 0.179 mW | 0.198 mW | 0.190 mW |
| inferred clock gates and copies | 0 mW | 6.046 mW | 6.047 mW | 6.116 mW | 5.984 mW |
| macros | 17.498 mW | 17.490 mW | 17.496 mW | 17.486 mW | 17.485 mW |
| hold and delay cells | 0.286 mW | 0.379 mW | 0.359 mW | 0.339 mW | 0.360 mW |
| other logic | 10.443 mW | 9.183 mW | 9.363 mW | 9.533 mW | 9.310 mW |
| total | 197.455 mW | 148.537 mW | 144.822 mW | 145.382 mW | 143.747 mW |

and for the 155 MHz revision at 6.45 ns:

| kind | release 1.2 (signoff-eco-4) | release 1.3 (signoff-eco-6) | release 1.4 (signoff-eco-7) | release 1.5 (signoff-eco-8) | release 1.6 (signoff-eco-9) |
|---|---|---|---|---|---|
| registers | 114.686 mW | 64.827 mW | 64.814 mW | 64.764 mW | 64.792 mW |
| clock tree buffers | 59.938 mW | 54.209 mW | 50.250 mW | 50.640 mW | 49.280 mW |
| unit clock gate copies | 0.231 mW | 0.223 mW | 0.185 mW | 0.205 mW | 0.196 mW |
| inferred clock gates and copies | 0 mW | 6.248 mW | 6.249 mW | 6.320 mW | 6.184 mW |
| macros | 18.057 mW | 18.049 mW | 18.055 mW | 18.045 mW | 18.043 mW |
| hold and delay cells | 0.295 mW | 0.391 mW | 0.370 mW | 0.350 mW | 0.372 mW |
| other logic | 10.783 mW | 9.483 mW | 9.672 mW | 9.844 mW | 9.613 mW |
| total | 203.990 mW | 153.432 mW | 149.596 mW | 150.169 mW | 148.480 mW |

The 158 mW goal follows the estimate made from the measured duties before
the first layout (`runs/power-estimate.rst`: 156.4 mW reachable with the
cell table's clock energy). Sign-off's power check counts a register's clock
energy about twice as the table gives it, which is why the measured saving
exceeds the estimate.

Against release 1.2, register clock gating (release 1.3), the balance's
lighter pads and macro aim (release 1.4), the mended RTL laid out again
(release 1.5) and the two later mends laid out again (release 1.6) give:

| figure | release 1.2 (layout-8-r10) | release 1.3 (layout-8-r14) | release 1.4 (layout-8-r15) | release 1.5 (layout-8-r16) | release 1.6 (layout-8-r17) |
|---|---|---|---|---|---|
| power, workload, base / revision | 197.5 / 204.0 mW | 148.5 / 153.4 mW | 144.8 / 149.6 mW | 145.4 / 150.2 mW | 143.7 / 148.5 mW |
| setup, base at 6.666 ns | +0.330 ns | +0.412 ns | +0.362 ns | +0.381 ns | +0.360 ns |
| setup, 155 MHz revision at 6.45 ns | +0.206 ns | +0.291 ns | +0.272 ns | +0.342 ns | +0.309 ns |
| hold, fast corner | +0.109 ns | +0.110 ns | +0.107 ns | +0.082 ns | +0.110 ns |
| `clk_core` spread, slow / fast | 0.307 / 0.135 ns | 0.242 / 0.101 ns | 0.309 / 0.145 ns | 0.373 / 0.183 ns | 0.330 / 0.151 ns |
| least macro lead over its capture registers, slow / fast | 35 / 0 ps | 36 / 0 ps | 69 / 23 ps | 80 / 26 ps | 66 / 25 ps |
| gated against free registers of a tap, mean, slow | no inferred gates | 0.105 ns before to 0.067 ns after | 0.091 ns before to 0.103 ns after | 0.086 ns before to 0.116 ns after | 0.070 ns before to 0.091 ns after |
| port register skew, `clk_core`, slow | 0.085 ns | 0.101 ns | 0.081 ns | 0.097 ns | 0.065 ns |
| clock buffers | 4,985 | 6,780 (566 balance pads, all `sg13g2_buf_8`) | 6,767 (553 balance pads, 416 of them `sg13g2_buf_1`) | 6,941 (791 balance pads, 648 of them `sg13g2_buf_1`) | 6,663 (632 balance pads, 494 of them `sg13g2_buf_1`) |
| clock gates | 46 unit gate copies | 45 unit gate copies, 1,310 inferred gates and 1,102 copies of them | the same | 50 unit gate copies, 1,311 inferred gates and 1,124 copies of them | 48 unit gate copies, 1,311 inferred gates and 1,089 copies of them |
| clock nets, routed wire of the DEF | 5,033 nets | 9,239 nets, 487,987 um | 9,226 nets, 491,090 um | 9,428 nets, 501,496 um (`make layout-taps`) | 9,113 nets, 492,545 um |
| utilization, start / routed | 62.0% / 71.4% | 59.1% / 70.1% | 59.1% / 69.9% | 59.1% / 70.0% | 59.2% / 69.9% |
| cells, synthesized / placed | 113,146 / 133,927 | 91,013 / 116,949 | 91,013 / 116,956 | 91,417 / 117,335 | 91,465 / 117,296 |
| static drop, base / revision | 0.188% / 0.195% | 0.146% / 0.151% | 0.180% / 0.186% | 0.129% / 0.133% | 0.174% / 0.180% |
| ECO round 1 | 4 cells resized | 21 cells resized | 54 cells resized | 11 cells resized | 20 cells resized |

## Releases

Release 1.6 is commit `e974a77`, the gated design laid out again from the
RTL with two more faults mended (the APB bridge's token after a core reset
and the order unit's open picture in the intake), the testbench cases of
both, and the ECO round that takes back changes beside clock wiring
(layout-8-r17), and is the current release. A fresh clone of it beside the
project, with empty build and home folders, rebuilt synthesis, the base
layout and the ECO round with `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=4` in 88 minutes, one configuration after the other beside one
extra DRC run at a time, and both configurations printed `SIGNOFF PASS` at
the release bars (lock compared, figures held to the record, nothing open):
30 checks for the base and 31 for the 155 MHz revision
(`runs/release-1.6.rst`). Its figures are those of the tables here: setup
+0.360 ns at 6.666 ns and +0.309 ns at 6.45 ns, hold +0.110 ns, 143.7 mW
(goal 158 mW) and 148.5 mW, drop 0.174% and 0.180%. Every own check passed
in the same run but utilization at start, the listed miss under Open, on
which `make` ended with an error.

Release 1.5 is commit `a7f1fe7`, the gated design laid out again from the
RTL with four faults mended and the testbench cases of those faults
(layout-8-r16). A fresh clone of it beside the
project, with empty build and home folders, rebuilt synthesis, the base
layout and the ECO round with `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=4` in 77 minutes, one configuration after the other beside one
extra DRC run at a time, and both configurations printed `SIGNOFF PASS` at
the release bars (lock compared, figures held to the record, nothing open):
30 checks for the base and 31 for the 155 MHz revision
(`runs/release-1.5.rst`). Its figures are those of the tables here: setup
+0.381 ns at 6.666 ns and +0.342 ns at 6.45 ns, hold +0.082 ns, 145.4 mW
(goal 158 mW) and 150.2 mW, drop 0.129% and 0.133%. Every own check passed
in the same run but utilization at start, the listed miss under Open, on
which `make` ended with an error. A first release run of the commit beside
both extra DRC runs lost its sign-off runs to the out-of-memory killer and
is not counted.

Release 1.4 is commit `78b458b`, the same gated design with the clock
balance's later pads as `sg13g2_buf_1` and each macro branch aimed ahead of
its own capture registers (layout-8-r15), on the RTL before the mends. A
fresh clone of it beside the project, with empty build and home folders,
rebuilt synthesis, the base layout and the ECO round with `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4` in 106 minutes, one configuration
after the other beside the extra DRC runs, and both
configurations printed `SIGNOFF PASS` at the release bars (lock compared,
figures held to the record, nothing open): 30 checks for the base
and 31 for the 155 MHz revision (`runs/release-1.4.rst`). Its figures
are those of the tables here: setup +0.362 ns at 6.666 ns and +0.272 ns at
6.45 ns, hold +0.107 ns, 144.8 mW (goal 158 mW) and 149.6 mW, drop 0.180%
and 0.186%. Every own check passed in the same run but utilization at
start, the listed miss under Open, on which `make` ended with an error.

Release 1.3 is commit `3a84d43`, register clock gating on the frozen RTL
(layout-8-r14). From a fresh clone, `make -j2 signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4` printed `SIGNOFF PASS` at the
release bars for both revisions in 51 minutes (`runs/release-1.3.rst`):
setup +0.412 ns at 6.666 ns and +0.291 ns at 6.45 ns, hold +0.110 ns,
148.5 mW and 153.4 mW, drop 0.146% and 0.151%, every own check passing but
utilization at start. The kit's extra DRC rules ran clean on the GDS of
both revisions (`runs/drc-extra-1.3.rst`).

Release 1.2 is commit `1eedeca`, the designed clock tree on the restacked
floorplan (layout-8-r10). A fresh clone of it, with an empty build folder,
rebuilt synthesis, the base layout and the ECO round with `make -j2 signoff
SIGNOFF_FLAGS=--release` in 88 minutes, and both configurations printed
`SIGNOFF PASS` at the release bars (lock compared, figures held to the
record, nothing open): 30 checks for the base and 31 for the 155 MHz
revision. Every own check passed in the same run, the skew check included
(`runs/release-1.2.rst`). Its figures are those of the tables here: setup
+0.330 ns at 6.666 ns and +0.206 ns at 6.45 ns, hold +0.109 ns, 197.5 and
204.0 mW, drop 0.188% and 0.195%. The kit's extra DRC rules, not run at
that release, later ran clean on its base GDS (`runs/drc-extra-1.2.rst`).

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
`runs/clock-tree.rst`), and register clock gates were added on the same
RTL, outline, macros, pins and grid from commit `c3b2277` on (layout-8-r11
to r14, `runs/gating-8.rst`). The clock balance's pads and macro aim were
changed on the same placement from commit `cd1a14d` on (layout-8-r15,
`runs/layout-8-r15.rst`). Four faults of the RTL, seen at the ports with
legal input, were mended at commits `9ca4c33` (the edges and vector that a
block filled spatially without candidates hands to the next block),
`fb24702` (the descriptor intake across a descriptor that closes two
pictures, and the map clear held until the last completion has left) and
`b9e20e1` (the APB bridge across a core reset), each with a testbench case
that fails before the mend (merged at commit `30a651a`). The block was then
laid out again from that RTL on the same outline, macros, pins, grid and
flow, and the ECO round run again on the new base (layout-8-r16,
`runs/layout-8-r16.rst`). Two more faults, also seen at the ports, were
mended at commits `6f13b57` (the APB bridge answered with PSLVERR a write
that the core performed after a short core reset in its setup phase) and
`d6f2791` (STATUS read IDLE for a cycle while a picture taken by an
interleaving descriptor waited for the map clear), with their testbench
cases merged at commit `07b5111`. The block was laid out again from that
RTL on the same outline, macros, pins, grid and flow, and the ECO round,
which now takes back any change that comes beside clock wiring (commit
`e87165e`), run again on the new base (layout-8-r17,
`runs/layout-8-r17.rst`).

Closed:

- The six mended faults: the scene, descriptors and core reset runs hold
  a case of each that fails on the RTL before its mend and passes after it,
  and a check in every run fails a descriptor taken before every closed
  picture has sent its last completion. The core reset run writes THRESHOLD
  at 80 offsets and widths of a short core reset before the write's setup
  edge (20 of them fail on the bridge before the mend at 6.666 ns), and the
  descriptors run reads STATUS across 24 handovers to a waiting picture,
  each shifted by one core cycle (one fails before the mend). The crossing
  check narrows the synchronized core reset to the first stage of the
  bridge's core-running synchronizer and passes.
- The base revision at 150 MHz: whole run signoff-8-9 of layout-8-r17
  printed `SIGNOFF PASS` (`runs/layout-8-r17.rst`).
- The 155 MHz revision: ECO round 1 on the new routed base, aimed at 0.3 ns
  on the flow's extraction, resized 20 cells (0.02%), took back one more
  beside clock wiring, moved no register and left every clock net's wires
  as they were; whole run signoff-eco-9 of `signoff/alghero_ec_eco.toml`
  printed `SIGNOFF PASS` with +0.309 ns at 6.45 ns
  (`runs/layout-8-r17.rst`).
- Power: 143.7 mW for the base at the workload, against the goal of
  158 mW, in the project's own sign-off configuration.
- Release 1.6 (commit `e974a77`): both revisions print `SIGNOFF PASS` at
  the release bars from a clean clone, and every own check passes in the
  same run but utilization at start, which is open (below,
  `runs/release-1.6.rst`).
- Register clock gating (design review G1 to G4): 1,311 gates inferred by
  synthesis from enables of 2 to 8 registers, each test enable on
  `scan_mode`, checked after synthesis (`scripts/clock_gates.py`), proved
  with the gates as enables (`make equiv`), enables known after reset on
  the synthesized netlist (`scripts/gate_xcheck.py`), and no
  gate output unknown after any edge of the whole workload
  (`scripts/gate_duty.py`, in CI too); in
  layout each gate at the middle of its registers with its own cluster
  buffer, copied where its registers lie far apart, on a branch of its own
  in each tap beside a matched free branch. The reference is the clocking
  section of `doc/floorplan.rst`; each region's insertion delay is in
  `doc/integration.rst`.
- The project's own checks on layout-8-r17: clock skew with the macro rule
  and the gated and free registers of each tap (`make layout-skew`),
  scan shift through all 16 chains on both netlists (`SCAN PASS`), the
  four-state reset check (`XCHECK PASS`), the ECO limits with every clock
  net's wires, the ECO round's equivalence, the winner loop's stage
  slacks (+0.304 ns routed) and routed utilization (69.9% against 72%),
  all in run make-signoff-1 (`runs/make-signoff-1.rst`).
- `make -j2 signoff` from a clean clone at commit `d91ff80`, with empty
  build and home folders (run make-signoff-1, 54 minutes): both revisions
  print `SIGNOFF PASS` with the figures of signoff-8-9 and signoff-eco-9,
  and the summary ends `10 passed, 0 failed, 1 listed misses
  (layout-utilization-start)` with the miss's figure, 59.2% against 62%;
  `make` exits with 0 (`runs/make-signoff-1.rst`). That run did not use
  the release bars.
- The kit's extra DRC rules: no marker on either revision of release 1.6
  (862 rules, 65 and 68 minutes, `runs/drc-extra-1.6.rst`), nor on either
  revision of releases 1.5, 1.4 and 1.3 (`runs/drc-extra-1.5.rst`,
  `runs/drc-extra-1.4.rst`,
  `runs/drc-extra-1.3.rst`) or on release 1.2's base GDS
  (`runs/drc-extra-1.2.rst`).
- The views of both revisions (`make views views-check`), rebuilt from
  layout-8-r17 and its ECO round at commit `e87165e` and read back without
  an error or warning: 546 pins, 19,617 registers and 2 clocks under each
  mode's SDC.
- CI from a clean clone with an empty home folder and no environment but
  `PATH` and `PDK_ROOT`: `bash .ci/run` at commit `85bacc1` took 20 minutes
  (1,220 s) alone on the machine, against the aim of 30, and ended `22
  passed, 0 failed, 1 listed misses (utilization-start)`, the miss given
  with its figure, 59.2% against 62%.

Open:

- The density rules, which need fill, have not been run on any GDS; fill
  is left to the chip.
- Utilization at start is 59.2%, against the 62% target: the outline was
  fixed at RTL freeze, and clock gating took the enable multiplexers and
  their buffer trees out (91,465 synthesized cells, against 113,146). The
  check of utilization at start (`make layout-utilization-start`) fails on
  it. `make signoff` and CI list it as a miss: it still runs and prints its
  failure, their summaries give its figure on a `MISS` line, and neither
  fails on it unless it did not run or it passes
  (`scripts/check_summary.sh`). The routed limit (at most 72%) is a check
  of its own (`make layout-utilization-routed`) and must pass.
  Reaching 62% would need a smaller outline, which the requirement fixes at
  RTL freeze, or added cells, which would be padding; neither was done.
  With this netlist the two utilization targets also pull against each
  other: the layout adds cells and buffers worth 10.7 points of the present
  core (59.2% at start, 69.9% routed on layout-8-r17), so an outline sized
  for 62% at start would route at about 73.2%, over the 72% limit, unless
  the layout grew less. That figure is an estimate from the present
  layout's growth; no layout was run on a smaller outline.
- The registers behind the three unit gates and the 20 register words of
  `power/ungated.txt` stay ungated (`runs/power-estimate.rst`). The list
  was derived from a trial netlist's duties (vK). Rerun on the final
  netlist's measured duties (run estimate-final), the estimate finds every
  one of the 1,310 gates of the netlist before the mends worth its cost and
  no further word to leave ungated, but the 20 listed words have no gate in that netlist, so they
  are not judged again.
- The four-state gate check runs the reset bench, which only resets and
  idles. Under traffic, the workload run of `scripts/gate_duty.py` fails
  on any gate whose output is unknown after a clock edge, and found none;
  an enable that is unknown only while the clock is high, when the gate's
  latch is closed, is not seen by either.
- The trunk reaches its taps within 84 ps at the slow corner (layout-8-r17),
  against the plan's 50 ps; the leaf balance takes up the difference.
- On layout-8-r16 the `clk_core` tree came out 0.18 ns later on average
  than on layout-8-r15, because some gated branches came out later and the
  balance padded the rest toward them. Why was not found. On layout-8-r17
  the tree is 0.11 ns earlier again (mean 2.396 ns slow, spread 0.330 ns,
  632 pads).
- `clk_apb`'s 61 registers are not all in the south band as the plan has
  them: the placer drew some of the APB bridge's registers up the centre
  column toward the register file. Their own small tree spreads them over
  0.037 ns at the slow corner.
- Two mutants survive the mutant check: one bit of the predict unit's pass
  edges and the refill unit's `held_channel` load. Property proofs show that
  neither changes an output (`runs/mutants-pace.rst`), but the check's own
  proof gives up on them.
- The winner-loop cycle check runs as its own script with a checker bound
  to the predict unit, because the sign-off bench may not reach inside the
  design.
- Sign-off's rtl check is not a full proof on 197 of 63,129 compare points
  in runs signoff-8-9 and signoff-eco-9: they rest on 64 random runs of
  20,000 cycles. The project's own proof covers their logic, not each
  point.
- The bridge's cases depend on the phase between the clocks. The core
  reset run's cut write after the setup edge fails the bridge of release
  1.4 at the bench's 6.666 ns but not at 6.6 or 10 ns, and the grid of
  early resets fails 10 to 25 of its 80 points on the bridge before the
  token, depending on the phase and the simulator; no phase was shown to
  leave every point passing. A bridge-level sweep of 18,000 writes at six
  core clock phases, run once while the token was designed and not kept in
  the tree, found no write answered with PSLVERR after the core performed
  it.
- The handover case of the descriptors run places its first STATUS reads
  by a measured gap of 2,058 core cycles. If the concealment's timing moves
  by more than about ten cycles the run fails its own coverage check
  rather than passing, and the gap must be measured again. A second
  picture whose first descriptor has no last flag is not a case of its own.
- `make xcheck` writes to `build/xcheck` whatever `BUILD` is set to.
- The block is flat, so there is no hierarchy and no flat-timing script.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, which runs sign-off's lock, design, bench and mutant checks, the winner-loop and reset checks, the gate, estimate, duty and power-table tests, the check of the synthesized netlist's clock gates, of their enables after reset and of their outputs through the workload, the layout through detailed routing, `signoff run --early` on the placed DEF, the floorplan and scan check, sign-off's routed checks, scan shift, utilization, skew, the winner loop's slacks and the equivalence of the routed netlist with the RTL, and the test of the summary that judges them, in three lanes side by side; it ends with `N passed, N failed, N listed misses (...)`, and fails on any failed check but a listed miss that ran and gave its figure |
| `make synth` | synthesis to `build/synth/alghero_ec.v` |
| `make layout` | floorplan, scan, placement, clock tree, routing and GDS in `build/layout/` |
| `make eco` | the 155 MHz revision: copies the routed base and applies the ECO rounds of `eco/` in `build/eco/` |
| `make views`, `make views-check` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC of each mode for both revisions in `build/views/base` and `build/views/eco`, and their read-back |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized or routed netlist with the RTL |
| `make signoff` | rebuilds both revisions and runs both sign-off configurations and the project's own checks (scan shift, four-state reset check, ECO limits and equivalence, utilization at start and routed, clock skew, winner loop slack), then judges them all in one summary like CI's, with the same listed miss; `SIGNOFF_FLAGS=--release` holds both to the release bars, and `-j2` runs the two configurations side by side |
| `make drc-extra`, `make power-sources` | the kit's extra DRC rules on the base GDS, or on the 155 MHz revision's with `DRC_EXTRA_REVISION=eco` (`DRC_EXTRA_PATIENCE` multiplies the command's time-outs); the drop check's feed points written from the routed grid |
| `make winner-loop`, `make layout-loop`, `make layout-utilization`, `make layout-skew` | the winner-loop cycle check, the winner loop's stage slacks placed and routed, utilization at start and routed (also alone, `layout-utilization-start` and `layout-utilization-routed`), clock skew and insertion delay with the macro clock pins and the port register groups |
| `make layout-taps` | insertion delay and skew of every clock tap at both corners, and the tap table of `doc/clock_taps.rst` |
| `python3 scripts/clock_picture.py REPORT DEF PNG` | the clock tree's trunk, taps and tap regions over the floorplan, from the clock tree stage's `4_clock_top.txt` |
| `python3 scripts/region_density.py DEF` | each unit's cell area and each floorplan region's density |
| `scripts/scan_shift.py NETLIST` | shifts a pattern through every scan chain of a netlist |
| `scripts/xcheck.sh` | four-state simulation: no control output unknown after reset |
| `python3 scripts/clock_gates.py NETLIST --bound 8` | the check after synthesis: fails with no inferred clock gate, a gate over the bound, a test enable off `scan_mode` or a synchronizer behind a gate (`tests/clock_gates/run.sh`) |
| `python3 scripts/gate_duty.py NETLIST`, `python3 scripts/gate_xcheck.py NETLIST` | each clock gate's duty on the workload; every gate's enable known after reset in the four-state reset run |
| `python3 scripts/power_groups.py TABLE`, `python3 scripts/gating_estimate.py` | sign-off's instance power by kind and unit; the reachable power of clock gating from duties and cell tables, and the list of enables left ungated (`power/ungated.txt`) |
| `bash scripts/check_summary.sh DIR LISTED NAME...` | judges a set of checks from their result files and logs, as `make signoff` and CI do: a listed miss counts only when it ran and gave a `FAIL` line, and fails if it passes (`tests/check_summary/run.sh` shows it failing on each broken set) |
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
