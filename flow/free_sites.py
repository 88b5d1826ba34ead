# ----------------------------------------------------------------------
# free_sites.py
# Empty placement sites of a placed block, for cells added after
# global placement
# ----------------------------------------------------------------------

import bisect
import collections
import sys


class FreeSites:
    """Rows with their occupied spans. Placed cells and placement
    blockages count as occupied, so that no placed cell moves and the
    hold buffer strips at the macro pins keep their room."""

    def __init__(self, block, skip=()):
        skip = set(skip)
        # Row boxes are built from origin and site count, because a
        # row's getBBox returns a Rect that the Python binding leaks on
        # every call.
        rows = collections.defaultdict(list)
        for row in block.getRows():
            x, y = row.getOrigin()
            site = row.getSite()
            rows[y].append({"row": row, "x": (x, x + row.getSiteCount() * row.getSpacing()),
                            "y": (y, y + site.getHeight()), "site": row.getSpacing(), "used": []})
        heights = sorted(rows)
        row_height = heights[1] - heights[0]
        obstacles = [inst.getBBox() for inst in block.getInsts()
                     if inst.isPlaced() and inst.getName() not in skip]
        obstacles += [blockage.getBBox() for blockage in block.getBlockages()]
        for other in obstacles:
            for y in heights[bisect.bisect_right(heights, other.yMin() - row_height):]:
                if y >= other.yMax():
                    break
                for record in rows[y]:
                    if other.xMin() < record["x"][1] and other.xMax() > record["x"][0]:
                        record["used"].append((other.xMin(), other.xMax()))
        self.rows = [record for y in heights for record in rows[y]]
        for record in self.rows:
            record["used"].sort()

    @staticmethod
    def _best_spot(record, width, target_x):
        left, right = record["x"]
        site = record["site"]
        best = None
        start = left
        for low, high in record["used"] + [(right, right)]:
            if low - start >= width:
                x = min(max(target_x - width / 2, start), low - width)
                x = left + int(x - left + site - 1) // site * site
                if x + width > low:
                    x -= site
                if x >= start and (best is None or
                                   abs(x + width / 2 - target_x) < abs(best + width / 2 - target_x)):
                    best = x
            start = max(start, high)
        return best

    def place(self, inst, target, caller):
        """Place inst in the free span nearest target (x, y), in DBU."""
        width = inst.getMaster().getWidth()
        best = None
        for record in sorted(self.rows, key=lambda item: abs(sum(item["y"]) / 2 - target[1])):
            distance_y = abs(sum(record["y"]) / 2 - target[1])
            if best is not None and distance_y >= best[0]:
                break
            x = self._best_spot(record, width, target[0])
            if x is None:
                continue
            distance = abs(x + width / 2 - target[0]) + distance_y
            if best is None or distance < best[0]:
                best = (distance, record, x)
        if best is None:
            sys.exit(f"{caller}: no free site for {inst.getName()}")
        _, record, x = best
        inst.setOrient(record["row"].getOrient())
        inst.setLocation(x, record["y"][0])
        inst.setPlacementStatus("PLACED")
        record["used"].append((x, x + width))
        record["used"].sort()


def split(points, count, rounds=20):
    """Centroids of a k-means split of points into count groups, and
    the group of each point."""
    points = sorted(points)
    centres = [points[(2 * index + 1) * len(points) // (2 * count)] for index in range(count)]
    nearest = []
    for _ in range(rounds):
        nearest = [min(range(count), key=lambda index: abs(centres[index][0] - x) + abs(centres[index][1] - y))
                   for x, y in points]
        groups = [[] for _ in centres]
        for point, index in zip(points, nearest):
            groups[index].append(point)
        centres = [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group))
                   if group else centres[index] for index, group in enumerate(groups)]
    return centres, dict(zip(points, nearest))
