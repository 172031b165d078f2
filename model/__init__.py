from .check import Mismatch, compare, probe_keys
from .port import Command, Hazard, execute, port_cycles, schedule
from .table import CapacityError, Chip, Reference, UnknownWord, usage
from .tree import BuildError, build_tree
from .update import plan_load, plan_rewrite
from .words import RULES_PER_BUCKET, Rule, make_key

__all__ = [
    "BuildError",
    "CapacityError",
    "Chip",
    "Command",
    "Hazard",
    "Mismatch",
    "RULES_PER_BUCKET",
    "Reference",
    "Rule",
    "UnknownWord",
    "build_tree",
    "compare",
    "execute",
    "make_key",
    "plan_load",
    "plan_rewrite",
    "port_cycles",
    "probe_keys",
    "schedule",
    "usage",
]
