#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
KIT_FILES = [
    'asap7sc7p5t_AO_RVT_TT_201020.v',
    'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
    'asap7sc7p5t_OA_RVT_TT_201020.v',
    'asap7sc7p5t_SEQ_RVT_TT_220101.v',
    'asap7sc7p5t_SIMPLE_RVT_TT_201020.v',
    'empty.v',
]
SHIFT_PERIOD_NS = 10.0
CELL = re.compile(r'^(\s*)(\w+?)_ASAP7_75t_(L|R|SL)(\s+)(\\\S+|\w+)(\s*\()')
STORAGE = re.compile(r'^(SDFH|DFFHQN|DFFASRHQN|DLL|DHL)x\d+$')
SEQUENTIAL = re.compile(r'^(DFF|SDF|DLL|DHL|ICG)')
DELAYED = {f'{base}x{size}' for base, sizes in
           (('SDFH', '1234'), ('DFFHQN', '123'), ('DFFASRHQN', '1'), ('DLL', '123'), ('DHL', '123'))
           for size in sizes}
PROJECT_ICG = 'ICGx1_ASAP7_75t_model'

# compiler messages that come from the kit's timing blocks, which this
# zero-delay run does not use
BENIGN = [
    re.compile(r'.*asap7sc7p5t_\w+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$'),
]


class Failure(Exception):
    pass


def odb_to_verilog(name):
    return re.sub(r'\\(.)', r'\1', name)


def reference(name):
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        return name
    return '\\' + name + ' '


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 4 or fields[0] != 'chain' or not fields[1].isdigit() or not fields[3].isdigit():
            raise Failure(f'{path}:{number}: unparsed chain line')
        index, clock, length, flops = int(fields[1]), fields[2], int(fields[3]), fields[4:]
        if length != len(flops):
            raise Failure(f'{path}:{number}: chain {index} gives length {length} but lists {len(flops)} flops')
        if index in chains:
            raise Failure(f'{path}:{number}: chain {index} listed twice')
        chains[index] = {'clock': clock, 'flops': [odb_to_verilog(flop) for flop in flops]}
    if not chains or sorted(chains) != list(range(len(chains))):
        raise Failure(f'{path}: chains are not numbered 0 to n-1: {sorted(chains)}')
    return chains


# The kit has RVT models only, so every cell takes its RVT model, storage
# cells their delayed wrappers and the clock gate the project's model.
def prepare_netlist(source, target):
    scan_flops = {}
    storage = {}
    lines = []
    for line in Path(source).read_text().splitlines(keepends=True):
        match = CELL.match(line)
        if match:
            indent, base, _, gap, name, rest = match.groups()
            plain = odb_to_verilog(name[1:]) if name.startswith('\\') else name
            if base in DELAYED:
                cell = f'{base}_ASAP7_75t_delay'
                storage[plain] = base
                if base.startswith('SDF'):
                    scan_flops[plain] = base
            elif base == 'ICGx1':
                cell = PROJECT_ICG
            elif SEQUENTIAL.match(base) and not base.startswith('ICG'):
                raise Failure(f'{source}: storage cell {base} of {plain} has no delayed wrapper')
            else:
                cell = f'{base}_ASAP7_75t_R'
            line = indent + cell + gap + name + rest + line[match.end():]
        lines.append(line)
    Path(target).write_text(''.join(lines))
    return scan_flops, storage


def check_membership(chains, scan_flops, label):
    seen = {}
    for index, chain in chains.items():
        for flop in chain['flops']:
            if flop not in scan_flops:
                raise Failure(f'{label}: chain {index} lists {flop}, which is not a scan flop of the netlist')
            if flop in seen:
                raise Failure(f'{label}: {flop} is listed in chains {seen[flop]} and {index}')
            seen[flop] = index
    missing = sorted(set(scan_flops) - set(seen))
    if missing:
        raise Failure(f'{label}: {len(missing)} scan flops are in no chain, e.g. {missing[:3]}')


