import math
import random
import re
import time
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

from . import changes as change_model
from . import drop as drop_model
from . import report as report_writer
from . import scandef as scandef_model
from .config import load as load_config
from .errors import InputError
from .liberty import default_cache_dir, expand_patterns, Library
from .netlist import PORT, from_design_json
from .scan import find_scan_design

EPSILON = 1e-9


# geometry

class Geometry:
    """Link cost: Manhattan distance plus the weighted detour around a macro
    blockage that both L-shaped routes cross."""

    def __init__(self, blockages, weight):
        self.blockages = [tuple(box) for box in blockages]
        self.weight = weight

    def distance(self, first, second):
        if first is None or second is None:
            return 0.0
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def detour(self, first, second):
        if first is None or second is None:
            return 0.0
        total = 0.0
        px, py = first
        qx, qy = second
        low_x, high_x = min(px, qx), max(px, qx)
        low_y, high_y = min(py, qy), max(py, qy)
        for x0, y0, x1, y1 in self.blockages:
            if high_x <= x0 or low_x >= x1 or high_y <= y0 or low_y >= y1:
                continue
            horizontal_first = (_crosses_horizontal(py, px, qx, x0, y0, x1, y1)
                                or _crosses_vertical(qx, py, qy, x0, y0, x1, y1))
            if not horizontal_first:
                continue
            vertical_first = (_crosses_vertical(px, py, qy, x0, y0, x1, y1)
                              or _crosses_horizontal(qy, px, qx, x0, y0, x1, y1))
            if not vertical_first:
                continue
            options = []
            if low_y <= y0 and high_y >= y1:
                options.append(2 * max(0.0, low_x - x0))
                options.append(2 * max(0.0, x1 - high_x))
            if low_x <= x0 and high_x >= x1:
                options.append(2 * max(0.0, low_y - y0))
                options.append(2 * max(0.0, y1 - high_y))
            if options:
                total += min(options)
        return total

    def cost(self, first, second):
        value = self.distance(first, second)
        if self.weight and self.blockages:
            value += self.weight * self.detour(first, second)
        return value


def _crosses_horizontal(y, xa, xb, x0, y0, x1, y1):
    return y0 < y < y1 and min(xa, xb) < x1 and max(xa, xb) > x0


def _crosses_vertical(x, ya, yb, x0, y0, x1, y1):
    return x0 < x < x1 and min(ya, yb) < y1 and max(ya, yb) > y0


