===========
Salon-VOQ
===========

Salon-VOQ is the ingress VOQ credit scheduler of one switch core. It serves
2,048 virtual output queues at one dequeue command a cycle, at 900 MHz in ASAP7,
and is built as the top level ``voq_core`` with four hardened ``voq_slice``
partitions.

=========================  ==============================================================
Document                   Contents
=========================  ==============================================================
`Specification`_           units, table pipeline, latency, floorplan, clocking, power,
                           scan, timing targets, slice port budgets, model findings and
                           test plan
`Interface`_               ports, transfers, register ring, registers, resets, and the
                           outcome wherever requests meet
`Design review`_           findings of the plan's reviews, fixes and their tests
`Protocol models`_         the ring access and table-pipeline models, run by
                           ``make model``
`Integration notes`_       hand-off views, clocks, resets, modes, port budgets and power
                           connection for the chip's top
=========================  ==============================================================

.. _Specification: specification.html
.. _Interface: interface.html
.. _Design review: design_review.html
.. _Protocol models: models.html
.. _Integration notes: integration.html
