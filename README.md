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
slices east of it (picture of the top's final layout, `runs/top_route.rst`).

## Status

**Not signed off.** Both levels are built from committed files to GDS and
hand-off views. The slice's whole sign-off run passed every check but the
mutant bar (83.3% against 85%) and the figure record; the edge halos added
to its macros afterwards for the floorplan check moved its placement, and
that layout misses setup by 0.179 ns on six endpoints at slow. The top's
whole run left the items in `signoff/pending`. The RTL is frozen at commit
`050bdff` (see below).

The table gives the targets against the measured figures. Slice figures
come from its whole sign-off run on the layout of commit `050bdff`
(`runs/slice_signoff.rst`); top figures from the whole sign-off run of the
top's layout of that commit (`runs/top_signoff.rst`); bench figures from
the sign-off bench at the last commit.

| target | goal | measured | source |
|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, 5% OCV, extracted | 8.0 ns | slice setup +0.115 ns (whole run), -0.179 ns on the last layout; top setup +0.136 ns (top paths, the slices timed by their views) | slice and top sign-off slack |
| hold at slow and fast, both modes | >= 0 | slice +0.090 ns; top +0.048 ns | slice and top sign-off slack |
| pair to last lag-sum write | <= 18 cycles | 16 (bench, through the monitor records); 16 (probe of the sum-bank write ports) | bench run workload, `tb/sum_probe_tb.sv` |
| stall at one pair every 2 cycles | 0 cycles | 0, at both source phases and with odd gaps | bench runs workload, phases |
| mean pair interval | <= 2 | 2.000 | bench run workload |
| pairs in the sustained run | >= 16,384 | 32,768 | bench run workload |
| static IR drop per level | 1.5% | slice 0.044%, top 0.05% (each fed over its TopMetal1 supply pins) | sign-off ir |
| slice cells | plan 28,000, limit 56,000 | 37,525 synthesized (K = 8) | `runs/k_sizing.rst` |
| top's own cells | plan 18,000, limit 36,000 | 3,162 synthesized | `runs/top_place.rst` |
| outline | strip of about 5:1, gaps <= 20 um | 6,485.76 x 1,130.22 um (5.7:1), gaps 9.12 um, south channel 18.9 um | `doc/physical_top.rst` |
| signals Metal1 to TopMetal1, no TopMetal2 | none on TopMetal2 | none (both levels) | floorplan and hand-off checks |
| withdrawn 1024x64 in any netlist | none | none | `make check-withdrawn` |
| coverage of the RTL | 90% lines and branches | 99.2% and 97.3% (top bench) | sign-off coverage |

## Closed and open

Closed: the specification, interface and integration notes (`doc/`), the
design review with the test or run of each finding, the bit-exact reference
model and its cases, the RTL with unit tests, the top-level testbench
(twelve runs passing under the sign-off command), constraints by mode for
both levels, the memory list, synthesis, floorplan, power grid, scan,
placement, clock trees, routing, GDS and hand-off views at both levels,
equivalence of both last netlists against the RTL, and the project's own
checks: floorplan and scan targets, withdrawn memory, stage legality, scan
flush through every chain, four-state reset, sum-bank probe latency,
hand-off files and pin orders.

Open (each with its figure in `signoff/pending`): the slice's setup and one
capacitance pin on its last layout, the slice's mutant bar, LVS and DRC of
the whole strip through the slice, flat timing across the hierarchy on
extracted parasitics, and the figure record. The top's gate-level
simulation and equivalence, open in its whole run, were fixed and pass when
run again alone.

RTL freeze: the RTL is frozen at commit `050bdff`, the last change that a
run called for (the detector's pipeline stage, `runs/slice_signoff.rst`),
with coverage at 99.2% of lines and 97.3% of branches and the top's mutant
check at its bars. From then on every RTL change cites its reason (a
report, a review finding or a failing test), and CI runs the coverage
check with the bench.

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
simulations of the final netlists. `make handoff` collects the hand-off
views and pin orders, `signoff run signoff/NAME.toml` is the whole sign-off
of a level, and `make flat-timing` reads both levels' netlists and
extracted parasitics from those runs. A clean CI run took about 25 minutes
on 15 cores.
