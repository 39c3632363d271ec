=====================================
Equivalence of A1's ECO netlist
=====================================

``make a1-equivalence``, ``make equivalence`` and ``make equivalence-final``
ran at commit 1eb24be in one build folder. Make rebuilt A0's layout there
from the committed scripts (the clock tree of ``clock_trunk_final``, setup
+66.1 ps at the slow corner and hold +23.1 ps at the fast one in the flow's
final timing), ran the ECO stage on it (55 spares, 131 nets touched, 0 router
violations, ``EDGE`` in ``spare_24_8``) and then the three checks. Each
search took under 20 s of the checker's 1,800 s budget, in about 1.3 GB.

Cause and fix
=============

In run ``a1_eco`` the equivalence checker ended undecided on A1's netlist
(exit 2, no relation between the registers found). It was guided by A0's
synthesis stages, which know no ``EDGE``. We first swapped in the stages of
the patched RTL's own synthesis, and on the same netlist the search again
ended with exit 2 after 170 s. Its log showed the reason: the step from the
last stage to the netlist refuted the data inputs of the input buffer's
stage registers (``u_ibuf.g_track[0].stage_data`` and its neighbours), all
of which read ``port_soft``. The resynthesis had named 24 ``port_soft``
registers ``$_SDFF_PP0_`` (the dropout clears their confidence bits), where
the ECO netlist keeps A0's ``$_DFF_P_``, and ``u_ring.u_frame.line[0]`` the
other way round, so these 25 registers and ``EDGE`` found no partner.

Renaming the ``EDGE`` spare alone, in a copy of the netlist, still ended
with exit 2 (198 s). A copy with all 26 registers renamed to the
resynthesis's names was proved, and so was the netlist itself once the
patched RTL's stages named each register by its instance in the ECO's
netlist (20 s each). The renaming now lives in make: the ECO stage lists the
registers that it adds in ``a1/final/registers.txt``, and the equivalence
rule takes every other name from A0's stages.

Results
=======

.. list-table::
   :header-rows: 1

   * - netlist
     - hints
     - result
     - search time
   * - A1 (run ``a1_eco``'s layout)
     - A0's stages
     - undecided (exit 2)
     - 165 s
   * - A1 (run ``a1_eco``'s layout)
     - patched RTL's stages
     - undecided (exit 2)
     - 170 s
   * - A1 (run ``a1_eco``'s layout)
     - patched RTL's stages, renamed
     - equivalent (exit 0)
     - 20 s
   * - A1 (this run)
     - patched RTL's stages, renamed
     - equivalent (exit 0)
     - 16 s
   * - A0 placed (this run)
     - A0's stages
     - equivalent (exit 0)
     - 16 s
   * - A0 final (this run)
     - A0's stages
     - equivalent (exit 0)
     - 14 s

Every pass carries the same claim: mode replace with registers free,
``scan_en`` held at 0, the golden's power-up state free, no search for
glitches on clocks and resets, the twelve SRAMs compared at their pins, and
only fill, decap and tap cells dropped from the netlist (6,304 in the placed
netlist, 96,743 in the final ones).

Faults put in
=============

Two copies of this run's A1 netlist, with one fault each, under the same
job and hints:

.. list-table::
   :header-rows: 1

   * - fault
     - result
     - search time
   * - the change-A AND of soft bit 16 (``spare_15_1``) reads the buffered
       ``rc_dropout`` instead of its inverse
     - not equivalent (exit 1), at the SRAM write data bit 16 of track 0 in
       frame 8
     - 109 s
   * - the ``EDGE`` flop's D on ``a1_edge_not_next``, the inverse of its
       next state
     - not equivalent (exit 1), at ``ring_out`` in frame 642
     - 172 s

Not checked
===========

- The check compares functional mode only. Scan shift on A1's netlist was
  not simulated in this run.
- A stronger claim (registers paired one to one) was not tried, on A0 or
  on A1.
- The rebuilt A0 layout of this run was not put through the sign-off
  command.
