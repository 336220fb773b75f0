"""Blob merger model"""

from .labeler import LEFT_SIDE, RIGHT_SIDE, Sums, find_root
from .types import BLOB_LINES, HEADS


class Blob:
    __slots__ = ("sums", "open_fragments", "number")

    def __init__(self, number, pol):
        self.number = number
        self.sums = Sums(pol=pol)
        self.open_fragments = 0


class Node:
    __slots__ = ("parent", "blob")

    def __init__(self, blob):
        self.parent = None
        self.blob = blob

    def root(self):
        return find_root(self)


def touches(a, b):
    return a.pol == b.pol and b.start <= a.end + 1 and a.start <= b.end + 1


class Merger:
    def __init__(self):
        self.nodes = {}
        self.open_blobs = {}
        self.blob_numbers = 0
        self.previous_edges = [[[], []] for _ in range(HEADS)]
        self.retiring = []
        self.blobs_in_use = 0
        self.peak_blobs = 0

    def node(self, fragment):
        return self.nodes[fragment].root()

    def unite(self, first, second):
        a, b = self.node(first), self.node(second)
        if a is b:
            return
        if b.blob.number < a.blob.number:
            a, b = b, a
        b.parent = a
        a.blob.sums.add(b.blob.sums)
        a.blob.open_fragments += b.blob.open_fragments
        del self.open_blobs[b.blob.number]
        b.blob = None

    def step(self, line, heads):
        """Merge one line, given each labeler's LabelerLine, and return its records"""
        records = []

        # open a blob for each new seam fragment
        for result in heads:
            for event in result.new_seams:
                blob = Blob(self.blob_numbers, event.fragment.sums.pol)
                self.blob_numbers += 1
                blob.open_fragments = 1
                self.nodes[event.fragment] = Node(blob)
                self.open_blobs[blob.number] = blob
        self.blobs_in_use = len(self.open_blobs)
        self.peak_blobs = max(self.peak_blobs, self.blobs_in_use)

        # add flushes
        for result in heads:
            for event in result.flushes:
                self.node(event.fragment).blob.sums.add(event.sums)

        # unite blobs that touch across a seam
        edges = [[[], []] for _ in range(HEADS)]
        for head, result in enumerate(heads):
            for event in result.edge_runs:
                edges[head][event.side].append(event)
        for seam in range(HEADS - 1):
            left_now = edges[seam][RIGHT_SIDE]
            left_before = self.previous_edges[seam][RIGHT_SIDE]
            right_now = edges[seam + 1][LEFT_SIDE]
            right_before = self.previous_edges[seam + 1][LEFT_SIDE]
            for runs_a, runs_b in ((left_now, right_now), (left_now, right_before),
                                   (left_before, right_now)):
                for a in runs_a:
                    for b in runs_b:
                        if touches(a, b):
                            self.unite(a.fragment, b.fragment)
        self.previous_edges = edges

        # apply labeler unions
        for result in heads:
            for event in result.unions:
                self.unite(event.absorbed, event.survivor)
                self.node(event.survivor).blob.open_fragments -= 1

        # apply closes
        for result in heads:
            for event in result.closes:
                blob = self.node(event.fragment).blob
                blob.open_fragments -= 1
                blob.sums.reset_cut |= event.reset_cut
                if blob.open_fragments == 0:
                    del self.open_blobs[blob.number]
                    if blob.sums.area:
                        records.append(blob.sums.record())

        # cut blobs at the ring length
        for blob in self.open_blobs.values():
            first = blob.sums.first_line
            if first is not None and first <= line - (BLOB_LINES - 1):
                if blob.sums.area:
                    records.append(blob.sums.record(line, clipped=True))
                blob.sums = Sums(pol=blob.sums.pol)

        # pass interior records on
        for result in heads:
            records.extend(event.record for event in result.records)

        # Keep a retired fragment's node for one more line, because the next line's contacts
        # still see the edge runs that named it on this line.
        for fragment in self.retiring:
            del self.nodes[fragment]
        self.retiring = [event.fragment for result in heads for event in result.closes]
        self.retiring += [event.absorbed for result in heads for event in result.unions]
        return records
