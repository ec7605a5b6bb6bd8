# Rurutu-SRE stripe recovery engine

Rurutu-SRE is the soft stripe-recovery engine of an enterprise SSD controller.
When two to four pages of a NAND stripe fail LDPC decoding, four decoders iterate them jointly and stream their APPs through the engine, which returns offset min-sum extrinsics sign-corrected by the parity of the rest of the stripe.
It is built in ASAP7 for a 1.1 GHz core clock as four page channel partitions, one combiner partition and a top with the AHB-Lite register port, the stripe sequencer and an embedded thermal and droop sensor.

![placed top](doc/layout_top.png)

## Targets and results

The picture is the routed top (run T8), drawn by `make stripe_recovery-picture` from its database with the cell outlines and M4 to M7: the four page channels span the die, the combiner stands at the west of the middle row, the sensor with its keep-out east of it, and the top's own cells around the sensor. The dense M7 over rows 2 and 4 carries the buses of the outer page channels to the combiner.

Figures are from the runs named in the last column, which `runs/README.rst` lists with the records behind them.
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV and the locked uncertainty, on extracted parasitics.
The top is timed by `signoff` on the partitions' timing views; flat timing is the project's own check.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, page channel | 909 ps, slack >= 0 | +1.9 ps | P6 sign-off |
| Core clock, setup at SS, combiner | 909 ps, slack >= 0 | +4.9 ps | C5 sign-off |
| Core clock, setup at SS, top | 909 ps, slack >= 0 | -23.0 ps on 3 `east_ready` endpoints | T8 sign-off |
| Core clock, setup at SS, flat across both levels | 909 ps, slack >= 0 | -104.1 ps (`func`), +614.7 ps (`shift`) | `check-flat-timing` on T8, P6, C5 |
| Hold at FF | slack >= 0 | +0.4 ps page channel, +6.7 ps combiner, -7.3 ps top (7 `west_data` bits) | P6, C5, T8 sign-off |
| Shift mode at 100 MHz | slack >= 0 | met at both partitions; top hold as in `func` | P6, C5, T8 sign-off |
| West beat to its extrinsic | at most 14 cycles | 11 (13 with 2 cycles of west skew) | bench `workload`, `skew` |
| Round of four pages | 256 cycles plus latency, at most 270 | 267 | bench `workload` |
| SLVT share | at most 25% of cells | 6.4% page channel, 8.5% combiner, 0% top, as routed | `check-slvt` on P6, C5, T8 |
| Utilization, page channel | 52% | 51.95% as placed | `check-floorplan` on P6 |
| Utilization, combiner | 48% | 48.73% as placed | `check-floorplan` on C5 |
| Die height over width | 1.3 | 1.3005 (233.8 x 304.0 um) | T8 |
| Top channels | at most 12 um | 7.7 um widest (the south strip), 4.0 um between rows | `check-floorplan` on T8 |
| Sensor center from die center | at most 30 um | 14.8 um | `check-floorplan` on T8 |
| Static IR drop in a partition | 0.5% per rail | 0.29% page channel, 0.33% combiner | P6, C5 sign-off |
| Static IR drop at the top | 1.5% per rail, VDDA included | 1.08% VDD, 0.87% VSS, 0.54% VDDA with the store macros at the specification's power (3.27% / 2.62% with the fake macros' Liberty power, run T5); with the combiner's drop, 1.41% VDD in all (`check-ir`) | T8 sign-off |
| Coverage | 90% of lines and branches | 99.3% / 98.9% page channel, 99.2% / 99.0% combiner, 98.0% / 96.5% top (lines / branches) | P6, C5, T8 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 97% / 90% page channel, 97% / 85% combiner, 83% / 95% top | sign-off, CI |
| DRC | no marker beyond a stock block's | clean at every level | P6, C5, T8 sign-off |
| LVS (traced) | clean | clean at both partitions; at the top only `wells`, a tool row | P6, C5, T8 sign-off |
| Placed cells | 20,000 page channel, 36,000 combiner (corrected) | 20,974 (`EGRESS_DEPTH` 6), 36,418, and 5,876 of the top's own | P6, C5, T8 sign-off |

## Status

The design is **not signed off**. No level has reached SIGNOFF PASS.

- `page_channel` (run P6) and `combiner` (run C5) end SIGNOFF OPEN with 25 checks passed. Open are clock slew on a few pins whose registers stand 55 um from their leaf buffer (65.1 and 80.5 ps at TT, limit 60), slews on long port nets, 16 leaf buffers of the page channel over the fan-out limit of 32, and `scan_in[1]` without a port buffer. A scripted ECO (`make LEVEL-eco`, record `runs/08_partition_eco.rst`) fixes these, but its detailed route drops the router's patch shapes, so its databases fail `routing` and are not used.
- `stripe_recovery` (run T8) is routed to GDS and ends SIGNOFF OPEN: it passes 23 checks, among them `drc`, `ir`, `clocks`, `gatesim` and `crossings`. Its misses stand in `signoff/pending`: `slack` (`east_ready` to page channel 0, -23.0 ps; 7 `west_data` hold misses of up to 7.3 ps), `electrical` (56 slew pins, one port without a buffer), `routing` (one M7 spacing marker) and `lvs` `wells`, which is a `tool:` row: the command counts the partitions' n-wells without looking inside them for their taps, and `scripts/check_wells.py` stands in for it and passes on the top's GDS. `levels` is open while the partitions are open, and `mutants` catch 25 of 30 against the 26 needed; the five survivors cannot change a port under a legal use of the engine, which `signoff/pending` argues one by one.
- Flat timing across both levels (`make check-flat-timing`) misses setup by 104 ps at SS in `func` on the same `east_ready` paths, because the views leave out the OCV inside the page channel and the slow edge that the top's wire delivers to its pins.
- `EGRESS_DEPTH` stays at 6. The page channel routes at 20,974 cells. Four skid entries would come nearer to 20,000, but that change needs both partitions rebuilt.

Every miss stands in `signoff/pending` with its figure and run. The project's own checks are described in `doc/checks.rst`.

RTL freeze is at commit d465af8 (record `runs/05_rtl_freeze.rst`). After it, the RTL changed twice: assertion guards that the partitions' gatesim runs called for, and a gate at the top that holds `west_ready` and `east_valid` low from the fall of `core_rst_n`, after the top's gatesim saw an east beat from a random power-up state (run T5, record `runs/top_04_routed.rst`).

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
