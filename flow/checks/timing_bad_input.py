#!/usr/bin/env python3
"""Bad inputs for the timing checks: a SPEF with scaled parasitics, or a netlist
with a chain of delay cells in front of one register's data pin."""
import argparse
import re
import sys


def scale_spef(source, target, factor):
    section = None
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            fields = line.split()
            if line.startswith("*D_NET"):
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                section = None
            elif line.startswith("*CAP") or line.startswith("*RES"):
                section = line[1:4]
            elif line.startswith("*"):
                section = None
            elif section in ("CAP", "RES") and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)


def delay_chain(source, target, instance, pin, count, cell):
    text = open(source).read()
    escaped = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance
    start = text.find(f" {escaped} (")
    if start < 0:
        sys.exit(f"bad input: instance {instance} not found in {source}")
    start = text.rfind("\n", 0, start) + 1
    end = text.find(");", start)
    body = text[start:end]
    match = re.search(rf"\.{pin}\(([^()]*)\)", body)
    if not match:
        sys.exit(f"bad input: {instance} has no pin {pin}")
    net = match.group(1).strip()
    nets = [f"bad_delay_net_{index}" for index in range(count)]
    body = body[:match.start(1)] + nets[-1] + body[match.end(1):]
    cells = []
    previous = net
    for index, name in enumerate(nets):
        cells.append(f" {cell} bad_delay_{index} (.A({previous} ), .Y({name}));\n")
        previous = name
    declarations = "".join(f" wire {name};\n" for name in nets)
    text = text[:start] + "".join(cells) + body + text[end:]
    module_end = text.find(";", text.find("module "))
    text = text[:module_end + 1] + "\n" + declarations + text[module_end + 1:]
    open(target, "w").write(text)
    print(f"bad input: {count} {cell} in front of {instance}/{pin} (net {net}) in {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("spef-scale")
    spef.add_argument("source")
    spef.add_argument("target")
    spef.add_argument("factor", type=float)
    chain = commands.add_parser("netlist-delay")
    chain.add_argument("source")
    chain.add_argument("target")
    chain.add_argument("instance")
    chain.add_argument("pin")
    chain.add_argument("--count", type=int, default=30)
    chain.add_argument("--cell", default="HB4xp67_ASAP7_75t_R")
    args = parser.parse_args()
    if args.command == "spef-scale":
        scale_spef(args.source, args.target, args.factor)
        print(f"bad input: {args.source} with every R and C times {args.factor} in {args.target}")
    else:
        delay_chain(args.source, args.target, args.instance, args.pin, args.count, args.cell)


if __name__ == "__main__":
    main()
