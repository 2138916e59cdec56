Run r16: CI on a clean clone
============================

``.ci/run`` ran on a fresh clone of commit ``9b6d300`` with an empty ``HOME``
and only the system's own paths, from 08:45 to 09:17:

.. code-block:: text

   ci: failed steps: none
   32 passed, 0 failed, 2 listed misses

   real	30m52.665s

The listed misses are ``clock-layers-top`` (0.99 um) and ``timing-flat``
(-71.5 ps), as ``signoff/pending`` gives them. The routed DEFs of both levels
were byte for byte those of the main build. The lane's checks now run beside
the top's layout, and the top's checks in two groups, which took the run from
45 to 31 minutes; memory peaked at 45.6 GB while both levels' mutants ran side by side, so the two function checks now run one after the other in the background (commit after this run; not run through CI again).

An earlier attempt at ``ac8d9b4`` was stopped. Its install step passed although
``pytest`` was missing, so the model's tests failed, and its checks ran with
other thread counts than the layout's, which rebuilt the lane beside the top's
layout and left 4,975 router violations. The install step now installs
``python3-pytest`` and fails when it cannot, and every step that reaches the
layout runs with ``THREADS=4``.
