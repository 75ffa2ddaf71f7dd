# Skardu-SBD

Skardu-SBD is the subband detector slice of a coded-excitation ultrasound SoC.
It takes one beamformed RF line as 16-bit samples, compresses the chirp echo
with four subband mismatched filters of 96 complex taps, detects and
log-compresses each band, and compounds the four bands into one 8-bit result
per input sample. It comes as two flat blocks in ASAP7 with the same function,
ports, clocks, modes and register map:

- `skardu_sbd`, three tap slots and 11 SRAM macros, about 48,400 placed
  instances. One layout serves two speed grades: it is closed at 1.25 GHz
  (800 ps), for front ends of up to 37.5 MS/s, and it also signs off at the
  mission's 1.0 GHz for 30 MS/s.
- `skardu_sbd4`, the four-slot derivative, 16 lanes and 14 SRAM macros, about
  61,600 placed instances, at 1.0 GHz for a 40 MS/s front end. From release
  1.5 it reads `0x5BD0_0004` from `ID`, the three-slot block `0x5BD0_0003`.

![Routed layout of skardu_sbd4 after the release 1.5 ECO, spares in use framed, run r21](runs/r21_routed_spares.png)

This is release 1.5, from commit 04398f6; later commits add only run records
and documents. It gives `skardu_sbd4` its own `ID`, `0x5BD0_0004`, by a
metal-only ECO on release 1.4's final derivative database, and keeps everything
else of release 1.4. The frozen RTL, benches, models, constraints and stage
scripts rebuild release 1.4's two layouts, which must match the committed digest
of run r19's build (`eco/base_release_1_4.txt`: synthesized netlist, final DEF
and netlist, and the shapes of every GDS layer) before the ECO runs. The RTL,
bench and model change is `eco/release_1_5.patch`, applied to a copy. The ECO
ties two inputs of the register block low and ORs the address decode into a
third through a spare NOR2 and inverter, with no cell added, removed, moved or
resized. Only seven nets take new wires, and only M1 to M5 and V1 to V4 change.

Run r21 built both layouts from an empty `build/` at commit 9c84590, whose stage
inputs are release 1.4's, and both came out byte-identical to run r19's and to
the sums of an independent rebuild. The clone was then brought to a010728, with
no base stage rebuilt, for `make signoff SIGNOFF_RECORD=skardu_sbd4_eco`, which
checked both digests, built the ECO and signed off four configurations, the
ECO's recording its figures. Its ECO checks failed on `make eco-nets`, whose
list of rewired nets reached the comparison one net long. Commit 04398f6 fixes
that target alone, and `make eco-all-checks` passed at it on the same build.
`signoff run --release` ran at a010728, whose sign-off inputs are 04398f6's. A
plain `make signoff` then ran once more on the same build at ba8a5d9, whose
code is 04398f6's. It checked both digests, routed the ECO again to a
byte-identical DEF, signed off all four configurations against their recorded
figures and passed every own check and ECO check:

```
make signoff SIGNOFF_RECORD=skardu_sbd4_eco:
base_digest: 49 items of skardu_sbd equal the digest, checked in 23 s
base_digest: 49 items of skardu_sbd4 equal the digest, checked in 27 s
SIGNOFF PASS skardu_sbd_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS skardu_sbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS skardu_sbd4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS skardu_sbd4_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
signoff: passed: signoff-skardu_sbd_1g25 signoff-skardu_sbd own-checks-skardu_sbd signoff-skardu_sbd4 signoff-skardu_sbd4_eco own-checks-skardu_sbd4
signoff: failed: eco-checks-skardu_sbd4 (eco-nets, fixed at 04398f6, below)
make eco-all-checks at 04398f6, same build:
eco-all-checks: passed: model-selftest eco-netlist-three eco-nets eco-layers eco-own-checks eco-scan-shift eco-power-parts eco-hold-report eco-spare-report eco-picture
signoff run --release, same build:
SIGNOFF PASS skardu_sbd_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS skardu_sbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS skardu_sbd4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS skardu_sbd4_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
make eco-check-views: 85 passed (release 1.5's views of skardu_sbd4, LEF equal to release 1.4's)
make signoff at ba8a5d9, same build:
base_digest: 49 items of skardu_sbd equal the digest, checked in 17 s
base_digest: 49 items of skardu_sbd4 equal the digest, checked in 20 s
SIGNOFF PASS skardu_sbd_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS skardu_sbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS skardu_sbd4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS skardu_sbd4_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
signoff: passed: signoff-skardu_sbd_1g25 signoff-skardu_sbd own-checks-skardu_sbd signoff-skardu_sbd4 signoff-skardu_sbd4_eco own-checks-skardu_sbd4 eco-checks-skardu_sbd4
signoff: failed: none
```

