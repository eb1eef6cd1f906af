Own-check runner on bad inputs
==============================

``flow/signoff_checks.sh`` runs each of the project's own checks under its
key and judges the result against ``signoff/pending``. It was run on two bad
inputs on 2026-12-24.

A target that fails and is not listed::

    $ flow/signoff_checks.sh /tmp/own/summary.txt qre_slice.nothing=no-such-target
    qre_slice.nothing                no-such-target               FAIL
    own checks: FAIL
    exit 1

A check that passes while ``signoff/pending`` still lists it (a row
``qre_top.reset_xcheck`` added for the run and removed after)::

    $ flow/signoff_checks.sh /tmp/own2/summary.txt qre_top.reset_xcheck=xcheck
    qre_top.reset_xcheck             xcheck                       FAIL (passes, but signoff/pending still lists it)
    own checks: FAIL
    exit 1
