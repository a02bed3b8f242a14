Release 1.0
===========

Release 1.0 of the block was built from ``6db33d7``. In a clean clone of
that commit, with the specification's locked limits beside it, ``make
release`` (``THREADS=8``) ran the own checks, which all passed, and
``signoff run signoff/xcopy_engine.toml -j 8 --release``. The build folder
was route 9's (``runs/route_09_clock_spacing.rst``), moved into the clone:
its stages up to GDS were built by ``make signoff`` from ``2df6533``, and the
commits since change no input of those stages, so make reran none of them.
The hand-off views were built from ``e3e645d`` on that folder
(``runs/handoff_01_route_09.rst``), whose hand-off inputs equal the release
commit's; make reran only the stand-alone constraint writer and the manifest.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 942 s
   PASS  slack        48 of 48 items passed, 948 s
   PASS  rtl          6 of 6 items passed, 1525 s
   PASS  ir           2 of 2 items passed, 1929 s
   PASS  drc          3 of 3 items passed, 3016 s
   PASS  mutants      2 of 2 items passed, 3125 s
   PASS  clocks       16 of 16 items passed, 3143 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 1802 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xcopy_engine: 31 passed; not applicable: frozen, antenna, levels

The release run planted each of the seven release faults in a copy of the
project and its build, and each turned its own check from pass to fail. It
compared the committed feed points with the grid stage's list (rebuilt) and
the main figures with ``runs/signoff.csv`` from route 9's run (record).
The own checks took about 20 minutes and the release run 1 h 26 min at 8 jobs,
beside the checks of the hand-off views. Its figures are route 9's (README,
Targets and results).

