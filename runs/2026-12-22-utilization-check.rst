=========================================
Slice starting utilization check restored
=========================================

Cause
=====

Since the outline was frozen, the own target check reported the slice's
starting utilization with no bar, so it passed whatever the figure was. The
specification's target is 53% of the slice's rows, and the frozen outline
does not change it.

Fix
===

The check passes only at 53% times (1 + one site width over the rows'
width). That is the step that sizing the outline in whole sites allows, and
it gives 53.02% on the frozen outline (the *Salon-VOQ specification*,
section Outline at RTL freeze). The miss is listed in the pending list with
its figure.

The check was run alone on the routed slice of commit 0093ed5, built with
``make THREADS=4`` in this checkout. It fails, as it must on that design:

.. code-block:: text

    targets: slice_outline_um             131.328x103.680   131.328x103.680          pass
    targets: slice_utilization_pct             55.93   at most 53.02            FAIL
    targets: synthesized area 7535.5 um2, 7144.3 um2 at the bound
    targets: placed utilization 64.8% (8725 of 13474 um2)

=================================  ================  =================
Slice utilization check            Before            After
=================================  ================  =================
bar                                none (reported)   at most 53.02%
figure on the 0093ed5 layouts      55.93%, pass      55.93%, FAIL
=================================  ================  =================

Not done
========

No area has been recovered yet. The slice's synthesized cells and SRAMs must
come down by about 391 um² (7,535.5 to 7,144.3 um², as the check counts
them) inside the frozen outline. The area report by unit and by cell class
that is to guide that work has not been made. The whole ``make
own-checks`` and ``make signoff`` were not run after this change.
