import argparse
import random
from dataclasses import dataclass, field
from pathlib import Path

from .check import Mismatch, compare, probe_keys
from .port import NODE_WRITE, RULE_WRITE, commit_table, execute, port_cycles
from .table import CapacityError, Chip, usage
from .update import plan_load, plan_rewrite
from .words import BUCKETS, ENGINES, RULES_PER_BUCKET, Rule, prefix_mask, rule_valid

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR = "python3 -m model.cases"

PROTOCOLS = (6, 17, 1, 47)
SERVICES = (22, 25, 53, 80, 123, 179, 443, 3306, 8080)


@dataclass
class EngineUse:
    rules: int
    entries: int
    buckets: int
    free_buckets: int
    node_writes: int
    rule_writes: int


@dataclass
class Case:
    name: str
    follows: str
    purpose: str
    commands: list
    entries: list
    use: list = field(default_factory=list)
    reused_fewer: int = 0
    in_place: bool = False

    @property
    def cycles(self):
        return port_cycles(self.commands)

    def command_text(self):
        lines = [f"{len(self.commands):08x}"] + [command.hex() for command in self.commands]
        return "\n".join(lines) + "\n"

    def rules_text(self):
        ordered = sorted(self.entries, key=lambda item: (item[0], item[1].priority))
        lines = [f"{len(ordered):08x}"] + [f"{engine:02x}{rule.word():064x}" for engine, rule in ordered]
        return "\n".join(lines) + "\n"


# rule shapes


