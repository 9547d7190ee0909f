Hand-off views and the figures on the final netlists
====================================================

``make handoff`` and ``make netlist-figures`` ran for the first time on the
routed layouts of the current sources, those of the *Slice sized by its rows*
record. Every stage key matched, so no layout stage ran again. The hand-off
build wrote 25 files into ``build/handoff`` in 34 s, the core's abstract and
views among them, and ``handoff/`` now holds both levels' LEF and Liberty.

Repeatable views
----------------

Both levels' abstracts and views were written a second time, into a separate
folder from the same databases, and every LEF, Liberty and arrival file came
out byte for byte the same. The core's views were also written once before
the slice's script became the shared one, with the same result. Sign-off's
``rebuilt`` check, run alone on each level, compared the committed views with
the built ones:

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 1 s
            pass handoff/voq_core.lef: equals build/handoff/voq_core.lef
            pass handoff/voq_core_SS.lib: 0 entries differ from build/handoff/voq_core_SS.lib

With the core's LEF height changed by hand in ``handoff/``, the same check
failed on that file alone (``fail handoff/voq_core.lef: differs from
build/handoff/voq_core.lef``).

Stand-alone constraints
-----------------------

The first version of the hand-off constraints wrote the mean arrival itself
into every port delay, measured without the port drivers. Timed against the
routed core at SS, its input paths came out about 49 ps looser than under the
sign-off constraints. Two causes added up. The clock port's BUFx4 driver,
which the chip also reads, adds about 18 ps to every arrival, and the sign-off
constraints take the reference register's late arrival (434.7 ps) for an
input's maximum delay, not its mean (404.7 ps). The arrivals are now measured
with the drivers, at the register that the sign-off procedure picks, and
written early and late.

=========================================  ============  =========  ============
Worst slack at SS (ps)                     Sign-off SDC  First try  Hand-off SDC
=========================================  ============  =========  ============
``creq_ready`` to ``u_creq_queue``, setup  6.5           55.9       7.8
``scan_en`` to ``u_regs.burst``, hold      57.1          69.4       57.5
``ring_in_data`` to its flop, hold         65.9          64.4       65.9
``scan_out[24]``, setup                    3.0           -1.1       -13.0
``creq_queue[10]``, hold                   87.3          105.0      56.9
``ring_out_data[5]``, setup                1758.4        1726.2     1727.7
=========================================  ============  =========  ============

Inputs now agree within 1.4 ps. Outputs read 16 to 31 ps tighter than under
the sign-off constraints, which also remove the clock pessimism that the
launching register shares with the reference register. ``scan_out[24]``
therefore shows -13.0 ps in the functional mode under the hand-off
constraints, a path that carries data only in scan shift. Both hand-off files
were also read in a plain timer session at FF, with no procedure of the
sign-off installation, and timed without error.

Figures on the final netlists
-----------------------------

The bench ran on the routed core with every slice instance bound to the
routed slice, the cells modelled from Liberty, the SRAM model and a random
start of every register (seed 1).

========================================  ==========  ==========  ==========
Run                                       Figure      Limit       Run time
========================================  ==========  ==========  ==========
``test=workload``, dequeues a cycle       1.0000      at least 1  6.8 s
``test=latency``, grant to dequeue        11 cycles   at most 12  7.4 s
``test=loop``, eligibility loop           5 cycles    at most 6   8.1 s
========================================  ==========  ==========  ==========

Each run ended in BENCH PASS, with the figures of the RTL runs. Building the
bench took 731 s (four jobs), and the whole target 12.5 minutes. Two planted
inputs, neither committed, made the target fail. With a slice netlist that
does not exist, the build stopped:

.. code-block:: text

    %Error: Cannot find file containing module: 'build/checks/figures_missing/no_such_slice.v'
    bench: FAIL (build)
    make: *** [scripts/checks.mk:202: netlist-figures] Error 1

With the core netlist's buffer of ``deq_queue[9]`` fed from the net of
``deq_queue[8]`` (one changed line), the bench built and every run failed
against the reference model:

.. code-block:: text

    ERROR 2173000 model: command without positive credit, cycle 1955 queue 225 bytes 2048 path 1 (credit 0 queued 0)
    workload: 44 errors
    BENCH FAIL
    bench: FAIL (3 of 3 runs: test=workload, test=latency, test=loop)

Not run
-------

The whole sign-off of either level did not run again, since no layout
changed. The hand-off parasitics are the flow's extraction, without via
resistance, and were not compared with the sign-off command's. Abutment of
cores and the spacing between them were not checked by DRC.
