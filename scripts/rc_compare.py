#!/usr/bin/env python3
"""Wire RC of the flow's estimate against extraction"""

import argparse
import re
import sys
from collections import defaultdict

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_spef(path):
    """Return per-net total capacitance (fF) and summed resistance (ohm)."""
    names = {}
    cap = {}
    res = defaultdict(float)
    cap_scale = 1.0
    res_scale = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET") \
                    and line[1:2].isdigit():
                key, name = line.split(maxsplit=1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                section = "net"
                fields = line.split()
                net = names.get(fields[1], fields[1].replace("\\", ""))
                cap[net] = float(fields[2]) * cap_scale
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) >= 4:
                    res[net] += float(fields[3]) * res_scale
    if not cap:
        sys.exit(f"rc_compare: no nets read from {path}")
    return cap, res


def read_def_lengths(path):
    """Return per-net routed length (um) by layer and via count, from a routed DEF."""
    lengths = defaultdict(lambda: defaultdict(float))
    vias = defaultdict(int)
    dbu = None
    in_nets = False
    net = None
    layer = None
    last = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as def_file:
        for line in def_file:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                layer = None
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)", text)
            if match:
                layer = match.group(1)
                last = None
                text = text[match.end():]
            if layer is None or net is None:
                continue
            for token in re.finditer(r"\([^)]*\)|[A-Za-z_][\w\[\]]*", text):
                item = token.group(0)
                if item.startswith("("):
                    coords = point.match(item)
                    if not coords:
                        continue
                    x_text, y_text = coords.group(1), coords.group(2)
                    x = last[0] if x_text == "*" else float(x_text)
                    y = last[1] if y_text == "*" else float(y_text)
                    if last is not None:
                        lengths[net][layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                    last = (x, y)
                elif item not in ("RECT", "MASK", "VIRTUAL", "SHAPE", "STRIPE", "NEW", "ROUTED"):
                    vias[net] += 1
    if dbu is None:
        sys.exit(f"rc_compare: no UNITS line in {path}")
    return lengths, vias


def fit(nets, lengths, vias, values):
    matrix = np.array([[lengths[n].get(layer, 0.0) for layer in LAYERS] + [vias[n], 1.0] for n in nets])
    target = np.array([values[n] for n in nets])
    solution, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    return solution


def ratio_row(label, nets, lengths, ext_cap, ext_res, est_cap, est_res):
    length = sum(sum(lengths[n].values()) for n in nets)
    ratios = np.array([est_cap[n] / ext_cap[n] for n in nets if ext_cap[n] > 0])
    print(f"{label:14s} {len(nets):7d} {length:9.0f} {sum(ext_cap[n] for n in nets) / length:8.3f} "
          f"{sum(est_cap[n] for n in nets) / sum(ext_cap[n] for n in nets):8.2f} "
          f"{np.percentile(ratios, 10):6.2f} {np.median(ratios):6.2f} "
          f"{sum(ext_res[n] for n in nets) / length:8.1f} "
          f"{sum(est_res[n] for n in nets) / sum(ext_res[n] for n in nets):8.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--extracted", required=True, help="sign-off SPEF")
    parser.add_argument("--estimated", required=True, help="flow's estimated SPEF")
    parser.add_argument("--clock-nets", required=True, help="file with one clock net name a line")
    args = parser.parse_args()

    print("reading", args.def_file, flush=True)
    lengths, vias = read_def_lengths(args.def_file)
    print("reading", args.extracted, flush=True)
    ext_cap, ext_res = read_spef(args.extracted)
    print("reading", args.estimated, flush=True)
    est_cap, est_res = read_spef(args.estimated)
    clocks = set(open(args.clock_nets).read().split())
    if not clocks:
        sys.exit("rc_compare: no clock nets")

    common = [n for n in ext_cap if n in est_cap and n in lengths and sum(lengths[n].values()) > 0.0]
    if len(common) < 0.9 * len(ext_cap):
        sys.exit(f"rc_compare: only {len(common)} of {len(ext_cap)} extracted nets matched")
    data = [n for n in common if n not in clocks]
    clock = [n for n in common if n in clocks]
    print(f"nets matched: {len(common)} of {len(ext_cap)} ({len(clock)} clock)\n")

    print("estimate against extraction by routed length (C in fF/um, R in ohm/um of routed length)")
    print(f"{'nets':14s} {'count':>7s} {'um':>9s} {'C ext':>8s} {'C e/x':>8s} {'p10':>6s} {'median':>6s} "
          f"{'R ext':>8s} {'R e/x':>8s}")
    for low, high in [(0, 10), (10, 30), (30, 60), (60, None)]:
        group = [n for n in data if sum(lengths[n].values()) >= low
                 and (high is None or sum(lengths[n].values()) < high)]
        label = f"data {low}-{high} um" if high else f"data >{low} um"
        ratio_row(label, group, lengths, ext_cap, ext_res, est_cap, est_res)
    ratio_row("data, all", data, lengths, ext_cap, ext_res, est_cap, est_res)
    ratio_row("clock leaves", [n for n in clock if "leaf" in n], lengths, ext_cap, ext_res, est_cap, est_res)
    ratio_row("clock, other", [n for n in clock if "leaf" not in n], lengths, ext_cap, ext_res, est_cap,
              est_res)

    long_nets = [n for n in data if sum(lengths[n].values()) >= 30]
    cap_fit = fit(long_nets, lengths, vias, ext_cap)
    res_fit = fit(long_nets, lengths, vias, ext_res)
    clock_cap = fit(clock, lengths, vias, ext_cap)
    clock_res = fit(clock, lengths, vias, ext_res)
    print(f"\nextracted RC by layer, least-squares fit on routed lengths ({len(long_nets)} data nets over 30 um,"
          f" {len(clock)} clock nets)")
    print(f"{'layer':6s} {'C fF/um':>8s} {'R ohm/um':>9s} {'clock C':>8s} {'clock R':>8s} {'data um':>9s}")
    for index, layer in enumerate(LAYERS[1:], start=1):
        total = sum(lengths[n].get(layer, 0.0) for n in long_nets)
        print(f"{layer:6s} {cap_fit[index]:8.3f} {res_fit[index]:9.1f} {clock_cap[index]:8.3f} "
              f"{clock_res[index]:8.1f} {total:9.0f}")
    print(f"{'a via':6s} {cap_fit[len(LAYERS)]:8.3f} {res_fit[len(LAYERS)]:9.1f}")


if __name__ == "__main__":
    main()
