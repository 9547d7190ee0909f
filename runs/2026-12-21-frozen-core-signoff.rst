Sign-off of the frozen core
===========================

The core was rebuilt against the frozen slice (RTL of commit 9a14f51, layout
scripts of commit 358595e) and signed off whole with ``--record``
(configuration of commit 3e1722e, eight cores). The checks below had ended
when this record was written; drc, mutants, faults, levels, goals and record
were still running, so their outcome is not in this record.

.. code-block:: text

    PASS  slack        39 of 39 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  electrical   slew/func/SS: 3 pins over; worst u_slice_ne/test_mode 0.4789 ns (at most 0.3197)
    FAIL  gatesim      fails from seed1, seed2: Assertion failed in voq_tb.dut.u_u_slice_ne.u_request_gen.no_excess

The test-mode net is held constant by the constraints, so the electrical
repair never saw its slew; the repair now lifts the case analysis around
that net (commit 7cfb114, not rerun). At the core the slices are simulated
as their RTL, and from a random start their assertions fire before the
slice's reset flop is known, because ``disable iff (reset !== 1'b0)`` does
not hold while that flop starts at 0. The assertions need arming by a reset
that has been seen; that is an RTL change after the freeze, with this run as
its reason, and is left for the next round.

The register-level proof now passes at the core, where it had never started
before bank and row became bit fields.
