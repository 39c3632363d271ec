========================================
Hold and area recovery: the trial passes
========================================

Seven passes of the layout from the tree to the final stage (rows
``recovery_p1`` to ``recovery_p7`` of ``runs.csv``), on the working
tree of commit 43fe54e before the changes were committed (8600048 holds the
seventh). Each was judged at the tree and global-route stages from the
repairs' counts and the clock figures, and the candidates that got that far
by the sign-off command's ``slack``, ``clocks``, ``electrical``,
``placement`` and ``power`` checks, each run with its own output folder,
and by A1 cut on them with the unchanged ECO stage and timed at FF. The
first pass ran on an earlier machine, whose build folder and output were
lost when it was replaced; its figures are those that were noted while it
ran, and the later passes do not rest on them except for the margin.

Hold buffers are counted by ``scripts/hold_buffers.py`` from the repairs'
records (the first pass recorded only the hold repair's cells, so its count
is the final netlist's cells named by the hold repair). "Loss" is the
repair's estimate after global routing less sign-off's extracted hold slack
at FF (``scripts/hold_correlation.py``).

.. list-table::
   :header-rows: 1
   :widths: 8 30 20 42

   * - pass
     - change
     - hold buffers
     - outcome
   * - 1
     - margin 15 ps; leaf order with one lockup latch; each SRAM clock
       buffer hung on its tap's net
     - about 2,025 (1,322 at the tree and 28 on the global routes recorded,
       with the setup repair's hold cells unrecorded)
     - sign-off slack passed, hold +12.3 ps at FF; setup +58.0 ps at SS in
       the flow; 912 spares, 2.2% of 41,491 instances. Clock slew up to
       96 ps at TT on the SRAM clock buffers' inputs: rejected. Loss over
       16,094 endpoints: at most 9.7 ps where the estimate was below 40 ps
       (``u_surv.stage_bits[71]/D``), 32.6 ps on SRAM data inputs estimated
       above 124 ps, which kept their slack; the margin was set to
       9.7 + 3 = 13 ps from it.
   * - 2
     - margin 13 ps; no lockup latch (a stranded leaf goes in where a
       later and an earlier leaf meet); one SRAM branch per SRAM column,
       beside the tap, each SRAM buffer on the branch or a tree net,
       whichever came nearest 40 ps ahead
     - 2,021: port 1,549, SRAM 326, across leaves 31, within 2, other 113
     - the branch of the input column drove seven SRAM buffers over 207 um
       of wire: 65.3 ps of clock slew at TT at its far pin. Rejected.
   * - 3
     - a north and a south branch per column
     - 1,721: port 1,418, SRAM 146, across 39, within 2, other 116
     - the five checks passed: ``cell_area_um2`` 6,071, ``power_mw``
       55.262, setup +94.1 ps, hold +13.0 ps, port skew 14.4 ps. The
       branches loaded the net in front of the input tap after the taps
       were balanced and made that tap 16 ps late at SS. A1 on it: hold at
       FF +21.6 ps at least on the reserve set and rerouted loads.
   * - 4
     - the taps' pads picked again once the branches stood
     - 1,819 at the tree alone
     - the pads could not take back 16 ps: taps within 8.8 ps. Rejected.
   * - 5
     - branches built before the taps are balanced, moved behind each new
       pad with their tap
     - stopped at the tree
     - the input column's SRAMs came only 19.8 to 37 ps ahead; the stage
       stops under 20 ps.
   * - 6
     - branches on the trunk net in front of the pads, beside the tap
     - 1,242: port 1,081, SRAM 26, across 34, within 3, other 98
     - SRAMs 34 to 53 ps ahead, taps within 2.3 ps; the north branch of
       the input column gave 60.8 ps of clock slew at TT at its far pin.
       Rejected.
   * - 7
     - each branch at the mean height of its SRAMs' clock pins
     - 1,413: port 1,260, SRAM 0, across 31, within 6, other 116
     - adopted. The five checks passed: ``cell_area_um2`` 6,071,
       ``power_mw`` 55.296, setup +94.9 ps at SS, hold +7.9 ps at FF in
       both modes, clock skew 29.6 ps, port skew 14.2 ps, clock slew
       41.2 ps at TT. Scan flush, four-state run, targets and clock report
       passed. A1 on it: 27 and 28 spares, 131 nets touched, hold +7.8 ps
       at FF, and at least +23.2 ps on the reserve set, the rerouted loads
       and the new spare-flop paths, none of which lost more than 0.4 ps.
       Loss: at most 6.3 ps where the estimate was below 20 ps, 12.5 ps
       between 20 and 40 ps (``u_surv.stage_bits[65]/D``, estimated
       34.6 ps, kept 22.1 ps).

The port class, the largest after recovery, is the padding that the input
ports' hold budgets ask for (``doc/interface.rst``), mostly the 289-bit
pass-through: no scan order or SRAM clock changes it, and it moves with
the clock latency at the port registers (1,081 to 1,418 between passes).

In the seventh pass, the loss of 12.5 ps at an endpoint estimated between
20 and 40 ps is close to the 13 ps margin: an endpoint that the repair
brought to the margin and that lost as much would keep +0.5 ps. The
endpoints estimated below 20 ps, which hold every endpoint that the repair
brought to the margin, lost at most 6.3 ps, and the least sign-off hold is
+7.9 ps. The margin stays as the first pass set it; the figure is listed
as open in the README.
