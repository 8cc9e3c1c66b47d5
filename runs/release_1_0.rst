Release 1.0 sign-off
====================

We cloned commit 7580d43 into an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` (run release-1, 128 minutes,
exit status 0). It rebuilt synthesis and every layout stage to GDS, wrote
the hand-off views, ran the project's own checks on the layout, the whole
sign-off command with its release bars, and then the clock, lane, port
insertion, path-class, scan enable and timing model checks on the
sign-off extraction, with the self-tests of the checks that need the
layout.

The final DEF equals that of signoff-5 (route-6, commit 4cdeb07) byte for
byte, and every sign-off figure is the same apart from the RTL simulation
time (15.7 s against 13.5 s). The GDS differs only in its header date.
The pictures in runs/images are those of route-6 and stand for this
layout.

A first attempt with ``--release --record`` stopped after 8 minutes, at
the sign-off command's start, with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``. The command
takes the two flags only in separate runs. The record that release-1
compared with is runs/signoff.csv as signoff-5 wrote it (whole run, same
layout, same sign-off version 1.6d). A run of its own then wrote the
record from the release commit: ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=6`` from another clean checkout of v1.0 (run record-1,
112 minutes, exit 0: SIGNOFF PASS, 29 passed, record not applicable since
it wrote the 17 figures, and every own check passed). The file it wrote equals the committed runs/signoff.csv byte for
byte, so the record on main is that of release 1.0.

Sign-off command
----------------

::

    PASS  lock, size, placement, structure, design, grid, crossings (13 of 13), lvs, macros
    PASS  rebuilt      4 of 4 items passed (views/kirkwall.lef and the SS, TT and FF models)
    PASS  coverage, equiv, rtl, electrical, parasitics, corners
    PASS  slack        36 of 36 items passed
    PASS  bench        18 of 18 items passed
    PASS  routing, power (112.75 mW at TT), gatesim (24 of 24), ir (1.63 % VDD, 1.48 % VSS)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed (30 of 30, control 20 of 20)
    PASS  exceptions, clocks (28 of 28), constrained (19 of 19), sdc (23 of 23)
    PASS  goals        6 of 6 items passed
    PASS  record       19 of 19 items passed (every figure within its bound of runs/signoff.csv)
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS kirkwall: 30 passed; not applicable: frozen, antenna, levels, faults

report.json gives ``"release": true``. The notes are those of signoff-5:
the DRC deck ran on 71 of the die's 352 windows, LVS traced metal and
vias to the cells' pins without a device deck, paths through the SRAM
rest on its typical-only view, and one set of RC rules serves every
corner.

Main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
   * - setup slack, worst mode and corner
     - 37.8 ps (func, SS)
   * - hold slack, worst mode and corner
     - 6.2 ps (func and shift, FF)
   * - power at TT, IR drop
     - 112.8 mW, 1.63 % VDD and 1.48 % VSS
   * - synthesized cells, routed cells
     - 76,271 logic cells in the sign-off count (76,410 in synthesis), 96,908 placed
   * - die area, utilization
     - 34,164 um2, 62.8 % (logic cells and macros over the core)
   * - clock skew (sign-off), SLVT share
     - 22.0 ps, 6.0 %
   * - coverage, mutants
     - 100 % lines and branches, 30 of 30 and 20 of 20

Latency figures
---------------

Both latencies come from the bench's latency run. The bench fails the run
if a write reaches the TX pins other than 6 cycles after its grant, or if
an uncontended line takes more than 8 cycles.

.. list-table::
   :header-rows: 1

   * - Where
     - Netlist
     - Write latency (cycles)
     - Read latency, worst line (cycles)
   * - sign-off bench
     - RTL
     - 6
     - 8
   * - sign-off gatesim, four starting states each
     - synthesized netlist
     - 6
     - 8
   * - sign-off gatesim, four starting states each
     - final netlist
     - 6
     - 8
   * - ``make bench-sim`` (project simulator), CI run of 7580d43
     - RTL
     - 6
     - 8
   * - ``make bench-sim-netlist`` (project simulator), release-1
     - final netlist
     - 6
     - 8

The first three rows are of release-1. The CI run of the same commit
(``.ci/run`` in a fresh clone, 20 minutes) passed.

Own checks in the same run
--------------------------

::

    XCHECK PASS: no control output is unknown after the resets
    SLVT PASS: 6.0% of the cells are SLVT, at most 25%
    SCAN PASS 24 chains, 24083 flops, 1116 shift cycles
    BENCH SIM PASS test=latency (1 s, exit 0) write_latency_cycles 6 read_latency_max_cycles 8
    BENCH SIM PASS test=workload (2 s, exit 0) read_lines_per_cycle 1.000
    flow gate: PASS
    floorplan check: PASS (0 failures)
    EQUIV PASS: build/flow/fill.odb
    standalone SDC check fails on tests/cases/handoff_sources.sdc, as it must (and two more)
    CLOCK PASS: every group within 60.0 ps of skew and 380.0 ps of insertion
    LANE PASS: every lane meets its window
    INSERTION PASS: 7 groups measured
    port insertion check fails on fabric core_clk fabric_* rx_a core_clk rx_a_*, as it must
    PATHS PASS: every class has a constrained setup path
    SCAN ENABLE PASS
    MODEL CHECK PASS at SS: every difference above 5 ps is explained
    MODEL CHECK PASS at FF: every difference above 5 ps is explained
    model check fails on a model with shift-setup fab_wdata_valid, as it must (and four more)

Lane margins, clock arrival at the port registers and the scan enable's
latest arrival are in *Kirkwall-SIL lane summary* and *Kirkwall-SIL
integration notes*, and equal those of signoff-5. The worst paths by
class equal the tables of *Sign-off of the final commit from a clean
checkout*.

Timing models against flat timing, on the sign-off run's SPEF (slack of
the model less flat slack, worst port of each group):

::

    group      check   SS       FF
    command    any     -0.9     -0.6
    fabric     any     -1.0     -0.5
    lane       setup   +0.1     +0.0    (RX)
    lane       max     -32.6    -19.9   (TX, explained: common clock path)
    register   hold    -18.2    -8.5    (reg_wdata[0], explained)
    register   setup   -6.0     -2.9    (explained at SS)

Not checked in this run
-----------------------

- TT is not compared in the timing model check, and the shift mode has
  no timing model.
- No power or IR figure rests on more than the SRAM's typical view.
- The mirrored orientations of the block were not laid out.
