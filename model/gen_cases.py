#!/usr/bin/env python3
"""Writes the testbench's graphs, queries and expected records into tests/cases/."""

import argparse
import glob
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from bsu_model import Descriptor, search, visited_hash, distance, MAX_NEIGHBORS  # noqa: E402
from lanes import lanes_of  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
RECORD_WORDS = 19
NODE_WORDS = 21
MARK_FIELDS = 3

FLAG_PAIR_FIRST = 1
FLAG_PAIR_SECOND = 2
FLAG_REUSE_FIRST = 4
FLAG_REUSE_LATE = 8
FLAG_HELD = 16


class Query:
    def __init__(self, descriptor, vector, group, step, seed, lane=0, flags=0, junk=0):
        self.descriptor = descriptor
        self.vector = vector
        self.group = group
        self.step = step
        self.seed = seed
        self.lane = lane
        self.flags = flags
        self.junk = junk


class Run:
    def __init__(self, name, seed, lanes):
        self.name = name
        self.lanes = lanes
        self.random = random.Random(seed)
        self.graph = {}
        self.vectors = {}
        self.queries = []
        self.next_host = 0x1000

    def host_id(self):
        self.next_host += self.random.randint(1, 40)
        return self.next_host

    def fresh_id(self, avoid_bits=None, seed=0):
        while True:
            node = self.random.getrandbits(32)
            if node in self.vectors:
                continue
            if avoid_bits is not None:
                bit = visited_hash(node, seed)
                if bit in avoid_bits:
                    continue
                avoid_bits.add(bit)
            return node

    def add_node(self, node, vector, neighbors=()):
        assert len(neighbors) <= MAX_NEIGHBORS
        self.vectors[node] = [max(-128, min(127, value)) for value in vector] + [0] * (256 - len(vector))
        self.graph[node] = list(neighbors)

    def random_vector(self, spread, center=None):
        center = center or [0] * 256
        return [max(-128, min(127, center[i] + self.random.randint(-spread, spread))) for i in range(256)]

    def random_graph(self, count, degree, spread):
        nodes = [self.fresh_id() for _ in range(count)]
        for node in nodes:
            self.add_node(node, self.random_vector(spread))
        for node in nodes:
            size = self.random.randint(*degree)
            self.graph[node] = [self.random.choice(nodes) for _ in range(size)]
        return nodes

    def add_query(self, descriptor, vector, group=0, step=4, seed=0, lane=None, flags=0, junk=0):
        lane = self.random.randint(0, 3) if lane is None else lane
        query = Query(descriptor, list(vector), group, step, seed, lane, flags, junk)
        self.queries.append(query)
        return query


# case construction

def chain_query(run, host, dimensions, width, k, hops, seed, spread_top=40, fanout=MAX_NEIGHBORS):
    """A query whose every candidate is closer than all before it, so no candidate can abort."""
    query = [run.random.randint(-50, 50) for _ in range(256)]
    count = 1 + fanout * hops
    candidates = []
    for i in range(count):
        scale = spread_top - (spread_top - 2) * i // count
        vector = [query[j] + run.random.choice((-1, 1)) * (scale + run.random.randint(0, 3)) for j in range(256)]
        vector = [max(-128, min(127, value)) for value in vector]
        candidates.append(vector)
    candidates.sort(key=lambda vector: -distance(query, vector, dimensions))

    bits = set()
    ids = [run.fresh_id(bits, seed) for _ in range(count)]
    for node, vector in zip(ids, candidates):
        run.add_node(node, vector)

    groups = [ids[0:1]] + [ids[1 + fanout * h:1 + fanout * (h + 1)] for h in range(hops)]
    parent = ids[0]
    for h in range(hops):
        run.graph[parent] = groups[h + 1]
        parent = min(groups[h + 1], key=lambda node: distance(query, run.vectors[node], dimensions))

    return Descriptor(host, ids[0], dimensions, width, k, hops), query


