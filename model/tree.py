from dataclasses import dataclass, field

from .words import FIELD_LOW, FIELD_WIDTH, INVALID_RULE, MAX_CUTS, locate

LEVELS = 4
FULL_REGION = ((0, 0),) * 5


class BuildError(Exception):
    pass


# regions


def with_bit(region, position, bit):
    field_index, offset = locate(position)
    mask, value = region[field_index]
    flag = 1 << offset
    if mask & flag:
        raise BuildError(f"key bit {position} is cut twice on one path")
    changed = list(region)
    changed[field_index] = (mask | flag, value | (flag if bit else 0))
    return tuple(changed)


def child_region(region, cuts, index):
    for i, position in enumerate(cuts):
        region = with_bit(region, position, index >> i & 1)
    return region


def lowest_match(lo, mask, value):
    if lo & mask == value:
        return lo
    width = max(lo.bit_length(), mask.bit_length(), 1)
    for i in range(width + 1):
        flag = 1 << i
        if lo & flag:
            continue
        if mask & flag and not value & flag:
            continue
        above = ~((flag << 1) - 1)
        if lo & above & mask != value & above:
            continue
        return (lo & above) | flag | (value & (flag - 1))
    return None


def shape(rule):
    parts = []
    for (lo, hi), width in zip(rule.ranges(), FIELD_WIDTH):
        span = hi - lo
        aligned = span & (span + 1) == 0 and lo & span == 0
        fixed = ~span & ((1 << width) - 1) if aligned else None
        parts.append((lo, hi, fixed))
    return tuple(parts)


def meets(part, mask, value):
    lo, hi, fixed = part
    if fixed is not None:
        return (lo ^ value) & mask & fixed == 0
    if not mask:
        return True
    low = lowest_match(lo, mask, value)
    return low is not None and low <= hi


def reaches(rule_shape, region):
    return all(meets(part, mask, value) for part, (mask, value) in zip(rule_shape, region))


# logical tree


@dataclass(eq=False)
class Bucket:
    region: tuple
    rules: tuple
    origin: object = None

    def words(self, rules_per_bucket):
        words = [rule.word() for rule in self.rules]
        return tuple(words + [INVALID_RULE] * (rules_per_bucket - len(words)))


@dataclass(eq=False)
class TreeNode:
    level: int
    valid: bool
    region: tuple
    cuts: tuple = ()
    children: list = field(default_factory=list)
    origin: object = None

    def buckets(self):
        if not self.valid:
            return []
        if self.level == LEVELS - 1:
            return list(self.children)
        return [bucket for child in self.children for bucket in child.buckets()]


def unchanged(item, rules_per_bucket):
    origin = item.origin
    if origin is None:
        return False
    if isinstance(item, Bucket):
        return item.words(rules_per_bucket) == origin.words
    if item.valid != origin.valid:
        return False
    if not item.valid:
        return True
    if item.cuts != origin.cuts or len(item.children) != len(origin.children):
        return False
    return all(
        child.origin is old and unchanged(child, rules_per_bucket)
        for child, old in zip(item.children, origin.children)
    )


def needed_bits(count, rules_per_bucket):
    bits = 0
    while count > rules_per_bucket << bits:
        bits += 1
    return bits


# a node takes the bits its rules still need divided by the plan's share for its level
PLANS = {
    "even": lambda level: LEVELS - 1 - level,
    "deep": lambda level: LEVELS - level,
    "front": lambda level: 1,
}


