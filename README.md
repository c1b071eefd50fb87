# Alghero-EC

Alghero-EC is the H.264 error-concealment engine of an eight-channel
broadcast-monitoring decoder. It takes lost-slice descriptors from the frame
scheduler, visits the lost macroblocks outside-in, matches up to ten
neighbour motion vectors against the neighbours' edge pixels with six-tap
quarter-pel luma and eighth-pel chroma prediction, falls back to a spatial
fill where no vector fits, and writes the result back over an AXI4 port. It
is one flat block, `alghero_ec`, in IHP SG13G2: 150,069 cells and 15 SRAM
macros at `PIXELS_PER_CYCLE` = 32, in a 2903.04 x 2082.78 um die.

![routed layout](runs/layout.png)

## Targets

Base revision, 150 MHz. Figures come from the runs named, on the frozen RTL
(records in `runs/`; commits in Status).

| target | limit | measured | run |
|---|---|---|---|
| setup, `clk_core` at 150 MHz (6.666 ns), slow corner, 5% OCV, 0.2 ns uncertainty | slack >= 0 | +0.282 ns (func), +0.409 ns (shift, 40 ns) | signoff-base-3 |
| hold, fast corner, 0.05 ns uncertainty | slack >= 0 | +0.090 ns | signoff-base-3 |
| setup at 155 MHz (6.45 ns) after ECO | slack >= 0 | not signed off; the routed base has +0.055 ns at 6.45 ns in the flow's timing on sign-off-scaled parasitics | layout-r8 |
| port budgets: fabric 4.2 ns, scheduler 2.9 ns, APB 9 ns | met | met (part of the slack check, 39 of 39 items) | signoff-base-3 |
| port register skew | 0.5 ns | 0.303 ns | signoff-base-3 |
| clock slew, typical corner | 150 ps | 131.8 ps | signoff-base-3 |
| slew, capacitance, fanout (fanout 8) | none over | none over (19 of 19 items) | signoff-base-3 |
| utilization at start | 62% | 62.0% (core 2882.88 x 2060.10 um), 71.3% routed | `make layout-outline`, signoff-base-3 |
| die area | 7,000,000 um2 | 6,046,394 um2 | signoff-base-3 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 used, nothing above | signoff-base-3 |
| static IR drop a rail | 3% | 0.18% (2.18 mV), worst rail | signoff-ir |
| DRC (kit deck, without the extra rules), LVS | clean | 0 markers, LVS clean | signoff-base-3 |
| throughput, workload | 240 cycles a macroblock | 201 | signoff-base-3 (bench) |
| cells | 200,000 (planned 100,000) | 150,069 synthesized, 172,951 placed | signoff-base-3 |
| coverage, lines and branches | 90% | 100%, 99.6% | signoff-base-3 |
| mutants, all and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | signoff-base-3 |
| ECO rounds | at most 5% of cells, no flop moved over 20 um | no ECO round run yet | |

## Status

The RTL is frozen at commit `156e954`. The outline was derived from its
netlist and is fixed in `flow/settings.tcl`.

Closed: the specification, interface and review documents, the reference
model and its cases, the RTL at full size, the twelve-run testbench, the
constraints for both modes, synthesis, the layout flow to GDS with scan, the
hand-off views (`make views`), CI, and a whole sign-off of the routed base
revision in both modes at every corner: 28 of its checks passed in run
signoff-base-3 and the remaining one, static drop, could not run on one misplaced feed point and passed when run
again with corrected points (run signoff-ir, `--only power,ir`). The block
is not yet signed off, because `SIGNOFF PASS` has not been printed by one
whole run. The figures above come from commit `34fb797` (sign-off run 3) and
`5a0ff88` (power and drop).

Open:

- The 155 MHz revision. No ECO round has been scripted or signed off yet, and
  there is no ECO sign-off configuration. The routed base's slack at 6.45 ns
  (+0.055 ns in the flow, on parasitics scaled as sign-off scales them) is the
  ECO's starting figure.
- The kit's extra DRC rules are left out of sign-off (`[decks] extra_rules =
  false`), as a release does at this size; they have not been run.
- `PIXELS_PER_CYCLE` is 32, not the size nearest 100,000 cells: at 8 or 16 the
  throughput goal of 240 cycles cannot be met (`runs/trial-synthesis.rst`).
- Five mutants survive. Three were judged harmless by reading the RTL, not by
  a run (a residency bit that only delays a strip, the core-running
  synchronizer's first stage, bit 0 of one six-tap centre sum); two control
  survivors (`area_chroma_y` load, `held_channel` load) have no test.
- Synthesis reports reads past the end of an array in the order unit and the
  sequencer; the equivalence job lets an unknown of the RTL take any value.
  They have not been reviewed.
- The supply feed points in `signoff/alghero_ec.power.toml` are generated
  from the layout by `scripts/power_sources.py` and must be regenerated
  whenever the outline changes.
- The block is flat, so there is no hierarchy and no flat-timing script.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, which runs sign-off's lock, design, bench and mutant checks, the layout through detailed routing, `signoff run --early` on the placed DEF, the floorplan and scan check, sign-off's routed checks and the equivalence of the routed netlist with the RTL; it ends with `N passed, N failed` |
| `make synth` | synthesis to `build/synth/alghero_ec.v` |
| `make layout` | floorplan, scan, placement, clock tree, routing and GDS in `build/layout/` |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC in `build/views/` |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized or routed netlist with the RTL |
| `make signoff` | the whole sign-off of the routed layout |
| `scripts/scan_shift.py NETLIST` | shifts a pattern through every scan chain of a netlist |
| `scripts/xcheck.sh` | four-state simulation: no control output unknown after reset |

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
