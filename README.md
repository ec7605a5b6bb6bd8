# Rurutu-SRE stripe recovery engine

Rurutu-SRE is the soft stripe-recovery engine of an enterprise SSD controller.
When two to four pages of a NAND stripe fail LDPC decoding, four decoders iterate them jointly and stream their APPs through the engine, which returns offset min-sum extrinsics sign-corrected by the parity of the rest of the stripe.
It is built in ASAP7 for a 1.1 GHz core clock as four page channel partitions, one combiner partition and a top with the AHB-Lite register port, the stripe sequencer and an embedded thermal and droop sensor.

![floorplan of the routed top](doc/layout_top.png)

The picture is the routed top of run T11, drawn by `make stripe_recovery-picture` from its database and the partitions' databases: the four page channels span the die with their eight store macros each, the combiner stands at the west of the middle row with its correction store, and the sensor (red) with its keep-out (orange) lies east of it among the top's own cells. `doc/layout_top_m7.png` shows the top's M7 wiring over the partitions, where the outer page channels' buses cross rows 2 and 4.

## Targets and results

Figures come from the runs in the last column, which `runs/README.rst` lists with the records behind them.
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV and the locked uncertainty, on extracted parasitics.
The top is timed by `signoff` on the partitions' timing views; flat timing is the project's own check.
The figures are those of the flow files at the commit that records them (runs P8, C6 and T11).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, page channel | 909 ps, slack >= 0 | +7.2 ps | P8 sign-off |
| Core clock, setup at SS, combiner | 909 ps, slack >= 0 | +15.3 ps | C6 sign-off |
| Core clock, setup at SS, top | 909 ps, slack >= 0 | +26.2 ps | T11 sign-off |
| Core clock, setup at SS, flat across both levels | 909 ps, slack >= 0 | -23.7 ps (`func`, `west_data` into page channel 3's ingress slots), +689.4 ps (`shift`) | `check-flat-timing` on T11, P8, C6 |
| Hold at FF | slack >= 0 | +1.3 ps page channel, +6.4 ps combiner, -4.2 ps top (5 `west_data` bits into page channel 3); flat +1.3 ps | P8, C6, T11 sign-off, flat timing |
| Shift mode at 100 MHz | slack >= 0 | met at every level and in flat timing | P8, C6, T11 sign-off, flat timing |
| West beat to its extrinsic | at most 14 cycles | 12 (14 with 2 cycles of west skew) | bench `workload`, `skew` |
| Round of four pages | 256 cycles plus latency, at most 270 | 268 | bench `workload` |
| SLVT share | at most 25% of cells | 5.1% page channel, 10.2% combiner, 0% top | `check-slvt` on P8, C6, T11 |
| Utilization, page channel | 52% | 51.36% as placed | `check-floorplan` on P8 |
| Utilization, combiner | 48% | 48.08% | `check-floorplan` on C6 |
| Die area | at most the outlines fixed at RTL freeze | 10,361, 11,148 and 71,070 um2 | P8, C6, T11 sign-off |
| Die height over width | 1.3 | 1.3005 (233.8 x 304.0 um) | T11 |
| Static IR drop in a partition | 0.5% per rail | 0.28% page channel, 0.20% combiner | P8, C6 sign-off |
| Static IR drop at the top | 1.5% per rail, VDDA included | 1.08% VDD, 0.87% VSS, 1.09% VDDA | T11 sign-off |
| Coverage | 90% of lines and branches | 99.4% / 99.0% page channel, 99.3% / 99.1% combiner, 98.1% / 96.6% top | P8, C6, T11 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 90% / 90% page channel, 97% / 85% combiner, 83% / 95% top | P8, C6, T11 sign-off |
| DRC | no marker beyond a stock block's | clean at every level | P8, C6, T11 sign-off |
| LVS (traced) | clean | clean at the combiner and the top; 3 shorts in the page channel at its router markers | P8, C6, T11 sign-off |
| Placed cells | 20,000 page channel, 36,000 combiner (corrected) | 19,958 (`EGRESS_DEPTH` 4), 35,451, and 5,771 of the top's own | P8, C6, T11 sign-off |

## Status

The design is **not signed off**.

- `combiner` is signed off: run C6 ended **SIGNOFF PASS** with 28 checks passed, its figures recorded in `runs/signoff.csv`.
- `page_channel` (run P8) ends SIGNOFF FAIL. Setup (+7.2 ps), hold (+1.3 ps) and clock slew (38.9 ps) now pass, after the tree step splits far sinks at 18 um, delays early clock gates and repairs hold with finer delay cells (`runs/11_page_channel_tree_and_hold.rst`). Open are 10 router markers and 3 LVS shorts in the corner beside the `west_data` pins, crowded with about 400 port buffers and hold cells, and 6 slew pins. The ECO that routes those nets again held 2 markers after 39 iterations and was stopped, so it is not in the chain.
- `stripe_recovery` (run T11) ends SIGNOFF FAIL with 21 checks passed. Routing, DRC and LVS are clean once the grid's M7 stubs end clear of the crossed page channels' edges, port-register skew passes (30.3 ps) with repeater-fed far leaves and clocks on M4 to M7, and output setup passes with the partitions 40 ps late (`runs/top_07_routing_and_port_clocks.rst`). Open are hold of -4.2 ps on 5 `west_data` bits, 9 slew pins, the page channel's level and the mutants (25 of 30).
- Every database was rebuilt from an empty `build/` at commit 649c110 (runs P9, C7 and T12, record `runs/12_clean_rebuild.rst`). The partitions repeat P8 and C6 figure for figure: the combiner passes (SIGNOFF PASS, 29 checks), the page channel ends SIGNOFF OPEN, every failure on the pending list, and the top repeats T11 (setup +26.2 ps, hold -4.2 ps) and ends SIGNOFF OPEN with 26 checks passed. The page channel's router markers come from 462 `west_data` port buffers that the placer pulls into the 10 by 12 um north-west corner, 80% full, beside only 73 of their pins; putting each port buffer at its own pin is the next fix and has not been run.
- The link inputs into the page channels are the last timing item. The page channel's fast view asks up to 125 ps of hold at `west_data`, so the top adds delay cells, and flat timing then misses setup at SS by 23.7 ps on the same paths while it meets their hold at FF with 15.5 ps to spare. The ingress slots are still clocked 14 to 23 ps after the page channel's ungated registers.

Release 1.1 (record `runs/release_1_1.rst`) goes out from runs P8, C6 and T11 with `signoff run --release` on each level: the combiner passes the release bars (its run of release 1.0), and the page channel and the top fail, so the release is not signed off. Release 1.0 (`runs/release_1_0.rst`) went out from runs P7, C6 and T9. Neither was made by one clean `make signoff`, but stage by stage from the committed flow, and the hand-off views were last built for release 1.0.

Every miss stands in `signoff/pending` with its figure and run. The project's own checks are described in `doc/checks.rst`.

RTL freeze is at commit d465af8 (record `runs/05_rtl_freeze.rst`). After it, the RTL changed for failing reports: assertion guards for the partitions' gatesim, the top's reset gate on the link ports (run T5), the registered link handshake with its review (top setup -23.0 ps and flat -104.1 ps in run T8; record `runs/09_registered_handshake.rst`), three ingress slots after four overflowed the page channel's global route, and the port gate's multicycle assertion (run T9's first global route).

## Using the repository

The tools are those of the machine: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and KLayout.
The sign-off command `signoff` is a tool that the project needs: its configurations are in `signoff/`, one for each level, and only its verdict SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks at every level, the page channel through placement, constraint checks of every level, and the project's own floorplan, reset and lockstep checks |
| `make LEVEL-STAGE` | one flow stage of a level (`page_channel`, `combiner`, `stripe_recovery`; `synth`, `floorplan`, `place`, `cts`, `route`, `gds`) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks; a failing level does not stop the next, and the target fails at the end if any level or check failed (`build/signoff/verdicts`) |
| `make views` | after `make signoff`: the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of every level), each read back, and the port timing table |
| `make stripe_recovery-picture` | the floorplan and M7 pictures of the routed top |
| `python3 model/make_cases.py` | rewrites the test cases from the reference model |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
Each partition's stages run at 5 threads and the top's at 8 (`CORES.LEVEL` in the Makefile), so that a rebuild repeats the recorded databases.

## Documents

- `doc/specification.rst`: the engine, its pipeline, flow control, clocks, resets, floorplan and power
- `doc/interface.rst`: ports, link protocol, registers, and the outcome where requests meet
- `doc/partitions.rst`: the pins between levels
- `doc/floorplan.rst` and `doc/implementation.rst`: sizes, floorplans, grids and budgets as derived
- `doc/integration.rst`: notes for chip integration
- `doc/verification.rst`, `doc/checks.rst`: the testbench and the project's own checks
- `doc/design_review.rst`: review findings with their fixes and covering runs
- `runs/`: the run table and the records of runs that decided something
