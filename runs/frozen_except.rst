=========================================
What the frozen exception matches
=========================================

Runs of the sign-off command's ``frozen`` check alone, each with its own
output folder, to find how ``[frozen] except`` acts on the item
``layer/M1`` of A1's configuration.

On the layout of release 1.0
============================

The A1 layout of run ``signoff_final_a1`` (commit 1ed205f), whose
``layer/M1`` item failed with 121 changes. A copy of the A1 configuration
listed the 131 nets that the ECO touched (``a1/final/touched_nets.txt``)
under ``except``, and ``signoff run COPY --only frozen --out
build/probe/frozen_except`` gave::

  FAIL  frozen       8 of 9 items passed, 185 s
          pass layer/M1: 0 changes
          fail listed: 10 frozen.except names that match no change: _03319_, _03320_, _03321_, _03322_, _04478_ and 5 more
          note: layer/M1: frozen.except allows 121 changes

So ``except`` matches a change by the net name that the failure prints,
and a name that matches no change fails the item ``listed``. Each of the
131 touched nets had V1 cuts that differed from A0's, but the command named
only 121 of them: the other 10 gained cuts only at places where a spare's
tie-low net had a cut in A0, and the command names such a change by A0's
net (``spare_24_low``, say), which was listed as well. A cut at a new place
is named by its A1 net. ``flow/eco_splice.py`` names the changed cuts the
same way, place by place, so that the list holds exactly the nets that the
failure would print.

Planted M1 wires
================

``make a1-except-probe`` (``tests/eco/except_probe.sh``) on the held-net
A1 layout of run ``signoff_1_1``, with the generated list of 122 nets:

::

  except_probe: outside the list: M1 wire on _00001_ from (111.213, 7.641) um, 0.27 um long
  except_probe: listed: M1 wire on _03318_ from (47.709, 74.295) um, 0.27 um long
  except_probe: outside: frozen layer/M1 fail 1 changes: _00001_ (wire new at 111.213 7.641)
  except_probe: listed: frozen layer/M1 pass 0 changes
  except_probe: listed: make a1-layers failed: layer_compare: FAIL layer 19/0 differs in 2 places, first at (47.826, 74.286) (47.718, 74.286)

An M1 wire on a net outside the list fails ``layer/M1``. The same wire on a
listed net passes it, since the exception is taken by net name and covers
the net's M1 wires as well as its V1 cuts; ``make a1-layers`` fails on the
copy's GDS, and it runs in ``make signoff`` for that reason.

The probe fails on a bad input: with ``except`` widened by ``"*"`` in a
copy of the configuration (``build/probe/wide_except.toml``), it ended with
exit 1 and::

  except_probe: outside: frozen layer/M1 pass 0 changes
  except_probe: FAIL the frozen check did not fail on the M1 wire of _00001_, outside the list
