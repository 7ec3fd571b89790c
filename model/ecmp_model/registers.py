"""Register map and AXI4-Lite responses"""

OKAY = 0
SLVERR = 2

ID_VALUE = 0x45434D50

ID = 0x000
STATUS = 0x004
PRESCALER = 0x008
LOAD_DROPPED = 0x00C
DEPTH_DROPPED = 0x010
TIMEOUT_BASE = 0x020
LOAD_THRESHOLD_BASE = 0x040
DEPTH_THRESHOLD_BASE = 0x060
TABLE_SELECT = 0x100
TABLE_ADDRESS = 0x104
TABLE_DATA_LOW = 0x108
TABLE_DATA_HIGH = 0x10C
TABLE_CONTROL = 0x110

TIMEOUT_COUNT = 8
THRESHOLD_COUNT = 7

PRESCALER_RESET = 999
PRESCALER_MINIMUM = 15
TIMEOUT_RESET = 512
TIMEOUT_MAXIMUM = 4096
THRESHOLD_RESET = 0xFFFF

COMMAND_REGISTERS = (TABLE_SELECT, TABLE_ADDRESS, TABLE_DATA_LOW, TABLE_DATA_HIGH, TABLE_CONTROL)
COMMAND_MASKS = {
    TABLE_SELECT: 0x3,
    TABLE_ADDRESS: 0x7FF,
    TABLE_DATA_LOW: 0xFFFFFFFF,
    TABLE_DATA_HIGH: 0xFFFFFFFF,
}


def timeout_address(index):
    return TIMEOUT_BASE + 4 * index


def load_threshold_address(level):
    return LOAD_THRESHOLD_BASE + 4 * (level - 1)


def depth_threshold_address(level):
    return DEPTH_THRESHOLD_BASE + 4 * (level - 1)


def read_only_addresses():
    return {ID, STATUS, LOAD_DROPPED, DEPTH_DROPPED}


def setting_addresses():
    addresses = {PRESCALER}
    addresses.update(timeout_address(index) for index in range(TIMEOUT_COUNT))
    addresses.update(load_threshold_address(level) for level in range(1, THRESHOLD_COUNT + 1))
    addresses.update(depth_threshold_address(level) for level in range(1, THRESHOLD_COUNT + 1))
    return addresses


def listed_addresses():
    return read_only_addresses() | setting_addresses() | set(COMMAND_REGISTERS)


class Settings:
    """Lookup settings held in core_clk flops"""

    def __init__(self):
        self.reset()

    def reset(self):
        self.prescaler = PRESCALER_RESET
        self.timeouts = [TIMEOUT_RESET] * TIMEOUT_COUNT
        self.load_thresholds = [THRESHOLD_RESET] * THRESHOLD_COUNT
        self.depth_thresholds = [THRESHOLD_RESET] * THRESHOLD_COUNT

    def locate(self, address):
        banks = (
            (TIMEOUT_BASE, TIMEOUT_COUNT, self.timeouts, 0x1FFF),
            (LOAD_THRESHOLD_BASE, THRESHOLD_COUNT, self.load_thresholds, 0xFFFF),
            (DEPTH_THRESHOLD_BASE, THRESHOLD_COUNT, self.depth_thresholds, 0xFFFF),
        )
        for base, count, values, mask in banks:
            if base <= address < base + 4 * count and address % 4 == 0:
                return values, (address - base) // 4, mask
        raise ValueError(f"0x{address:03X} is not a setting")

    def write(self, address, data):
        # Take the field first and clamp it afterwards, because bits beyond a field are ignored.
        if address == PRESCALER:
            self.prescaler = max(data & 0xFFFF, PRESCALER_MINIMUM)
            return
        values, index, mask = self.locate(address)
        value = data & mask
        if values is self.timeouts:
            value = min(value, TIMEOUT_MAXIMUM)
        values[index] = value

    def read(self, address):
        if address == PRESCALER:
            return self.prescaler
        values, index, _ = self.locate(address)
        return values[index]


class CommandRegisters:
    """Table command registers held in cfg_clk flops"""

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {address: 0 for address in COMMAND_MASKS}

    def write(self, address, data):
        self.values[address] = data & COMMAND_MASKS[address]

    def read(self, address):
        return self.values[address]

    def command(self):
        data = (self.values[TABLE_DATA_HIGH] << 32) | self.values[TABLE_DATA_LOW]
        return TableCommand(self.values[TABLE_SELECT], self.values[TABLE_ADDRESS], data)


class TableCommand:
    def __init__(self, select, address, data):
        self.select = select
        self.address = address
        self.data = data

    def __repr__(self):
        return f"TableCommand(select={self.select}, address=0x{self.address:03X}, data=0x{self.data:016X})"
