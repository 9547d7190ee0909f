=====================
Slice area recovery
=====================

Cause
=====

The slice's rows started at 55.93% against the specification's 53% (at most
53.02% on the frozen outline). The area report of the synthesized slice
(``make area-report``, netlist of commit 48270ae) shows where the 7,535.5 um²
lie. Each logic cell counts in the unit of the first register that it feeds.

.. code-block:: text

    unit                               cells  area um2 registers     gates inverters   buffers    adders     logic     SRAMs
    gen_bank[*].u_controller           25034    2787.7     465.0       6.3     291.9      27.4     242.3    1754.9       0.0
    gen_bank[*].u_sram                  1130    1253.9       0.0       0.0       9.9       0.7      41.9      77.8    1123.6
    u_request_gen.u_pending             3823     449.4     149.3       2.1      37.6       2.8       0.0     257.5       0.0
    u_select.u_eligible_fabric          2728     344.2     149.3       2.1      22.4       2.7       0.0     167.6       0.0
    u_select.u_in_flight                2346     323.8     149.3       2.1      24.0       0.3       0.0     148.1       0.0
    ...
    total                              51037    7535.5    1978.3      30.4     486.3      43.8     401.8    3471.3    1123.6

Registers (1,978 um²) and SRAMs (1,124 um²) were left as they are. Synthesis
keeps every register under its name and in its polarity, and the RTL was not
searched for bits without a function, since the change would not be small
enough to verify in this round. The rest, 4,433 um² of logic, inverters, buffers and adders, was
mapped at medium effort for speed from the LVT cells at and above x1 drive,
although the routed slice had 32.4 ps of setup margin at SS. Of the 9,895
single inverters, 4,831 are driven by a flop's QN and give the logic its Q.
A netlist check found 3,576 flops whose data input feeds the flop's own
output back through a hold multiplexer.

Attempts
========

Each attempt changed only the slice's synthesis settings and was taken
through placement and the clock tree, then routed, in a build folder of its
own. Figures are the flow's own reports (SS setup and FF hold after the tree
and after routing, design area with repair and tree) and the target check's
synthesized area.

==============================  ==========  ==========  =============  ==============  ========  ====
Slice build                     Synth area  Start util  After tree     Routed          Area      DRC
==============================  ==========  ==========  =============  ==============  ========  ====
48270ae, medium effort          7,535.5     55.93%      +28.2 / +8.0   +25.5 / +12.0   8,771     0
1: area goal, maximum effort    7,197.3     53.42%      +21.1 / +8.0   +32.7 / +12.0   8,451     0
2: fractional drives, high      6,633.4     49.23%      +23.3 / +8.0   +42.6 / +11.9   8,378     0
==============================  ==========  ==========  =============  ==============  ========  ====

* Clock gates inferred by synthesis would replace the hold multiplexers. At
  medium effort synthesis placed 166 gates on 868 bits and left the other
  2,724 bits in sets too small to pay, for 39 um² less. With the area goal at
  high effort it gave nothing, so it was not taken further.
* Attempt 1 asks synthesis for area at its longest search. It saved 338 um²
  but stayed 53 um² above the bound. Four tries of it from other seeds gave
  7,165.8 um² (53.18%) in 19 minutes of synthesis, and were not taken to
  layout.
* Attempt 2 lets the slice's synthesis use the kit's narrow and fractional
  drive strengths, which the flow had barred at every step. It maps 35,723
  of 49,852 cells to them, mostly off the critical paths, and saves 902 um².
  Layout repair still adds none of them and upsized where timing needed it,
  so the layout grew by 26% from synthesis (16% before), yet the routed
  slice is 393 um² smaller than before, with more setup margin and no
  routing violation.

Attempt 2 was kept. The core's synthesis is unchanged.

Results
=======

The target check on the routed slice of this configuration (``make
own-checks CHECK_STAGE=6_final``, run before the slice's sign-off, so flat
timing and the checks that read it could not run there):

.. code-block:: text

    targets: slvt_share_pct                     15.8   at most 35               pass
    targets: slice_utilization_pct             49.23   at most 53.02            pass
    targets: synthesized area 6633.4 um2, 7144.3 um2 at the bound
    targets: placed utilization 61.8% (8332 of 13474 um2)

The slice's sign-off without the function, project and lock groups
(``signoff run signoff/voq_slice.toml --only size,equiv,rtl,...,gatesim``)
passed every check that it ran, DRC, LVS, equivalence and the gate-level
bench included:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 164 s
    PASS  slack        36 of 36 items passed, 758 s
    PASS  drc          3 of 3 items passed, 1264 s
    PASS  gatesim      24 of 24 items passed, 1291 s
    SIGNOFF PARTIAL voq_slice (not signed off): 22 passed; not applicable: antenna; ...

=================================  ====================  ===================
Slice sign-off                     Clean run of dfb7701  This configuration
=================================  ====================  ===================
synthesized area, start util       7,535.5 um², 55.93%   6,633.4 um², 49.23%
setup at SS                        +32.4 ps              +48.1 ps
hold at SS / TT / FF               +30.3 / +18.6 /       +22.5 / +19.2 /
                                   +11.3 ps              +11.8 ps
SLVT share of the slice            10.4%                 15.8%
power on the workload              41.2 mW               41.3 mW
=================================  ====================  ===================

The utilization miss leaves the pending list. The core was rebuilt on the new
slice views with no change of its own and routed at +41.3 ps setup at SS in
the flow's report. The whole sign-off of both levels, flat timing and the
release runs follow in the release run record.