`signoff/pending` is empty.

## Targets and results

Figures are from run r16 at 800 ps in both modes at every corner, which runs r19
and r21 rebuilt cell for cell, unless another
source is named. Figures that touch the SRAMs rest on their typical-only views
and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, setup | 800 ps, 30 ps uncertainty, 5% OCV; the releases keep +20 ps | +37.7 ps WNS, TNS 0 | r16 |
| Hold at FF and SS, both modes | 8 ps uncertainty; the releases keep +5 ps at FF | +8.7 ps WNS (FF) | r16 |
| Scan shift at 100 MHz, setup | 10 ns | +561.3 ps | r16 |
| Register-port clock, 250 MHz, asynchronous | 4.0 ns, 120 ps uncertainty | met (slack check) | r16 |
| Port budgets (RF 450 ps, results 500 ps, register port 1.8 ns outside) | from the mean clock arrival; 320 ps and 270 ps left inside at 800 ps | met (sdc and clocks checks), port skew 22.9 ps | r16 |
| Every `set_max_delay`, both modes | at most 800 ps | 800 ps (resets and both handshake directions) | r16 |
| `test_mode` paths, 400 ps budget, SS and FF | no negative slack (own check, sign-off holds `test_mode` at 0) | setup +73.5 ps at SS, hold +8.6 ps at FF | r16 |
| Core clock insertion at SS, TT, FF | at most 350 ps | 294.8, 232.8, 201.1 ps to the latest pin (own check); 269.4 ps mean at SS (sign-off) | r16 |
| Core clock skew at SS, TT, FF | at most 80 ps | 45.0, 36.8, 33.2 ps (own check, flip-flops and macro pins) | r16 |
| Static IR drop at the power-virus power | at most 2.4% (3% at 1.25 times) | VDD 2.04%, VSS 1.83%; 2.55% and 2.29% at 1.25 times (estimate) | r16 |
| Power on the virus window at TT without the macros | at most 36.0 mW at 800 ps | 32.32 mW; 74.17 mW with the macros (estimate) | r16 |
| Cell area without the spare cells | at most 7,000 um2 | 6,449.7 um2 (6,513.0 um2 with 63.3 um2 of spares in 62 groups, 0.98%) | r16 |
| Hold buffers | at most 1,500 | 1,016, of them 351 HB4xp67 delay cells on macro inputs | r16 |
| SLVT share of instances | at most 32%, by unit | 2.2% (lanes 0.0%, band sum through compounding 1.6%, input and output stage 5.6%, repair and clock buffers 18.6%) | r16 |
| Outline and pins | release 1.0's: 207.36 x 103.68 um, 376 rows, every pin in place | unchanged (`make check-pins`: 170 pins and the die match); 49.3% utilization after routing | r16 |
| Signal layers | M7 and below | no signal wire on M8 or M9 | r16 |
| Router and deck DRC | none | 0 router markers, 0 deck markers | r16 |
| LVS, equivalence, RTL match, crossings, gate simulation at 800 ps | pass | pass | r16 |
| Throughput | at least 37.5 MS/s | 39.06 MS/s; 38.22 MS/s with continuous kernel writes | r16 bench |
| Power-virus run | at most 20,000 cycles | 19,982 cycles, window 3,113 cycles | r16 bench |
| Coverage | 90% lines and branches; at least release 1.2's 99.4% and 98.6% | 99.4% lines (649 of 653), 99.3% branches (274 of 276) | r19 |
| Mutants | 85% of 30, 70% of 20; release 1.2 had 27 of 30 and 18 of 20 | 27 of 30, 18 of 20; survivors 32 and 101 fail unit testbenches (`make check-unit-mutants`) | r16 |
| Timing models | early and late clock-to-output, setup, hold and insertion with OCV at SS, TT, FF | `make check-views`: 88 of 88; every input's setup and hold at or above the database's requirement, within 0.001 ps of it | r19 |

