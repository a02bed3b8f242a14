Repeat 1: where rebuilds of one commit parted
=============================================

Route 6 and route 7 had the same databases through the clock tree
(``5_1_cts.odb``) and parted in the post-tree repair stage, whose logs
differed in one line only (``runs/route_07_clean_checkout.rst``). This run
found the step.

What was run
------------

The post-tree repair stage (``flow/repair_post_cts.tcl``) was run twice at 4
threads, side by side, on route 7's ``5_1_cts.odb``, in a copy of the script
that also writes the database after the hold repair, after the detailed
placement and after the mirroring. Then ``optimize_mirroring`` alone was run
four times on the legal database of the first run, each in a new OpenROAD
session (twice at 1 thread and twice at 4), and twice more in a session set
up as the global route stage sets one up (kit, SS libraries, the SDC with the
tree built), at 4 threads.

Result
------

.. code-block:: text

   stage run A and B, at 4 threads:
     after hold repair          dc50ee96...  dc50ee96...   (equal)
     after detailed placement   652b6546...  652b6546...   (equal)
     after mirroring            63d30dea...  290bcdfd...   (differ)
     A: [INFO DPL-0020] Mirrored 44470 instances
     B: [INFO DPL-0020] Mirrored 44469 instances

   optimize_mirroring in a new session on A's legal database:
     1 thread, twice; 4 threads, twice   b9430bec...  (all four equal, 44470 mirrored)
   in a session set up as the global route stage's, 4 threads, twice
                                         b9430bec...  (both equal, 44470 mirrored)

The repairs and the legalization repeat; the mirroring after them, in the
same session, does not. In a new session on the same legal database it
repeats, at either thread count.

Fix
---

From commit ``f27b116`` the post-tree repair stage writes its legal database
without mirroring, and the global route stage mirrors it first, right after
it has read the database and the SDC. The mirroring after the first
detailed placement (``flow/detail_place.tcl``) already ran in a new session
and stays. Route 8 is the first layout made this way; whether a rebuild of
its commit repeats it to the last bit was not run.
