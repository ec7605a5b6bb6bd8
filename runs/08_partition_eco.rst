Partition ECO on the routed databases
=====================================

The top is being routed against the current partition abstracts, so we tried to close the partitions' misses with a scripted ECO on the routed databases instead of another clock tree and route.
``make page_channel-eco`` and ``make combiner-eco`` read ``base/6_final.odb`` with its SPEF, edit it, and write the flow variant ``eco``, from which the flow's final report and GDS are made.
Pins, die, rows and supply pins stay those of the base database, and the abstracts written from the ECO databases equal the base ones.

The ECO met its timing, clock and electrical targets in the combiner and most of them in the page channel, but its detailed route dropped the router's patch shapes from every net.
The ECO databases therefore fail ``routing``, and the whole sign-off runs (P6 and C5) were made on the base databases.
Both ended ``SIGNOFF OPEN`` with 25 checks passed and ``clocks`` and ``electrical`` open.

Base databases
--------------

The base databases were rebuilt by the committed flow, and their figures differ from those of runs P5 and C4.
On the page channel the setup miss and the port-register skew of P5 had gone, and 58 pins missed the slew limit instead of 17.
The causes we found:

* The tree builder put up to 40 sinks on one leaf buffer, against the SDC's fan-out limit of 32 (16 leaves in the page channel).
* A few leaves drive registers 55 um or more away. In the combiner, the input registers of groups 2 and 3 at the east end hang on leaves about 56 um west of them, which gave 80.5 ps of clock slew at TT (limit 60).
* In the page channel the buffers of 13 ``west_data`` bits, both ``west_valid`` bits and ``west_ready`` stand beside their logic, up to 140 um from the pins, and ``scan_in[1]`` runs 117 um to its first flop without any buffer.
* Extraction gives long nets about twice the resistance and 1.7 times the capacitance of the placement estimate (38 fF and 7.7 kohm extracted against 22 fF and 4 kohm estimated on a 125 um net), so the flow's slew repair passed nets that sign-off finds at up to 351 ps.

The ECO
-------

The ECO runs in one OpenROAD session and routes in two rounds:

#. Leaves with more than 32 sinks get a copy of their buffer, which takes the half of the sinks farther from the original. Named leaves hand their far sinks to a copy beside them, or move to them when every sink is far.
#. Every port net longer than 60 um gets a chain of ``BUFx4`` buffers at most 45 um apart, the first beside the pin.
#. ``repair_design`` runs on the extracted parasitics of the base database, with a 20% slew margin.
#. Changed cells are legalized with every other cell locked, their nets lose their wires, and ``global_route -end_incremental`` and ``detailed_route`` route them again.
#. The routed design is extracted in the session, and ``repair_design`` and ``repair_timing`` (setup, and hold to 4 ps) run again. Their changes are routed the same way, and fillers go back in.

No placement estimate is made in the session, because the resizer refuses to mix extracted and estimated nets (EST-0104).
An earlier round that moved the far port buffers to their pins and repaired slews on placement estimates left 125 um nets at 498 ps after routing, and the rerouted parent nets of split leaves made 53 hold misses at FF (worst -6.9 ps), which is why the second round exists.

In the page channel the ECO adds 16 leaf buffers, 54 port buffers, 123 slew buffers and 20 hold buffers, resizes 26 cells and moves one register to a nearer leaf.
In the combiner it adds 2 leaf buffers, 10 slew buffers and 21 hold buffers, resizes one cell and moves one leaf buffer.

The first whole run on the page channel's ECO database found a loop and two drivers on ``west_ready`` (``structure``, ``equiv``).
The chain had moved the port to new nets and left the port's old net, named ``west_ready``, on the driver side, and the netlist writer joined that net to the port.
The script now keeps each port on a net of its own name, and the four nets of that chain were renamed once in the database to the names the corrected script gives.
``structure`` and ``equiv`` then passed.

Results
-------

P6 and C5 are the whole runs on the base databases. PE1 and CE1 are the ECO databases, judged by ``timing``, ``clocks`` and ``electrical``, and PE1 also by a whole run that was stopped after ``routing``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``page_channel`` P6
     - ``page_channel`` PE1
     - ``combiner`` C5
     - ``combiner`` CE1
   * - setup slack, SS
     - +1.9 ps
     - +5.3 ps
     - +4.9 ps
     - +5.2 ps
   * - hold slack, FF
     - +0.4 ps
     - -1.5 ps (2 endpoints)
     - +6.7 ps
     - +6.8 ps
   * - clock slew, TT (limit 60)
     - 65.1 ps
     - 54.3 ps
     - 80.5 ps (6 pins)
     - 40.7 ps
   * - port-register skew (limit 45.5)
     - 21.4 ps
     - 21.0 ps
     - 21.1 ps
     - 20.5 ps
   * - slew over 250 ps, SS
     - 58 pins, worst 351 ps
     - 19 pins, worst 383 ps
     - 6 pins, worst 267 ps
     - none
   * - fan-out over 32
     - 16 leaf buffers, worst 40
     - none
     - none
     - none
   * - port without a buffer
     - ``scan_in[1]``
     - none
     - none
     - none
   * - routing
     - pass
     - 11,787 markers
     - pass
     - not run

