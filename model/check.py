from .table import Reference
from .words import make_key


class Mismatch(Exception):
    pass


def _near(rng, lo, hi, top):
    choice = rng.randrange(6)
    if choice == 0:
        return lo
    if choice == 1:
        return hi
    if choice == 2:
        return max(lo - 1, 0)
    if choice == 3:
        return min(hi + 1, top)
    return rng.randint(lo, hi)


def probe_keys(entries, rng, count):
    """Random keys, keys inside rules and keys on and just past rule edges."""
    rules = [rule for _, rule in entries]
    tops = (0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF, 0xFFFF, 0xFF)
    keys = []
    for number in range(count):
        kind = number % 4
        if kind == 0 or not rules:
            keys.append(rng.getrandbits(104))
            continue

        rule = rng.choice(rules)
        fields = []
        for (lo, hi), top in zip(rule.ranges(), tops):
            if kind == 1:
                fields.append(rng.randint(lo, hi))
            elif kind == 2:
                fields.append(_near(rng, lo, hi, top))
            else:
                fields.append(rng.randint(lo, hi) if rng.random() < 0.7 else rng.randint(0, top))
        keys.append(make_key(*fields))
    return keys


def compare(chip, entries, keys, epoch=None):
    reference = Reference(entries)
    hits = 0
    for key in keys:
        expected = reference.lookup(key)
        found = chip.lookup(key, epoch)
        if found.port() != expected.port() or (expected.hit and found.engine != expected.engine):
            raise Mismatch(
                f"key {key:026x}: tree gives {found}, linear search gives {expected}"
            )
        hits += expected.hit
    return hits
