# Sahand-EQ

Sahand-EQ (`sahand_eq`) is the adaptive space-time equalizer of a
quad-diversity troposcatter modem. It aligns four diversity branches from
the digital down-converter, filters them jointly with a decision-feedback
equalizer of 40 complex coefficients, adapts every coefficient each symbol
with a multichannel fast transversal RLS engine, and sends soft symbols,
decisions and status to the decoder. It is one flat block in IHP SG13G2 at
144 MHz with twelve SRAM macros and one MAC lane.

![Routed layout](runs/routed.png)

Release 1.1 (`e19e8fd`) gates the clocks of the idle register groups: 160
clock gates for 11,564 registers, against 23 in release 1.0. Sign-off's power
of the power-virus workload falls from 104.3 mW to 55.1 mW, and every timing,
IR and layout target of release 1.0 still holds on the same routed database.
The whole sign-off run signoff8, `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of `e19e8fd`, ends in `SIGNOFF OPEN`: every check passes except
the mutation check, which catches 23 of 30 mutants against its bar of 26 and
stands in `signoff/pending` (see What is open). The project's own checks and
the floorplan check pass on the same database. **Release 1.1 is therefore not
signed off.** Release 1.0 (`9ecf2fd`, signoff7) is signed off and stays
buildable from its commit.

The outline is fixed at 4,354.56 x 1,088.64 um (4.74 mm2), derived at 52%
starting utilization from the one-lane synthesis. The RTL was frozen at
`bfcf651`; every later RTL change names its reason from a report, a review
finding or a failing test (release 1.0: the restoring rescue, the
configuration actions between the two samples of a symbol, reset-gated
assertions, the scalar unit's registered products, the memory BIST compare
registers and drain restart; release 1.1: clock gating, from the power table
of *Power by register group and clock gating*).

## Targets and results

Release 1.0 figures come from signoff7 (layout of `9ecf2fd`), release 1.1
figures from signoff8 (layout of `e19e8fd`), unless a row says otherwise.

| Target | Specification | Release 1.0 (signoff7) | Release 1.1 (signoff8) |
|---|---|---|---|
| Clock | 144 MHz (6.944 ns) at 1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty | met in every mode and corner, worst +0.423 ns | met in every mode and corner, worst +0.294 ns |
| Hold | 0.05 ns uncertainty, slow and fast corners | met, worst +0.049 ns | met, worst +0.072 ns |
| Clock gating checks | setup and hold at each gate's enable | 23 gates | 160 gates, met in every mode and corner, worst +0.582 ns setup, +0.272 ns hold |
| Macro clocks | about 0.8 ns ahead of the registers (design review R6) | 0.57 to 1.19 ns ahead | 0.72 to 0.99 ns ahead |
| Throughput | `symbol_cycles * lanes` at most 1536 | 1294 x 1 = 1294 | 1294 x 1 = 1294 |
| Latency | at most 33 cycles, last sample to decision | 32 in every paced run | 32 in every paced run |
| Power (goal of 1.1) | virus workload at most 88.6 mW (15% below 1.0) | 104.3 mW | 55.1 mW (clock network 11.0, registers 24.3) |
| Paced power | own report, typical corner | 106.5 mW | 54.8 mW |
| Own power against sign-off | within 5% or explained | 83.2 mW by the router's timer; 108.9 mW (+4.4%) by the present report | 58.3 mW, 5.7% above sign-off (steady-state window) |
| IR drop | 24 mV at 1.25 x virus power (19.2 mV at 1 x) | 7.53 / 7.45 mV (VDD / VSS); own 10.21 / 10.39 mV at the corrected 108.8 mW, one hot spot a rail | 4.99 / 5.16 mV; own 7.61 / 7.70 mV at 58.3 mW, no hot spot |
| Standard-cell area | outline fixed | 1,738,580 um2, 56.8% | 1,633,479 um2 (-6.0%), 54.5% |
| Buffers and inverters | reported | 36,286 (1,413 hold delay cells) | 30,882 (490 hold delay cells) |
| Size | planned 84,539 cells (R10); limit 96,000 | 84,424 after synthesis | 77,094 after synthesis |
| Clock slew | 150 ps at register clock pins | 63 ps | 59 ps |
| DRC, LVS, antennas | clean | clean; kit's extra rules left out | clean; extra rules clean on 1.0's GDS (fulldrc10) and on 1.1's (fulldrc11) |
| Coverage | 90% lines and branches | 98.9%, 97.7% | 98.9%, 97.7% |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | **23 of 30**, 16 of 20 (pending) |
| Own checks | scan shift, four-state reset, memory BIST, utilization, IR | 5 of 5 | 5 of 5 |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 passed; release2 `SIGNOFF PASS` | `SIGNOFF OPEN`: 28 passed, mutants open; release3 `SIGNOFF FAIL` on mutants only |

The flow's own timing now reads as sign-off does (*The flow's timer
correlated with sign-off*): on release 1.1's database the worst 200
endpoints of each mode read within +0.007 ns of sign-off for setup and
+0.043 ns for hold, and the repair stage keeps 0.05 ns (setup) and 0.065 ns
(hold) in hand, where release 1.0 kept 0.5 ns.

## What is closed and what is open

Closed:

* The specification, the interface, the design review, the integration
  notes and the planned size (design review R10).
* A bit-exact reference model, its schedule checker and the one-lane
  program that the RTL runs.
* The RTL at full size and one lane, with clock gating of every idle
  register group that pays for its gate, and the locked top-level
  testbench: twelve runs pass on the RTL and on the synthesized and final
  netlists, every beat compared to the model.
* Constraints for the four modes, the flow from synthesis to a routed and
  repaired layout and GDS, with its timer correlated with sign-off's, the
  hand-off views (`make handoff`) and CI (`make ci`).
* Power by unit and register group before and after (`make cell-power`,
  `make paced-power`), computed with sign-off's timer, and the IR drop of
  the new layout.
* The kit's DRC deck with its extra rules, run on the GDS of both releases
  (`signoff/sahand_eq_drc.toml`).

Open, with their figures in `signoff/pending`:

* Mutants (`sahand_eq:mutants:all`): 23 of 30 against 26. The four
  survivors of release 1.0 survive again, and the clock gating moved three
  places into the draw that no input reaches and whose proof the check left
  undecided. The testbench is locked for this release, so the memory BIST
  byte survivor of release 1.0 still has no test (`tests/bench/README.rst`,
  Mutants).
* Rescue on 16-QAM: the restoring rescue keeps QPSK adapting over 20,000
  symbols within 0.16 dB of a direct RLS, but 16-QAM seed 12 misses the
  1 dB goal in three blocks at 25 dB SNR (1.13 dB) and in most at 30 dB
  (*Sahand-EQ adaptation convergence*).
* Start-up: adaptation from the default weights can lock onto a wrong
  solution; the start-up procedure loads trained weights by state writes
  before traffic, and the block has no training mode.

Known limits and weaknesses: the latency is met with one cycle to spare (32
against 33). The project's IR report reads about 1.4 times sign-off's drop at
the same power (1.3 to 1.4 times); the cause was not found (*IR drop*). Some idle groups stay on
the free clock because an exact enable would be a deep path: the
sequencer's configuration registers and control queue (action tag compare)
and the scalar unit's combine row operands.

## Releases

Release 1.1 is `e19e8fd`, the commit that signoff8 ran from a clean
checkout. `signoff run signoff/sahand_eq.toml --release` was run once on
that build (release3): `SIGNOFF FAIL`, 29 checks passed under the release
bars, `record` within 2% of `runs/signoff.csv` on all 18 figures, and the
mutation check failed as in signoff8, since a release allows no open item
(*Sign-off checks on the routed layout*, Release run of release 1.1). The
hand-off package of release 1.1 (`make handoff`) and the integration notes
come from signoff8's build. CI (`.ci/run`, which calls `make ci`, with an
empty HOME) passed all five steps on a clean clone of `ecc1030`, which
differs from `e19e8fd` only in documents, run records, the pending row's
wording, the picture script, the hand-off's default run name and one fault
case of the own checks, in 9 min 41 s; its mutation step stands open as in signoff8.

Release 1.0 is `9ecf2fd`, signed off by signoff7 from a clean checkout, with
`signoff run --release` on that build giving `SIGNOFF PASS` under the
release bars (release2). It is rebuilt by checking out `9ecf2fd` and running
`make signoff`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, algorithm, number formats, engine, memory map, schedule, clocks, floorplan, power grid, test |
| `doc/interface.rst` | ports, configuration packets, registers, output beats, outcomes where requests meet |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `doc/integration.rst` | integration notes for the chip: outline, pin map, supply taps, power, clocks, budgets, start-up, test and keep-outs |
| `doc/convergence.rst` | adaptation over 20,000 symbols with the restoring rescue, fixed point against a direct RLS in double precision |
| `doc/pin_map.rst` | every port's edge, layer and position, generated from the routed DEF |
| `runs/runs.rst` | table of layout runs and the records of runs that decided something, among them *Closing the layout after the RTL changes*, *IR drop of the frozen one-lane layout*, *Power by register group and clock gating*, *The flow's timer correlated with sign-off* and *Sign-off checks on the routed layout* |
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
| `make cell-power`, `make paced-power` | every cell's power at the virus or paced workload with sign-off's timer, and registers and clock network by unit with each gate's enable duty |
| `make correlate` | the flow's timer against the last sign-off run's, endpoint by endpoint |
| `signoff run signoff/sahand_eq_drc.toml --only drc` | the kit's DRC deck with its extra rules on the layout (about 70 minutes) |
| `make own-checks [NETLIST=... LAYOUT=...]` | scan shift, four-state reset and memory BIST simulations of a layout's netlist, its utilization, and its IR drop and hot spots at the power-virus workload (`tests/netlist/README.rst`) |

`build/` is a link to a cache folder outside the checkout, made by hand; a
clean checkout builds into a plain `build/` folder.
