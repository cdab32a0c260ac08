# Sahand-EQ

Sahand-EQ (`sahand_eq`) is the adaptive space-time equalizer of a
quad-diversity troposcatter modem. It aligns four diversity branches from
the digital down-converter, filters them jointly with a decision-feedback
equalizer of 40 complex coefficients, adapts every coefficient each symbol
with a multichannel fast transversal RLS engine, and sends soft symbols,
decisions and status to the decoder. It is one flat block in IHP SG13G2 at
144 MHz with twelve SRAM macros and one MAC lane.

![Routed layout](runs/routed.png)

The block is **signed off**. The whole sign-off run signoff7, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of `9ecf2fd`, ends in
`SIGNOFF PASS` with 29 checks passed, and the project's own scan shift,
four-state reset, memory BIST, utilization and IR checks and the floorplan
check pass on the same routed database. Release 1.0 is `9ecf2fd` (see
Release).

The RTL was frozen at `bfcf651`. Every later RTL change names its reason
from a report, a review finding or a failing test: the restoring rescue, the
configuration actions between the two samples of a symbol (design review
S5), reset-gated assertions, the scalar unit's registered products, the
memory BIST compare registers and the restart after a memory BIST stopped in
its drain. The outline is fixed at 4,354.56 x 1,088.64 um (4.74 mm2),
derived at 52% starting utilization from the one-lane synthesis.

## Targets and results

