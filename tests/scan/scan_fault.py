#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def verilog_name(name):
    return re.sub(r'\\(.)', r'\1', name)


def instance_span(text, name):
    escaped = re.escape('\\' + name + ' ') if not re.fullmatch(r'\w+', name) else re.escape(name) + r'\s'
    match = re.search(r'^\s*\w+\s+' + escaped + r'\s*\(.*?\);', text, re.M | re.S)
    if not match:
        sys.exit(f'no instance {name}')
    return match.start(), match.end()


def chain_flops(path, chain):
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:2] == ['chain', str(chain)]:
            return [verilog_name(flop) for flop in fields[4:]]
    sys.exit(f'no chain {chain} in {path}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('chains')
    parser.add_argument('output')
    parser.add_argument('--chain', type=int, required=True)
    parser.add_argument('--swap', type=int, nargs=2, metavar='POSITION')
    parser.add_argument('--bypass', type=int, metavar='POSITION')
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = chain_flops(args.chains, args.chain)

    # two flops exchange their places in the chain, keeping their names
    if args.swap:
        first, second = (flops[position] for position in args.swap)
        spans = sorted([(instance_span(text, first), first, second), (instance_span(text, second), second, first)],
                       reverse=True)
        for (start, end), old, new in spans:
            block = text[start:end].replace('\\' + old + ' ', '\\' + new + ' ', 1)
            text = text[:start] + block + text[end:]
        print(f'chain {args.chain}: {first} (position {args.swap[0]}) and {second} (position {args.swap[1]}) swapped')

    # a flop takes its predecessor's scan input, which drops the predecessor from the chain
    if args.bypass is not None:
        previous, flop = flops[args.bypass - 1], flops[args.bypass]
        start, end = instance_span(text, previous)
        source = re.search(r'\.SI\(([^()]*)\)', text[start:end])[1]
        start, end = instance_span(text, flop)
        block = re.sub(r'\.SI\([^()]*\)', lambda _: f'.SI({source})', text[start:end], count=1)
        text = text[:start] + block + text[end:]
        print(f'chain {args.chain}: {flop} (position {args.bypass}) takes SI {source.strip()} of {previous}')

    Path(args.output).write_text(text)


if __name__ == '__main__':
    main()
