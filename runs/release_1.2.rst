Release 1.2: one clean rebuild of both revisions
================================================

What was run
------------

A shallow clone of main at the release commit, made beside the locked
limits so that sign-off's ``lock`` check compares them (the bench is among
the locked files now), with ``build/`` linked to a new, empty folder outside
the clone. In the commands, ``REPO`` stands for the absolute path of the
repository that was cloned, ``CLONE`` for the folder of the clone and
``CACHE`` for the new build folder::

    git clone --depth 1 file://REPO CLONE
    cd CLONE
    mkdir CACHE && ln -s CACHE build
    HOME=$(mktemp -d) make signoff THREADS=8

The base is laid out from the RTL of ``rtl/`` (``make gds``), and the ECO
round runs on its routed database. ``make signoff`` now also writes the
power tables by unit of both sign-offs, the power modes of both revisions
and the macro access table.

First run: failed
-----------------

The first run, at commit f9c17da (19:08:02 UTC, 8 threads, 43 min 38 s,
with the session's ``HOME``), exited 2. Every project check passed, and both
sign-offs failed on ``record`` alone::

    signoff-run:     SIGNOFF FAIL sldc_enc (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
    signoff-eco-run: SIGNOFF FAIL sldc_enc_eco (not signed off): 28 passed; failed: record; open: frozen, goals; not applicable: rebuilt, levels, faults

    base: FAIL  record       20 of 22 items passed, 0 s
            fail excepted_endpoints: 2356, recorded as 2390 (within 0.02)
            fail power_mw: 65.467, recorded as 80.231 (within 1.6)
    ECO:  fail measured: 1 recorded figures were not measured: eco_touched_share

The cause: the release commit held the ``runs/signoff.csv`` of release 1.1.
The recorded sign-offs of the new layouts had written their figures to the
working tree, and they were committed only after f9c17da (917ad7b). The run
was repeated from a new clone of bd14f07, which holds those records, into a
new, empty folder.
