# Rurutu-SRE stripe recovery engine

Rurutu-SRE is the soft stripe-recovery engine of an enterprise SSD controller.
When two to four pages of a NAND stripe fail LDPC decoding, four decoders iterate them jointly and stream their APPs through the engine, which returns offset min-sum extrinsics sign-corrected by the parity of the rest of the stripe.
It is built in ASAP7 for a 1.1 GHz core clock as four page channel partitions, one combiner partition and a top with the AHB-Lite register port, the stripe sequencer and an embedded thermal and droop sensor.
Release 1.5 adds STOP_ON_ALARM, bit 31 of TEMPERATURE_LIMIT, with which a temperature alarm stops the job, as a functional ECO on the routed top (`eco/`, record `runs/17_eco_alarm_stop.rst`).

![floorplan of the routed top](doc/layout_top.png)

The picture is the routed top of run T20, drawn by `make stripe_recovery-picture` from its database and the partitions' databases: the four page channels span the die with their eight store macros each, the combiner stands at the west of the middle row with its correction store, and the sensor (red) with its keep-out (orange) lies east of it among the top's own cells. `doc/layout_top_m7.png` shows the top's M7 wiring over the partitions, where the outer page channels' buses cross rows 2 and 4.

## Targets and results

Figures come from the runs in the last column, which `runs/README.rst` lists with the records behind them.
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV and the locked uncertainty, on extracted parasitics.
The top is timed by `signoff` on the partitions' timing views, which now carry the partitions' derates on their setup and hold arcs; flat timing is the project's own check.
The figures are those of the flow files at commit e0ccb80, whose clean `make -j2 signoff` rebuilt runs P16, C8 (the same figures as C6) and T20 exactly (records `runs/15_slew_rounds_and_view_derates.rst` and `runs/16_reproducible_grid.rst`); the clean run of release 1.4, from commit fe461a4 (the same flow) on a new machine, rebuilt the same three databases again.
Rows that still name C6 were not measured again: C8 repeats C6 figure for figure (its `record` check passed).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, page channel | 909 ps, slack >= 0 | +6.7 ps | P16 sign-off |
| Core clock, setup at SS, combiner | 909 ps, slack >= 0 | +15.3 ps | C8 sign-off |
| Core clock, setup at SS, top | 909 ps, slack >= 0 | +29.0 ps | T20 sign-off |
| Core clock, setup at SS, flat across both levels | 909 ps, slack >= 0 | +12.6 ps (`func`), +699.0 ps (`shift`) | `check-flat-timing` on T20, P16, C8 |
| Hold at FF | slack >= 0 | +7.9 ps page channel, +6.4 ps combiner, +6.5 ps top; flat +7.9 ps (`func`), +5.8 ps (`shift`) | P16, C8, T20 sign-off, flat timing |
| Shift mode at 100 MHz | slack >= 0 | met at every level and in flat timing | P16, C8, T20 sign-off, flat timing |
| West beat to its extrinsic | at most 14 cycles | 12 (14 with 2 cycles of west skew) | bench `workload`, `skew` |
| Round of four pages | 256 cycles plus latency, at most 270 | 268 | bench `workload` |
| SLVT share | at most 25% of cells | 5.4% page channel, 10.2% combiner, 0% top | `check-slvt` on P16, C8, T20 |
| Utilization, page channel | 52% | 51.52% as placed | `check-floorplan` on P16 |
| Utilization, combiner | 48% | 48.08% | `check-floorplan` on C8 |
| Die area | at most the outlines fixed at RTL freeze | 10,361, 11,148 and 71,070 um2 | P16, C8, T20 sign-off |
| Die height over width | 1.3 | 1.3005 (233.8 x 304.0 um) | `check-floorplan` on T20 |
| Static IR drop in a partition | 0.5% per rail | 0.37% page channel, 0.20% combiner | P16, C6 sign-off; `check-ir` on P16, C8, T20 |
| Static IR drop at the top | 1.5% per rail, VDDA included | 1.08% VDD, 0.87% VSS, 1.09% VDDA | T20 sign-off |
| Coverage | 90% of lines and branches | 99.4% / 99.0% page channel, 99.3% / 99.1% combiner, 98.1% / 96.6% top | P16, C6, T20 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 90% / 90% page channel, 97% / 85% combiner, 83% / 95% top | P16, C6, T20 sign-off |
| DRC | no marker beyond a stock block's | clean at every level | P16, C8, T20 sign-off |
| LVS (traced) | clean | clean at every level | P16, C8, T20 sign-off |
| Placed cells | 20,000 page channel, 36,000 combiner (corrected) | 19,682 (`EGRESS_DEPTH` 4), 35,451, and 5,413 of the top's own | P16, C6, T20 sign-off |

