#!/usr/bin/env python3
"""Spare group places"""

import argparse
import collections
import itertools

import numpy
import scipy.optimize
import scipy.sparse


def read_cells(path):
    with open(path) as handle:
        return [tuple(float(value) for value in line.split()) for line in handle if line.strip()]


def diamond(radius):
    span = numpy.arange(-radius, radius + 1)
    return (numpy.abs(span)[:, None] + numpy.abs(span)[None, :]) <= radius


def nearest_occupied(occupied):
    """Nearest occupied bin of every bin, by a breadth-first walk."""
    nearest = numpy.full(occupied.shape + (2,), -1, dtype=int)
    queue = collections.deque()
    for x, y in zip(*numpy.nonzero(occupied)):
        nearest[x, y] = (x, y)
        queue.append((x, y))
    while queue:
        x, y = queue.popleft()
        for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            nx, ny = x + dx, y + dy
            if 0 <= nx < occupied.shape[0] and 0 <= ny < occupied.shape[1] and nearest[nx, ny, 0] < 0:
                nearest[nx, ny] = nearest[x, y]
                queue.append((nx, ny))
    return nearest


class Cover:
    def __init__(self, cells, blocked, core, bin_size, reach):
        self.core = core
        self.bin = bin_size
        self.shape = (int((core[2] - core[0]) / bin_size) + 1, int((core[3] - core[1]) / bin_size) + 1)

        # Every bin of the rows that a cell may take
        # A bin at the core's edge that holds a cell or a pin is taken even
        # if its centre lies outside the core. Cells that global placement
        # left in a blockage are moved out later and are not counted.
        xs = core[0] + (numpy.arange(self.shape[0]) + 0.5) * bin_size
        ys = core[1] + (numpy.arange(self.shape[1]) + 0.5) * bin_size
        inside = (xs[:, None] < core[2]) & (ys[None, :] < core[3])
        for x, y in cells:
            inside[self.index(x, y)] = True
        blocked_bins = numpy.zeros(self.shape, dtype=bool)
        for x0, y0, x1, y1 in blocked:
            blocked_bins |= ((xs[:, None] > x0) & (xs[:, None] < x1)) & ((ys[None, :] > y0) & (ys[None, :] < y1))
        self.occupied = inside & ~blocked_bins
        # a cell and a spare each lie within half a bin of their bins' centres
        self.radius = int((reach - bin_size) // bin_size)
        self.mask = diamond(self.radius)
        self.nearest = nearest_occupied(self.occupied)

    def index(self, x, y):
        bx = min(max(int((x - self.core[0]) / self.bin), 0), self.shape[0] - 1)
        by = min(max(int((y - self.core[1]) / self.bin), 0), self.shape[1] - 1)
        return bx, by

    def centre(self, bins):
        return (self.core[0] + (bins[0] + 0.5) * self.bin, self.core[1] + (bins[1] + 0.5) * self.bin)

    def covered(self, centres):
        grid = numpy.zeros((self.shape[0] + 2 * self.radius, self.shape[1] + 2 * self.radius), dtype=bool)
        size = 2 * self.radius + 1
        for bx, by in centres:
            grid[bx:bx + size, by:by + size] |= self.mask
        return grid[self.radius:self.radius + self.shape[0], self.radius:self.radius + self.shape[1]]

    def complete(self, centres):
        return not numpy.any(self.occupied & ~self.covered(centres))

    def lattice(self, pitch, row_pitch, x_offset, y_offset):
        """Rows of points, each row shifted half a pitch from the last, moved onto placed cells."""
        width = self.core[2] - self.core[0]
        height = self.core[3] - self.core[1]
        centres = set()
        row = 0
        y = y_offset
        while y <= height:
            x = x_offset + (pitch / 2 if row % 2 else 0) - pitch
            while x <= width + pitch:
                if 0 <= x <= width:
                    bx, by = self.index(self.core[0] + x, self.core[1] + y)
                    centres.add(tuple(self.nearest[bx, by]))
                x += pitch
            y += row_pitch
            row += 1
        return sorted(centres)

    def prune(self, centres):
        """Drop points whose bins other points cover, fewest covered bins first."""
        kept = list(centres)
        size = 2 * self.radius + 1
        counts = numpy.zeros((self.shape[0] + 2 * self.radius, self.shape[1] + 2 * self.radius), dtype=int)
        for bx, by in kept:
            counts[bx:bx + size, by:by + size] += self.mask
        padded = numpy.zeros_like(counts, dtype=bool)
        padded[self.radius:self.radius + self.shape[0], self.radius:self.radius + self.shape[1]] = self.occupied
        def own(point):
            bx, by = point
            window = counts[bx:bx + size, by:by + size]
            return int(numpy.sum(self.mask & padded[bx:bx + size, by:by + size] & (window == 1)))
        changed = True
        while changed:
            changed = False
            for point in sorted(kept, key=lambda p: numpy.sum(self.mask & padded[p[0]:p[0] + size, p[1]:p[1] + size])):
                if own(point) == 0:
                    kept.remove(point)
                    bx, by = point
                    counts[bx:bx + size, by:by + size] -= self.mask
                    changed = True
        return kept

    def fill(self, centres):
        """Add points for bins left uncovered, most newly covered bins first."""
        centres = list(centres)
        while True:
            left = self.occupied & ~self.covered(centres)
            if not numpy.any(left):
                return centres
            best = None
            for bx, by in zip(*numpy.nonzero(left)):
                gain = numpy.sum(left & self.covered([(bx, by)]))
                if best is None or gain > best[0]:
                    best = (gain, (bx, by))
            centres.append(best[1])

    def solve(self, reach, avoid=(), gap=0.10, seconds=1800, step=3):
        """Fewest places that cover every free bin, as a set cover.

        The search stops within a fixed gap of the fewest places, not after a
        time, so that every run gives the same places."""
        candidates = [(bx, by) for bx, by in zip(*numpy.nonzero(self.occupied)) if bx % step == 0 and by % step == 0]
        elements = {point: index for index, point in enumerate(zip(*numpy.nonzero(self.occupied)))}
        rows = []
        columns = []
        offsets = [(dx, dy) for dx in range(-self.radius, self.radius + 1)
                   for dy in range(-self.radius, self.radius + 1) if abs(dx) + abs(dy) <= self.radius]
        for column, (bx, by) in enumerate(candidates):
            for dx, dy in offsets:
                row = elements.get((bx + dx, by + dy))
                if row is not None:
                    rows.append(row)
                    columns.append(column)
        matrix = scipy.sparse.csr_matrix((numpy.ones(len(rows)), (rows, columns)),
                                         shape=(len(elements), len(candidates)))
        if numpy.any(numpy.asarray(matrix.sum(axis=1)).ravel() == 0):
            raise SystemExit("spares: a free bin has no place within reach")

        # A place near a group of the other kind costs a little more
        cost = numpy.ones(len(candidates))
        for column, (bx, by) in enumerate(candidates):
            if any(abs(bx - ax) + abs(by - ay) < 8 for ax, ay in avoid):
                cost[column] += 0.01
        result = scipy.optimize.milp(cost, constraints=scipy.optimize.LinearConstraint(matrix, lb=1, ub=numpy.inf),
                                     integrality=numpy.ones(len(candidates)), bounds=scipy.optimize.Bounds(0, 1),
                                     options={"mip_rel_gap": gap, "time_limit": seconds})
        if result.status != 0:
            raise SystemExit(f"spares: no cover within {100 * gap:.0f}% of the fewest places ({result.message})")
        chosen = [candidates[column] for column in numpy.nonzero(result.x > 0.5)[0]]
        return result.message, chosen

    def search(self, reach, avoid=()):
        """Best lattice over pitches and offsets near the diamond packing."""
        scored = []
        for pitch in range(2 * reach - 120, 2 * reach + 41, 10):
            for row_pitch in range(reach - 80, reach + 41, 10):
                for x_step, y_step in itertools.product(range(8), range(6)):
                    centres = self.lattice(pitch, row_pitch, pitch * x_step / 8, row_pitch * y_step / 6)
                    if self.complete(centres):
                        scored.append((len(centres), pitch, row_pitch, x_step, y_step, centres))
        if not scored:
            raise SystemExit("spares: no lattice covers the placed cells")
        scored.sort(key=lambda item: item[:5])
        best = None
        for item in scored[:48]:
            kept = self.prune(item[5])
            spread = sum(min((abs(a[0] - b[0]) + abs(a[1] - b[1]) for b in avoid), default=0) for a in kept) / len(kept)
            key = (len(kept), -spread)
            if best is None or key < best[0]:
                best = (key, item[1:5], kept)
        return best[1], best[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("blocked")
    parser.add_argument("places")
    parser.add_argument("--core", nargs=4, type=float, required=True)
    parser.add_argument("--reach", type=int, required=True)
    parser.add_argument("--bin", type=float, default=10.0)
    args = parser.parse_args()

    cells = read_cells(args.cells)
    blocked = read_cells(args.blocked)
    cover = Cover(cells, blocked, args.core, args.bin, args.reach)
    print(f"spares: {len(cells)} cells and pins, {len(blocked)} macros and blockages, "
          f"{int(cover.occupied.sum())} free bins of {args.bin} um, reach {args.reach} um")

    # Cover the cells once for each kind of group
    places = []
    avoid = []
    for kind in ("register", "gate"):
        message, centres = cover.solve(args.reach, avoid)
        if not cover.complete(centres):
            raise SystemExit(f"spares: {kind} groups leave cells uncovered")
        print(f"spares: {len(centres)} {kind} groups ({message})")
        avoid = centres
        places.extend((kind, *cover.centre(point)) for point in centres)

    with open(args.places, "w") as handle:
        for kind, x, y in sorted(places, key=lambda place: (round(place[2], 1), place[1])):
            handle.write(f"{kind} {x:.2f} {y:.2f}\n")


if __name__ == "__main__":
    main()
