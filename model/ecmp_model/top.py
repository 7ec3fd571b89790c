"""Top level, transaction-level"""

from . import registers as reg
from .partition import Partition, SharedTables, SELECT_FLOWLETS
from .quality import QualityEngine

PIPE_COUNT = 4
FLOWLET_CLEAR_CYCLES = 128


class EcmpModel:
    """Bit-exact, not cycle-accurate model of ecmp_top"""

    def __init__(self, candidates=4):
        self.tables = SharedTables()
        self.partitions = [Partition(self.tables, candidates) for _ in range(PIPE_COUNT)]
        self.settings = reg.Settings()
        self.commands = reg.CommandRegisters()
        self.quality = QualityEngine()
        self.pending_command = None
        self.core_in_reset = False
        self.cfg_in_reset = False
        self.reset_core_state()

    # Resets

    def reset_core_state(self):
        self.cycle = 0
        self.ticks = 0
        self.prescale_count = 0
        self.settings.reset()
        self.quality.reset()
        for partition in self.partitions:
            partition.flowlets.clear(self.ticks)

    def assert_core_reset(self):
        self.core_in_reset = True
        self.reset_core_state()

    def release_core_reset(self, held_write=None):
        """Release core_rst_n, optionally with a settings write accepted just before it went low"""
        self.core_in_reset = False

        # Finish an interrupted command before any hit_ready rises
        if self.pending_command is not None:
            self.complete_table_command()

        # Apply a held settings write over the reset values, then answer it
        if held_write is not None:
            address, data = held_write
            return self.axi_write(address, data)
        return None

    def core_reset(self, held_write=None):
        self.assert_core_reset()
        return self.release_core_reset(held_write)

    def assert_cfg_reset(self):
        self.cfg_in_reset = True
        self.commands.reset()

    def release_cfg_reset(self):
        self.cfg_in_reset = False

    def cfg_reset(self):
        """Pulse cfg_rst_n, which leaves the distributor's own copy of a command alone"""
        self.assert_cfg_reset()
        self.release_cfg_reset()

    # Time

    def advance(self, cycles):
        # Hold time and the clear counters while the core domain is in reset
        if self.core_in_reset or cycles <= 0:
            return
        self.cycle += cycles

        # End the tick at once when PRESCALER was lowered below the running count
        period = self.settings.prescaler + 1
        if self.prescale_count >= period:
            self.ticks += 1
            self.prescale_count = 0
            cycles -= 1

        total = self.prescale_count + cycles
        self.ticks += total // period
        self.prescale_count = total % period

    def advance_ticks(self, ticks):
        self.advance(ticks * (self.settings.prescaler + 1))

    @property
    def time_now(self):
        return self.ticks % 8192

    # Table distributor

    @property
    def busy(self):
        return self.pending_command is not None

    def complete_table_command(self):
        """Let the distributor finish the command in all four partitions"""
        command = self.pending_command
        if command is None:
            return False
        if command.select == SELECT_FLOWLETS:
            for partition in self.partitions:
                partition.flowlets.write(command.address & 0x7FF, command.data & 0xFFFF, self.ticks)
        else:
            self.tables.write(command)
        self.pending_command = None
        return True

    # AXI4-Lite

    def axi_write(self, address, data, strobe=0xF):
        """Return the write response, or None when no ready rises"""
        if self.core_in_reset or self.cfg_in_reset:
            return None
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if strobe != 0xF or address & 0x3:
            return reg.SLVERR
        if address in reg.setting_addresses():
            self.settings.write(address, data)
            return reg.OKAY
        if address not in reg.COMMAND_REGISTERS:
            return reg.SLVERR

        # Refuse command registers while the distributor holds a command
        if self.busy:
            return reg.SLVERR
        if address != reg.TABLE_CONTROL:
            self.commands.write(address, data)
            return reg.OKAY
        if not data & 1:
            return reg.OKAY
        if self.commands.read(reg.TABLE_SELECT) == 3:
            return reg.SLVERR
        self.pending_command = self.commands.command()
        return reg.OKAY

    def axi_read(self, address):
        """Return (response, data), or None when no ready rises"""
        if self.core_in_reset or self.cfg_in_reset:
            return None
        address &= 0xFFF
        if address & 0x3 or address not in reg.listed_addresses():
            return reg.SLVERR, 0
        if address == reg.ID:
            return reg.OKAY, reg.ID_VALUE
        if address == reg.STATUS:
            return reg.OKAY, int(self.busy) | (int(self.quality.ready(self.cycle)) << 1)
        if address == reg.LOAD_DROPPED:
            return reg.OKAY, self.quality.load.dropped
        if address == reg.DEPTH_DROPPED:
            return reg.OKAY, self.quality.depth.dropped
        if address == reg.TABLE_CONTROL:
            return reg.OKAY, int(self.busy)
        if address in reg.COMMAND_MASKS:
            return reg.OKAY, self.commands.read(address)
        return reg.OKAY, self.settings.read(address)

    def table_command(self, select, address, data):
        """Program one table command and let it finish; return the GO response"""
        self.axi_write(reg.TABLE_SELECT, select)
        self.axi_write(reg.TABLE_ADDRESS, address)
        self.axi_write(reg.TABLE_DATA_LOW, data & 0xFFFFFFFF)
        self.axi_write(reg.TABLE_DATA_HIGH, data >> 32)
        response = self.axi_write(reg.TABLE_CONTROL, 1)
        self.complete_table_command()
        return response

    # Samples and lookups

    def sample_cycle(self, load=None, depth=None):
        """Offer one cycle of the two sample buses as (port, value) pairs, then advance a cycle"""
        if not self.core_in_reset:
            self.quality.step(self.cycle, self.settings, load, depth)
        self.advance(1)

    def lookup(self, pipe, hit):
        """Resolve one hit in one pipe; None while hit_ready is held low by reset"""
        if self.core_in_reset:
            return None
        return self.partitions[pipe].resolve(
            hit, self.ticks, self.settings.timeouts, self.quality.port_band,
            self.quality.recent_ports(self.cycle))
