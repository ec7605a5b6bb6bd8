# Rurutu-SRE stripe recovery engine

Rurutu-SRE is the soft stripe-recovery engine of an enterprise SSD controller.
When two to four pages of a NAND stripe fail LDPC decoding, four decoders iterate them jointly and stream their APPs through the engine, which returns offset min-sum extrinsics sign-corrected by the parity of the rest of the stripe.
It is built in ASAP7 for a 1.1 GHz core clock as four page channel partitions, one combiner partition and a top with the AHB-Lite register port, the stripe sequencer and an embedded thermal and droop sensor.
Release 1.6 builds the top again as run T21 on the unchanged partitions P16 and C8: STOP_ON_ALARM, bit 31 of TEMPERATURE_LIMIT, with which a temperature alarm stops the job, is now part of its RTL, and 162 spare gates and scan flops in 12 islands stand ready for later changes on metal alone (records `runs/18_new_base_spares.rst` and `runs/19_release_run.rst`).
Release 1.5 had added the alarm stop as a functional ECO on the routed top T20 (run E2, record `runs/17_eco_alarm_stop.rst`), and it builds from its own commit f0e715e.

![floorplan of the routed top](doc/layout_top.png)

The picture is the routed top of run T21, drawn by `make stripe_recovery-picture` from its database and the partitions' databases: the four page channels span the die with their eight store macros each, the combiner stands at the west of the middle row with its correction store, and the sensor (red) with its keep-out (orange) lies east of it among the top's own cells. The spare cells and their islands are green: six beside the register block, the sequencer, the sensor readout and the core reset, two in the south strip and four at the link registers in the edge channels. `doc/layout_top_m7.png` shows the top's M7 wiring over the partitions, where the outer page channels' buses cross rows 2 and 4.

## Targets and results

Figures come from the runs in the last column, which `runs/README.rst` lists with the records behind them.
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV and the locked uncertainty, on extracted parasitics.
The top is timed by `signoff` on the partitions' timing views, which now carry the partitions' derates on their setup and hold arcs; flat timing is the project's own check.
The figures of every level come from the one clean `make -j2 signoff SIGNOFF_CORES=8` of commit 9fe4f54 (record `runs/19_release_run.rst`), which rebuilt P16 and C8 bit for bit and built the top T21; the top's sign-off figures are the same in the run's own sign-off and in the sign-off of its databases from commit 85064ad.
Rows that still name C6 were not measured again: C8 repeats C6 figure for figure (its `record` check passed).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, page channel | 909 ps, slack >= 0 | +6.7 ps | P16 sign-off |
| Core clock, setup at SS, combiner | 909 ps, slack >= 0 | +15.3 ps | C8 sign-off |
| Core clock, setup at SS, top | 909 ps, slack >= 0 | +44.1 ps | T21 sign-off |
| Core clock, setup at SS, flat across both levels | 909 ps, slack >= 0 | +12.6 ps (`func`), +676.1 ps (`shift`) | `check-flat-timing` on T21, P16, C8 |
| Hold at FF | slack >= 0 | +7.9 ps page channel, +6.4 ps combiner, +7.0 ps top; flat +7.9 ps (`func`), +9.6 ps (`shift`) | P16, C8, T21 sign-off, flat timing on T21 |
| Shift mode at 100 MHz | slack >= 0 | met at every level and in flat timing | P16, C8, T21 sign-off, flat timing |
| West beat to its extrinsic | at most 14 cycles | 12 (14 with 2 cycles of west skew) | bench `workload`, `skew` |
| Round of four pages | 256 cycles plus latency, at most 270 | 268 | bench `workload` |
| SLVT share | at most 25% of cells | 5.4% page channel, 10.2% combiner, 0% top | `check-slvt` on P16, C8, T21 |
| Utilization, page channel | 52% | 51.52% as placed | `check-floorplan` on P16 |
| Utilization, combiner | 48% | 48.08% | `check-floorplan` on C8 |
| Die area | at most the outlines fixed at RTL freeze | 10,361, 11,148 and 71,070 um2 (233.766 x 304.020 um) | P16, C8, T21 sign-off |
| Die height over width | 1.3 | 1.3005 (233.8 x 304.0 um) | `check-floorplan` on T21 |
| Channels between partitions and at the edges | at most 12 um | 7.728 um widest (the south strip) | `check-floorplan` on T21 |
| Static IR drop in a partition | 0.5% per rail | 0.37% page channel, 0.20% combiner | P16, C6 sign-off; `check-ir` on P16, C8, T21 |
| Static IR drop at the top | 1.5% per rail, VDDA included | 1.08% VDD, 0.87% VSS, 1.09% VDDA | T21 sign-off |
| Coverage | 90% of lines and branches | 99.4% / 99.0% page channel, 99.3% / 99.1% combiner, 98.4% / 97.0% top | P16, C6, T21 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 90% / 90% page channel, 97% / 85% combiner, 83% / 95% top | P16, C6, T21 sign-off |
| DRC | no marker beyond a stock block's | clean at every level | P16, C8, T21 sign-off |
| Routing rules in the database | no marker | none at any level | P16, C8, T21 sign-off |
| LVS (traced) | clean | clean at every level | P16, C8, T21 sign-off |
| Placed cells | 20,000 page channel, 36,000 combiner (corrected) | 19,682 (`EGRESS_DEPTH` 4), 35,451, and 5,485 of the top's own with 174 spare cells and ties apart | P16, C6 sign-off; T21's database |

