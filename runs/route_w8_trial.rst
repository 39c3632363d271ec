===========================
Route of the W = 8 trial
===========================

While W = 8 was being brought in, ``make gds views`` at commit fee1ee5 ran on
the RTL as it then stood in the working tree, which synthesized to the
35,381 instances of ``synthesis_w8_trial``. We ran
``signoff run signoff/turmeric_idr.toml --only slack,electrical,clocks``
on that layout.

Findings
========

Slack and clocks passed, electrical did not::

  FAIL  electrical   12 of 13 items passed, 253 s
          fail port_buffers: 11 ports meet logic with no buffer or pad between: c1_ready, rc_valid, ring_in, ring_rst_n, rst_n and 6 more
  PASS  slack        36 of 36 items passed, 254 s
  PASS  clocks       16 of 16 items passed, 776 s
  figures: period_ns=1.111 setup_slack_ns=0.12061 hold_slack_ns=0.002355

The flow never put buffers on the ports, and the ports whose paths needed
no hold buffer met logic directly. The clock tree stage now buffers every
switching port first.

Hold held by 2.4 ps at the fast corner, on ``scan_in[0]`` to
``spare_13_8/SI``, where the flow's own extraction read 6.1 ps. Hold repair
on the global routes now aims 15 ps ahead instead of 10.

The flow's slew report at the typical corner listed the root net's far
loads over 60 ps (``clkbuf_2_0__f_clk/A`` at 70.1 ps). The root buffer,
a BUFx16f at the middle of the die, drove seven buffers over 270 um of
wire. The sign-off figure for the register clock pins was 38.0 ps, but the
trunk was at the limit. The root is now a BUFx24, and the clock trunks route
on M4 to M7.

.. list-table::
   :header-rows: 1

   * - figure
     - flow, extracted
     - sign-off
   * - setup slack, slow corner (ps)
     - +112.5
     - +120.6
   * - hold slack, fast corner (ps)
     - +6.1
     - +2.4
   * - clock slew at the typical corner (ps)
     - 70.1 at a trunk buffer input
     - 38.0 at the register pins
   * - clock skew, port skew (ps)
     -
     - 32.2, 16.2
   * - overflow, router violations
     - 18 gcell edges over the adjusted capacity (free tracks left), 0
     -

The other sign-off checks were not run on this layout.
