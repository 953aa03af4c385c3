#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_plan.py : matched levels of the clk_core trees, from the insertion
#                 budget of the specification's clock structure section
# ------------------------------------------------------------------------------
#
# The clock stage (flow/cts.tcl) writes the core, the memories, the hard
# blockages, the level table and, for each regional tree, its root and its
# leaf drivers. This script places the tree's nodes level by level from the
# root: every node of level k+1 stands at one route length L(k) from its
# parent, within the level's tolerance, where route length counts the path
# round the memories on a 10 um grid (met3 and met4 are closed over them).
# A node's children are picked from the points at that length so that every
# leaf driver below the node lies within the reach of one of them, the
# reach being the sum of the lower levels' lengths and the tap's own reach.
# A leaf driver near the root is thus reached by a path that goes out and
# comes back, and every leaf driver passes the same levels and lengths. A
# tap takes at most tap_items leaf drivers; a driver that no tap reaches
# takes a tap of its own at the last level's place nearest to it.
#
# Output: a Tcl file that sets plan_nodes {tree id level parent x y},
# plan_items {tree item node} and plan_misses {tree level over x y}, and a
# report of each level's lengths.

import argparse
import collections
import json
import math
import sys

STEP = 10.0  # um, grid of the route lengths
JUMP = 60.0  # um, reach of a short level past the last free row


