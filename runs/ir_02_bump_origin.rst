IR 2: bump lattice origin
=========================

The whole sign-off run on the layout of route_05_closure passed VSS at 2.84 %
and missed VDD at 3.97 % (25 mV) at the north segment queue macro, which lies
on the north edge 27 um beyond the last VDD bump row (y = 162.5 um). The
plan fixes the bumps at 50 um per rail with VSS offset 25 um in x and y, but
not where the lattice starts. With the VDD rows from 12.5 um the rows of the
two rails end 37 um (VDD) and 14 um (VSS) below the north edge, and start
12.5 um (VDD) and 37.5 um (VSS) above the south edge. The logic along the
south edge (port strips and their slices) draws far less than the macros on
the north edge, so the trials moved the lattice 12 um north: VDD rows at 24.5,
74.5, 124.5 and 174.5 um, VSS rows at 49.5, 99.5, 149.5 and 199.5 um (the last
pad centre line 0.8 um inside the core's north edge, so the pad hangs over the
block's edge and feeds the straps below its centre line).

Trials
------

The feed points of each grid were moved by
``ir_trials/move_bump_rows.py`` (same strap columns, new rows) and judged by
``signoff run --only ir`` with a scratch configuration as in IR 1, on the
route_05 layout (groups of five) and on the IR 1 trial database with groups
of seven and 0.408 um macro M5 straps (built on the route_04 layout).

.. code-block:: sh

   python3 runs/ir_trials/move_bump_rows.py build/trial/g7m5_sources.toml 24.5 build/trial/g7m5_y245_sources.toml
   signoff run build/trial/g7m5_y245.toml --only ir -j 2 --out build/signoff/irtrial_g7m5_y245

.. list-table::
   :header-rows: 1

   * - Grid
     - First VDD row
     - VDD drop
     - VSS drop
   * - groups of five (route_05 layout)
     - 12.5 um
     - 3.97 %
     - 2.84 %
   * - groups of five (route_05 layout)
     - 24.5 um
     - 3.17 %
     - 2.98 %
   * - groups of seven, 0.408 um macro M5 (route_04 layout)
     - 12.5 um
     - 3.26 %
     - 2.45 %
   * - groups of seven, 0.408 um macro M5 (route_04 layout)
     - 24.5 um
     - 2.59 %
     - 2.54 %

With the lattice moved, the VDD worst point is still the north segment
queue macro (16.3 mV), and the VSS worst point moves to the clock buffers
along the east edge (16.0 mV at x = 277 um), 40 um east of the last VSS
bump column, which the lattice's x origin leaves as it was. Groups of seven,
the wider macro M5 straps and the lattice from 24.5 um went into the grid
stage (flow/settings.tcl bump_offset_y) for route_06.

Groups of seven leave the staging columns without their extra M7 straps, so
M7 over them is 10.3 to 18.0 % against 16.4 % over the core, not raised over
every column as the plan first had it. Over the staging macros and 5 um to
either side the last trial's voltage files give at most 8.8 mV on VDD and
15.2 mV on VSS, the latter beside the easternmost column, against 18.9 mV.
