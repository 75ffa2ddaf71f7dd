# Skardu-SBD

Skardu-SBD is the subband detector slice of a coded-excitation ultrasound SoC.
It takes one beamformed RF line as 16-bit samples, compresses the chirp echo
with four subband mismatched filters of 96 complex taps, detects and
log-compresses each band, and compounds the four bands into one 8-bit result
per input sample. The block is one flat level, `skardu_sbd`, built in ASAP7
for a 1.0 GHz core clock, with 11 SRAM macros and about 53,000 placed
instances.

![Routed layout, run r05](runs/r05_routed_small.png)

The block is **not signed off**: 28 sign-off checks pass, routing is open,
and `record` awaits a run without its stale pending row.
The open items are listed under Status below and in `signoff/pending`.

## Targets and results

Figures are from the full `signoff run` of run r05 (commit c9183a0 for the
grid, RTL frozen at a9d496c), except where another run is named. Figures that
touch the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, setup | 1.0 ns, 30 ps uncertainty, 5% OCV | +27.2 ps WNS, TNS 0 | r05 |
| Hold at FF and SS, both modes | 8 ps uncertainty | +0.4 ps WNS | r05 |
| Scan shift at 100 MHz, setup | 10 ns | +705.7 ps | r05 |
| Register-port clock, 250 MHz, asynchronous | 4.0 ns, 120 ps uncertainty | met (slack check, 36 items) | r05 |
| Port budgets (RF 450 ps, results 500 ps, register port 1.8 ns) | from the mean clock arrival | met (sdc and clocks checks), port skew 22.7 ps | r05 |
| Core clock insertion delay | at most 350 ps | 323.5 ps at SS, latest pin (own check); 298 ps mean (sign-off) | r05 |
| Core clock skew | at most 80 ps | 50.0 ps at SS (own check and sign-off) | r05 |
| Static IR drop at the power-virus power | at most 2.4% (3% at 1.25 times) | VDD 2.18%, VSS 1.74% (estimate) | r05 |
| Power on the virus window at TT | | 61.0 mW, of which macros 33.4 mW (estimate) | r05 |
| SLVT share of instances | at most 32% | 1.3% | r03 |
| Outline | 2:1 at 52% | 203.04 x 101.52 um core, 52.7% after routing, 51.3% after placement | r05, r02 |
| Signal layers | M7 and below | no signal wire on M8 or M9 | r05 |
| Router and deck DRC | none | 6 router markers (open), 0 deck markers | r05, r06 |
| LVS, equivalence, RTL match, crossings | pass | pass | r05 |
| Instances | about 50,000 placed | 52,397 placed, 50,111 synthesized | r05 |
| Throughput | at least 30 MS/s | 31.25 MS/s; 30.27 MS/s with continuous kernel writes | bench |
| Power-virus run | at most 20,000 cycles | 19,899 cycles, window 4,445 cycles | bench |
| Coverage | 90% lines and branches | 99.3% lines, 98.6% branches | bench |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 | bench |

## Status

The design is complete at full size and routed, and every sign-off check but
routing and record passes in both modes at every corner. What is open:

- `routing`: six M4 end-of-line markers at the pin edge of slot 1's window
  bank in run r05, which came with the doubled M7 power straps. The router ECO
  stage (`make eco`) brought them to two and then back to six
  (`runs/r06_router_eco.rst`), so the item stays in `signoff/pending`.
- The full run with `--record` on run r05 wrote `runs/signoff.csv`. It ended
  SIGNOFF FAIL on `record` only because the pending list still had a row for
  it, which is now removed; no full run has been made since the removal.
- Hold at FF passes by only 0.4 ps.
- The power-virus window is 4,445 cycles, because loading one code's kernel
  through the register port takes 15,285 of the 20,000 cycles.

The run records in `runs/` give the causes and the fixes. The first IR report
is `runs/r03_first_route.rst`; the second is `runs/r05_grid_and_ports.rst`.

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
| `make gds` | clock tree, routing, fill, final database, SPEF, netlist and GDS |
| `make signoff` | rebuilds everything to GDS and runs the full sign-off and the project's own checks |
| `make views` | the hand-off views: GDS, LEF, a timing model per corner, netlist, SPEF and SDC |
| `make check-reset-x check-scan-shift check-slvt check-clock-tree check-floorplan` | the project's own checks of targets that sign-off does not measure |

`build/` holds every generated file. It can be a link to a cache folder.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 and Tcl. The ASAP7 platform is read where it lies,
under `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.
