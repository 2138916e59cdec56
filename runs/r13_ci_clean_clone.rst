Run r13: CI on a clean clone
============================

``bash .ci/run`` ran on a clean clone of commit ``b5fe5db`` with an empty HOME,
as CI runs it (``env -i`` with PATH, HOME, FLOW_HOME and PYTHON_EXE alone), on
15 cores. For its last 15 minutes the top's power and IR checks ran beside it.
It took 45 minutes and ended:

.. code-block:: text

   ci: route-lane passed in 101 s
   ci: route-top passed in 732 s
   ci: equiv-lane passed in 44 s
   ci: equiv-top passed in 98 s
   ci: clock-layers-lane missed, as signoff/pending lists: 2.61 um of clock trunk wire below M5 ...
   ci: clock-layers-top missed, as signoff/pending lists: 379.8 um of clock trunk wire below M6 ...
   ci: clock-tree-top missed, as signoff/pending lists: the trunk reaches the lanes' pins at 399.3 to 419.0 ps ...
   ci: timing-flat missed, as signoff/pending lists: flat setup -21.0 ps at SS in func_aged ...
   ci: ir passed in 26 s
   ci: function-top passed in 1295 s
   ci: function-lane passed in 336 s
   ci: failed steps: none
   30 passed, 0 failed, 4 listed misses

The route-top step now includes the top's ECO stage, which ended as in run r11:

.. code-block:: text

   eco: 0 rule violations, 0 wiring faults, worst setup slack -10.1 ps, worst hold slack 7.3 ps, a slack miss
        being listed as pending

The clean clone's routed DEFs of both levels are byte for byte those that the
sign-off runs r10 and r12 judged. The commits after ``b5fe5db`` change the
records in ``runs/``, ``README.md``, and in ``signoff/pending`` the text of the
top's slack row and a new row for its IR drop; the sign-off runs that CI makes
(``--only`` function checks, ``--early``, macros, grid and the lane's routing)
run neither of those checks, and no project check reads those rows.