PE1's routing check reports, among others::

    fail rules/Min_Area/M2: 7056 in .../routing/violations.txt
    fail rules/Corner_Spacing/M3: 1427 in .../routing/violations.txt
    fail rules/Corner_Spacing/M4: 648 in .../routing/violations.txt

and ``lvs`` finds 3 M2 shapes of the database missing from the GDS (1 in the combiner's ECO database).

The base page channel's DEF carries 31,852 patch shapes in its routing and the ECO's none.
Reading and writing the combiner's base database, with an incremental global route in between, keeps all 53,751 of its patches, so the ECO's ``detailed_route`` wrote every net back without them.

Open
----

* The ECO's final ``detailed_route`` must rebuild the patches. Destroying every signal wire and keeping the guides before that route is the next try, at about 20 minutes a route. It was not run.
* With the patches back, the page channel's ECO still leaves 19 slew pins at SS, on repair buffers and port chains whose wires the resizer spaced by the platform's estimate. A further pass that spaced repeaters by a wire model scaled to the extraction (0.065 kohm and 0.29 fF per um) was tried from the ECO database and crashed in ``detailed_route`` after ``checkConnectivity`` breaks on 781 nets, whose guides no longer matched their pins.
* The page channel's ECO misses hold by 1.5 ps on two ``result_data`` inputs at FF. The session's extraction read them about 5 ps better than sign-off did, so the hold margin should be larger.
* The misses of P6 and C5 stand in ``signoff/pending`` with their figures.

Timing views were written from both ECO databases, one corner a session, into their ``eco`` results folders, and the top still reads the base views.

Lost patch shapes
-----------------

The ECO's detailed route was not at fault.
The ECO called ``extract_parasitics`` in its own session after each route and then wrote the database, and extraction rewrites every net's wire into an ordered form (one path per net with ITERM and JUNCTION entries) and drops the RECT entries, where the router keeps its patch shapes.
Counted with odb's wire decoder over every signal net:

.. list-table::
   :header-rows: 1

   * - Database
     - Nets with RECT
     - RECT
     - PATH
     - ITERM
     - JUNCTION
   * - base ``6_final.odb`` (run P7)
     - 13,621
     - 33,194
     - 461,444
     - 0
     - 0
   * - the same after ``extract_parasitics`` and ``write_db`` only
     - 0
     - 0
     - 21,186
     - 68,215
     - 26,395
   * - old ECO database (PE1)
     - 0
     - 0
     - 22,192
     - 70,106
     - 26,453
   * - new ECO database (PE2)
     - 13,699
     - 33,279
     - 464,475
     - 0
     - 0

``eco_extract`` now writes a scratch copy of the routed database, extracts it in a separate OpenROAD process and reads the SPEF back for each corner, so the session's own wires are never extracted.
The page channel's script no longer names leaves of an old database: it splits leaves over 32 sinks, buffers port nets over 60 um, runs ``repair_design`` with a 20% slew margin and ``repair_timing`` with 5 ps of setup and 8 ps of hold margin, routes, extracts, and repeats the repair once on the routed wires.

PE2 is the ECO on run P7's database, run as two sessions of the one-round form on a copy of the build (the committed two-round script was not run as one session), judged by sign-off's ``routing``, ``slack``, ``electrical``, ``clocks``, ``structure`` and ``equiv``:

.. list-table::
   :header-rows: 1

   * - Check
     - P7
     - PE2
   * - routing
     - pass
     - pass
   * - setup, SS
     - -24.3 ps, 17 endpoints
     - +7.7 ps
   * - hold, FF
     - +6.7 ps
     - -1.6 ps, 1 endpoint (``west_data[98]`` to ``u_ingress.slot_data[418]``)
   * - slew over 250 ps, SS / TT / FF
     - 31 / 16 / 20 pins
     - 0 / 0 / 0 (worst 200 ps)
   * - clock slew at TT
     - 91.1 ps, 10 pins
     - 91.3 ps, 10 pins, all on the leaf ``clknet_leaf_3_u_store.hold_clk``, which routes round a store macro on M2 and M3
   * - structure, equiv
     - pass
     - pass

The top was built on the base database of P7, so PE2 is not part of the signed-off chain, and the combiner's ECO was not needed and not run.
The ECO still has no sign-off configuration of its own with a ``[frozen]`` table, and the leaf that routes round a macro needs a split at the macro's edge, which the script does not make.
