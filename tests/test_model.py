import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import cases  # noqa: E402
from model.check import compare, probe_keys  # noqa: E402
from model.port import (  # noqa: E402
    Command,
    Hazard,
    commit,
    commit_table,
    execute,
    issue_times,
    node_write,
    root_write,
    rule_write,
    stage,
)
from model.table import CapacityError, Chip, Reference, UnknownWord, usage  # noqa: E402
from model.update import plan_load, split_by_priority  # noqa: E402
from model.words import (  # noqa: E402
    KEY_WIDTH,
    Rule,
    child_entry,
    decode_node,
    decode_rule,
    make_key,
    node_word,
    rule_word_matches,
)

KEY_COUNT = 600
OVER_CAPACITY = {3: {"full_cases", "dense_cases"}, 4: set(), 5: set()}
_generated = {}


def generated(rules_per_bucket):
    if rules_per_bucket not in _generated:
        produced = {}
        for chain in cases.CHAINS:
            try:
                produced[chain.__name__] = list(chain(rules_per_bucket, KEY_COUNT))
            except CapacityError as error:
                produced[chain.__name__] = error
        _generated[rules_per_bucket] = produced
    return _generated[rules_per_bucket]


def case_map(rules_per_bucket):
    chains = [chain for chain in generated(rules_per_bucket).values() if isinstance(chain, list)]
    return {case.name: case for chain in chains for case in chain}


# tree against linear search, every case


@pytest.mark.parametrize("rules_per_bucket", [3, 4, 5])
def test_cases_agree_with_linear_search(rules_per_bucket):
    for name, produced in generated(rules_per_bucket).items():
        if name in OVER_CAPACITY[rules_per_bucket]:
            assert isinstance(produced, CapacityError), name
            continue
        assert isinstance(produced, list), f"{name}: {produced}"
        for case in produced:
            for use in case.use:
                assert use.entries <= 64 * rules_per_bucket
                assert use.buckets <= 64


@pytest.mark.parametrize("rules_per_bucket", [4, 5])
def test_highest_fill_update_uses_one_free_bucket(rules_per_bucket):
    found = case_map(rules_per_bucket)
    assert [use.buckets for use in found["dense"].use] == [63] * 4
    assert [use.free_buckets for use in found["dense_update"].use] == [1] * 4


def test_case_properties():
    found = case_map(4)
    assert [use.entries for use in found["full"].use] == [256] * 4
    assert [use.buckets for use in found["full"].use] == [64] * 4
    assert all(use.free_buckets == 0 and use.node_writes == 0 for use in found["full_rewrite"].use)
    assert {command.engine for command in found["engine2"].commands} == {2}
    assert {command.engine for command in found["engine1"].commands} == {1}
    assert found["shrink"].reused_fewer > 0
    assert found["shrink"].use[3].entries == 0


def test_single_rule_fills_bucket_zero_with_invalid_words():
    case = case_map(4)["single"]
    chip = Chip(4)
    execute(chip, case.commands)
    commit_table(chip)
    words = [chip.engines[0].rules[bank][0] for bank in range(4)]
    assert words[0] == case.entries[0][1].word()
    assert words[1:] == [0, 0, 0]


def test_committed_files_match_generator():
    produced = [case for chain in generated(4).values() for case in chain]
    files = cases.case_files(produced)
    assert sorted(files) == sorted(path.name for path in cases.CASE_DIRECTORY.iterdir())
    for name, text in files.items():
        path = cases.CASE_DIRECTORY / name
        assert path.exists(), f"{name} is missing, run {cases.GENERATOR}"
        assert path.read_text() == text, f"{name} differs from the generator, run {cases.GENERATOR}"


def read_case(name):
    lines = (cases.CASE_DIRECTORY / f"{name}.cmd.hex").read_text().split()
    commands = [Command.parse(line) for line in lines[1:]]
    lines = (cases.CASE_DIRECTORY / f"{name}.rules.hex").read_text().split()
    entries = [(int(line[:2], 16), decode_rule(int(line[2:], 16))) for line in lines[1:]]
    return commands, entries


def test_case_files_replay_from_reset():
    rng = random.Random(13)
    chips = {}
    for chain in generated(4).values():
        for case in chain:
            chip = Chip(4) if case.follows == "reset" else chips.pop(case.follows)
            commands, entries = read_case(case.name)
            execute(chip, commands, rewrite=case.in_place)
            if not case.in_place:
                commit_table(chip)
            compare(chip, entries, probe_keys(entries, rng, 300))
            chips[case.name] = chip


def test_case_file_formats():
    for path in sorted(cases.CASE_DIRECTORY.glob("*.cmd.hex")):
        lines = path.read_text().split()
        assert int(lines[0], 16) == len(lines) - 1
        assert all(len(line) == 21 for line in lines[1:])
    for path in sorted(cases.CASE_DIRECTORY.glob("*.rules.hex")):
        lines = path.read_text().split()
        assert int(lines[0], 16) == len(lines) - 1
        assert all(len(line) == 66 and int(line[:2], 16) < 4 for line in lines[1:])


# in-place rewrite