class Grid:
    def __init__(self, core, route_blocks, cell_blocks):
        self.x0, self.y0, self.x1, self.y1 = core
        self.nx = int((self.x1 - self.x0) // STEP) + 2
        self.ny = int((self.y1 - self.y0) // STEP) + 2
        size = self.nx * self.ny
        self.route = bytearray(size)
        self.cell = bytearray(size)
        for j in range(self.ny):
            for i in range(self.nx):
                x, y = self.xy(j * self.nx + i)
                if i in (0, self.nx - 1) or j in (0, self.ny - 1):
                    continue
                if not (self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1):
                    continue
                if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in route_blocks):
                    continue
                self.route[j * self.nx + i] = 1
                if x < self.x0 + 6 or x > self.x1 - 6 or y < self.y0 + 6 or y > self.y1 - 6:
                    continue
                if any(b[0] - 5 <= x <= b[2] + 5 and b[1] - 5 <= y <= b[3] + 5 for b in cell_blocks):
                    continue
                self.cell[j * self.nx + i] = 1
        # Short levels cannot cross a long channel, where no cell can stand:
        # they pass only grid points within JUMP of a free row.
        self.near = bytearray(size)
        frontier = [k for k in range(size) if self.cell[k]]
        for k in frontier:
            self.near[k] = 1
        for _ in range(int(JUMP / STEP)):
            following = []
            for k in frontier:
                for other in (k - 1, k + 1, k - self.nx, k + self.nx):
                    if self.route[other] and not self.near[other]:
                        self.near[other] = 1
                        following.append(other)
            frontier = following

    def xy(self, index):
        j, i = divmod(index, self.nx)
        return self.x0 + (i - 0.5) * STEP, self.y0 + (j - 0.5) * STEP

    def index(self, x, y):
        i = int((x - self.x0) // STEP) + 1
        j = int((y - self.y0) // STEP) + 1
        i = min(max(i, 1), self.nx - 2)
        j = min(max(j, 1), self.ny - 2)
        return j * self.nx + i

    def nearest(self, index, free):
        """Nearest grid point that is free in the given map, by route steps."""
        if free[index]:
            return index
        seen = {index}
        queue = collections.deque([index])
        while queue:
            node = queue.popleft()
            for other in (node - 1, node + 1, node - self.nx, node + self.nx):
                if 0 <= other < len(free) and other not in seen:
                    if free[other]:
                        return other
                    seen.add(other)
                    queue.append(other)
        raise SystemExit("no free grid point")

    def distances(self, index, limit, short=False, seeds=None):
        """Route steps from a grid point (or from seeds) to every point within
        limit steps; with short, only through points near a free row."""
        route = self.near if short else self.route
        if seeds is None:
            seeds = [self.nearest(index, route)]
        dist = {seed: 0 for seed in seeds}
        queue = collections.deque(seeds)
        nx = self.nx
        while queue:
            node = queue.popleft()
            d = dist[node] + 1
            if d > limit:
                continue
            for other in (node - 1, node + 1, node - nx, node + nx):
                if route[other] and other not in dist:
                    dist[other] = d
                    queue.append(other)
        return dist


def plan_tree(grid, tree, levels, tap_reach, tap_items, long_level, log):
    items = tree["items"]
    # A leaf driver counts from the nearest point that the short levels can
    # pass, since a tap's wire reaches it from there through a channel.
    item_cells = [grid.nearest(grid.index(x, y), grid.near) for x, y in items]
    nodes = []  # (id, level, parent, x, y)
    assignment = {}
    misses = []
    lengths = collections.defaultdict(list)
    root_cell = grid.nearest(grid.index(*tree["root"]), grid.route)
    nodes.append((0, 0, -1) + tuple(tree["root"]))
    stack = [(0, root_cell, list(range(len(items))), 0)]
    while stack:
        node_id, cell, members, level = stack.pop()
        if level == len(levels):
            for m in members:
                assignment[m] = node_id
            continue
        spec = levels[level]
        length = spec["length"]
        # The reach counted when children are picked keeps a share in hand
        # (reach_share), since lower nodes must also stand on free rows and
        # not in a channel; reach itself serves the report of misses.
        reach = (sum(l["length"] for l in levels[level + 1:]) + tap_reach) * spec.get("reach_share", 1.0)
        last = level == len(levels) - 1
        cap = tap_items if last else len(members)
        tolerance = spec["tolerance"]
        from_parent = grid.distances(cell, int((length + 4 * tolerance) / STEP) + 1)
        candidates = []
        while not candidates:
            candidates = [c for c, d in from_parent.items()
                          if grid.cell[c] and abs(d * STEP - length) <= tolerance]
            if not candidates:
                tolerance *= 1.5
                if tolerance > 4 * spec["tolerance"]:
                    raise SystemExit(f"{tree['name']}: no place for level {level + 1} near {grid.xy(cell)}")
        # One candidate for each square of a tenth of the length, so that a
        # narrow strip between memories keeps its own candidates
        bin_size = max(STEP, length / 10)
        binned = {}
        for c in sorted(candidates):
            x, y = grid.xy(c)
            binned.setdefault((int(x // bin_size), int(y // bin_size)), c)
        candidates = list(binned.values())
        member_cells = collections.defaultdict(list)
        for m in members:
            member_cells[item_cells[m]].append(m)
        # Leaf drivers count as reached from a child only along paths that
        # its lower levels can take: the long levels anywhere round the
        # memories, to a free place from which the short levels, which cannot
        # cross a long channel, reach the driver.
        long_below = [l for l in levels[level + 1:] if l["length"] >= long_level]
        short_reach = (sum(l["length"] for l in levels[level + 1:] if l["length"] < long_level) + tap_reach) \
            * spec.get("reach_share", 1.0)
        short_steps = int(short_reach / STEP) + 1
        long_steps = int(sum(l["length"] + l["tolerance"] for l in long_below) / STEP)
        cover = {}
        inside = {}
        for c in candidates:
            if long_below:
                around = grid.distances(c, long_steps)
                seeds = [k for k in around if grid.cell[k]]
                dist = grid.distances(None, short_steps, True, seeds)
            else:
                dist = grid.distances(c, short_steps, True)
            # A child's own children stand one level's length away from it,
            # so a leaf driver closer to it than that length less the reach
            # below cannot be reached by going out and back.
            direct = {}
            if not last:
                below = levels[level + 1]
                inner = below["length"] - below["tolerance"] \
                    - (sum(l["length"] for l in levels[level + 2:]) + tap_reach) * below.get("reach_share", 1.0)
                if inner > 0:
                    direct = grid.distances(c, int(inner / STEP))
            inside[c] = direct
            cover[c] = {m: dist[mc] for mc, ms in member_cells.items() if mc in dist and mc not in direct for m in ms}
        # Farthest first: each child is the candidate that reaches the
        # farthest leaf driver not yet reached, and of those the one that
        # reaches most; a driver that no candidate reaches is left to the
        # nearest child and reported.
        chosen = []
        picked = {}
        relaxed = False
        uncovered = set(members)
        order = sorted(members, key=lambda m: -from_parent.get(item_cells[m], 10 ** 6))
        while uncovered and len(chosen) < spec.get("fanout_max", spec["fanout"]):
            far = next(m for m in order if m in uncovered)
            best = None
            for c in candidates:
                if c in chosen or far not in cover[c]:
                    continue
                near = sorted((d, m) for m, d in cover[c].items() if m in uncovered)[:cap]
                if far not in [m for _, m in near]:
                    near = near[:-1] + [(cover[c][far], far)]
                key = (len(near), -sum(d for d, _ in near))
                if best is None or key > best[0]:
                    best = (key, c, [m for _, m in near])
            if best is None and not relaxed:
                # No candidate reaches it with the share in hand: the reach
                # is counted again in full, from any distance.
                relaxed = True
                full_steps = int((sum(l["length"] for l in levels[level + 1:] if l["length"] < long_level) + tap_reach) / STEP) + 1
                for c in candidates:
                    if long_below:
                        around = grid.distances(c, long_steps)
                        dist = grid.distances(None, full_steps, True, [k for k in around if grid.cell[k]])
                    else:
                        dist = grid.distances(c, full_steps, True)
                    for mc, ms in member_cells.items():
                        if mc in dist and mc not in inside[c]:
                            for m in ms:
                                cover[c].setdefault(m, dist[mc])
                continue
            if best is None:
                uncovered.discard(far)
                continue
            chosen.append(best[1])
            picked[best[1]] = best[2]
            uncovered -= set(best[2])
        if not chosen:
            # Leaf drivers given to this node beyond its reach: the child
            # nearest to the first of them along the routes.
            target = grid.distances(item_cells[members[0]], 10 ** 6)
            chosen.append(min(candidates, key=lambda c: target.get(c, 10 ** 6)))
            cover[chosen[0]] = {}
        groups = {c: [] for c in chosen}
        whole = {}
        if last:
            # A tap takes the leaf drivers it was picked for, so that none
            # drives more than tap_items.
            for c in chosen:
                groups[c] = list(picked.get(c, ()))
        taken = {m for c in chosen for m in groups[c]}
        for m in members:
            if m in taken:
                continue
            options = [] if last else [(cover[c][m], c) for c in chosen if m in cover[c]]
            if options:
                groups[min(options)[1]].append(m)
            elif last:
                # A tap of its own, or room on a tap, at the place of the
                # level nearest to the driver along the routes
                target = grid.distances(item_cells[m], 10 ** 6)
                for c in sorted(candidates, key=lambda c: target.get(c, 10 ** 6)):
                    if c not in groups:
                        groups[c] = []
                        chosen.append(c)
                    if len(groups[c]) < cap:
                        groups[c].append(m)
                        if target.get(c, 10 ** 6) * STEP > tap_reach:
                            misses.append((level + 1, target.get(c, 10 ** 6) * STEP - tap_reach, items[m]))
                        break
            else:
                for c in chosen:
                    if c not in whole:
                        whole[c] = grid.distances(c, 10 ** 6)
                far = [(c, whole[c].get(item_cells[m], 10 ** 6)) for c in chosen]
                c, d = min(far, key=lambda e: e[1])
                misses.append((level + 1, d * STEP - reach, items[m]))
                groups[c].append(m)
        for c in chosen:
            if not groups[c]:
                continue
            child = len(nodes)
            x, y = grid.xy(c)
            nodes.append((child, level + 1, node_id, x, y))
            lengths[level + 1].append(from_parent[c] * STEP)
            stack.append((child, c, groups[c], level + 1))
    for level in sorted(lengths):
        values = lengths[level]
        log.write(f"{tree['name']:10s} level {level}: {len(values):4d} nodes, route length "
                  f"{min(values):6.0f} to {max(values):6.0f} um (aim {levels[level - 1]['length']})\n")
    if misses:
        by_level = collections.Counter(m[0] for m in misses)
        log.write(f"{tree['name']:10s} {len(misses)} leaf drivers beyond reach, by up to {max(m[1] for m in misses):.0f} um, "
                  f"by level {dict(sorted(by_level.items()))}\n")
    return nodes, assignment, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    data = json.load(open(args.input))
    grid = Grid(data["core"], data["route_blocks"], data["cell_blocks"])
    log = sys.stdout
    with open(args.out, "w") as out:
        out.write("# generated by flow/clock_plan.py from the clock stage's leaf drivers, do not edit\n")
        node_lines = []
        item_lines = []
        miss_lines = []
        for tree in data["trees"]:
            if not tree["items"]:
                continue
            nodes, assignment, misses = plan_tree(grid, tree, data["levels"], data["tap_reach"], data["tap_items"],
                                           data["long_level"], log)
            for node_id, level, parent, x, y in nodes:
                node_lines.append(f"  {{{tree['name']} {node_id} {level} {parent} {x:.2f} {y:.2f}}}")
            for item, node in sorted(assignment.items()):
                item_lines.append(f"  {{{tree['name']} {item} {node}}}")
            for level, over, (x, y) in misses:
                miss_lines.append(f"  {{{tree['name']} {level} {over:.0f} {x:.2f} {y:.2f}}}")
        out.write("set plan_nodes {\n" + "\n".join(node_lines) + "\n}\n")
        out.write("set plan_items {\n" + "\n".join(item_lines) + "\n}\n")
        out.write("set plan_misses {\n" + "\n".join(miss_lines) + "\n}\n")


if __name__ == "__main__":
    main()
