# Sahand-EQ

Sahand-EQ (`sahand_eq`) is the adaptive space-time equalizer of a
quad-diversity troposcatter modem. It aligns four diversity branches from
the digital down-converter, filters them jointly with a decision-feedback
equalizer of 40 complex coefficients, adapts every coefficient each symbol
with a multichannel fast transversal RLS engine, and sends soft symbols,
decisions and status to the decoder. It is one flat block in IHP SG13G2 at
144 MHz with twelve SRAM macros.

![Placed layout](runs/placed.png)

The block is **not signed off**. Each row of the table below names the run
and commit its figure comes from, and every open item stands in
`signoff/pending` with its figure. The RTL has one lane from `b255b09`; the
clock, hold, size, outline and IR figures come from layout runs of the
earlier two-lane RTL, and the one-lane RTL has not yet been through the
layout flow.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock | 144 MHz (6.944 ns) at 1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty | placed WNS -0.58 ns, clock tree -0.79 ns (scalar unit and reciprocal) | run3, `28f3db9` |
| Hold | 0.05 ns uncertainty, slow and fast corners | met after the clock tree (0.14 ns slow, 0.065 ns fast) | run3, `28f3db9` |
| Throughput | `symbol_cycles * lanes` at most 1536 | 1292 x 1 = 1292 | bench `+test=virus`, `dedd1a4` |
| Latency | at most 33 cycles, last sample to decision | 32 paced, 32 with a symbol 20 cycles late | bench `+test=paced`, `+test=late_config`, `dedd1a4` |
| Symbol schedule | 1,400 cycles planned at one lane, inside the 1,536-cycle slot | 1,292 | `python3 model/selftest.py`, `dedd1a4` |
| Size | about 32,000 cells; sign-off at most 96,000 without buffers and ties | 103,440 cells after synthesis; the size check passed at `acbbf37` | run3, signoff1 |
| Outline | 4:1 at 52% starting utilization | 4,830.24 x 1,209.60 um at 51.9% | run1, first synthesis |
| Layers | Metal1 to Metal5 signals, Metal5 and TopMetal1 grid | held by `scripts/check_floorplan.tcl` | `make ci` |
| IR drop | 24 mV at 1.25 x virus power (19.2 mV at 1 x) | 13.2 mV on VDD, 13.5 mV on VSS at 1 x | signoff1, `acbbf37` |
| DRC, LVS | clean | LVS clean after the GDS merge fix; DRC not yet run on a correct GDS | signoff1 |
| Sign-off | `SIGNOFF PASS` | not reached | see below |

## What is closed and what is open

Closed, on the current commit:

* The specification, the interface and the review table.
* A bit-exact reference model, its schedule checker, the one-lane program
  (1,292 of 1,536 cycles) that the RTL runs, and the two-lane program (754
  of 768 cycles), which the model keeps and checks.
* The whole RTL at full size: four branches, 40 complex coefficients, one
  lane of two MAC units, the reciprocal and scalar units, the sequencer,
  memory BIST and twelve SRAMs.
* The top-level testbench: all eleven runs pass on the RTL in Verilator, with
  every beat compared to the model. At `dedd1a4` the sign-off command's
  `design`, `bench` and `coverage` checks pass, and its mutation check
  passes for control logic (18 of 20).
* Constraints for the four modes, the flow through detailed routing and
  GDS, and CI (`make ci`).

Open, each with its figure in `signoff/pending` except the first two, which
came with the one-lane RTL. The rows there for the lane count and the
schedule still describe the two-lane RTL.

* The one-lane RTL has not been synthesized or placed, so size and timing
  are known only for the two-lane RTL.
* The latency is 32 cycles at one lane, one cycle inside the limit of 33.
* Setup timing misses by 0.58 ns after placement and 0.79 ns after the clock
  tree, in the scalar unit and its reciprocal. The placed target is -0.35 ns.
* The synthesized size, 103,440 cells, is three times the planned 32,000;
  the sign-off size check (96,000 without buffers and ties) passed at
  `acbbf37` with little to spare.
* Mutants: 24 of 30 caught over all modules at `dedd1a4` (26 needed);
  control logic passes with 18 of 20.
* The adaptation drifts out of the rescue range after about 800 symbols in
  fixed point, and the specified rescue does not recover from it
  (*Sahand-EQ adaptation convergence*).
* No whole sign-off run has finished. The first (signoff1, commit `acbbf37`)
  was stopped in DRC; its setup slack was -1.16 ns after routing. Gate-level
  simulation, power, IR and LVS have not run on a layout of the current RTL
  through the sign-off command. The project's own scan, reset and BIST
  simulations and IR report pass on the one-lane placed and routed layouts
  (10.22 mV on VDD and 10.64 mV on VSS at 83.8 mW, routed), and its
  utilization check fails on both, at 56.6% and 56.4%
  (`tests/netlist/README.rst`).
* A configuration packet of more than eight actions between the two samples
  of a symbol stops the block (*Sahand-EQ design review*, S5).
* The RTL is not frozen. The outline is held at the size of the first
  synthesis until it is.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, algorithm, number formats, engine, memory map, schedule, clocks, floorplan, power grid, test |
| `doc/interface.rst` | ports, configuration packets, registers, output beats, outcomes where requests meet |
| `doc/design_review.rst` | review findings with their fixes and tests |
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
and runs the whole sign-off, and `make handoff` writes the hand-off views
(GDS, LEF, Liberty, netlist, SPEF and the mode SDCs) into `build/handoff`.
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
