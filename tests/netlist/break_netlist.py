#!/usr/bin/env python3
"""Copy a netlist with one pin of one instance tied to a constant, as a bad input for the netlist checks.

    tests/netlist/break_netlist.py NETLIST COPY INSTANCE PIN VALUE
"""
import re
import sys


def main():
    if len(sys.argv) != 6 or sys.argv[5] not in ("0", "1"):
        sys.exit(__doc__.strip())
    source, copy, instance, pin, value = sys.argv[1:]
    text = open(source).read()

    # the instance's connection list, with the name escaped as the netlist writes it
    name = instance.replace("\\", "").lstrip()
    header = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(", re.M)
    matches = list(header.finditer(text))
    if len(matches) != 1:
        sys.exit(f"instance {name} found {len(matches)} times in {source}")
    # the connection list runs to the instance's closing parenthesis, kept so that its last pin can match
    start = matches[0].end()
    end = text.index(");", start) + 1

    connection = re.compile(r"\.(" + re.escape(pin) + r")\((.*?)\)(?=\s*[,)])", re.S)
    body, count = connection.subn(lambda match: f".{match.group(1)}(1'b{value})", text[start:end], count=1)
    if count != 1:
        sys.exit(f"pin {pin} of {name} is not connected in {source}")

    open(copy, "w").write(text[:start] + body + text[end:])
    print(f"{copy}: {name}/{pin} tied to {value}")


if __name__ == "__main__":
    main()
