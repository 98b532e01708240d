"""Daleth-BVH reference model"""

from .casefile import CaseWriter, replay
from .device import Device
from .engine import Engine, ModelError, NodeTrace, Outcome
from .formats import INSTANCE_COUNTS, Layout, make_box, half_area, box_union, box_contains, sah_limit
from .quality import tree_cost