## Spare cells

The top holds 12 islands of spare cells beside its own logic (`flow/stripe_recovery/spares.tcl`, Top floorplan notes, Spare cells): in each a tie-low cell, 12 gates (NAND2, NOR2, AND2, OR2, AOI21, OAI21, AO22, XOR2, INV, a hold cell and two buffers) and one or two scan flops, 144 gates and 18 flops in all.
The gates are dont_touch on the instance with their inputs on the island's tie net, and the flops sit on the ungated `core_clk` or `fabric_clk` net and on the scan chains.
`make check-spare-clocks` fails when a spare flop's clock passes a clock gate, and `make spare-table` writes `doc/spares.rst`, which the integration notes list for chip-level ECO planning.
The partitions hold no spares.

## Status

The engine is **not signed off**: the top misses the mutants bar, which stands in `signoff/pending`.

- `page_channel` is signed off: P16 ended **SIGNOFF PASS** with 29 checks passed (setup +6.7 ps, hold +7.9 ps). The clean `make signoff` of 9fe4f54 rebuilt it bit for bit and passed it, and `--release` passed it too.
- `combiner` is signed off: C8 ended **SIGNOFF PASS** with 29 checks passed, rebuilt bit for bit and passed plain and with `--release` in the same way.
- `stripe_recovery`, run T21 on P16 and C8, built by the clean `make signoff` of 9fe4f54, routed with no marker. Its sign-off in that run ended **SIGNOFF FAIL** with 28 checks passed, because 9fe4f54 still carried a pending row for the routing marker of T21w, the working tree's earlier build, and `routing` fails a row under which nothing fails. With the row removed (commit 85064ad, `signoff/pending` alone), the sign-off of the same databases ended **SIGNOFF OPEN** with 28 checks passed and `mutants` open: 25 of 30 caught against 26, with T20's draw and survivors, none of them in the alarm stop's lines. Setup +44.1 ps, hold +7.0 ps, static drop 1.09% at most.
- Flat timing (`make check-flat-timing` on T21, P16 and C8) meets setup and hold at SS and FF in `func` and `shift`: worst setup +12.6 ps, worst hold +7.9 ps.
- `check-floorplan`, `check-slvt`, `check-scan` and `check-wells` at every level, `check-spare-clocks`, `check-reset-x`, `check-lockstep` and `check-ir` pass on T21, P16 and C8 in the clean run (static drop split: 1.40% VDD and 1.24% VSS with the page channel, against 2%).
- CI (`.ci/run`, `make ci`) took 15 minutes 20 seconds on a fresh clone of 9fe4f54 with an empty `HOME` on an idle machine (record `runs/release_1_6.rst`).

Release 1.6 (record `runs/release_1_6.rst`) is **not released**: its one clean run, of 9fe4f54, gave every figure above, but the top's verdict in that run was FAIL on the stale pending row, and no clean run of 85064ad or later has been made. The next clean `make signoff` should repeat T21 at the pinned thread counts (5 for a partition, 7 for the top: detailed placement gives another database at other counts, record 18) and end open on the mutants alone.

