# Sahand-EQ

Sahand-EQ (`sahand_eq`) is the adaptive space-time equalizer of a
quad-diversity troposcatter modem. It aligns four diversity branches from
the digital down-converter, filters them jointly with a decision-feedback
equalizer of 40 complex coefficients, adapts every coefficient each symbol
with a multichannel fast transversal RLS engine, and sends soft symbols,
decisions and status to the decoder. It is one flat block in IHP SG13G2 at
144 MHz with twelve SRAM macros and one MAC lane. From release 1.2 it can
start on its own: a training mode adapts on a known PRBS-15 preamble before
it runs decision-directed.

![Routed layout of release 1.2](runs/routed.png)

Release 1.2 adds the training mode as a functional ECO on release 1.1's
routed database. Release 1.1's RTL, testbench, constraints and flow stay as
they were, so `make` rebuilds its database bit for bit; `eco/` holds the RTL
and testbench patches, which `make` applies to copies under `build/eco`, and
`make eco-training` inserts the new logic into release 1.1's routed
database (*Training mode as an ECO on release 1.1*). The ECO has its own
sign-off configuration, `signoff/sahand_eq_eco.toml`, with the same locked
limits, a `[frozen]` table that keeps release 1.1's ports, pins, pin order,
outline and placement, and goals of at most 1,000 added cells and 88.6 mW.
The hand-off views (`make handoff`) are those of the ECO's database.

