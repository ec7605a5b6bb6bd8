# Rurutu-SRE stripe recovery engine

Rurutu-SRE is the soft stripe-recovery engine of an enterprise SSD controller.
When two to four pages of a NAND stripe fail LDPC decoding, four decoders iterate them jointly and stream their APPs through the engine, which returns offset min-sum extrinsics sign-corrected by the parity of the rest of the stripe.
It is built in ASAP7 for a 1.1 GHz core clock as four page channel partitions, one combiner partition and a top with the AHB-Lite register port, the stripe sequencer and an embedded thermal and droop sensor.

![placed top](doc/layout_top.png)

## Targets and results

The picture is the top after its clock tree (run T4, before its global route), drawn by `flow/lib/picture.py` from the database: the four page channels span the die, the combiner stands at the west of the middle row, the sensor with its halo east of it, and the top's own cells around the sensor.

Figures are from the runs named in the last column, which `runs/README.rst` lists with the records behind them.
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV and the locked uncertainty, on extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, page channel | 909 ps, slack >= 0 | -0.3 ps (1 of 9,709 endpoints) | P5 sign-off |
| Core clock, setup at SS, combiner | 909 ps, slack >= 0 | +5.7 ps | C4 sign-off |
| Hold at FF, page channel / combiner | slack >= 0 | +4.2 ps / +3.9 ps | P5, C4 sign-off |
| Core clock, setup at SS, top | 909 ps, slack >= 0 | -114 ps, interim views, after clock tree | T3 |
| Shift mode at 100 MHz | slack >= 0 | met at both partitions | P5, C4 sign-off |
| West beat to its extrinsic | at most 14 cycles | 11 (13 with 2 cycles of west skew) | bench `workload`, `skew` |
| Round of four pages | 256 cycles plus latency, at most 270 | 267 | bench `workload` |
| SLVT share | at most 25% of cells | 6.1% page channel, 8.5% combiner, as routed | `check-slvt` on P5, C4 |
| Utilization, page channel | 52% | 51.9% as placed | `check-floorplan` on P5 |
| Utilization, combiner | 48% | 48.7% as placed | `check-floorplan` on C4 |
| Die height over width | 1.3 | 1.3005 (233.8 x 304.0 um) | T2 |
| Top channels | at most 12 um | 4.5 um widest | `check-floorplan` on T2 |
| Sensor center from die center | at most 30 um | 14.8 um | `check-floorplan` on T2 |
| Static IR drop in a partition | 0.5% per rail | 0.36% page channel, 0.32% combiner | P5, C4 sign-off |
| Static IR drop at the top | 1.5% per rail, VDDA included | 1.13% VDD, 0.86% VSS at 25 mW a page channel, 2.9% / 2.2% at 65 mW, near the 72 mW that the page channel's sign-off run measures (the flow's own estimate, not sign-off) | T3 |
| Coverage | 90% of lines and branches | 99.3% / 98.9% page channel, 99.2% / 99.0% combiner | P5, C4 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 97% / 90% page channel, 97% / 85% combiner, 83% / 95% top | sign-off, CI |
| DRC, LVS | no marker | clean at both partitions | P5, C4 sign-off |
| Placed cells | 20,000 page channel, 36,000 combiner (corrected) | 20,830 (`EGRESS_DEPTH` 6), 36,413 | P5, C4 sign-off |

## Status

The design is **not signed off**. No level has reached SIGNOFF PASS yet.

- `combiner`: 26 of 27 judged checks pass. Clock slew at TT is 63.6 ps on 7 of 4,442 pins, against a limit of 60 (run C4).
- `page_channel`: 24 pass. Still open are one endpoint 0.3 ps short, port-register skew (72 ps against 45 ps), clock slew on 2 pins, the slew of `west_ready`, the fan-out of 14 leaf buffers and one scan port buffer (run P5).
- `stripe_recovery`: placed and taken through its clock tree, on views of the partitions written in scratch from their databases. Its global route was stopped after 29 minutes without converging (run T4). It has not been routed, and it has had no whole sign-off run. The open items are setup on `east_ready` to the far rows (-114 ps, run T3), the top's IR drop at the page channel's real power, and the `levels` check, which waits for the partitions to pass.
- Mutants at the top catch 25 of 30 against the 26 needed. The five survivors change nothing at the ports under a legal configuration, and `signoff/pending` gives the reason for each.
- `EGRESS_DEPTH` stays at 6. The page channel routes at 20,830 cells. Four skid entries would come nearer to 20,000 (about 20,100), but that change needs both partitions rebuilt.

Every miss stands in `signoff/pending` with its figure and run. The project's own checks are described in `doc/checks.rst`. The floorplan, SLVT, reset, scan and IR-split checks pass on the current databases. Flat timing across both levels needs the routed top and has not been run.

RTL freeze is at commit d465af8 (record `runs/05_rtl_freeze.rst`). After it, the only RTL change is the assertion guards that the sign-off gatesim runs called for.

## Using the repository

The tools are those of the machine: OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD and KLayout.
The sign-off command `signoff` is a tool that the project needs: its configurations are in `signoff/`, one for each level, and only its verdict SIGNOFF PASS signs a level off.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks at every level, the page channel through placement, constraint checks of every level, and the project's own floorplan and reset checks |
| `make LEVEL-STAGE` | one flow stage of a level (`page_channel`, `combiner`, `stripe_recovery`; `synth`, `floorplan`, `place`, `cts`, `route`, `gds`) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `python3 model/make_cases.py` | rewrites the test cases from the reference model |

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.

## Documents

- `doc/specification.rst`: the engine, its pipeline, flow control, clocks, resets, floorplan and power
- `doc/interface.rst`: ports, link protocol, registers, and the outcome where requests meet
- `doc/partitions.rst`: the pins between levels
- `doc/floorplan.rst` and `doc/implementation.rst`: sizes, floorplans, grids and budgets as derived
- `doc/integration.rst`: notes for chip integration
- `doc/verification.rst`, `doc/checks.rst`: the testbench and the project's own checks
- `doc/design_review.rst`: review findings with their fixes and covering runs
- `runs/`: the run table and the records of runs that decided something
