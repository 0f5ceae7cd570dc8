"""Reference model of the Wadena-BSU search rules (Wadena-BSU interface, Search rules)."""

from dataclasses import dataclass, field

STATUS_ACCEPTED = 0
STATUS_REFUSED_D = 1
STATUS_REFUSED_W = 2
STATUS_REFUSED_K = 3

ENTRY_PADDING = (1 << 56) - 1
MAX_NEIGHBORS = 16


@dataclass
class Descriptor:
    host_id: int
    entry: int
    dimensions: int
    width: int
    k: int
    hop_limit: int

    def payload(self):
        value = self.host_id & 0xFFFFFFFF
        value |= (self.entry & 0xFFFFFFFF) << 32
        value |= (self.dimensions & 0x1FF) << 64
        value |= (self.width & 0x3F) << 80
        value |= (self.k & 0x3F) << 88
        value |= (self.hop_limit & 0xFF) << 96
        return value


@dataclass
class Outcome:
    status: int
    hops: list = field(default_factory=list)
    entries: list = field(default_factory=list)
    valid: int = 0
    expanding: int = 0

    def result_entries(self, k):
        words = [(node | (distance << 32)) for distance, node in self.entries[:self.valid]]
        return words + [ENTRY_PADDING] * (k - self.valid)


def descriptor_status(dimensions, width, k):
    if not 16 <= dimensions <= 256:
        return STATUS_REFUSED_D
    if not 1 <= width <= 32:
        return STATUS_REFUSED_W
    if not 1 <= k <= width:
        return STATUS_REFUSED_K
    return STATUS_ACCEPTED


def visited_hash(node, seed):
    x = (node ^ ((seed << 16) | seed)) & 0xFFFFFFFF
    y = (x + (((x & 0xFFFF) << 16) | (x >> 16))) & 0xFFFFFFFF
    return (y & 0x7FF) ^ ((y >> 11) & 0x7FF) ^ ((y >> 22) & 0x3FF)


def distance(query, vector, dimensions):
    return sum((query[i] - vector[i]) ** 2 for i in range(dimensions))


class Beam:
    def __init__(self, width):
        self.width = width
        self.entries = []

    def insert(self, node, dist):
        if len(self.entries) >= self.width and dist >= self.entries[-1][0]:
            return False
        position = len(self.entries)
        while position > 0 and self.entries[position - 1][0] > dist:
            position -= 1
        self.entries.insert(position, [dist, node, False])
        del self.entries[self.width:]
        return True

    def narrow(self, k, step):
        self.width = max(k, self.width - step)
        del self.entries[self.width:]

    def next_unexpanded(self):
        for entry in self.entries:
            if not entry[2]:
                return entry
        return None


def search(descriptor, query, graph, vectors, seed, step, trace=None):
    """Runs one query; graph maps a node id to its neighbor list, vectors a node id to its vector.

    With a trace list, each hop appends a list of (node, fate, distance, threshold) for its candidates, with fate
    "skipped", "inserted" or "refused" and threshold the last distance of a full beam (None while not full)."""
    status = descriptor_status(descriptor.dimensions, descriptor.width, descriptor.k)
    if status != STATUS_ACCEPTED:
        return Outcome(status)

    beam = Beam(descriptor.width)
    visited = set()
    outcome = Outcome(STATUS_ACCEPTED)

    def score(candidates):
        inserted = False
        fates = []
        for node in candidates:
            bit = visited_hash(node, seed)
            if bit in visited:
                fates.append((node, "skipped", None, None))
                continue
            visited.add(bit)
            threshold = beam.entries[-1][0] if len(beam.entries) >= beam.width else None
            dist = distance(query, vectors[node], descriptor.dimensions)
            taken = beam.insert(node, dist)
            inserted = inserted or taken
            fates.append((node, "inserted" if taken else "refused", dist, threshold))
        if trace is not None:
            trace.append(fates)
        return inserted

    # seed hop
    outcome.hops.append(descriptor.entry)
    score([descriptor.entry])

    # expanding hops
    while outcome.expanding < descriptor.hop_limit:
        entry = beam.next_unexpanded()
        if entry is None:
            break
        entry[2] = True
        outcome.expanding += 1
        outcome.hops.append(entry[1])
        neighbors = graph.get(entry[1], [])
        assert len(neighbors) <= MAX_NEIGHBORS
        if not score(neighbors):
            beam.narrow(descriptor.k, step)

    outcome.valid = min(descriptor.k, len(beam.entries))
    outcome.entries = [(dist, node) for dist, node, _ in beam.entries]
    return outcome
