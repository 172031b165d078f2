from dataclasses import dataclass

from .port import schedule
from .table import CapacityError, Write, decode_tree, place, usage
from .tree import PLANS, BuildError, Builder, build_tree
from .words import BUCKETS, ENGINES, INVALID_RULE


def split_by_priority(rules, rules_per_bucket):
    """Give each engine an equal share of the rules in priority order, engine 0 the best."""
    ordered = sorted(rules, key=lambda rule: rule.priority)
    share = -(-len(ordered) // ENGINES)
    if share > BUCKETS * rules_per_bucket:
        raise CapacityError(f"{len(ordered)} rules need {share} entries an engine")
    return {engine: ordered[engine * share : (engine + 1) * share] for engine in range(ENGINES)}


@dataclass
class Load:
    commands: list
    placements: dict


def trees_for(chip, engine, rules, strategy):
    """Candidate trees for one engine, best first."""
    limit = BUCKETS * chip.rules_per_bucket
    if len(rules) > limit:
        raise CapacityError(f"engine {engine}: {len(rules)} rules exceed {limit} entries")

    if strategy == "patch":
        live = decode_tree(chip.engines[engine], chip.live_root(engine))
        try:
            yield Builder(rules, chip.rules_per_bucket).patch(live)
        except BuildError:
            pass
    built = False
    for plan in ["auto"] + list(PLANS):
        try:
            yield build_tree(rules, chip.rules_per_bucket, plan)
            built = True
        except BuildError as error:
            failure = error
    if not built:
        raise CapacityError(f"engine {engine}: {failure}")


def place_engine(chip, engine, rules, strategy):
    """Place the first candidate tree that fits in the free space of the engine.

    A later candidate can fit where an earlier one does not, because a child
    block needs a contiguous run of free entries or buckets.
    """
    failure = None
    for tree in trees_for(chip, engine, rules, strategy):
        try:
            return place(chip, engine, tree)
        except CapacityError as error:
            failure = failure or error
    raise failure


def plan_load(chip, rules_by_engine, engines=range(ENGINES), strategy="rebuild"):
    """Build the new table of each engine in the space its live table leaves free.

    An engine whose tree comes out the same as the live one gets no commands.
    """
    placements = {}
    for engine in engines:
        placement = place_engine(chip, engine, rules_by_engine[engine], strategy)
        if placement.writes or placement.root != chip.live_root(engine):
            placements[engine] = placement

    work = {engine: (p.writes, p.root) for engine, p in placements.items()}
    return Load(schedule(work), placements)


def plan_rewrite(chip, changes):
    """Rewrite live rule words in place, each (engine, old rule, new rule or None).

    Each replica of the old rule is rewritten. The new rule must cover no key
    that the old one did not, or some of its keys would reach buckets without it.
    """
    writes = {engine: [] for engine in range(ENGINES)}
    for engine, old, new in changes:
        image = chip.engines[engine]
        live = usage(image, chip.live_root(engine))
        target = old.word()
        slots = [
            (bank, bucket)
            for bucket in sorted(live.buckets)
            for bank in range(chip.rules_per_bucket)
            if image.rules[bank][bucket] == target
        ]
        if not slots:
            raise ValueError(f"engine {engine}: rule of priority {old.priority} is not in the live table")
        word = new.word() if new is not None else INVALID_RULE
        writes[engine] += [Write("rule", bank, bucket, word) for bank, bucket in slots]

    work = {engine: (items, None) for engine, items in writes.items() if items}
    return schedule(work)
