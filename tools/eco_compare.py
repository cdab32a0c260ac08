#!/usr/bin/env python3
# usage: tools/eco_compare.py BASE.v NEW.v WORK OUT LIBERTY...
import json
import os
import re
import subprocess
import sys

INSTANCE = re.compile(r"^(\s+)(\w+)(\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()(.*?)(\);)", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ROUNDS = 40


def sequential_cells(liberty_paths):
    cells = {}
    for path in liberty_paths:
        text = open(path).read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            if not re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body):
                continue
            outputs, clocks = [], []
            for chunk in re.split(r"\bpin\s*\(", body)[1:]:
                pin = re.match(r"\s*\"?(\w+)", chunk).group(1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", chunk)
                if direction and direction.group(1) == "output" and pin not in outputs:
                    outputs.append(pin)
                if re.search(r"\bclock\s*:\s*\"?true", chunk) and pin not in clocks:
                    clocks.append(pin)
            cells[match.group(1)] = (outputs, clocks)
    return cells


def instances(text):
    return {name.strip().lstrip("\\"): (master, dict(PIN.findall(body)))
            for _, master, _, name, _, body, _ in INSTANCE.findall(text)}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


# A compare point names a register and one of its pins by kind.
def point_pin(kind, master, cells):
    outputs, clocks = cells[master]
    if kind == "clock":
        return clocks[0]
    if kind == "clear":
        return "RESET_B"
    if kind == "data":
        return "D"
    if kind == "input":
        return "GATE"
    raise ValueError("compare point of unknown kind %s" % kind)


# Each register that only one side holds gets a stand-in there, both sides bring it out on eco_spare, and
# every pin of a cut is joined to its own input eco_cut[k] on both sides. Registers then pair one to one
# and a point that was found to differ is taken out of the next round.
def write_copy(text, side, spares, stubs, cuts):
    by_register = {}
    for index, (register, pin) in enumerate(cuts):
        by_register.setdefault(register, []).append((pin, index))

    def rewire(match):
        indent, master, space, name, open_, body, close = match.groups()
        key = name.strip().lstrip("\\")
        for pin, index in by_register.get(key, []):
            body, count = re.subn(r"\.%s\(\s*.*?\s*\)(\s*(?:,|$))" % pin, ".%s(eco_cut[%d])\\1" % (pin, index), body,
                                  count=1, flags=re.S)
            if count != 1:
                raise SystemExit("no pin %s on %s" % (pin, key))
        return indent + master + space + name + open_ + body + close

    if cuts:
        text = INSTANCE.sub(rewire, text)
    header = re.search(r"module\s+\w+\s*\(", text)
    ports, declarations = "", ""
    if spares:
        ports += "eco_spare, "
        declarations += "\n  output [%d:0] eco_spare;" % (len(spares) - 1)
    if cuts:
        ports += "eco_cut, "
        declarations += "\n  input [%d:0] eco_cut;" % (len(cuts) - 1)
    text = text[:header.end()] + ports + text[header.end():]
    body_start = text.index(";", header.end()) + 1
    text = text[:body_start] + declarations + text[body_start:]
    assigns = ["  assign eco_spare[%d] = %s ;\n" % (index, net) for index, net in enumerate(spares) if net]
    end = text.rindex("endmodule")
    return text[:end] + "".join(stubs) + "".join(assigns) + text[end:]


def main(base_path, new_path, work, out_path, liberty_paths):
    cells = sequential_cells(liberty_paths)
    texts = {"base": open(base_path).read(), "new": open(new_path).read()}
    registers = {side: {name: entry for name, entry in instances(text).items() if entry[0] in cells}
                 for side, text in texts.items()}
    only_new = sorted(set(registers["new"]) - set(registers["base"]))
    only_base = sorted(set(registers["base"]) - set(registers["new"]))

    spares = {"base": [], "new": []}
    stubs = {"base": [], "new": []}
    cuts = []
    owners = [("new", "base", name) for name in only_new] + [("base", "new", name) for name in only_base]
    for index, (owner, other, name) in enumerate(owners):
        master, pins = registers[owner][name]
        outputs, clocks = cells[master]
        output = next((pin for pin in outputs if pins.get(pin)), None)
        spares[owner].append(pins[output] if output else "1'b0")
        spares[other].append(None)
        tied = []
        for pin in pins:
            if pin in outputs:
                tied.append(".%s(%s)" % (pin, "eco_spare[%d]" % index if pin == output else ""))
            else:
                tied.append(".%s(eco_cut[%d])" % (pin, len(cuts)))
                cuts.append((name, pin))
        stubs[other].append("  %s %s(%s);\n" % (master, escaped(name), ", ".join(tied)))

    changed = set()
    for name in only_new:
        changed.add("register %s added" % name)
    for name in only_base:
        changed.add("register %s removed" % name)

    top = re.search(r"module\s+(\w+)", texts["base"]).group(1)
    # A sweep (search: points) lists many differing points with their witnesses at once; a full run then
    # proves the rest or names what the sweeps missed. A full run alone may stop at its first difference.
    sweep = True
    for round_ in range(ROUNDS):
        for side in ("base", "new"):
            os.makedirs(os.path.join(work, side), exist_ok=True)
            with open(os.path.join(work, side, side + ".v"), "w") as out:
                out.write(write_copy(texts[side], side, spares[side], stubs[side], cuts))
        with open(os.path.join(work, "job.yaml"), "w") as job:
            job.write("input_paths: ['base/base.v', 'new/new.v']\n")
            job.write("verilog_design1_top: '%s'\n" % top)
            job.write("verilog_design2_top: '%s'\n" % top)
            job.write("liberty_files: [%s]\n" % ", ".join("'%s'" % path for path in liberty_paths))
            job.write("registers: paired\n")
            job.write("clock: ['clk']\n")
            job.write("constants: {scan_en: 0}\n")
            job.write("control_rule: off\n")
            if sweep:
                job.write("search: points\n")
            job.write("threads: 4\n")
            job.write("max_reported_differences: 100000\n")
            job.write("budget_wall_s: 1800\n")
            job.write("report_json: 'report.json'\n")
        report = os.path.join(work, "report.json")
        if os.path.exists(report):
            os.remove(report)
        log = os.path.join(work, "round%d.log" % round_)
        with open(log, "w") as out:
            status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=out, stderr=subprocess.STDOUT)
        if not os.path.exists(report):
            sys.exit("round %d: eqcheck ended with %d and no report, see %s" % (round_, status, log))
        result = json.load(open(report))
        if sweep:
            points = [entry["candidate"] for entry in (result.get("diagnosis") or {}).get("failing", [])]
        else:
            points = [entry["candidate"] for entry in (result.get("comparison") or {}).get("differences") or []]
        print("round %d (%s): exit %d, %s, %d points differ" % (round_, "sweep" if sweep else "full", status,
                                                              result.get("verdict"), len(points)))
        if status == 0:
            if sweep:
                sweep = False
                continue
            break
        if not points:
            if sweep and status == 2:
                sweep = False
                continue
            sys.exit("round %d: no finished comparison (%s), see %s" % (round_, result.get("why"), log))
        sweep = True
        for point in points:
            name, _, kind = point.rpartition(":")
            if not name or name.startswith("eco_spare"):
                sys.exit("unexpected compare point %s" % point)
            if name not in registers["new"]:
                changed.add("output %s" % name)
                sys.exit("changed output %s: outputs are not cut, so the comparison cannot go on" % name)
            changed.add("register %s %s" % (name, kind))
            cuts.append((name, point_pin(kind, registers["new"][name][0], cells)))
    else:
        sys.exit("no equivalence after %d rounds" % ROUNDS)

    with open(out_path, "w") as out:
        for line in sorted(changed):
            out.write(line + "\n")
    print("changed cones: %d lines in %s" % (len(changed), out_path))


if __name__ == "__main__":
    if len(sys.argv) < 6:
        sys.exit("usage: tools/eco_compare.py BASE.v NEW.v WORK OUT LIBERTY...")
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
