====
Runs
====

Every run that decided something, failed ones included, has a row in
``runs.csv`` and a short record beside it, named after the row. A figure
elsewhere in the documents names the row that it comes from. Rows that
share a prefix share its record: ``signoff_1_3_*`` stand in
``signoff_1_3.rst``, and ``signoff_1_3b_*``, ``release_1_3b_*``,
``bench_seeds`` and ``bench_seeds_stall`` (release 1.3's stall test, seed
runs and sign-off) in ``signoff_1_3b.rst``. Release 1.4's trial layouts
(T1 to T17) and its trial sign-offs ``trial_1_4a`` to ``trial_1_4d`` stand
in ``release_1_4.rst``, and ``signoff_1_4_*`` and ``frozen_probe`` in
``signoff_1_4.rst``. Release 1.5's reason (``power_1_4``), its trial
layouts and its trial sign-offs ``trial_1_5*`` stand in
``release_1_5.rst``, and ``signoff_1_5_*`` and ``release_1_5_*`` in
``signoff_1_5.rst``. The repair of the ring handshake across a core reset
and of the input buffer's release (``repair_*``, ``bench_seeds_repair`` and
``signoff_repair_*``) stands in ``repair.rst``.

The table
=========

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``run``
     - name of the row, and of its record (``NAME.rst``) where the run has one
   * - ``commit``
     - the commit whose files the run was made from
   * - ``stage``
     - last stage reached: synthesis, floorplan, place, cts, grt (global
       routing), route, final
   * - ``drift_max``
     - ``DRIFT_MAX`` of the run
   * - ``instances``
     - all instances of the netlist, the twelve SRAMs included
   * - ``logic_cells``
     - instances other than buffers, tie cells and SRAMs, as the sign-off
       command counts them (its figure ``logic_cells``)
   * - ``registers``
     - flip-flops
   * - ``cell_area_um2``, ``macro_area_um2``
     - standard-cell and SRAM area from Liberty
   * - ``wns_ps``, ``tns_ps``
     - worst and total negative setup slack of ``clk`` at the slow corner,
       from the stage's own timing; the record says which estimate it is
   * - ``hold_ps``
     - worst hold slack, once a stage times hold
   * - ``overflow``, ``drc``
     - global-routing overflow and router DRC count, once routed
   * - ``result``
     - what the run showed, in a few words

An empty field was not measured by that run. In a layout row, ``instances``
counts the final DEF's components without fill, decap and tap cells,
``registers`` its flip-flops with the spare ones, the areas come from the
LEF outlines, ``overflow`` is the tracks over the global router's adjusted
capacity, and the slacks are those of the last stage reached (placement
estimates before routing, extracted parasitics after), with hold at the
fast corner.

Making a row
============

A synthesis row comes from ``make synth`` on a clean checkout of its
commit. Cells, registers and area are read from
``build/turmeric_idr/synth/cells.txt`` and ``results.txt``; ``logic_cells``
from ``signoff run signoff/turmeric_idr.toml --only size``. The setup slack
of a synthesis row is the synthesis tool's estimate of the laid-out design
(wires, clock tree and port buffers), since the plain report of the netlist
leaves high-fanout nets unbuffered.

``signoff.csv`` is written by ``signoff run --record`` on each
configuration and holds the figures of the last recorded whole runs of A0
and A1 at each grade (``signoff_1_3_a0``, ``signoff_1_3_a1``,
``signoff_1_3_1ghz`` and ``signoff_1_3_1ghz_a1``, by ``make signoff
SIGNOFF_FLAGS=--record``; ``signoff_1_3b`` recorded them again, unchanged),
which the sign-off command's record check compares later runs with.

Whole sign-off records
======================

The record of a whole sign-off run ends with excerpts of the run's output
folder and of the layout build that it judged: the five worst setup paths
at SS in func, the five worst hold paths at FF in each mode, the global
router's congestion summary and a picture of the layout. ``make run-record
RUN=NAME SIGNOFF_OUT=build/signoff/turmeric_idr BUILD=LAYOUT_BUILD`` writes
them to ``excerpts/NAME.rst`` and ``excerpts/NAME.png`` with
``scripts/run_record.py``, and the record includes that file. The script
stops on a missing report, an unread line, or a DEF that differs from the
one the run read, so it must run before the next sign-off run empties the
folder. ``make run-record-bad SIGNOFF_OUT=... BUILD=...`` shows it failing
on copies of those inputs with one fault each.

The rest of a record is written from the run's logs. Lines taken from
make's output keep what the project's scripts printed and leave out the
command lines that make echoed: a record names the make target and the
step (synthesis, the layout tool, the simulator, the equivalence checker),
gives paths from the checkout or the build folder, and cites a tool's own
lines from ``tools/logs/``. ``make records-check``, one of the CI steps,
fails on any file outside ``tools/`` that names one of the four tools or
holds an absolute path of the build machine, and on a kit path in a record.
