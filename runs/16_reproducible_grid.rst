Reproducible top grid
=====================

The clean ``make -j2 signoff`` of release 1.3 (commit 25c9f75) rebuilt both partitions bit for bit, but its top differed from run T19 from the grid step on, and the cause was not found then.
We found it in pdngen's channel repair, planned the strap that the repair had added, and rebuilt the top as run T20 in the working tree and again in a clean ``make -j2 signoff`` from commit e0ccb80.
Both gave the same databases at every stage of every level.

Cause
-----

The grid step's input (``2_3_floorplan_tapcell.odb``), the partitions' abstracts and timing views, and the step's log were equal in both builds.
The DEFs of the two grids differ in one shape and the strap ends that meet it:

::

    T19:    NEW M6 288 + SHAPE STRIPE ( 3780 255312 ) ( 230700 255312 )    (VSS)
    clean:  NEW M6 288 + SHAPE STRIPE ( 3780 255120 ) ( 230700 255120 )
            M7 straps of page channel 1's grid end at y = 255.456 or 255.264 um

The grid step alone, run on the same input, gave T19's grid six times out of six.
With two more variables on make's command line (``SIGNOFF_CORES=12 CHECKS_WORK=...``, as in the clean run) it gave the clean run's grid, every time.
Other variables of other names and lengths flip it too, so the track follows the process's memory layout and not any setting that the flow reads.

The strap lies in the 3.97 um channel between page channel 1 (top edge 253.032 um) and page channel 0 (bottom edge 257.004 um).
The top grid's M6 pairs sit at a pitch of 4.32 um with VSS first, and in this channel the VSS strap at 253.144 um overlaps page channel 1's M6 obstruction while the next one, at 257.464 um, lies over page channel 0.
The channel therefore had VDD alone, and pdngen repaired it with a VSS strap of its own choosing.
The other three channels between partitions hold both rails at that pitch.

Fix
---

* ``flow/stripe_recovery/pdn.tcl`` finds each channel between two partitions, one above the other, and gives it a strap of every rail that the grid's pitch leaves out, on the M6 track nearest the middle of the channel's free part. For this floorplan that is one VSS strap at y = 255.312 um, the track of T19's repair strap. It spans the core like the other VSS straps, which adds one V5 and two V6 arrays at its ends.
* ``flow/stripe_recovery/post_pdn.tcl`` (now the grid step's ``POST_PDN_TCL``, which sources ``vdda.tcl``) fails the step if any M6 strap of VDD or VSS lies off the grid's pitch and off the planned channel straps, or if a channel lacks a rail. With the planned strap taken out of a scratch copy, the step failed as it should: ``[ERROR FLW-0906] VSS M6 strap at y = 255.120 um is off the planned places (channel repair)``.

The grid step then gave the same database (hash 0940ca2e49) in four environments: as before, with the clean run's two variables, with two other variables, and under ``env -i`` with an empty ``HOME``.

Runs
----

Run T20 rebuilt the top in the working tree from its tapcell database (36 minutes at 7 threads, detailed route ending at 0 violations).
Its placement is T19's, instance for instance, and only the routes near the new strap ends differ.

The clean ``make -j2 signoff SIGNOFF_CORES=12`` from a clone of e0ccb80 took 114 minutes, 36 of them beside T20.
Its page channel and combiner databases equal P16 and C8 again, and its top database equals T20's at every stage from the grid to ``6_final.odb`` (ORFS's hash 555a796b15).
``build/signoff/verdicts`` reads ``page_channel PASS``, ``combiner PASS``, ``stripe_recovery OPEN``, so the target fails as it must while the top is open.
Every project check passed on its databases.
The clean run of release 1.4, from commit fe461a4 (the same flow files) on a new machine with an empty build folder, gave the same three ``6_final.odb`` again (``runs/release_1_4.rst``).

.. list-table::
   :header-rows: 1

   * - Top
     - T19
     - T20, equal to the clean run's top
   * - verdict
     - OPEN, mutants alone (25 of 30)
     - OPEN, mutants alone (25 of 30)
   * - setup at SS / hold at FF (sign-off)
     - +29.0 / +6.5 ps
     - +29.0 / +6.5 ps
   * - flat SS ``func``, setup / hold
     - +12.6 / +27.6 ps
     - +12.6 / +27.6 ps
   * - flat SS ``shift``
     - +699.0 / +29.1 ps
     - +699.0 / +29.2 ps
   * - flat FF ``func``
     - +216.4 / +7.9 ps
     - +218.7 / +7.9 ps
   * - flat FF ``shift``
     - +808.6 / +5.8 ps
     - +808.6 / +5.8 ps
   * - static drop VDD / VSS / VDDA
     - 1.08 / 0.87 / 1.09%
     - 1.08 / 0.87 / 1.09%
   * - placed cells, wire length
     - 5,413, 157,034 um
     - 5,413, 157,033 um

Not checked
-----------

We have no source of pdngen on this machine, so the repair's choice of track was judged from its output only.
Other steps were not tried under other environments one by one.
The clean run and T20 ran in different folders and environments and agree at every stage, which covers the rest of this flow for these two environments only.
