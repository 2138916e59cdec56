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
45 to 31 minutes; memory peaked at 45.6 GB while both levels' mutants ran side by side, so the two function checks now run one after the other in the background.

An earlier attempt at ``ac8d9b4`` was stopped. Its install step passed although
``pytest`` was missing, so the model's tests failed, and its checks ran with
other thread counts than the layout's, which rebuilt the lane beside the top's
layout and left 4,975 router violations. The install step now installs
``python3-pytest`` and fails when it cannot, and every step that reaches the
layout runs with ``THREADS=4``.

The run was made again on a fresh clone of commit ``c2185ad``, with the
function checks one after the other, from 09:18 to 09:51:

.. code-block:: text

   ci: failed steps: none
   32 passed, 0 failed, 2 listed misses

   real	32m12.739s

Memory still peaked at 47.6 GB, at 09:27, with no process stopped: the top's
function check alone runs two proofs of about 18 GB side by side, beside the
top's routing and the lane's checks. That leaves under 1 GB of the machine's
47 GB, so a lighter schedule of these three is the next change to CI.
