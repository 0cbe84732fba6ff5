Release 1.0
===========

After the run of ``make signoff`` from a clean checkout (run 012) had written both revisions' figures to ``runs/signoff.csv``, each configuration ran once more with the release bars (``make release``: ``signoff run signoff/doq.toml --release`` and ``signoff run signoff/doq_eco.toml --release``), on the same layouts, which the working build holds bit for bit. A release run fails on any open item and compares its figures with the record, which ``--record`` cannot write in the same run.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS doq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS doq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's run took 53 minutes and the ECO's 50, on 4 cores each. ``signoff/pending`` holds no row, so nothing was open. Release 1.0 is the commit that adds this record, tagged ``release-1.0``. Its figures are those of run 012, on commit 0dc06ff, since no later commit changed the RTL, the constraints or the layout scripts.