The 1.0 GHz grade is the same layout, signed off as `skardu_sbd` with the
mission's limits:

| Target | Limit | Measured at 1,000 ps |
| --- | --- | --- |
| Setup at SS / hold at FF | +20 ps / +5 ps kept | +237.7 ps / +8.7 ps |
| Throughput | at least 30 MS/s | 31.25 MS/s; 30.27 MS/s with continuous kernel writes |
| Power on the virus window at TT without the macros | at most 28.8 mW (28.8 pJ a cycle, as at 800 ps) | 25.89 mW; 59.37 mW with the macros (estimate) |
| Static IR drop | at most 2.4% (3% at 1.25 times) | VDD 1.63%, VSS 1.47%; 2.04% and 1.83% at 1.25 times (estimate) |
| Power-virus run | at most 20,000 cycles | 19,982 cycles, window 5,666 cycles |
| Every other target | as above | the same layout, tree and checks |

The four-slot derivative is signed off as `skardu_sbd4` with the mission's
limits at 1.0 GHz and its own throughput, die and cell limits. Its figures are
from run r18, whose layout runs r19 and r21 rebuilt byte for byte:

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, function mode | 1,000 ps, 30 ps uncertainty, 5% OCV; +20 ps kept | +49.8 ps WNS, TNS 0 | r18 |
| Hold at FF, both modes | 8 ps uncertainty; +5 ps kept | +9.1 ps WNS | r18 |
| Scan shift at 100 MHz | 10 ns | +616.8 ps | r18 |
| `test_mode` paths, SS and FF | no negative slack (own check) | setup +135.9 ps at SS, hold +22.9 ps at FF | r18 |
| Core clock insertion and skew at SS, TT, FF | at most 350 ps and 80 ps | 303.2 / 61.8, 247.7 / 57.7, 220.8 / 57.1 ps (own check) | r18 |
| Static IR drop at the power-virus power | at most 2.4% (3% at 1.25 times) | VDD 1.44%, VSS 1.54%; 1.80% and 1.92% at 1.25 times (estimate) | r18 |
| Power on the virus window at TT without the macros | at most 35.5 mW | 34.38 mW; 77.92 mW with the macros (estimate) | r18 |
| Hold buffers | at most 2,000 | 1,182, of them 530 HB4xp67 delay cells on macro inputs | r18 |
| Spare cells | 1% of the cell area, in groups | 0.98%, 79 groups of 10 cells | r18 |
| SLVT share of instances | at most 32%, by unit | 1.4% (lanes 0.0%, repair and clock buffers 17.6%) | r18 |
| Die | at most 27,000 um2, 2:1 | 226.80 x 113.40 um, 25,719 um2; 52.1% utilization after routing | r18 |
| Cells | at most 117,600 | 59,395 synthesized, 61,590 placed | r18 |
| Pins | the three-slot block's edges and rules | `make check-pins TOP=skardu_sbd4`: 170 pins at `constraints/pins_skardu_sbd4.csv` | r18 |
| Router and deck DRC, LVS, equivalence, RTL match, crossings, gate simulation | pass | pass, 0 router and 0 deck markers | r18 |
| Throughput | at least 40.0 MS/s | 41.67 MS/s; 40.78 MS/s with continuous kernel writes | r18 bench |
| Power-virus run | at most 20,000 cycles, all 12 slot macros read in every window cycle | 19,982 cycles, window 5,674 cycles, 12 of 12 macros (`make check-virus-reads TOP=skardu_sbd4`) | r18 bench |
| Coverage | 90% of lines and branches | 99.4% lines (656 of 660), 99.3% branches (276 of 278) | r18 |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 | r18 |

