"""Register view of the block"""

from .engine import Engine
from .formats import COMMAND_BUILD, COMMAND_REFIT

ADDRESS_COMMAND = 0x00
ADDRESS_RATIO = 0x04
ADDRESS_COUNT = 0x08
ADDRESS_STATUS = 0x0C
ADDRESS_ID = 0x10

STATUS_BUSY = 1 << 0
STATUS_REFUSED = 1 << 1
STATUS_DONE = 1 << 2
STATUS_TREE_VALID = 1 << 3
STATUS_ENGINE_RESET = 1 << 4
STATUS_LARGE_REBUILD = 1 << 5
STATUS_REBUILT_SHIFT = 16
STATUS_MASK = 0x01FF003F


class Device:
    """Accepted and refused commands with their outcome, one at a time.

    Every accepted command runs to its end inside the write, so busy always
    reads 0 between calls.
    """

    def __init__(self, evaluator_count=3, instances=512):
        self.evaluator_count = evaluator_count
        self.engine = Engine(instances)
        self.layout = self.engine.layout
        self.records = []
        self.last_outcome = None
        self.reset()

    # both resets together
    def reset(self):
        self.engine.reset()
        self.reset_registers()

    # rst_n alone keeps the registers but loses the tree
    def reset_engine(self):
        self.engine.reset()
        self.tree_valid = False
        self.rebuilt_count = 0
        self.large_rebuild = False
        self.engine_reset = True

    # hresetn alone keeps the engine and its tree
    def reset_registers(self):
        self.command = 0
        self.ratio = 24
        self.count = self.layout.instances
        self.refused = False
        self.done = False
        self.tree_valid = False
        self.rebuilt_count = 0
        self.large_rebuild = False
        self.engine_reset = False

    def update(self, index, box):
        self.engine.update(index, box)

    def write(self, address, data):
        address &= 0xFC
        if address == ADDRESS_COMMAND:
            self.write_command(data & 0x3)
        elif address == ADDRESS_RATIO:
            self.ratio = data & 0xFF
        elif address == ADDRESS_COUNT:
            value = data & self.layout.count_mask
            if 3 <= value <= self.layout.instances:
                self.count = value
            else:
                self.refused = True
        elif address == ADDRESS_STATUS:
            if data & STATUS_REFUSED:
                self.refused = False
            if data & STATUS_DONE:
                self.done = False
            if data & STATUS_ENGINE_RESET:
                self.engine_reset = False

    def write_command(self, command):
        if command not in (COMMAND_BUILD, COMMAND_REFIT):
            self.refused = True
            return
        self.command = command
        if command == COMMAND_BUILD:
            outcome = self.engine.build(self.count)
        else:
            outcome = self.engine.refit(self.count, self.ratio)
        self.last_outcome = outcome
        self.records.extend(outcome.records)

        # completion
        self.done = True
        if outcome.refused:
            self.refused = True
            self.rebuilt_count = 0
            self.large_rebuild = False
        else:
            self.rebuilt_count = outcome.rebuilt_count
            self.large_rebuild = outcome.large_rebuild
        self.tree_valid = self.engine.tree_valid

    def read(self, address):
        address &= 0xFC
        if address == ADDRESS_COMMAND:
            return self.command
        if address == ADDRESS_RATIO:
            return self.ratio
        if address == ADDRESS_COUNT:
            return self.count
        if address == ADDRESS_STATUS:
            return self.status()[0]
        if address == ADDRESS_ID:
            return self.layout.identity | self.evaluator_count
        return 0

    def status(self):
        """STATUS value and the mask of its known bits."""
        value = 0
        mask = STATUS_MASK
        if self.refused:
            value |= STATUS_REFUSED
        if self.done:
            value |= STATUS_DONE
        if self.tree_valid:
            value |= STATUS_TREE_VALID
        if self.engine_reset:
            value |= STATUS_ENGINE_RESET
        if self.large_rebuild:
            value |= STATUS_LARGE_REBUILD
        value |= self.rebuilt_count << STATUS_REBUILT_SHIFT
        return value, mask
