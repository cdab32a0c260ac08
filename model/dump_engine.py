#!/usr/bin/env python3
"""Usage: python3 model/dump_engine.py CASE_FOLDER OUTPUT_FOLDER [SYMBOLS]"""
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import arith  # noqa: E402
import engine  # noqa: E402
import sahand_eq_model  # noqa: E402


def read_stream(path):
    out = []
    for line in path.read_text().split():
        value = int(line, 16)
        out.append(((value >> 33) & 7, (value >> 32) & 1, value & 0xFFFFFFFF))
    return out


def main():
    case = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    limit = int(sys.argv[3]) if len(sys.argv) > 3 else 4
    out.mkdir(parents=True, exist_ok=True)
    streams = [read_stream(case / ("br%d.hex" % b)) for b in range(4)]
    model = sahand_eq_model.SahandEqModel(1)
    machine = model.engine.machine
    names = {id(seg): name for name, seg in model.engine.segments.items()}
    count = {"symbol": 0}
    original = engine.Machine.run_segment

    def run_segment(self, instructions):
        rescued = original(self, instructions)
        name = names.get(id(instructions), "segment")
        if self is machine and count["symbol"] < limit:
            stem = out / ("%03d_%s" % (count["symbol"], name.lower()))
            banks = [arith.pack_w24((int(re), int(im))) for bank in self.banks for re, im in bank]
            stem.with_suffix(".banks.hex").write_text("".join("%012x\n" % w for w in banks))
            scalars = [arith.pack_w24((int(re), int(im))) for re, im in self.scalar]
            stem.with_suffix(".scalar.hex").write_text("".join("%012x\n" % w for w in scalars))
            vectors = [arith.pack_s16((int(re), int(im))) for slot in self.vectors for re, im in slot]
            stem.with_suffix(".vectors.hex").write_text("".join("%08x\n" % w for w in vectors))
        if name == "RLS" or (name == "FINAL" and not model.engine.adapt):
            count["symbol"] += 1
        return rescued

    engine.Machine.run_segment = run_segment
    symbols, status = model.run(streams)
    print("%d symbol beats, %d status beats; dumps of the first %d symbols in %s"
          % (len(symbols), len(status), min(limit, len(symbols)), out))


if __name__ == "__main__":
    main()
