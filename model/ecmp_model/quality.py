"""Port quality engine"""

from .partition import PORT_COUNT

AVERAGE_MASK = 0xFFFFFF
CLEAR_CYCLES = 256
SETTLE_CYCLES = 32
DROP_LIMIT = 0xFFFF


def fold(average, value):
    # Shift the signed difference, so the division rounds toward minus infinity.
    difference = ((value & 0xFFFF) << 8) - average
    return (average + (difference >> 3)) & AVERAGE_MASK


def band(average, thresholds):
    return sum(1 for threshold in thresholds if threshold <= average >> 8)


class Source:
    """One sample bus with its averages, bands and drop counter"""

    def __init__(self):
        self.averages = [0] * PORT_COUNT
        self.bands = [0] * PORT_COUNT
        self.dropped = 0
        self.accepted_cycle = None

    def offer(self, cycle, port, value, thresholds):
        if self.accepted_cycle == cycle - 1:
            self.dropped = min(self.dropped + 1, DROP_LIMIT)
            return False
        self.accepted_cycle = cycle
        port &= 0xFF
        self.averages[port] = fold(self.averages[port], value)
        old_band = self.bands[port]
        self.bands[port] = band(self.averages[port], thresholds)
        return self.bands[port] != old_band


class QualityEngine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.load = Source()
        self.depth = Source()
        self.changed_cycle = {}

    def ready(self, cycle):
        return cycle >= CLEAR_CYCLES

    def port_band(self, port):
        return max(self.load.bands[port], self.depth.bands[port])

    def step(self, cycle, settings, load=None, depth=None):
        # Ignore samples while the state SRAMs are cleared, without counting them as dropped.
        if not self.ready(cycle):
            return
        changed = set()
        if load is not None and self.load.offer(cycle, load[0], load[1], settings.load_thresholds):
            changed.add(load[0] & 0xFF)
        if depth is not None and self.depth.offer(cycle, depth[0], depth[1], settings.depth_thresholds):
            changed.add(depth[0] & 0xFF)
        for port in changed:
            self.changed_cycle[port] = cycle

    def recent_ports(self, cycle):
        return {port for port, changed in self.changed_cycle.items() if cycle - changed < SETTLE_CYCLES}