Release 1.5's ECO is signed off as `skardu_sbd4_eco` with the derivative's
limits, a `[frozen]` table against the rebuilt release 1.4 layout and targets of
its own. Every figure of the derivative above holds for it unchanged, within
0.3 ps of setup in shift mode (run r21):

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Cells added, removed, resized, moved | none | 0, 0, 0, 0; base layers, placement, ports, pins, outline, clock tree and V7 to M9 unchanged (`[frozen]`) | r21 |
| Nets with new wires | only the rewired ones, no clock or supply net | 7, all rewired by the ECO (`make eco-nets`) | r21 |
| Masks that change | metal and via layers only | M1, V1, M2, V2, M3, V3, M4, V4, M5; V0 and below, SDT, SLVT, LVT and V5 to M9 unchanged (`make eco-layers`) | r21 |
| Spares | the nearest to the register block's read data | NOR2 and inverter of group 63, TIELO of group 65; 787 of 790 left | r21 |
| Equivalence with the patched RTL | pass; release 1.4's netlist fails at the `ID` bits | pass; release 1.4's fails at `core_rdata[0]` to `[2]` alone (`make eco-base-fails`) | r21 |
| `ID` read in gate simulation at 1.0 ns | `0x5BD0_0004` | pass, 24 of 24; release 1.4's final netlist fails the `registers` and `reset_minimum` runs | r21 |
| Setup at SS / hold at FF, both modes | +20 ps / +5 ps kept | +49.8 ps / +9.1 ps, as release 1.4; the three `ID` bits +161.5 ps or more at SS | r21 |
| `test_mode` paths | no negative slack (own check) | setup +135.9 ps at SS, hold +22.9 ps at FF | r21 |
| Power, IR drop, insertion, skew, SLVT share, hold buffers | within rounding of release 1.4's | 34.38 mW without the macros, VDD 1.44% and VSS 1.54%, 303.2 / 61.8 ps at SS, 1.4%, 1,182: equal | r21 |
| Hand-off views | `make check-views` passes | 85 of 85, LEF abstract byte-identical to release 1.4's | r21 |

## Three-slot block against the derivative

| Figure | `skardu_sbd` at 1,000 ps | `skardu_sbd_1g25` at 800 ps | `skardu_sbd4` at 1,000 ps |
| --- | --- | --- | --- |
| Synthesized cells by unit: lanes, detection through compounding, memory staging, sequencer, register port | 32,968, 8,111, 2,459, 729, 2,065 | the same netlist | 44,031, 9,959, 2,430, 794, 2,174 |
| Synthesized cells with the macros, and placed cells | 46,353 and 48,423 | the same layout | 59,409 and 61,590 |
| Cell area and macro area | 6,513.0 and 3,571.4 um2 | the same layout | 8,267.1 and 4,527.8 um2 |
| Outline and utilization after routing | 207.36 x 103.68 um, 49.3% | the same layout | 226.80 x 113.40 um, 52.1% |
| Setup at SS / hold at FF | +237.7 / +8.7 ps | +37.7 / +8.7 ps | +49.8 / +9.1 ps |
| Insertion / skew at SS (own check) | 294.8 / 45.0 ps | the same tree | 303.2 / 61.8 ps |
| Throughput; with continuous kernel writes | 31.25; 30.27 MS/s | 39.06; 38.22 MS/s | 41.67; 40.78 MS/s |
| Virus power without / with the macros (estimate) | 25.89 / 59.37 mW | 32.32 / 74.17 mW | 34.38 / 77.92 mW |
| Energy per result without / with the macros | 0.83 / 1.90 nJ | 0.83 / 1.90 nJ | 0.83 / 1.87 nJ |
| IR drop VDD / VSS at the virus power (estimate) | 1.63 / 1.47% | 2.04 / 1.83% | 1.44 / 1.54% |
| SLVT share | 2.2% | 2.2% | 1.4% |
| Scan chains, flip-flops per chain | seven on `clk` of 775 or 776, one on `cfg_clk` of 84 | the same | seven on `clk` of 938 or 939, one on `cfg_clk` of 84 |
| Coverage, lines / branches | 649 of 653 / 274 of 276 | 649 of 653 / 274 of 276 | 656 of 660 / 276 of 278 |
| Mutants | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 17 of 20 |