Hand-off views (`make views`) come from T21, P16 and C8 of the clean run and their sign-off extractions (`build/views`); the integration notes give their port timing beside release 1.5's ECO'd engine E2, whose function T21 shares.

Release 1.5 (record `runs/release_1_5.rst`) added ECO 1 on T20 as run E2 and builds from its own commit f0e715e. Release 1.4 (record `runs/release_1_4.rst`) went out from one clean `make -j2 signoff` of commit fe461a4 that rebuilt P16, C8 and T20; releases 1.3 to 1.0 came before it.

Every miss stands in `signoff/pending` with its figure and run. The project's own checks are described in `doc/checks.rst`.

RTL freeze is at commit d465af8 (record `runs/05_rtl_freeze.rst`). After it, the RTL changed for failing reports: assertion guards for the partitions' gatesim, the top's reset gate on the link ports (run T5), the registered link handshake with its review (top setup -23.0 ps and flat -104.1 ps in run T8; record `runs/09_registered_handshake.rst`), three ingress slots after four overflowed the page channel's global route, and the port gate's multicycle assertion (run T9's first global route). Release 1.6 takes STOP_ON_ALARM into `rtl/ahb_registers.sv`, exactly as ECO 1 of release 1.5 had patched it (records 17 and 18).

## Using the repository

The tools are those of the machine: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and KLayout.
The sign-off command `signoff` is a tool that the project needs: its configurations are in `signoff/`, one for each level, and only its verdict SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks at every level, the page channel through placement, constraint checks of every level, and the project's floorplan, SLVT and scan chain checks on that placement, and its reset and lockstep checks |
| `make LEVEL-STAGE` | one flow stage of a level (`page_channel`, `combiner`, `stripe_recovery`; `synth`, `floorplan`, `place`, `cts`, `route`, `gds`) |
| `make -j2 signoff` | every level from a clean checkout to GDS, the two partitions side by side, then their `signoff` runs beside the top's flow, the top's `signoff` and the project's own checks; a failing level does not stop the next, and the target fails at the end if any level or check failed (`build/signoff/verdicts`) |
| `make views` | after `make signoff`: the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of every level), each read back, and the port timing table, in `build/views` |
| `make check-spare-clocks`, `make spare-table` | the spare flops' clocks traced to their ports; the spare table `doc/spares.rst` from the routed top |
| `make stripe_recovery-picture` | the floorplan and M7 pictures of the routed top |
| `python3 model/make_cases.py` | rewrites the test cases from the reference model |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
Each partition's stages run at 5 threads and the top's at 7 (`CORES.LEVEL` in the Makefile; 8 up to run T12), so that a rebuild repeats the recorded databases: the top's detailed placement gives another database at 4 or 8 threads than at 7 (record 18).

## ECO scripts outside the flow

No ECO is in the chain that builds the current databases. The scripts of earlier ECOs stay in the tree for reference, and neither the flow nor CI reads them:

- `eco/`: ECO 1 of release 1.5, the alarm stop taken into the routed top T20 as run E2 (record 17). It runs at commit f0e715e, where `eco/alarm_stop.mk` is included by the Makefile and its sign-off configuration, kept here as `eco/stripe_recovery_eco.toml`, lies in `signoff/`.
- `flow/stripe_recovery/eco.tcl`: slew and hold repair on the routed top, tried on a copy of T11 at commit f88ec24 and never put in the flow.
- `flow/page_channel/eco.tcl` and `flow/combiner/eco.tcl`: the partitions' clock-leaf split (record 8). `make LEVEL-eco` runs them at this commit into the `eco` result variant, which no level takes (`flow/lib/variants.mk`).

## Documents

- `doc/specification.rst`: the engine, its pipeline, flow control, clocks, resets, floorplan and power
- `doc/interface.rst`: ports, link protocol, registers, and the outcome where requests meet
- `doc/partitions.rst`: the pins between levels
- `doc/floorplan.rst` and `doc/implementation.rst`: sizes, floorplans, grids and budgets as derived
- `doc/integration.rst`: notes for chip integration
- `doc/verification.rst`, `doc/checks.rst`: the testbench and the project's own checks
- `doc/design_review.rst`: review findings with their fixes and covering runs
- `runs/`: the run table and the records of runs that decided something
