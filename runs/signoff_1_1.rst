==========================================
Whole sign-off of A0 and A1 at c9a5cb1
==========================================

This run brings together the ECO stage that routes only its own nets with
every other net held (``runs/a1_layers.rst``), the generated ``[frozen]``
exception of A1 (``runs/frozen_except.rst``), the changed-mask comparison,
and the hand-off views in the repository with their ``[[rebuilt]]``
entries. ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout
of commit c9a5cb1 with an empty build folder. It built A0 from synthesis to
GDS and the views, ran the A1 ECO on A0's final database, ran the project's
own checks on both layouts, and then the sign-off command on each
configuration, one at a time. It took 92 minutes.

A first start of the same run, at commit 26c12cc, was stopped during its
own checks: ``make a1-except-probe`` ran before ``make a1-sources`` in a
clean build, so the command's ``frozen`` check found no ``a1/design.json``
and the probe failed, as a check that cannot run must. c9a5cb1 makes the
probe wait for the patched sources and netlist; nothing else changed.

Results
=======

Every own check passed: the floorplan and placement checks, equivalence of
A0's placed and final netlists, scan flush, the four-state run after reset
(RTL and netlist), the layout targets and the clock report, each with its
bad input, and for A1 the spare count, the layer and mask comparisons with
their bad inputs, the exception probe, the equivalence of the final netlist
with the patched RTL (exit 0), the unit test of the ``STATUS`` register and
the same checks on the A1 layout. The pin order files of A0 and A1 are
equal, and the views that the run built equal the committed ones.

::

  SIGNOFF PASS turmeric_idr: 29 passed; not applicable: frozen, antenna, levels, faults, record
  PASS  frozen       9 of 9 items passed, 428 s
  PASS  rebuilt      8 of 8 items passed, 6 s
  SIGNOFF PASS turmeric_idr_a1: 30 passed; not applicable: antenna, levels, faults, record

The ECO stage of the run::

  eco_route: 49482 nets held with 957055 shapes, 131 nets to route on M2-M6
  [INFO DRT-0199]   Number of violations = 0.
  eco_splice: 449 V1 cuts changed on 122 of the 131 touched nets (161428 cuts in A0, 161483 in A1)
  eco_splice: the touched nets have wiring on 12 masks above M1 in A0 or A1: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
  a1/final: slow corner, worst setup slack 66.0 ps, worst hold slack 54.1 ps
  a1/final: 0 pins over the slew limit at the slow corner
  spare_count: change A: 27 spare cells, 24 receiving pins
  spare_count: change B: 28 spare cells, 1 receiving pins
  layer_compare: PASS, 144701 placed cells and 21 frozen layers equal
  mask_compare: 12 of 17 masks above M1 differ: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
  except_probe: outside: frozen layer/M1 fail 1 changes: _00001_ (wire new at 111.213 7.641)
  except_probe: listed: frozen layer/M1 pass 0 changes
  except_probe: listed: make a1-layers failed: layer_compare: FAIL layer 19/0 differs in 2 places, first at (47.826, 74.286) (47.718, 74.286)

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_final_a0 (1ed205f)
     - signoff_1_1_a0
     - signoff_final_a1 (1ed205f)
     - signoff_1_1_a1
   * - setup slack, func at SS (ps)
     - +77.5
     - +77.5
     - +77.5
     - +77.5
   * - hold slack at FF (ps)
     - +20.9
     - +20.9
     - +20.9
     - +20.9
   * - clock skew, port skew (ps)
     - 25.2, 8.4
     - 25.2, 8.4
     - 25.3, 8.3
     - 25.9, 8.1
   * - clock slew at TT (ps)
     - 35.5
     - 35.5
     - 35.5
     - 35.5
   * - static IR drop (goal 2.5%)
     - 1.75%
     - 1.75%
     - 1.75%
     - 1.75%
   * - power (mW)
     - 55.5
     - 55.5
     - 55.5
     - 55.5
   * - wire length (um)
     - 422,301
     - 422,301
     - 425,085
     - 425,065
   * - placed cells without fill
     - 47,946
     - 47,946
     - 47,946
     - 47,946
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells added, removed, resized, moved; nets rerouted
     -
     -
     - 0, 0, 0, 0; 222
     - 0, 0, 0, 0; 131

A0's figures equal those of ``signoff_final_a0``: its layout is the same
to the byte (the final DEF of both builds has the same MD5 sum), and so are
its views. A1's setup slack moved from 77.456 to 77.548 ps and its clock
skew from 25.3 to 25.9 ps, since the ECO's nets now route on M2 to M6 and
no neighbour moves; the worst paths stay A0's own. A1 now has its
``frozen`` check passing, and both runs judge ``rebuilt``, which is why
each counts one more passed check than in ``signoff_final``.

The sections below come from the A0 run's output folder and its layout,
written by ``scripts/run_record.py``, and then the same for A1. The ECO
globally routes only its own nets in its scratch session, so A1's
congestion summary is A0's global route.

.. include:: excerpts/signoff_1_1_a0.rst

.. include:: excerpts/signoff_1_1_a1.rst

Not run
=======

Neither run judged the SRAMs' insides (black boxes with only typical
timing, so their paths are estimates), and the DRC deck ran on the windows
that the command chooses. The command's gate simulation of A1 ran on the
synthesized patched RTL, not on the ECO's netlist.

Note of 2026-12-22: the last sentence is not borne out. The command's help
says that its gate simulation runs on ``files.synth`` and on the final
netlist, and the A1 runs of release 1.2 and 1.3 whose ``gatesim`` logs were
read ran the bench on both (``doc/eco.rst``, "Simulation of the
netlists"). The logs of ``signoff_1_1_a1`` were no longer at hand, so what
that run simulated was not read.
