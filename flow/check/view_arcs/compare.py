"""compare.py : a view's clock-to-output arcs against the netlist's arrivals

usage: compare.py VIEW.lib ARRIVALS LOAD

ARRIVALS holds, for each output, the earliest rise and fall and the latest
rise and fall arrival from arrivals.tcl. Each clock-to-output table of the
view (cell_rise, cell_fall against the output load) is interpolated at LOAD
and compared with the earliest arrival: a positive difference is an arc later
than the netlist, which reads hold better at the level above than it is.
Prints the spread and the worst outputs; exits 1 if nothing could be paired.
"""
import bisect
import re
import statistics
import sys


def groups(text, head):
    """(argument, body) of each group whose header matches head"""
    for match in re.finditer(head + r'\s*\{', text):
        depth, i = 1, match.end()
        while depth:
            depth += {'{': 1, '}': -1}.get(text[i], 0)
            i += 1
        yield match.group(1) if match.groups() else '', text[match.end():i]


def clock_arcs(body, load):
    values = {}
    for _, group in groups(body, r'timing\(\)'):
        if 'rising_edge' not in group or 'related_pin : "clk"' not in group:
            continue
        for table in ('cell_rise', 'cell_fall'):
            found = re.search(table + r'\([^)]*\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);', group)
            if not found:
                continue
            xs = [float(x) for x in found.group(1).split(',')]
            ys = [float(y) for y in found.group(2).split(',')]
            k = max(1, min(len(xs) - 1, bisect.bisect_left(xs, load)))
            values[table] = ys[k - 1] + (ys[k] - ys[k - 1]) * (load - xs[k - 1]) / (xs[k] - xs[k - 1])
    return values


def main():
    lib, arrivals, load = sys.argv[1], sys.argv[2], float(sys.argv[3])
    views = {}
    for name, body in groups(open(lib).read(), r'pin\("([^"]+)"\)'):
        arcs = clock_arcs(body, load)
        if len(arcs) == 2:
            views[name] = arcs
    rows = []
    for line in open(arrivals):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"compare.py: unparsed line in {arrivals}: {line.strip()}")
        name = fields[0]
        if name not in views or 'NA' in fields[1:3]:
            continue
        rise, fall = float(fields[1]), float(fields[2])
        arc = views[name]
        rows.append((max(arc['cell_rise'] - rise, arc['cell_fall'] - fall), name,
                     arc['cell_rise'], rise, arc['cell_fall'], fall))
    if not rows:
        sys.exit("compare.py: no output with both a view arc and a netlist arrival")
    rows.sort(reverse=True)
    diffs = [row[0] for row in rows]
    print(f"load {load} pF: {len(rows)} outputs, view minus earliest arrival "
          f"max {max(diffs):+.4f} median {statistics.median(diffs):+.4f} min {min(diffs):+.4f} ns")
    for diff, name, view_rise, rise, view_fall, fall in rows[:3]:
        print(f"  {name}: view {view_rise:.4f}/{view_fall:.4f}, netlist {rise:.4f}/{fall:.4f} (rise/fall), {diff:+.4f}")


if __name__ == '__main__':
    main()
