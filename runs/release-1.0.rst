Clean rebuilds and release 1.0
==============================

Both revisions are rebuilt by ``make signoff`` from a fresh clone with an
empty build folder: synthesis of the frozen RTL, the base layout, the ECO
round, both sign-off configurations and the project's own checks.

signoff-clean-1
---------------

The first clean rebuild ran at commit ``b487a8a`` with ``make -j2 signoff``
in a clone outside the project's parent folder, so the lock check had
nothing to compare. Synthesis and the base layout took 8 minutes on 8
threads and the ECO round 1 minute. The layout stages gave the same slack
as layout-8-r2, and the ECO round the same change:

::

   stage 5_global_route: wns -0.429 ns, tns -0.4 ns, hold 0.081 ns
   stage 5_route: wns 0.034 ns, tns 0.0 ns, hold 0.053 ns
   eco before: wns 0.034 ns, tns 0.000 ns, hold 0.066 ns
   eco after: wns 0.113 ns, tns 0.000 ns, hold 0.066 ns

The base's sign-off printed ``SIGNOFF PASS alghero_ec: 29 passed``, and its
record check (figures within 2% of ``runs/signoff.csv``) passed. Every
figure of the README's base column was read again from its report and is
unchanged (setup +0.320 ns, hold +0.064 ns, clock slew 52.1 ps, port skew
0.178 ns, drop 0.189%, 188.5 mW, 132,152 placed cells).

The ECO configuration's run had passed every check up to lvs (2,044 s)
when the kernel killed it out of memory: a separate run of the kit's extra
DRC rules on the same machine held about 15 GB beside the two sign-off
runs. The own checks passed: ``XCHECK PASS``, ``SCAN PASS`` on both
netlists, round 1 proved equivalent, the ECO limits (13 of 132,152 cells
changed, no register moved), utilization (62.0% at start, 70.9% routed) and
``CLOCK SKEW PASS`` at both corners. Sign-off runs are therefore started
one at a time, with no other large job beside them.

Release runs
------------

The release run cloned commit ``8d28fd6`` into a folder beside the project
(so that the lock check compares the limits) with an empty build folder,
and ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=4``: synthesis,
the base layout, ECO round 1, the base configuration (release-1.0-base),
the 155 MHz configuration (release-1.0-eco) and the own checks, one after
the other. It took 142 minutes, while the extra DRC rules ran on the
rehearsal's GDS beside it.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alghero_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 969 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alghero_ec_eco: 31 passed; not applicable: rebuilt, levels, faults
   XCHECK PASS
   SCAN PASS
   SCAN PASS
   round1: proved equivalent
   build/eco/round1/alghero_ec.def: 13 of 132152 cells changed (0.01%), 0 added, 0 removed, 13 resized, 5 moved; largest register move 0.00 um
   eco limits: pass
   utilization 62.0% at start, from build/layout/1_floorplan.log
   utilization 70.9% (3543876 um2 of cells and macros in a core of 4999579 um2)
   pass slow clk_core: 19554 registers, insertion 2.062 to 2.471 ns (mean 2.199), skew 0.410 ns (at most 0.667)
   CLOCK SKEW PASS

The record check of each configuration held its main figures within 2% of
``runs/signoff.csv``, and the figures read from both reports equal the
README's, which came from signoff-8-2 and signoff-eco-2:

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0-base
     - release-1.0-eco
   * - setup slack, slow (ns)
     - +0.320 at 6.666 ns
     - +0.108 at 6.45 ns
   * - hold slack, fast (ns)
     - +0.064
     - +0.064
   * - clock slew (ps)
     - 52.1
     - 52.1
   * - port register skew (ns)
     - 0.178
     - 0.178
   * - static drop
     - 0.189% (2.26 mV)
     - 0.195% (2.34 mV)
   * - power, workload (mW)
     - 188.5
     - 194.7
   * - placed cells
     - 132,152
     - 132,152
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Release 1.0 is commit ``8d28fd6``. The release bars leave out the kit's
extra DRC rules above 10,000 cells, and no item was pending.

drc-extra-1
-----------

The kit's extra DRC rules were run once on the rehearsal's base GDS
(``make drc-extra``, the drc check alone with ``extra_rules = true``, two
jobs). The command stopped the extra deck at its time-out, so the rules
stay unchecked:

::

   ERROR drc          2 of 3 items passed, 11364 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The deck ran as one process and held about 11 GB. A run with a larger
``patience``, alone on the machine, has not been tried.
