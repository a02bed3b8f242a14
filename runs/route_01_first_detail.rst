Route 1: first detailed route, stopped
======================================

The first detailed route ran on the database repaired on global routes
(setup -7.1 ps at SS, hold +9.9 ps at SS and +6.4 ps at FF, no overflow). The
global router had kept 90 % of every layer's capacity (adjustment 0.10), and
its usage was 27.7 % on M2 and 32.3 % on M3. After 35 minutes on 8 threads
the router's first pass ended with 60,325 violations, most of them on M2 and
M3::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4  ...
   Corner Spacing     230      0   1021      0   5863      0   2340
   EOL                  0      0   3350      0    975      0    246
   Metal Spacing        0      0   1322      0   2649      0    227
   Short                0      2   6105    232   2246     59    402
   eolKeepOut           0      0  16965      0   3234      0   1288

The second pass was at 47,466 violations halfway through, after another ten
minutes, and was stopped, since at that rate the route would not have
converged in the time left for a sign-off run.

The cause is the global router's picture of M2 and M3, which let it pack
more wire into them than the detailed router can place under ASAP7's
end-of-line and corner rules. The next run cuts the global router's capacity
by 50 % on M2, 40 % on M3 and 25 % above (the platform's own default is 25 %
on every layer), so that more wire goes to M4 and up before detailed routing.
No database was saved from this run.
