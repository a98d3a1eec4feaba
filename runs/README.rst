Runs
====

``runs.csv`` holds one row for every run that decided something: the stage it
reached, worst negative slack and total negative slack at SS (ps), worst hold
slack at FF (ps), global-route overflow, router DRC count, standard-cell area,
and the commit it was made from. The ``.rst`` records beside it give the
report lines, the cause found and the fix that followed, with figures before
and after.

``signoff.csv`` holds the figures of the last whole sign-off that was run
with ``--record``, and ``project-checks.csv`` those of the project's own
layout checks (SLVT share, clock insertion and the port registers' spread)
from the last ``make signoff`` or ``make project-checks``.