def step_probe(run, host):
    """A query whose count of expanding HOPs tells the narrowing step apart for steps 0 to 5."""
    query = run.random_vector(40)
    bits = set()
    ids = [run.fresh_id(bits) for _ in range(32)]
    for i, node in enumerate(ids):
        vector = list(query)
        vector[0] = query[0] + (i + 1 if query[0] < 0 else -(i + 1))
        run.add_node(node, vector, [ids[0]])
    run.graph[ids[0]] = ids[1:17]
    run.graph[ids[1]] = ids[17:]
    return Descriptor(host, ids[0], 16, 32, 1, 255), query


def lane_settings():
    """The lane counts that the design descriptions build, each of which gets its own abort marks."""
    paths = [os.path.join(ROOT, "design.json")] + sorted(glob.glob(os.path.join(ROOT, "designs", "*.json")))
    settings = sorted({lanes_of(path) for path in paths})
    if not 1 <= len(settings) <= MARK_FIELDS:
        sys.exit("gen_cases.py: {} lane settings, the case files hold at most {}".format(len(settings), MARK_FIELDS))
    return settings


def first_pass_crosses(query, vector, dimensions, threshold, lanes):
    """The partial sum after the first read, which covers as many dimensions as there are distance lanes."""
    return threshold is not None and distance(query, vector, min(dimensions, lanes)) >= threshold


def trace_of(run, query):
    trace = []
    search(query.descriptor, query.vector, run.graph, run.vectors, query.seed, query.step, trace)
    return trace


def abort_hops(run, query, lanes):
    """Expanding hops whose candidates are all scored and all cross the threshold in their first read."""
    mask = 0
    for hop, fates in enumerate(trace_of(run, query)):
        if hop == 0 or hop > 31 or not fates:
            continue
        if all(fate != "skipped" and first_pass_crosses(query.vector, run.vectors[node],
                                                        query.descriptor.dimensions, threshold, lanes)
               for node, fate, _, threshold in fates):
            mask |= 1 << hop
    return mask


