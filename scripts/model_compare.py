import re
import sys

# A model that reads a port group's slack more than this far from the block's flat timing fails.
LIMIT_NS = 0.10

GROUPS = ["north_in", "tready", "south_out", "west_in", "west_out"]


def read(path):
    lines = open(path).read().splitlines()
    if not lines or not re.fullmatch(r"mean -?\d+\.\d+", lines[0]):
        sys.exit("model check: no mean arrival in " + path)
    slacks = {}
    for line in lines[1:]:
        match = re.fullmatch(r"group (\w+) setup (-?\d+\.\d+) hold (-?\d+\.\d+)", line)
        if not match:
            sys.exit("model check: unread line '%s' in %s" % (line, path))
        slacks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [group for group in GROUPS if group not in slacks]
    if missing:
        sys.exit("model check: %s has no %s" % (path, ", ".join(missing)))
    return lines[0], slacks


corner, flat_path, model_path = sys.argv[1:4]
flat_mean, flat = read(flat_path)
model_mean, model = read(model_path)
if flat_mean != model_mean:
    sys.exit("model check: the two sessions count from different arrivals (%s, %s)" % (flat_mean, model_mean))

print("%s corner, budgets from the %s ns mean arrival, worst slack in ns" % (corner, flat_mean.split()[1]))
print("%-10s %8s %8s %7s %8s %8s %7s" % ("group", "setup", "model", "diff", "hold", "model", "diff"))
worst = 0.0
for group in GROUPS:
    row = [group]
    for check in (0, 1):
        difference = model[group][check] - flat[group][check]
        worst = max(worst, abs(difference))
        row += ["%8.3f" % flat[group][check], "%8.3f" % model[group][check], "%+7.3f" % difference]
    print("%-10s %s %s %s %s %s %s" % tuple(row))
if worst > LIMIT_NS:
    sys.exit("model check: FAIL, the model is %.3f ns from flat timing, over %.2f ns" % (worst, LIMIT_NS))
print("model check: pass, within %.3f ns of flat timing" % worst)
