# Spirula-BDU

Spirula-BDU is the split-aperture bottom detector of a 400 kHz multibeam
sonar receiver, on IHP SG13G2 at 125 MHz. It takes one beam sample pair
(16-bit I and Q of the port and starboard halves) every 2 cycles, forms the
cross-correlation of the halves at eight lags over an 8-sample window for
each of 256 beams, turns it into coherence and sub-sample delay, tracks the
zero-delay crossing along range and sends one calibrated detection per beam
at the end of each ping. Four identical 64-beam slices (`bdu_slice`, each
with two 512x64, two 256x64 and two 64x64 SRAMs) sit in a row beside the
hub (`bdu`, with a 256x32 calibration table and a 256x64 detection buffer):
26 SRAMs in all, none of them the withdrawn 1024x64 shape.

![routed top level](runs/bdu_final.png)

The routed top level: the hub at the west end with its two SRAMs, the four
slices east of it (picture of the top's final layout, `runs/top_signoff.rst`).

## Status

**Signed off at both levels.** The sign-off command (`signoff run`) gives
SIGNOFF PASS for the slice `bdu_slice` and for the top `bdu`, each in a
whole run on the layout that `make` builds from the committed files.
`signoff/pending` lists no open item. `make signoff` at commit `232565c`
repeated both whole runs on that build (SIGNOFF PASS for `bdu_slice` with
29 checks and for `bdu` with 31, its figures within 2% of
`runs/signoff.csv`), and every own check and the hand-off check passed. A
clean clone of the same commit built both levels to GDS in CI. The RTL is
frozen at commit `050bdff` (see below).

The table gives the targets against the measured figures. Slice figures
come from the slice's whole sign-off run at commit `4ca7578`, whose slice
inputs are those of the last commit (`runs/slice_signoff.rst`). Top figures
come from the top's whole sign-off run at commit `2f97254`
(`runs/top_signoff.rst`), and flat timing from `make flat-timing` on that
layout.

| target | goal | measured | source |
|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, 5% OCV, extracted | 8.0 ns | slice setup +0.114 ns; top setup +0.814 ns (top paths, the slices timed by their views); flat setup +0.091 ns | sign-off slack of each level, flat timing |
| hold at slow and fast, both modes | >= 0 | slice +0.089 ns; top +0.045 ns; flat +0.077 ns | sign-off slack of each level, flat timing |
| pair to last lag-sum write | <= 18 cycles | 16 (bench, through the monitor records); 16 (probe of the sum-bank write ports) | bench run workload, `tb/sum_probe_tb.sv` |
| stall at one pair every 2 cycles | 0 cycles | 0, at both source phases and with odd gaps | bench runs workload, phases |
| mean pair interval | <= 2 | 2.000 | bench run workload |
| pairs in the sustained run | >= 16,384 | 32,768 | bench run workload |
| static IR drop per level | 1.5% | slice 0.050%, top 0.049% (each fed over its TopMetal1 supply pins) | sign-off ir |
| slice cells | plan 28,000, limit 56,000 | 37,525 synthesized (K = 8) | `runs/k_sizing.rst` |
| top's own cells | plan 18,000, limit 36,000 | 3,163 synthesized | sign-off size |
| outline | strip of about 5:1, gaps <= 20 um | 6,485.76 x 1,130.22 um (5.7:1), gaps 9.12 um, south channel 18.9 um | `doc/physical_top.rst` |
| signals Metal1 to TopMetal1, no TopMetal2 | none on TopMetal2 | none (both levels) | floorplan and hand-off checks |
| withdrawn 1024x64 in any netlist | none | none | `make check-withdrawn` |
| coverage of the RTL | 90% lines and branches | 99.24% and 97.52% (top bench) | sign-off coverage |
| mutants | 85% of all, 70% in control | top 86.7% and 90%; slice 90% and 100% | sign-off mutants |

## Closed and open

Closed: the specification, interface and integration notes (`doc/`), the
design review with the test or run of each finding, the bit-exact reference
model and its cases, the RTL with unit tests, the top-level testbench
(twelve runs passing under the sign-off command), constraints by mode for
both levels, the memory list, synthesis, floorplan, power grid, scan,
placement, clock trees, routing, the slice's routed ECO, GDS and hand-off
views at both levels, equivalence of both last netlists against the RTL,
the whole sign-off of both levels, and the project's own checks: floorplan
and scan targets, withdrawn memory, stage legality, scan flush through
every chain, four-state reset, flat timing across the hierarchy, sum-bank
probe latency, hand-off files and pin orders.

Open: nothing in `signoff/pending`. Weaknesses that stay, each recorded
where it was found:

- Three slice mutants and four top mutants survive. Two of them need
  pings longer than the bench can run (32,769 samples), and the loss of a
  ping beyond the 255th owed one is not tried (`runs/mutants_coverage.rst`).
- The bench takes about 25 s of the 30 s that the sign-off bench allows.
- The kit's extra DRC rules and the density rules were not run on the
  slice (the sign-off command leaves the extra rules out over 10,000 cells,
  and the configuration does not ask for density). The top's deck ran the
  extra rules outside the slices.
- Flat timing covers the slow and fast corners only, without crosstalk.
- The slice's worst register path keeps 0.114 ns; such paths moved by about
  0.25 ns between placements.

RTL freeze: the RTL is frozen at commit `050bdff`, the last change that a
run called for (the detector's pipeline stage, `runs/slice_signoff.rst`),
with coverage at 99.2% of lines and 97.3% of branches and the top's mutant
check at its bars. From then on every RTL change cites its reason (a
report, a review finding or a failing test), and CI runs the coverage
check with the bench. One change followed, the slices' checks as guarded
concurrent assertions, for a report of the gate-level simulation.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, physical design, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog RTL, one module per file; file lists `bdu.f` and `slice.f` |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench, sum-bank probe, unit tests |
| `tests/` | generated bench cases, the own checks' benches and their bad inputs |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and hand-off scripts of each level |
| `scripts/` | memory list and the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `tools/` | the synthesis, layout, simulation and equivalence tools: make include, scripts, versions |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the
sign-off command `signoff`, which judges every level. The tools that run
each step are named in `tools/README.rst`. `build/` may be a link to a
scratch folder.

The test command is

    make ci

which runs the model's checks, the unit tests, the bench at both levels and
its mutants, takes both levels to GDS, runs the early sign-off checks, the
project's checks, the equivalence of both last netlists and the own
simulations of the final netlists, and flat timing of both levels on
their final layouts and extractions. A clean CI run took 13 minutes
on 15 cores.

    make signoff

rebuilds both levels to GDS, the slice's routed ECO included, runs the
whole sign-off of the slice and then of the top (which takes the slice as
a black box on the strength of the slice's passing run), and then the
project's own checks, flat timing and the hand-off check. It runs outside
CI. `make handoff` alone collects the hand-off views and pin orders.
