# Skardu-SBD

Skardu-SBD is the subband detector slice of a coded-excitation ultrasound SoC.
It takes one beamformed RF line as 16-bit samples, compresses the chirp echo
with four subband mismatched filters of 96 complex taps, detects and
log-compresses each band, and compounds the four bands into one 8-bit result
per input sample. The block is one flat level, `skardu_sbd`, built in ASAP7
for a 1.0 GHz core clock, with 11 SRAM macros and about 55,000 placed
instances.

![Routed layout, run r09](runs/r09_routed_small.png)

This is release 1.0, from commit 5c40d62; later commits add only
run records and documents. Run r09, a `make signoff` on a clean checkout with
an empty `build/`, ended in **SIGNOFF PASS** at the one level, `skardu_sbd`,
with the project's own checks passing, and
`signoff run signoff/skardu_sbd.toml --release` on the same build ended in
`SIGNOFF PASS skardu_sbd: 30 passed; not applicable: frozen, antenna, rebuilt,
levels`. `signoff/pending` is empty.

## Targets and results

Figures are from run r09 (flow from commit 96e9551, sign-off and own checks at
commit ecb9d3c, RTL frozen at a9d496c), in both modes at every corner, unless
another source is named. Figures that touch the SRAMs rest on their
typical-only views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, setup | 1.0 ns, 30 ps uncertainty, 5% OCV | +24.2 ps WNS, TNS 0 | r09 |
| Hold at FF and SS, both modes | 8 ps uncertainty | +7.1 ps WNS (FF) | r09 |
| Scan shift at 100 MHz, setup | 10 ns | +761.9 ps | r09 |
| Register-port clock, 250 MHz, asynchronous | 4.0 ns, 120 ps uncertainty | met (slack check, 36 items) | r09 |
| Port budgets (RF 450 ps, results 500 ps, register port 1.8 ns) | from the mean clock arrival | met (sdc and clocks checks), port skew 16.2 ps | r09 |
| Core clock insertion delay | at most 350 ps | 316.2 ps at SS to the latest pin (own check); 294.7 ps mean (sign-off) | r09 |
| Core clock skew | at most 80 ps | 55.5 ps at SS (own check, flip-flops and macro pins); 40.4 ps (sign-off) | r09 |
| Static IR drop at the power-virus power | at most 2.4% (3% at 1.25 times) | VDD 1.67%, VSS 1.42%; 2.08% and 1.78% at 1.25 times (estimate) | r09 |
| Power on the virus window at TT | | 61.2 mW, of which macros 33.4 mW (estimate) | r09 |
| SLVT share of instances | at most 32% | 1.3% | r09 |
| Outline | 2:1 at 52%, die at most 21,500 um2 | 207.36 x 103.68 um die (21,499.1 um2), 53.7% after routing | r09 |
| Signal layers | M7 and below | no signal wire on M8 or M9 | r09 |
| Router and deck DRC | none | 0 router markers, 0 deck markers | r09 |
| LVS, equivalence, RTL match, crossings | pass | pass | r09 |
| Instances | about 50,000 placed | 55,219 placed, 50,111 synthesized | r09 |
| Throughput | at least 30 MS/s | 31.25 MS/s; 30.27 MS/s with continuous kernel writes | r09 bench |
| Power-virus run | at most 20,000 cycles | 19,982 cycles, window 5,666 cycles | r09 bench |
| Coverage | 90% lines and branches | 99.3% lines, 98.6% branches | r09 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | r09 |

## Status

Closed in this release: the routing markers at the macro pin edges (rows now
stop 5 um short of every pin edge, `runs/r07_pin_edges.rst`), the hold margin
(+0.4 ps in run r05, +7.1 ps now), the slew of the register-port nets
(`runs/r08_slew.rst`), the power virus's own activity check, and the
hand-off views with their checks. The IR reports are `runs/r03_first_route.rst`
(first), `runs/r05_grid_and_ports.rst` (second) and `runs/r09_release.rst`
(final).

Open, and not a sign-off item:

- Five mutants survive because they change nothing at the ports; the
  specification's Verification section gives each reason.
- The timing models carry no on-chip variation and only the latest
  clock-to-output (`doc/integration.rst`, Hand-off views).
- The SRAM views are typical only, so power, IR drop and the SRAM paths are
  estimates, and the kit has no SRAM layout for DRC and LVS.
- The deck check samples the die: four draws of 47 of its 231 windows passed
  (`runs/r09_release.rst`), so part of the layout went through no deck.
- The read counts of the nine slot macros in the power-virus window come from
  the project's own check (`make check-virus-reads`), because sign-off rejects a
  testbench that reaches inside the design.

## Using the repository

The design is described in `doc/specification.rst` (function, pipeline,
floorplan, clocking, power grid, budgets) and `doc/interface.rst` (ports,
handshakes, registers, reset behaviour). `doc/integration.rst` covers the
hand-off views and what the level above must provide, and
`doc/design_review.rst` lists the faults found in the plan and the tests that cover them. Run records are in
`runs/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its setup checks, the early sign-off and the floorplan check |
| `make place` | RTL to detailed placement (`build/skardu_sbd/5_place.odb`) |
| `make gds` | clock tree, routing, router ECO, fill, final database, SPEF, netlist and GDS |
| `make signoff` | rebuilds everything to GDS, runs the full sign-off and then the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` passes that flag to the command |
| `make views` | the hand-off views from the final database, in `build/skardu_sbd/views`: GDS, LEF abstract, timing models at SS, TT and FF (function mode), netlist, SPEF per corner, and the SDC of the func and shift modes |
| `make check-views` | each view against the final database (pins and outline, cell counts, SPEF, SDC read-back, model setup, hold and clock-to-output at SS and FF); figures in `build/skardu_sbd/views_check/` |
| `make ir-report IR_RUN=build/signoff/skardu_sbd` | the IR tables and maps of a sign-off folder, in `build/checks/ir/` (`IR_BEFORE=` adds a before-and-after table) |
| `make check-reset-x check-scan-shift check-slvt check-clock-tree check-floorplan check-virus-reads` | the project's own checks of targets that sign-off does not measure |
| `make checks-faults check-clock-tree-fault check-views-fault` | shows each own check failing on a bad input |

`build/` holds every generated file. It can be a link to a cache folder.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 and Tcl. The ASAP7 platform is read where it lies,
under `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.
