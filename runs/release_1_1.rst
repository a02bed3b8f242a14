Release 1.1
===========

Release 1.1 is release 1.0 plus one functional ECO with two changes (plan,
First functional ECO): the CONTROL register, and the error of a core
register access that ends while the core is in reset. **Release 1.1 is
commit** ``0b1ec26``. In a clean clone of that commit (its tree clean), with
the specification's locked limits beside it and an empty HOME:

.. code-block:: text

   make release RELEASE_SIDE_BY_SIDE=1 THREADS=4 SIGNOFF_JOBS=4
   release exit 0 after 10984 s

The build folder was a copy of this session's main build: release 1.0
rebuilt from synthesis to GDS in an empty build folder
(``runs/eco1_06_core_reset_error.rst``) and the ECO laid out on it by
``make eco1`` on the tree of ``a291146`` (``runs/eco1_07_port_buffer.rst``).
Between ``a291146`` and ``0b1ec26`` only the sign-off configuration's
``nets_rerouted`` goal, the plan and the pending list changed, none of them
an input of a build stage. Make reran only rules that compare dates: release
1.0's hand-off copies and its six timing views, the ECO's scan chain copies,
and the patched copy of the ECO's sources. The run shared the machine for
its first 44 minutes with the ECO's recorded sign-off run (``-j 10``) and
own checks.

Make ran the own checks of both levels (``own-checks: all checks passed``,
twice) and ``signoff run --release`` of each level side by side. The tool's
closing lines, as they came (the two runs' lines interleave):

.. code-block:: text

   PASS  faults       8 of 8 items passed, 2401 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xcopy_engine_eco1: 32 passed; not applicable: antenna, levels
   PASS  faults       7 of 7 items passed, 2340 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xcopy_engine: 31 passed; not applicable: frozen, antenna, levels

Each level's release faults (eight on the ECO level, seven on release 1.0)
failed their checks as they should, so ``faults`` passed; nothing was
pending. The longest checks were ``drc`` (6,092 and 6,099 s) and
``mutants`` (6,168 and 6,188 s).

The attempt at ``ae5a256`` (not made: both release runs ended by the kernel for memory)
---------------------------------------------------------------------------------------

That release carried the CONTROL register alone. It was tried from ``ae5a256`` and did not pass:
``make release`` exited 2 after 7,755 s, since the kernel's out-of-memory
killer ended the ECO level's release run and one routing tool of release
1.0's (below), so release 1.1 was not made then. In a clean checkout of that
commit (a clone brought to it by ``git pull``, its tree clean), with the specification's locked limits beside it and an empty HOME,
``make release RELEASE_SIDE_BY_SIDE=1 THREADS=5 SIGNOFF_JOBS=5`` ran the own
checks of both levels, which all passed, and ``signoff run --release`` of
each level, side by side, while the clean-checkout build of
``runs/eco1_05_clean_checkout.rst`` ran its ECO stages and the ECO's
sign-off run on the same machine (47 GB).

The build folder
~~~~~~~~~~~~~~~~

The clone's build folder was a copy of the one that release 1.0 and the ECO
were signed off in: release 1.0's stages are route 9's
(``runs/route_09_clock_spacing.rst``), and the ECO's are those of
``runs/eco1_04_fixed_hold.rst`` (the route of ``c299f58``). The commits since
change none of their inputs in content: between ``c299f58`` and ``ae5a256``
the only change under ``eco/``, ``flow/`` and ``constraints/`` is
``eco/eco1.mk``. ``runs/eco1_05_clean_checkout.rst`` rebuilt both levels
from an empty build folder and gave every compared database equal to these,
``7_routed.odb`` of the ECO included.

From ``2a5cd7e`` the ECO's route rule keeps its scripts and release 1.0's
routed DEF in its input stamp, in place of comparing their dates, so the
stamp's list was new and make would have run the route rounds again. In the
copy, the stamp was written by make and the routed database
(``build/eco1/flow/7_routed.odb``, sha256 ``57679aee0db72d40...``, unchanged)
was given a newer time with ``touch``, since none of its inputs had changed
in content; the frozen table, whose rule gained a stamp too, was written
again by make and equals the committed one. The clone was then brought to
``ae5a256`` by ``git pull`` (its tree clean), and in this run make reran
only the two levels' hand-off manifests, which name the commit. The
attempts below had also rerun the stand-alone constraint writer and the
copy of the scan chain file, whose rules compare dates.

The tool's lines
~~~~~~~~~~~~~~~~

Release 1.0 (``signoff run signoff/xcopy_engine.toml -j 5 --release``):

.. code-block:: text

   ERROR routing      5 of 6 items passed, 2836 s
           error rules: openroad exited with -9: SCRIPT FINISHED; see build/signoff/xcopy_engine/routing/tile17-1.log
   PASS  faults       7 of 7 items passed, 1758 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL xcopy_engine (not signed off): 30 passed; failed: routing; not applicable: frozen, antenna, levels

The routing check's tool was ended by the kernel (signal 9; ``dmesg``:
"Out of memory: Killed process ... (openroad.bin) ... oom_score_adj:1000"),
so its item failed as a check that could not run; every other check passed,
the seven release faults included.

The ECO level (``signoff run signoff/xcopy_engine_eco1.toml -j 5 --release``)
was ended by the kernel for memory before its verdict (``Killed``), so it
gave no verdict. Its eight release faults were run as non-release faults on
the signed-off build before (``3373a34``, a configuration copy with
``release = false``): ``faults 8 of 8 items passed, 1829 s``, each turning its
check from pass to fail.

What remains for release 1.1: ``make release`` at ``ae5a256`` or later on
a machine with nothing else running (the default runs the two levels one
after the other; side by side they take about 20 GB).

Attempts before it
~~~~~~~~~~~~~~~~~~

Four attempts came before this one. None changed a committed file or a
database that a level's sign-off judges; each was stopped by its process
group or ended by the kernel.

- ``3373a34``, build folder linked to the signed-off one: make started the
  ECO's route rounds again, since the route's rule then compared the dates
  of its scripts, which a fresh clone makes new. It was stopped after two
  minutes. Its first round had written the round's DEF files, net lists and
  logs in the signed-off build folder; the routed database and every view
  after it were not touched.
- ``2a5cd7e``, a copy of the build folder, with the route's stamp: the route
  rounds began again as expected (the stamp's list was new). The route
  (21 GB) beside the clean-checkout build's detailed route and two sign-off
  runs left under 2 GB free, and it was stopped; the stamp and ``touch``
  above were then done in the copy.
- ``2a5cd7e`` again: release 1.0's own scan shift check failed ("cannot read
  the simulation line"), since both levels' scan shift simulations worked in
  the same folder (``build/own/scan_shift``) at the same time; from
  ``155019d`` each level's checks work under their own build folder. The
  kernel then ended both release runs for memory, beside the ECO route of
  the clean-checkout build. The release runs had been started with
  ``oom_score_adj`` 1000, so that the kernel would pick them and not that
  build.
- ``155019d``, release runs one after the other: release 1.0's release run
  was ended by the kernel for memory, beside the same route; the ECO part
  was stopped. ``ae5a256`` then added ``RELEASE_SIDE_BY_SIDE``, and this
  release was started once that route had ended.
