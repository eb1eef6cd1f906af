#!/usr/bin/env python3
"""Compares endpoint tables of global route and sign-off, written by timing_endpoints.tcl."""
import argparse
import statistics
import sys


def read_table(path):
    rows = {}
    complete = False
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "slack", "startpoint", "arrival", "delay"]:
            raise SystemExit(f"FAIL {path}: unexpected header {header}")
        order = []
        for number, line in enumerate(table, start=2):
            line = line.rstrip("\n")
            if line.startswith("# complete"):
                complete = True
                continue
            fields = line.split("\t")
            if len(fields) != 5:
                raise SystemExit(f"FAIL {path}:{number}: unparsed line {line!r}")
            endpoint, slack, start, arrival, delay = fields
            rows[endpoint] = None if slack == "NA" else (float(slack), start, float(arrival), float(delay))
            order.append(endpoint)
    if not complete:
        raise SystemExit(f"FAIL {path}: table has no closing line, the session was cut")
    if not rows:
        raise SystemExit(f"FAIL {path}: no endpoints")
    return rows, order


def correlation(args):
    signoff, order = read_table(args.signoff)
    grt, _ = read_table(args.grt)
    worst = [name for name in order if signoff[name] is not None][: args.count]
    lines = []
    errors = []
    missing = []
    for name in worst:
        if grt.get(name) is None:
            missing.append(name)
            continue
        delay = signoff[name][3]
        estimate = grt[name][3]
        if grt[name][1] != signoff[name][1] or delay <= 0:
            missing.append(name)
            continue
        error = 100.0 * (estimate - delay) / delay
        errors.append((abs(error), error, name, signoff[name][1], delay, estimate))
    errors.sort(reverse=True)
    over = [row for row in errors if row[0] > args.target]

    print(f"rc correlation {args.level}")
    print(f"sign-off: {args.signoff_db} with {args.signoff_spef}")
    print(f"global route: {args.grt_db} with global-route parasitics")
    print(f"The path delay is the data arrival at the endpoint less the launching clock's arrival at the "
          f"startpoint's clock pin (or less the input delay at a port), at SS in the functional mode, on the "
          f"worst setup path to each of the {args.count} worst sign-off endpoints. The same startpoint and "
          f"endpoint are timed on the global-route database, and the error is (global route - sign-off) / sign-off.")
    if len(worst) < args.count:
        print(f"note: the design has {len(worst)} constrained endpoints, fewer than {args.count}")
    print(f"\n{'error %':>8} {'sign-off ps':>12} {'grt ps':>9}  startpoint -> endpoint")
    for absolute, error, name, start, delay, estimate in errors[:25]:
        print(f"{error:8.2f} {delay:12.1f} {estimate:9.1f}  {start} -> {name}")
    for name in missing[:20]:
        print(f"  not timed on the global-route database: {name}")

    if not errors:
        print(f"FAIL rc_correlation {args.level}: no path could be compared")
        return 1
    median = statistics.median(row[0] for row in errors)
    mean = statistics.mean(row[1] for row in errors)
    print(f"\npaths {len(errors)}, worst |error| {errors[0][0]:.2f}% ({errors[0][1]:+.2f}%), median |error| {median:.2f}%, "
          f"mean error {mean:+.2f}%, over {args.target:g}%: {len(over)}, not compared: {len(missing)}")
    failed = []
    if over:
        failed.append(f"{len(over)} of {len(errors)} paths over {args.target:g}%, worst {errors[0][1]:+.2f}% at {errors[0][2]}")
    if missing:
        failed.append(f"{len(missing)} paths could not be timed on the global-route database")
    if failed:
        print(f"FAIL rc_correlation {args.level}: " + "; ".join(failed))
        return 1
    print(f"PASS rc_correlation {args.level}")
    return 0


def margins(args):
    signoff, _ = read_table(args.signoff)
    grt, _ = read_table(args.grt)
    judged = []
    missing = []
    for name, row in signoff.items():
        if row is None:
            continue
        if grt.get(name) is None:
            missing.append(name)
            continue
        judged.append((name, grt[name][0], row[0]))
    meeting = [entry for entry in judged if entry[1] >= args.margin]
    misses = sorted((entry for entry in meeting if entry[2] < -args.step), key=lambda entry: entry[2])
    losses = sorted((entry[1] - entry[2] for entry in meeting), reverse=True)
    over_step = [loss for loss in losses if loss > args.step]

    print(f"stage margins {args.level}")
    print(f"global route: {args.grt_db} with global-route parasitics")
    print(f"sign-off: {args.signoff_db} with {args.signoff_spef}")
    print(f"Setup slack at SS in the functional mode, after the SDC's clock uncertainty. An endpoint meets its "
          f"global-route margin when its global-route slack is at least {args.margin:g} ps, the global-route stage "
          f"margin less the sign-off uncertainty. Such an endpoint fails when its sign-off slack is below "
          f"-{args.step:g} ps, that is, when it misses sign-off setup by more than the {args.step:g} ps step between the two margins.")
    print(f"\nendpoints {len(judged)}, meeting the global-route margin {len(meeting)}, "
          f"of those missing sign-off by more than {args.step:g} ps: {len(misses)}, not found at global route: {len(missing)}")
    if losses:
        print(f"slack lost from global route to sign-off on those endpoints: worst {losses[0]:.1f} ps, "
              f"median {statistics.median(losses):.1f} ps, over {args.step:g} ps: {len(over_step)}")
    negative = sorted((entry for entry in judged if entry[2] < 0), key=lambda entry: entry[2])
    print(f"sign-off setup misses at any global-route slack: {len(negative)}")
    print(f"\n{'grt slack':>10} {'sign-off':>10}  endpoint")
    for name, grt_slack, signoff_slack in misses[:25]:
        print(f"{grt_slack:10.1f} {signoff_slack:10.1f}  {name}")
    for name in missing[:20]:
        print(f"  not found at global route: {name}")

    failed = []
    if misses:
        name, grt_slack, signoff_slack = misses[0]
        failed.append(f"{len(misses)} endpoints meet the global-route margin but miss sign-off setup by more than "
                      f"{args.step:g} ps, worst {signoff_slack:.1f} ps at {name} (global route {grt_slack:.1f} ps)")
    if missing:
        failed.append(f"{len(missing)} sign-off endpoints not found at global route")
    if not meeting:
        failed.append("no endpoint meets the global-route margin, nothing to judge")
    if failed:
        print(f"FAIL stage_margins {args.level}: " + "; ".join(failed))
        return 1
    print(f"PASS stage_margins {args.level}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("correlation", "margins"):
        command = commands.add_parser(name)
        command.add_argument("--level", required=True)
        command.add_argument("--signoff", required=True)
        command.add_argument("--grt", required=True)
        command.add_argument("--signoff-db", required=True)
        command.add_argument("--signoff-spef", required=True)
        command.add_argument("--grt-db", required=True)
    commands.choices["correlation"].add_argument("--count", type=int, default=500)
    commands.choices["correlation"].add_argument("--target", type=float, default=5.0)
    commands.choices["margins"].add_argument("--margin", type=float, required=True)
    commands.choices["margins"].add_argument("--step", type=float, required=True)
    args = parser.parse_args()
    return correlation(args) if args.command == "correlation" else margins(args)


if __name__ == "__main__":
    sys.exit(main())
