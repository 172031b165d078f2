from dataclasses import dataclass, field

from .tree import FULL_REGION, LEVELS, child_region, unchanged
from .words import (
    BUCKETS,
    ENGINES,
    NODE_ENTRIES,
    RULES_PER_BUCKET,
    child_entry,
    decode_node,
    node_word,
    rule_action,
    rule_priority,
    rule_valid,
    rule_word_matches,
)


class CapacityError(Exception):
    pass


class UnknownWord(Exception):
    pass


@dataclass(frozen=True)
class Result:
    hit: bool = False
    priority: int = 0
    action: int = 0
    engine: int = -1

    def port(self):
        return (self.hit, self.priority, self.action)


MISS = Result()


# bank images


class Engine:
    def __init__(self, rules_per_bucket):
        self.rules_per_bucket = rules_per_bucket
        self.roots = [0, 0]
        self.nodes = {level: [None] * NODE_ENTRIES for level in range(1, LEVELS)}
        self.rules = [[None] * BUCKETS for _ in range(rules_per_bucket)]
        self.staging = [None] * 4

    def node(self, level, entry):
        word = self.nodes[level][entry]
        if word is None:
            raise UnknownWord(f"L{level} entry {entry} is read before it was written")
        return word

    def rule(self, bank, bucket):
        word = self.rules[bank][bucket]
        if word is None:
            raise UnknownWord(f"rule bank {bank} bucket {bucket} is read before it was written")
        return word

    def lookup(self, key, root):
        word = root
        for level in range(1, LEVELS):
            fields = decode_node(word)
            if not fields.valid:
                return MISS
            word = self.node(level, child_entry(fields, key))
        fields = decode_node(word)
        if not fields.valid:
            return MISS

        bucket = child_entry(fields, key) % BUCKETS
        best = MISS
        for bank in range(self.rules_per_bucket):
            word = self.rule(bank, bucket)
            if rule_word_matches(word, key) and (not best.hit or rule_priority(word) < best.priority):
                best = Result(True, rule_priority(word), rule_action(word))
        return best


class Chip:
    def __init__(self, rules_per_bucket=RULES_PER_BUCKET):
        if not 3 <= rules_per_bucket <= 5:
            raise ValueError("RULES_PER_BUCKET is 3 to 5")
        self.rules_per_bucket = rules_per_bucket
        self.engines = [Engine(rules_per_bucket) for _ in range(ENGINES)]
        self.epoch = 0

    def live_root(self, engine):
        return self.engines[engine].roots[self.epoch]

    def lookup(self, key, epoch=None):
        epoch = self.epoch if epoch is None else epoch
        best = MISS
        for index, engine in enumerate(self.engines):
            result = engine.lookup(key, engine.roots[epoch])
            if result.hit and (not best.hit or result.priority < best.priority):
                best = Result(True, result.priority, result.action, index)
        return best


# live trees


@dataclass(eq=False)
class LiveBucket:
    index: int
    region: tuple
    words: tuple


@dataclass(eq=False)
class LiveNode:
    level: int
    entry: int
    word: int
    region: tuple
    valid: bool
    cuts: tuple = ()
    children: list = field(default_factory=list)


def decode_tree(engine, root_word):
    def visit(level, entry, word, region):
        fields = decode_node(word)
        node = LiveNode(level, entry, word, region, fields.valid)
        if not fields.valid:
            return node
        node.cuts = fields.cuts
        for index in range(1 << fields.cut_count):
            target = (fields.child_base + index) % NODE_ENTRIES
            region_below = child_region(region, node.cuts, index)
            if level == LEVELS - 1:
                bucket = target % BUCKETS
                words = tuple(engine.rule(bank, bucket) for bank in range(engine.rules_per_bucket))
                node.children.append(LiveBucket(bucket, region_below, words))
            else:
                below = engine.node(level + 1, target)
                node.children.append(visit(level + 1, target, below, region_below))
        return node

    return visit(0, None, root_word, FULL_REGION)


@dataclass
class Usage:
    nodes: dict
    buckets: set
    entries: int


def usage(engine, root_word):
    nodes = {level: set() for level in range(1, LEVELS)}
    buckets = set()
    entries = 0

    def visit(node):
        nonlocal entries
        if node.entry is not None:
            nodes[node.level].add(node.entry)
        for child in node.children:
            if isinstance(child, LiveBucket):
                if child.index not in buckets:
                    buckets.add(child.index)
                    entries += sum(rule_valid(word) for word in child.words)
            else:
                visit(child)

    visit(decode_tree(engine, root_word))
    return Usage(nodes, buckets, entries)


# placement into free space


@dataclass
class Write:
    kind: str
    target: int
    entry: int
    word: int


@dataclass
class Placement:
    engine: int
    root: int
    writes: list
    free_buckets: int


class Allocator:
    def __init__(self, engine_index, used):
        self.engine_index = engine_index
        self.nodes = {level: set(entries) for level, entries in used.nodes.items()}
        self.buckets = set(used.buckets)

    def take(self, taken, size, span, what):
        starts = list(range(0, span, size)) + [start for start in range(span) if start % size]
        for start in starts:
            block = [(start + i) % span for i in range(size)]
            if not taken.intersection(block):
                taken.update(block)
                return start
        raise CapacityError(
            f"engine {self.engine_index}: no free block of {size} {what} ({span - len(taken)} free)"
        )

    def node_block(self, level, size):
        return self.take(self.nodes[level], size, NODE_ENTRIES, f"L{level} entries")

    def bucket_block(self, size):
        return self.take(self.buckets, size, BUCKETS, "buckets")


def place(chip, engine_index, tree):
    engine = chip.engines[engine_index]
    size = chip.rules_per_bucket
    live = usage(engine, chip.live_root(engine_index))
    allocator = Allocator(engine_index, live)
    writes = []
    buckets = 0

    def word_for(node):
        nonlocal buckets
        if unchanged(node, size):
            return node.origin.word
        if not node.valid:
            return 0

        count = len(node.children)
        if node.level < LEVELS - 1:
            base = allocator.node_block(node.level + 1, count)
            for index, child in enumerate(node.children):
                writes.append(Write("node", node.level + 1, (base + index) % NODE_ENTRIES, word_for(child)))
        else:
            base = allocator.bucket_block(count)
            buckets += count
            for index, bucket in enumerate(node.children):
                for bank, word in enumerate(bucket.words(size)):
                    writes.append(Write("rule", bank, (base + index) % BUCKETS, word))
        return node_word(True, node.cuts, base)

    root = word_for(tree)
    return Placement(engine_index, root, writes, buckets)


# linear search


class Reference:
    def __init__(self, entries):
        self.entries = sorted(entries, key=lambda item: (item[1].priority, item[0]))
        self.ranges = [(engine, rule, rule.ranges()) for engine, rule in self.entries]
        for engine in range(ENGINES):
            priorities = [rule.priority for e, rule in entries if e == engine]
            if len(priorities) != len(set(priorities)):
                raise ValueError(f"engine {engine} holds two rules of one priority")

    def lookup(self, key):
        fields = (key >> 72, key >> 40 & 0xFFFFFFFF, key >> 24 & 0xFFFF, key >> 8 & 0xFFFF, key & 0xFF)
        for engine, rule, ranges in self.ranges:
            for (lo, hi), value in zip(ranges, fields):
                if not lo <= value <= hi:
                    break
            else:
                return Result(True, rule.priority, rule.action, engine)
        return MISS