class Builder:
    def __init__(self, rules, rules_per_bucket, plan="even"):
        self.rules = sorted(rules, key=lambda rule: rule.priority)
        priorities = [rule.priority for rule in self.rules]
        if len(set(priorities)) != len(priorities):
            raise BuildError("priorities must be unique within an engine")
        self.rules_per_bucket = rules_per_bucket
        self.plan = PLANS[plan]
        self.shapes = [shape(rule) for rule in self.rules]

    def build(self):
        return self.subtree(0, FULL_REGION, list(range(len(self.rules))))

    def members_in(self, region, members):
        return [index for index in members if reaches(self.shapes[index], region)]

    def bucket(self, region, members):
        return Bucket(region, tuple(self.rules[index] for index in members))

    def subtree(self, level, region, members):
        if not members:
            return TreeNode(level, False, region)

        if level == LEVELS - 1:
            cuts, groups = self.choose_cuts(level, region, members, MAX_CUTS)
            if any(len(group) > self.rules_per_bucket for _, group in groups):
                raise BuildError(f"{len(members)} rules cannot be split into buckets below one L3 node")
            return TreeNode(level, True, region, cuts, [self.bucket(reg, group) for reg, group in groups])

        need = needed_bits(len(members), self.rules_per_bucket)
        first = min(MAX_CUTS, -(-need // self.plan(level)))
        for limit in range(first, MAX_CUTS + 1):
            cuts, groups = self.choose_cuts(level, region, members, limit)
            try:
                children = [self.subtree(level + 1, reg, group) for reg, group in groups]
            except BuildError:
                if len(cuts) < limit:
                    raise
                continue
            return TreeNode(level, True, region, cuts, children)
        raise BuildError(f"no cuts at level {level} split {len(members)} rules")

    def score(self, level, split):
        size = self.rules_per_bucket
        counts = [len(side) for pair in split for side in pair]
        if level == LEVELS - 1:
            return (sum(max(0, count - size) for count in counts), sum(count * count for count in counts))
        return (sum(-(-count // size) for count in counts), sum(count * count for count in counts))

    def candidates(self, region, members):
        """Key bits that can separate the members, highest first."""
        positions = []
        for field_index, (low, width) in enumerate(zip(FIELD_LOW, FIELD_WIDTH)):
            useful = 0
            for index in members:
                lo, hi, fixed = self.shapes[index][field_index]
                useful |= (1 << width) - 1 if fixed is None else fixed
            useful &= ~region[field_index][0]
            positions += [low + offset for offset in range(width) if useful >> offset & 1]
        return sorted(positions, reverse=True)

    def split(self, group, field_index, offset, mask, value):
        flag = 1 << offset
        zero = []
        one = []
        for index in group:
            lo, hi, fixed = self.shapes[index][field_index]
            if fixed is not None:
                if not fixed & flag:
                    zero.append(index)
                    one.append(index)
                elif lo & flag:
                    one.append(index)
                else:
                    zero.append(index)
                continue
            if meets((lo, hi, None), mask | flag, value):
                zero.append(index)
            if meets((lo, hi, None), mask | flag, value | flag):
                one.append(index)
        return zero, one

    def choose_cuts(self, level, region, members, limit):
        groups = [(region, members)]
        cuts = []
        positions = self.candidates(region, members)
        while len(cuts) < limit and any(len(group) > self.rules_per_bucket for _, group in groups):
            best = None
            for position in positions:
                if position in cuts:
                    continue
                field_index, offset = locate(position)
                split = []
                progress = False
                for reg, group in groups:
                    mask, value = reg[field_index]
                    zero, one = self.split(group, field_index, offset, mask, value)
                    progress |= len(zero) < len(group) and len(one) < len(group)
                    split.append((zero, one))
                if not progress:
                    continue
                score = self.score(level, split)
                if best is None or score < best[0]:
                    best = (score, position, split)
            if best is None:
                break

            _, position, split = best
            cuts.append(position)
            groups = [(with_bit(reg, position, 0), zero) for (reg, _), (zero, _) in zip(groups, split)] + [
                (with_bit(reg, position, 1), one) for (reg, _), (_, one) in zip(groups, split)
            ]
        return tuple(cuts), groups

    def patch(self, live):
        return self.patch_node(live, list(range(len(self.rules))))

    def patch_node(self, live, members):
        members = self.members_in(live.region, members)
        if not members:
            return TreeNode(live.level, False, live.region, origin=live if not live.valid else None)
        if not live.valid:
            return self.subtree(live.level, live.region, members)

        if live.level == LEVELS - 1:
            buckets = []
            for old in live.children:
                inside = self.members_in(old.region, members)
                if len(inside) > self.rules_per_bucket:
                    raise BuildError("bucket overflows")
                bucket = self.bucket(old.region, inside)
                bucket.origin = old
                buckets.append(bucket)
            return TreeNode(live.level, True, live.region, live.cuts, buckets, origin=live)

        children = []
        for old in live.children:
            try:
                child = self.patch_node(old, members)
            except BuildError:
                child = self.subtree(old.level, old.region, self.members_in(old.region, members))
            children.append(child)
        return TreeNode(live.level, True, live.region, live.cuts, children, origin=live)


def build_tree(rules, rules_per_bucket, plan="auto"):
    # the first plan wins a tie, and "even" keeps most L3 nodes at one bucket
    plans = list(PLANS) if plan == "auto" else [plan]
    best = None
    failure = None
    for name in plans:
        try:
            tree = Builder(rules, rules_per_bucket, name).build()
        except BuildError as error:
            failure = error
            continue
        if best is None or len(tree.buckets()) < len(best.buckets()):
            best = tree
    if best is None:
        raise failure
    return best