The whole sign-off of the ECO, signing13 (its configuration with `--record`
and the project's own checks on its database, from a clean checkout of
`e33476b` whose release 1.1 database is that of signing12), ends in
`SIGNOFF OPEN`. 28 checks pass, among them
`frozen` (no release 1.1 cell moved, resized or removed, ports, pins and
outline unchanged), `equiv` against the full synthesis of the patched RTL,
and every timing, power, IR and layout check; the mutation check (24 of 30
against 26) and the ECO's goal of at most 1,000 added cells (1,099) stand
open in `signoff/pending`. The project's own checks pass on the ECO's
database (5 of 5). Release 1.1's configuration on the same
release 1.1 database, signing12 (`make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of `b2bc8ec`), ends in `SIGNOFF OPEN` with 28 checks passed
and the mutation check open, exactly as signoff8 did. **Release 1.2 is
therefore not signed off.** Release 1.0 (`9ecf2fd`, signoff7) is signed off
and stays buildable from its commit.

The outline is fixed at 4,354.56 x 1,088.64 um (4.74 mm2), derived at 52%
starting utilization from the one-lane synthesis. The RTL was frozen at
`bfcf651`; later RTL changes each name their reason (release 1.0: the
restoring rescue, the configuration actions between the two samples of a
symbol, reset-gated assertions, the scalar unit's registered products, the
memory BIST compare registers and drain restart; release 1.1: clock gating;
release 1.2: the training mode, as a patch in `eco/`).

## Targets and results

Release 1.0 figures come from signoff7 (layout of `9ecf2fd`), release 1.1
figures from signoff8 (layout of `e19e8fd`; signing12 gave the same figures
on the same database), release 1.2 figures from signing13 (the ECO's layout
built at `e33476b`), unless a row says otherwise.

| Target | Specification | Release 1.0 (signoff7) | Release 1.1 (signoff8) | Release 1.2 (signing13) |
|---|---|---|---|---|
| Clock | 144 MHz (6.944 ns) at 1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty | met in every mode and corner, worst +0.423 ns | met, worst +0.294 ns | met in every mode and corner, worst +0.131 ns |
| Hold | 0.05 ns uncertainty, slow and fast corners | met, worst +0.049 ns | met, worst +0.072 ns | met, worst +0.072 ns |
| Clock gating checks | setup and hold at each gate's enable | 23 gates | 160 gates, met, worst +0.582 ns setup, +0.272 ns hold | 163 gates, met in every mode and corner |
| Macro clocks | about 0.8 ns ahead of the registers (design review R6) | 0.57 to 1.19 ns ahead | 0.72 to 0.99 ns ahead | release 1.1's tree, unchanged |
| Throughput | `symbol_cycles * lanes` at most 1536 | 1294 x 1 = 1294 | 1294 x 1 = 1294 | 1294 x 1 = 1294 |
| Latency | at most 33 cycles, last sample to decision | 32 in every paced run | 32 in every paced run | 32 in every paced run, training runs included |
| Start-up | the block adapts from reset (`startup`, closed in 1.2) | trained weights loaded by state writes | the same | training on a PRBS-15 preamble from reset; no decision error after training in every model channel case |
| Power (goal of 1.1 and 1.2) | virus workload at most 88.6 mW | 104.3 mW | 55.1 mW (clock network 11.0, registers 24.3) | 55.4 mW (clock network 11.0, registers 24.3) |
| Paced power | own report, typical corner | 106.5 mW | 54.8 mW | not run |
| IR drop | 24 mV at 1.25 x virus power (19.2 mV at 1 x) | 7.53 / 7.45 mV (VDD / VSS) | 4.99 / 5.16 mV | 5.00 / 5.18 mV |
| Own IR report | worst drop per rail and hot spots | 10.21 / 10.39 mV at 108.8 mW | 7.61 / 7.70 mV at 58.3 mW, no hot spot | 7.63 / 7.72 mV at 58.5 mW, no hot spot |
| Standard-cell area | outline fixed | 1,738,580 um2, 56.8% | 1,633,479 um2, 54.5% | 1,648,627 um2, 54.9% |
| Buffers and inverters | reported | 36,286 (1,413 hold delay cells) | 30,882 (490 delay cells) | 31,307 (497 delay cells) |
| Size | planned 84,539 cells (R10); limit 96,000 | 84,424 after synthesis | 77,094 after synthesis | 77,453 (full synthesis of the patched RTL) |
| ECO cells added (goal of 1.2) | at most 1,000; none moved, resized or removed | | | **1,099** (pending); 0 moved, 0 resized, 0 removed, 3,051 nets rerouted |
| Clock slew | 150 ps at register clock pins | 63 ps | 59 ps | 59 ps; the new gates' trees 85 to 94 ps (flow's report) |
| DRC, LVS, antennas | clean | clean | clean; extra rules clean (fulldrc11) | clean; extra rules on this GDS (fulldrc13) not finished at landing |
| Coverage | 90% lines and branches | 98.9%, 97.7% | 98.9%, 97.7% | 98.9%, 97.8% |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | **24 of 30** (signing12), 16 of 20 (pending) | **24 of 30**, 16 of 20 (pending) |
| Own checks | scan shift, four-state reset, memory BIST, utilization, IR | 5 of 5 | 5 of 5 (signoff8, signing12) | 5 of 5 (signing13) |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 passed; release2 `SIGNOFF PASS` | `SIGNOFF OPEN`: 28 passed, mutants open (signoff8, signing12); release4 `SIGNOFF FAIL` on mutants only | `SIGNOFF OPEN`: 28 passed, mutants and the cell goal open; release5 `SIGNOFF FAIL` on mutants and the cell goal only |

The flow's own timing now reads as sign-off does (*The flow's timer
correlated with sign-off*): on release 1.1's database the worst 200
endpoints of each mode read within +0.007 ns of sign-off for setup and
+0.043 ns for hold, and the repair stage keeps 0.05 ns (setup) and 0.065 ns
(hold) in hand, where release 1.0 kept 0.5 ns.

## What is closed and what is open

Closed:

* The specification, the interface, the design review (with the plan's
  findings on the training ECO, T1 to T3, and a reading of the training
  mode's documents, P1 to P6), the integration notes and the planned size.
* A bit-exact reference model with the training mode, its schedule checker
  and the one-lane program that the RTL runs; convergence from reset by
  training in every channel case of *Sahand-EQ adaptation convergence*.
* The RTL at full size and one lane, with clock gating, and the top-level
  testbench: twelve runs pass on the RTL and on the synthesized and final
  netlists of both releases, every beat compared to the model. For release
  1.2 the same runs also read the training cases.
* Release 1.2 as an ECO: the RTL and testbench patches in `eco/`, the
  register-level comparison that finds the changed registers, the ECO
  stage (`make eco-training`) that inserts the new logic into release 1.1's
  routed database without moving, resizing or removing a start cell, and
  its own sign-off configuration with `[frozen]`.
* Constraints for the four modes, the flow from synthesis to a routed and
  repaired layout and GDS, with its timer correlated with sign-off's, the
  hand-off views (`make handoff`) and CI (`make ci`).
* Power by unit and register group (`make cell-power`), and the IR drop of
  both layouts.

Open, with their figures in `signoff/pending`:

* Mutants (`sahand_eq:mutants:all`, `sahand_eq_eco:mutants:all`): 24 of 30
  against 26 in both releases' draws. The memory BIST byte survivor is now
  caught; six survive, one proved equivalent at the unit and five argued
  unreachable or without effect, after three attempts on release 1.1 and a
  fourth on release 1.2 with ten times the proofs' time (`tests/bench/README.rst`,
  Mutants).
* The ECO's cell goal (`sahand_eq_eco:goals:cells_added`): 1,099 cells
  added against 1,000. The training unit and its insertions are about 700
  cells; the rest buffer start nets that already carry eight loads and the
  unit's long outputs (*Training mode as an ECO on release 1.1*).
* Rescue on 16-QAM (`rescue-drift`): with training from reset every channel
  case makes no decision error after training, but 16-QAM seed 12 at 30 dB
  reads up to 2.51 dB above a direct RLS once rescues follow.

Known limits and weaknesses: the latency is met with one cycle to spare (32
against 33). The ECO's worst setup path, through the training unit's
reference error into the scalar words, has 0.131 ns of slack. The
project's IR report reads about 1.4 times sign-off's drop at the same power;
the cause was not found (*IR drop*). Some idle groups stay on the free
clock because an exact enable would be a deep path. A full memory BIST run
to its end in mid-training, and a realignment of branch 0 with a `TRAIN`
write queued, have no test (doc/design_review.rst).

## Releases

Release 1.2 is the training mode on release 1.1's database. Its ECO was
signed by signing13 from a clean checkout of `e33476b`, whose release 1.1
database came from signing12's build of `b2bc8ec` (the stage stamps hold
content hashes, so `make` rebuilt only the ECO). signing12 ran `make
signoff SIGNOFF_FLAGS=--record` on `b2bc8ec`: release 1.1's configuration
gave `SIGNOFF OPEN` with the same figures as signoff8, and its ECO part
failed on three faults of the ECO stage that `e33476b` fixes (*Training
mode as an ECO on release 1.1*, Sign-off of the ECO). `signoff run --release` was run once on each
configuration of that build: release4 (release 1.1's configuration) gave
`SIGNOFF FAIL` on the mutation check only, 29 checks passed and `record`
within 2% on all 18 figures; release5 (the ECO's) gave `SIGNOFF FAIL` on the
mutation check and the cell goal only, 29 checks passed and `record` within
2% on all 18 figures, since a release allows no open item. CI (`.ci/run`,
which calls `make ci`, with an empty HOME) passed all six steps on a clean
clone of `59293dc` in 18 min 7 s, its two mutation steps open. The
hand-off package (`make handoff`) is that of the ECO's database.

Release 1.1 is `e19e8fd` (signoff8, release3 `SIGNOFF FAIL` on mutants
only). Release 1.0 is `9ecf2fd`, signed off by signoff7 and release2
(`SIGNOFF PASS`). Each is rebuilt by checking out its commit and running
`make signoff`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, algorithm, number formats, engine, memory map, schedule, clocks, floorplan, power grid, test |
| `doc/interface.rst` | ports, configuration packets, registers, output beats, outcomes where requests meet |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `doc/integration.rst` | integration notes for the chip: outline, pin map, supply taps, power, clocks, budgets, start-up, test and keep-outs |
| `doc/convergence.rst` | adaptation over 20,000 symbols with the restoring rescue, from loaded weights and from reset by training, fixed point against a direct RLS in double precision |
| `eco/README.rst` | the training patch: new unit, changed registers and their insertions, and the testbench patch with its runs |
| `doc/pin_map.rst` | every port's edge, layer and position, generated from the routed DEF |
| `runs/runs.rst` | table of layout runs and the records of runs that decided something, among them *Closing the layout after the RTL changes*, *IR drop of the frozen one-lane layout*, *Power by register group and clock gating*, *The flow's timer correlated with sign-off*, *Training mode as an ECO on release 1.1* and *Sign-off checks on the routed layout* |
| `tests/netlist/README.rst` | the netlist simulations, utilization and IR checks, how each was seen to fail, and their results |
| `tools/README.rst` | the tools, their versions and which one runs each step |

## Building and testing

Required tools: the machine's `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, Python 3 with
NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks
on release 1.1's sources and on the ECO's patched ones, the layout flow
through detailed placement, equivalence of the placed netlist with the RTL,
the sign-off's early constraint check on the placed design, and the
floorplan and scan check. `make signoff` rebuilds release 1.1's database
and the ECO to GDS and runs both sign-off configurations, the project's own
checks on both layouts with the two IR reports side by side, and the
floorplan check (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and
`make handoff` writes the hand-off views of release 1.2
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
| `make synth`, `make place`, `make route`, `make gds` | the layout flow of release 1.1 by stage, in `build/flow` |
| `make eco-sources`, `make eco-synth`, `make eco-compare`, `make eco-training` | the patched sources, their full synthesis, the register-level comparison with release 1.1's, and the ECO stage on release 1.1's routed database, in `build/eco` |
| `make eco-equiv`, `make eco-picture` | the ECO's routed netlist against the patched RTL's synthesis, and pictures of its region |
| `python3 tests/cases/gen_train_cases.py` | regenerates the training cases |
| `make cell-power`, `make paced-power` | every cell's power at the virus or paced workload with sign-off's timer, and registers and clock network by unit with each gate's enable duty |
| `make correlate` | the flow's timer against the last sign-off run's, endpoint by endpoint |
| `signoff run signoff/sahand_eq_drc.toml --only drc` | the kit's DRC deck with its extra rules on the layout (about 70 minutes) |
| `make own-checks [NETLIST=... LAYOUT=...]` | scan shift, four-state reset and memory BIST simulations of a layout's netlist, its utilization, and its IR drop and hot spots at the power-virus workload (`tests/netlist/README.rst`) |

`build/` is a link to a cache folder outside the checkout, made by hand; a
clean checkout builds into a plain `build/` folder.
