# Skardu-SBD

Skardu-SBD is the subband detector slice of a coded-excitation ultrasound SoC.
It takes one beamformed RF line as 16-bit samples, compresses the chirp echo
with four subband mismatched filters of 96 complex taps, detects and
log-compresses each band, and compounds the four bands into one 8-bit result
per input sample. It comes as two flat blocks in ASAP7 with the same function,
ports, clocks, modes and register map:

- `skardu_sbd`, three tap slots and 11 SRAM macros, about 48,100 placed
  instances. One layout serves two speed grades: it is closed at 1.25 GHz
  (800 ps), for front ends of up to 37.5 MS/s, and it also signs off at the
  mission's 1.0 GHz for 30 MS/s.
- `skardu_sbd4`, the four-slot derivative, 16 lanes and 14 SRAM macros, about
  61,300 placed instances, at 1.0 GHz for a 40 MS/s front end. From release
  1.5 it reads `0x5BD0_0004` from `ID`, the three-slot block `0x5BD0_0003`.

![Routed layout of skardu_sbd, run r22](runs/r22_routed.png)

This is release 1.5.1, from commit 88e7326; later commits add only run records
and documents. It mends a kernel write that could be acknowledged and then lost
when a core reset began: the sequencer grants no bank operation while the core
reset's `hold` is asserted, so once you have seen `cfg_ack` for a kernel write
the bank holds the new value (Skardu-SBD Interface, section Resets). The fix is
in the RTL of both blocks, which now also carries release 1.5's `ID` by field,
and both layouts are built again from the sources. Every mask of both blocks
changes against release 1.5. Release 1.5's ECO scripts, patch and digest check
stay in the tree (`eco/`, `flow/eco_id*.tcl`) outside the build and CI, and run
at commit 04398f6.

Run r22 built both layouts from an empty `build/` at commit 06b15ac, whose stage
inputs are this release's. Each configuration then recorded its figures in a
run of its own, and `make signoff SIGNOFF_FLAGS=--release` ran at 88e7326 on the
same build with no stage rebuilt:

```
make signoff SIGNOFF_FLAGS=--release at 88e7326:
SIGNOFF PASS skardu_sbd_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS skardu_sbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS skardu_sbd4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
signoff: passed: signoff-skardu_sbd_1g25 signoff-skardu_sbd own-checks-skardu_sbd signoff-skardu_sbd4 own-checks-skardu_sbd4
signoff: failed: none
make check-views: 88 passed (skardu_sbd), 85 passed (skardu_sbd4)
```

`signoff/pending` is empty.

## Targets and results

Figures are from run r22 at 800 ps in both modes at every corner, unless another
source is named. Figures that touch the SRAMs rest on their typical-only views
and are estimates.

