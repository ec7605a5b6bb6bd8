# Rurutu-SRE stripe recovery engine

Rurutu-SRE is the soft stripe-recovery engine of an enterprise SSD controller.
When two to four pages of a NAND stripe fail LDPC decoding, four decoders iterate them jointly and stream their APPs through the engine, which returns offset min-sum extrinsics sign-corrected by the parity of the rest of the stripe.
It is built in ASAP7 for a 1.1 GHz core clock as four page channel partitions, one combiner partition and a top with the AHB-Lite register port, the stripe sequencer and an embedded thermal and droop sensor.
The current top is run E3: run T22 of the top on the unchanged partitions P16 and C8, with a closure ECO for one slew pin and one hold path on its routed database (record `runs/20_reset_faults.rst`).
T22's RTL mends three faults where a core reset or a fabric reset alone left a wrong sensor reading, BUSY or ROUND_COUNT.
Release 1.6 had built the top as T21 with STOP_ON_ALARM, bit 31 of TEMPERATURE_LIMIT, in its RTL and 162 spare gates and scan flops in 12 islands for later changes on metal alone (records `runs/18_new_base_spares.rst` and `runs/19_release_run.rst`), and T22 keeps both.
Release 1.5 had added the alarm stop as a functional ECO on the routed top T20 (run E2, record `runs/17_eco_alarm_stop.rst`), and it builds from its own commit f0e715e.

![floorplan of the routed top](doc/layout_top.png)

The picture is the routed top of run E3, drawn by `make stripe_recovery-picture` from its database and the partitions' databases: the four page channels span the die with their eight store macros each, the combiner stands at the west of the middle row with its correction store, and the sensor (red) with its keep-out (orange) lies east of it among the top's own cells. The spare cells and their islands are green: six beside the register block, the sequencer, the sensor readout and the core reset, two in the south strip and four at the link registers in the edge channels. `doc/layout_top_m7.png` shows the top's M7 wiring over the partitions, where the outer page channels' buses cross rows 2 and 4.

## Targets and results

Figures come from the runs in the last column, which `runs/README.rst` lists with the records behind them.
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV and the locked uncertainty, on extracted parasitics.
The top is timed by `signoff` on the partitions' timing views, which now carry the partitions' derates on their setup and hold arcs; flat timing is the project's own check.
The partitions' figures come from the clean `make -j2 signoff SIGNOFF_CORES=8` of commit 9fe4f54 (record `runs/19_release_run.rst`), whose P16 and C8 were rebuilt bit for bit and signed off again for record 20. The top's come from E3's sign-off and the project's checks on E3, P16 and C8, run step by step in the working tree at commit 29cc5de (record `runs/20_reset_faults.rst`), not from one clean `make signoff`.
Rows that still name C6 were not measured again: C8 repeats C6 figure for figure (its `record` check passed).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, page channel | 909 ps, slack >= 0 | +6.7 ps | P16 sign-off |
| Core clock, setup at SS, combiner | 909 ps, slack >= 0 | +15.3 ps | C8 sign-off |
| Core clock, setup at SS, top | 909 ps, slack >= 0 | +40.1 ps | E3 sign-off |
| Core clock, setup at SS, flat across both levels | 909 ps, slack >= 0 | +12.6 ps (`func`), +608.8 ps (`shift`) | `check-flat-timing` on E3, P16, C8 |
| Hold at FF | slack >= 0 | +7.9 ps page channel, +6.4 ps combiner, +4.9 ps top; flat +6.5 ps (`func` and `shift`) | P16, C8, E3 sign-off, flat timing on E3 |
| Shift mode at 100 MHz | slack >= 0 | met at every level and in flat timing | P16, C8, E3 sign-off, flat timing |
| West beat to its extrinsic | at most 14 cycles | 12 (14 with 2 cycles of west skew) | bench `workload`, `skew` |
| Round of four pages | 256 cycles plus latency, at most 270 | 268 | bench `workload` |
| SLVT share | at most 25% of cells | 5.4% page channel, 10.2% combiner, 0% top | `check-slvt` on P16, C8, E3 |
| Utilization, page channel | 52% | 51.52% as placed | `check-floorplan` on P16 |
| Utilization, combiner | 48% | 48.08% | `check-floorplan` on C8 |
| Die area | at most the outlines fixed at RTL freeze | 10,361, 11,148 and 71,070 um2 (233.766 x 304.020 um) | P16, C8, E3 sign-off |
| Die height over width | 1.3 | 1.3005 (233.8 x 304.0 um) | `check-floorplan` on T22 |
| Channels between partitions and at the edges | at most 12 um | 7.728 um widest (the south strip) | `check-floorplan` on T22 |
| Static IR drop in a partition | 0.5% per rail | 0.37% page channel, 0.20% combiner | P16, C6 sign-off; `check-ir` on P16, C8, E3 |
| Static IR drop at the top | 1.5% per rail, VDDA included | 1.08% VDD, 0.87% VSS, 1.09% VDDA | E3 sign-off |
| Coverage | 90% of lines and branches | 99.4% / 99.0% page channel, 99.3% / 99.1% combiner, 98.4% / 97.0% top | P16, C6, E3 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 90% / 90% page channel, 97% / 85% combiner, 83% / 95% top | P16, C6, E3 sign-off |
| DRC | no marker beyond a stock block's | clean at every level | P16, C8, E3 sign-off |
| Routing rules in the database | no marker | none at any level | P16, C8, E3 sign-off |
| LVS (traced) | clean | clean at every level | P16, C8, E3 sign-off |
| Placed cells | 20,000 page channel, 36,000 combiner (corrected) | 19,682 (`EGRESS_DEPTH` 4), 35,451, and 5,483 of the top's own with 174 spare cells and ties apart | P16, C6 sign-off; E3 sign-off |