def port_range(rng, wildcard):
    if rng.random() < wildcard:
        return (0, 0xFFFF)
    kind = rng.randrange(5)
    if kind == 0:
        port = rng.choice(SERVICES)
        return (port, port)
    if kind == 1:
        port = rng.randrange(0x10000)
        return (port, port)
    if kind == 2:
        size = 1 << rng.randint(4, 12)
        low = rng.randrange(0x10000 // size) * size
        return (low, low + size - 1)
    if kind == 3:
        low = rng.randrange(0x10000 - 5000)
        return (low, low + rng.randint(1, 5000))
    return (1024, 0xFFFF)


def protocol_fields(rng, wildcard=0.25):
    if rng.random() < wildcard:
        return {"protocol": 0, "protocol_any": True}
    return {"protocol": rng.choice(PROTOCOLS), "protocol_any": False}


def random_rule(rng, priority):
    src_length = rng.choice((8, 12, 16, 16, 20, 24, 24, 28, 32, 32))
    dst_length = rng.choice((0, 8, 16, 20, 24, 24, 32, 32))
    src_port = port_range(rng, 0.7)
    dst_port = port_range(rng, 0.25)
    return Rule(
        priority=priority,
        action=rng.getrandbits(16),
        src_addr=rng.getrandbits(32) & prefix_mask(src_length),
        src_length=src_length,
        dst_addr=rng.getrandbits(32) & prefix_mask(dst_length),
        dst_length=dst_length,
        src_port_lo=src_port[0],
        src_port_hi=src_port[1],
        dst_port_lo=dst_port[0],
        dst_port_hi=dst_port[1],
        **protocol_fields(rng),
    )


def overlaps(first, second):
    return all(a_lo <= b_hi and b_lo <= a_hi for (a_lo, a_hi), (b_lo, b_hi) in zip(first.ranges(), second.ranges()))


class Priorities:
    def __init__(self, rng, engine):
        self.free = list(range(engine * 1024, engine * 1024 + 1024))
        rng.shuffle(self.free)

    def take(self):
        return self.free.pop()

    def give(self, priority):
        self.free.insert(0, priority)


def add_random(rng, table, priorities, count):
    """Add rules that overlap at most two rules already present.

    The limit keeps every key inside at most three rules of one engine, so the
    table still builds with three rules a bucket.
    """
    added = 0
    while added < count:
        rule = random_rule(rng, priorities.take())
        if sum(overlaps(rule, other) for other in table) > 2:
            priorities.give(rule.priority)
            continue
        table.append(rule)
        added += 1


def remove_random(rng, table, priorities, count):
    for rule in rng.sample(table, count):
        table.remove(rule)
        priorities.give(rule.priority)


def group_rule(rng, priority, group, dst_length=3, open_ports=False):
    # a group is a source /3 and a destination /3, six key bits in all
    dst_addr = (group & 7) << 29 & prefix_mask(dst_length)
    src_port = (0, 0xFFFF) if open_ports else port_range(rng, 0.5)
    dst_port = (0, 0xFFFF) if open_ports else port_range(rng, 0.2)
    protocol = {"protocol": 0, "protocol_any": True} if open_ports else protocol_fields(rng, 0.2)
    return Rule(
        priority=priority,
        action=rng.getrandbits(16),
        src_addr=(group >> 3) << 29,
        src_length=3,
        dst_addr=dst_addr,
        dst_length=dst_length,
        src_port_lo=src_port[0],
        src_port_hi=src_port[1],
        dst_port_lo=dst_port[0],
        dst_port_hi=dst_port[1],
        **protocol,
    )


def is_open(rule):
    return rule.protocol_any and rule.src_port_hi - rule.src_port_lo == rule.dst_port_hi - rule.dst_port_lo == 0xFFFF


def grouped_table(rng, priorities, groups, rules_per_group, shared_pairs):
    """Fill each group with rules_per_group entries.

    A shared rule has a destination /2, so it covers groups g and g + 1 and
    takes one entry in each.
    """
    table = []
    shared = set(rng.sample([group for group in groups if group % 2 == 0 and group + 1 in groups], shared_pairs))
    for group in groups:
        own = rules_per_group - (group in shared or group - 1 in shared)
        table.append(group_rule(rng, priorities.take(), group, open_ports=True))
        table += [group_rule(rng, priorities.take(), group) for _ in range(own - 1)]
        if group in shared:
            table.append(group_rule(rng, priorities.take(), group, dst_length=2))
    return table


def narrowed(rng, rule):
    if rule.dst_length < 32:
        length = min(32, rule.dst_length + rng.randint(4, 12))
        extra = rng.getrandbits(32) & prefix_mask(length) & ~prefix_mask(rule.dst_length)
        return replace(rule, dst_addr=rule.dst_addr | extra, dst_length=length)
    low = rng.randint(rule.dst_port_lo, rule.dst_port_hi)
    return replace(rule, dst_port_lo=low, dst_port_hi=rng.randint(low, rule.dst_port_hi))


def replace(rule, **changes):
    fields = dict(rule.__dict__)
    fields.update(changes)
    return Rule(**fields)


# running the cases


def reused_fewer(chip, placements):
    """Count buckets that a load writes with fewer valid rules than they already hold."""
    count = 0
    for placement in placements.values():
        image = chip.engines[placement.engine]
        written = {}
        for write in placement.writes:
            if write.kind == "rule":
                written[write.entry] = written.get(write.entry, 0) + rule_valid(write.word)
        for bucket, valid in written.items():
            stale = [image.rules[bank][bucket] for bank in range(chip.rules_per_bucket)]
            if None not in stale and sum(rule_valid(word) for word in stale) > valid:
                count += 1
    return count


class Session:
    def __init__(self, rules_per_bucket, key_count, seed):
        self.chip = Chip(rules_per_bucket)
        self.key_count = key_count
        self.rng = random.Random(seed)
        self.key_rng = random.Random(seed ^ 0x5EED)
        self.tables = {engine: [] for engine in range(ENGINES)}
        self.before = []
        self.last = "reset"

    def entries(self):
        return [(engine, rule) for engine in range(ENGINES) for rule in self.tables[engine]]

    def begin(self):
        self.before = self.entries()

    def finish(self, name, purpose, commands, placements, rewrite=False):
        chip = self.chip
        entries = self.entries()
        old_roots = [chip.live_root(engine) for engine in range(ENGINES)]
        fewer = 0 if rewrite else reused_fewer(chip, placements)

        keys = probe_keys(self.before + entries, self.key_rng, self.key_count)
        execute(chip, commands, rewrite=rewrite)
        if not rewrite:
            compare(chip, self.before, keys)
            commit_table(chip)
        compare(chip, entries, keys)

        use = []
        for engine in range(ENGINES):
            live = usage(chip.engines[engine], chip.live_root(engine))
            if engine not in placements and not rewrite and chip.live_root(engine) != old_roots[engine]:
                raise Mismatch(f"engine {engine} lost its table at the commit")
            writes = [command.ctrl for command in commands if command.engine == engine]
            use.append(
                EngineUse(
                    rules=len(self.tables[engine]),
                    entries=live.entries,
                    buckets=len(live.buckets),
                    free_buckets=placements[engine].free_buckets if engine in placements else 0,
                    node_writes=writes.count(NODE_WRITE),
                    rule_writes=writes.count(RULE_WRITE),
                )
            )

        case = Case(name, self.last, purpose, commands, entries, use, fewer, rewrite)
        self.last = name
        return case

    def load(self, name, purpose, engines=range(ENGINES), strategy="rebuild"):
        load = plan_load(self.chip, self.tables, engines, strategy)
        return self.finish(name, purpose, load.commands, load.placements)

    def rewrite(self, name, purpose, changes):
        return self.finish(name, purpose, plan_rewrite(self.chip, changes), {}, rewrite=True)


def chain_cases(rules_per_bucket, key_count):
    session = Session(rules_per_bucket, key_count, 101)
    rng = session.rng
    priorities = [Priorities(rng, engine) for engine in range(ENGINES)]
    tables = session.tables

    session.begin()
    for engine in range(ENGINES):
        add_random(rng, tables[engine], priorities[engine], 40)
    yield session.load("base", "moderate table loaded after reset")

    session.begin()
    for engine in range(ENGINES):
        remove_random(rng, tables[engine], priorities[engine], 8)
        add_random(rng, tables[engine], priorities[engine], 10)
    yield session.load("update", "every engine rebuilt in the free space of base, rules added and removed")

    session.begin()
    remove_random(rng, tables[2], priorities[2], 5)
    add_random(rng, tables[2], priorities[2], 4)
    for rule in rng.sample(tables[2], 3):
        tables[2][tables[2].index(rule)] = replace(rule, action=rule.action ^ 0x5A5A)
    yield session.load(
        "engine2", "engine 2 alone, changed subtrees copied into free space", engines=[2], strategy="patch"
    )

    session.begin()
    remove_random(rng, tables[1], priorities[1], 12)
    add_random(rng, tables[1], priorities[1], 16)
    yield session.load("engine1", "engine 1 alone, rebuilt into free space", engines=[1])

    session.begin()
    for engine, keep in enumerate((2, 1, 3, 0)):
        tables[engine][:] = rng.sample(tables[engine], keep)
    yield session.load("shrink", "few rules in freed buckets that held more, engine 3 emptied")


def full_cases(rules_per_bucket, key_count):
    session = Session(rules_per_bucket, key_count, 202)
    rng = session.rng
    priorities = [Priorities(rng, engine) for engine in range(ENGINES)]

    session.begin()
    for engine in range(ENGINES):
        session.tables[engine] = grouped_table(rng, priorities[engine], range(BUCKETS), 4, 8)
    yield session.load("full", "1,024 entries, every bucket of every engine full")

    # no key matches two of the rewritten rules, so each key sees the table before or after
    changes = []
    taken = []

    def pick(candidates, count):
        picked = []
        for rule in rng.sample(candidates, len(candidates)):
            if len(picked) < count and not any(overlaps(rule, other) for other in taken):
                picked.append(rule)
                taken.append(rule)
        return picked

    after = {engine: list(rules) for engine, rules in session.tables.items()}
    for engine in range(ENGINES):
        table = after[engine]
        plain = pick([rule for rule in table if rule.dst_length != 2], 5)
        shared = pick([rule for rule in table if rule.dst_length == 2], 2)
        edits = [
            (plain[0], replace(plain[0], action=plain[0].action ^ 0xFFFF)),
            (plain[1], replace(plain[1], action=rng.getrandbits(16))),
            (plain[2], replace(plain[2], priority=priorities[engine].take())),
            (plain[3], narrowed(rng, plain[3])),
            (plain[4], None),
            (shared[0], narrowed(rng, shared[0])),
            (shared[1], replace(shared[1], action=shared[1].action ^ 0x00FF)),
        ]
        for old, new in edits:
            index = table.index(old)
            if new is None:
                del table[index]
            else:
                table[index] = new
            changes.append((engine, old, new))

    session.begin()
    session.tables = after
    yield session.rewrite("full_rewrite", "rule words of the full table rewritten in place under traffic", changes)


def dense_cases(rules_per_bucket, key_count):
    session = Session(rules_per_bucket, key_count, 303)
    rng = session.rng
    priorities = [Priorities(rng, engine) for engine in range(ENGINES)]

    session.begin()
    for engine in range(ENGINES):
        session.tables[engine] = grouped_table(rng, priorities[engine], range(BUCKETS - 1), 4, 8)
    yield session.load("dense", "63 full buckets an engine, the highest fill that a tree update can change")

    session.begin()
    for engine in range(ENGINES):
        table = session.tables[engine]
        alone = [rule for rule in table if rule.dst_length == 3 and not is_open(rule)]
        old = rng.choice(alone)
        group = (old.src_addr >> 29) << 3 | old.dst_addr >> 29
        table.remove(old)
        priorities[engine].give(old.priority)
        table.append(group_rule(rng, priorities[engine].take(), group))
    yield session.load(
        "dense_update", "one rule replaced in each engine, the changed bucket copied into the one free bucket",
        strategy="patch",
    )


def tie_cases(rules_per_bucket, key_count):
    session = Session(rules_per_bucket, key_count, 404)
    rng = session.rng
    tables = session.tables
    session.begin()

    def rule(priority, src, src_length, dst_port=(0, 0xFFFF), protocol=None):
        return Rule(
            priority=priority,
            action=rng.getrandbits(16),
            src_addr=src & prefix_mask(src_length),
            src_length=src_length,
            dst_port_lo=dst_port[0],
            dst_port_hi=dst_port[1],
            protocol=protocol or 0,
            protocol_any=protocol is None,
        )

    # one rule in all four engines at one priority
    for engine in range(ENGINES):
        tables[engine].append(rule(100, 0x0A000000, 8))
    # engine 1 against engine 3, the wider rule in the higher engine
    tables[1].append(rule(200, 0xC0A80000, 16))
    tables[3].append(rule(200, 0xC0A80000, 12))
    # engine 0 against engine 2 on one port
    tables[0].append(rule(300, 0xAC100000, 12, (443, 443), 6))
    tables[2].append(rule(300, 0xAC100000, 12, (0, 1023), 6))
    # a better priority in a higher engine still wins
    tables[0].append(rule(500, 0x64400000, 10))
    tables[3].append(rule(400, 0x64400000, 10, (53, 53)))
    for engine in range(ENGINES):
        for priority in rng.sample(range(600, 700), 4):
            tables[engine].append(rule(priority, rng.getrandbits(32), rng.choice((8, 16, 24))))
    yield session.load("ties", "equal priorities in several engines, the lower engine wins")


def single_cases(rules_per_bucket, key_count):
    session = Session(rules_per_bucket, key_count, 505)
    session.begin()
    rule = Rule(
        priority=7,
        action=0xBEEF,
        src_addr=0xC6336400,
        src_length=24,
        dst_port_lo=80,
        dst_port_hi=80,
        protocol=6,
        protocol_any=False,
    )
    session.tables[0].append(rule)
    yield session.load("single", "one rule in bucket 0 of engine 0, the other words of the bucket invalid")


CHAINS = (chain_cases, full_cases, dense_cases, tie_cases, single_cases)


def generate(rules_per_bucket=RULES_PER_BUCKET, key_count=3000):
    cases = []
    skipped = []
    for chain in CHAINS:
        try:
            cases += list(chain(rules_per_bucket, key_count))
        except CapacityError as error:
            skipped.append((chain.__name__, str(error)))
    return cases, skipped


# files


def case_files(cases, rules_per_bucket=RULES_PER_BUCKET):
    files = {}
    for case in cases:
        files[f"{case.name}.cmd.hex"] = case.command_text()
        files[f"{case.name}.rules.hex"] = case.rules_text()
    files["README.rst"] = readme(cases, rules_per_bucket)
    return files


def per_engine(values):
    return " / ".join(str(value) for value in values)


README_TEXT = """\
Test cases
==========

Every file in this folder is generated by ``{generator}`` from fixed seeds, for
``RULES_PER_BUCKET`` = {size}. Edit the generator, not the files.

Each case is a stream of update commands and the rule set that is live once the stream has
been loaded and committed. A case is loaded after the case it follows has been loaded and
committed, and ``reset`` means straight after reset. The streams hold no commit, so the
testbench commits after each load and then checks keys against the rule file. An engine
whose table does not change gets no commands, and an engine that becomes empty gets a root
write of an invalid node.

``full_rewrite`` is the exception. It rewrites rule words of the live table in place and
needs no commit, so it is run under traffic. No key matches two of the rewritten rules,
before or after, so the result of every key is either its result from ``full.rules.hex``
or its result from ``full_rewrite.rules.hex``.

File formats
------------

``NAME.cmd.hex`` holds the number of commands N in hex on its first line, then N lines of
exactly 21 hex digits: ``upd_ctrl`` (1 digit), ``upd_addr`` (4) and ``upd_data`` (16).

``NAME.rules.hex`` holds the number of rules M in hex on its first line, then M lines of
exactly 66 hex digits: the engine as one byte, then the 256-bit rule word. Each rule is
listed once, in the engine that holds it, whatever number of buckets it takes.

Cases
-----

Figures are given for engines 0 / 1 / 2 / 3. Entries are the valid rule words of the table
after the case, replicas counted. Free buckets are the buckets that the load writes, all of
them outside the table that is live while it runs. Cycles are update-port cycles from the
first command to the last, with every wait of the port counted and one command issued a
cycle at most.

.. list-table::
   :header-rows: 1

   * - Case
     - Follows
     - Purpose
     - Rules
     - Entries
     - Free buckets
     - Commands
     - Cycles
"""


def readme(cases, rules_per_bucket=RULES_PER_BUCKET):
    lines = [README_TEXT.format(generator=GENERATOR, size=rules_per_bucket).rstrip("\n")]
    for case in cases:
        lines += [
            f"   * - ``{case.name}``",
            f"     - ``{case.follows}``",
            f"     - {case.purpose}",
            f"     - {per_engine(use.rules for use in case.use)}",
            f"     - {per_engine(use.entries for use in case.use)}",
            f"     - {per_engine(use.free_buckets for use in case.use)}",
            f"     - {len(case.commands)}",
            f"     - {case.cycles}",
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(prog=GENERATOR)
    parser.add_argument("--out", type=Path, default=CASE_DIRECTORY)
    parser.add_argument("--rules-per-bucket", type=int, default=RULES_PER_BUCKET, choices=(3, 4, 5))
    parser.add_argument("--keys", type=int, default=3000, help="keys checked against the linear search per case")
    arguments = parser.parse_args()
    if arguments.rules_per_bucket != RULES_PER_BUCKET and arguments.out == CASE_DIRECTORY:
        parser.error(f"{CASE_DIRECTORY} holds the cases for {RULES_PER_BUCKET} rules a bucket, give --out")

    cases, skipped = generate(arguments.rules_per_bucket, arguments.keys)
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in case_files(cases, arguments.rules_per_bucket).items():
        (arguments.out / name).write_text(text)

    for case in cases:
        entries = sum(use.entries for use in case.use)
        free = sum(use.free_buckets for use in case.use)
        print(
            f"{case.name:14} {len(case.commands):5} commands {case.cycles:6} cycles"
            f" {entries:5} entries {free:3} free buckets"
        )
    for name, reason in skipped:
        print(f"{name}: skipped, {reason}")


if __name__ == "__main__":
    main()
