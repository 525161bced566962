"""Fewest nets that must cross each cut of a cut_count.tcl dump, with every gate that kept no name free to stand on
either side. Cells that kept their name and fixed places stay on their side. This is the lower bound of the count."""
import collections
import sys


def read_dump(path):
    cuts = []
    nets = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "cut":
                cuts.append((float(fields[1]), int(fields[2]), int(fields[3]), " ".join(fields[4:])))
                continue
            members = []
            for field in fields:
                parts = field.split(":")
                if parts[0] == "x":
                    members.append((None, float(parts[1]), False))
                elif len(parts) == 3:
                    members.append((parts[0], float(parts[1]), parts[2] == "1"))
                else:
                    raise SystemExit(f"cut_mincut: FAIL, unparsed member {field!r}")
            nets.append(members)
    if not cuts or not nets:
        raise SystemExit(f"cut_mincut: FAIL, no cuts or nets in {path}")
    return cuts, nets


class Flow:
    def __init__(self):
        self.head = []
        self.target = []
        self.capacity = []
        self.edges = collections.defaultdict(list)

    def add(self, source, target, capacity):
        for start, end, value in ((source, target, capacity), (target, source, 0)):
            self.edges[start].append(len(self.target))
            self.target.append(end)
            self.capacity.append(value)

    def maximum(self, source, sink):
        total = 0
        while True:
            level = {source: 0}
            queue = collections.deque([source])
            while queue:
                node = queue.popleft()
                for edge in self.edges[node]:
                    if self.capacity[edge] > 0 and self.target[edge] not in level:
                        level[self.target[edge]] = level[node] + 1
                        queue.append(self.target[edge])
            if sink not in level:
                return total
            pointer = {node: 0 for node in level}
            while True:
                pushed = self.push(source, sink, level, pointer)
                if not pushed:
                    break
                total += pushed

    def push(self, source, sink, level, pointer):
        path = []
        node = source
        while node != sink:
            edges = self.edges[node]
            while pointer[node] < len(edges):
                edge = edges[pointer[node]]
                following = self.target[edge]
                if self.capacity[edge] > 0 and level.get(following) == level[node] + 1:
                    break
                pointer[node] += 1
            else:
                if not path:
                    return 0
                level[node] = -1
                node = self.target[path.pop() ^ 1]
                pointer[node] += 1
                continue
            path.append(edges[pointer[node]])
            node = self.target[edges[pointer[node]]]
        amount = min(self.capacity[edge] for edge in path)
        for edge in path:
            self.capacity[edge] -= amount
            self.capacity[edge ^ 1] += amount
        return amount


def minimum_cut(nets, cut):
    infinite = 1 << 30
    flow = Flow()
    source, sink = "source", "sink"
    for index, members in enumerate(nets):
        ends = []
        for cell, x, movable in members:
            if cell is not None and movable:
                ends.append(cell)
            else:
                ends.append(source if x < cut else sink)
        if len(set(ends)) < 2:
            continue
        entry, leave = ("in", index), ("out", index)
        flow.add(entry, leave, 1)
        for end in set(ends):
            flow.add(end, entry, infinite)
            flow.add(leave, end, infinite)
    return flow.maximum(source, sink)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: cut_mincut.py DUMP")
    cuts, nets = read_dump(sys.argv[1])
    print(f"{'cut':34s} {'x':>9s} {'nets':>6s} {'tracks':>7s} {'ratio':>7s} {'router':>7s}")
    worst = 0.0
    for x, tracks, router_tracks, label in cuts:
        count = minimum_cut(nets, x)
        worst = max(worst, count / router_tracks)
        print(f"{label:34s} {x:9.1f} {count:6d} {tracks:7d} {count / tracks:7.2f} {count / router_tracks:7.2f}")
    print(f"cut_mincut: worst cut at {100 * worst:.0f}% of the tracks the router keeps")


if __name__ == "__main__":
    main()
