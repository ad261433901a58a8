Trial change in metal alone
===========================

The stage for changes in metal alone was tried on the stripe with a change that keeps the
function: two spare inverters of cluster 12 put in series on net ``_23848_``, between the
AND2 ``_56779_`` and the full adder ``_56783_``. At the adder's input that net had 350 ps of
setup slack and 61 ps of hold slack at the base. The change file is
``flow/changes/nae_stripe.trial.txt``, and the base is the stripe layout of the run record
on spare cells and the closure with them (commit ``1949331``).

.. code-block:: text

   make eco ECO_LEVEL=nae_stripe ECO_NAME=trial
   ECO: 8 changes on 4 nets: _23848_ eco_trial_0 eco_trial_1 spare_12_lo
   ECO ROUTE: 0 wiring faults, 0 router markers, 0 unrouted nets

The stage took under two minutes with the views. Only the four touched nets differ from
the base's routed DEF, and two nets are new. The first form of the stage refused to lift a
spare's input, since the database will not rewire a kept cell or net; each spare and tie
net is now released for its own change and kept again after it.

Sign-off
--------

The configuration ``signoff/nae_stripe-trial.toml`` is the stripe's with the changed layout's
files and a ``[frozen]`` entry that names the base's routed DEF and keeps its base layers,
pins and outline. A first partial run held M1 as a base layer too and failed with four new
V1 vias, one on each touched net, where the new wires reach the cells' M1 pins. Every pin
of the kit is on M1, so a change in metal alone must add vias there, and the base layers are
the cells with their fill, with no routing layer held.

=================== ===========
Figure (frozen)     Value
=================== ===========
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       4
=================== ===========

The whole sign-off run of the changed stripe, ``signoff run signoff/nae_stripe-trial.toml
--record`` with its own folder (``build/signoff/nae_stripe-trial``), took 42 minutes beside
the top's run and ended in ``SIGNOFF PASS nae_stripe-trial: 29 passed``, with ``frozen``,
``equiv``, ``rtl``, ``lvs`` and ``drc`` among them. Setup is +14.6 ps and hold +8.6 ps, as
on the base: the inverters sit on a path with 350 ps of setup slack, and the worst paths
are elsewhere. Its figures are the rows ``nae_stripe-trial`` of ``runs/signoff.csv``.

The stage's own timing report, made from the saved database in a session of its own, reads
hold into the line-buffer macros 26.7 ps short at FF, and the base reads the same in such a
session, where the routing stage and the sign-off read +8.8 ps and +8.6 ps on the same
layout. We have not found the cause; the stage's report is not used to judge a change, the
sign-off is.

The trial layout is not a release. The released configurations are unchanged.
