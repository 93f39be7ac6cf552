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

![placed top level](runs/bdu_placed.png)

The top level as placed (hub at the west end, four slice abstracts east of
it), from the placement run of `runs/top_place.rst`.

## Status

**Not signed off.** Both levels are synthesized and placed from committed
files; the clock tree, routing, GDS and a whole sign-off run are the next
work. The RTL is not frozen. Open items stand in `signoff/pending`.

The table gives the targets against the measured figures. Figures come
from commit `COMMIT` unless a run record says otherwise.

| target | goal | measured | source |
|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, 5% OCV | 8.0 ns | placed slice WNS +0.12 ns, placed top WNS +0.52 ns (ideal clocks, before repair) | runs/slice_place.rst, runs/top_place.rst |
| hold at slow and fast | >= 0 | not repaired yet (top -0.57 ns into the detection buffer at placement) | runs/top_place.rst |
| pair to last lag-sum write | <= 18 cycles | 16 (bench, via monitor records); probe of the sum-bank write ports 16 | bench run workload, tb/sum_probe_tb.sv |
| stall at one pair every 2 cycles | 0 cycles | 0 (both source phases and odd gaps) | bench runs workload, phases |
| mean pair interval | <= 2 | 2.000 | bench run workload |
| pairs in the sustained run | >= 16,384 | 32,768 | bench run workload |
| slice cells | plan 28,000, limit 56,000 | 37,558 (K = 8) | runs/k_sizing.rst |
| top's own cells | plan 18,000, limit 36,000 | 3,162 | runs/top_place.rst |
| static IR drop per level | 1.5% | slice 0.91% VDD, 0.95% VSS (estimate at placement) | runs/slice_place.rst |
| outline | strip of about 5:1, gaps <= 20 um | 6,485.76 x 1,130.22 um (5.7:1), gaps 9.12 um, south channel 18.9 um | runs/top_place.rst |
| withdrawn 1024x64 in any netlist | none | none (checked on every synthesized and placed netlist) | make check-withdrawn |

## Closed and open

Closed: the specification and interface (`doc/`), the review table with its
covering tests, the bit-exact reference model and its cases, the full RTL
with unit tests, the top-level testbench (12 runs passing under the sign-off
command), constraints by mode for both levels, the memory list, synthesis,
floorplan, power grid, scan swap and stitching, and placement at both
levels, with the project's floorplan, memory and latency checks.

Open: clock trees, routing, GDS and hand-off views of the routed levels,
hold repair, the whole sign-off runs, coverage and RTL freeze, the
scan-shift and four-state simulations of the final netlists and flat timing
across the hierarchy. `signoff/pending` lists each item.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, physical design, design review, verification plan |
| `rtl/` | SystemVerilog RTL, one module per file; file lists `bdu.f` and `slice.f` |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench, sum-bank probe, unit tests |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan and placement scripts of each level |
| `scripts/` | memory list and the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `tools/` | the synthesis, layout, simulation and equivalence tools: make include, synthesis script, versions |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, Python 3 with NumPy, and the sign-off
command `signoff`, which judges every level. The tools that run each step
are named in `tools/README.rst`. `build/` may be a link to a scratch folder.

The test command is

    make ci

which runs the model's checks, the unit tests, the bench at both levels and
its mutants, places both levels, runs the early sign-off checks on the
placed databases, and the project's floorplan, memory and latency checks.
`make help` lists the stages.
