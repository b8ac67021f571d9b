#!/usr/bin/env python3
"""Random fills of the key and SEID tables with the insert search as built.

Writes the figures of the specification's Hash tables section:
    python3 model/hash_fill.py            # every row of the table, 200 fills each
    python3 model/hash_fill.py --fills 20 # a quicker look
"""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reference import hashing  # noqa: E402

WAYS = hashing.WAYS
DEPTH = 16


class Table:
    def __init__(self, kind, search, budget, remembered):
        self.kind = kind
        self.slots_per_row = 2 if kind == "key" else 1
        self.search = search
        self.budget = budget
        self.remembered = remembered
        self.slots = {}
        self.rows = {}

    def free_slot(self, way, row):
        for slot in range(self.slots_per_row):
            if (way, row, slot) not in self.slots:
                return (way, row, slot)
        return None

    def move_along(self, path, free):
        # The path is applied from its free end back to the new key
        for position in reversed(path):
            self.slots[free] = self.slots.pop(position)
            free = position

    def insert(self, key, rows):
        """Places the key; returns (placed, node expansions)."""
        self.rows[key] = rows
        for way in range(WAYS):
            free = self.free_slot(way, rows[way])
            if free is not None:
                self.slots[free] = key
                return True, 0
        if self.search == "none":
            return False, 0
        if self.search == "breadth":
            return self.breadth_first(key, rows)
        return self.depth_first(key, rows)

    def other_rows(self, position):
        rows = self.rows[self.slots[position]]
        return [(way, rows[way]) for way in range(WAYS) if way != position[0]]

    def depth_first(self, key, rows):
        expanded = [0]
        visited = []

        def expand(path):
            expanded[0] += 1
            if len(visited) < self.remembered:
                visited.append(path[-1])
            candidates = self.other_rows(path[-1])
            for way, row in candidates:
                free = self.free_slot(way, row)
                if free is not None:
                    return free
            if len(path) >= DEPTH:
                return None
            for way, row in candidates:
                for slot in range(self.slots_per_row):
                    child = (way, row, slot)
                    if child in path or child in visited:
                        continue
                    if expanded[0] >= self.budget:
                        return None
                    path.append(child)
                    free = expand(path)
                    if free is not None:
                        return free
                    path.pop()
            return None

        for way in range(WAYS):
            for slot in range(self.slots_per_row):
                start = (way, rows[way], slot)
                if start in visited or expanded[0] >= self.budget:
                    continue
                path = [start]
                free = expand(path)
                if free is not None:
                    self.move_along(path, free)
                    self.slots[start] = key
                    return True, expanded[0]
        return False, expanded[0]

    def breadth_first(self, key, rows):
        # No node limit: every key with a path of up to 16 moves is placed
        starts = [(way, rows[way], slot) for way in range(WAYS) for slot in range(self.slots_per_row)]
        parent = {start: None for start in starts}
        frontier = list(starts)
        expanded = 0
        for _ in range(DEPTH):
            following = []
            for position in frontier:
                expanded += 1
                for way, row in self.other_rows(position):
                    free = self.free_slot(way, row)
                    if free is not None:
                        path = []
                        while position is not None:
                            path.append(position)
                            position = parent[position]
                        path.reverse()
                        self.move_along(path, free)
                        self.slots[path[0]] = key
                        return True, expanded
                    for slot in range(self.slots_per_row):
                        child = (way, row, slot)
                        if child not in parent:
                            parent[child] = position
                            following.append(child)
            frontier = following
        return False, expanded


def random_keys(kind, count, rng):
    keys = []
    seen = set()
    while len(keys) < count:
        if kind == "key":
            # One session: a UE address and seven TEIDs
            batch = [(1, rng.getrandbits(32))] + [(0, rng.getrandbits(32)) for _ in range(7)]
        else:
            batch = [rng.getrandbits(64)]
        for key in batch:
            if key not in seen:
                seen.add(key)
                keys.append(key)
    return keys[:count]


def fill(kind, count, search, budget, remembered, seed):
    rng = random.Random(seed)
    table = Table(kind, search, budget, remembered)
    unplaced = 0
    most_expanded = 0
    for key in random_keys(kind, count, rng):
        rows = hashing.key_rows(*key) if kind == "key" else hashing.seid_rows(key)
        placed, expanded = table.insert(key, rows)
        unplaced += not placed
        most_expanded = max(most_expanded, expanded)
    return unplaced, most_expanded


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--fills", type=int, default=200)
    parser.add_argument("--budget", type=int, default=1024, help="node expansions before a search gives up")
    parser.add_argument("--remembered", type=int, default=32, help="expanded nodes that are not searched again")
    arguments = parser.parse_args()

    rows = [("seid", 768, "none"), ("seid", 768, "depth"), ("key", 2048, "depth"), ("key", 2048, "breadth"),
            ("key", 2000, "depth")]
    print("fill       search   unplaced_mean  unplaced_most  fills_over_8  most_expansions")
    for kind, count, search in rows:
        results = [fill(kind, count, search, arguments.budget, arguments.remembered, 1000 + number)
                   for number in range(arguments.fills)]
        unplaced = [r[0] for r in results]
        print("%4d %-5s %-8s %13.1f %14d %7d of %d %16d" % (
            count, kind, search, sum(unplaced) / len(unplaced), max(unplaced), sum(u > 8 for u in unplaced),
            len(unplaced), max(r[1] for r in results)))


if __name__ == "__main__":
    main()
