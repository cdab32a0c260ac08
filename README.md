# Sahand-EQ

Sahand-EQ (`sahand_eq`) is the adaptive space-time equalizer of a
quad-diversity troposcatter modem. It aligns four diversity branches from
the digital down-converter, filters them jointly with a decision-feedback
equalizer of 40 complex coefficients, adapts every coefficient each symbol
with a multichannel fast transversal RLS engine, and sends soft symbols,
decisions and status to the decoder. It is one flat block in IHP SG13G2 at
144 MHz with twelve SRAM macros and one MAC lane. It starts on its own from
reset: a training mode adapts on a known PRBS-15 preamble before it runs
decision-directed.

![Routed layout of release 1.3](runs/routed.png)

Release 1.3 is built by the whole flow from its RTL. The RTL and testbench
hold release 1.2's training mode, merged from its patches, and one change of
behaviour: every configuration action completed before all four branches are
locked is tagged ahead of symbol 0 and applied while the engine waits, so the
configuration queue drains without samples of branch 0 and a branch that
locked a frame early is realigned (*Sahand-EQ interface*, Actions and tags;
one case during the clear sequence after a reset remains, see the known
limits below). Before, a reset between the branches' frame
markers could hang branch 0 or leave the branches a frame apart. The
constraints time `mbist_en` in func and mbist and `scan_en` in shift and
capture, where they change, and each SRAM's BIST clock pins hang on the
clock buffer of its functional pins, so that memory BIST reads are timed from
their real launch. The layout keeps room round the scalar words' read
selects, drives `scan_en` by a tree of its own and holds the clock tree's
skew to 0.35 ns, because capture makes every register a port register of
`scan_en` (*Layout of release 1.3*).