class Grid:

    def __init__(self, points, ids=None):
        ids = list(range(len(points))) if ids is None else list(ids)
        self.points = {}
        xs = [points[index][0] for index in range(len(points))]
        ys = [points[index][1] for index in range(len(points))]
        width = (max(xs) - min(xs)) if xs else 1.0
        height = (max(ys) - min(ys)) if ys else 1.0
        count = max(1, len(points))
        # at most about 64 buckets a side, also for points on one line
        self.size = max(math.sqrt(width * height / count) * 2.0, max(width, height) / 64.0, 1e-3)
        self.origin = (min(xs) if xs else 0.0, min(ys) if ys else 0.0)
        self.buckets = {}
        for index, point in zip(ids, points):
            self.add(index, point)
        keys = list(self.buckets) or [(0, 0)]
        self.extent = (min(key[0] for key in keys), min(key[1] for key in keys),
                       max(key[0] for key in keys), max(key[1] for key in keys))

    def key(self, point):
        return (int((point[0] - self.origin[0]) // self.size), int((point[1] - self.origin[1]) // self.size))

    def add(self, index, point):
        self.points[index] = point
        self.buckets.setdefault(self.key(point), []).append(index)

    def remove(self, index):
        point = self.points.pop(index)
        bucket = self.buckets[self.key(point)]
        bucket.remove(index)
        if not bucket:
            del self.buckets[self.key(point)]

    def __len__(self):
        return len(self.points)

    def nearest(self, point, count=1, exclude=()):
        if not self.points:
            return []
        cx, cy = self.key(point)
        x0, y0, x1, y1 = self.extent
        radius = max(0, x0 - cx, cx - x1, y0 - cy, cy - y1)
        last = max(abs(cx - x0), abs(x1 - cx), abs(cy - y0), abs(y1 - cy))
        found = []
        buckets = self.buckets
        while radius <= last:
            for key in _ring(cx, cy, radius, self.extent):
                bucket = buckets.get(key)
                if not bucket:
                    continue
                for index in bucket:
                    if index in exclude:
                        continue
                    other = self.points[index]
                    found.append((abs(other[0] - point[0]) + abs(other[1] - point[1]), index))
            if len(found) >= count:
                found.sort()
                # every point outside the searched square is at least this far
                if found[count - 1][0] <= radius * self.size:
                    return [index for _, index in found[:count]]
            radius += 1
        found.sort()
        return [index for _, index in found[:count]]


def _ring(cx, cy, radius, extent):
    x0, y0, x1, y1 = extent
    if radius == 0:
        yield (cx, cy)
        return
    low_x, high_x = max(cx - radius, x0), min(cx + radius, x1)
    for y in (cy - radius, cy + radius):
        if y0 <= y <= y1:
            for x in range(low_x, high_x + 1):
                yield (x, y)
    low_y, high_y = max(cy - radius + 1, y0), min(cy + radius - 1, y1)
    for x in (cx - radius, cx + radius):
        if x0 <= x <= x1:
            for y in range(low_y, high_y + 1):
                yield (x, y)


# units, sub-paths and chains

@dataclass
class Part:
    members: list
    segment: int | None = None
    kept: bool = False


@dataclass
class Unit:
    """A free element, a synchronizer segment, or a stretch kept from an
    earlier order, which moves as one and keeps its direction."""

    parts: list
    group: str
    points: dict

    @property
    def members(self):
        return [name for part in self.parts for name in part.members]

    @property
    def bits(self):
        return sum(len(part.members) for part in self.parts)

    @property
    def fixed(self):
        return len(self.parts) > 1 or self.parts[0].segment is not None or self.parts[0].kept

    @property
    def first(self):
        return self.points[self.parts[0].members[0]]

    @property
    def last(self):
        return self.points[self.parts[-1].members[-1]]

    @property
    def center(self):
        points = [self.points[name] for name in self.members if self.points[name] is not None]
        if not points:
            return (0.0, 0.0)
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    def cuts(self):
        """Head sizes at which a kept stretch may be cut: anywhere outside a
        segment."""
        position = 0
        for index, part in enumerate(self.parts):
            if part.segment is None:
                yield from range(position + 1, position + len(part.members))
            position += len(part.members)
            if index + 1 < len(self.parts):
                yield position

    def split(self, count, at_least=False):
        """Head and tail of a kept stretch, the head as close to count bits as
        a cut outside every segment allows, from below or, with at_least, from
        above; None when no cut fits."""
        if at_least:
            best = min((cut for cut in self.cuts() if cut >= count), default=0)
        else:
            best = max((cut for cut in self.cuts() if cut <= count), default=0)
        if best == 0:
            return None
        head, tail = [], []
        position = 0
        for part in self.parts:
            size = len(part.members)
            if position + size <= best:
                head.append(part)
            elif position >= best:
                tail.append(part)
            else:
                cut = best - position
                head.append(Part(part.members[:cut], None, True))
                tail.append(Part(part.members[cut:], None, True))
            position += size
        return _unit(head, self.group, self.points), _unit(tail, self.group, self.points)


def _unit(parts, group, points):
    if len(parts) == 1 and parts[0].segment is None and len(parts[0].members) == 1:
        parts = [Part(parts[0].members, None, False)]
    return Unit(parts, group, points)


@dataclass
class SubPath:
    group: str
    units: list


@dataclass
class Latch:
    name: str
    master: str
    source: str
    sink: str
    leaf_net: str
    leaf_polarity: int
    phase: str
    transparent: str
    location: tuple
    output_net: str


@dataclass
class LinkBuffer:
    """A buffer on a link that meets a dont-touch net or instance. kind is
    entry, inside or exit for the links of a synchronizer segment, and link
    for any other."""

    name: str
    master: str
    kind: str
    sink: str
    segment: int | None
    location: tuple
    output_net: str


@dataclass
class Link:
    chain: str
    source: str
    sink: str
    cells: list
    length: float


@dataclass
class Chain:
    index: int
    name: str
    scan_in: str
    scan_out: str
    subpaths: list
    elements: list = field(default_factory=list)
    latches: list = field(default_factory=list)
    wirelength: float = 0.0

    @property
    def bits(self):
        return len(self.elements)

    @property
    def groups(self):
        return [subpath.group for subpath in self.subpaths]


@dataclass
class PlaceResult:
    design: object
    chains: list
    latches: list
    link_buffers: list
    links: list
    changes: object
    scandef: object
    timings: dict
    drop: dict | None = None


# ordering

class _PathOrder:
    """An open path over nodes whose first and last are fixed, improved by
    2-opt and or-opt moves on candidate lists. A node with distinct entry and
    exit points (a segment) keeps its direction."""

    def __init__(self, entries, exits, directional, geometry, neighbours, rng):
        self.entries = entries
        self.exits = exits
        self.directional = directional
        self.geometry = geometry
        self.neighbours = neighbours
        self.rng = rng
        self.count = len(entries)
        self.cache = {}

    def cost(self, first, second):
        key = first * self.count + second
        value = self.cache.get(key)
        if value is None:
            value = self.geometry.cost(self.exits[first], self.entries[second])
            self.cache[key] = value
        return value

    def initial(self):
        movable = list(range(1, self.count - 1))
        if not movable:
            return list(range(self.count))
        points = [self.entries[index] or (0.0, 0.0) for index in movable]
        grid = Grid(points, movable)
        tour = [0]
        current = self.exits[0]
        while len(grid):
            if current is None:
                current = grid.points[min(grid.points)]
            nearest = grid.nearest(current, 1)[0]
            grid.remove(nearest)
            tour.append(nearest)
            current = self.exits[nearest]
        tour.append(self.count - 1)
        return tour

    def candidates(self):
        movable = list(range(1, self.count - 1))
        result = {}
        if not movable:
            return result
        centers = []
        for index in movable:
            entry = self.entries[index] or (0.0, 0.0)
            exit_ = self.exits[index] or entry
            centers.append(((entry[0] + exit_[0]) / 2, (entry[1] + exit_[1]) / 2))
        grid = Grid(centers, movable)
        size = min(self.neighbours, len(movable) - 1)
        for index, center in zip(movable, centers):
            result[index] = grid.nearest(center, size, exclude={index}) if size > 0 else []
        # the fixed ends take part as anchors of moves
        for end in (0, self.count - 1):
            point = self.exits[end] if end == 0 else self.entries[end]
            result[end] = grid.nearest(point, min(self.neighbours, len(movable))) if point is not None else []
        return result

    def improve(self, tour):
        count = len(tour)
        if count <= 3:
            return tour
        neighbours = self.candidates()
        position = [0] * self.count
        for index, node in enumerate(tour):
            position[node] = index
        directional = [node for node in range(self.count) if self.directional[node]]
        order = list(range(self.count))
        self.rng.shuffle(order)
        queue = deque(order)
        queued = [True] * self.count

        def push(*nodes):
            for node in nodes:
                if not queued[node]:
                    queued[node] = True
                    queue.append(node)

        def reversible(low, high):
            return not any(low <= position[node] <= high for node in directional)

        def reverse(low, high):
            tour[low:high + 1] = tour[low:high + 1][::-1]
            for index in range(low, high + 1):
                position[tour[index]] = index

        cost = self.cost
        while queue:
            node = queue.popleft()
            queued[node] = False
            moved = self._two_opt(node, tour, position, neighbours, cost, reversible, reverse, push)
            if not moved:
                moved = self._or_opt(node, tour, position, neighbours, cost, push)
            if moved:
                push(node)
        return tour

    def _two_opt(self, node, tour, position, neighbours, cost, reversible, reverse, push):
        last = len(tour) - 1
        i = position[node]
        for other in neighbours.get(node, ()):
            j = position[other]

            # new links node-other and their successors
            low, high = min(i, j), max(i, j)
            if high - low > 1 and high < last:
                first, second = tour[low], tour[high]
                successor, after = tour[low + 1], tour[high + 1]
                delta = cost(first, second) + cost(successor, after) - cost(first, successor) - cost(second, after)
                if delta < -EPSILON and reversible(low + 1, high):
                    reverse(low + 1, high)
                    push(other, successor, after)
                    return True

            # new links node-other and their predecessors
            if high - low > 1 and low >= 1:
                first, second = tour[low], tour[high]
                before, previous = tour[low - 1], tour[high - 1]
                delta = cost(before, previous) + cost(first, second) - cost(before, first) - cost(previous, second)
                if delta < -EPSILON and reversible(low, high - 1):
                    reverse(low, high - 1)
                    push(other, before, previous)
                    return True
        return False

    def _or_opt(self, node, tour, position, neighbours, cost, push):
        last = len(tour) - 1
        start = position[node]
        if start < 1 or start > last - 1:
            return False
        for length in (1, 2, 3):
            end = start + length - 1
            if end > last - 1:
                break
            segment = tour[start:end + 1]
            head, tail = segment[0], segment[-1]
            before, after = tour[start - 1], tour[end + 1]
            gain = cost(before, head) + cost(tail, after) - cost(before, after)
            if gain <= EPSILON:
                continue
            flip = not any(self.directional[item] for item in segment)
            targets = set(neighbours.get(head, ())) | set(neighbours.get(tail, ()))
            best = None
            for target in sorted(targets):
                k = position[target]
                for left in (k - 1, k):
                    if left < 0 or left + 1 > last:
                        continue
                    if start - 1 <= left <= end:
                        continue
                    x, y = tour[left], tour[left + 1]
                    base = cost(x, y)
                    forward = cost(x, head) + cost(tail, y) - base
                    if forward - gain < -EPSILON and (best is None or forward - gain < best[0]):
                        best = (forward - gain, left, False)
                    if flip and length > 1:
                        backward = cost(x, tail) + cost(head, y) - base
                        if backward - gain < -EPSILON and (best is None or backward - gain < best[0]):
                            best = (backward - gain, left, True)
            if best is not None:
                _, left, flipped = best
                x, y = tour[left], tour[left + 1]
                moved = segment[::-1] if flipped else segment
                remaining = tour[:start] + tour[end + 1:]
                insert_at = remaining.index(x) + 1
                tour[:] = remaining[:insert_at] + moved + remaining[insert_at:]
                for index, item in enumerate(tour):
                    position[item] = index
                push(before, after, x, y, head, tail)
                return True
        return False


def order_path(start, end, units, geometry, neighbours, rng):
    """Order units as an open path from start to end. start and end are a
    fixed Unit, a point, or None for a free end."""
    entries, exits, directional = [], [], []

    def add(item):
        if isinstance(item, Unit):
            entries.append(item.first)
            exits.append(item.last)
            directional.append(item.fixed and item.bits > 1)
        else:
            entries.append(item)
            exits.append(item)
            directional.append(False)

    add(start)
    for unit in units:
        add(unit)
    add(end)
    order = _PathOrder(entries, exits, directional, geometry, neighbours, rng)
    tour = order.improve(order.initial())
    return [units[index - 1] for index in tour[1:-1]]


# partition

def chain_sizes(group_sizes, chains):
    """Bits of each chain, each floor(T/N) or ceil(T/N). The chains that take
    the extra bit are chosen so that as many cuts as possible fall on group
    boundaries, because each such cut saves a lockup latch."""
    total = sum(group_sizes)
    base, extra = divmod(total, chains)
    boundaries = set()
    position = 0
    for size in group_sizes[:-1]:
        position += size
        boundaries.add(position)
    # most cuts on boundaries, by cut and extra bits used
    best = [[-1] * (extra + 1) for _ in range(chains + 1)]
    choice = [[None] * (extra + 1) for _ in range(chains + 1)]
    best[0][0] = 0
    for v in range(chains):
        for used in range(extra + 1):
            if best[v][used] < 0:
                continue
            for take in (1, 0):
                after = used + take
                if after > extra:
                    continue
                cut = (v + 1) * base + after
                score = best[v][used] + (1 if v + 1 < chains and cut in boundaries else 0)
                if score > best[v + 1][after]:
                    best[v + 1][after] = score
                    choice[v + 1][after] = take
    sizes = []
    used = extra
    for v in range(chains, 0, -1):
        take = choice[v][used]
        sizes.append(base + take)
        used -= take
    return sizes[::-1]


def group_shares(group_order, group_sizes, sizes):
    shares = [[] for _ in sizes]
    chain = 0
    left = sizes[0]
    for group, size in zip(group_order, group_sizes):
        remaining = size
        while remaining > 0:
            while left == 0:
                chain += 1
                left = sizes[chain]
            take = min(left, remaining)
            shares[chain].append((group, take))
            left -= take
            remaining -= take
    return shares


def _centroid(units):
    if not units:
        return None
    x = sum(unit.center[0] * unit.bits for unit in units)
    y = sum(unit.center[1] * unit.bits for unit in units)
    bits = sum(unit.bits for unit in units)
    return (x / bits, y / bits)


def bisect(units, demands, anchors, shift=0):
    """Split units among chains by recursive bisection along the longer side
    of their bounding box. demands lists (chain, bits) in sequence order;
    anchors maps a chain to the centroid of its previous region, used to turn
    each split towards it. shift is how many bits the first chain takes
    beyond its demand, because a cut before it fell inside a segment."""
    if len(demands) == 1:
        return {demands[0][0]: list(units)}
    half = len(demands) // 2
    low_demands, high_demands = demands[:half], demands[half:]
    xs = [unit.center[0] for unit in units]
    ys = [unit.center[1] for unit in units]
    axis = 0 if (max(xs) - min(xs)) >= (max(ys) - min(ys)) else 1
    ordered = sorted(units, key=lambda unit: (unit.center[axis], unit.center[1 - axis], unit.members[0]))

    def split(first_bits, at_least):
        first, second = [], []
        left = first_bits
        for unit in ordered:
            if unit.bits <= left:
                first.append(unit)
                left -= unit.bits
            else:
                second.append(unit)
        # a kept stretch is cut when whole units cannot make the count
        while left > 0:
            candidates = [unit for unit in second if unit.bits > left and unit.split(left)]
            if not candidates:
                break
            unit = candidates[0]
            head, tail = unit.split(left)
            second[second.index(unit)] = tail
            first.append(head)
            left -= head.bits
        if not at_least or left <= 0:
            return first, second

        # the smallest unit or kept head that makes up the count, nearest the cut on a tie
        best = None
        for position, unit in enumerate(second):
            pieces = unit.split(left, at_least=True) or (unit, None)
            if best is None or pieces[0].bits < best[1][0].bits:
                best = (position, pieces)
        position, (head, tail) = best
        first.append(head)
        if tail is None:
            del second[position]
        else:
            second[position] = tail
        return first, second

    def pull(side_demands, side_units):
        center = _centroid(side_units)
        total = 0.0
        for chain, _ in side_demands:
            anchor = anchors.get(chain)
            if anchor is not None and center is not None:
                total += abs(anchor[0] - center[0]) + abs(anchor[1] - center[1])
        return total

    # A cut that falls inside a segment always moves towards the low half's
    # start, whichever side is taken first. A chain then gains at one end what
    # it may lose at the other, and is never off by more than n - 1 bits for a
    # segment of n stages.
    total = sum(unit.bits for unit in units)
    low_target = min(total, shift + sum(bits for _, bits in low_demands))
    low_first, low_second = split(low_target, at_least=False)
    high_first, high_second = split(total - low_target, at_least=True)
    # turned round when that brings chains nearer their previous regions
    straight = pull(low_demands, low_first) + pull(high_demands, low_second)
    turned = pull(high_demands, high_first) + pull(low_demands, high_second)
    if turned < straight - EPSILON:
        low_units, high_units = high_second, high_first
    else:
        low_units, high_units = low_first, low_second
    high_shift = low_target - sum(unit.bits for unit in low_units)
    result = {}
    for part_units, part_demands, part_shift in ((low_units, low_demands, shift),
                                                 (high_units, high_demands, high_shift)):
        if part_units:
            result.update(bisect(part_units, part_demands, anchors, part_shift))
        else:
            result.update({chain: [] for chain, _ in part_demands})
    return result


def assign(costs):
    """Minimum-cost perfect assignment of rows to columns (Hungarian method).
    Returns the column of each row."""
    size = len(costs)
    infinity = float("inf")
    u = [0.0] * (size + 1)
    v = [0.0] * (size + 1)
    match = [0] * (size + 1)
    way = [0] * (size + 1)
    for row in range(1, size + 1):
        match[0] = row
        column = 0
        minimum = [infinity] * (size + 1)
        used = [False] * (size + 1)
        while True:
            used[column] = True
            current = match[column]
            delta = infinity
            next_column = 0
            for candidate in range(1, size + 1):
                if used[candidate]:
                    continue
                value = costs[current - 1][candidate - 1] - u[current] - v[candidate]
                if value < minimum[candidate] - EPSILON:
                    minimum[candidate] = value
                    way[candidate] = column
                if minimum[candidate] < delta - EPSILON:
                    delta = minimum[candidate]
                    next_column = candidate
            for candidate in range(size + 1):
                if used[candidate]:
                    u[match[candidate]] += delta
                    v[candidate] -= delta
                else:
                    minimum[candidate] -= delta
            column = next_column
            if match[column] == 0:
                break
        while True:
            previous = way[column]
            match[column] = match[previous]
            column = previous
            if column == 0:
                break
    result = [0] * size
    for column in range(1, size + 1):
        result[match[column] - 1] = column - 1
    return result


def _nearest_distance(point, units, geometry, use_entry):
    if point is None or not units:
        return 0.0
    return min(geometry.distance(point, unit.first if use_entry else unit.last) for unit in units)


def _closest_pair(sources, sinks, avoid_source):
    """(source unit, sink unit) at the least Manhattan distance from a
    source's exit to a sink's entry."""
    candidates = [unit for unit in sources if unit is not avoid_source] or list(sources)
    grid = Grid([unit.first or (0.0, 0.0) for unit in sinks])
    best = None
    for unit in candidates:
        point = unit.last or (0.0, 0.0)
        index = grid.nearest(point, 1)[0]
        other = sinks[index].first or (0.0, 0.0)
        distance = abs(point[0] - other[0]) + abs(point[1] - other[1])
        key = (distance, unit.members[0], sinks[index].members[0])
        if best is None or key < best[0]:
            best = (key, unit, sinks[index])
    return best[1], best[2]


# earlier order

def earlier_chains(scandef, design, config, netlist_name="netlist"):
    """The chains of an earlier SCANDEF, checked against the configured ports
    and against the scan elements of the netlist that it was stitched from."""
    chains = {}
    seen = set()
    for name, pieces in scandef.chains().items():
        match = re.fullmatch(r"chain(\d+)", name)
        if not match or int(match.group(1)) >= len(config.scan_in):
            raise InputError(name, "SCANDEF chain name matches no scan-in port of the configuration")
        index = int(match.group(1))
        if pieces[0].start != (scandef_model.PIN, config.scan_in[index]):
            raise InputError(pieces[0].name, f"SCANDEF chain does not start at scan-in port {config.scan_in[index]}")
        if pieces[-1].stop != (scandef_model.PIN, config.scan_out[index]):
            raise InputError(pieces[-1].name, f"SCANDEF chain does not stop at scan-out port {config.scan_out[index]}")
        for piece in pieces:
            for entry in piece.entries:
                if entry.instance in seen:
                    raise InputError(entry.instance, "SCANDEF lists the element twice")
                seen.add(entry.instance)
                if entry.instance not in design.elements:
                    raise InputError(entry.instance, f"SCANDEF element is not a scan element of the {netlist_name}")
        chains[index] = pieces
    return chains


def build_units(design, points, pieces=()):
    """Units of every group: each synchronizer segment, each piece kept
    from an earlier order, and every other element on its own."""
    units_by_group = {name: [] for name in design.groups}
    placed = set()
    for segment in design.segments:
        units_by_group[segment.group].append(Unit([Part(list(segment.stages), segment.index)], segment.group, points))
        placed.update(segment.stages)
    for members in pieces:
        group = design.elements[members[0]].group
        units_by_group[group].append(Unit([Part(list(members), None, True)], group, points))
        placed.update(members)
    for name in sorted(design.elements):
        if name not in placed:
            group = design.elements[name].group
            units_by_group[group].append(Unit([Part([name])], group, points))
    for units in units_by_group.values():
        units.sort(key=lambda unit: unit.members[0])
    return units_by_group


# the stage

def _pin_point(netlist, name):
    instance = netlist.instances[name]
    return instance.center()


def _port_point(netlist, name):
    port = netlist.ports[name]
    return tuple(port.location) if port.location is not None else None


def _check_inputs(netlist, library, config):
    for name in [config.scan_enable, config.test_mode, config.scan_clock] + config.scan_in + config.scan_out:
        if name not in netlist.ports:
            raise InputError(name, "scan port named in the configuration is missing from the database")
    for name in config.scan_in:
        if netlist.ports[name].direction != "input":
            raise InputError(name, "scan-in port is not an input")
    for name in config.scan_out:
        if netlist.ports[name].direction != "output":
            raise InputError(name, "scan-out port is not an output")
    for key, master, phase in (("cells.lockup_high", config.lockup_high, "high"),
                               ("cells.lockup_low", config.lockup_low, "low")):
        cell = library.cell(master)
        if cell is None or cell.kind != "latch" or cell.latch.data_pin is None or cell.latch.output_pin is None:
            raise InputError(master, f"{key} is not a latch in the Liberty files")
        if cell.latch.transparent != phase:
            raise InputError(master, f"{key} is transparent while its clock is {cell.latch.transparent}, not {phase}")
        if cell.latch.polarity != 0:
            raise InputError(master, f"{key} inverts its data")
    cell = library.cell(config.link_buffer)
    if cell is None or cell.kind != "buffer":
        raise InputError(config.link_buffer, "cells.link_buffer is not a buffer in the Liberty files")
    for name in netlist.instances:
        if name.startswith(config.prefix):
            raise InputError(name, "input already holds an instance with the reserved prefix")
    for name in netlist.nets:
        if name.startswith(config.prefix):
            raise InputError(name, "input already holds a net with the reserved prefix")


def _width(library, master, netlist):
    cell = library.cell(master)
    height = (netlist.site or {}).get("height") or 0.27
    return cell.area / height if cell and height else 0.0


def _clamp(netlist, x, y, width, height):
    if netlist.core:
        x0, y0, x1, y1 = netlist.core
        x = min(max(x, x0), max(x0, x1 - width))
        y = min(max(y, y0), max(y0, y1 - height))
    return x, y


def _beside(netlist, library, reference, master, after):
    instance = netlist.instances[reference]
    width = _width(library, master, netlist)
    height = (netlist.site or {}).get("height") or 0.27
    if instance.location is None:
        return (0.0, 0.0)
    x, y = instance.location
    if after:
        x += (instance.size or (0.0, 0.0))[0]
    else:
        x -= width
    return _clamp(netlist, x, y, width, height)


def _before(netlist, library, master, location):
    width = _width(library, master, netlist)
    height = (netlist.site or {}).get("height") or 0.27
    return _clamp(netlist, location[0] - width, location[1], width, height)


def _centred(netlist, library, master, point):
    if point is None:
        return (0.0, 0.0)
    width = _width(library, master, netlist)
    height = (netlist.site or {}).get("height") or 0.27
    return _clamp(netlist, point[0] - width / 2, point[1] - height / 2, width, height)


def _to_dbu(netlist, point):
    return (round(point[0] * netlist.dbu_per_micron), round(point[1] * netlist.dbu_per_micron))


def _traces_to_port(netlist, library, net_name, port):
    for _ in range(64):
        net = netlist.nets.get(net_name)
        if net is None or len(net.drivers) != 1:
            return False
        driver = net.drivers[0]
        if driver[0] == PORT:
            return driver[1] == port
        cell = library.cell(netlist.instances[driver[0]].master)
        if cell is None or cell.kind != "buffer":
            return False
        net_name = netlist.instances[driver[0]].pins.get(cell.input_pin)
        if net_name is None:
            return False
    return False


def order_chains(netlist, config, design, geometry, units_by_group, earlier_chain, rng):
    """Cut the group sequence into chains, split each group among its chains,
    give the chains their ports and order every sub-path. earlier_chain maps
    an element to the port of the earlier chain that held it."""
    group_order = design.group_order()
    group_sizes = [sum(unit.bits for unit in units_by_group[name]) for name in group_order]
    chain_count = len(config.scan_in)
    total = sum(group_sizes)
    if total < chain_count:
        raise InputError(config.top, f"{total} scan elements cannot fill {chain_count} chains")
    sizes = chain_sizes(group_sizes, chain_count)
    shares = group_shares(group_order, group_sizes, sizes)

    # split each group among its chains
    regions = [dict() for _ in range(chain_count)]
    previous_centroid = {}
    for group in group_order:
        demands = [(chain, bits) for chain in range(chain_count) for name, bits in shares[chain] if name == group]
        anchors = {chain: previous_centroid[chain] for chain, _ in demands if chain in previous_centroid}
        split = bisect(units_by_group[group], demands, anchors)
        for chain, units in split.items():
            regions[chain][group] = units
            if units:
                previous_centroid[chain] = _centroid(units)

    # chains to port pairs
    # a chain that holds most of an earlier chain's elements keeps its ports
    keep_weight = 0.0
    if earlier_chain and netlist.die:
        keep_weight = 10.0 * (abs(netlist.die[2] - netlist.die[0]) + abs(netlist.die[3] - netlist.die[1]))
    costs = []
    for chain in range(chain_count):
        first_group = shares[chain][0][0]
        last_group = shares[chain][-1][0]
        held = {}
        for units in regions[chain].values():
            for unit in units:
                for name in unit.members:
                    if name in earlier_chain:
                        held[earlier_chain[name]] = held.get(earlier_chain[name], 0) + 1
        row = []
        for port in range(chain_count):
            row.append(
                _nearest_distance(_port_point(netlist, config.scan_in[port]), regions[chain][first_group], geometry, True)
                + _nearest_distance(_port_point(netlist, config.scan_out[port]), regions[chain][last_group], geometry, False)
                - keep_weight * held.get(port, 0)
            )
        costs.append(row)
    ports = assign(costs)

    chains = []
    for chain in range(chain_count):
        port = ports[chain]
        subpaths = [SubPath(group, regions[chain][group]) for group, _ in shares[chain] if regions[chain][group]]
        chains.append(Chain(port, f"chain{port}", config.scan_in[port], config.scan_out[port], subpaths))
    chains.sort(key=lambda item: item.index)

    # order every sub-path between its ends
    for chain in chains:
        start = _port_point(netlist, chain.scan_in)
        ends = []
        entry_unit = None
        for position, subpath in enumerate(chain.subpaths):
            if position + 1 < len(chain.subpaths):
                source, sink = _closest_pair(subpath.units, chain.subpaths[position + 1].units, entry_unit)
                ends.append((entry_unit, source))
                entry_unit = sink
            else:
                ends.append((entry_unit, None))
        for position, subpath in enumerate(chain.subpaths):
            first_unit, last_unit = ends[position]
            first = first_unit if first_unit is not None else start
            last = last_unit if last_unit is not None else _port_point(netlist, chain.scan_out)
            middle = [unit for unit in subpath.units if unit is not first_unit and unit is not last_unit]
            ordered = order_path(first, last, middle, geometry, config.neighbours, rng)
            if first_unit is not None:
                ordered.insert(0, first_unit)
            if last_unit is not None and last_unit is not first_unit:
                ordered.append(last_unit)
            subpath.units = ordered
        for subpath in chain.subpaths:
            for unit in subpath.units:
                chain.elements.extend(unit.members)
    return chains


def order_wire(netlist, chains, points, geometry):
    """Estimated scan wire of an order, from each scan-in port through its
    elements to the scan-out port."""
    total = 0.0
    for chain in chains:
        stops = [_port_point(netlist, chain.scan_in)] + [points[name] for name in chain.elements]
        stops.append(_port_point(netlist, chain.scan_out))
        total += sum(geometry.cost(first, second) for first, second in zip(stops, stops[1:]))
    return total


class DropPlan:
    """What the place stage keeps of an earlier order: the matching, the
    earlier links with the reason for each one not kept, and the pieces."""

    def __init__(self, netlist, library, config, design, earlier, earlier_netlist):
        new = drop_model.Side(netlist, library, design, config)
        if earlier_netlist is None:
            side = new
            netlist_name = "netlist"
        else:
            side = drop_model.Side(earlier_netlist, library,
                                   find_scan_design(earlier_netlist, library, config, earlier=True), config)
            netlist_name = "earlier netlist"
        self.chains = earlier_chains(earlier, side.design, config, netlist_name)
        self.matching = drop_model.match(new, side)
        segments = drop_model.earlier_segments(self.chains, side)
        drop_model.check_synchronizers(segments, self.matching, new)
        self.links = drop_model.earlier_links(self.chains, self.matching, new, segments)
        self.eligible = sum(1 for link in self.links if link.reason is None)
        self.design = design
        self.pieces = []

        # the port of the earlier chain that held each matched element
        port_of = {entry.instance: index for index, pieces in self.chains.items()
                   for piece in pieces for entry in piece.entries}
        self.earlier_chain = {name: port_of[earlier_name] for name, earlier_name in self.matching.elements.items()
                              if earlier_name in port_of}

    def cut(self, netlist, config, fresh, points, geometry):
        """Cut the eligible links against the fresh order."""
        elements = self.design.elements
        self.fresh_cost = {}
        group_costs = {}
        for chain in fresh:
            previous = None
            for name in chain.elements:
                point = points[previous] if previous is not None else _port_point(netlist, chain.scan_in)
                self.fresh_cost[name] = geometry.cost(point, points[name])
                if previous is not None and elements[previous].group == elements[name].group:
                    group_costs.setdefault(elements[name].group, []).append(self.fresh_cost[name])
                previous = name
        medians = {group: drop_model.median(costs) for group, costs in group_costs.items()}
        self.fresh_wire = order_wire(netlist, fresh, points, geometry)
        self.pieces = drop_model.cut_links(
            self.links, lambda first, second: geometry.cost(points[first], points[second]), self.fresh_cost,
            medians, lambda name: elements[name].group, config.keep_link_multiple, config.keep_wire_fraction)

    def settle(self, netlist, chains, points, geometry):
        """Links of the pieces that the split among chains cut, and the
        report of the drop."""
        kept = []
        pairs = set()
        for chain in chains:
            for subpath in chain.subpaths:
                for unit in subpath.units:
                    for part in unit.parts:
                        if part.kept and len(part.members) > 1:
                            kept.append(part.members)
                            pairs.update(zip(part.members, part.members[1:]))
        for link in self.links:
            if link.reason is None and (link.new_source, link.new_sink) not in pairs:
                link.reason = drop_model.BALANCE

        elements = self.design.elements
        kept_wire = {}
        fresh_wire = {}
        for members in kept:
            group = elements[members[0]].group
            own = sum(geometry.cost(points[first], points[second]) for first, second in zip(members, members[1:]))
            kept_wire[group] = kept_wire.get(group, 0.0) + own
            fresh_wire[group] = fresh_wire.get(group, 0.0) + sum(self.fresh_cost[name] for name in members[1:])

        matching = self.matching
        matched = set(matching.elements.values())
        listed = [entry.instance for pieces in self.chains.values() for piece in pieces for entry in piece.entries]
        new_elements = sorted(name for name in elements if name not in matching.elements)
        return {
            "matched_by_name": matching.by_name,
            "matched_by_connection": matching.by_connection,
            "connection_rounds": [dict(counts) for counts in matching.rounds],
            "macros_matched_by_name": matching.macros_by_name,
            "macros_matched_by_connection": matching.macros_by_connection,
            "renamed": sorted([earlier, name] for name, earlier in matching.elements.items() if name != earlier),
            "new_elements": {"count": len(new_elements), "names": new_elements},
            "earlier_unmatched": sorted(name for name in listed if name not in matched),
            "earlier_links": len(self.links),
            "eligible_links": self.eligible,
            "kept_links": sum(1 for link in self.links if link.reason is None),
            "cuts": [{"source": link.source, "sink": link.sink, "reason": link.reason}
                     for link in self.links if link.reason is not None],
            "pieces": {"count": len(kept), "bits": sorted((len(members) for members in kept), reverse=True)},
            "kept_wire_um": {"by_group": {group: round(value, 3) for group, value in sorted(kept_wire.items())},
                             "all": round(sum(kept_wire.values()), 3),
                             "order": round(order_wire(netlist, chains, points, geometry), 3)},
            "fresh_wire_um": {"by_group": {group: round(value, 3) for group, value in sorted(fresh_wire.items())},
                              "all": round(sum(fresh_wire.values()), 3),
                              "order": round(self.fresh_wire, 3)},
        }


def place(netlist, library, config, earlier=None, earlier_netlist=None, clock=time.perf_counter):
    """Stitch the scan chains. earlier is an earlier SCANDEF whose order is
    kept where it still holds, and earlier_netlist the netlist that it was
    stitched from, when that is not this one."""
    timings = {}
    started = clock()
    netlist.connect_terminals(library)
    _check_inputs(netlist, library, config)
    design = find_scan_design(netlist, library, config)
    elements = design.elements
    if not elements:
        raise InputError(config.top, "design has no scan elements")
    timings["scan_elements_s"] = clock() - started

    geometry = Geometry(netlist.blockages, config.detour_weight)
    points = {name: _pin_point(netlist, name) for name in elements}

    # the earlier order: matching, then the fresh order that its links are judged by
    plan = None
    if earlier is not None:
        plan = DropPlan(netlist, library, config, design, earlier, earlier_netlist)
        timings["matching_s"] = clock() - started
        fresh = order_chains(netlist, config, design, geometry, build_units(design, points), {},
                             random.Random(config.seed))
        plan.cut(netlist, config, fresh, points, geometry)
        timings["fresh_order_s"] = clock() - started

    units_by_group = build_units(design, points, plan.pieces if plan else ())
    chains = order_chains(netlist, config, design, geometry, units_by_group, plan.earlier_chain if plan else {},
                          random.Random(config.seed))
    timings["ordering_s"] = clock() - started

    result = _stitch(netlist, library, config, design, chains, geometry)
    result.drop = plan.settle(netlist, chains, points, geometry) if plan else None
    result.timings = timings
    return result


class _Cursor:
    """The open end of a chain while it is stitched: the net that drives the
    next scan sink, whether that net is dont-touch, and the link so far."""

    def __init__(self, net, held, label, point):
        self.net = net
        self.held = held
        self.label = label
        self.point = point
        self.cells = []
        self.length = 0.0
        self.segment = None

    def through(self, name, point, output_net, geometry):
        self.length += geometry.cost(self.point, point)
        self.point = point
        self.cells.append(name)
        self.net = output_net
        self.held = False


def _stitch(netlist, library, config, design, chains, geometry):
    elements = design.elements
    prefix = config.prefix
    changes = change_model.ChangeList("place")
    latches = []
    link_buffers = []
    links = []
    pieces = []
    stage_of = {}
    for segment in design.segments:
        for position, stage in enumerate(segment.stages):
            stage_of[stage] = (segment, position)

    def net_of(instance, pin):
        return netlist.instances[instance].pins.get(pin)

    # nets between synchronizer stages
    # The flow flags them once the chains exist, so they are held here already.
    held_nets = set()
    for segment in design.segments:
        for stage in segment.stages[:-1]:
            net = net_of(stage, elements[stage].output_pin)
            if net is not None:
                held_nets.add(net)

    def held(net):
        return net in held_nets or (net in netlist.nets and netlist.nets[net].dont_touch)

    # scan enable
    enable_net = netlist.ports[config.scan_enable].net
    if enable_net is None:
        enable_net = f"{prefix}{config.scan_enable}"
        changes.add_net(enable_net)
        changes.connect(PORT, config.scan_enable, enable_net)
    stitch_pins = set()
    for name in sorted(elements):
        element = elements[name]
        current = net_of(name, element.enable_pin)
        if current is None:
            changes.connect(name, element.enable_pin, enable_net)
            stitch_pins.add((name, element.enable_pin))
        elif current != enable_net and not _traces_to_port(netlist, library, current, config.scan_enable):
            raise InputError(f"{name}/{element.enable_pin}", "scan-enable pin is connected to a net other than the scan-enable port")

    def connect_input(instance, pin, net):
        current = net_of(instance, pin)
        if current == net:
            return
        if current is not None:
            changes.disconnect(instance, pin)
        changes.connect(instance, pin, net)

    def add_buffer(cursor, name, kind, sink, segment, location):
        buffer = LinkBuffer(name, config.link_buffer, kind, sink, segment, location, f"{name}_y")
        link_buffers.append(buffer)
        x, y = _to_dbu(netlist, location)
        changes.add_instance(name, buffer.master, x, y)
        changes.add_net(buffer.output_net)
        cell = library.cell(buffer.master)
        changes.connect(name, cell.input_pin, cursor.net)
        buffer_inputs.add((name, cell.input_pin))
        changes.connect(name, cell.output_pin, buffer.output_net)
        cursor.through(name, _center_at(netlist, library, buffer.master, location), buffer.output_net, geometry)
        return buffer, cell

    def add_free_buffer(cursor, chain, number, sink, location):
        if cursor.segment is not None:
            return add_buffer(cursor, f"{prefix}sync{cursor.segment}_exit", "exit", sink, cursor.segment, location)
        return add_buffer(cursor, f"{prefix}{chain.name}_link{number}", "link", sink, None, location)

    buffer_inputs = set()
    for chain in chains:
        port_net = netlist.ports[chain.scan_in].net
        if port_net is None:
            port_net = f"{prefix}{chain.name}_in"
            changes.add_net(port_net)
            changes.connect(PORT, chain.scan_in, port_net)
        cursor = _Cursor(port_net, held(port_net), chain.scan_in, _port_point(netlist, chain.scan_in))
        first_link = len(links)
        previous_element = None
        runs = []
        latch_count = 0

        for position, subpath in enumerate(chain.subpaths):
            if position > 0:
                source = elements[previous_element]
                sink = elements[subpath.units[0].members[0]]
                latch = _make_latch(netlist, library, config, chain, latch_count, source, sink)
                latch_count += 1
                latches.append(latch)
                chain.latches.append(latch.name)
                cell = library.cell(latch.master)
                if cursor.held:
                    location = _before(netlist, library, config.link_buffer, latch.location)
                    add_free_buffer(cursor, chain, len(links) - first_link, f"{latch.name}/{cell.latch.data_pin}", location)
                x, y = _to_dbu(netlist, latch.location)
                changes.add_instance(latch.name, latch.master, x, y)
                changes.add_net(latch.output_net)
                changes.connect(latch.name, cell.latch.data_pin, cursor.net)
                changes.connect(latch.name, cell.latch.enable_pin, latch.leaf_net)
                changes.connect(latch.name, cell.latch.output_pin, latch.output_net)
                point = _center_at(netlist, library, latch.master, latch.location)
                cursor.through(latch.name, point, latch.output_net, geometry)
                cursor.segment = None
                runs.append(("latch", latch.name, cell.latch.data_pin, cell.latch.output_pin))

            current_run = None
            for unit in subpath.units:
                for part in unit.parts:
                    fixed = part.segment is not None or part.kept
                    for index, name in enumerate(part.members):
                        element = elements[name]
                        sink_label = f"{name}/{element.scan_in_pin}"
                        segment, stage = stage_of.get(name, (None, None))

                        # one link buffer where the link meets a dont-touch net or instance
                        location = _beside(netlist, library, name, config.link_buffer, after=False)
                        if segment is not None and stage == 0:
                            buffer, cell = add_buffer(cursor, f"{prefix}sync{segment.index}_entry", "entry",
                                                      sink_label, segment.index, location)
                            runs.append(("buffer", buffer.name, cell.input_pin, cell.output_pin))
                        elif segment is not None:
                            add_buffer(cursor, f"{prefix}sync{segment.index}_link{stage}", "inside",
                                       sink_label, segment.index, location)
                        elif cursor.held or name in design.dont_touch:
                            add_free_buffer(cursor, chain, len(links) - first_link, sink_label, location)

                        if index == 0 and (fixed or current_run is None or current_run[0] != "floating"):
                            current_run = ["ordered" if fixed else "floating", subpath.group, []]
                            runs.append(current_run)
                        point = _pin_point(netlist, name)
                        cursor.length += geometry.cost(cursor.point, point)
                        links.append(Link(chain.name, cursor.label, sink_label, list(cursor.cells), cursor.length))
                        stitch_pins.add((name, element.scan_in_pin))
                        connect_input(name, element.scan_in_pin, cursor.net)
                        output_net = net_of(name, element.output_pin)
                        if output_net is None:
                            output_net = f"{prefix}{chain.name}_{len(links)}_so"
                            changes.add_net(output_net)
                            changes.connect(name, element.output_pin, output_net)
                        cursor = _Cursor(output_net, held(output_net), f"{name}/{element.output_pin}", point)
                        if segment is not None and stage == len(segment.stages) - 1:
                            cursor.segment = segment.index
                        previous_element = name
                        current_run[2].append(name)
                    if fixed:
                        current_run = None

        if cursor.held:
            scan_out_point = _port_point(netlist, chain.scan_out)
            location = _centred(netlist, library, config.link_buffer, scan_out_point or cursor.point)
            add_free_buffer(cursor, chain, len(links) - first_link, chain.scan_out, location)
        cursor.length += geometry.cost(cursor.point, _port_point(netlist, chain.scan_out))
        links.append(Link(chain.name, cursor.label, chain.scan_out, list(cursor.cells), cursor.length))
        _connect_scan_out(netlist, library, changes, chain.scan_out, cursor.net)
        pieces.extend(_pieces(chain, runs, elements))
        chain.wirelength = sum(link.length for link in links if link.chain == chain.name)

    change_model.check_dont_touch(changes, netlist, design.dont_touch, stitch_pins, buffer_inputs, held_nets)
    scandef = scandef_model.ScanDef(config.top, pieces)
    return PlaceResult(design, chains, latches, link_buffers, links, changes, scandef, {})


def _center_at(netlist, library, master, location):
    width = _width(library, master, netlist)
    height = (netlist.site or {}).get("height") or 0.27
    return (location[0] + width / 2, location[1] + height / 2)


LOCKUP_PHASE = {
    ("rise", "rise"): "low",
    ("fall", "fall"): "high",
    ("fall", "rise"): "low",
}


def lockup_master(config, source_edge, sink_edge, leaf_polarity):
    """The latch master and the phase of the clock mux output in which it is
    transparent."""
    phase = LOCKUP_PHASE.get((source_edge, sink_edge))
    if phase is None:
        raise InputError(f"{source_edge} to {sink_edge}", "no lockup latch is made for a rising to falling change")
    transparent_on_pin = phase if leaf_polarity == 0 else ("high" if phase == "low" else "low")
    master = config.lockup_high if transparent_on_pin == "high" else config.lockup_low
    return master, phase, transparent_on_pin


def _make_latch(netlist, library, config, chain, index, source, sink):
    master, phase, transparent = lockup_master(config, source.effective_edge, sink.effective_edge, source.leaf_polarity)
    name = f"{config.prefix}{chain.name}_lockup{index}"
    location = _beside(netlist, library, source.name, master, after=True)
    return Latch(name, master, source.name, sink.name, source.leaf_net, source.leaf_polarity,
                 phase, transparent, location, f"{name}_q")


def _tie_source(netlist, library, net_name):
    """The tie cell that drives a net, directly or through buffers, with the
    buffers from the net back to the tie, or None."""
    buffers = []
    for _ in range(64):
        net = netlist.nets.get(net_name)
        if net is None or len(net.drivers) != 1 or net.drivers[0][0] == PORT:
            return None
        instance = netlist.instances[net.drivers[0][0]]
        cell = library.cell(instance.master)
        if cell is None:
            return None
        if cell.kind == "tie":
            return instance.name, buffers
        if cell.kind != "buffer":
            return None
        buffers.append(instance.name)
        net_name = instance.pins.get(cell.input_pin)
        if net_name is None:
            return None
    return None


def _connect_scan_out(netlist, library, changes, port_name, net):
    port = netlist.ports[port_name]
    if port.net == net:
        return
    if port.net is None:
        changes.connect(PORT, port_name, net)
        return
    if not netlist.nets[port.net].drivers:
        changes.disconnect(PORT, port_name)
        changes.connect(PORT, port_name, net)
        return
    source = _tie_source(netlist, library, port.net)
    if source is None:
        raise InputError(port_name, "scan-out port is driven by logic other than a tie cell")
    tie, buffers = source

    # the port buffer stays, and the input of the one nearest the tie moves
    if buffers:
        nearest = netlist.instances[buffers[-1]]
        pin = library.cell(nearest.master).input_pin
        tie_net = nearest.pins[pin]
        changes.disconnect(nearest.name, pin)
        changes.connect(nearest.name, pin, net)
        moved = (nearest.name, pin)
    else:
        tie_net = port.net
        changes.disconnect(PORT, port_name)
        changes.connect(PORT, port_name, net)
        moved = (PORT, port_name)
    if all(load == moved for load in netlist.nets[tie_net].loads):
        changes.remove_instance(tie)


def _pieces(chain, runs, elements):
    pieces = []
    between = []
    previous = None
    for run in runs:
        if run[0] in ("latch", "buffer"):
            between.append(run)
            continue
        kind, group, names = run
        entries = [scandef_model.Entry(name, elements[name].scan_in_pin, elements[name].output_pin) for name in names]
        if previous is None:
            start = (scandef_model.PIN, chain.scan_in)
        else:
            last = previous.floating[-1] if previous.floating else previous.ordered[-1]
            # a latch followed by an entry buffer joins at the latch, and the
            # buffer is then an ordinary buffer on the link
            if between:
                previous.stop = (between[0][1], between[0][2])
                start = (between[0][1], between[0][3])
            else:
                previous.stop = (last.instance, last.output)
                start = (last.instance, last.output)
        piece = scandef_model.Piece(
            scandef_model.piece_name(chain.name, len(pieces)), group, start, None,
            entries if kind == "floating" else [], entries if kind == "ordered" else [],
        )
        pieces.append(piece)
        previous = piece
        between = []
    if previous is not None:
        previous.stop = (scandef_model.PIN, chain.scan_out)
    return pieces


# command

def _load_libraries(config):
    cache = default_cache_dir()
    libraries = {}
    for corner, patterns in config.liberty.items():
        libraries[corner] = Library.load(expand_patterns(patterns), cache)
    return libraries


def _compare_netlist(netlist, path, library):
    from .verilog import read_verilog
    other = read_verilog([path], library, netlist.top)

    # cells with no signal pin (taps, fillers) are not written to Verilog
    def signal_instances(design):
        return {name for name, instance in design.instances.items()
                if any(net is not None for net in instance.pins.values())}

    ours, theirs = signal_instances(netlist), signal_instances(other)
    if ours != theirs:
        different = sorted(ours ^ theirs)
        raise InputError(path, f"netlist does not match the database (instance {different[0]})")
    for name in sorted(ours):
        if other.instances[name].master != netlist.instances[name].master:
            raise InputError(path, f"netlist does not match the database (master of {name})")

    def partition(design):
        groups = {}
        for name in sorted(ours):
            instance = design.instances[name]
            for pin, net in instance.pins.items():
                if net is not None:
                    groups.setdefault(net, set()).add((name, pin))
        for name, port in design.ports.items():
            if port.net is not None:
                groups.setdefault(port.net, set()).add((PORT, name))
        return {frozenset(members) for members in groups.values()}

    if partition(netlist) != partition(other):
        raise InputError(path, "netlist does not match the database (connections differ)")


def run(args):
    started = time.perf_counter()
    config = load_config(args.config)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("result.odb", "result.v"):
        if (out / name).exists():
            (out / name).unlink()

    libraries = _load_libraries(config)
    library = libraries["slow"]

    inputs = [args.config]
    if args.facts:
        facts = args.facts
    else:
        from . import openroad
        if not Path(args.db).is_file():
            raise InputError(args.db, "database is missing")
        facts = str(out / "design.json")
        openroad.dump_design(args.db, facts)
        inputs.append(args.db)
    inputs.append(facts)
    netlist = from_design_json(facts)
    if netlist.top != config.top:
        raise InputError(str(args.facts or args.db), f"top module is {netlist.top}, the configuration names {config.top}")
    if args.netlist:
        _compare_netlist(netlist, args.netlist, library)
        inputs.append(args.netlist)
    for corner in sorted(libraries):
        inputs.extend(libraries[corner].sources)

    earlier = None
    earlier_netlist = None
    if args.earlier_netlist and not args.scandef:
        raise InputError(args.earlier_netlist, "--earlier-netlist is given without the --scandef stitched from it")
    if args.scandef:
        earlier = scandef_model.read(args.scandef)
        inputs.append(args.scandef)
    if args.earlier_netlist:
        from .verilog import read_verilog
        earlier_netlist = read_verilog([args.earlier_netlist], library, netlist.top)
        inputs.append(args.earlier_netlist)
    result = place(netlist, library, config, earlier, earlier_netlist)

    changes_path = out / "changes.tcl"
    change_model.write_tcl(result.changes, changes_path, netlist)
    scandef_model.write(result.scandef, out / "scan.def")
    if not args.facts:
        openroad.replay(args.db, str(changes_path), str(out / "result.odb"), str(out / "result.v"))

    report = report_writer.place_report(config, netlist, library, result, inputs, time.perf_counter() - started)
    report_writer.write(report, out)
    return 0
