#!/usr/bin/env python3
"""Fits the per-layer scale factors of flow/rc_fit.tcl to a block's extraction."""
import argparse
import re
import statistics
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SCALE = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def fail(message):
    print(f"FAIL rc_fit: {message}")
    sys.exit(1)


def read_spef(path):
    """{net: (total C in fF, summed R in ohm)}"""
    names = {}
    nets = {}
    c_scale = r_scale = None
    net = None
    section = None
    try:
        spef = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    with spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * SCALE[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * SCALE[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                name = names.get(name, name).replace("\\", "")
                net = [float(total) * c_scale, 0.0]
                nets[name] = net
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    net[1] += float(fields[3]) * r_scale
            elif line.startswith("*") and net is None:
                match = re.match(r"^(\*\d+)\s+(\S+)$", line.strip())
                if match:
                    names[match.group(1)] = match.group(2)
    if c_scale is None or r_scale is None or not nets:
        fail(f"{path} has no units or no nets")
    return nets


def read_kit(path):
    layer_r, layer_c, signal = {}, {}, None
    for line in open(path):
        match = re.match(r"^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            layer_r[match.group(1)] = float(match.group(2)) * 1e3
            layer_c[match.group(1)] = float(match.group(3))
        match = re.match(r"^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", line)
        if match:
            signal = (float(match.group(1)) * 1e3, float(match.group(2)))
    if any(layer not in layer_r for layer in LAYERS) or signal is None:
        fail(f"{path} lacks a layer or the signal wire values")
    return layer_r, layer_c, signal


def read_current(path):
    text = open(path).read()
    current = {}
    for name in LAYERS + ["signal"]:
        match = re.search(rf"^\s*{name}\s+\{{(\S+)\s+(\S+)\}}", text, re.M)
        if not match:
            fail(f"{path} has no factors for {name}")
        current[name] = (float(match.group(1)), float(match.group(2)))
    return current


def spread(predicted, measured):
    """aggregate error in % and the median and 95th percentile of |per-net error| in %"""
    relative = numpy.abs(predicted - measured) / measured * 100.0
    return (100.0 * (predicted.sum() / measured.sum() - 1.0), float(numpy.median(relative)),
            float(numpy.percentile(relative, 95)))


def fit_layers(columns, target, usable, current):
    factors = dict(current)
    chosen = [layer for layer in LAYERS if usable[layer]]
    while chosen:
        matrix = numpy.column_stack([columns[layer] for layer in chosen])
        fixed = sum((columns[layer] * current[layer] for layer in LAYERS if layer not in chosen), numpy.zeros_like(target))
        solution, *_ = numpy.linalg.lstsq(matrix, target - fixed, rcond=None)
        negative = [layer for layer, value in zip(chosen, solution) if value <= 0]
        if not negative:
            factors.update(dict(zip(chosen, (float(value) for value in solution))))
            break
        chosen = [layer for layer in chosen if layer not in negative]
    return factors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the kit's setRC.tcl")
    parser.add_argument("--current", required=True, help="flow/rc_fit.tcl as it stands")
    parser.add_argument("--platform", required=True, help="the platform's setRC.tcl that the estimates used")
    parser.add_argument("--level", action="append", required=True,
                        help="LAYER_DIR:EXTRACTED_SPEF:GRT_DB:SIGNOFF_DB, once per level")
    parser.add_argument("--path-nets", action="store_true",
                        help="fit on the nets in each level's path_nets.txt only, those of its worst sign-off paths")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-share", type=float, default=0.5, help="least share of wire length, in %, for a layer to be fitted")
    args = parser.parse_args()

    layer_r, layer_c, signal = read_kit(args.kit)
    current = read_current(args.current)

    # the estimates must come from the table that is being refitted
    used_r, used_c, used_signal = read_kit(args.platform)
    for layer in LAYERS:
        for used, kit, factor in ((used_r[layer], layer_r[layer], current[layer][0]),
                                  (used_c[layer], layer_c[layer], current[layer][1])):
            if abs(used - kit * factor) > 1e-4 * max(abs(kit * factor), 1e-9):
                fail(f"{args.platform} does not hold the kit's {layer} values scaled by {args.current}; rebuild the platform")

    rows = []
    sources = []
    for entry in args.level:
        layer_dir, extracted_path, grt_db, signoff_db = entry.split(":")
        sources.append((grt_db, extracted_path, signoff_db))
        selected = None
        if args.path_nets:
            selected = {line.strip().replace("\\", "") for line in open(f"{layer_dir}/path_nets.txt") if line.strip()}
            if not selected:
                fail(f"{layer_dir}/path_nets.txt holds no nets")
        extracted = read_spef(extracted_path)
        fitted_before = len(rows)
        platform = read_spef(f"{layer_dir}/grt_platform.spef")
        placement = read_spef(f"{layer_dir}/placement_platform.spef")
        lengths = {layer: read_spef(f"{layer_dir}/grt_{layer}.spef") for layer in LAYERS}
        unmatched = 0
        for name, (c_extracted, r_extracted) in extracted.items():
            if selected is not None and name not in selected:
                continue
            if name not in platform or name not in placement or any(name not in lengths[layer] for layer in LAYERS):
                unmatched += 1
                continue
            per_layer = [lengths[layer][name][0] for layer in LAYERS]
            if sum(per_layer) <= 0.01 or c_extracted <= 0:
                continue
            rows.append((c_extracted, r_extracted, platform[name][0], platform[name][1],
                         placement[name][0], placement[name][1], per_layer))
        print(f"{extracted_path}: {len(extracted)} extracted nets, {unmatched} not in the global-route estimate")
        if selected is not None:
            found = len(rows) - fitted_before
            print(f"fitted on the nets of the worst paths in {layer_dir}/path_nets.txt: {found} of {len(selected)}")
            if found < 0.9 * len(selected) - 50:
                fail(f"only {found} of the {len(selected)} path nets of {layer_dir} were found in both parasitics")
        if unmatched > 0.02 * len(extracted):
            fail(f"{unmatched} of {len(extracted)} extracted nets have no global-route estimate in {layer_dir}")
    if len(rows) < 100:
        fail(f"only {len(rows)} nets to fit")

    c_extracted = numpy.array([row[0] for row in rows])
    r_extracted = numpy.array([row[1] for row in rows])
    c_platform = numpy.array([row[2] for row in rows])
    r_platform = numpy.array([row[3] for row in rows])
    c_placement = numpy.array([row[4] for row in rows])
    r_placement = numpy.array([row[5] for row in rows])
    length = {layer: numpy.array([row[6][index] for row in rows]) for index, layer in enumerate(LAYERS)}
    total_length = sum(length.values())
    share = {layer: 100.0 * length[layer].sum() / total_length.sum() for layer in LAYERS}

    # The kit's M1 capacitance is a placeholder of 1e-10, so its factor can't
    # move the estimate and stays as it is.
    usable_c = {layer: share[layer] >= args.min_share and layer_c[layer] > 1e-6 for layer in LAYERS}
    usable_r = {layer: share[layer] >= args.min_share for layer in LAYERS}

    # capacitance
    columns_c = {layer: layer_c[layer] * length[layer] for layer in LAYERS}
    current_c = {layer: current[layer][1] for layer in LAYERS}
    fitted_c = fit_layers(columns_c, c_extracted, usable_c, current_c)
    c_after = sum(columns_c[layer] * fitted_c[layer] for layer in LAYERS)

    # resistance, less the vias, which the table does not scale
    columns_r = {layer: layer_r[layer] * length[layer] for layer in LAYERS}
    current_r = {layer: current[layer][0] for layer in LAYERS}
    vias = r_platform - sum(columns_r[layer] * current_r[layer] for layer in LAYERS)
    fitted_r = fit_layers(columns_r, r_extracted - vias, usable_r, current_r)
    r_after = vias + sum(columns_r[layer] * fitted_r[layer] for layer in LAYERS)

    # signal wire, one factor each on the placement estimate
    signal_c = current["signal"][1] * float(c_placement @ c_extracted / (c_placement @ c_placement))
    signal_r = current["signal"][0] * float(r_placement @ r_extracted / (r_placement @ r_placement))
    c_signal_after = c_placement * signal_c / current["signal"][1]
    r_signal_after = r_placement * signal_r / current["signal"][0]

    resistive = r_extracted > 1.0
    print(f"\nnets fitted {len(rows)} (R on the {int(resistive.sum())} with over 1 ohm)")
    print("Per net, the extracted total capacitance (ground and coupling) and the sum of its resistors are compared "
          "with the same of the global-route estimate. Errors are (estimate - extracted) / extracted: the aggregate "
          "over all nets, and the median and 95th percentile of the per-net error.")
    print(f"\n{'layer':6} {'length %':>9} {'R factor':>9} {'C factor':>9}")
    for layer in LAYERS:
        note = "" if usable_c[layer] and usable_r[layer] else "  kept: " + ", ".join(
            name for name, usable in (("R", usable_r[layer]), ("C", usable_c[layer])) if not usable)
        print(f"{layer:6} {share[layer]:9.2f} {fitted_r[layer]:9.4f} {fitted_c[layer]:9.4f}{note}")
    print(f"{'signal':6} {'':9} {signal_r:9.4f} {signal_c:9.4f}")

    print(f"\n{'estimate':34} {'aggregate %':>12} {'median %':>9} {'95th %':>8}")
    for label, predicted, measured in (
            ("C global route, table as it is", c_platform, c_extracted),
            ("C global route, fitted table", c_after, c_extracted),
            ("C placement, signal as it is", c_placement, c_extracted),
            ("C placement, fitted signal", c_signal_after, c_extracted),
            ("R global route, table as it is", r_platform[resistive], r_extracted[resistive]),
            ("R global route, fitted table", r_after[resistive], r_extracted[resistive]),
            ("R placement, signal as it is", r_placement[resistive], r_extracted[resistive]),
            ("R placement, fitted signal", r_signal_after[resistive], r_extracted[resistive])):
        aggregate, median, high = spread(predicted, measured)
        print(f"{label:34} {aggregate:12.2f} {median:9.2f} {high:8.2f}")

    with open(args.out, "w") as table:
        table.write("# generated by make rc-fit (flow/checks/timing_rc_fit.py) from the global-route\n")
        table.write("# estimate and the extracted parasitics of:\n")
        for grt_db, extracted_path, signoff_db in sources:
            table.write(f"#   {grt_db}\n#   {extracted_path} ({signoff_db})\n")
        scope = "the nets of the worst sign-off setup paths" if args.path_nets else "every net"
        table.write(f"# per-layer scale on the kit's R and C, least squares over {scope}\n")
        table.write("set rc_fit {\n")
        for layer in LAYERS:
            table.write(f"    {layer:6} {{{fitted_r[layer]:.4f} {fitted_c[layer]:.4f}}}\n")
        table.write(f"    {'signal':6} {{{signal_r:.4f} {signal_c:.4f}}}\n")
        table.write("}\n")
    print(f"\nrc_fit: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