The whole sign-off, signing15 (`make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of `d3b2fc3`), ends in `SIGNOFF OPEN`: 28 checks pass, every
timing, clock, power, IR, DRC and LVS check among them, and the mutation
check (24 of 30 against 26) stands open in `signoff/pending`. The project's
own checks pass on the same layout (5 of 5). **Release 1.3 is therefore not
signed off.** Release 1.0 (`9ecf2fd`, signoff7) is signed off and stays
buildable from its commit.

The outline is fixed at 4,354.56 x 1,088.64 um (4.74 mm2), derived at 52%
starting utilization from the one-lane synthesis.

## Targets and results

Release 1.3 figures come from signing15 (`make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of `d3b2fc3`), release 1.2 figures from signing13 (the
ECO's layout built at `e33476b`), unless a row says otherwise.

| Target | Specification | Release 1.2 (signing13) | Release 1.3 (signing15) |
|---|---|---|---|
| Clock | 144 MHz (6.944 ns) at 1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty | met in every mode and corner, worst +0.131 ns | met in every mode and corner, worst +0.092 ns (capture, `scan_en` to a scan enable) |
| Hold | 0.05 ns uncertainty, slow and fast corners | met, worst +0.072 ns | met, worst +0.082 ns |
| Test pins | west end 3.5 ns each way | `mbist_en` and `scan_en` held in every mode, so untimed | `mbist_en` timed in func and mbist, `scan_en` in shift and capture; 9 case analyses left, each with its reason |
| Clock gating checks | setup and hold at each gate's enable | 163 gates, met | 163 gates, met, `scan_en` at every test enable |
| Port skew | port registers within 0.5 ns of the mean arrival | 0.360 ns | every register is a port register of `scan_en`: 0.397 ns (capture, slow) |
| Macro clocks | about 0.8 ns ahead of the registers (design review R6) | release 1.1's tree; BIST clock pins on the tree's leaves | 0.53 to 1.15 ns ahead (flow's timer, slow); each BIST clock pin on its functional pin's buffer, same arrival |
| BIST reads | timed from the real launch | from the functional pin's launch, 0.2 ns or more early | from the BIST pin's own arrival, worst +0.53 ns setup, +1.30 ns hold (`make bist-reads`) |
| Configuration queue | drains; branches realign unless a full queue holds branch 0 inside the clear sequence while the others lock | hangs or stays a frame apart after a reset between the frame markers | both cases pass: 100 symbols in step, every beat as the model's |
| Throughput | `symbol_cycles * lanes` at most 1536 | 1294 x 1 = 1294 | 1294 x 1 = 1294 |
| Latency | at most 33 cycles, last sample to decision | 32 in every paced run | 32 in every paced run |
| Start-up | the block adapts from reset | training on a PRBS-15 preamble | the same |
| Power (goal of 1.1 on) | virus workload at most 88.6 mW | 55.4 mW | 57.0 mW (clock network 12.0, registers 24.0) |
| IR drop | 24 mV at 1.25 x virus power (19.2 mV at 1 x) | 5.00 / 5.18 mV (VDD / VSS) | 4.91 / 5.07 mV |
| Own IR report | worst drop per rail and hot spots | 7.63 / 7.72 mV at 58.5 mW, no hot spot | 6.81 / 6.70 mV at 60.1 mW, no hot spot |
| Standard-cell area | outline fixed | 1,648,627 um2, 54.9% | 1,665,770 um2, 55.2% |
| Size | planned 84,539 cells (R10); limit 96,000 | 77,453 after synthesis | 77,589 after synthesis, 72,055 buffers and ties aside |
| Clock slew | 150 ps at register clock pins | 59 ps | 69 ps |
| DRC, LVS, antennas | clean | clean; extra rules not run | clean; extra rules clean (fulldrc15, 862 rules, no marker); density minima not met, since the block has no fill (density16) |
| Coverage | 90% lines and branches | 98.9%, 97.8% | 98.9%, 97.8% |
| Mutants | 26 of 30, 14 of 20 | **24 of 30**, 16 of 20 (pending) | **24 of 30**, 16 of 20 (pending) |
| Own checks | scan shift, four-state reset, memory BIST, utilization, IR | 5 of 5 | 5 of 5 |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`: 28 passed, mutants and the ECO's cell goal open | `SIGNOFF OPEN`: 28 passed, mutants open |

## What is closed and what is open

Closed:

* The specification, the interface, the design review (with the findings
  on release 1.2's training ECO and on the faults found after it, Q1 to Q3
  and C1 to C3), the integration notes and the planned size.
* A bit-exact reference model with the training mode and the tag rule of
  release 1.3, its schedule checker and the one-lane program that the RTL
  runs; convergence from reset by training in every channel case of
  *Sahand-EQ adaptation convergence*.
* The RTL at full size and one lane, with clock gating and the training
  mode, and the top-level testbench: twelve runs pass on the RTL and on the
  synthesized and final netlists, every beat compared to the model, the
  training cases and the two configuration queue cases (a reset between
  the frame markers with branch 0 behind, then status requests) among them.
  Both queue cases fail on the RTL before the change: a hang, and symbols
  a frame apart.
* Constraints for the four modes with `mbist_en` and `scan_en` timed where
  they change, the flow from synthesis to a routed and repaired layout and
  GDS, the BIST read report (`make bist-reads`), the hand-off views
  (`make handoff`) and CI (`make ci`).
* Power by unit and register group (`make cell-power`), and the IR drop.

Open, with their figures in `signoff/pending`:

* Mutants (`sahand_eq:mutants:all`): 24 of 30 against 26. Six survive, at
  the places of release 1.1's survivors, one proved equivalent at the unit
  and five argued unreachable or without effect, after three attempts on
  release 1.1 and a fourth on release 1.2's draw with ten times the proofs'
  time (`tests/bench/README.rst`, Mutants).
* Rescue on 16-QAM (`rescue-drift`): with training from reset every channel
  case makes no decision error after training, but 16-QAM seed 12 at 30 dB
  reads up to 2.51 dB above a direct RLS once rescues follow.

Known limits and weaknesses: a full configuration queue still holds branch
0 until the clear sequence ends, up to 256 cycles after a reset, and with
the input at full rate an early branch 0 can then miss its realignment
(design review Q3, not fixed; *Sahand-EQ interface*, Realignment). The
latency is met with one cycle to spare (32 against 33). The project's IR
report reads about 1.4 times sign-off's drop at the same power, because the
two analyses build different grid networks from the same layout; which is
nearer the silicon was not decided (*IR drop*, irsolve1). A full memory
BIST run to its end in mid-training is tested by the training flags and
the `TRAIN` readback (`tb_sahand_eq_io_bist_training` of the io unit
tests), not beat for beat against the model.

## Releases

Release 1.3's layout and sign-off are those of `d3b2fc3`, from whose clean
checkout signing15 ran; later commits change documents, run records, tests,
the CI steps and the hand-off's default run name, nothing that the layout or
sign-off reads. signing16 (`make signoff` from a clean checkout of
`050c7f4`, into an empty build folder) rebuilt the same final DEF and gave
the same verdict and figures, `record` passing. The hand-off package
(`make handoff`) was built from signing15's database, and again from
signing16's in its clean checkout of `85410a0`, with the same timing models. CI (`.ci/run`, which calls
`make ci`, with an empty HOME) passed all six steps, the unit tests among
them, on a clean clone of `e80909b` in 13 min 57 s, its mutation step open.
`signoff run --release` on signing15's build (release6) gave `SIGNOFF FAIL`
on the mutation check only, 29 checks passed and `record` within 2% on all
18 figures, since a release allows no open item.

Release 1.2 is `0967aef`: the training mode as an ECO on release 1.1's
routed database, signed by signing13 (`SIGNOFF OPEN`, mutants and the ECO's
cell goal of 1,000 open at 1,099; *Training mode as an ECO on release 1.1*).
Its ECO stage, patches and configuration were removed when the patches were
merged into the RTL. Release 1.1 is `e19e8fd` (signoff8, release3
`SIGNOFF FAIL` on mutants only). Release 1.0 is `9ecf2fd`, signed off by
signoff7 and release2 (`SIGNOFF PASS`). Each is rebuilt by checking out its
commit and running `make signoff`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, algorithm, number formats, engine, memory map, schedule, clocks, floorplan, power grid, test |
| `doc/interface.rst` | ports, configuration packets, registers, output beats, outcomes where requests meet |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `doc/integration.rst` | integration notes for the chip: outline, pin map, supply taps, power, clocks, budgets, start-up, test and keep-outs |
| `doc/convergence.rst` | adaptation over 20,000 symbols with the restoring rescue, from loaded weights and from reset by training, fixed point against a direct RLS in double precision |
| `doc/pin_map.rst` | every port's edge, layer and position, generated from the routed DEF |
| `runs/runs.rst` | table of layout runs and the records of runs that decided something, among them *Layout of release 1.3*, *Closing the layout after the RTL changes*, *IR drop of the frozen one-lane layout*, *Power by register group and clock gating*, *The flow's timer correlated with sign-off*, *Training mode as an ECO on release 1.1* and *Sign-off checks on the routed layout* |
| `tests/netlist/README.rst` | the netlist simulations, utilization and IR checks, how each was seen to fail, and their results |
| `tools/README.rst` | the tools, their versions and which one runs each step |

## Building and testing

Required tools: the machine's `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, Python 3 with
NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, the unit tests (`make unit`), the layout flow through detailed
placement, equivalence of the placed netlist with the RTL, the sign-off's
early constraint check on the placed design, and the floorplan and scan
check. `make signoff` rebuilds the database to GDS and runs the sign-off
configuration, the project's own checks on the layout and the floorplan
check (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and
`make handoff` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF and the
mode SDCs), the timing of every mode at every corner, the IR report, the
scan and memory BIST simulations of the netlist and a manifest into
`build/handoff` (`doc/integration.rst`). Other entry points:

| Command | Result |
|---|---|
| `tests/bench/run.sh [TEST ...]` | the top-level testbench in Verilator |
| `make unit`, `tests/unit/*/run.sh` | unit tests of the arithmetic, engine and I/O units |
| `python3 model/selftest.py` | the reference model's schedule, map and recursion checks |
| `python3 model/gen_program.py` | regenerates the sequencer program and the default state |
| `python3 tests/cases/gen_cases.py`, `gen_extra_cases.py`, `gen_train_cases.py`, `gen_queue_cases.py` | regenerate the testbench's case files |
| `tests/bench/packet_cost.sh` | the latency of an on-time symbol behind 110 to 130 state writes or 300 to 340 register writes, in one packet and in packets of ten and five (after `tests/bench/run.sh`) |
| `make synth`, `make place`, `make route`, `make gds` | the layout flow by stage, in `build/flow` |
| `make bist-reads` | each SRAM port's functional and BIST clock arrival and the slack of its reads in the mbist mode, on the routed database |
| `make cell-power`, `make paced-power` | every cell's power at the virus or paced workload with sign-off's timer, and registers and clock network by unit with each gate's enable duty |
| `make model-check` | the hand-off timing models against the block's flat timing, each port group at the slow and fast corners (after `make handoff`) |
| `make correlate` | the flow's timer against the last sign-off run's, endpoint by endpoint |
| `signoff run signoff/sahand_eq_drc.toml --only drc` | the kit's DRC deck with its extra rules on the layout (about 70 minutes) |
| `make own-checks [NETLIST=... LAYOUT=...]` | scan shift, four-state reset and memory BIST simulations of a layout's netlist, its utilization, and its IR drop and hot spots at the power-virus workload (`tests/netlist/README.rst`) |

`build/` is a link to a cache folder outside the checkout, made by hand; a
clean checkout builds into a plain `build/` folder.
