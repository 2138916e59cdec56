Run r05: the CI script on a clean clone after the readback change
=================================================================

``bash .ci/run`` ran again on a fresh clone of commit ``aede196``, with an empty
home folder and an empty ``build/``. All 19 steps passed in about 26 minutes, and
every layout figure equals run r04's, since only the bench's readback stimulus
and the documents changed in between.

The readback run now writes every magnitude word of two channels in lanes 1 and
4, in opposite orders, so the lane's mutant 102 (the configuration select of one
magnitude macro stuck at 1) is caught. Hand-built copies of that mutant for
macros 1 and 3 both failed the run before the change went in.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught
     - Control mutants caught
     - Survivors
   * - ``dlf_lane``
     - 27 of 30
     - 17 of 20 (3 more proved equivalent)
     - 6, 9, 19, 90, 99, 108
   * - ``dlf_top``
     - 28 of 30
     - 17 of 20 (1 more proved equivalent)
     - 16, 25, 97, 101, 107

Run r04's record gives what is known of each survivor.
