Run r19: memory of make signoff
===============================

The release run (run r18) ran ``make -j2 signoff`` with the top's sign-off at
``-j 4``. The top's run held 48.3 GB of the machine's 47 GB and 24.9 GB of swap,
and a second swap file had to be added while it ran. This run finds the checks
and processes that hold that memory, weighs the job count of each level against
it, and adds a machine check at the start of ``make signoff``.

How it was measured
-------------------

Three sources were used, and no whole sign-off run was made:

- the release run's make log and its memory samples every 15 s (used memory of
  the machine);
- the start and end of every tool run of the release build's sign-off folders,
  read from each log's creation and change times, and the layout logs' own
  ``peak`` lines;
- single checks run again on the release build (``build`` of the release clone),
  one at a time under the machine's lock on large jobs, with the resident and
  swapped memory of every process below the command sampled every 5 s
  (``VmRSS``, ``VmSwap`` and ``VmHWM``) and ``/usr/bin/time -v`` around it:

.. code-block:: text

   flock /var/cache/dlf/bigjob.lock /usr/bin/time -v \
     signoff run -j 4 signoff/dlf_top.toml --only rtl --out /var/cache/dlf/memprobe/top_rtl

The top was probed with ``--only rtl``, ``--only lvs`` and ``--only mutants``
(the last stopped after its proofs, once only the mutants' short simulations
were left), and the lane with ``--only rtl,lvs,mutants``. Layout jobs of other
work ran on the machine at the same time, so the sampled tree, not the machine,
gives each figure.

Where the memory goes
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Process
     - Peak resident (GB)
     - Time
     - Source
   * - top
     - ``rtl``
     - Yosys reading the RTL with read_slang
     - 19.8
     - 12 min
     - probe ``--only rtl``
   * - top
     - ``rtl``
     - the command's own process, comparing the RTL with the final netlist
     - 30.6 (31.3 by ``time``)
     - 12 min, after the read; the check 26 min
     - probe ``--only rtl``
   * - top
     - ``lvs``
     - the command's own process, tracing the GDS
     - 14.1 (14.4 by ``time``)
     - 12 min
     - probe ``--only lvs``
   * - top
     - ``mutants``
     - Yosys writing the proof netlist of the mutated design
     - 20.0
     - 10.5 min
     - probe ``--only mutants``
   * - top
     - ``mutants``
     - Yosys writing the spread netlist of the mutated design
     - 18.8
     - 9.5 min
     - probe ``--only mutants``
   * - top
     - every check
     - OpenROAD exporting the layout, and tracing the routed shapes
     - 2.6 and 3.7
     - 1 min each
     - probes
   * - top
     - whole run at ``-j 4``
     - the command's own process (RTL compare and GDS trace at once)
     - 46.3
     - from 30 to 46 min into the run
     - release run, ``time`` over ``make``
   * - top
     - whole run at ``-j 4``
     - machine: RTL read and both proofs side by side
     - 48.3 and 24.9 of swap
     - from 6 to 26 min into the run
     - release run, memory samples and run r18
   * - top
     - layout
     - router, timing ECO stage (``6_eco``)
     - 11.4
     - 6 min
     - release build, ``peak`` line of the stage log
   * - lane
     - ``rtl``, ``lvs``, ``mutants``
     - the command's own process; no tool above 0.9 GB
     - 5.8
     - 5 min for the three checks
     - probe ``--only rtl,lvs,mutants``
   * - lane
     - whole run at ``-j 4``
     - machine, beside the top's layout
     - 29.3
     - 48 min
     - release run, memory samples

The release samples agree with these figures. With both proofs done and the
read still running, the machine held 23.1 GB at 17:45 (read 19.8 GB, command
3 GB); a minute after the read ended it held 40.6 GB, as the compare grew
beside the trace. The project's own checks that follow (``make -k -j2 checks``)
stayed under 10 GB.

Job counts
----------

The command starts every check at once, each in a thread of its own process.
``-j`` bounds the tool runs that hold a core, not the work that the command does
itself, so the RTL compare and the GDS trace (44 GB together) run at any job
count. The compare starts when the RTL read ends. At ``-j 4`` the read and both
proofs start within three minutes of each other and end before the compare
starts, so the machine's peak is at the start of the run. With fewer jobs, the
proofs wait for a core and run beside the compare instead.

To weigh this, the release run's 904 tool runs were replayed in their queue
order with each job count, each run holding its measured time, the three large
runs holding their probed time and memory, and the others an estimate by tool
(OpenROAD 4 GB, Verilator 3.8 GB, KLayout 1 GB, other runs 0.5 GB). The GDS
trace was taken to last from 12 to 40 minutes, and cores were handed to waiting
runs in random order, 200 times for each count. These figures are estimates:

.. list-table::
   :header-rows: 1

   * - Top's ``-j``
     - Run time (min)
     - Peak, median (GB)
     - Peak, worst (GB)
   * - 4
     - 156
     - 78.8
     - 83.0
   * - 3
     - 189
     - 86.8
     - 87.0
   * - 2
     - 262
     - 68.5
     - 83.0
   * - 1
     - 513
     - 49.5
     - 64.5

At ``-j 4`` the replay ends in 156 minutes, the release run's own time, and
gives a peak 5.6 GB above the 73.2 GB that the release run had in use. No
count from two to four stays under the machine's 47 GB, and only ``-j 1`` comes
near it, at about six hours more. Both levels therefore keep ``-j 4``, the
lane's run still goes beside the top's layout (29.3 GB), and the top's run has
the machine to itself, as before. ``SIGNOFF_LANE_JOBS`` and ``SIGNOFF_TOP_JOBS``
now set the counts after ``SIGNOFF``, so that they also hold when ``SIGNOFF`` is
given on the command line.

Machine check
-------------

``make signoff`` now begins with ``scripts/check_machine.py``, which reads
``/proc/meminfo`` and stops before anything is built when ``MemTotal`` and
``SwapTotal`` together fall below ``SIGNOFF_MEMORY_GB``, 80 GB. That covers the
release run's 73.2 GB and the replay's 78.8 GB. The machine of run r18 had
71.2 GB before its second swap file, and would have been stopped. On this
machine (47.2 GB of memory and 40.0 GB of swap) it passes:

.. code-block:: text

   check-machine: 47.2 GB of memory and 40.0 GB of swap, 87.2 GB together; make signoff needs 80 GB
   check-machine: PASS  7.2 GB to spare

``make check-machine-cases`` runs it on the inputs in ``tests/cases/memory/``:
a machine of 15.5 GB with 4 GB of swap, a file without ``SwapTotal`` and a
missing file must fail, and a machine of 47.2 GB with 40 GB of swap must pass.
``make signoff SIGNOFF_MEMORY_GB=200`` stopped in under a second:

.. code-block:: text

   check-machine: FAIL  make signoff needs 200 GB of memory and swap together, and this machine has 87.2 GB (47.2 GB of memory, 40.0 GB of swap).
   check-machine: add at least 113 GB of swap before you start it, for example as root:
     fallocate -l 113G /var/swapfile && chmod 600 /var/swapfile && mkswap /var/swapfile && swapon /var/swapfile

Not done
--------

No whole ``make signoff`` ran with these settings, so the replay's figures for
other job counts are not measured. Swap is still needed: about 33 GB on this
machine. It comes from the size of the top's RTL read, mutant proofs and RTL
compare, and not from the schedule, which cannot keep them apart.
