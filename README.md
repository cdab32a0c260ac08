# Sahand-EQ

Sahand-EQ (`sahand_eq`) is the adaptive space-time equalizer of a
quad-diversity troposcatter modem. It aligns four diversity branches from
the digital down-converter, filters them jointly with a decision-feedback
equalizer of 40 complex coefficients, adapts every coefficient each symbol
with a multichannel fast transversal RLS engine, and sends soft symbols,
decisions and status to the decoder. It is one flat block in IHP SG13G2 at
144 MHz with twelve SRAM macros.

![Placed layout](runs/placed.png)

The block is **not signed off**. The last whole sign-off run (signoff5,
`make signoff` on the routed layout of `eb312a1`) ends in `SIGNOFF OPEN`:
28 checks pass, and the mutants check, on the pending list, is open. Every
open item stands in `signoff/pending` with its figure.

The RTL is frozen at `bfcf651`. Later RTL changes need a reason from a
report, a review or a failing test. The outline is fixed at 4,354.56 x
1,088.64 um (4.74 mm2), derived at 52% starting utilization from the
synthesis of the one-lane RTL; the frozen design starts at 51.2%.

## Targets and results

Figures come from the whole sign-off run signoff5 (`make signoff`, layout
and sources at `eb312a1`, frozen RTL `bfcf651`) unless the row says
otherwise.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock | 144 MHz (6.944 ns) at 1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty | setup met in func, capture, mbist and shift, worst slack +0.043 ns | signoff5 |
| Hold | 0.05 ns uncertainty, slow and fast corners | met, worst slack +0.080 ns | signoff5 |
| Macro clocks | about 0.8 ns ahead of the registers (design review R6) | 0.75 to 1.06 ns ahead after routing | `build/flow/12_eco.clocks.rpt`, signoff5 layout |
| Throughput | `symbol_cycles * lanes` at most 1536 | 1294 x 1 = 1294 | bench `+test=virus`, signoff5 |
| Latency | at most 33 cycles, last sample to decision | 32 paced, 32 with a symbol 230 cycles late | bench `+test=paced`, `+test=late_config`, signoff5 |
| Symbol schedule | 1,400 cycles planned at one lane, inside the 1,536-cycle slot | 1,292-cycle program, 242 cycles of slack | `python3 model/selftest.py`, `bfcf651` |
| Lane count | the one nearer 32,000 cells at the first synthesis | one lane (100,448 cells against 124,456 at two) | run1, first synthesis |
| Size | 82,459 cells planned from the one-lane synthesis (32,000 first estimate); sign-off at most 96,000 without buffers and ties | 82,447 cells without macros, 76,739 without buffers and ties; size check passes | signoff5 |
| Outline | 4:1 at 52% starting utilization | 4,354.56 x 1,088.64 um, 51.2% at the frozen RTL; 55.4% after routing | signoff5 layout |
| Layers | Metal1 to Metal5 signals, Metal5 and TopMetal1 grid | held by `scripts/check_floorplan.tcl` | `make ci`, `make signoff` |
| Power | virus workload, typical corner | 103.8 mW | signoff5 |
| IR drop | 24 mV at 1.25 x virus power (19.2 mV at 1 x) | 9.04 mV on VDD, 9.98 mV on VSS at 1 x; own report 12.0 and 12.4 mV (15.0 and 15.5 mV at 1.25 x), no hot spot | signoff5, `make own-checks` |
| Clock slew | 150 ps at register clock pins | within the limit on every pin | signoff5 |
| DRC, LVS, antennas | clean | clean (the kit's extra DRC rules left out, as at a release) | signoff5 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 98.7% and 97.4%; 24 of 30 and 16 of 20 | signoff5 |
| Own checks | scan shift, four-state reset, memory BIST, utilization, IR | all five pass on the final netlist and layout | `make signoff` after signoff5 |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN` (28 passed, mutants open) | signoff5 |

## What is closed and what is open

Closed:

* The specification, the interface and the review table. The planned size
  is that of the one-lane synthesis, 82,459 cells, counted by unit with
  `scripts/count_cells.py` (design review R10).
* A bit-exact reference model, its schedule checker, the one-lane program
  (1,292 of 1,536 cycles) that the RTL runs, and the two-lane program (754
  of 768 cycles), which the model keeps and checks.
* The whole RTL at full size and one lane: four branches, 40 complex
  coefficients, one lane of two MAC units, the reciprocal and scalar units,
  the sequencer, memory BIST and twelve SRAMs. It is frozen at `bfcf651`.
* The top-level testbench: all eleven runs pass on the RTL in Verilator and
  on the synthesized and final netlists, every beat compared to the model.
  Coverage and mutants run in CI.
* Constraints for the four modes, the flow from synthesis to a routed and
  repaired layout and GDS, the hand-off views (`make handoff`), and CI
  (`make ci`, 5 of 5 steps passed on a clean clone of `eb312a1` in 9 min 35 s).
* The project's own scan shift, four-state reset and memory BIST
  simulations of the final netlist, its utilization check and the per-rail
  IR report with hot spots (`tests/netlist/README.rst`).
* Setup and hold in every mode at the slow, typical and fast corners with
  extracted parasitics and 5% OCV, electrical limits, port budgets, power,
  IR, DRC, LVS, antennas, routing, the grid, equivalence, crossings and the
  bench on RTL and netlists all pass in the sign-off command (signoff5).

Since signoff5 the testbench catches 26 of 30 mutants over all modules and
16 of 20 in control logic (the sign-off command's design, bench, coverage and
mutants checks at `99ccb86`), so mutants left the pending list. The whole
sign-off has not been run again since.

Open, each with its figure in `signoff/pending`:

* The adaptation drifts out of the rescue range after about 800 symbols in
  fixed point, and the specified rescue does not recover from it
  (*Sahand-EQ adaptation convergence*).
* Adaptation from the default weights can lock onto a wrong solution; no
  training mode is specified, and the cases load trained weights.
* A configuration packet of more than eight actions between the two samples
  of a symbol stops the block (*Sahand-EQ design review*, S5).
The latency is met with one cycle to spare (32 against 33), since the
newest samples are read in one 13-element row at one lane. The kit's extra
DRC rules were not run on the final layout; they found nothing on the
two-lane layout of the same flow (signoff2).

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, algorithm, number formats, engine, memory map, schedule, clocks, floorplan, power grid, test |
| `doc/interface.rst` | ports, configuration packets, registers, output beats, outcomes where requests meet |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `doc/integration.rst` | integration notes for the chip: outline, pin map, supply taps, power, clocks, budgets, start-up, test and keep-outs |
| `doc/convergence.rst` | adaptation on a representative channel, fixed point against double precision |
| `runs/runs.rst` | table of layout runs and the records of runs that decided something |
| `tests/netlist/README.rst` | the netlist simulations, utilization and IR checks, how each was seen to fail, and their results |
| `tools/README.rst` | the tools, their versions and which one runs each step |

## Building and testing

Required tools: the machine's `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, Python 3 with
NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, the
layout flow through detailed placement, equivalence of the placed netlist
with the RTL, the sign-off's early constraint check on the placed design,
and the floorplan and scan check. `make signoff` rebuilds the design to GDS
and runs the whole sign-off, the project's own checks and the floorplan
check on the routed design (`SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`), and `make handoff` writes the hand-off views
(GDS, LEF, Liberty, netlist, SPEF and the mode SDCs), the timing of every
mode at every corner, the IR report, the scan and memory BIST simulations of
the netlist and a manifest into `build/handoff` (`doc/integration.rst`).
Other entry points:

| Command | Result |
|---|---|
| `tests/bench/run.sh [TEST ...]` | the top-level testbench in Verilator |
| `tests/unit/*/run.sh` | unit tests of the arithmetic, engine and I/O units |
| `python3 model/selftest.py` | the reference model's schedule, map and recursion checks |
| `python3 model/gen_program.py` | regenerates the sequencer program and the default state |
| `python3 tests/cases/gen_cases.py`, `python3 tests/cases/gen_extra_cases.py` | regenerate the testbench's case files |
| `make synth`, `make place`, `make route`, `make gds` | the layout flow by stage, in `build/flow` |
| `make own-checks [NETLIST=... LAYOUT=...]` | scan shift, four-state reset and memory BIST simulations of a layout's netlist, its utilization, and its IR drop and hot spots at the power-virus workload (`tests/netlist/README.rst`) |

`build/` is a link to a cache folder outside the checkout, made by hand; a
clean checkout builds into a plain `build/` folder.
