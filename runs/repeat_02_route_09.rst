Repeat 2: a second build of route 9's commit
=============================================

Route 9 (``make signoff`` in a clean checkout of ``2df6533``) was built a
second time from another clean checkout of the same commit, in a build
folder of its own, with the same thread counts (8 for the stages, 12 for the
detailed route). The second build ran ``make repair_hold`` and, once route
9's detailed route had ended, ``make gds``, while other work shared the
machine (its detailed route took 3,443 s against 2,918 s).

Every database, the DEF and the netlist of the second build equal route 9's
byte for byte. The SPEF differs only in its ``*DATE`` line, and the GDS only
in the time stamps of its library and structure records, which
``runs/repeat_02/gds_digest.py`` blanks before it hashes the stream.

.. code-block:: text

   file                  route 9        second build
   synth.v               19add7f4744f   19add7f4744f
   4_1_global.odb        9448144df301   9448144df301
   4_placed.odb          0ba47cfb543a   0ba47cfb543a
   5_1_cts.odb           cd9dfcbe853f   cd9dfcbe853f
   5_2_repair.odb        6c88ece8921e   6c88ece8921e
   6_global_route.odb    327795b13228   327795b13228
   6_1_repaired.odb      13d4bdce36e6   13d4bdce36e6
   6_2_hold.odb          30ec1d3cdb8f   30ec1d3cdb8f
   7_routed.odb          b3d8c1dd49bd   b3d8c1dd49bd
   7_1_eco.odb           bd3a369550af   bd3a369550af
   final.odb             bd3a369550af   bd3a369550af
   final.def             06a82418bbd1   06a82418bbd1
   final.v               6f2ddee4bca0   6f2ddee4bca0
   final.spef            08a1102f5d6b   e1158c6cf753   (*DATE line only)
   final.gds             8ab20d8fbee6   017c55d25dfa   (time stamps only)

   gds_digest: c4c40a2f301eccafb16b6a25ae973ae9791b0256c179814d2fb84b04eabe94c8
   gds_digest: c4c40a2f301eccafb16b6a25ae973ae9791b0256c179814d2fb84b04eabe94c8
   PASS gds_digest: the streams are equal but for their time stamps

(MD5, first 12 digits.) Route 9's files up to the post-tree repair also
equal route 8's, built in an earlier session from ``f27b116``, since the
fixed outline is route 8's and nothing before the global route changed. The
global route of trial G1 (``runs/groute_01_detours.rst``), run at 4 threads,
and the repairs after it, run at 6, gave the same databases as route 9 at 8.

The digest script was seen to fail once: on route 9's GDS against route 8's
it prints ``FAIL gds_digest: the streams differ beyond their time stamps``.
The second build ran no sign-off, hand-off views or own checks, so its
figures are route 9's by the equality above.
