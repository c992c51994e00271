"""view_vs_flat.py : hold on the partitions' views against flat hold, at
every top endpoint fed from a partition

usage: view_vs_flat.py VIEW_DUMP FLAT_DUMP [INSTANCE ...]

Each dump is written by flow/check/flat_timing.sh --dump, the view's with
--view-lib: one line per hold endpoint within 0.3 ns, 'endpoint slack
startpoint'. For each endpoint outside the partition instances whose flat
path starts inside one, the view's slack must not exceed the flat slack: a
view that reads hold better than the flat netlists lets the top's repair
stop short. An endpoint in the flat dump but not the view's reads 0.3 ns or
more on the view, and fails. Exits 1 on any such endpoint, on an unparsed
line, or when no endpoint is compared.
"""
import statistics
import sys


def read(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"VIEW FAIL: {path}:{number} unparsed: {line.strip()}")
        slacks[fields[0]] = (float(fields[1]), fields[2])
    return slacks


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    view, flat = read(sys.argv[1]), read(sys.argv[2])
    instances = tuple(name + '/' for name in (sys.argv[3:] or
                      ['u_tracker0', 'u_tracker1', 'u_tracker2', 'u_tracker3']))
    rows = []
    for endpoint, (flat_slack, start) in flat.items():
        if endpoint.startswith(instances) or not start.startswith(instances):
            continue
        view_slack = view[endpoint][0] if endpoint in view else None
        rows.append((flat_slack, view_slack, endpoint, start))
    if not rows:
        sys.exit("VIEW FAIL: no top endpoint fed from a partition in the flat dump")
    optimistic = [row for row in rows if row[1] is None or row[1] > row[0]]
    diffs = [row[1] - row[0] for row in rows if row[1] is not None]
    print(f"VIEW {len(rows)} top endpoints fed from a partition within 0.3 ns of flat hold; "
          f"view minus flat slack max {max(diffs, default=0):+.4f} median {statistics.median(diffs) if diffs else 0:+.4f} "
          f"min {min(diffs, default=0):+.4f} ns")
    def shown(slack):
        return 'not within 0.3 ns' if slack is None else f"{slack:+.4f}"
    for flat_slack, view_slack, endpoint, start in sorted(rows)[:3]:
        print(f"VIEW worst flat {flat_slack:+.4f}, view {shown(view_slack)}: {endpoint} from {start}")
    for flat_slack, view_slack, endpoint, start in optimistic:
        print(f"VIEW OPTIMISTIC flat {flat_slack:+.4f}, view {shown(view_slack)}: {endpoint} from {start}")
    if optimistic:
        sys.exit(f"VIEW FAIL: {len(optimistic)} endpoints read hold better on the view than flat")
    print("VIEW PASS: no top endpoint fed from a partition reads hold better on the view than flat")


if __name__ == '__main__':
    main()
