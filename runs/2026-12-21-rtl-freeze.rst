RTL freeze
==========

The RTL is frozen at commit 9a14f51. From here on an RTL change needs a reason
from a report, a review or a failing test, named in its commit message and in
a run record.

At the freeze all eleven testbench runs pass on the RTL (``make bench``):
dequeue throughput 1.0 a cycle, grant to dequeue 11 cycles, eligibility loop
5 cycles. Line and branch coverage passed the 90% bars in the sign-off
command's coverage check of the core (a run of the core's coverage and
mutant checks alone, ``--only coverage,mutants``, on the RTL of commit
b476ab4, and in the CI check of 9a14f51). The last RTL changes before
the freeze were driven by the first sign-off runs: bank and row by bit
fields so that the register-level proof can read the slice, and wait counts
held through row holds so that a flood on an event's own row cannot keep
resetting them. The flood phase of ``test=grant_flood``, added after the
freeze, shows that this bounds a table access and a request event, but that
the enqueue counter stands still while its report is held back by the row,
so a report under such a flood waited 43 cycles to its command.

The routed build of the frozen RTL gives a slice of 129.60 x 103.68 um
(13,437 um²) and a core of 279.94 x 233.28 um (65,303 um²) at 1.2:1.

Open at the freeze: the mutant score of the main draw (24 of 30, 26 needed),
which calls for sharper tests, not RTL changes.