## Spare cells

The top holds 12 islands of spare cells beside its own logic (`flow/stripe_recovery/spares.tcl`, Top floorplan notes, Spare cells): in each a tie-low cell, 12 gates (NAND2, NOR2, AND2, OR2, AOI21, OAI21, AO22, XOR2, INV, a hold cell and two buffers) and one or two scan flops, 144 gates and 18 flops in all.
The gates are dont_touch on the instance with their inputs on the island's tie net, and the flops sit on the ungated `core_clk` or `fabric_clk` net and on the scan chains.
`make check-spare-clocks` fails when a spare flop's clock passes a clock gate, and `make spare-table` writes `doc/spares.rst`, which the integration notes list for chip-level ECO planning.
The partitions hold no spares.

## Status

The engine is **not signed off**: the top misses the mutants bar, which stands in `signoff/pending`.

- `page_channel` is signed off: P16 ended **SIGNOFF PASS** with 29 checks passed (setup +6.7 ps, hold +7.9 ps). `make partitions` rebuilt it bit for bit on the machine of record 20, where its sign-off passed again.
- `combiner` is signed off: C8 ended **SIGNOFF PASS** with 29 checks passed, rebuilt bit for bit and passed again in the same way.
- `stripe_recovery`, run E3: T22 on P16 and C8, routed with no marker, with the closure ECO `make stripe_recovery-eco` (a BUFx4 at the `ahb_hwdata[20]` pin for a 250.5 ps slew, and one hold cell one size up for -1.8 ps of hold at FF on `west_valid[3]`). Its sign-off ended **SIGNOFF OPEN** with 28 checks passed and `mutants` open: 25 of 30 caught, with the draw and survivors of T21, none of them in the lines of the reset mends. Setup +40.1 ps, hold +4.9 ps, static drop 1.09% at most. T22 itself ended FAIL on those two misses alone.
- A clean clone of cbfaabc under `env -i` rebuilt T22 bit for bit (`6_final.odb` sha1 282988cdf7) on the same partitions. The same clone then ran `make stripe_recovery-eco` at 29cc5de and gave E3 bit for bit (87a906e7ab).
- Flat timing (`make check-flat-timing` on E3, P16 and C8) meets setup and hold at SS and FF in `func` and `shift`: worst setup +12.6 ps, worst hold +6.5 ps.
- `make -k checks` passed every check on E3, P16 and C8 (12 minutes): `check-floorplan`, `check-slvt`, `check-scan` and `check-wells` at every level, `check-reset-x`, `check-lockstep`, `check-flat-timing`, `check-ir` (static drop split: 1.40% VDD and 1.24% VSS with the page channel, against 2%) and `check-spare-clocks`.
- CI (`.ci/run`, `make ci`), with the page channel's scan trace and shift now in it, took 6 minutes 55 seconds and passed on a fresh clone of 735e005 under `env -i` with an empty `HOME`, with nothing else running (record 20).