| Target | Limit | Measured |
| --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, setup | 800 ps, 30 ps uncertainty, 5% OCV; the releases keep +20 ps | +27.0 ps WNS, TNS 0 |
| Hold at FF and SS, both modes | 8 ps uncertainty; the releases keep +5 ps at FF | +9.2 ps WNS (FF) |
| Scan shift at 100 MHz, setup | 10 ns | +555.0 ps |
| Register-port clock, 250 MHz, asynchronous | 4.0 ns, 120 ps uncertainty | met (slack check) |
| Port budgets (RF 450 ps, results 500 ps, register port 1.8 ns outside) | from the mean clock arrival; 320 ps and 270 ps left inside at 800 ps | met (sdc and clocks checks), port skew 14.2 ps |
| Every `set_max_delay`, both modes | at most 800 ps | 800 ps (resets and both handshake directions) |
| `test_mode` paths, 400 ps budget, SS and FF | no negative slack (own check, sign-off holds `test_mode` at 0) | setup +50.4 ps at SS, hold +16.1 ps at FF |
| Core clock insertion at SS, TT, FF | at most 350 ps | 290.7, 229.2, 197.8 ps to the latest pin (own check); 269.8 ps mean at SS (sign-off) |
| Core clock skew at SS, TT, FF | at most 80 ps | 39.3, 31.7, 28.4 ps (own check, flip-flops and macro pins) |
| Static IR drop at the power-virus power | at most 2.4% (3% at 1.25 times) | VDD 2.00%, VSS 1.74%; 2.50% and 2.18% at 1.25 times (estimate) |
| Power on the virus window at TT without the macros | at most 36.0 mW at 800 ps | 32.40 mW; 74.22 mW with the macros (estimate) |
| Cell area without the spare cells | at most 7,000 um2 | 6,437.6 um2 (6,500.9 um2 with 63.3 um2 of spares in 62 groups, 0.98%) |
| Hold buffers | at most 1,500 | 1,061, of them 382 HB4xp67 delay cells on macro inputs |
| SLVT share of instances | at most 32%, by unit | 2.1% (lanes 0.0%, band sum through compounding 1.2%, input and output stage 5.3%, repair and clock buffers 17.9%) |
| Outline and pins | release 1.0's: 207.36 x 103.68 um, 376 rows, every pin in place | unchanged (`make check-pins`: 170 pins and the die match); 49.3% utilization after routing |
| Signal layers | M7 and below | no signal wire on M8 or M9 |
| Router and deck DRC | none | 0 router markers, 0 deck markers |
| LVS, equivalence, RTL match, crossings, gate simulation at 800 ps | pass | pass |
| Throughput | at least 37.5 MS/s | 39.06 MS/s; 38.22 MS/s with continuous kernel writes |
| Power-virus run | at most 20,000 cycles | 19,982 cycles, window 3,113 cycles |
| Coverage | 90% lines and branches; at least release 1.2's 99.4% and 98.6% | 99.4% lines (649 of 653), 99.3% branches (274 of 276) |
| Mutants | 85% of 30, 70% of 20; release 1.2 had 27 of 30 and 18 of 20 | 27 of 30, 18 of 20; survivors 32 and 101 fail unit testbenches (`make check-unit-mutants`) |
| Timing models | early and late clock-to-output, setup, hold and insertion with OCV at SS, TT, FF | `make check-views`: 88 of 88; every input's setup and hold at or above the database's requirement, within 0.001 ps of it |

The 1.0 GHz grade is the same layout, signed off as `skardu_sbd` with the
mission's limits:

| Target | Limit | Measured at 1,000 ps |
| --- | --- | --- |
| Setup at SS / hold at FF | +20 ps / +5 ps kept | +227.0 ps / +9.2 ps |
| Throughput | at least 30 MS/s | 31.25 MS/s; 30.27 MS/s with continuous kernel writes |
| Power on the virus window at TT without the macros | at most 28.8 mW (28.8 pJ a cycle, as at 800 ps) | 25.96 mW; 59.41 mW with the macros (estimate) |
| Static IR drop | at most 2.4% (3% at 1.25 times) | VDD 1.60%, VSS 1.40%; 2.00% and 1.75% at 1.25 times (estimate) |
| Power-virus run | at most 20,000 cycles | 19,982 cycles, window 5,666 cycles |
| Every other target | as above | the same layout, tree and checks |

The four-slot derivative is signed off as `skardu_sbd4` with the mission's
limits at 1.0 GHz and its own throughput, die and cell limits (run r22):

| Target | Limit | Measured |
| --- | --- | --- |
| Setup at SS, function mode | 1,000 ps, 30 ps uncertainty, 5% OCV; +20 ps kept | +40.2 ps WNS, TNS 0 |
| Hold at FF, both modes | 8 ps uncertainty; +5 ps kept | +9.8 ps WNS |
| Scan shift at 100 MHz | 10 ns | +607.8 ps |
| `test_mode` paths, SS and FF | no negative slack (own check) | setup +77.3 ps at SS, hold +26.7 ps at FF |
| Core clock insertion and skew at SS, TT, FF | at most 350 ps and 80 ps | 299.7 / 59.8, 238.3 / 49.8, 211.4 / 49.3 ps (own check) |
| Static IR drop at the power-virus power | at most 2.4% (3% at 1.25 times) | VDD 1.47%, VSS 1.46%; 1.84% and 1.82% at 1.25 times (estimate) |
| Power on the virus window at TT without the macros | at most 35.5 mW | 34.19 mW; 77.74 mW with the macros (estimate) |
| Hold buffers | at most 2,000 | 1,213, of them 517 HB4xp67 delay cells on macro inputs |
| Spare cells | 1% of the cell area, in groups | 0.98%, 78 groups of 10 cells |
| SLVT share of instances | at most 32%, by unit | 1.5% (lanes 0.0%, repair and clock buffers 17.9%) |
| Die | at most 27,000 um2, 2:1 | 226.80 x 113.40 um, 25,719 um2; 52.0% utilization after routing |
| Cells | at most 117,600 | 59,092 synthesized, 61,316 placed |
| Pins | the three-slot block's edges and rules | `make check-pins TOP=skardu_sbd4`: 170 pins at `constraints/pins_skardu_sbd4.csv` |
| Router and deck DRC, LVS, equivalence, RTL match, crossings, gate simulation | pass | pass, 0 router and 0 deck markers |
| Throughput | at least 40.0 MS/s | 41.67 MS/s; 40.78 MS/s with continuous kernel writes |
| Power-virus run | at most 20,000 cycles, all 12 slot macros read in every window cycle | 19,982 cycles, window 5,674 cycles, 12 of 12 macros (`make check-virus-reads TOP=skardu_sbd4`) |
| Coverage | 90% of lines and branches | 99.4% lines (656 of 660), 99.3% branches (276 of 278) |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 |
| Timing models | as the three-slot block's | `make check-views TOP=skardu_sbd4`: 85 of 85 |

