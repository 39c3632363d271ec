=====================================
A1 ECO on A0's final database
=====================================

``make a1 a1-synth a1-count a1-layers a1-equivalence`` ran the ECO stage of
commit dc4af76 on A0's layout built from commit a3dbe2c (the 4:3 outline
with the clock trunk), and ``signoff run signoff/turmeric_idr_a1.toml`` ran
the groups ``design,bench``, ``logic`` and ``timing`` on the result. The
first versions of the stage were tried on A0's signed-off layout
(``signoff_pass``, be08b95) and are recorded here as well.

The stage itself takes about 25 s: the edits, an incremental global route
and a detailed route of the touched nets.

Cause and fix
=============

On the signed-off layout, one inverter of ``rc_dropout`` drove all 24 ANDs
of change A. It was a NAND2 spare with both inputs joined, and it drove
29.5 fF at 458.6 ps of slew at the slow corner, which left the read channel
with +61.2 ps of setup slack::

  24   29.5  458.6  212.4 1029.2 ^ spare_30_0/Y (NAND2x1_ASAP7_75t_R)
   1    6.5  108.7  169.5 1198.7 ^ spare_39_6/Y (AO22x1_ASAP7_75t_R)
                             61.2   slack (MET)

Three inverters, each for the eight ANDs nearest in height, brought the
read-channel inputs back to +187.7 ps.

On the 4:3 outline the first routing pass left 95 violations, 72 of them
M6 shorts, and the router moved 306 nets that the change did not touch
before it reached zero (435 nets rerouted in the sign-off's ``frozen``
figures). Two kinds of wire crossed the SRAM columns, where M6 is the only
horizontal layer: ANDs taken from a spare group east of the east input
column, and the EDGE logic, whose flop had been taken beside the ``STATUS``
bits in the input channel while its event comes from the survivor channel.
The stage now takes a spare with an SRAM between it and its logic only when
no other is free, and takes the EDGE flop among the bus registers that feed
it, so that only the event crosses the survivor SRAMs. The first pass then
left 20 violations and the router moved 11 untouched nets, none of them a
clock net.

Sign-off's ``electrical`` then failed on that event wire::

  fail slew/func/SS: 2 pins over; worst spare_31_2/A 0.3349 ns (at most 0.32), spare_19_4/Y 0.329 ns (at most 0.32)

The AOI21x1 that computes the event drove the 110 um wire itself. A spare
buffer beside it now takes the wire, which brings change B to 28 spares.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (a3dbe2c)
     - A1
   * - setup slack, slow corner
     - +59.4 ps
     - +59.4 ps
   * - hold slack, fast corner
     - +23.8 ps
     - +23.7 ps
   * - read-channel inputs, setup at SS / hold at FF
     -
     - +130.8 / +27.5 ps
   * - ``EDGE`` flop D, setup at SS / hold at FF
     -
     - +383.0 / +68.2 ps
   * - ``STATUS`` read of ``EDGE``, setup at SS / hold at FF
     -
     - +252.8 / +109.8 ps
   * - spare cells, change A / change B
     -
     - 27 / 28 of 30
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 142 (131 touched by the change)
   * - router violations
     -
     - 0

The flow's figures are those of its own extraction. A0's come from the
final stage of the same build.

Sign-off
========

``design``, ``bench`` (the 12 runs of the A1 bench, ``eco/tb.patch`` as
committed in 77beb61, on the patched RTL: 1,000 steps per kcycle), ``size``, ``structure``, ``crossings``, ``equiv``, ``rtl`` and the whole timing
group (``slack``, ``corners``, ``parasitics``, ``electrical``, ``clocks``,
``sdc``, ``constrained``, ``exceptions``) passed, with setup +74.6 ps at
SS and hold +21.3 ps at FF in both modes::

  pass setup/func/SS: 0.074628 ns (at least 0), u_bmu.step_normal[7]$_DFF_P_/QN to u_acs.g_state[2].u_slice.metric[5]$_DFF_P_/D
  pass hold/func/FF: 0.021349 ns (at least 0), scan_in[11] to u_ring.u_registers.cfg_weak_count[0]$_SDFFE_PP1P_/SI


``rtl`` proved 375 outputs, 7,196 register next states and 1,412 SRAM inputs
equal to the patched RTL. ``frozen`` passed placement, base layers, clock
tree, pins, pin order, outline and ports, and failed ``layer/M1``::

  fail layer/M1: 124 changes: _01947_ (VIA12 new at 54.891 52.263), _03318_ (VIA12 new at 72.225 72.477), ...

Each of these is a V1 via onto a rewired spare pin, which the command counts
by net. ``make a1-layers`` found every layer at M1 and below unchanged::

  layer_compare: PASS, 144778 placed cells and 21 frozen layers equal

Not run or not passed
=====================

- ``make a1-equivalence``: the equivalence checker ends undecided (exit 2).
  Run ``a1_equivalence`` found the cause (registers that the resynthesis
  names differently, and ``EDGE`` in a spare flop) and proved the netlist
  with renamed hints.
  On the signed-off layout it did the same in modes replace and settled,
  with the reset named, with the synthesized patched RTL as the golden, and
  with the EDGE flop renamed as in the RTL; a netlist with change A alone
  was proved equal.
- Coverage, mutants, gate simulation, the layout group, DRC and LVS were
  not run on A1, and no whole sign-off run was made.