The energy per result is the virus power over the rate of results. The
three-slot figures are release 1.3's layout (run r16), which run r19 rebuilt
cell for cell. The records of release 1.4 are `runs/r17_trial_sbd4.rst` (the
derivative's placed trial), `runs/r18_first_sbd4.rst` (its first full pass,
which met every target) and `runs/r19_release_1_4.rst` (the release).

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
- Hold at FF is +8.7 ps in the three-slot block (`scan_in[2]` into chain 2) and
  +9.1 ps in the derivative, within 5 ps of the +5 ps kept.
- Power, IR drop and the SRAM paths rest on typical-only SRAM views and are
  estimates, and the kit has no SRAM layout for DRC and LVS. The deck check
  samples the die.
- The timing models carry the block's 5% OCV in every arc, with the block's
  clock uncertainty in the setup and hold arcs as `write_timing_model` counts
  it, so the level above adds its own uncertainty on top. They add 1 ps to the
  clock-to-output arcs for the bend of the arrival between table loads, carry
  no guard for a slow input slew, and the early arc has its own `sdf_cond`.
- The placer does not keep the derivative's standard cells to the column plan:
  slot 3's lanes spread into the east strip and the sequencer sits west of the
  band sum. Timing is met, so no region was added.
- Release 1.4's four-slot parts read `0x5BD0_0003` from `ID`, the three-slot
  value, so a driver must learn from the SoC which block it has when the part
  may be of release 1.4 (Skardu-SBD Interface, section Register map).
- The ECO's gates were found by simulating the register block's next-state
  functions over random states; equivalence with the patched netlist is the
  proof, and `make eco-base-fails` shows it failing on release 1.4's netlist at
  the three `ID` bits alone.
- `make signoff` signs off one block's configurations at a time, because five
  sign-off runs side by side ran the 48 GB machine out of memory (run r20).
- `make signoff` routes the ECO again after every digest check, because the
  check rewrites the stamp that the ECO depends on. That costs about 20 minutes
  a run; the route is deterministic, and its DEF came out byte-identical in all
  three routes of runs r20 and r21.
- `make gate-power` was not run on the release build and still splits the
  three-slot block's 1.0 GHz run only.
- Each release before 1.4 builds from its commit, but its `signoff run` compares
  the lock with today's, so the lock check of an earlier release fails on the
  files that changed since.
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
| 1.5 | 04398f6 | `make signoff` | this release: release 1.4's layouts, held to its digest, and the ECO on the derivative's; four configurations, the own checks of both blocks and the ECO's checks |

## Using the repository

