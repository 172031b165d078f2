from dataclasses import dataclass
from functools import lru_cache

KEY_WIDTH = 104
ENGINES = 4
RULES_PER_BUCKET = 4
NODE_ENTRIES = 256
BUCKETS = 64
MAX_CUTS = 6

# key fields, most significant first
FIELD_LOW = (72, 40, 24, 8, 0)
FIELD_WIDTH = (32, 32, 16, 16, 8)


def make_key(src_addr, dst_addr, src_port, dst_port, protocol):
    return src_addr << 72 | dst_addr << 40 | src_port << 24 | dst_port << 8 | protocol


def key_fields(key):
    return tuple((key >> low) & ((1 << width) - 1) for low, width in zip(FIELD_LOW, FIELD_WIDTH))


def locate(position):
    for field, (low, width) in enumerate(zip(FIELD_LOW, FIELD_WIDTH)):
        if low <= position < low + width:
            return field, position - low
    raise ValueError(f"key bit {position} is outside the key")


def prefix_mask(length, width=32):
    length = min(length, width)
    return ((1 << length) - 1) << (width - length)


@dataclass(frozen=True)
class Rule:
    priority: int
    action: int
    src_addr: int = 0
    src_length: int = 0
    dst_addr: int = 0
    dst_length: int = 0
    src_port_lo: int = 0
    src_port_hi: int = 0xFFFF
    dst_port_lo: int = 0
    dst_port_hi: int = 0xFFFF
    protocol: int = 0
    protocol_any: bool = True

    def __post_init__(self):
        if not 0 <= self.priority < 1 << 12:
            raise ValueError(f"priority {self.priority} does not fit 12 bits")
        if not 0 <= self.action < 1 << 16:
            raise ValueError(f"action {self.action} does not fit 16 bits")
        if not (0 <= self.src_length <= 32 and 0 <= self.dst_length <= 32):
            raise ValueError("prefix lengths are 0 to 32")
        if self.src_addr & ~prefix_mask(self.src_length) & 0xFFFFFFFF:
            raise ValueError(f"source address {self.src_addr:#010x} has bits below /{self.src_length}")
        if self.dst_addr & ~prefix_mask(self.dst_length) & 0xFFFFFFFF:
            raise ValueError(f"destination address {self.dst_addr:#010x} has bits below /{self.dst_length}")
        if not (0 <= self.src_port_lo <= self.src_port_hi <= 0xFFFF):
            raise ValueError("bad source port range")
        if not (0 <= self.dst_port_lo <= self.dst_port_hi <= 0xFFFF):
            raise ValueError("bad destination port range")
        if not 0 <= self.protocol <= 0xFF:
            raise ValueError("protocol does not fit 8 bits")

    def ranges(self):
        src_free = ~prefix_mask(self.src_length) & 0xFFFFFFFF
        dst_free = ~prefix_mask(self.dst_length) & 0xFFFFFFFF
        protocol = (0, 0xFF) if self.protocol_any else (self.protocol, self.protocol)
        return (
            (self.src_addr, self.src_addr | src_free),
            (self.dst_addr, self.dst_addr | dst_free),
            (self.src_port_lo, self.src_port_hi),
            (self.dst_port_lo, self.dst_port_hi),
            protocol,
        )

    def matches(self, key):
        return all(lo <= value <= hi for (lo, hi), value in zip(self.ranges(), key_fields(key)))

    def word(self):
        return (
            self.src_addr
            | self.dst_addr << 32
            | self.src_port_lo << 64
            | self.src_port_hi << 80
            | self.dst_port_lo << 96
            | self.dst_port_hi << 112
            | self.protocol << 128
            | int(self.protocol_any) << 136
            | self.src_length << 137
            | self.dst_length << 143
            | self.priority << 149
            | self.action << 161
            | 1 << 177
        )


INVALID_RULE = 0


def rule_valid(word):
    return bool(word >> 177 & 1)


def rule_priority(word):
    return word >> 149 & 0xFFF


def rule_action(word):
    return word >> 161 & 0xFFFF


def decode_rule(word):
    if not rule_valid(word):
        return None
    return Rule(
        priority=rule_priority(word),
        action=rule_action(word),
        src_addr=word & 0xFFFFFFFF,
        src_length=min(word >> 137 & 0x3F, 32),
        dst_addr=word >> 32 & 0xFFFFFFFF,
        dst_length=min(word >> 143 & 0x3F, 32),
        src_port_lo=word >> 64 & 0xFFFF,
        src_port_hi=word >> 80 & 0xFFFF,
        dst_port_lo=word >> 96 & 0xFFFF,
        dst_port_hi=word >> 112 & 0xFFFF,
        protocol=word >> 128 & 0xFF,
        protocol_any=bool(word >> 136 & 1),
    )


@lru_cache(maxsize=1 << 16)
def rule_terms(word):
    src_mask = prefix_mask(word >> 137 & 0x3F)
    dst_mask = prefix_mask(word >> 143 & 0x3F)
    return (
        word & src_mask,
        src_mask,
        word >> 32 & dst_mask,
        dst_mask,
        word >> 64 & 0xFFFF,
        word >> 80 & 0xFFFF,
        word >> 96 & 0xFFFF,
        word >> 112 & 0xFFFF,
        word >> 128 & 0xFF,
        bool(word >> 136 & 1),
    )


def rule_word_matches(word, key):
    if not word >> 177 & 1:
        return False
    src, src_mask, dst, dst_mask, src_lo, src_hi, dst_lo, dst_hi, protocol, protocol_any = rule_terms(word)
    return (
        key >> 72 & src_mask == src
        and key >> 40 & dst_mask == dst
        and src_lo <= key >> 24 & 0xFFFF <= src_hi
        and dst_lo <= key >> 8 & 0xFFFF <= dst_hi
        and (protocol_any or key & 0xFF == protocol)
    )


@dataclass(frozen=True)
class NodeFields:
    valid: bool
    cut_count: int
    child_base: int
    positions: tuple

    @property
    def cuts(self):
        return self.positions[: self.cut_count]


def node_word(valid, cuts=(), child_base=0):
    if not valid:
        return 0
    if len(cuts) > MAX_CUTS:
        raise ValueError("a node holds at most six cuts")
    word = 1 << 63 | len(cuts) << 56 | (child_base & 0xFF) << 48
    for i, position in enumerate(cuts):
        word |= (position & 0x7F) << (7 * i)
    return word


@lru_cache(maxsize=1 << 14)
def decode_node(word):
    positions = tuple(word >> (7 * i) & 0x7F for i in range(MAX_CUTS))
    return NodeFields(
        valid=bool(word >> 63 & 1),
        cut_count=min(word >> 56 & 7, MAX_CUTS),
        child_base=word >> 48 & 0xFF,
        positions=positions,
    )


def cut_index(fields, key):
    index = 0
    for i in range(fields.cut_count):
        position = fields.positions[i]
        if position < KEY_WIDTH:
            index |= (key >> position & 1) << i
    return index


def child_entry(fields, key):
    return (fields.child_base + cut_index(fields, key)) % NODE_ENTRIES
