from dataclasses import dataclass

from .table import usage

STAGE, ROOT_WRITE, NODE_WRITE, RULE_WRITE, COMMIT = range(5)

WRITE_SPACING = 9
STAGE_AFTER_WRITE = 11
DRAIN_RELEASE = 15

BEAT_MASK = (1 << 64) - 1


class Hazard(Exception):
    pass


@dataclass(frozen=True)
class Command:
    ctrl: int
    addr: int = 0
    data: int = 0

    @property
    def engine(self):
        return self.addr >> 14

    def hex(self):
        return f"{self.ctrl:01x}{self.addr:04x}{self.data:016x}"

    @classmethod
    def parse(cls, text):
        text = text.strip()
        if len(text) != 21:
            raise ValueError(f"command line {text!r} is not 21 hex digits")
        return cls(int(text[0], 16), int(text[1:5], 16), int(text[5:], 16))


def stage(engine, beat, data):
    return Command(STAGE, engine << 14 | beat, data)


def root_write(engine):
    return Command(ROOT_WRITE, engine << 14)


def node_write(engine, level, entry):
    return Command(NODE_WRITE, engine << 14 | level << 8 | entry)


def rule_write(engine, bank, bucket):
    return Command(RULE_WRITE, engine << 14 | bank << 8 | bucket)


def commit():
    return Command(COMMIT)


def is_write(command):
    return command.ctrl in (NODE_WRITE, RULE_WRITE)


# port timing


def issue_times(commands):
    times = []
    now = 0
    last_write = None
    engine_write = {}
    drain_end = None

    for command in commands:
        earliest = now
        if command.ctrl == STAGE and command.engine in engine_write:
            earliest = max(earliest, engine_write[command.engine] + STAGE_AFTER_WRITE)
        if is_write(command) and last_write is not None:
            earliest = max(earliest, last_write + WRITE_SPACING)
        if command.ctrl in (ROOT_WRITE, NODE_WRITE, RULE_WRITE, COMMIT) and drain_end is not None:
            earliest = max(earliest, drain_end)

        times.append(earliest)
        now = earliest + 1
        if is_write(command):
            last_write = earliest
            engine_write[command.engine] = earliest
        if command.ctrl == COMMIT:
            drain_end = earliest + DRAIN_RELEASE
    return times


def port_cycles(commands):
    times = issue_times(commands)
    return times[-1] - times[0] + 1 if times else 0


# command ordering


@dataclass
class Item:
    kind: str
    target: int
    entry: int
    beats: dict

    def command(self, engine):
        if self.kind == "node":
            return node_write(engine, self.target, self.entry)
        if self.kind == "rule":
            return rule_write(engine, self.target, self.entry)
        return root_write(engine)


def item_for(write):
    if write.kind == "node":
        return Item("node", write.target, write.entry, {0: write.word})
    beats = {beat: write.word >> (64 * beat) & BEAT_MASK for beat in range(4)}
    return Item("rule", write.target, write.entry, beats)


def schedule(work):
    """Order the writes of each engine (and its root word, if any) into one stream."""
    queues = {}
    for engine, (writes, root) in sorted(work.items()):
        items = [item_for(write) for write in writes]
        if root is not None:
            items.append(Item("root", 0, 0, {0: root}))
        if items:
            queues[engine] = items

    staging = {engine: [None] * 4 for engine in queues}
    engine_write = {}
    last_write = None
    now = 0
    stream = []

    while any(queues.values()):
        options = []
        for engine, items in queues.items():
            if not items:
                continue
            item = items[0]
            missing = [beat for beat, value in sorted(item.beats.items()) if staging[engine][beat] != value]
            if missing:
                ready = max(now, engine_write.get(engine, -STAGE_AFTER_WRITE) + STAGE_AFTER_WRITE)
                rank = 2
                command = stage(engine, missing[0], item.beats[missing[0]])
            elif item.kind == "root":
                ready, rank, command = now, 1, item.command(engine)
            else:
                ready = now if last_write is None else max(now, last_write + WRITE_SPACING)
                rank, command = 0, item.command(engine)
            options.append((ready, rank, -len(items), engine, command))

        ready, _, _, engine, command = min(options)
        stream.append(command)
        now = ready + 1
        if command.ctrl == STAGE:
            staging[engine][command.addr & 3] = command.data
        else:
            queues[engine].pop(0)
            if is_write(command):
                last_write = ready
                engine_write[engine] = ready
    return stream


# command effect on the bank images


def execute(chip, commands, rewrite=False, fresh=True):
    """Apply a stream to the images and refuse any write into the live table.

    Staging contents are taken as unknown at the start of a fresh stream,
    because a stream must not depend on what came before it.
    """
    if fresh:
        for engine in chip.engines:
            engine.staging = [None] * 4
    live = [usage(engine, chip.live_root(index)) for index, engine in enumerate(chip.engines)]

    for number, command in enumerate(commands):
        engine = chip.engines[command.engine]
        where = f"command {number} ({command.hex()})"

        if command.ctrl == STAGE:
            engine.staging[command.addr & 3] = command.data

        elif command.ctrl == ROOT_WRITE:
            if engine.staging[0] is None:
                raise Hazard(f"{where}: root write from unknown staging")
            engine.roots[1 - chip.epoch] = engine.staging[0]

        elif command.ctrl == NODE_WRITE:
            level = command.addr >> 8 & 3
            entry = command.addr & 0xFF
            if level == 0:
                raise Hazard(f"{where}: node write to level 0")
            if engine.staging[0] is None:
                raise Hazard(f"{where}: node write from unknown staging")
            if entry in live[command.engine].nodes[level]:
                raise Hazard(f"{where}: L{level} entry {entry} is live")
            engine.nodes[level][entry] = engine.staging[0]

        elif command.ctrl == RULE_WRITE:
            bank = command.addr >> 8 & 7
            bucket = command.addr & 0x3F
            if bank >= chip.rules_per_bucket:
                raise Hazard(f"{where}: rule bank {bank} does not exist")
            if None in engine.staging:
                raise Hazard(f"{where}: rule write from unknown staging")
            if bucket in live[command.engine].buckets and not rewrite:
                raise Hazard(f"{where}: bucket {bucket} is live")
            engine.rules[bank][bucket] = sum(beat << (64 * i) for i, beat in enumerate(engine.staging))

        elif command.ctrl == COMMIT:
            chip.epoch ^= 1
            for other in chip.engines:
                other.roots[1 - chip.epoch] = other.roots[chip.epoch]
            live = [usage(other, chip.live_root(index)) for index, other in enumerate(chip.engines)]

        else:
            raise Hazard(f"{where}: opcode {command.ctrl} is not a command")


def commit_table(chip):
    execute(chip, [commit()])
