#!/usr/bin/env python3
# =============================================================================
# scan_order.py : scan chain order from flop locations
# =============================================================================

import sys


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def split(points, count):
    """Cut points into count groups of near-equal size by recursive bisection."""
    if count == 1:
        return [points]
    xs = [p[1] for p in points]
    ys = [p[2] for p in points]
    axis = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
    ordered = sorted(points, key=lambda p: (p[axis], p[3 - axis]))
    low = count // 2
    cut = round(len(ordered) * low / count)
    return split(ordered[:cut], low) + split(ordered[cut:], count - low)


def neighbours(coords, k):
    """k nearest points of each point, by Manhattan distance, from a bucket grid."""
    n = len(coords)
    xs = [c[0] for c in coords]
    ys = [c[1] for c in coords]
    span = max(max(xs) - min(xs), max(ys) - min(ys), 1.0)
    cell = max(span / max(int((n / 4) ** 0.5), 1), 1.0)
    x0, y0 = min(xs), min(ys)
    grid = {}
    for index, (x, y) in enumerate(coords):
        grid.setdefault((int((x - x0) // cell), int((y - y0) // cell)), []).append(index)
    result = []
    for index, (x, y) in enumerate(coords):
        gx, gy = int((x - x0) // cell), int((y - y0) // cell)
        found = []
        ring = 0
        while True:
            for i in range(gx - ring, gx + ring + 1):
                for j in range(gy - ring, gy + ring + 1):
                    if max(abs(i - gx), abs(j - gy)) != ring:
                        continue
                    for other in grid.get((i, j), ()):
                        if other != index:
                            found.append((distance(coords[index], coords[other]), other))
            # Every point closer than ring * cell has been seen.
            if len(found) >= k:
                found.sort()
                if found[k - 1][0] <= ring * cell or len(found) >= n - 1:
                    break
            elif len(found) >= n - 1:
                break
            ring += 1
        found.sort()
        result.append([other for _, other in found[:k]])
    return result


def hilbert_key(x, y, order=16):
    key = 0
    side = 1 << order
    s = side >> 1
    while s:
        rx = 1 if x & s else 0
        ry = 1 if y & s else 0
        key += s * s * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x = side - 1 - x
                y = side - 1 - y
            x, y = y, x
        s >>= 1
    return key


def open_path(coords, k=10):
    """Open path through every point: Hilbert start, then 2-opt and Or-opt on
    neighbour lists. A free node at zero distance from every point closes the tour, so
    that cutting it there leaves a path with free ends."""
    n = len(coords)
    if n <= 2:
        return list(range(n))
    xs = [c[0] for c in coords]
    ys = [c[1] for c in coords]
    scale = 65535.0 / max(max(xs) - min(xs), max(ys) - min(ys), 1.0)
    start = sorted(range(n), key=lambda i: hilbert_key(int((coords[i][0] - min(xs)) * scale),
                                                       int((coords[i][1] - min(ys)) * scale)))
    free = n
    tour = start + [free]
    size = n + 1
    pos = [0] * size
    for index, node in enumerate(tour):
        pos[node] = index

    def d(a, b):
        if a == free or b == free:
            return 0.0
        return distance(coords[a], coords[b])

    def reverse(i, j):
        inner = (j - i) % size + 1
        if 2 * inner > size:
            i, j = (j + 1) % size, (i - 1) % size
            inner = size - inner
        for _ in range(inner // 2):
            a, b = tour[i], tour[j]
            tour[i], pos[b] = b, i
            tour[j], pos[a] = a, j
            i = (i + 1) % size
            j = (j - 1) % size

    def raw_reverse(i, j):
        for _ in range(((j - i) % size + 1) // 2):
            a, b = tour[i], tour[j]
            tour[i], pos[b] = b, i
            tour[j], pos[a] = a, j
            i = (i + 1) % size
            j = (j - 1) % size

    lists = neighbours(coords, min(k, n - 1))
    lists = [[free] + near for near in lists]

    def two_opt():
        moves = 0
        active = list(range(n))
        queued = [True] * n
        while active:
            a = active.pop()
            queued[a] = False
            improved = False
            for direction in (1, -1):
                b = tour[(pos[a] + direction) % size]
                ab = d(a, b)
                for c in lists[a]:
                    ac = d(a, c)
                    if ac >= ab:
                        break
                    e = tour[(pos[c] + direction) % size]
                    if c == b or e == a:
                        continue
                    delta = ac + d(b, e) - ab - d(c, e)
                    if delta < -1e-6:
                        if direction == 1:
                            reverse(pos[b], pos[c])
                        else:
                            reverse(pos[c], pos[b])
                        for node in (a, b, c, e):
                            if node != free and not queued[node]:
                                queued[node] = True
                                active.append(node)
                        improved = True
                        moves += 1
                        break
                if improved:
                    break
        return moves

    # Or-opt: a run of one to three points moves between two others.
    def or_opt():
        moves = 0
        for length in (1, 2, 3):
            for a in range(n):
                i = pos[a]
                j = (i + length - 1) % size
                segment = [tour[(i + step) % size] for step in range(length)]
                if free in segment:
                    continue
                last = tour[j]
                before = tour[(i - 1) % size]
                after = tour[(j + 1) % size]
                gain = d(before, a) + d(last, after) - d(before, after)
                if gain <= 1e-6:
                    continue
                best = None
                for c in set(lists[a] + lists[last]):
                    if c in segment or c == before:
                        continue
                    e = tour[(pos[c] + 1) % size]
                    if e in segment:
                        continue
                    forward = d(c, a) + d(last, e) - d(c, e)
                    backward = d(c, last) + d(a, e) - d(c, e)
                    cost, keep = min((forward, True), (backward, False))
                    if cost - gain < -1e-6 and (best is None or cost < best[0]):
                        best = (cost, c, keep)
                if best is None:
                    continue
                _, c, keep = best
                k = pos[c]
                m = (k - j) % size
                raw_reverse(i, k)
                raw_reverse(i, (i + m - 1) % size)
                if keep:
                    raw_reverse((i + m) % size, k)
                moves += 1
        return moves

    for _ in range(20):
        if two_opt() + or_opt() == 0:
            break
    cut = pos[free]
    return tour[cut + 1:] + tour[:cut]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_order.py FLOPS ORDER")
    # Input lines: "chains COUNT" opens a domain, then "NAME X Y" per flop.
    domains = []
    with open(sys.argv[1]) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chains":
                domains.append((int(fields[1]), []))
            else:
                domains[-1][1].append((fields[0], float(fields[1]), float(fields[2])))
    with open(sys.argv[2], "w") as target:
        for count, flops in domains:
            for group in split(flops, count):
                path = open_path([(p[1], p[2]) for p in group])
                target.write("chain " + " ".join(group[i][0] for i in path) + "\n")


if __name__ == "__main__":
    main()
