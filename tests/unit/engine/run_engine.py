#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.environ.get("ENGINE_MODEL", os.path.join(ROOT, "model")))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arith
import engine
import layout
import program_package

THREADS = 2
ENGINE_UNITS = ["booth_multiplier", "mac_lane", "recip_unit", "slicer", "scalar_unit", "instr_queue",
                "vector_slot", "lane_bus", "regressor", "state_bank", "sequencer", "eq_core", "clock_gate",
                "sram_1p_256x48"]
PACKAGES = ["eq_pkg", "seq_program", "state_defaults"]
WRITE, STATE, STATUS = 1, 2, 3
CONTROL_RESCUE = 1
CONTROL_ADAPT = 2
CONTROL_QAM16 = 4
LAMBDA_REGISTER = 30
LAMBDA_INV_REGISTER = 31
REGISTER_DEFAULTS = {0x00: 0x3, 0x01: 0x0FE000, 0x02: 0x102040, 0x03: 0x010000, 0x04: 0x104000}


def parse():
    parser = argparse.ArgumentParser(description="adaptation engine against the engine model")
    parser.add_argument("--program", choices=("hand", "generated"), default="hand")
    parser.add_argument("--fault", choices=("bank", "overlap"),
                        help="hand program with a scheduling fault that the RTL checks must report")
    parser.add_argument("--symbols", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rescue", action="store_true", help="leave the rescue test enabled")
    parser.add_argument("--gap", type=int, default=0, help="idle cycles before each symbol")
    parser.add_argument("--gamma", type=lambda text: int(text, 0), nargs=2, default=None,
                        metavar=("MIN", "MAX"), help="rescue bounds written to the registers")
    parser.add_argument("--lambdas", type=lambda text: int(text, 0), nargs=2, default=None,
                        metavar=("LAMBDA", "INVERSE"), help="forgetting factor registers to write")
    parser.add_argument("--no-adapt", action="store_true", help="clear the adaptation enable")
    parser.add_argument("--qam16", action="store_true")
    parser.add_argument("--interrupt", choices=("reset", "bist"),
                        help="cut the traffic short with a reset or memory BIST, then run it from the start")
    parser.add_argument("--interrupt-at", type=int, nargs=2, default=(2, 100), metavar=("SYMBOL", "CYCLES"),
                        help="symbol whose first samples are offered, and cycles until the interruption")
    parser.add_argument("--status", action="store_true",
                        help="add register writes, state writes and status requests between symbols")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit_engine"))
    parser.add_argument("--name", default=None)
    return parser.parse_args()


def s16(value):
    return arith.wrap(value, 16)


def random_sample(rng):
    return (s16(rng.getrandbits(16)), s16(rng.getrandbits(16)))


def load_program(kind, fault=None):
    if kind == "hand":
        import hand_program
        return hand_program.segments(fault), hand_program.default_word, None
    import equalizer
    import gen_program
    import program
    plan, segments, lengths = equalizer.build_program(1)
    generated = {"seq_program.sv": gen_program.program_text(segments, lengths, 1),
                 "state_defaults.sv": gen_program.defaults_text(plan, 1),
                 "built": (plan, segments, lengths)}
    return segments, program.defaults_function(plan, 1, program.DEFAULT_WEIGHTS), generated


# words that the hand program's restore keeps, in two banks that it reads and writes
HAND_KEPT = frozenset([(0, row) for row in range(4)] + [(5, row) for row in range(0x80, 0x88)])


def expected(segments, default_word, samples, registers):
    machine = engine.Machine(engine.Geometry(1), default_word, HAND_KEPT)
    machine.scalar[:] = 0
    machine.scalar[LAMBDA_REGISTER] = (registers[0x01], 0)
    machine.scalar[LAMBDA_INV_REGISTER] = (registers[0x02], 0)
    machine.gamma_min = arith.wrap(registers[0x03], 24)
    machine.gamma_max = arith.wrap(registers[0x04], 24)
    control = registers[0x00]
    machine.rescue_enable = bool(control & CONTROL_RESCUE)
    machine.qam16 = bool(control & CONTROL_QAM16)
    pending = [layout.SAMPLE_CHANNEL[(branch, 1)] for branch in range(4)]
    decision = (0, 0)
    beats = []
    rescued = False
    for number, (first, second) in enumerate(samples):
        entries = {layout.SAMPLE_CHANNEL[(branch, 0)]: first[branch] for branch in range(4)}
        entries[layout.DECISION_CHANNEL] = decision
        machine.shift(entries, pending)
        machine.recip_saturated = False
        machine.run_segment(segments["EARLY"])
        machine.load_heads({layout.SAMPLE_CHANNEL[(branch, 1)]: second[branch] for branch in range(4)})
        count = len(machine.beats)
        machine.run_segment(segments["FINAL"])
        for soft, levels, chosen in machine.beats[count:]:
            flags = (2 if rescued else 0) | (1 if machine.qam16 else 0)
            level_bits = ((levels[1] & 0xF) << 4) | (levels[0] & 0xF)
            beats.append((flags << 56) | ((number & 0xFF) << 48) | (level_bits << 32)
                         | arith.pack_s16(soft))
            decision = (chosen[0] >> 1, chosen[1] >> 1)
        rescued = False
        if control & CONTROL_ADAPT:
            rescued = machine.run_segment(segments["RLS"])
            if rescued:
                machine.restore()
            else:
                machine.role ^= 1
    return machine, beats


def status_actions(symbols):
    """Tagged actions (tag, kind, address, data) of the status scenario."""
    actions = [(0, STATUS, address, 0) for address in (0x00, 0x01, 0x02, 0x03, 0x04, 0x10, 0x11, 0x12, 0x13, 0x2A)]
    middle = symbols // 2
    actions += [
        (2, STATUS, 0x11, 0),
        (2, WRITE, 0x01, 0x0FC000),
        (2, STATUS, 0x01, 0),
        (2, STATE, 0x507, 0x00123400FEDCBA),
        (middle, WRITE, 0x00, 0x7),
        (middle, STATUS, 0x00, 0),
        (middle, STATUS, 0x12, 0),
        (middle, STATUS, 0x13, 0),
        (middle + 1, WRITE, 0x02, 0xFF104000),
        (middle + 1, WRITE, 0x00, 0x3),
        (symbols, STATUS, 0x11, 0),
        (symbols, STATUS, 0x12, 0),
        (symbols, STATUS, 0x13, 0),
    ]
    return actions


def block_expected(built, samples, actions):
    """Beats and final state of the block-level model, in output order."""
    import sahand_eq_model
    model = sahand_eq_model.SahandEqModel(1, built=built)
    pending = sorted(actions, key=lambda action: action[0])
    beats = []
    for number in range(len(samples) + 1):
        while pending and pending[0][0] <= number:
            beat = model.apply(pending.pop(0))
            if beat is not None:
                beats.append(beat)
        if number < len(samples):
            first, second = samples[number]
            branches = [(first[branch], second[branch]) for branch in range(4)]
            beats.append(model.symbol(number, branches))
    return model.engine.machine, beats


def sources(folder, kind):
    rtl = os.environ.get("ENGINE_RTL", os.path.join(ROOT, "rtl"))
    files = [os.path.join(rtl, "eq_pkg.sv")]
    if kind == "hand":
        files += [os.path.join(folder, "seq_program.sv"), os.path.join(folder, "state_defaults.sv")]
    else:
        program_folder = os.environ.get("ENGINE_PROGRAM", rtl)
        files += [os.path.join(program_folder, "seq_program.sv"),
                  os.path.join(program_folder, "state_defaults.sv")]
    stand_ins = [os.path.abspath(path) for path in os.environ.get("ENGINE_STAND_INS", "").split()]
    replaced = [os.path.basename(path)[:-3] for path in stand_ins]
    missing = [unit for unit in ENGINE_UNITS
               if unit not in replaced and not os.path.exists(os.path.join(rtl, unit + ".sv"))]

    # every other module of the RTL, so that helpers of the units come along
    for name in sorted(os.listdir(rtl)):
        unit = name[:-3]
        if name.endswith(".sv") and unit not in PACKAGES and unit not in replaced:
            files.append(os.path.join(rtl, name))
    files += stand_ins
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    files += [os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x48_c2_bm_bist.v"),
              os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
              os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")]
    files.append(os.path.join(ROOT, "tests", "unit", "engine", "tb_eq_core.sv"))
    return files, missing


def build(files, obj):
    digest = hashlib.sha1()
    for path in files:
        if os.path.exists(path):
            digest.update(open(path, "rb").read())
    stamp = os.path.join(obj, "sources.sha1")
    if os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        return True
    defines = ["+define+ENGINE_STAND_IN"] if os.environ.get("ENGINE_STAND_INS") else []
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", "tb_eq_core", "-Mdir", obj, "-o", "tb_eq_core"] + defines + files
    with open(os.path.join(os.path.dirname(obj), "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return False
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return True


def compare(label, expected_words, actual_words, width):
    misses = 0
    if len(expected_words) != len(actual_words):
        print("%s: %d expected, %d seen" % (label, len(expected_words), len(actual_words)))
        misses += 1
    for index, (want, seen) in enumerate(zip(expected_words, actual_words)):
        if want != seen:
            if misses < 10:
                print("%s %d: expected %0*x, seen %0*x" % (label, index, width, want, width, seen))
            misses += 1
    return misses


def main():
    args = parse()
    name = args.name or "%s_%d%s" % (args.program, args.seed, "_rescue" if args.rescue else "")
    folder = os.path.join(args.build, name)
    os.makedirs(folder, exist_ok=True)

    segments, default_word, generated = load_program(args.program, args.fault)
    header = "// generated by tests/unit/engine/run_engine.py, do not edit"
    stale = []
    if args.program == "hand":
        program_package.write_program(segments, os.path.join(folder, "seq_program.sv"), header)
        program_package.write_defaults(default_word, os.path.join(folder, "state_defaults.sv"), header,
                                       HAND_KEPT)
    else:
        for file_name, text in generated.items():
            if file_name == "built":
                continue
            path = os.path.join(os.environ.get("ENGINE_PROGRAM", os.path.join(ROOT, "rtl")), file_name)
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(file_name)

    rng = random.Random(args.seed)
    samples = [([random_sample(rng) for _ in range(4)], [random_sample(rng) for _ in range(4)])
               for _ in range(args.symbols)]
    with open(os.path.join(folder, "samples.hex"), "w") as handle:
        for first, second in samples:
            word = 0
            for index, sample in enumerate(first + second):
                word |= arith.pack_s16(sample) << (32 * index)
            handle.write("%064x\n" % word)

    registers = dict(REGISTER_DEFAULTS)
    control = (0 if args.no_adapt else CONTROL_ADAPT) | (CONTROL_RESCUE if args.rescue else 0) \
        | (CONTROL_QAM16 if args.qam16 else 0)
    actions = [(0, WRITE, 0x00, control)]
    if args.gamma:
        actions += [(0, WRITE, 0x03, args.gamma[0]), (0, WRITE, 0x04, args.gamma[1])]
    if args.lambdas:
        actions += [(0, WRITE, 0x01, args.lambdas[0]), (0, WRITE, 0x02, args.lambdas[1])]
    for _, kind, address, data in actions:
        registers[address] = data
    if args.interrupt:
        actions += [(tag, STATUS, address, 0) for tag in (0, args.symbols)
                    for address in (0x00, 0x01, 0x02, 0x03, 0x04, 0x11, 0x12, 0x13)]
    if args.status:
        if args.program == "hand":
            print("the status scenario needs the generated program")
            print("0 passed, 1 failed")
            return 1
        actions += status_actions(args.symbols)
    with open(os.path.join(folder, "actions.hex"), "w") as handle:
        for tag, kind, address, data in actions:
            handle.write("%021x\n" % ((tag << 66) | (kind << 64) | (address << 48) | (data & (2 ** 48 - 1))))

    if args.program == "hand":
        machine, beats = expected(segments, default_word, samples, registers)
    else:
        machine, beats = block_expected(generated["built"], samples, actions)

    files, missing = sources(folder, args.program)
    if missing:
        print("missing engine units: %s" % " ".join(missing))
        print("0 passed, 1 failed")
        return 1
    obj = os.path.join(args.build, "obj_" + args.program)
    if not build(files, obj):
        print("build failed, see %s" % os.path.join(args.build, "build.log"))
        print("0 passed, 1 failed")
        return 1

    run = subprocess.run([os.path.join(obj, "tb_eq_core"), "+case=" + folder,
                          "+symbols=%d" % args.symbols, "+actions=%d" % len(actions), "+gap=%d" % args.gap]
                         + (["+interrupt=" + args.interrupt, "+interrupt_symbol=%d" % args.interrupt_at[0],
                             "+interrupt_delay=%d" % args.interrupt_at[1]] if args.interrupt else []),
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(run.stdout)
    misses = 0
    for file_name in stale:
        print("rtl/%s differs from the model's program, regenerate it" % file_name)
        misses += 1
    if run.returncode != 0 or "%Error" in run.stdout or "Error:" in run.stdout:
        print("simulation failed, see %s" % os.path.join(folder, "run.log"))
        misses += 1

    def words(path):
        if not os.path.exists(path):
            return []
        return [int(line, 16) for line in open(path) if line.strip()]

    want_banks = [arith.pack_w24((int(v[0]), int(v[1]))) for bank in machine.banks for v in bank]
    misses += compare("bank word", want_banks, words(os.path.join(folder, "rtl_banks.hex")), 12)
    misses += compare("output beat", beats, words(os.path.join(folder, "rtl_beats.hex")), 16)
    if args.interrupt:
        cleared = [0] * 30 + [arith.pack_w24((arith.wrap(registers[0x01], 24), 0)),
                              arith.pack_w24((arith.wrap(registers[0x02], 24), 0))]
        misses += compare("cleared scalar register", cleared,
                          words(os.path.join(folder, "rtl_scalars_cleared.hex")), 12)
    want_scalars = [arith.pack_w24((int(v[0]), int(v[1]))) for v in machine.scalar]
    misses += compare("scalar register", want_scalars, words(os.path.join(folder, "rtl_scalars.hex")), 12)

    print("%s: %d symbols, %s" % (name, args.symbols, "pass" if misses == 0 else "%d misses" % misses))
    print("%d passed, %d failed" % (int(misses == 0), int(misses != 0)))
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
