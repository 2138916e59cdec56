Run r24: make signoff on a machine without swap
===============================================

``make -j2 signoff`` had stopped at its machine check on machines with 47 GB of
memory and no swap, since the sign-off needs 98 GB of memory and swap together.
It now adds the missing swap itself when run as root (commit ``3b9caf1``): a
swap file of the shortfall in whole gigabytes under ``build/machine/``, turned
off and deleted when the run ends. This run is that command on such a machine,
from an empty ``build/``.

Machine and command
-------------------

15 cores, 47.2 GB of memory, no swap, 119 GB free on the disk, no earlier
build. The working tree was commit ``3b9caf1``. A build of the layouts, started
at 19:16 before that commit, was stopped at 19:18, and the run below took up
the lane's synthesized netlist from it and remade the rest. Used memory and swap were sampled every 20 s.

.. code-block:: text

   make -j2 signoff                                      (from 19:18, stopped at 01:38)

The machine check's lines:

.. code-block:: text

   check-machine: 47.2 GB of memory and 0.0 GB of swap, 47.2 GB together; make signoff needs 98 GB
   check-machine: adding 51 GB of swap from build/machine/signoff.swap
   check-machine: 47.2 GB of memory and 51.0 GB of swap, 98.2 GB together, after the swap file was added; build/machine/signoff.swap is deleted when make signoff ends
   check-machine: PASS  0.2 GB to spare

Results
-------

- Lane, ``signoff run -j 4``, from 19:30 to 21:12, beside the top's layout:
  ``SIGNOFF PASS dlf_lane: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``. Its record check passed 18 of 18 items against
  ``runs/signoff.csv`` (setup +17.5 ps, hold +8.0 ps, 83.706 mW).
- Top, ``signoff run -j 12``, from 21:13 to 01:23 (14,991 s): ``SIGNOFF PASS
  dlf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``. Its
  levels check took the lane's run above, and its record check passed 19 of 19
  items against ``runs/signoff.csv``: 563.74 mW, setup 0.0 ps (the lockup latch
  that borrows), hold +7.1 ps, the figures of run r23. Every check passed; the
  last to end were the timing audits (13,329 s) and routing (14,991 s).
- The project's checks (``make -k checks``) began at 01:23 and were stopped
  unfinished at 01:38 for the session's time, in the top's scan shift run and
  flat timing; the lane's scan cases had run. Their figures on this layout are
  run r23's. Since the run was stopped, its last step (turning off and deleting
  the swap file) did not run; the same command, ``python3
  scripts/check_machine.py --remove-swap build/machine/signoff.swap``, was run
  by hand after it and took the 51 GB file off in 21 s. At 19:17 a 2 GB file
  had been added and taken off by the script in the same way.

Memory
------

Memory and swap in use peaked at 75.4 GB (48.3 GB of memory and 27.0 GB of
swap) at 21:31, 18 minutes into the top's run, while the RTL read and both
mutant proofs ran; up to the top's run they stayed under 26 GB. Run r22's peak,
with the top's run at ``-j 12`` too, was 89.3 GB, from which the 98 GB need is
kept.

Not run
-------

``make views``, ``make timing-reports`` and the release bars. No machine
without root, or with too little disk, ran ``make signoff``; for those the
machine check stops the run as before, and ``make check-machine-cases`` shows a
swap file that the disk has no room for failing and leaving no file.