## Three-slot block against the derivative

| Figure | `skardu_sbd` at 1,000 ps | `skardu_sbd_1g25` at 800 ps | `skardu_sbd4` at 1,000 ps |
| --- | --- | --- | --- |
| Synthesized cells by unit: lanes, detection through compounding, memory staging, sequencer, register port | 32,646, 8,118, 2,454, 723, 2,065 | the same netlist | 43,749, 9,916, 2,459, 784, 2,177 |
| Synthesized cells with the macros, and placed cells | 46,027 and 48,116 | the same layout | 59,106 and 61,316 |
| Cell area and macro area | 6,500.9 and 3,571.4 um2 | the same layout | 8,231.8 and 4,527.8 um2 |
| Outline and utilization after routing | 207.36 x 103.68 um, 49.3% | the same layout | 226.80 x 113.40 um, 52.0% |
| Setup at SS / hold at FF | +227.0 / +9.2 ps | +27.0 / +9.2 ps | +40.2 / +9.8 ps |
| Insertion / skew at SS (own check) | 290.7 / 39.3 ps | the same tree | 299.7 / 59.8 ps |
| Throughput; with continuous kernel writes | 31.25; 30.27 MS/s | 39.06; 38.22 MS/s | 41.67; 40.78 MS/s |
| Virus power without / with the macros (estimate) | 25.96 / 59.41 mW | 32.40 / 74.22 mW | 34.19 / 77.74 mW |
| Energy per result without / with the macros | 0.83 / 1.90 nJ | 0.83 / 1.90 nJ | 0.82 / 1.87 nJ |
| IR drop VDD / VSS at the virus power (estimate) | 1.60 / 1.40% | 2.00 / 1.74% | 1.47 / 1.46% |
| SLVT share | 2.1% | 2.1% | 1.5% |
| Scan chains, flip-flops per chain | seven on `clk` of 775 or 776, one on `cfg_clk` of 84 | the same | seven on `clk` of 938 or 939, one on `cfg_clk` of 84 |
| Coverage, lines / branches | 649 of 653 / 274 of 276 | 649 of 653 / 274 of 276 | 656 of 660 / 276 of 278 |
| Mutants | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 17 of 20 |

The energy per result is the virus power over the rate of results. Every
figure is from run r22, whose record is `runs/r22_release_1_5_1.rst`. Release
1.5's figures, which were release 1.4's layouts, are in
`runs/r19_release_1_4.rst` and `runs/r21_release_1_5.rst`.

## Status

Open, and not a sign-off item:

- The output FIFO acts on `test_mode` one cycle late, because a register was
  needed to meet its 400 ps budget. `test_mode` must rise at least one cycle
  before `scan_en` for the output banks to be idle from the first shift.
  `u_output.test_mode_held` is on no scan chain. This holds for both blocks.
- The bench cannot see the output banks' `test_mode` input alone tied to 0;
  sign-off sets the matching mutant aside.