def test_rewrite_gives_each_key_the_old_or_new_result():
    found = case_map(4)
    before = found["full"].entries
    after = found["full_rewrite"].entries
    chip = Chip(4)
    execute(chip, found["full"].commands)
    commit_table(chip)

    changed = set(before) ^ set(after)
    keys = probe_keys(sorted(changed, key=lambda item: (item[0], item[1].priority)), random.Random(7), 200)
    old = [Reference(before).lookup(key).port() for key in keys]
    new = [Reference(after).lookup(key).port() for key in keys]
    assert old != new

    for number, command in enumerate(found["full_rewrite"].commands):
        execute(chip, [command], rewrite=True, fresh=number == 0)
        for key, first, last in zip(keys, old, new):
            assert chip.lookup(key).port() in (first, last)
    compare(chip, after, keys)


def test_flat_rule_set_split_by_priority():
    rng = random.Random(5)
    rules = [cases.random_rule(rng, priority) for priority in rng.sample(range(4096), 90)]
    tables = split_by_priority(rules, 4)
    assert [len(tables[engine]) for engine in range(4)] == [23, 23, 23, 21]
    assert max(rule.priority for rule in tables[0]) < min(rule.priority for rule in tables[1])

    chip = Chip(4)
    execute(chip, plan_load(chip, tables).commands)
    commit_table(chip)
    entries = [(engine, rule) for engine in range(4) for rule in tables[engine]]
    compare(chip, entries, probe_keys(entries, rng, 1000))


def test_full_engine_takes_no_tree_update():
    found = case_map(4)
    chip = Chip(4)
    execute(chip, found["full"].commands)
    commit_table(chip)

    tables = {engine: [rule for e, rule in found["full"].entries if e == engine] for engine in range(4)}
    old = tables[0].pop()
    tables[0].append(cases.replace(old, action=old.action ^ 1))
    for strategy in ("patch", "rebuild"):
        with pytest.raises(CapacityError):
            plan_load(chip, tables, engines=[0], strategy=strategy)


# words and lookup details


def test_rule_word_round_trip_and_match():
    rng = random.Random(3)
    for number in range(300):
        rule = cases.random_rule(rng, number)
        assert decode_rule(rule.word()) == rule
        for _ in range(5):
            key = rng.getrandbits(KEY_WIDTH)
            assert rule_word_matches(rule.word(), key) == rule.matches(key)


def test_prefix_length_above_32_acts_as_32():
    rule = Rule(priority=1, action=2, src_addr=0x0A000001, src_length=32)
    word = rule.word() & ~(0x3F << 137) | 45 << 137
    assert rule_word_matches(word, make_key(0x0A000001, 0, 0, 0, 0))
    assert not rule_word_matches(word, make_key(0x0A000000, 0, 0, 0, 0))


def test_invalid_rule_never_matches():
    word = Rule(priority=1, action=2).word() & ~(1 << 177)
    assert not rule_word_matches(word, make_key(1, 2, 3, 4, 5))


def test_node_cut_fields():
    key = make_key(0x80000000, 0, 0, 0, 0x01)
    word = node_word(True, (103, 0, 1), 0xFE)
    assert child_entry(decode_node(word), key) == (0xFE + 0b011) % 256

    wide = node_word(True, (103,) * 6, 0) | 7 << 56
    assert decode_node(wide).cut_count == 6

    outside = node_word(True, (KEY_WIDTH, 127), 5)
    assert child_entry(decode_node(outside), (1 << KEY_WIDTH) - 1) == 5


def test_unwritten_word_is_reported():
    chip = Chip(4)
    chip.engines[0].roots[0] = node_word(True, (), 9)
    with pytest.raises(UnknownWord):
        chip.lookup(0)
    with pytest.raises(UnknownWord):
        usage(chip.engines[0], chip.engines[0].roots[0])


# update port


def test_port_waits():
    times = issue_times([stage(0, 0, 1), node_write(0, 1, 0), stage(0, 0, 2), node_write(0, 1, 1)])
    assert times == [0, 1, 12, 13]

    times = issue_times([rule_write(0, 0, 0), rule_write(1, 0, 0), stage(1, 0, 0), stage(2, 0, 0)])
    assert times == [0, 9, 20, 21]

    times = issue_times([commit(), stage(0, 0, 0), root_write(0), node_write(0, 1, 0), commit()])
    assert times == [0, 1, 15, 16, 17]


def test_two_engines_keep_one_write_every_nine_cycles():
    chip = Chip(4)
    rules = {engine: [] for engine in range(4)}
    rng = random.Random(11)
    for engine in (0, 1):
        priorities = cases.Priorities(rng, engine)
        cases.add_random(rng, rules[engine], priorities, 30)
    load = plan_load(chip, rules)
    times = issue_times(load.commands)
    writes = [(time, command.engine) for time, command in zip(times, load.commands) if command.ctrl in (2, 3)]
    first_done = min(max(i for i, (_, engine) in enumerate(writes) if engine == e) for e in (0, 1))
    spacing = [later[0] - earlier[0] for earlier, later in zip(writes[: first_done + 1], writes[1 : first_done + 1])]
    assert spacing and set(spacing) == {9}


def test_live_table_is_never_written():
    case = case_map(4)["base"]
    chip = Chip(4)
    execute(chip, case.commands)
    commit_table(chip)
    with pytest.raises(Hazard):
        execute(chip, case.commands)