def junk_tail(run, vector, dimensions):
    chunks = -(-dimensions // 16)
    return vector[:dimensions] + [run.random.randint(-128, 127) for _ in range(chunks * 16 - dimensions)] + \
        vector[chunks * 16:]


def tie_pool(run, dimensions, count, base):
    """Nodes that differ from the base vector in a few dimensions by small steps, so that many distances tie.
    Most differ only in the last eight dimensions and so cross a threshold only in their last read."""
    nodes = [run.fresh_id() for _ in range(count)]
    for i, node in enumerate(nodes):
        vector = list(base)
        if i % 3:
            places = range(dimensions - 8, dimensions)
        else:
            places = run.random.sample(range(dimensions), 8)
        for j in places:
            vector[j] = max(-128, min(127, vector[j] + run.random.choice((0, 0, 1, -1, 2, -2, 3))))
        run.add_node(node, vector)
    for node in nodes:
        run.graph[node] = [run.random.choice(nodes) for _ in range(16)]
    return nodes


def full_beam_queries(run, dimension_counts, per_count, group, step, seed, hops=(6, 10), junk=1):
    """W = 32 queries over tie pools, most with k = 32."""
    for dimensions in dimension_counts:
        base = [run.random.randint(-60, 60) for _ in range(256)]
        nodes = tie_pool(run, dimensions, 90, base)
        for i in range(per_count):
            k = 31 if i % 4 == 3 else 32
            descriptor = Descriptor(run.host_id(), run.random.choice(nodes), dimensions, 32, k,
                                    run.random.randint(*hops))
            vector = junk_tail(run, base, dimensions) if junk else base
            run.add_query(descriptor, vector, group=group, step=step, seed=seed, junk=junk)


def abort_query(run, host, abort_count, seed):
    """A query whose beam is full after two hops and whose later hops list only far nodes, so that every
    candidate of those hops crosses the threshold in its first read."""
    dimensions = 256
    query = [run.random.randint(-50, 50) for _ in range(256)]
    bits = set()

    def near(spread):
        return [max(-128, min(127, value + run.random.randint(-spread, spread))) for value in query]

    def far():
        return [max(-128, min(127, value + run.random.choice((-120, 120)))) for value in query]

    entry = run.fresh_id(bits, seed)
    run.add_node(entry, near(6))
    first = [run.fresh_id(bits, seed) for _ in range(MAX_NEIGHBORS)]
    for node in first:
        run.add_node(node, near(4))
    second = [run.fresh_id(bits, seed) for _ in range(MAX_NEIGHBORS)]
    for node in second:
        run.add_node(node, near(2))
    run.graph[entry] = first
    nearest = min(first, key=lambda node: distance(query, run.vectors[node], dimensions))
    run.graph[nearest] = second
    for node in second:
        lost = [run.fresh_id(bits, seed) for _ in range(MAX_NEIGHBORS)]
        for other in lost:
            run.add_node(other, far())
        run.graph[node] = lost
    return Descriptor(host, entry, dimensions, 32, 32, 2 + abort_count), query


def add_abort_group(run, group, step, seed):
    for _ in range(4):
        descriptor, vector = abort_query(run, run.host_id(), 5, seed)
        query = run.add_query(descriptor, vector, group=group, step=step, seed=seed)
        for lanes in run.lanes:
            assert bin(abort_hops(run, query, lanes)).count("1") >= 5, "abort query without its far hops"


def build_workload(run):
    """Every candidate of every hop is inserted, so none is skipped or aborted in the measured window."""
    seed = 0x5A17
    for _ in range(32):
        descriptor, vector = chain_query(run, run.host_id(), 256, 32, 8, 3, seed)
        query = run.add_query(descriptor, vector, step=4, seed=seed)
        for fates in trace_of(run, query):
            assert all(fate == "inserted" for _, fate, _, _ in fates), "workload candidate not inserted"
        assert len(set(node for fates in trace_of(run, query)[1:] for node, _, _, _ in fates)) == \
            MAX_NEIGHBORS * 3, "workload neighbor ids repeat"


def build_short_hops(run):
    seed = 0x0321
    nodes = run.random_graph(300, (1, 3), 60)
    for _ in range(120):
        width = run.random.randint(4, 16)
        descriptor = Descriptor(run.host_id(), run.random.choice(nodes), 16, width,
                                run.random.randint(1, width), run.random.randint(6, 16))
        run.add_query(descriptor, run.random_vector(60), step=2, seed=seed)

    # one long query for every slot once all are free again
    full_beam_queries(run, (16,), 32, 1, 2, seed, hops=(14, 18), junk=0)


def build_open_backlog(run):
    """Lanes take turns, so the 40 OPENs that the bench queues once the first 32 hold every slot wait on
    every lane."""
    seed = 0x7E01
    nodes = run.random_graph(150, (2, 6), 50)
    for i in range(72):
        width = run.random.randint(6, 16)
        descriptor = Descriptor(run.host_id(), run.random.choice(nodes), 48, width,
                                run.random.randint(1, width), run.random.randint(8, 14))
        run.add_query(descriptor, run.random_vector(50), step=2, seed=seed, lane=i % 4)

    # one long query for every slot once all are free again
    full_beam_queries(run, (32,), 32, 1, 2, seed, hops=(14, 18), junk=0)


def build_bank_switch(run):
    """Pairs of queries with one OPEN. The bench binds the first vector to a partition's even
    assignments and the second to its odd ones, so every partition holds both kinds."""
    seed = 0x0B0B
    dimensions = 64
    center_near = [run.random.randint(-30, 30) for _ in range(256)]
    center_far = [max(-128, min(127, value + run.random.choice((-70, 70)))) for value in center_near]

    entry = run.fresh_id()
    run.add_node(entry, run.random_vector(20, center_near))
    hub = run.fresh_id()
    run.add_node(hub, run.random_vector(6, center_near))
    sparse = run.fresh_id()
    run.add_node(sparse, run.random_vector(6, center_far))

    # dense region around the near center, where every node has a full list
    dense = [run.fresh_id() for _ in range(48)]
    for node in dense:
        run.add_node(node, run.random_vector(12, center_near))
    run.graph[hub] = dense[:16]
    for node in dense:
        run.graph[node] = run.random.sample(dense, 16)

    # sparse chain near the far center, one neighbor a hop
    chain = [run.fresh_id() for _ in range(8)]
    for node in chain:
        run.add_node(node, run.random_vector(10, center_far))
    run.graph[sparse] = [chain[0]]
    for a, b in zip(chain, chain[1:]):
        run.graph[a] = [b]
    run.graph[chain[-1]] = []
    run.graph[entry] = [hub, sparse]

    for _ in range(12):
        descriptor = Descriptor(run.host_id(), entry, dimensions, 10, 4, 5)
        full = run.add_query(descriptor, run.random_vector(3, center_near), step=1, seed=seed,
                             flags=FLAG_PAIR_FIRST)
        empty = run.add_query(descriptor, run.random_vector(3, center_far), step=1, seed=seed,
                              flags=FLAG_PAIR_SECOND, lane=full.lane)
        assert full and empty

    # Three queries with full beams of 256 dimensions for each partition. With a slow gather engine each answer
    # finds its partition idle and its own beam spilled.
    for _ in range(12):
        descriptor, vector = chain_query(run, run.host_id(), 256, 32, 8, 6, seed)
        run.add_query(descriptor, vector, group=1, step=1, seed=seed)

    # Group 2 takes every slot in dispatch order, all on lane 0. P0 slots 0 to 2 hold long queries with four
    # neighbors a hop, so their banks compute in less time than a switch of full beams takes and the spill array
    # idles about one cycle a switch. The queries in P0 slots 4 and 5 end first, one bank apart, and the others wait
    # with their vectors held. The last two OPENs can only take those two slots, and they walk a chain of full hops,
    # so their beams are spilled at every switch while the partition goes on switching.
    busy, vector = chain_query(run, run.host_id(), 16, 32, 32, 60, seed, fanout=4)
    for position in range(32):
        slot, partition = divmod(position, 4)
        if partition == 0 and slot < 3:
            hops, width, flags = 60, 32, 0
        elif partition == 0 and slot in (4, 5):
            hops, width, flags = 3, 32, 0
        else:
            hops, width, flags = 0, 1, FLAG_HELD
        descriptor = Descriptor(run.host_id(), busy.entry, 16, width, width, hops)
        run.add_query(descriptor, vector, group=2, step=1, seed=seed, lane=0, flags=flags)
    full, vector = chain_query(run, run.host_id(), 16, 32, 32, 12, seed)
    for _ in range(2):
        descriptor = Descriptor(run.host_id(), full.entry, 16, 32, 32, 12)
        run.add_query(descriptor, vector, group=2, step=1, seed=seed, lane=0)
    for query in run.queries[-34:]:
        fates = trace_of(run, query)
        assert len(fates) == query.descriptor.hop_limit + 1, "chain query ended early"
        assert all(fate == "inserted" for hop in fates for _, fate, _, _ in hop), "chain candidate not inserted"


def build_slot_reuse(run):
    """Group 0 is in dispatch order: slots 0 to 4 of every partition, the reused query in P0 slot 5, slot 5 of the
    other partitions, and the query in P0 slot 6 whose records go ahead of the reused query's RESULT. Group 1 is
    the query that takes P0 slot 5 again, from the same entry node. In group 2 every query starts at one hub
    whose visited bit is in the last word that a slot clear reaches, and all lists are full, so the visited checker
    is the busiest unit while slots are reused. Group 3 is short traffic for a slow gather engine."""
    seed = 0x2222
    step = 4
    nodes = run.random_graph(60, (0, 3), 40)

    def short(group, lane=None, flags=0):
        width = run.random.randint(1, 4)
        descriptor = Descriptor(run.host_id(), run.random.choice(nodes), 16, width,
                                run.random.randint(1, width), run.random.randint(0, 2))
        run.add_query(descriptor, run.random_vector(40), group=group, step=step, seed=seed, lane=lane, flags=flags)

    for _ in range(20):
        short(0, lane=0)
    descriptor, vector = chain_query(run, run.host_id(), 16, 4, 2, 2, seed)
    first = run.add_query(descriptor, vector, group=0, step=step, seed=seed, lane=0, flags=FLAG_REUSE_FIRST)
    assert len(trace_of(run, first)[-1]) == MAX_NEIGHBORS, "reused query without a full last hop"
    for _ in range(3):
        short(0, lane=0)
    short(0, lane=0, flags=FLAG_REUSE_LATE)

    descriptor = Descriptor(run.host_id(), descriptor.entry, 16, 4, 2, 2)
    run.add_query(descriptor, vector, group=1, step=step, seed=seed, lane=0)

    pool = [run.fresh_id() for _ in range(120)]
    for node in pool:
        run.add_node(node, run.random_vector(50), run.random.sample(pool, MAX_NEIGHBORS))
    hub = run.fresh_id()
    while visited_hash(hub, seed) >> 6 != 31:
        hub = run.fresh_id()
    run.add_node(hub, run.random_vector(50), run.random.sample(pool, MAX_NEIGHBORS))
    for _ in range(160):
        width = run.random.randint(2, 4)
        descriptor = Descriptor(run.host_id(), hub, 16, width, run.random.randint(1, width),
                                run.random.randint(4, 10))
        run.add_query(descriptor, run.random_vector(50), group=2, step=step, seed=seed)

    for _ in range(64):
        short(3)


def build_core_reset(run):
    """Group 1 repeats group 0 under new host ids, so state left by a dropped query would change a result."""
    seed = 0x1357
    nodes = run.random_graph(100, (2, 8), 50)
    for _ in range(4):
        descriptor, vector = step_probe(run, run.host_id())
        run.add_query(descriptor, vector, group=0, step=3, seed=seed)
    for _ in range(36):
        width = run.random.randint(2, 12)
        descriptor = Descriptor(run.host_id(), run.random.choice(nodes), 32, width,
                                run.random.randint(1, width), run.random.randint(2, 8))
        run.add_query(descriptor, run.random_vector(50), group=0, step=3, seed=seed)
    full_beam_queries(run, (64, 48), 16, 0, 3, seed, hops=(24, 30))

    for query in list(run.queries):
        descriptor = Descriptor(run.host_id(), *[getattr(query.descriptor, name) for name in
                                                 ("entry", "dimensions", "width", "k", "hop_limit")])
        run.add_query(descriptor, query.vector, group=1, step=3, seed=seed, lane=query.lane, junk=query.junk)


def build_edges(run):
    seed = 0x0E0E
    step = 4
    nodes = run.random_graph(90, (3, 14), 60)

    # ties: clones share a vector with a node and sit in the same lists
    for original in run.random.sample(nodes, 24):
        clone = run.fresh_id()
        run.add_node(clone, run.vectors[original], run.graph[original])
        for holder in run.random.sample(nodes, 3):
            position = run.random.randint(0, len(run.graph[holder]))
            run.graph[holder].insert(position, clone)
            if original not in run.graph[holder]:
                run.graph[holder].insert(run.random.randint(0, len(run.graph[holder])), original)
            del run.graph[holder][MAX_NEIGHBORS:]

    def plain(dimensions, width, k, hops, entry=None, vector=None, junk=0, group=0):
        descriptor = Descriptor(run.host_id(), entry if entry is not None else run.random.choice(nodes),
                                dimensions, width, k, hops)
        vector = vector or run.random_vector(60)
        if junk and 16 <= dimensions <= 256:
            vector = junk_tail(run, vector, dimensions)
        return run.add_query(descriptor, vector, group=group, step=(step, 63, 9)[group], seed=seed, junk=junk)

    # widths and result counts
    plain(64, 1, 1, 6)
    plain(64, 32, 32, 6)
    plain(64, 32, 5, 8)
    plain(64, 7, 7, 4)
    plain(64, 5, 6, 4)
    plain(64, 0, 1, 4)
    plain(64, 33, 1, 4)
    plain(64, 6, 0, 4)

    # dimension counts and refusal order
    plain(15, 4, 2, 4)
    plain(16, 4, 2, 4)
    plain(100, 4, 2, 4, junk=1)
    plain(100, 9, 3, 5, junk=1)
    plain(256, 8, 3, 3)
    plain(17, 6, 3, 5, junk=1)
    plain(33, 10, 4, 5, junk=1)
    plain(127, 8, 8, 4, junk=1)
    plain(255, 12, 5, 3, junk=1)
    plain(257, 4, 2, 4)
    plain(0, 0, 0, 4)
    plain(15, 33, 40, 4)
    plain(64, 0, 9, 4)

    # hop limits
    plain(48, 8, 3, 0)
    plain(48, 8, 3, 1)
    plain(48, 8, 8, 255)

    # k larger than the beam ever holds
    island = [run.fresh_id() for _ in range(4)]
    for node in island:
        run.add_node(node, run.random_vector(60))
    for node in island:
        run.graph[node] = [n for n in island if n != node][:2]
    plain(32, 20, 20, 10, entry=island[0])
    plain(32, 24, 17, 3, entry=island[1])

    # entry node equal to the query, listed by no node
    lonely = run.fresh_id()
    lonely_vector = run.random_vector(80)
    run.add_node(lonely, lonely_vector, [run.random.choice(nodes) for _ in range(10)])
    plain(80, 12, 5, 6, entry=lonely, vector=lonely_vector, junk=1)

    # narrowing steps larger than W
    plain(32, 6, 2, 12, group=1)
    plain(32, 32, 1, 12, group=1)
    plain(32, 3, 1, 12, group=2)
    plain(32, 9, 9, 12, group=2)

    # OPEN payload bits outside the fields carry junk
    for query in run.queries:
        query.junk = 1


def build_empty_hops(run):
    seed = 0x0404
    dimensions = 32

    # empty lists, lists of visited nodes and duplicate ids in one list
    base = [run.fresh_id() for _ in range(30)]
    for node in base:
        run.add_node(node, run.random_vector(50))
    for i, node in enumerate(base):
        kind = i % 5
        if kind == 0:
            run.graph[node] = []
        elif kind == 1:
            run.graph[node] = [node, node]
        elif kind == 2:
            other = run.random.choice(base)
            run.graph[node] = [other, other, other, run.random.choice(base)]
        elif kind == 3:
            run.graph[node] = [run.random.choice(base) for _ in range(16)]
        else:
            run.graph[node] = [base[(i + 1) % 30], base[(i + 2) % 30]]

    # ids that collide in the visited hash under this seed
    twins = []
    for _ in range(4):
        first = run.fresh_id()
        bit = visited_hash(first, seed)
        while True:
            second = run.random.getrandbits(32)
            if second not in run.vectors and second != first and visited_hash(second, seed) == bit:
                break
        run.add_node(first, run.random_vector(50))
        run.add_node(second, run.random_vector(50))
        twins += [first, second]
    holder = run.fresh_id()
    run.add_node(holder, run.random_vector(50), twins + base[:3])
    run.graph[base[4]] = [holder] + base[5:8]

    lonely = run.fresh_id()
    run.add_node(lonely, run.random_vector(50), [])

    for i in range(40):
        width = run.random.randint(2, 12)
        entry = lonely if i == 0 else run.random.choice(base + [holder])
        descriptor = Descriptor(run.host_id(), entry, dimensions, width, run.random.randint(1, width),
                                run.random.randint(1, 10))
        run.add_query(descriptor, run.random_vector(50), step=3, seed=seed)

    add_abort_group(run, 1, 3, seed)


def build_contention(run):
    seed = 0x0C0C
    nodes = run.random_graph(80, (4, 16), 50)
    for _ in range(48):
        descriptor = Descriptor(run.host_id(), run.random.choice(nodes), 16, 32, run.random.choice((31, 32)),
                                run.random.randint(0, 2))
        run.add_query(descriptor, run.random_vector(50), step=4, seed=seed)

    # full beams with ties, then abort hops, under the same stalls
    full_beam_queries(run, (16, 17, 33, 100, 127, 201, 255, 256), 4, 1, 4, seed)
    add_abort_group(run, 2, 4, seed)


def build_config_writes(run):
    """Groups alternate seed and step, with id pairs that collide in the visited hash under their group's seed
    and in general under no other, so a query that ran with the wrong seed gives a different result."""
    configs = [(4, 0x0000), (1, 0xA5C3), (9, 0x1F00), (0, 0x7777)]
    nodes = run.random_graph(100, (3, 12), 50)
    for a in range(0, 60, 2):
        first = nodes[a]
        while True:
            second = run.random.getrandbits(32)
            if second not in run.vectors and visited_hash(second, configs[a // 2 % 4][1]) == \
                    visited_hash(first, configs[a // 2 % 4][1]):
                break
        run.add_node(second, run.random_vector(50))
        run.graph[second] = run.random.sample(nodes, 6)
        run.graph[nodes[a + 1]] = (run.graph[nodes[a + 1]] + [first, second])[-16:]
    for group, (step, seed) in enumerate(configs):
        for _ in range(3):
            descriptor, vector = step_probe(run, run.host_id())
            run.add_query(descriptor, vector, group=group, step=step, seed=seed)
        for _ in range(11):
            width = run.random.randint(3, 14)
            descriptor = Descriptor(run.host_id(), run.random.choice(nodes), 32, width,
                                    run.random.randint(1, width), run.random.randint(2, 10))
            run.add_query(descriptor, run.random_vector(50), group=group, step=step, seed=seed)


def build_apb_reset(run):
    # group 0 before the reset, 1 after it with the core's old copy, 2 after a new seed write
    nodes = run.random_graph(100, (3, 10), 50)
    for group, (step, seed) in enumerate(((2, 0x3C3C), (2, 0x3C3C), (4, 0x0F0F), (4, 0x0000))):
        for _ in range(3):
            descriptor, vector = step_probe(run, run.host_id())
            run.add_query(descriptor, vector, group=group, step=step, seed=seed)
        for _ in range(13):
            width = run.random.randint(3, 14)
            descriptor = Descriptor(run.host_id(), run.random.choice(nodes), 32, width,
                                    run.random.randint(1, width), run.random.randint(2, 8))
            run.add_query(descriptor, run.random_vector(50), group=group, step=step, seed=seed)


def build_min_resets(run):
    """Group g runs after the g-th reset of the run's schedule with the configuration it leaves."""
    schedule = [(4, 0x0000), (3, 0x1111), (3, 0x1111), (4, 0x0000)] + \
        [(1 + (g % 5), 0x2000 + g) for g in range(4, 12)] + \
        [(1 + (g % 5), 0x3000 + g) for g in range(12, 20)]
    nodes = run.random_graph(50, (2, 5), 50)
    for group, (step, seed) in enumerate(schedule):
        descriptor, vector = step_probe(run, run.host_id())
        run.add_query(descriptor, vector, group=group, step=step, seed=seed)
        for _ in range(2):
            width = run.random.randint(2, 8)
            descriptor = Descriptor(run.host_id(), run.random.choice(nodes), 16, width,
                                    run.random.randint(1, width), run.random.randint(1, 4))
            run.add_query(descriptor, run.random_vector(50), group=group, step=step, seed=seed)


RUNS = [
    ("workload", build_workload),
    ("short_hops", build_short_hops),
    ("open_backlog", build_open_backlog),
    ("bank_switch", build_bank_switch),
    ("slot_reuse", build_slot_reuse),
    ("core_reset", build_core_reset),
    ("edges", build_edges),
    ("empty_hops", build_empty_hops),
    ("contention", build_contention),
    ("config_writes", build_config_writes),
    ("apb_reset", build_apb_reset),
    ("min_resets", build_min_resets),
]


# output

def hex_word(value, digits=32):
    return format(value & ((1 << (4 * digits)) - 1), "0{}x".format(digits))


def chunk_word(vector, chunk):
    value = 0
    for j in range(16):
        value |= (vector[16 * chunk + j] & 0xFF) << (8 * j)
    return value


def write_lines(path, header, words, digits):
    with open(path, "w") as stream:
        stream.write("// Generated by {}; do not edit\n".format(COMMAND))
        stream.write("// {}\n".format(header))
        for word in words:
            stream.write(hex_word(word, digits) + "\n")


def emit(run, directory):
    graph_words = [len(run.vectors)]
    for node, vector in run.vectors.items():
        neighbors = run.graph.get(node, [])
        graph_words.append(node | (len(neighbors) << 32))
        padded = neighbors + [run.random.getrandbits(32) for _ in range(MAX_NEIGHBORS - len(neighbors))]
        for w in range(4):
            graph_words.append(sum(padded[4 * w + j] << (32 * j) for j in range(4)))
        graph_words += [chunk_word(vector, c) for c in range(16)]

    hop_words = []
    result_words = []
    record_words = [len(run.queries) | sum(lanes << (32 + 8 * field) for field, lanes in enumerate(run.lanes))]
    for query in run.queries:
        descriptor = query.descriptor
        outcome = search(descriptor, query.vector, run.graph, run.vectors, query.seed, query.step)
        hop_offset = len(hop_words)
        result_offset = len(result_words)
        hop_words += outcome.hops
        if outcome.status == 0:
            result_words += outcome.result_entries(descriptor.k)

        payload = descriptor.payload()
        if query.junk:
            ignored = ((1 << 128) - 1) ^ (((1 << 104) - 1) & ~(0x7F << 73) & ~(0x3 << 86) & ~(0x3 << 94))
            payload |= run.random.getrandbits(128) & ignored

        control = descriptor.host_id
        control |= outcome.status << 32
        control |= outcome.valid << 34
        control |= outcome.expanding << 40
        control |= hop_offset << 48
        control |= result_offset << 64
        control |= query.group << 80
        control |= query.lane << 88
        control |= query.flags << 90
        control |= query.junk << 95
        config = query.step | (query.seed << 16)
        for field, lanes in enumerate(run.lanes):
            config |= abort_hops(run, query, lanes) << (32 + 32 * field)

        record_words += [payload, control, config]
        record_words += [chunk_word(query.vector, c) for c in range(16)]

    configs = {}
    for query in run.queries:
        assert configs.setdefault(query.group, (query.step, query.seed)) == (query.step, query.seed), \
            "{}: group {} mixes configurations".format(run.name, query.group)

    base = os.path.join(directory, run.name)
    write_lines(base + ".graph.hex", "node count, then per node: id and count, 4 neighbor words, 16 chunks",
                graph_words, 32)
    write_lines(base + ".queries.hex", "query count and the lane count of each field of abort marks, then per query: "
                "OPEN payload, control, config (step, seed, abort marks), 16 chunks", record_words, 32)
    write_lines(base + ".hops.hex", "expected HOP nodes of every query, seed first", hop_words or [0], 8)
    write_lines(base + ".results.hex", "expected RESULT entries of every accepted query",
                result_words or [0], 16)

    accepted = sum(1 for query in run.queries if not query.flags & FLAG_PAIR_SECOND)
    return accepted, len(hop_words), len(run.vectors)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    lanes = lane_settings()
    for index, (name, builder) in enumerate(RUNS):
        if arguments.only and name not in arguments.only:
            continue
        run = Run(name, 1000 + index, lanes)
        builder(run)
        queries, hops, nodes = emit(run, arguments.out)
        print("{:14s} {:3d} OPENs {:5d} HOPs {:5d} nodes".format(name, queries, hops, nodes))


if __name__ == "__main__":
    main()
