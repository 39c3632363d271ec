============================
Synthesis at W = 7 and W = 8
============================

At commit 9b17d8c the survivor word stores only the weak and zero flags of
each step's oldest window position, with the full flags of the last step,
and the traceback rebuilds the rest. The word then takes 214 of 256 bits at
W = 7 and 242 at W = 8, so W = 8 elaborates, which it did not at the first
synthesis (``first_synthesis``). Both values were synthesized with
``make synth``, W = 8 on a copy of the RTL with only ``DRIFT_MAX`` changed,
and counted with ``signoff run ... --only size``.

.. list-table::
   :header-rows: 1

   * - run
     - W
     - instances
     - logic cells
     - flip-flops
     - standard-cell area (um2)
     - slack estimate (ps)
   * - ``first_synthesis`` (3766349)
     - 7
     - 33,569
     - 33,539
     - 7,098
     - 4,759.5
     - +2
   * - ``synthesis_w8`` (9b17d8c)
     - 7
     - 33,329
     - 33,299
     - 7,044
     - 4,733.5
     - +2
   * - ``synthesis_w8_trial`` (9b17d8c)
     - 8
     - 35,381
     - 35,351
     - 7,216
     - 4,979.5
     - +2

Between the two commits the count at W = 7 fell by 240 instances, 54 of
them flops. W = 8 adds 2,052 instances, in line with the 2,200 a step
seen from W = 5 to 7. W = 8 is the value nearest the planned 48,000
instances, and is still 26% under it. The latest estimated path at W = 8 runs
from ``u_bmu.step_delete[0]`` into the ACS metric register of state 31.

The W = 8 netlist was neither placed nor checked for equivalence, and hold is
not timed by synthesis.