The design is described in `doc/specification.rst` (function, pipeline,
floorplan, clocking, power grid, budgets, the speed grades) and
`doc/interface.rst` (ports, handshakes, registers, reset behaviour per grade).
`doc/integration.rst` covers the hand-off views and what the level above must
provide, and `doc/design_review.rst` lists the faults found in the plan and the
tests that cover them. Run records are in `runs/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: for the three-slot block, sign-off of lock, design, bench, coverage and mutants at 800 ps, of design and bench at 1,000 ps, the flow through global placement with its setup checks, the early sign-off and the floorplan check, and its synthesized netlist against release 1.3's; the same for the derivative at 1,000 ps but the netlist; and for release 1.5 the patch applied to a copy, the source checks of `skardu_sbd4_eco` (lock, design, bench, coverage, mutants), the patched bench on the three-slot RTL at 800 ps and the model's self-test at three and four slots (`ci-eco`) |
| `make place` | RTL to detailed placement (`build/skardu_sbd/5_place.odb`), at 800 ps; with `TOP=skardu_sbd4` the derivative in `build/skardu_sbd4` at 1,000 ps (every flow and check target takes `TOP`) |
| `make gds` | clock tree, routing, router ECO, fill, final database, SPEF, netlist and GDS |
| `make signoff` | builds both layouts side by side at eight threads each (their detailed routers take turns), checks each against release 1.4's digest, builds the release 1.5 ECO on the derivative's, signs off `skardu_sbd_1g25` (800 ps) and `skardu_sbd` (1,000 ps) side by side and then `skardu_sbd4` and `skardu_sbd4_eco` (1,000 ps), and runs the own checks of both layouts and the ECO's checks; `SIGNOFF_FLAGS=--record` or `--release` passes that flag to the command (a run in which several configurations record takes one after the other), and `SIGNOFF_RECORD=skardu_sbd4_eco` records that configuration alone; `make block-signoff TOP=skardu_sbd4` does the same for one block, and `make signoff-skardu_sbd4_eco TOP=skardu_sbd4` runs one configuration |
| `make views` | the hand-off views from the final database, in `build/skardu_sbd/views`: GDS, LEF abstract, timing models at SS, TT and FF at 800 ps with early and late clock-to-output and the OCV on every arc, netlist, SPEF per corner, and the SDC of func at 800 and 1,000 ps and of shift; with `TOP=skardu_sbd4` the derivative's, named `skardu_sbd4`, at 1,000 ps with the SDC of func and shift |
| `make check-views` | each view against the final database: pins and outline, cell counts, SPEF, SDC read-back, each model's early clock-to-output at or below the database's earliest and its late at or above the latest, each input's setup and hold at or above the database's requirement, and the clock insertion; figures in `build/skardu_sbd/views_check/` |
| `make ir-report IR_RUN=build/signoff/skardu_sbd_1g25` | the IR tables and maps of a sign-off folder, in `build/checks/ir/`, judged against the drop limit of the configuration's limits file (`IR_CONFIG=signoff/NAME.toml`, the block's released grade by default; `IR_BEFORE=` adds a before-and-after table) |
| `make check-reset-x check-scan-shift check-slvt check-clock-tree check-floorplan check-virus-reads check-detect check-lane check-pins check-test-mode` | the project's own checks of targets that sign-off does not measure, among them the unit testbenches of the detection path and the MAC lane, the `test_mode` paths at SS and FF, and the pins and outline against each block's pin table (`constraints/pins_release_1_0.csv`, `constraints/pins_skardu_sbd4.csv`) |
| `make check-netlist` | the three-slot block's synthesized netlist against release 1.3's cell counts by type and instance names (`tests/cases/netlist_release_1_3.txt`) |
| `make congestion-map` | demand over capacity by gcell at global routing, as a picture and a summary by layer, in `build/skardu_sbd/reports/` |
| `make power-parts` | the power of each configuration's sign-off run by part (macros, clock tree, flip-flops, hold buffers, spares, other logic), each against its bar, in `build/power_parts/` |
| `make hold-report spare-report unit-report` | hold buffers by path class and tree position (at most 1,500 in the three-slot block and 2,000 in the derivative), the spare cells with their locations, and area and setup slack per unit |
| `make check-base-digest` | the block's rebuilt synthesized netlist, final DEF and netlist and the flat shapes of every GDS layer against `eco/base_release_1_4.txt`, taken from release 1.4's build (`make base-digest BASE_DIGEST_SOURCE=...` writes it) |
| `make eco-source model-selftest eco-netlist-three` | release 1.5's patch applied to a copy in `build/eco/src`, the reference model's self-test at three and four slots, and the patched three-slot netlist against release 1.3's |
| `make TOP=skardu_sbd4 eco-final eco-gds eco-all-checks` | the release 1.5 ECO on the derivative's final database (`build/skardu_sbd4_eco`) and its checks: rewired nets (`eco-nets`), GDS layers (`eco-layers`), the own checks on the ECO's database, spares in use and the picture |
| `make TOP=skardu_sbd4 eco-views eco-check-views eco-base-fails` | release 1.5's hand-off views from the ECO's database and their check, and the patched bench, equivalence and gate simulation failing on release 1.4's derivative |
| `make check-eco-nets check-base-instances check-gds-layers eco-spare-report eco-picture` | comparisons for a metal-only ECO: net wiring, instances, GDS layers against a base build, and the spares in use |
| `make checks-faults check-clock-tree-fault check-views-fault check-unit-mutants` | shows each own check failing on a bad input, and the unit testbenches failing on the surviving mutants that they catch |

`build/` holds every generated file. It can be a link to a cache folder.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3, Tcl and `flock` from util-linux. The ASAP7 platform is read where it lies,
under `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.