- Five mutants survive the three-slot bench and six the derivative's, because
  they change nothing at the ports. Five are the same mutations in both draws;
  `|lower_blocks` in the envelope and `product_valid` stuck at 1 in a lane (32
  and 101 of the three-slot draw, 31 and 106 of the derivative's) fail the
  project's unit testbenches (`make check-unit-mutants`). The derivative's
  survivor 90 changes a counter value of the bubble spacing that no output can
  tell apart. The specification's Verification section gives the reason for
  each.
- Hold at FF is +9.2 ps in the three-slot block and +9.8 ps in the derivative,
  within 5 ps of the +5 ps kept, and setup at SS in the three-slot block's
  800 ps grade is +27.0 ps, 7 ps over the +20 ps kept (release 1.3's layout had
  +37.7 ps).
- Power, IR drop and the SRAM paths rest on typical-only SRAM views and are
  estimates, and the kit has no SRAM layout for DRC and LVS. The deck check
  samples the die.
- The timing models carry the block's 5% OCV in every arc, with the block's
  clock uncertainty in the setup and hold arcs as `write_timing_model` counts
  it, so the level above adds its own uncertainty on top. They add 1 ps to the
  clock-to-output arcs for the bend of the arrival between table loads, carry
  no guard for a slow input slew, and the early arc has its own `sdf_cond`.
- The placer does not keep the derivative's standard cells to the column plan:
  in run r18 slot 3's lanes spread into the east strip and the sequencer sat
  west of the band sum. Timing is met, so no region was added. Run r22's
  placement was not looked at by unit.
- Release 1.4's four-slot parts read `0x5BD0_0003` from `ID`, the three-slot
  value, so a driver must learn from the SoC which block it has when the part
  may be of release 1.4 (Skardu-SBD Interface, section Register map).
- Release 1.5's ECO (`eco/release_1_5.mk`, `flow/eco_id*.tcl`,
  `eco/release_1_5.patch`) and its digest check (`eco/base_digest.mk`) are not
  part of the build, because the sources now carry the `ID` change. They run
  at commit 04398f6 and were not run again here.
- The kernel writes against a minimum core reset are part of the run
  `reset_minimum`, because sign-off allows at most 12 runs in a testbench. The
  run times each write from the access latency that the bench knows, and it
  cannot see the grant itself. Against release 1.5's RTL it fails three times
  in each configuration.
- A kernel write granted at edge k+1 reaches the bank, but its acknowledge lasts
  two `clk` cycles and the port can miss it, so the write is then performed a
  second time after the reset and acknowledged once. This is the outcome that
  Skardu-SBD Interface, section Resets, allows.
- `make signoff` signs off one block's configurations at a time, because five
  sign-off runs side by side ran the 48 GB machine out of memory (run r20).
- `make gate-power` was not run on the release build and still splits the
  three-slot block's 1.0 GHz run only.
- Each release before this one builds from its commit, but its `signoff run`
  compares the lock with today's, so the lock check of an earlier release fails
  on the files that changed since.
- The read counts of the slot macros in the power-virus window come from the
  project's own check (`make check-virus-reads`), because sign-off rejects a
  testbench that reaches inside the design.
- The detection path and MAC lane testbenches (`make check-detect`, `make
  check-lane`) run in the own checks, not in sign-off, whose bench has one top.
- The clock buffers of coefficient bank B in slots 0, 1 and 2 of the three-slot
  block find no site 4 um clear of other clock drivers and stay at their first
  site.

## Earlier releases

Each release builds from its own commit with the tools named below. Check out
the commit in a clean clone, make `build/` empty (or a link to an empty
folder) and run the command.

| Release | Commit | Command | What it builds |
| --- | --- | --- | --- |
| 1.0 | 5c40d62 | `make signoff` | the 1.0 GHz layout with a band sum and detection path per band |
| 1.1 | a12e24c | `make signoff` | the 1.0 GHz layout with the band-serial detection path |
| 1.2 | 572b6bf | `make signoff` | release 1.1's layout, then the metal-only ECO of `eco/release_1_2.patch` on it (`make signoff-base` and `make signoff-eco` run one release) |
| 1.3 | 4392496 | `make signoff` | the three-slot layout at 800 ps, signed off at 1.25 GHz and 1.0 GHz |
| 1.4 | bd72bac | `make signoff` | both layouts side by side, three configurations and both blocks' own checks |
| 1.5 | 04398f6 | `make signoff` | release 1.4's layouts, held to its digest, and the ECO on the derivative's; four configurations, the own checks of both blocks and the ECO's checks |
| 1.5.1 | 88e7326 | `make signoff` | this release: both layouts from the sources, three configurations and both blocks' own checks |

## Using the repository

