#!/usr/bin/env python3
"""Scan order inside clock branches, for the scan stitching step.

Reads lines 'name x y branch' (database units) and writes the flop names in chain order. The order starts
at the flop nearest the core's lower left corner. Each branch is ordered by nearest neighbour from where
the order stands, and the path is then shortened by 2-opt and Or-opt moves with its first flop fixed. The
next branch is the one that holds the flop nearest the last one placed, so the order crosses between
branches once per branch. Distances are Manhattan between flop origins. Ties go to the earlier line, so
the order depends only on the input.

usage: scan_order.py IN OUT
"""
import sys

NEIGHBOURS = 10


def dist(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def neighbour_lists(points, count):
    """The COUNT nearest points of each point, by a grid of buckets."""
    n = len(points)
    if n <= 1:
        return [[] for _ in points]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    span = max(max(xs) - min(xs), max(ys) - min(ys), 1)
    cells = max(1, int((n / 4) ** 0.5))
    size = span / cells + 1
    x0, y0 = min(xs), min(ys)
    grid = {}
    for i, p in enumerate(points):
        grid.setdefault((int((p[0] - x0) / size), int((p[1] - y0) / size)), []).append(i)
    lists = []
    want = min(count, n - 1)
    for i, p in enumerate(points):
        cx, cy = int((p[0] - x0) / size), int((p[1] - y0) / size)
        found = []
        ring = 0
        while True:
            for gx in range(cx - ring, cx + ring + 1):
                for gy in range(cy - ring, cy + ring + 1):
                    if max(abs(gx - cx), abs(gy - cy)) != ring:
                        continue
                    for j in grid.get((gx, gy), ()):
                        if j != i:
                            found.append((dist(p, points[j]), j))
            # Every point beyond this ring is at least ring * size away.
            if len(found) >= want:
                found.sort()
                if found[want - 1][0] <= ring * size:
                    break
            if ring > cells + 1:
                found.sort()
                break
            ring += 1
        lists.append([j for _, j in found[:want]])
    return lists


def nearest_path(points, start):
    """Nearest-neighbour path over POINTS from the point nearest START."""
    left = set(range(len(points)))
    path = []
    here = start
    while left:
        best = min(left, key=lambda j: (dist(here, points[j]), j))
        left.remove(best)
        path.append(best)
        here = points[best]
    return path


def length(points, path):
    return sum(dist(points[path[k]], points[path[k + 1]]) for k in range(len(path) - 1))


def improve(points, path):
    """2-opt and Or-opt on an open path whose first point stays first."""
    n = len(path)
    if n < 4:
        return path
    near = neighbour_lists(points, NEIGHBOURS)
    d = lambda a, b: dist(points[a], points[b])
    changed = True
    while changed:
        changed = False
        # 2-opt: reverse path[i+1..j], for j at a neighbour of path[i].
        pos = [0] * n
        for k, v in enumerate(path):
            pos[v] = k
        i = 0
        while i < n - 1:
            a, b = path[i], path[i + 1]
            moved = False
            for c in near[a]:
                j = pos[c]
                if j <= i + 1:
                    continue
                gain = d(a, b) - d(a, c)
                if j + 1 < n:
                    e = path[j + 1]
                    gain += d(c, e) - d(b, e)
                if gain > 0:
                    path[i + 1:j + 1] = path[i + 1:j + 1][::-1]
                    for k in range(i + 1, j + 1):
                        pos[path[k]] = k
                    changed = moved = True
                    break
            if not moved:
                i += 1
        # Or-opt: move a run of 1 to 3 points, either way round, between a neighbour and its successor.
        for run in (1, 2, 3):
            pos = [0] * n
            for k, v in enumerate(path):
                pos[v] = k
            i = 1
            while i + run - 1 < n:
                first, last = path[i], path[i + run - 1]
                before = path[i - 1]
                after = path[i + run] if i + run < n else None
                removed = d(before, first) + (d(last, after) - d(before, after) if after is not None else 0)
                best = None
                for end, other in ((first, last), (last, first)):
                    for c in near[end]:
                        k = pos[c]
                        if i - 1 <= k < i + run:
                            continue
                        nxt = path[k + 1] if k + 1 < n else None
                        if nxt is not None and i <= pos[nxt] < i + run:
                            continue
                        # Insert between c and its successor, with END next to c.
                        added = d(c, end) + (d(other, nxt) - d(c, nxt) if nxt is not None else 0)
                        if removed - added > 0 and (best is None or removed - added > best[0]):
                            best = (removed - added, k, end == last)
                if best is None:
                    i += 1
                    continue
                _, k, flip = best
                segment = path[i:i + run]
                if flip:
                    segment.reverse()
                rest = path[:i] + path[i + run:]
                c = path[k]
                at = rest.index(c) + 1
                path[:] = rest[:at] + segment + rest[at:]
                for m, v in enumerate(path):
                    pos[v] = m
                changed = True
    return path


def main():
    rows = []
    with open(sys.argv[1]) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                raise SystemExit(f"scan_order: bad line: {line.strip()}")
            rows.append((fields[0], int(fields[1]), int(fields[2]), fields[3]))
    if not rows:
        raise SystemExit("scan_order: no flops")
    branches = {}
    for index, row in enumerate(rows):
        branches.setdefault(row[3], []).append(index)
    start = min(range(len(rows)), key=lambda k: (rows[k][1] + rows[k][2], k))
    here = (rows[start][1], rows[start][2])
    branch = rows[start][3]
    order = []
    nearest_total = 0
    left = [b for b in branches if b != branch]
    while True:
        members = branches[branch]
        points = [(rows[k][1], rows[k][2]) for k in members]
        # The entry hop counts the distance from where the order stands; the path starts at the nearest flop.
        path = nearest_path(points, here)
        nearest_total += length(points, path)
        path = improve(points, path)
        order.extend(members[k] for k in path)
        here = points[path[-1]]
        if not left:
            break
        branch = min(left, key=lambda b: (min(dist(here, (rows[k][1], rows[k][2])) for k in branches[b]), left.index(b)))
        left.remove(branch)
    if len(order) != len(rows) or len(set(order)) != len(rows):
        raise SystemExit("scan_order: the order lost or repeated a flop")
    improved = sum(dist((rows[order[k]][1], rows[order[k]][2]), (rows[order[k + 1]][1], rows[order[k + 1]][2]))
                   for k in range(len(order) - 1) if rows[order[k]][3] == rows[order[k + 1]][3])
    print(f"scan_order: {len(rows)} flops in {len(branches)} branches; inside branches {nearest_total} by nearest"
          f" neighbour, {improved} after 2-opt and Or-opt (database units)")
    with open(sys.argv[2], "w") as sink:
        for k in order:
            sink.write(rows[k][0] + "\n")


if __name__ == "__main__":
    main()
