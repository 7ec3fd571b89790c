"""Resolution partition"""

GROUP_COUNT = 1024
MEMBER_COUNT = 2048
FLOWLET_COUNT = 2048
PORT_COUNT = 256
TIME_MODULUS = 8192
SWEEP_AGE = 4096
ROW_WIDTH = 4

SELECT_DESCRIPTORS = 0
SELECT_MEMBERS = 1
SELECT_FLOWLETS = 2


class Descriptor:
    def __init__(self, word):
        self.base = word & 0x7FF
        self.count = ((word >> 11) & 0x7FF) + 1
        self.dynamic = (word >> 22) & 1
        self.timeout_index = (word >> 23) & 0x7

    @staticmethod
    def encode(base, count, dynamic=0, timeout_index=0):
        if not 1 <= count <= MEMBER_COUNT:
            raise ValueError(f"count {count} out of range")
        return (base & 0x7FF) | ((count - 1) << 11) | ((dynamic & 1) << 22) | ((timeout_index & 0x7) << 23)


def encode_member(next_hop, port):
    return (next_hop & 0xFFFF) | ((port & 0xFF) << 16)


def encode_flowlet(valid, timestamp, offset):
    return ((valid & 1) << 15) | ((timestamp & 0x1FFF) << 2) | (offset & 0x3)


def member_slot(hash_a, count):
    return ((hash_a & 0xFFFF) * count) >> 16


def candidate_offsets(hash_b, candidates):
    rotation = (hash_b >> 11) & 0x3
    return [(rotation + index) % ROW_WIDTH for index in range(candidates)]


def best_candidate(offsets, bands):
    # Keep the first of equal bands, so ties go to the earliest offset in rotated order.
    best = offsets[0]
    for offset in offsets[1:]:
        if bands[offset] < bands[best]:
            best = offset
    return best


class Hit:
    def __init__(self, group=0, hash_a=0, hash_b=0, length=0, acl_override=0, acl_group=0):
        self.group = group & 0x3FF
        self.hash_a = hash_a & 0xFFFFFFFF
        self.hash_b = hash_b & 0xFFFFFFFF
        self.length = length & 0x3FFF
        self.acl_override = acl_override & 1
        self.acl_group = acl_group & 0x3FF

    def pointer(self):
        return self.acl_group if self.acl_override else self.group


class Result:
    def __init__(self, member, member_word, length, dynamic=False, moved=False, defined=True, settled=True):
        self.member = member
        self.next_hop = member_word & 0xFFFF
        self.port = (member_word >> 16) & 0xFF
        self.length = length
        self.dynamic = dynamic
        self.moved = moved
        self.defined = defined
        self.settled = settled

    def __repr__(self):
        return (f"Result(member={self.member}, next_hop=0x{self.next_hop:04X}, port={self.port}, "
                f"length={self.length}, moved={self.moved}, defined={self.defined}, settled={self.settled})")


class SharedTables:
    """Descriptor and member tables, identical in all four replicas"""

    def __init__(self):
        # Give the unwritten SRAMs zeros, because the specification leaves their power-up contents open.
        self.descriptors = [0] * GROUP_COUNT
        self.members = [0] * MEMBER_COUNT

    def write(self, command):
        low = command.data & 0xFFFFFFFF
        high = (command.data >> 32) & 0xFFFFFFFF
        if command.select == SELECT_DESCRIPTORS:
            row = command.address & 0x1FF
            self.descriptors[2 * row] = low
            self.descriptors[2 * row + 1] = high
        elif command.select == SELECT_MEMBERS:
            word = command.address & 0x3FF
            self.members[2 * word] = low
            self.members[2 * word + 1] = high


class FlowletTable:
    """Flowlet entries of one partition, with the background sweep's guarantee"""

    def __init__(self):
        self.clear(0)

    def clear(self, ticks):
        self.entries = [0] * FLOWLET_COUNT
        self.written_at = [ticks] * FLOWLET_COUNT

    def write(self, index, value, ticks):
        self.entries[index] = value & 0xFFFF
        timestamp = (value >> 2) & 0x1FFF
        # Place a written timestamp at its latest past tick, so that idle time counts from there.
        self.written_at[index] = ticks - (ticks - timestamp) % TIME_MODULUS

    def read(self, index, ticks):
        value = self.entries[index]
        # Clear valid once the entry has been idle for the sweep age, which the sweep guarantees in time.
        if ticks - self.written_at[index] >= SWEEP_AGE:
            value &= 0x7FFF
        return value


class Partition:
    def __init__(self, tables, candidates=4):
        if not 2 <= candidates <= ROW_WIDTH:
            raise ValueError("CANDIDATES must be 2 to 4")
        self.tables = tables
        self.candidates = candidates
        self.flowlets = FlowletTable()

    def resolve(self, hit, ticks, timeouts, band_of_port, recent_ports=()):
        descriptor = Descriptor(self.tables.descriptors[hit.pointer()])
        slot = member_slot(hit.hash_a, descriptor.count)
        if not descriptor.dynamic:
            member = (descriptor.base + slot) % MEMBER_COUNT
            return Result(member, self.tables.members[member], hit.length)

        # Flag groups that break the row rules, because their member is unspecified.
        defined = descriptor.base % ROW_WIDTH == 0 and descriptor.count % ROW_WIDTH == 0
        row = (descriptor.base + ROW_WIDTH * (slot >> 2)) % MEMBER_COUNT
        row -= row % ROW_WIDTH

        # Read the entry and judge its age
        index = hit.hash_b & 0x7FF
        now = ticks % TIME_MODULUS
        entry = self.flowlets.read(index, ticks)
        valid = entry >> 15
        age = (now - ((entry >> 2) & 0x1FFF)) % TIME_MODULUS
        fresh = valid and age < timeouts[descriptor.timeout_index]

        # Keep the offset or move to the best candidate
        settled = True
        if fresh:
            offset = entry & 0x3
        else:
            offsets = candidate_offsets(hit.hash_b, self.candidates)
            ports = [(self.tables.members[row + position] >> 16) & 0xFF for position in range(ROW_WIDTH)]
            bands = [band_of_port(port) for port in ports]
            offset = best_candidate(offsets, bands)
            settled = not any(ports[position] in recent_ports for position in offsets)
        self.flowlets.write(index, encode_flowlet(1, now, offset), ticks)

        member = row + offset
        return Result(member, self.tables.members[member], hit.length,
                      dynamic=True, moved=not fresh, defined=defined, settled=settled)