# smallest delay at which scan_out repeats scan_in to the end of the run
def measure(stream, observed):
    cycles = len(stream)
    for delay in range(cycles - 64):
        for polarity in (0, 1):
            if all(observed[cycle] in '01' and int(observed[cycle]) == int(stream[cycle - delay]) ^ polarity
                   for cycle in range(delay, cycles)):
                return delay, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', choices=['slice', 'top'], required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--slice-netlist')
    parser.add_argument('--slice-chains')
    parser.add_argument('--blocks', default='')
    parser.add_argument('--kit', required=True)
    parser.add_argument('--models', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--loads', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / 'report.txt'
    if report.exists():
        report.unlink()
    started = time.time()

    # chains and netlists
    chains = read_chains(args.chains)
    scan_flops, storage = prepare_netlist(args.netlist, out / 'netlist.v')
    check_membership(chains, scan_flops, args.netlist)
    netlists = [out / 'netlist.v']
    lockups = sum(1 for base in storage.values() if base.startswith(('DLL', 'DHL')))

    segments = {index: [] for index in chains}
    blocks = args.blocks.split()
    if args.level == 'top':
        if not (args.slice_netlist and args.slice_chains and blocks):
            raise Failure('the top needs the slice netlist, its chains and the threaded blocks')
        slice_chains = read_chains(args.slice_chains)
        slice_flops, slice_storage = prepare_netlist(args.slice_netlist, out / 'slice_netlist.v')
        check_membership(slice_chains, slice_flops, args.slice_netlist)
        netlists.append(out / 'slice_netlist.v')
        lockups += len(blocks) * sum(1 for base in slice_storage.values() if base.startswith(('DLL', 'DHL')))
        for index in chains:
            if index in slice_chains:
                for block in blocks:
                    segments[index] += [f'{block}.{reference(flop)}' for flop in slice_chains[index]['flops']]

    order = {}
    for index, chain in chains.items():
        order[index] = segments[index] + [reference(flop) for flop in chain['flops']]
    lengths = {index: len(flops) for index, flops in order.items()}
    load_cycles = max(lengths.values())
    cycles = (args.loads + 1) * load_cycles + 16

    # the project's clock gate model, renamed so that it can sit beside the kit's
    icg = (Path(args.models) / 'ICGx1_ASAP7_75t_R.sv').read_text()
    if 'module ICGx1_ASAP7_75t_R' not in icg:
        raise Failure('the project clock gate model has no module ICGx1_ASAP7_75t_R')
    (out / 'clock_gate.sv').write_text(icg.replace('module ICGx1_ASAP7_75t_R', f'module {PROJECT_ICG}', 1))

    setup = [f'localparam int CHAINS = {len(chains)};',
             f'localparam int LOAD_CYCLES = {load_cycles};',
             f'localparam int LOADS = {args.loads};',
             f'localparam int CYCLES = {cycles};',
             '',
             'function automatic int chain_length(input int chain);',
             '  case (chain)']
    setup += [f'    {index}: return {length};' for index, length in lengths.items()]
    setup += ['    default: return -1;', '  endcase', 'endfunction', '',
              'task automatic check_loaded;']
    for index, flops in order.items():
        setup += [f'  loaded({index}, {position}, dut.{flop}.QN);' for position, flop in enumerate(flops)]
    setup += ['endtask']
    (out / 'scan_setup.svh').write_text('\n'.join(setup) + '\n')

    # compile
    kit = Path(args.kit)
    sources = [str(HERE / 'scan_shift_tb.sv'), str(HERE / 'scan_cells.v'), str(out / 'clock_gate.sv')]
    sources += [str(path) for path in sorted(Path(args.models).glob('fakeram*.sv'))]
    sources += [str(kit / name) for name in KIT_FILES]
    sources += [str(path) for path in netlists]
    for path in sources:
        if not Path(path).is_file():
            raise Failure(f'missing source {path}')
    command = ['iverilog', '-g2012', '-s', 'scan_shift_tb', '-I', str(out), '-o', str(out / 'scan.vvp')]
    if args.level == 'top':
        command.append('-DTOP')
    compile_started = time.time()
    result = subprocess.run(command + sources, capture_output=True, text=True)
    (out / 'compile.log').write_text(' '.join(command + sources) + '\n' + result.stdout + result.stderr)
    compile_seconds = time.time() - compile_started
    unexpected = [line for line in (result.stdout + result.stderr).splitlines()
                  if line.strip() and not any(pattern.match(line) for pattern in BENIGN)]
    if result.returncode != 0 or unexpected:
        raise Failure(f'compile failed (exit {result.returncode}): ' + ' | '.join(unexpected[:5]))

    # simulate
    simulate_started = time.time()
    try:
        result = subprocess.run(['vvp', '-n', str(out / 'scan.vvp')], capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f'simulation timed out after {args.timeout} s')
    simulate_seconds = time.time() - simulate_started
    (out / 'simulate.log').write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f'simulation exit {result.returncode}')

    shift, loaded, streams, observed, verdict = {}, {}, {}, {}, None
    for line in result.stdout.splitlines():
        if match := re.fullmatch(r'shift (\d+) length (\d+) compared (\d+) errors (\d+) first (-?\d+)', line):
            shift[int(match[1])] = [int(value) for value in match.groups()[1:]]
        elif match := re.fullmatch(r'loaded (\d+) flops (\d+) errors (\d+) first (-?\d+)', line):
            loaded[int(match[1])] = [int(value) for value in match.groups()[1:]]
        elif match := re.fullmatch(r'stream (\d+) ([01]+)', line):
            streams[int(match[1])] = match[2][::-1]
        elif match := re.fullmatch(r'observed (\d+) ([01xz]+)', line):
            observed[int(match[1])] = match[2][::-1]
        elif match := re.fullmatch(r'SCAN (PASS|FAIL) chains (\d+) failed (\d+)', line):
            verdict = match[1]
        else:
            raise Failure(f'unparsed simulation line: {line[:120]}')
    if result.stderr.strip():
        raise Failure(f'simulation wrote to stderr: {result.stderr.strip().splitlines()[0]}')
    if verdict is None:
        raise Failure('simulation ended without a verdict')
    for table in (shift, loaded, streams, observed):
        if sorted(table) != sorted(chains):
            raise Failure('simulation did not report every chain')

    # per chain
    rows = []
    failed = 0
    for index, chain in chains.items():
        length = lengths[index]
        _, compared, errors, first = shift[index]
        flops, loaded_errors, loaded_first = loaded[index]
        delay, polarity = measure(streams[index], observed[index])
        problems = []
        if errors:
            problems.append(f'{errors} wrong bits from cycle {first}')
        if loaded_errors:
            problems.append(f'{loaded_errors} flops hold a wrong bit, first at position {loaded_first} '
                            f'({order[index][loaded_first].strip()})')
        if flops != args.loads * length:
            problems.append(f'{flops} flop states checked for {args.loads} loads of {length}')
        if delay is None:
            problems.append('scan_out never follows scan_in')
        elif delay != length:
            problems.append(f'measured length {delay} against {length} in the chain files')
        elif polarity != length % 2:
            problems.append('measured inversion differs from one per stage')
        failed += bool(problems)
        segment = length - len(chain['flops'])
        rows.append((index, chain['clock'], length, segment, '-' if delay is None else delay,
                     'inverted' if polarity else ('straight' if polarity == 0 else '-'),
                     compared, flops, 'FAIL' if problems else 'PASS', '; '.join(problems)))
    if (verdict == 'PASS') != (failed == 0):
        raise Failure(f'testbench verdict {verdict} disagrees with {failed} failed chains')

    lines = [f'level {args.level}  netlist {args.netlist}  chains {args.chains}']
    if args.level == 'top':
        lines.append(f'slice netlist {args.slice_netlist}  slice chains {args.slice_chains}  blocks {" ".join(blocks)}')
    lines.append(f'lockup latches {lockups}  shift cycles {cycles}  loaded state of every flop checked '
                 f'{args.loads} times, every {load_cycles} cycles')
    lines.append(f'compile {compile_seconds:.0f} s  simulation {simulate_seconds:.0f} s  total {time.time() - started:.0f} s'
                 f'  (every chain shifts in the same simulation)')
    lines.append('')
    lines.append(f'{"chain":>5} {"clock":<9} {"length":>6} {"blocks":>6} {"measured":>8} {"scan_out":<8} '
                 f'{"bits":>5} {"loaded":>6} {"shift us":>8}  result')
    for index, clock, length, segment, delay, polarity, compared, flops, verdict_text, problems in rows:
        lines.append(f'{index:>5} {clock:<9} {length:>6} {segment:>6} {delay:>8} {polarity:<8} '
                     f'{compared:>5} {flops:>6} {cycles * SHIFT_PERIOD_NS / 1000:>8.2f}  {verdict_text}'
                     + (f'  {problems}' if problems else ''))
    lines.append('')
    lines.append(f'SCAN SHIFT {"PASS" if failed == 0 else "FAIL"}: {len(chains) - failed} of {len(chains)} chains pass')
    report.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failed else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (Failure, OSError) as failure:
        print(f'SCAN SHIFT FAIL: {failure}')
        sys.exit(1)