The design is described in `doc/specification.rst` (function, pipeline,
floorplan, clocking, power grid, budgets, the speed grades) and
`doc/interface.rst` (ports, handshakes, registers, reset behaviour per grade).
`doc/integration.rst` covers the hand-off views and what the level above must
provide, and `doc/design_review.rst` lists the faults found in the plan and the
tests that cover them. Run records are in `runs/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: for the three-slot block, sign-off of lock, design, bench, coverage and mutants at 800 ps, of design and bench at 1,000 ps, the flow through global placement with its setup checks, the early sign-off and the floorplan check, and its synthesized netlist against release 1.5.1's; the same for the derivative at 1,000 ps but the netlist; and the reference model's self-test at three and four slots (`ci-model`) |
| `make place` | RTL to detailed placement (`build/skardu_sbd/5_place.odb`), at 800 ps; with `TOP=skardu_sbd4` the derivative in `build/skardu_sbd4` at 1,000 ps (every flow and check target takes `TOP`) |
| `make gds` | clock tree, routing, router ECO, fill, final database, SPEF, netlist and GDS |
| `make signoff` | builds both layouts side by side at eight threads each (their detailed routers take turns), signs off `skardu_sbd_1g25` (800 ps) and `skardu_sbd` (1,000 ps) side by side and then `skardu_sbd4` (1,000 ps), and runs the own checks of both layouts; `SIGNOFF_FLAGS=--record` or `--release` passes that flag to the command (a run in which several configurations record takes one after the other), and `SIGNOFF_RECORD=skardu_sbd4` records that configuration alone; `make block-signoff TOP=skardu_sbd4` does the same for one block, and `make signoff-skardu_sbd4 TOP=skardu_sbd4` runs one configuration |
| `make views` | the hand-off views from the final database, in `build/skardu_sbd/views`: GDS, LEF abstract, timing models at SS, TT and FF at 800 ps with early and late clock-to-output and the OCV on every arc, netlist, SPEF per corner, and the SDC of func at 800 and 1,000 ps and of shift; with `TOP=skardu_sbd4` the derivative's, named `skardu_sbd4`, at 1,000 ps with the SDC of func and shift |
| `make check-views` | each view against the final database: pins and outline, cell counts, SPEF, SDC read-back, each model's early clock-to-output at or below the database's earliest and its late at or above the latest, each input's setup and hold at or above the database's requirement, and the clock insertion; figures in `build/skardu_sbd/views_check/` |
| `make ir-report IR_RUN=build/signoff/skardu_sbd_1g25` | the IR tables and maps of a sign-off folder, in `build/checks/ir/`, judged against the drop limit of the configuration's limits file (`IR_CONFIG=signoff/NAME.toml`, the block's released grade by default; `IR_BEFORE=` adds a before-and-after table) |
| `make check-reset-x check-scan-shift check-slvt check-clock-tree check-floorplan check-virus-reads check-detect check-lane check-pins check-test-mode` | the project's own checks of targets that sign-off does not measure, among them the unit testbenches of the detection path and the MAC lane, the `test_mode` paths at SS and FF, and the pins and outline against each block's pin table (`constraints/pins_release_1_0.csv`, `constraints/pins_skardu_sbd4.csv`) |
| `make check-netlist` | the three-slot block's synthesized netlist against release 1.5.1's cell counts by type and instance names (`tests/cases/netlist_release_1_5_1.txt`) |
| `make congestion-map` | demand over capacity by gcell at global routing, as a picture and a summary by layer, in `build/skardu_sbd/reports/` |
| `make power-parts` | the power of each configuration's sign-off run by part (macros, clock tree, flip-flops, hold buffers, spares, other logic), each against its bar, in `build/power_parts/` |
| `make hold-report spare-report unit-report` | hold buffers by path class and tree position (at most 1,500 in the three-slot block and 2,000 in the derivative), the spare cells with their locations, and area and setup slack per unit |
| `make model-selftest` | the reference model's self-test at three and four slots |
| `make check-eco-nets check-base-instances check-gds-layers eco-spare-report eco-picture` | comparisons for a metal-only ECO: net wiring, instances, GDS layers against a base build, and the spares in use |
| `make checks-faults check-clock-tree-fault check-views-fault check-unit-mutants` | shows each own check failing on a bad input, and the unit testbenches failing on the surviving mutants that they catch |

`build/` holds every generated file. It can be a link to a cache folder.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3, Tcl and `flock` from util-linux. The ASAP7 platform is read where it lies,
under `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.