No clean `make signoff` of one commit has built E3: its figures come from the step-by-step runs of record 20. Release 1.6 (record `runs/release_1_6.rst`) was not released.

Hand-off views (`make views`) come from E3, P16 and C8 and their sign-off extractions (`build/views`), and every view was read back (`read_gds`, `read_views` at SS, TT and FF, each level in `func` and `shift`: PASS). The integration notes give their port timing beside T21's.

Release 1.5 (record `runs/release_1_5.rst`) added ECO 1 on T20 as run E2 and builds from its own commit f0e715e. Release 1.4 (record `runs/release_1_4.rst`) went out from one clean `make -j2 signoff` of commit fe461a4 that rebuilt P16, C8 and T20; releases 1.3 to 1.0 came before it.

Every miss stands in `signoff/pending` with its figure and run. The project's own checks are described in `doc/checks.rst`.

RTL freeze is at commit d465af8 (record `runs/05_rtl_freeze.rst`). After it, the RTL changed for failing reports: assertion guards for the partitions' gatesim, the top's reset gate on the link ports (run T5), the registered link handshake with its review (top setup -23.0 ps and flat -104.1 ps in run T8; record `runs/09_registered_handshake.rst`), three ingress slots after four overflowed the page channel's global route, and the port gate's multicycle assertion (run T9's first global route). Release 1.6 takes STOP_ON_ALARM into `rtl/ahb_registers.sv`, exactly as ECO 1 of release 1.5 had patched it (records 17 and 18). T22 mends three faults that trials of the register port found with either reset alone, each with a bench step that fails on the RTL before it (commit fb0c2ed, record 20).

## Using the repository

The tools are those of the machine: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and KLayout.
The sign-off command `signoff` is a tool that the project needs: its configurations are in `signoff/`, one for each level, and only its verdict SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks at every level, the page channel through placement, constraint checks of every level, and the project's floorplan, SLVT and scan chain checks on that placement, and its reset and lockstep checks |
| `make LEVEL-STAGE` | one flow stage of a level (`page_channel`, `combiner`, `stripe_recovery`; `synth`, `floorplan`, `place`, `cts`, `route`, `gds`) |
| `make -j2 signoff` | every level from a clean checkout to GDS, the two partitions side by side, then their `signoff` runs beside the top's flow and its closure ECO, the top's `signoff` and the project's own checks; a failing level does not stop the next, and the target fails at the end if any level or check failed (`build/signoff/verdicts`) |
| `make stripe_recovery-eco` | the closure ECO on the routed top (`flow/stripe_recovery/eco_closure.tcl`) into the `eco` variant, which the top's sign-off and the checks read |
| `make views` | after `make signoff`: the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of every level), each read back, and the port timing table, in `build/views` |
| `make check-spare-clocks`, `make spare-table` | the spare flops' clocks traced to their ports; the spare table `doc/spares.rst` from the routed top |
| `make stripe_recovery-picture` | the floorplan and M7 pictures of the routed top |
| `python3 model/make_cases.py` | rewrites the test cases from the reference model |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
Each partition's stages run at 5 threads and the top's at 7 (`CORES.LEVEL` in the Makefile; 8 up to run T12), so that a rebuild repeats the recorded databases: the top's detailed placement gives another database at 4 or 8 threads than at 7 (record 18).

## ECO scripts outside the flow

The top's closure ECO (`make stripe_recovery-eco`) is the one ECO in the chain that builds the current databases. The scripts of earlier ECOs stay in the tree for reference, and neither the flow nor CI reads them:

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
