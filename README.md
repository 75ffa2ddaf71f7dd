# Skardu-SBD

Skardu-SBD is the subband detector slice of a coded-excitation ultrasound SoC.
It takes one beamformed RF line as 16-bit samples, compresses the chirp echo
with four subband mismatched filters of 96 complex taps, detects and
log-compresses each band, and compounds the four bands into one 8-bit result
per input sample. The block is one flat level, `skardu_sbd`, built in ASAP7
for a 1.0 GHz core clock, with 11 SRAM macros and about 44,000 placed
instances.

![Routed layout, run r13, with the spare cells in use framed in red](runs/r13_routed_spares_small.png)

This is release 1.2, from commit 572b6bf; later commits add only run records,
documents, the output folder of one check and an install line of CI. It is release 1.1 (commit a12e24c) with one functional fix made
in the metal and via layers alone: the output stage no longer loses results when
its FIFO is read while `test_mode` is 1. Release 1.1 and release 1.0 (commit
5c40d62) stay buildable from their commits. The frozen sources are release
1.1's, the change is a patch in `eco/` that make applies to a copy, and the ECO
is a script on release 1.1's final database that rewires six spare cells. No
cell is added, removed, moved or resized. Run r13, a `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout with an empty `build/`, rebuilt
release 1.1's database, applied the ECO and ended in **SIGNOFF PASS** for both
configurations, `skardu_sbd` (release 1.1) and `skardu_sbd_eco` (release 1.2),
with the project's own checks passing. `signoff run signoff/skardu_sbd_eco.toml
--release` on the same build ended in `SIGNOFF PASS skardu_sbd_eco: 30 passed;
not applicable: antenna, rebuilt, levels, faults`. `signoff/pending` is
empty.

## Targets and results

Figures are from run r13 (release 1.2) in both modes at every corner, unless
another source is named. Figures that touch the SRAMs rest on their typical-only views and are
estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, setup | 1.0 ns, 30 ps uncertainty, 5% OCV; the releases keep +20 ps | +34.4 ps WNS, TNS 0 | r13 |
| Hold at FF and SS, both modes | 8 ps uncertainty; the releases keep +5 ps at FF | +9.6 ps WNS (FF) | r13 |
| Scan shift at 100 MHz, setup | 10 ns | +756.1 ps | r13 |
| Register-port clock, 250 MHz, asynchronous | 4.0 ns, 120 ps uncertainty | met (slack check, 36 items) | r13 |
| Port budgets (RF 450 ps, results 500 ps, register port 1.8 ns) | from the mean clock arrival | met (sdc and clocks checks), port skew 13.3 ps | r13 |
| `test_mode` paths, 400 ps budget, SS and FF | no negative slack (own check, sign-off holds `test_mode` at 0) | setup +187.1 ps at SS, hold +12.9 ps at FF; release 1.1 missed hold by 19.8 ps | r13 |
| Core clock insertion delay | at most 350 ps | 279.0 ps at SS to the latest pin (own check); 258.3 ps mean (sign-off) | r13 |
| Core clock skew | at most 80 ps | 47.3 ps at SS, 36.5 ps at TT, 30.7 ps at FF (own check, flip-flops and macro pins); 35.7 ps (sign-off) | r13 |
| Static IR drop at the power-virus power | at most 2.4% (3% at 1.25 times) | VDD 1.42%, VSS 1.31%; 1.78% and 1.63% at 1.25 times (estimate) | r13 |
| Power on the virus window at TT without the macros | at most 25.0 mW | 24.91 mW; 58.32 mW with the macros (estimate) | r13 |
| Cell area without the spare cells | at most 6,500 um2 | 5,997.6 um2 (6,055.8 um2 with 58.2 um2 of spares, six of them in use) | r13 |
| Band sum through compounding | at most 6,600 synthesized instances | 5,016 | r12 |
| Hold buffers | at most 1,500 | 1,324 | r12 |
| SLVT share of instances | at most 32% | 1.6% | r13 |
| Outline and pins | release 1.0's: 207.36 x 103.68 um, 376 rows, every pin in place | unchanged (`make check-pins`: 170 pins and the die match); 47.1% utilization after routing | r13 |
| ECO in metal only | no cell added, removed, resized or moved; base layers, M8 and M9 and the clock tree unchanged | 0, 0, 0, 0; 15 nets rewired; 9 metal and via layers from M1 to M5 differ, none below M1 | r13 |
| Signal layers | M7 and below | no signal wire on M8 or M9 | r13 |
| Router and deck DRC | none | 0 router markers, 0 deck markers | r13 |
| LVS, equivalence, RTL match, crossings | pass | pass | r13 |
| Throughput | at least 30 MS/s | 31.25 MS/s; 30.27 MS/s with continuous kernel writes | r13 bench |
| Power-virus run | at most 20,000 cycles | 19,982 cycles, window 5,666 cycles | r13 bench |
| Coverage | 90% lines and branches; release 1.2 at least release 1.1's | 99.4% lines (629 of 633), 98.6% branches (272 of 276) | r13 |
| Mutants | 26 of 30, 14 of 20 control; release 1.2 at least release 1.1's | 27 of 30, 18 of 20 | r13 |

The outline was sized at 52% utilization for release 1.0 and is kept, so the
smaller release 1.1 fills it to 47%. The floorplan check's band is restated to
47% +- 3 for that reason (Skardu-SBD Specification, section Floorplan).

## Release 1.1 against release 1.2

| Figure | Release 1.1 (r12) | Release 1.2 (r13) |
| --- | --- | --- |
| Words read from the output FIFO while `test_mode` is 1 | their results are lost | held in the banks until `test_mode` falls, none lost |
| `test_mode` in the output stage | used directly | registered once, so the output stage acts one cycle late |
| `test_mode` paths, worst hold at FF (own check) | -19.8 ps | +12.9 ps |
| Spare cells in use | none of 570 | 6 of 570 (groups g53 and g46) |
| Cells and places | 44,139 cells, 6,055.8 um2 | the same cells in the same places |
| Masks that differ from release 1.1 | none | M1 to M5 and V1 to V4, on 15 nets; none below M1 |
| Setup at SS, hold at FF | +34.4 ps, +9.6 ps | +34.4 ps, +9.6 ps |
| Power, virus window at TT (estimate) | 58.3206 mW | 58.3207 mW |
| Power without the macros | 24.91 mW | 24.91 mW |
| IR drop VDD / VSS (estimate) | 1.42% / 1.31% | 1.42% / 1.31% |
| Synthesized instances, input and output stage | 2,400 | 2,411 (reference netlist for equivalence) |
| One-sample lines taken while results are held (bench) | at least 17 checked | exactly 22 checked |
| LEF abstract | written from r12's database | the same file |

The records are `runs/r12_release_1_1.rst` and `runs/r13_release_1_2.rst`.

## Release 1.0 against release 1.1

| Figure | Release 1.0 (r09) | Release 1.1 (r12) |
| --- | --- | --- |
| Cell area | 7,401.2 um2 | 6,055.8 um2, of which spares 58.2 um2 |
| Placed instances | 55,219 | 44,139 |
| Synthesized instances, lanes | 31,649 | 31,790 |
| Synthesized instances, band sum through compounding | 13,242 | 5,016 |
| Synthesized instances, input and output stage | 2,397 | 2,400 |
| Synthesized instances, sequencer | 748 | 729 |
| Synthesized instances, register port | 2,065 | 2,065 |
| Hold buffers | 4,933 | 1,324 |
| Spare cells | none | 570 in 57 groups |
| Power, macros | 33.38 mW | 33.41 mW |
| Power, clock tree | 7.32 mW | 5.09 mW |
| Power, flip-flops | 7.80 mW | 7.81 mW |
| Power, hold buffers | 0.53 mW | 0.09 mW |
| Power, spare cells | none | 0.07 mW |
| Power, other logic | 12.17 mW | 11.84 mW |
| Power without the macros, virus window | 27.83 mW | 24.91 mW |
| Power, ordinary line stream | 56.08 mW | 53.52 mW |
| IR drop VDD / VSS at the measured power | 1.67% / 1.42% | 1.42% / 1.31% |
| IR drop VDD / VSS at 1.25 times | 2.08% / 1.78% | 1.78% / 1.63% |
| Setup at SS | +24.2 ps | +34.4 ps |
| Hold at FF | +7.1 ps | +9.6 ps |
| Insertion at SS, own check | 316.2 ps | 279.0 ps |
| Skew at SS / TT / FF, own check | 55.5 / 49.8 / 47.9 ps | 47.3 / 36.5 / 30.7 ps |

Power is at TT on the power-virus window from `make power-parts`, and the line
stream from `make gate-power`, both estimates. The records are
`runs/r10_hold_restitch.rst` (hold buffers of release 1.0 by class, and the
restitched chains), `runs/r11_release_1_1_trial.rst` (the first build, its
equivalence failure and the clock tree's power) and
`runs/r12_release_1_1.rst` (the release).

## Status

Release 1.2 fixes these items of release 1.1:

- Words read from the output FIFO while `test_mode` was 1 lost their results.
  The output stage now holds its bank reads while `test_mode` is 1, so every
  word leaves with its own results once it falls (Skardu-SBD Interface, section
  Test mode).
- `test_mode` missed hold at FF by 19.8 ps at slot 2's coefficient bank B, which
  sign-off did not time because it holds `test_mode` at 0. `make
  check-test-mode` now times every path from `test_mode` at SS and FF, and
  release 1.2 meets it.
- The backpressure test's case of one-sample lines checked that at least 17
  lines were taken while results were held. Release 1.2's bench checks exactly
  22 (Skardu-SBD Specification, section Flow control and credits). Release
  1.1's configuration keeps release 1.1's bench, which is frozen with it.

Open, and not a sign-off item:

- The output FIFO acts on `test_mode` one cycle late, because a register was
  needed to meet its 400 ps budget. `test_mode` must rise at least one cycle
  before `scan_en` for the output banks to be idle from the first shift.
- The bench cannot see the output banks' `test_mode` input alone tied to 0,
  because the data of a word whose write should be held is undefined. Sign-off
  set the matching mutant aside as touching only a RAM's idle pins.
- Given the whole database, the detailed router chose other pin access points
  on some clock buffers and moved six clock nets. The ECO therefore copies only
  the rewired nets' wires from a scratch copy, and `make eco-nets` checks that
  no other wire changed.
- The skew aim of 40 ps or less at SS is not met: 47.3 ps on the own check,
  after three tree settings were tried (`runs/r10_hold_restitch.rst`,
  `runs/r11_release_1_1_trial.rst`). Four macro clock pins, fed a stage early
  on purpose to spare hold buffers on the macro inputs, set the earliest
  arrivals; over the flip-flops alone the skew at SS is 35.7 ps. TT and FF are
  within 40 ps, and the limit of 80 ps holds at every corner.
- The power target is met by 0.09 mW (24.91 mW on the virus window without the
  macros, an estimate on the typical-only SRAM views). The flip-flops draw as
  much as in release 1.0, because the lanes are clocked in every cycle of the
  window.
- Five mutants survive because they change nothing at the ports; the
  specification's Verification section gives each reason.
- The clock buffers of coefficient bank B in slots 0, 1 and 2 (near y =
  22.5 um) find no site 4 um clear of other clock drivers and stay at their
  first site. In release 1.0 one clock driver's padding was also not met by
  legalization; in release 1.1 every padding is met.
- The timing models carry no on-chip variation and only the latest
  clock-to-output (`doc/integration.rst`, Hand-off views).
- The SRAM views are typical only, so power, IR drop and the SRAM paths are
  estimates, and the kit has no SRAM layout for DRC and LVS.
- The deck check samples the die: the release run's draw covers 47 of 231
  windows, so part of the layout went through no deck.
- The read counts of the nine slot macros in the power-virus window come from
  the project's own check (`make check-virus-reads`), because sign-off rejects a
  testbench that reaches inside the design.
- The detection path's unit testbench (`make check-detect`) runs in the own
  checks, not in sign-off, whose bench has one top.

## Using the repository

The design is described in `doc/specification.rst` (function, pipeline,
floorplan, clocking, power grid, budgets) and `doc/interface.rst` (ports,
handshakes, registers, reset behaviour). `doc/integration.rst` covers the
hand-off views and what the level above must provide, and
`doc/design_review.rst` lists the faults found in the plan and the tests that cover them. Run records are in
`runs/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its setup checks, the early sign-off and the floorplan check, and the lock, design and bench of release 1.2 on its patched copy |
| `make place` | RTL to detailed placement (`build/skardu_sbd/5_place.odb`) |
| `make gds` | clock tree, routing, router ECO, fill, final database, SPEF, netlist and GDS |
| `make signoff` | rebuilds release 1.1 to GDS, runs its full sign-off and own checks, applies the ECO and runs release 1.2's sign-off and own checks; `SIGNOFF_FLAGS=--record` or `--release` passes that flag to the command (`make signoff-base` and `make signoff-eco` run one release) |
| `make eco-source eco-synth eco-route eco-gds` | release 1.2 step by step: the patched copy of the RTL and bench in `build/eco/src`, its synthesized reference netlist, the ECO on release 1.1's final database and its GDS, in `build/skardu_sbd_eco` |
| `make check-base-instances check-gds-layers check-test-mode eco-nets eco-spare-report eco-picture` | release 1.2's own checks: every instance of the rebuilt base against `eco/base_release_1_1_instances.csv.gz`, the GDS layers against release 1.1's, the paths from `test_mode`, the wires of every net against release 1.1's, the spares in use and the layout picture with them marked |
| `make eco-views eco-check-views` | release 1.2's hand-off views and their check; the LEF abstract must equal release 1.1's |
| `make eco-release-1-1-fails` | shows release 1.2's bench failing on release 1.1's RTL, and equivalence and gate simulation failing on release 1.1's final netlist |
| `make views` | the hand-off views from the final database, in `build/skardu_sbd/views`: GDS, LEF abstract, timing models at SS, TT and FF (function mode), netlist, SPEF per corner, and the SDC of the func and shift modes |
| `make check-views` | each view against the final database (pins and outline, cell counts, SPEF, SDC read-back, model setup, hold and clock-to-output at SS and FF); figures in `build/skardu_sbd/views_check/` |
| `make ir-report IR_RUN=build/signoff/skardu_sbd` | the IR tables and maps of a sign-off folder, in `build/checks/ir/` (`IR_BEFORE=` adds a before-and-after table) |
| `make check-reset-x check-scan-shift check-slvt check-clock-tree check-floorplan check-virus-reads check-detect check-pins` | the project's own checks of targets that sign-off does not measure, among them the detection path's unit testbench and the pins and outline against release 1.0 (`constraints/pins_release_1_0.csv`) |
| `make power-parts` | the power of a sign-off run by part (macros, clock tree, flip-flops, hold buffers, spares, other logic), in `build/power_parts/` |
| `make gate-power` | the same split for the virus window and the ordinary line stream, from a gate-level run of the final netlist; fails if the virus window differs from sign-off's total by more than 0.5% |
| `make hold-report spare-report unit-report` | hold buffers by path class and tree position, the spare cells with their locations, and area and setup slack per unit |
| `make checks-faults check-clock-tree-fault check-views-fault` | shows each own check failing on a bad input |

`build/` holds every generated file. It can be a link to a cache folder.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 and Tcl. The ASAP7 platform is read where it lies,
under `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.