## ECO 1 (release 1.5)

The ECO takes the cones of `stop_request`, the new register and `ahb_hrdata[31]` from a synthesis of the patched RTL into the released top T20, and leaves the partitions as released.
Figures come from run E2 and its sign-off run (record 17).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of the ECO'd top | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed, open on mutants alone | E2 sign-off |
| Core clock, setup at SS | 909 ps, slack >= 0 | +28.8 ps (`shift` +421.4 ps) | E2 sign-off |
| Hold at FF | slack >= 0 | +6.5 ps | E2 sign-off |
| Changed paths at SS, setup | slack >= 0 | `stop_request` +421.4 ps (crossing bound) and +597.5 ps, STOP_ON_ALARM +606.8 ps, `ahb_hrdata[31]` +489.6 ps | E2, flow extraction |
| Changed paths at FF, hold | slack >= 0 | +61.3, +69.1 and +142.9 ps | E2, flow extraction |
| Cells added | at most 116 (the cones and the flop) | 116 | E2 sign-off, `frozen` |
| Cells removed | at most 70 (the old cones) | 7 | E2 sign-off, `frozen` |
| Cells moved | 0 | 0 | E2 sign-off, `frozen` |
| Nets rerouted | at most 300 | 281 | E2 sign-off, `frozen` |
| Frozen placement, pins, pin order, outline, ports | unchanged | unchanged (seven removed cells excepted with their reason) | E2 sign-off |
| Mutants | 85% of 30 | 83.3% (the released top's draw and survivors) | E2 sign-off |
| Scan | full | 26 chains, chain 25 with 354 flops, no flop left off | `eco-check-scan` on E2 |

## Status

The engine is **not signed off**: the top and the ECO'd top miss one bar, the mutants.

- `page_channel` is signed off: run P16 ended **SIGNOFF PASS** with 29 checks passed (setup +6.7 ps, hold +7.9 ps, no pin over the slew limit). Its slews, open since run P8, were closed in the flow: repair to 65% of the limit, a slew pass repeated on the final global routes, and tree buffers far from their driver moved to copies of it (record 15).
- `combiner` is signed off: run C8 ended **SIGNOFF PASS** with 29 checks passed and repeated C6's recorded figures.
- `stripe_recovery` (run T20, on P16 and C8) ends **SIGNOFF OPEN** with 29 checks passed, open only on the mutants: 25 of 30 caught against 26. The five survivors are argued in `signoff/pending`; none can change a port under a legal use of the engine, and survivor 11 is caught by the project's lockstep fault run, which the mutants check cannot count.
- `stripe_recovery_eco` (run E2, ECO 1 on T20) ends SIGNOFF OPEN with 29 checks passed, open only on the mutants: the same draw and the same five survivors as the released top, none in the ECO's lines (`signoff/pending`). Its `frozen` check and goals pass: 116 cells added, 7 removed, none moved.
- Flat timing (`make check-flat-timing` on T20, P16 and C8) meets setup and hold at SS and FF in `func` and `shift`: worst setup +12.6 ps, worst hold +5.8 ps. The partitions' timing views now carry the derates that `write_timing_model` leaves out (`flow/lib/view_derate.tcl`), so that sign-off on the views and flat timing agree at the link inputs within a few ps, and the top keeps 10 ps of setup where it repairs hold (record 15).
- `check-ir`, `check-floorplan`, `check-slvt`, `check-scan` and `check-wells` at every level, `check-reset-x` and `check-lockstep` pass on P16, C8 and T20.

Release 1.5 (record `runs/release_1_5.rst`) adds ECO 1 and is **not signed off**. The three levels were rebuilt from an empty build folder to the same databases as P16, C8 and T20, with the same verdicts: `--release` passes the page channel and the combiner and fails the released top on its mutants alone. The ECO'd top (run E2) ends SIGNOFF OPEN with 29 checks passed in its own sign-off, open only on the mutants under its own pending row, and `--release` fails it on the mutants alone. Every project check passes on the released levels and on the ECO'd top. The build ran as the steps of `make signoff`, one after another in one build folder, and not as one clean run from the release commit (the record lists each step's commit).

Hand-off views of release 1.5 (`make views`): `build/views` holds those of the released engine, from T20, P16 and C8, and `build/views/eco` those of the ECO'd engine, from E2 with the same P16 and C8. The ECO'd engine's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC come from E2's database and its sign-off extraction; the partitions' views in both folders are the same files.

Release 1.4 (record `runs/release_1_4.rst`) goes out from one clean `make -j2 signoff` from a clone of commit fe461a4 on a machine that had built nothing of the project before (130 minutes). It rebuilt the page channel, the combiner and the top to the same databases as P16, C8 and T20, signed both partitions off, left the top open on its mutants alone, and passed every check of the project's own, flat timing included. `signoff run --release` then passed the page channel and the combiner and failed the top on its mutants alone, so the release is not signed off. The hand-off views were built from that run's databases (`make -j4 views`, every view read back). Releases 1.3, 1.2, 1.1 and 1.0 (`runs/release_1_3.rst` and the three before it) came before it.

Every miss stands in `signoff/pending` with its figure and run. The project's own checks are described in `doc/checks.rst`.

RTL freeze is at commit d465af8 (record `runs/05_rtl_freeze.rst`). After it, the RTL changed for failing reports: assertion guards for the partitions' gatesim, the top's reset gate on the link ports (run T5), the registered link handshake with its review (top setup -23.0 ps and flat -104.1 ps in run T8; record `runs/09_registered_handshake.rst`), three ingress slots after four overflowed the page channel's global route, and the port gate's multicycle assertion (run T9's first global route).

## Using the repository

The tools are those of the machine: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and KLayout.
The sign-off command `signoff` is a tool that the project needs: its configurations are in `signoff/`, one for each level, and only its verdict SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks at every level, the page channel through placement, constraint checks of every level, and the project's own floorplan, reset and lockstep checks |
| `make LEVEL-STAGE` | one flow stage of a level (`page_channel`, `combiner`, `stripe_recovery`; `synth`, `floorplan`, `place`, `cts`, `route`, `gds`) |
| `make -j2 signoff` | every level from a clean checkout to GDS, the two partitions side by side, then `signoff` and the project's own checks; a failing level does not stop the next, and the target fails at the end if any level or check failed (`build/signoff/verdicts`) |
| `make views` | after `make signoff`: the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of every level), each read back, and the port timing table, for the released engine in `build/views` and for the ECO'd engine in `build/views/eco` |
| `make eco-sources` | the patched copy of `rtl/` and `tb/` that the ECO's configuration names (`build/eco/source`) |
| `make stripe_recovery-eco` | ECO 1 on the released top's routed database, to its own GDS (`build/stripe_recovery/results/asap7/stripe_recovery/eco`) |
| `make signoff-eco`, `make eco-checks` | the ECO's sign-off run and the project's checks on it, which `make signoff` runs after the three levels |
| `make stripe_recovery-picture` | the floorplan and M7 pictures of the routed top |
| `python3 model/make_cases.py` | rewrites the test cases from the reference model |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
Each partition's stages run at 5 threads and the top's at 7 (`CORES.LEVEL` in the Makefile; 8 up to run T12), so that a rebuild repeats the recorded databases.

## Documents

- `doc/specification.rst`: the engine, its pipeline, flow control, clocks, resets, floorplan and power
- `doc/interface.rst`: ports, link protocol, registers, and the outcome where requests meet
- `doc/partitions.rst`: the pins between levels
- `doc/floorplan.rst` and `doc/implementation.rst`: sizes, floorplans, grids and budgets as derived
- `doc/integration.rst`: notes for chip integration
- `doc/verification.rst`, `doc/checks.rst`: the testbench and the project's own checks
- `doc/design_review.rst`: review findings with their fixes and covering runs
- `runs/`: the run table and the records of runs that decided something
