#!/usr/bin/env python3
# =============================================================================
# rc_fit.py : per-layer unit RC from routed lengths and SPEF
# =============================================================================

import argparse
import itertools
import math
import re
import sys

UNITS = {"F": 1e12, "PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}

# Limits of a trusted per-layer fit
MAX_CONDITION = 1e4
MIN_SHARE = 0.005
MIN_LENGTH_UM = 5.0


def fail(text):
    sys.exit(f"rc_fit: {text}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# -----------------------------------------------------------------------------
# SPEF
# -----------------------------------------------------------------------------

def read_spef(path, strict=True):
    """Total wire capacitance (pF) and summed resistance (ohm) of each net."""
    names = {}
    nets = {}
    header = {}
    cap_scale = res_scale = None
    section = None
    net = None
    cap_total = cap_sum = res_sum = 0.0
    mismatched = 0

    def close():
        nonlocal mismatched
        if net is None:
            return
        if abs(cap_sum - cap_total) > 1e-3 * max(cap_total, 1e-9) + 1e-9:
            mismatched += 1
        nets[net] = ((cap_total if strict else cap_sum) * cap_scale, res_sum * res_scale)

    with open(path) as spef:
        for line in spef:
            if not line.strip():
                continue
            word = line.split(None, 1)[0]
            if word.startswith("*") and not word[1:].isdigit():
                keyword = word
                if keyword == "*NAME_MAP":
                    section = "map"
                    continue
                if keyword == "*D_NET":
                    close()
                    fields = line.split()
                    key = fields[1]
                    net = unescape(names.get(key, key.lstrip("*")))
                    cap_total = float(fields[2])
                    cap_sum = res_sum = 0.0
                    section = None
                    continue
                if keyword == "*R_NET":
                    fail(f"{path} holds reduced nets (*R_NET), which give no wire resistance")
                if keyword in ("*CAP", "*RES", "*CONN"):
                    section = keyword
                    continue
                if keyword == "*END":
                    section = None
                    continue
                if keyword in ("*C_UNIT", "*R_UNIT", "*DESIGN_FLOW"):
                    header[keyword] = line.split(None, 1)[1].strip()
                    if keyword == "*C_UNIT":
                        value, unit = header[keyword].split()
                        cap_scale = float(value) * UNITS[unit.upper()]
                    if keyword == "*R_UNIT":
                        value, unit = header[keyword].split()
                        res_scale = float(value) * UNITS[unit.upper()]
                    continue
                if section == "map":
                    section = None
                continue
            if section == "map":
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "*CAP":
                cap_sum += float(line.split()[-1])
            elif section == "*RES":
                res_sum += float(line.split()[3])
        close()

    if cap_scale is None or res_scale is None:
        fail(f"{path} gives no *C_UNIT or *R_UNIT")
    flow = header.get("*DESIGN_FLOW", "")
    if '"PIN_CAP NONE"' not in flow:
        fail(f"{path} does not say PIN_CAP NONE, so its *D_NET totals may hold pin capacitance")
    if mismatched and strict:
        fail(f"{path}: {mismatched} nets whose *D_NET total is not the sum of their *CAP entries")
    return nets, header


# -----------------------------------------------------------------------------
# Technology LEF
# -----------------------------------------------------------------------------

def read_lef(path, metals, cuts):
    """The LEF's unit resistance (kohm/um or kohm/cut) and capacitance (pF/um).

    The database's own layer values are not used, because set_layer_rc
    writes into them."""
    layers = {}
    with open(path) as lef:
        text = lef.read()
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        body = re.sub(r"#.*", "", body)

        def number(pattern):
            found = re.search(pattern, body, re.M)
            return float(found.group(1)) if found else None

        if name in metals:
            width = number(r"^\s*WIDTH\s+([\d.eE+-]+)\s*;")
            sheet = number(r"RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)")
            area = number(r"CAPACITANCE\s+CPERSQDIST\s+([\d.eE+-]+)")
            edge = number(r"EDGECAPACITANCE\s+([\d.eE+-]+)")
            if None in (width, sheet, area, edge):
                fail(f"{path}: layer {name} lacks WIDTH, RPERSQ, CPERSQDIST or EDGECAPACITANCE")
            layers[name] = (sheet / width * 1e-3, area * width + 2 * edge)
        elif name in cuts:
            resistance = number(r"RESISTANCE\s+([\d.eE+-]+)\s*;")
            if resistance is None:
                fail(f"{path}: cut layer {name} has no RESISTANCE")
            layers[name] = (resistance * 1e-3, 0.0)
    missing = [name for name in metals + cuts if name not in layers]
    if missing:
        fail(f"{path} does not define {' '.join(missing)}")
    return layers


# -----------------------------------------------------------------------------
# Least squares
# -----------------------------------------------------------------------------

def solve(matrix, vector):
    size = len(vector)
    a = [row[:] + [vector[i]] for i, row in enumerate(matrix)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(a[r][col]))
        if abs(a[pivot][col]) < 1e-300:
            return None
        a[col], a[pivot] = a[pivot], a[col]
        for row in range(size):
            if row != col:
                factor = a[row][col] / a[col][col]
                for k in range(col, size + 1):
                    a[row][k] -= factor * a[col][k]
    return [a[i][size] / a[i][i] for i in range(size)]


def eigenvalues(matrix):
    """Jacobi rotation on a small symmetric matrix."""
    a = [row[:] for row in matrix]
    size = len(a)
    for _ in range(100):
        off = max(((abs(a[i][j]), i, j) for i in range(size) for j in range(size) if i != j), default=(0, 0, 0))
        if off[0] < 1e-14:
            break
        _, p, q = off
        theta = 0.5 * math.atan2(2 * a[p][q], a[q][q] - a[p][p])
        c, s = math.cos(theta), math.sin(theta)
        for k in range(size):
            akp, akq = a[k][p], a[k][q]
            a[k][p], a[k][q] = c * akp - s * akq, s * akp + c * akq
        for k in range(size):
            apk, aqk = a[p][k], a[q][k]
            a[p][k], a[q][k] = c * apk - s * aqk, s * apk + c * aqk
    return [a[i][i] for i in range(size)]


def nnls(rows, targets):
    """Exact non-negative least squares by trying every active set."""
    size = len(rows[0])
    norms = [math.sqrt(sum(row[j] ** 2 for row in rows)) or 1.0 for j in range(size)]
    gram = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for row, target in zip(rows, targets):
        scaled = [row[j] / norms[j] for j in range(size)]
        for i in range(size):
            right[i] += scaled[i] * target
            for j in range(size):
                gram[i][j] += scaled[i] * scaled[j]
    values = eigenvalues(gram)
    condition = max(values) / max(min(values), 1e-300)

    best = None
    for count in range(size, 0, -1):
        for subset in itertools.combinations(range(size), count):
            solution = solve([[gram[i][j] for j in subset] for i in subset], [right[i] for i in subset])
            if solution is None or min(solution) < 0:
                continue
            full = [0.0] * size
            for index, value in zip(subset, solution):
                full[index] = value
            # Residual up to a constant: x'Gx - 2x'b
            cost = sum(full[i] * gram[i][j] * full[j] for i in range(size) for j in range(size)) \
                - 2 * sum(full[i] * right[i] for i in range(size))
            if best is None or cost < best[0]:
                best = (cost, full)
    if best is None:
        return [0.0] * size, condition
    return [best[1][j] / norms[j] for j in range(size)], condition


def ratio_spread(predicted, extracted):
    ratios = [p / e for p, e in zip(predicted, extracted) if e > 0]
    if not ratios:
        return float("nan"), float("nan")
    mean = sum(ratios) / len(ratios)
    spread = math.sqrt(sum((r - mean) ** 2 for r in ratios) / len(ratios))
    return mean, spread


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", default="-")
    parser.add_argument("--spef", action="append", required=True, help="CORNER=PATH")
    args = parser.parse_args()

    metals, cuts = [], []
    with open(f"{args.work}/layers.tsv") as layers:
        for line in layers:
            kind, name = line.split()
            (metals if kind == "metal" else cuts).append(name)
    prior = read_lef(args.lef, metals, cuts)

    routed = {}
    with open(f"{args.work}/routed.tsv") as table:
        columns = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            amounts = dict(zip(columns[2:], map(float, fields[2:])))
            routed[unescape(fields[0])] = (fields[1], amounts)
    if not routed:
        fail("no routed net in the database")

    steiner, _ = read_spef(f"{args.work}/steiner.spef")
    total = {name: sum(amounts[name] for _, amounts in routed.values()) for name in metals}
    length = sum(total.values())
    fitted_metals = [name for name in metals if total[name] > MIN_SHARE * length]
    used_cuts = [name for name in cuts if sum(a[name] for _, a in routed.values()) > 0]

    report = open(f"{args.work}/rc_fit.txt", "w")
    print(f"routed nets {len(routed)}, length {length:.0f} um", file=report)
    for name in metals:
        print(f"  {name:10s} {total[name]:12.0f} um", file=report)

    results = {}
    for item in args.spef:
        corner, path = item.split("=", 1)
        extracted, header = read_spef(path)
        nets = [n for n in routed if n in extracted and sum(routed[n][1][m] for m in metals) >= MIN_LENGTH_UM]
        missing = [n for n in routed if n not in extracted]
        print(f"\ncorner {corner}: {path}", file=report)
        print(f"  C_UNIT {header['*C_UNIT']}, R_UNIT {header['*R_UNIT']}, {header['*DESIGN_FLOW']}", file=report)
        print(f"  nets fitted {len(nets)}, routed but not in the SPEF {len(missing)}", file=report)
        if len(nets) < 100:
            fail(f"corner {corner}: only {len(nets)} nets match between the database and {path}")

        cap_targets = [extracted[n][0] for n in nets]
        res_targets = [extracted[n][1] for n in nets]
        cap_rows = [[routed[n][1][m] for m in fitted_metals] for n in nets]
        res_rows = [[routed[n][1][m] for m in fitted_metals] + [routed[n][1][c] for c in used_cuts] for n in nets]
        cap_values, cap_condition = nnls(cap_rows, cap_targets)
        res_values, res_condition = nnls(res_rows, res_targets)
        per_layer = cap_condition < MAX_CONDITION and res_condition < MAX_CONDITION \
            and min(cap_values) > 0 and min(res_values[:len(fitted_metals)]) > 0
        print(f"  Gram condition: capacitance {cap_condition:.3g}, resistance {res_condition:.3g}", file=report)

        values = {}
        if per_layer:
            for name, cap in zip(fitted_metals, cap_values):
                values[name] = [res_values[fitted_metals.index(name)] * 1e-3, cap]
            for name, res in zip(used_cuts, res_values[len(fitted_metals):]):
                values[name] = [res * 1e-3, 0.0]
            metal_prior = [prior[m] for m in fitted_metals]
            cap_scale = sum(v[1] / p[1] for v, p in zip((values[m] for m in fitted_metals), metal_prior)) / len(fitted_metals)
            res_scale = sum(v[0] / p[0] for v, p in zip((values[m] for m in fitted_metals), metal_prior)) / len(fitted_metals)
            mode = "per layer"
        else:
            # One scale on the LEF's values for every signal layer
            cap_rows_1 = [[sum(routed[n][1][m] * prior[m][1] for m in fitted_metals)] for n in nets]
            res_rows_1 = [[sum(routed[n][1][m] * prior[m][0] * 1e3 for m in fitted_metals)] +
                          [routed[n][1][c] for c in used_cuts] for n in nets]
            (cap_scale,), _ = nnls(cap_rows_1, cap_targets)
            res_fit, _ = nnls(res_rows_1, res_targets)
            res_scale = res_fit[0]
            for name in fitted_metals:
                values[name] = [prior[name][0] * res_scale, prior[name][1] * cap_scale]
            for name, res in zip(used_cuts, res_fit[1:]):
                values[name] = [res * 1e-3, 0.0]
            mode = "one scale for all signal layers"
        print(f"  fit: {mode}; mean ratio to the LEF: capacitance {cap_scale:.3f}, resistance {res_scale:.3f}", file=report)

        # Layers without wires take the LEF's values at the mean ratio
        for name in metals:
            if name not in values:
                values[name] = [prior[name][0] * res_scale, prior[name][1] * cap_scale]
        for name in cuts:
            if name not in values:
                values[name] = [prior[name][0], 0.0]

        # Per-net agreement of the routed lengths with the fitted values
        cap_model = [sum(routed[n][1][m] * values[m][1] for m in metals) for n in nets]
        res_model = [sum(routed[n][1][m] * values[m][0] * 1e3 for m in metals + cuts) for n in nets]
        for label, model, target in (("capacitance", cap_model, cap_targets), ("resistance", res_model, res_targets)):
            mean, spread = ratio_spread(model, target)
            print(f"  routed model / extracted, {label}: mean {mean:.3f}, sd {spread:.3f}", file=report)

        # Placement wire RC against the Steiner length
        wire = {}
        for kind in ("signal", "clock"):
            members = [n for n in nets if routed[n][0] == kind and n in steiner and steiner[n][0] > 0]
            if not members:
                wire[kind] = wire.get("signal", [prior[fitted_metals[0]][0], prior[fitted_metals[0]][1]])
                continue
            lengths = [steiner[n][0] * 1e3 for n in members]
            cap = sum(extracted[n][0] * l for n, l in zip(members, lengths)) / sum(l * l for l in lengths)
            res = sum(extracted[n][1] * l for n, l in zip(members, lengths)) / sum(l * l for l in lengths)
            wire[kind] = [res * 1e-3, cap]
            detour = sum(sum(routed[n][1][m] for m in metals) for n in members) / sum(lengths)
            mean, spread = ratio_spread([cap * l for l in lengths], [extracted[n][0] for n in members])
            print(f"  {kind}: {len(members)} nets, routed / Steiner length {detour:.3f}, "
                  f"capacitance model / extracted mean {mean:.3f} sd {spread:.3f}", file=report)
        results[corner] = (values, wire, mode)
    report.close()

    # -------------------------------------------------------------------------
    # layer_rc.tcl
    # -------------------------------------------------------------------------

    out = open(args.out, "w")
    rule = "# " + "=" * 77
    name = args.out.rsplit("/", 1)[-1]
    out.write(f"{rule}\n# {name} : wire RC per corner, fitted to sign-off extraction\n{rule}\n\n")
    out.write(f"# Generated by flow/check/rc_calibrate.tcl from {args.design} (run {args.run}).\n"
              "# Do not edit: run flow/check/rc_calibrate.sh again.\n"
              "# Units are kohm and pF per micron, and kohm per via.\n")
    for corner, (values, wire, mode) in results.items():
        out.write(f"\n# {'-' * 77}\n# Corner {corner} ({mode})\n# {'-' * 77}\n\n")
        for metal in metals:
            res, cap = values[metal]
            out.write(f"set_layer_rc -corner {corner} -layer {metal:<9} -resistance {res:.5E} -capacitance {cap:.5E}\n")
        out.write("\n")
        for cut in cuts:
            out.write(f"set_layer_rc -corner {corner} -via   {cut:<9} -resistance {values[cut][0]:.5E}\n")
        out.write("\n")
        for kind in ("signal", "clock"):
            res, cap = wire[kind]
            out.write(f"set_wire_rc  -corner {corner} -{kind:<6} -resistance {res:.5E} -capacitance {cap:.5E}\n")
    out.close()
    print(open(f"{args.work}/rc_fit.txt").read())


if __name__ == "__main__":
    main()