Figures come from signoff7 (sign-off and the own checks on the layout built
from `9ecf2fd`) unless the row says otherwise.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock | 144 MHz (6.944 ns) at 1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty | setup met in func, capture, mbist and shift at every corner, worst +0.423 ns | signoff7 |
| Hold | 0.05 ns uncertainty, slow and fast corners | met, worst +0.049 ns | signoff7 |
| Macro clocks | about 0.8 ns ahead of the registers (design review R6) | 0.57 to 1.19 ns ahead after routing | `build/flow/12_eco.clocks.rpt` of signoff7 |
| Throughput | `symbol_cycles * lanes` at most 1536 | 1294 x 1 = 1294 | bench `+test=virus`, signoff7 |
| Latency | at most 33 cycles, last sample to decision | 32 in every paced run, 32 with a symbol 230 cycles late | bench, signoff7 |
| Symbol schedule | inside the 1,536-cycle slot at one lane | 1,292-cycle program, 242 cycles of slack | `python3 model/selftest.py`, `9ecf2fd` |
| Size | about 32,000 cells estimated, now planned at 84,539 from the one-lane synthesis (R10); sign-off at most 96,000 without buffers and ties | 84,424 cells after synthesis, 78,388 without buffers and ties | signoff7 |
| Outline | 4:1 at 52% starting utilization; die 4,740,000 to 4,741,000 um2 | 4,354.56 x 1,088.64 um, 4,740,548 um2; 56.8% after routing | signoff7 |
| Layers | Metal1 to Metal5 signals, Metal5 and TopMetal1 grid | held by `scripts/check_floorplan.tcl` | signoff7 |
| Power | virus workload, typical corner | 104.3 mW (clock network 24.0 mW, macros 5.2 mW) | signoff7 |
| IR drop | 24 mV at 1.25 x virus power (19.2 mV at 1 x) | 7.53 mV on VDD, 7.45 mV on VSS at 1 x; own report 8.26 and 8.26 mV (10.3 mV at 1.25 x), no hot spot, 36 of 36 macro supply pins on the grid | signoff7 |
| Clock slew | 150 ps at register clock pins | 63 ps | signoff7 |
| DRC, LVS, antennas | clean | clean (590 rules; the kit's extra rules left out, as a release does above 10,000 cells) | signoff7 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 98.9% and 97.7%; 26 of 30 and 16 of 20 | signoff7 |
| Own checks | scan shift, four-state reset, memory BIST, utilization, IR | all five pass on the final netlist and layout | signoff7 |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 passed, 5 not applicable | signoff7 |

The documents that describe the layout in detail (*Sahand-EQ integration
notes*, *IR drop of the frozen one-lane layout*, *Hand-off views*) give the
figures of the run they name, signoff6 or signoff7. signoff6 signed off
`2d74393`, which differs from `9ecf2fd` by the memory BIST drain fix and the
repair stage's margin.

## What is closed and what is open

Closed:

* The specification, the interface, the design review with the review of
  the restoring rescue and the action tags, the integration notes, and the
  planned size from the one-lane synthesis (design review R10).
* A bit-exact reference model, its schedule checker and the one-lane
  program that the RTL runs; the two-lane program is kept and checked by the
  model only.
* The RTL at full size and one lane, and the top-level testbench: twelve runs
  pass on the RTL and on the synthesized and final netlists, every beat
  compared to the model, with memory BIST stuck cells in each of the twelve
  SRAMs, memory BIST stopped in its drain, bank-enable counts and a
  power-virus run that checks its own workload.
* Constraints for the four modes, the flow from synthesis to a routed and
  repaired layout and GDS, the hand-off views (`make handoff`) and CI
  (`make ci`, 5 of 5 steps passed on clean clones of `da2a23f`, `20b360d`
  and `5111fb7` in 9 to 12 minutes).
* The whole sign-off and the project's own checks on the same routed
  database, from a clean checkout in 34 minutes (signoff6 at `2d74393`,
  signoff7 at `9ecf2fd`).
* The Metal5 mesh over the rows and the macro grid without a halo: every
  macro supply pin is on the grid, and the two hot spots of the frozen layout
  (12.0 and 12.4 mV) are gone (*IR drop of the frozen one-lane layout*).

Open, with their figures in `signoff/pending` (project items, outside the
sign-off command's checks):

* Rescue on 16-QAM: the restoring rescue keeps QPSK adapting over 20,000
  symbols within 0.16 dB of a direct RLS, but 16-QAM seed 12 misses the
  1 dB goal in three blocks at 25 dB SNR (1.13 dB) and in most at 30 dB
  (*Sahand-EQ adaptation convergence*).
* Start-up: adaptation from the default weights can lock onto a wrong
  solution; the start-up procedure loads trained weights by state writes
  before traffic, and the block has no training mode.

Known limits and weaknesses: the latency is met with one cycle to spare (32
against 33), and configuration actions share the 242 cycles of slack with a
late symbol (*Sahand-EQ equalizer specification*, Latency). The kit's extra
DRC rules were not run on the final layout. A memory BIST pass of the
testbench sticks a cell in one byte of each SRAM only, so the removal of one
byte's compare can survive (survivor 0 of both draws; `tests/bench/README.rst`,
Mutants). The repair stage keeps 0.5 ns of setup in hand because the
router's extraction reads up to 0.44 ns optimistic against sign-off's; hold
is met with 0.049 ns at sign-off.

## Release

Release 1.0 is `9ecf2fd`, the commit that signoff7 signed off from a clean
checkout. `signoff run signoff/sahand_eq.toml --release` was run once on
that build (release2): `SIGNOFF PASS`, 30 checks passed under the release
bars, `record` within 2% of `runs/signoff.csv` on all 18 figures
(*Sign-off checks on the routed layout*, section Whole run of the BIST drain
fix). CI passed on a clean
clone of `5111fb7`, which differs from `9ecf2fd` only in documents, run
records and the hand-off manifest's default run, in 9 min 36 s.

An earlier release run on signoff6's build of `2d74393` (release1) also gave
`SIGNOFF PASS`, 30 checks under the release bars; that commit still has the
memory BIST drain fault (*Sign-off checks on the routed layout*, Release runs).

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, algorithm, number formats, engine, memory map, schedule, clocks, floorplan, power grid, test |
| `doc/interface.rst` | ports, configuration packets, registers, output beats, outcomes where requests meet |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `doc/integration.rst` | integration notes for the chip: outline, pin map, supply taps, power, clocks, budgets, start-up, test and keep-outs |
| `doc/convergence.rst` | adaptation over 20,000 symbols with the restoring rescue, fixed point against a direct RLS in double precision |
| `doc/pin_map.rst` | every port's edge, layer and position, generated from the routed DEF |
| `runs/runs.rst` | table of layout runs and the records of runs that decided something, among them *Closing the layout after the RTL changes*, *IR drop of the frozen one-lane layout* and *Sign-off checks on the routed layout* |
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
