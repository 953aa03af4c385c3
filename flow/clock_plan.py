# ------------------------------------------------------------------------------
# clock_plan.py : matched clk_core distribution from the split to its taps
# ------------------------------------------------------------------------------

import math
import sys
from collections import deque

GRID = 10.0


# ------------------------------------------------------------------------------
# Input
# ------------------------------------------------------------------------------

def read_input(path):
    data = {"macro": [], "blockage": [], "driver": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "driver":
                data["driver"].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
            elif key in ("macro", "blockage"):
                data[key].append(tuple(float(value) for value in fields[1:5]))
            else:
                data[key] = [float(value) for value in fields[1:]]
    return data


# ------------------------------------------------------------------------------
# Grid of the core
# ------------------------------------------------------------------------------

class Grid:
    def __init__(self, core, macros, blockages):
        self.x0, self.y0, x1, y1 = core
        self.columns = int((x1 - self.x0) // GRID)
        self.rows = int((y1 - self.y0) // GRID)
        size = self.columns * self.rows
        self.routable = bytearray(size)
        self.free = bytearray(size)
        for index in range(size):
            x, y = self.point(index)
            inside = lambda box, margin: box[0] - margin < x < box[2] + margin and box[1] - margin < y < box[3] + margin
            self.routable[index] = not any(inside(box, 0.0) for box in macros)
            self.free[index] = (
                self.routable[index]
                and x > self.x0 + 5 and x < x1 - 5 and y > self.y0 + 5 and y < y1 - 5
                and not any(inside(box, 5.0) for box in blockages)
            )

    def point(self, index):
        return (self.x0 + (index % self.columns + 0.5) * GRID, self.y0 + (index // self.columns + 0.5) * GRID)

    def index(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.x0) // GRID)))
        row = min(self.rows - 1, max(0, int((y - self.y0) // GRID)))
        return row * self.columns + column

    def distances(self, start):
        """Rectilinear route length from a cell to every cell, round the memories."""
        far = 1 << 30
        field = [far] * (self.columns * self.rows)
        field[start] = 0
        queue = deque([start])
        columns = self.columns
        routable = self.routable
        while queue:
            index = queue.popleft()
            step = field[index] + 1
            column = index % columns
            for neighbour in (index - columns, index + columns,
                              index - 1 if column > 0 else -1,
                              index + 1 if column < columns - 1 else -1):
                if 0 <= neighbour < len(field) and field[neighbour] == far and routable[neighbour]:
                    field[neighbour] = step
                    queue.append(neighbour)
        return field

    def nearest(self, x, y, mask):
        start = self.index(x, y)
        if mask[start]:
            return start
        best = None
        for index in range(len(mask)):
            if mask[index]:
                px, py = self.point(index)
                distance = abs(px - x) + abs(py - y)
                if best is None or distance < best[0]:
                    best = (distance, index)
        return best[1]


# ------------------------------------------------------------------------------
# Pattern over the middle band
# ------------------------------------------------------------------------------

def span(points):
    xs = [point[2] for point in points]
    ys = [point[3] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def halves(points):
    """Halves along the wider side of the points' box."""
    xs = [point[2] for point in points]
    ys = [point[3] for point in points]
    axis = 2 if max(xs) - min(xs) >= max(ys) - min(ys) else 3
    ordered = sorted(points, key=lambda point: point[axis])
    return [ordered[:len(ordered) // 2], ordered[len(ordered) // 2:]]


def centroid(points):
    return (sum(point[2] for point in points) / len(points), sum(point[3] for point in points) / len(points))


def band_of(data):
    """The middle band: between the memories south of the split and those
    north of it, across the whole core."""
    split_x, split_y = data["split"]
    south = max(box[3] for box in data["macro"] if box[3] <= split_y)
    north = min(box[1] for box in data["macro"] if box[1] >= split_y)
    return south, north


def plan(data):
    grid = Grid(data["core"], data["macro"], data["blockage"])
    x0, y0, x1, y1 = data["core"]
    south, north = band_of(data)
    width = x1 - x0
    height = north - south

    # An H-tree in the band: three levels across the core's width, then one
    # down the band, one across and one down again, which leaves 64 taps in
    # eight columns by four rows of the band. Every point lies in the band,
    # which holds no memory and no blockage, so each level's wires are equal
    # by construction.
    steps = [(width / 4, 0), (width / 8, 0), (width / 16, 0), (0, height / 4), (width / 32, 0), (0, height / 8)]
    cells = [(data["split"][0], data["split"][1], None)]
    levels = []
    for dx, dy in steps:
        children = []
        for index, (x, y, parent) in enumerate(cells):
            for sign in (-1, 1):
                cx, cy = x + sign * dx, y + sign * dy
                if not grid.free[grid.index(cx, cy)]:
                    raise SystemExit(f"pattern point ({cx:.1f}, {cy:.1f}) is not free")
                children.append((cx, cy, index))
        levels.append(children)
        cells = children
    lengths = [dx + dy for dx, dy in steps]

    # Leaf drivers go to the tap nearest along the routes. Those beyond a
    # tap's reach, in the strips west and east of the band and in the read
    # data strips past the memories, are grouped, and each group gets a tap
    # of its own beside it. The tap's parent stands beside it too and is fed
    # over the long wire from the level-4 cell above the nearest tap of the
    # pattern, so the group sees the same cells as the rest.
    fields = [grid.distances(grid.index(x, y)) for x, y, parent in cells]
    groups = [[] for cell in cells]
    outside = []
    for driver in data["driver"]:
        place = grid.index(driver[2], driver[3])
        nearest = min(range(len(fields)), key=lambda tap: fields[tap][place])
        if fields[nearest][place] * GRID > data["tap_reach"][0]:
            outside.append(driver)
        else:
            groups[nearest].append(driver)
    for index, group in enumerate(groups):
        group.sort(key=lambda driver: fields[index][grid.index(driver[2], driver[3])])
        outside.extend(group[int(data["tap_size"][0]):])
        del group[int(data["tap_size"][0]):]
    pending = [outside] if outside else []
    while pending:
        group = pending.pop()
        if len(group) > 1 and (span(group) > data["group_span"][0] or len(group) > data["tap_size"][0]):
            pending.extend(halves(group))
            continue
        x, y = centroid(group)
        place = grid.nearest(x, y, grid.free)
        nearest = min(range(len(fields)), key=lambda tap: fields[tap][place])
        grandparent = levels[-2][cells[nearest][2]][2]
        levels[-2].append((*grid.point(place), grandparent))
        levels[-1].append((*grid.point(place), len(levels[-2]) - 1))
        groups.append(group)
    return levels, lengths, groups


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def write_plan(path, levels, lengths, groups):
    # Level 1 is fed from the regional root beside the gate at the split; each
    # cell names its parent by index in the level above, and the last level's
    # cells are the taps.
    with open(path, "w") as handle:
        for number, length in enumerate(lengths, start=1):
            handle.write(f"length {number} {length:.0f}\n")
        for number, level in enumerate(levels, start=1):
            for index, (x, y, parent) in enumerate(level):
                handle.write(f"node {number} {index} {x:.1f} {y:.1f} {'-' if number == 1 else parent}\n")
        for index, group in enumerate(groups):
            for driver in group:
                handle.write(f"tap {len(levels)} {index} {driver[0]}\n")


def main():
    data = read_input(sys.argv[1])
    write_plan(sys.argv[2], *plan(data))


if __name__ == "__main__":
    main()
