"""Reference model tests"""

import subprocess
import sys
from collections import Counter
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

from ecmp_model import (Descriptor, EcmpModel, Hit, band, candidate_offsets, encode_flowlet,  # noqa: E402
                        encode_member, fold, member_slot, registers as reg)

OKAY = reg.OKAY
SLVERR = reg.SLVERR


# Helpers

def write_descriptor(model, group, word):
    row = group >> 1
    low = model.tables.descriptors[2 * row]
    high = model.tables.descriptors[2 * row + 1]
    if group & 1:
        high = word
    else:
        low = word
    assert model.table_command(0, row, (high << 32) | low) == OKAY


def write_members(model, first, words):
    assert first % 2 == 0 and len(words) % 2 == 0
    for index in range(0, len(words), 2):
        data = (words[index + 1] << 32) | words[index]
        assert model.table_command(1, (first + index) >> 1, data) == OKAY


def dynamic_model(candidates=4, timeout=500, rows=1):
    """Group 0 dynamic on members 0 up, member m on port 10 + m"""
    model = EcmpModel(candidates)
    assert model.axi_write(reg.PRESCALER, 15) == OKAY
    assert model.axi_write(reg.timeout_address(0), timeout) == OKAY
    write_descriptor(model, 0, Descriptor.encode(0, 4 * rows, dynamic=1, timeout_index=0))
    write_members(model, 0, [encode_member(0x100 + member, 10 + member) for member in range(4 * rows)])
    model.advance(256)
    return model


def set_thresholds(model):
    """Load band b for a first sample of 0x80 * b + 8"""
    for level in range(1, 8):
        assert model.axi_write(reg.load_threshold_address(level), 0x10 * level) == OKAY


def set_band(model, port, level):
    model.sample_cycle(load=(port, 0x80 * level + 8))
    model.sample_cycle()
    assert model.quality.load.bands[port] == level


def idle_until(model, stamp, idle):
    """Advance whole ticks until the given idle time after a stamp"""
    assert model.ticks - stamp <= idle
    model.advance_ticks(stamp + idle - model.ticks)


def flow(hash_b, rotation=0):
    return Hit(group=0, hash_a=0, hash_b=(rotation << 11) | hash_b, length=64)


def run_cli(case, *options):
    completed = subprocess.run(
        [sys.executable, "-m", "ecmp_model", str(CASES / case), *options],
        cwd=ROOT / "model", capture_output=True, text=True, check=True)
    return completed.stdout.splitlines()


# Descriptor and static resolution

def test_descriptor_fields():
    word = Descriptor.encode(base=0x5A4, count=12, dynamic=1, timeout_index=5)
    assert word == 0x5A4 | (11 << 11) | (1 << 22) | (5 << 23)
    descriptor = Descriptor(word | 0xFC000000)
    assert (descriptor.base, descriptor.count, descriptor.dynamic, descriptor.timeout_index) == (0x5A4, 12, 1, 5)


def test_slot_stays_in_group():
    for count in range(1, 2049):
        assert member_slot(0, count) == 0
        assert member_slot(0xFFFF, count) == count - 1
        assert member_slot(0xFFFF0000, count) == 0
    assert member_slot(0x8000, 3) == 1
    assert member_slot(0xAAAB, 3) == 2


def test_static_member_and_result_fields():
    model = EcmpModel()
    write_descriptor(model, 9, Descriptor.encode(base=2047, count=2))
    write_members(model, 0, [encode_member(0xBEEF, 0x12), 0])
    model.tables.members[2047] = encode_member(0x1234, 0xAB) | 0xFF000000
    low = model.lookup(1, Hit(group=9, hash_a=0x7FFF, length=0x3FFF))
    high = model.lookup(1, Hit(group=9, hash_a=0x8000, length=1500))
    assert (low.member, low.next_hop, low.port, low.length) == (2047, 0x1234, 0xAB, 0x3FFF)
    assert (high.member, high.next_hop, high.port, high.length) == (0, 0xBEEF, 0x12, 1500)


def test_acl_override_selects_acl_group():
    model = EcmpModel()
    write_descriptor(model, 4, Descriptor.encode(base=20, count=1))
    write_descriptor(model, 5, Descriptor.encode(base=30, count=1))
    assert model.lookup(0, Hit(group=4, acl_group=5, acl_override=0)).member == 20
    assert model.lookup(0, Hit(group=4, acl_group=5, acl_override=1)).member == 30


# Whole-row table commands (finding 2)

def test_row_write_keeps_neighbour():
    model = EcmpModel()
    assert model.table_command(0, 3, (Descriptor.encode(70, 1) << 32) | Descriptor.encode(60, 1)) == OKAY
    assert model.table_command(0, 4, (Descriptor.encode(90, 1) << 32) | Descriptor.encode(80, 1)) == OKAY
    members = [model.lookup(0, Hit(group=group)).member for group in (6, 7, 8, 9)]
    assert members == [60, 70, 80, 90]

    # Rewrite the low half only, so the high half comes from the held data register
    assert model.axi_write(reg.TABLE_ADDRESS, 3) == OKAY
    assert model.axi_write(reg.TABLE_DATA_LOW, Descriptor.encode(61, 1)) == OKAY
    assert model.axi_write(reg.TABLE_CONTROL, 1) == OKAY
    assert model.complete_table_command()
    assert model.lookup(0, Hit(group=6)).member == 61
    assert model.lookup(0, Hit(group=7)).member == 90


# Base and count descriptors (finding 3)

def test_1024_two_member_groups_use_every_member():
    model = EcmpModel()
    for row in range(512):
        low = Descriptor.encode(base=4 * row, count=2)
        high = Descriptor.encode(base=4 * row + 2, count=2)
        assert model.table_command(0, row, (high << 32) | low) == OKAY
    write_members(model, 0, [encode_member(member, member & 0xFF) for member in range(2048)])

    reached = Counter()
    for group in range(1024):
        for hash_a in (0x0000, 0x7FFF, 0x8000, 0xFFFF):
            result = model.lookup(group % 4, Hit(group=group, hash_a=hash_a))
            assert result.member in (2 * group, 2 * group + 1)
            assert result.next_hop == result.member
            reached[result.member] += 1
    assert sorted(reached) == list(range(2048))
    assert set(reached.values()) == {2}


def test_two_member_spread_is_even():
    model = EcmpModel()
    write_descriptor(model, 0, Descriptor.encode(base=500, count=2))
    spread = Counter(model.lookup(0, Hit(group=0, hash_a=hash_a)).member for hash_a in range(0x10000))
    assert spread == {500: 32768, 501: 32768}


def test_three_member_group_spread():
    model = EcmpModel()
    write_descriptor(model, 1, Descriptor.encode(base=100, count=3))
    spread = Counter(model.lookup(0, Hit(group=1, hash_a=hash_a)).member for hash_a in range(0x10000))

    # Expect ceil(65536 * s / 3) boundaries, never a fourth member
    assert spread == {100: 21846, 101: 21845, 102: 21845}


# Dynamic resolution

def test_dynamic_row_from_slot():
    model = dynamic_model(rows=3)
    write_descriptor(model, 0, Descriptor.encode(base=8, count=12, dynamic=1))
    rows = Counter()
    for index, hash_a in enumerate((0x0000, 0x5554, 0x5556, 0xAAAA, 0xAAAB, 0xFFFF)):
        member = model.lookup(0, Hit(group=0, hash_a=hash_a, hash_b=index)).member
        rows[member & ~3] += 1
    assert rows == {8: 2, 12: 2, 16: 2}


def test_dynamic_row_rules_flagged():
    model = dynamic_model()
    write_descriptor(model, 0, Descriptor.encode(base=2, count=4, dynamic=1))
    assert not model.lookup(0, flow(1)).defined
    write_descriptor(model, 0, Descriptor.encode(base=4, count=6, dynamic=1))
    assert not model.lookup(0, flow(2)).defined
    write_descriptor(model, 0, Descriptor.encode(base=4, count=8, dynamic=1))
    assert model.lookup(0, flow(3)).defined


def test_candidate_rotation():
    assert candidate_offsets(0, 4) == [0, 1, 2, 3]
    assert candidate_offsets(3 << 11, 4) == [3, 0, 1, 2]
    assert candidate_offsets(2 << 11, 2) == [2, 3]
    assert candidate_offsets(0xFFFFE7FF, 3) == [0, 1, 2]


# Ties spread by rotation (finding 8)

@pytest.mark.parametrize("candidates", [4, 3, 2])
def test_new_flowlets_spread_over_row(candidates):
    model = dynamic_model(candidates)
    offsets = Counter()
    for entry in range(2048):
        result = model.lookup(entry % 4, flow(entry, rotation=entry >> 9))
        assert result.moved
        offsets[result.member] += 1
    assert offsets == {0: 512, 1: 512, 2: 512, 3: 512}


def test_best_pick_lowest_band_then_rotated_order():
    model = dynamic_model(4)
    set_thresholds(model)
    for member, level in enumerate((3, 1, 2, 1)):
        set_band(model, 10 + member, level)
    model.advance(32)
    assert model.lookup(0, flow(0, rotation=0)).member == 1
    assert model.lookup(0, flow(1, rotation=2)).member == 3
    assert model.lookup(0, flow(2, rotation=3)).member == 3


def test_two_candidates_ignore_the_rest_of_the_row():
    model = dynamic_model(2)
    set_thresholds(model)
    for member, level in enumerate((4, 5, 0, 0)):
        set_band(model, 10 + member, level)
    model.advance(32)
    assert model.lookup(0, flow(0, rotation=0)).member == 0
    assert model.lookup(0, flow(1, rotation=1)).member == 2
    assert model.lookup(0, flow(2, rotation=3)).member == 3


# Flowlet decision

def test_fresh_entry_keeps_until_timeout():
    model = dynamic_model(timeout=10)
    set_thresholds(model)
    first = model.lookup(0, flow(7))
    stamp = model.ticks
    assert first.moved and first.member == 0

    # Make the kept member the worst, so only a move can leave it
    set_band(model, 10, 7)
    model.advance(32)
    idle_until(model, stamp, 9)
    kept = model.lookup(0, flow(7))
    assert not kept.moved and kept.member == 0

    # Refresh counts from the last packet, so 9 more ticks still keep
    model.advance_ticks(9)
    assert model.lookup(0, flow(7)).member == 0
    model.advance_ticks(10)
    moved = model.lookup(0, flow(7))
    assert moved.moved and moved.member == 1


def test_flowlet_command_sets_entry():
    model = dynamic_model()
    model.advance_ticks(40)
    entry = encode_flowlet(valid=1, timestamp=30, offset=3)
    assert model.table_command(2, 0x7A5, entry) == OKAY
    for pipe in range(4):
        result = model.lookup(pipe, flow(0x7A5))
        assert not result.moved and result.member == 3
    assert model.table_command(2, 0x7A5, encode_flowlet(valid=0, timestamp=40, offset=3)) == OKAY
    assert model.lookup(0, flow(0x7A5)).moved


def test_partitions_keep_own_flowlets():
    model = dynamic_model()
    set_thresholds(model)
    assert model.lookup(0, flow(5)).member == 0
    set_band(model, 10, 2)
    model.advance(32)
    assert model.lookup(1, flow(5)).member == 1
    assert model.lookup(0, flow(5)).member == 0


# Same flow one cycle behind (finding 1)

@pytest.mark.parametrize("gap", range(1, 9))
def test_same_flow_at_short_gaps(gap):
    model = dynamic_model()
    set_thresholds(model)
    model.advance(15 - model.cycle % 16)
    first = model.lookup(0, flow(0x123))
    set_band(model, 10 + first.member, 7)
    model.advance(32)
    for _ in range(8):
        model.advance(gap)
        result = model.lookup(0, flow(0x123))
        assert not result.moved and result.member == first.member


# Neighbours in one regfile row (finding 12)

def test_neighbour_entries_are_independent():
    model = dynamic_model()
    set_thresholds(model)
    assert model.lookup(0, flow(0x004)).member == 0
    set_band(model, 10, 3)
    model.advance(32)
    neighbour = model.lookup(0, flow(0x005))
    assert neighbour.moved and neighbour.member == 1
    own = model.lookup(0, flow(0x004))
    assert not own.moved and own.member == 0


# Background sweep (finding 13, second review case 2)

@pytest.mark.parametrize("idle, keeps", [
    (4, True), (499, True), (500, False), (4095, False), (4096, False),
    (7692, False), (8191, False), (8192, False), (8193, False), (8300, False),
    (8691, False), (12000, False), (16384, False), (16883, False),
])
def test_long_idle_never_looks_fresh(idle, keeps):
    model = dynamic_model(timeout=500)
    set_thresholds(model)
    model.advance_ticks(100)
    assert model.lookup(0, flow(0)).member == 0
    stamp = model.ticks
    set_band(model, 10, 7)
    model.advance(32)
    idle_until(model, stamp, idle)
    assert model.ticks - stamp == idle
    result = model.lookup(0, flow(0))
    assert result.member == (0 if keeps else 1)
    assert result.moved != keeps


@pytest.mark.parametrize("idle, keeps", [(4095, True), (4096, False), (8192 + 100, False), (8192 + 4095, False)])
def test_longest_timeout(idle, keeps):
    model = dynamic_model(timeout=4096)
    set_thresholds(model)
    assert model.lookup(0, flow(9)).member == 0
    stamp = model.ticks
    set_band(model, 10, 7)
    model.advance(32)
    idle_until(model, stamp, idle)
    assert model.lookup(0, flow(9)).member == (0 if keeps else 1)


def test_long_idle_case_file():
    lines = [line for line in run_cli("long_idle.case") if line.startswith("hit")]
    assert len(lines) == 4
    assert "time 100" in lines[0] and "member 0 " in lines[0] and lines[0].endswith("moved")
    assert "time 400" in lines[2] and "member 0 " in lines[2] and lines[2].endswith("kept")
    assert "time 208" in lines[3] and "member 1 next_hop 0x0101 port 11" in lines[3]
    assert lines[3].endswith("moved")


# Time

def test_prescaler_and_wrap():
    model = EcmpModel()
    model.advance(999)
    assert model.time_now == 0
    model.advance(1)
    assert model.time_now == 1
    assert model.axi_write(reg.PRESCALER, 3) == OKAY
    assert model.axi_read(reg.PRESCALER) == (OKAY, 15)
    model.advance(15)
    assert model.time_now == 1
    model.advance(1)
    assert model.time_now == 2
    model.advance_ticks(8192 + 5)
    assert model.time_now == 7


def test_lowered_prescaler_ends_tick_at_once():
    model = EcmpModel()
    model.advance(500)
    assert model.time_now == 0
    assert model.axi_write(reg.PRESCALER, 15) == OKAY
    model.advance(1)
    assert model.time_now == 1
    model.advance(15)
    assert model.time_now == 1
    model.advance(1)
    assert model.time_now == 2


# Quality engine

def test_average_arithmetic():
    assert fold(0, 0x100) == 0x2000
    assert fold(0x2000, 0) == 0x1C00
    assert fold(1, 0) == 0
    assert fold(9, 0) == 7
    assert fold(0xFFFF00, 0xFFFF) == 0xFFFF00
    assert fold(0, 0xFFFF) == 0x1FFFE0
    average = 0
    for _ in range(200):
        average = fold(average, 0xFFFF)
    assert 0xFFFEF9 <= average <= 0xFFFF00


def test_band_counts_thresholds():
    assert band(0x0400, [5, 0xFFFF, 3, 4, 0, 0xFFFF, 0xFFFF]) == 3
    assert band(0x04FF, [5, 0xFFFF, 3, 4, 0, 0xFFFF, 0xFFFF]) == 3
    assert band(0x0500, [5, 0xFFFF, 3, 4, 0, 0xFFFF, 0xFFFF]) == 4
    assert band(0xFFFFFF, [0xFFFF] * 7) == 7
    assert band(0, [1] * 7) == 0


def test_port_band_is_larger_source():
    model = EcmpModel()
    for level in range(1, 8):
        model.axi_write(reg.load_threshold_address(level), 0x10 * level)
        model.axi_write(reg.depth_threshold_address(level), 0x10 * level)
    model.advance(256)
    model.sample_cycle(load=(40, 0x80 * 2 + 8), depth=(41, 0x80 * 6 + 8))
    model.sample_cycle()
    model.sample_cycle(depth=(40, 0x80 * 5 + 8))
    assert model.quality.port_band(40) == 5
    assert model.quality.port_band(41) == 6


# Same-cycle samples (second review case 3)

def test_same_cycle_samples_end_with_larger_band():
    lines = run_cli("same_cycle_samples.case")
    assert "read 0x004 OKAY 0x00000002" in lines
    bands = [line for line in lines if line.startswith("band")]
    assert bands == ["band port 7 5", "band port 7 3"]


def test_same_cycle_samples_through_model():
    model = EcmpModel()
    for level in range(1, 8):
        model.axi_write(reg.load_threshold_address(level), 0x10 * level)
        model.axi_write(reg.depth_threshold_address(level), 0x10 * level)
    model.advance(256)
    model.sample_cycle(load=(200, 0x80 * 6 + 8))
    model.sample_cycle()
    assert model.quality.port_band(200) == 6

    # Load falls to 5 while depth rises to 1 in the same cycle
    model.sample_cycle(load=(200, 0x80 * 0), depth=(200, 0x80 * 1 + 8))
    assert model.quality.load.bands[200] == 5
    assert model.quality.depth.bands[200] == 1
    assert model.quality.port_band(200) == 5


# Drop rule and band timing

def test_drop_rule_and_counters():
    model = EcmpModel()
    model.advance(256)
    for _ in range(10):
        model.sample_cycle(load=(1, 100), depth=(2, 100))
    assert model.axi_read(reg.LOAD_DROPPED) == (OKAY, 5)
    assert model.axi_read(reg.DEPTH_DROPPED) == (OKAY, 5)
    for _ in range(6):
        model.sample_cycle(load=(1, 100))
        model.sample_cycle(depth=(2, 100))
    assert model.axi_read(reg.LOAD_DROPPED) == (OKAY, 5)
    assert model.axi_read(reg.DEPTH_DROPPED) == (OKAY, 5)
    model.sample_cycle(load=(1, 100))
    model.sample_cycle(load=(1, 100))
    assert model.axi_read(reg.LOAD_DROPPED) == (OKAY, 6)


def test_drop_counter_saturates():
    model = EcmpModel()
    model.advance(256)
    for _ in range(2 * 0x10000 + 4):
        model.sample_cycle(load=(3, 7))
    assert model.axi_read(reg.LOAD_DROPPED) == (OKAY, 0xFFFF)
    assert model.axi_read(reg.DEPTH_DROPPED) == (OKAY, 0)


def test_band_change_settles_after_32_cycles():
    model = dynamic_model()
    set_thresholds(model)
    set_band(model, 12, 1)
    model.advance(29)
    assert not model.lookup(0, flow(1)).settled
    model.advance(1)
    assert model.lookup(0, flow(2)).settled


# State clear after core reset (finding 7)

def test_samples_ignored_until_state_cleared():
    model = EcmpModel()
    set_thresholds(model)
    model.advance(254)
    model.sample_cycle(load=(9, 0x80 * 7 + 8))
    assert model.axi_read(reg.STATUS) == (OKAY, 0)
    assert model.quality.port_band(9) == 0
    model.sample_cycle(load=(9, 0x80 * 7 + 8))
    assert model.quality.port_band(9) == 0
    assert model.axi_read(reg.LOAD_DROPPED) == (OKAY, 0)

    # Take the first sample after the clear, although the bus offered one a cycle before
    model.sample_cycle(load=(9, 0x80 * 7 + 8))
    assert model.axi_read(reg.STATUS) == (OKAY, 2)
    assert model.quality.port_band(9) == 7


def test_core_reset_clears_bands_and_averages():
    model = EcmpModel()
    model.advance(256)
    model.sample_cycle(load=(9, 0xFFFF))
    model.core_reset()
    set_thresholds(model)
    assert model.quality.port_band(9) == 0
    model.advance(256)
    model.sample_cycle(load=(9, 0x100))
    assert model.quality.load.averages[9] == 0x2000


# Registers and AXI4-Lite responses

def test_register_reset_values():
    model = EcmpModel()
    expected = {reg.ID: 0x45434D50, reg.STATUS: 0, reg.PRESCALER: 999, reg.LOAD_DROPPED: 0,
                reg.DEPTH_DROPPED: 0, reg.TABLE_SELECT: 0, reg.TABLE_ADDRESS: 0,
                reg.TABLE_DATA_LOW: 0, reg.TABLE_DATA_HIGH: 0, reg.TABLE_CONTROL: 0}
    expected.update({reg.timeout_address(index): 512 for index in range(8)})
    expected.update({reg.load_threshold_address(level): 0xFFFF for level in range(1, 8)})
    expected.update({reg.depth_threshold_address(level): 0xFFFF for level in range(1, 8)})
    assert len(expected) == 32
    for address, value in expected.items():
        assert model.axi_read(address) == (OKAY, value), hex(address)


def test_setting_fields_and_clamps():
    model = EcmpModel()
    cases = [
        (reg.PRESCALER, 0xFFFF0010, 0x0010),
        (reg.PRESCALER, 14, 15),
        (reg.PRESCALER, 0x10000, 15),
        (reg.timeout_address(7), 4096, 4096),
        (reg.timeout_address(7), 4097, 4096),
        (reg.timeout_address(7), 0x1FFF, 4096),
        (reg.timeout_address(7), 0x2000 | 12, 12),
        (reg.timeout_address(3), 0, 0),
        (reg.load_threshold_address(7), 0xABCD1234, 0x1234),
        (reg.depth_threshold_address(1), 0x55AA, 0x55AA),
        (reg.TABLE_SELECT, 0xFFFFFFFE, 2),
        (reg.TABLE_ADDRESS, 0xFFFF, 0x7FF),
        (reg.TABLE_DATA_HIGH, 0xFEDCBA98, 0xFEDCBA98),
    ]
    for address, data, stored in cases:
        assert model.axi_write(address, data) == OKAY
        assert model.axi_read(address) == (OKAY, stored), hex(address)


def test_error_responses():
    model = EcmpModel()
    refused_writes = [(reg.PRESCALER, 0x3), (reg.PRESCALER, 0x0), (reg.TABLE_DATA_LOW, 0x7)]
    for address, strobe in refused_writes:
        assert model.axi_write(address, 100, strobe) == SLVERR
    for address in (reg.ID, reg.STATUS, reg.LOAD_DROPPED, reg.DEPTH_DROPPED,
                    0x014, 0x05C, 0x07C, 0x114, 0x200, 0xFFC, 0x009, 0x10A):
        assert model.axi_write(address, 100) == SLVERR, hex(address)
    for address in (0x014, 0x01C, 0x05C, 0x07C, 0x080, 0x114, 0xFFC, 0x001, 0x102):
        assert model.axi_read(address) == (SLVERR, 0), hex(address)
    assert model.axi_read(reg.PRESCALER) == (OKAY, 999)
    assert model.axi_read(reg.TABLE_DATA_LOW) == (OKAY, 0)


def test_address_wraps_to_twelve_bits():
    model = EcmpModel()
    assert model.axi_read(0x1000 | reg.ID) == (OKAY, 0x45434D50)


def test_busy_refuses_command_registers():
    model = EcmpModel()
    assert model.axi_write(reg.TABLE_SELECT, 1) == OKAY
    assert model.axi_write(reg.TABLE_DATA_LOW, encode_member(0x77, 7)) == OKAY
    assert model.axi_write(reg.TABLE_CONTROL, 1) == OKAY
    assert model.axi_read(reg.TABLE_CONTROL) == (OKAY, 1)
    assert model.axi_read(reg.STATUS)[1] & 1 == 1
    for address in reg.COMMAND_REGISTERS:
        assert model.axi_write(address, 1) == SLVERR, hex(address)
    assert model.axi_write(reg.TABLE_CONTROL, 0) == SLVERR
    assert model.axi_write(reg.PRESCALER, 100) == OKAY
    assert model.complete_table_command()
    assert model.axi_read(reg.TABLE_CONTROL) == (OKAY, 0)
    assert model.tables.members[0] == encode_member(0x77, 7)


def test_go_refuses_select_three():
    model = EcmpModel()
    assert model.axi_write(reg.TABLE_SELECT, 3) == OKAY
    assert model.axi_write(reg.TABLE_CONTROL, 1) == SLVERR
    assert model.axi_read(reg.TABLE_CONTROL) == (OKAY, 0)
    assert model.axi_write(reg.TABLE_CONTROL, 0) == OKAY
    assert model.axi_read(reg.TABLE_CONTROL) == (OKAY, 0)
    assert not model.complete_table_command()


# cfg_rst_n during a table command (second review case 1)

def test_cfg_reset_during_command():
    model = EcmpModel()
    data = (Descriptor.encode(300, 1) << 32) | Descriptor.encode(200, 1)
    assert model.axi_write(reg.TABLE_ADDRESS, 10) == OKAY
    assert model.axi_write(reg.TABLE_DATA_LOW, data & 0xFFFFFFFF) == OKAY
    assert model.axi_write(reg.TABLE_DATA_HIGH, data >> 32) == OKAY
    assert model.axi_write(reg.TABLE_CONTROL, 1) == OKAY

    model.assert_cfg_reset()
    assert model.axi_read(reg.TABLE_CONTROL) is None
    assert model.axi_write(reg.TABLE_CONTROL, 1) is None
    assert model.lookup(0, Hit(group=0)) is not None
    model.release_cfg_reset()

    assert model.axi_read(reg.TABLE_CONTROL) == (OKAY, 1)
    assert model.axi_read(reg.TABLE_ADDRESS) == (OKAY, 0)
    assert model.axi_write(reg.TABLE_CONTROL, 1) == SLVERR
    assert model.complete_table_command()
    assert model.axi_read(reg.STATUS) == (OKAY, 0)
    for pipe in range(4):
        assert model.lookup(pipe, Hit(group=20)).member == 200
        assert model.lookup(pipe, Hit(group=21)).member == 300


# cfg_rst_n alone keeps settings and flows (finding 5)

def test_cfg_reset_keeps_settings():
    model = dynamic_model(timeout=100)
    set_thresholds(model)
    assert model.axi_write(reg.depth_threshold_address(2), 0x40) == OKAY
    first = model.lookup(2, flow(11))
    set_band(model, 10 + first.member, 6)
    model.advance(32)
    time_before = model.time_now
    model.cfg_reset()
    assert model.time_now == time_before
    assert model.axi_read(reg.PRESCALER) == (OKAY, 15)
    assert model.axi_read(reg.timeout_address(0)) == (OKAY, 100)
    assert model.axi_read(reg.depth_threshold_address(2)) == (OKAY, 0x40)
    model.advance_ticks(50)
    result = model.lookup(2, flow(11))
    assert not result.moved and result.member == first.member


# core_rst_n during a table command (finding 4)

def test_core_reset_during_command():
    model = dynamic_model()
    model.advance_ticks(20)
    assert model.axi_write(reg.TABLE_SELECT, 1) == OKAY
    assert model.axi_write(reg.TABLE_ADDRESS, 1) == OKAY
    assert model.axi_write(reg.TABLE_DATA_LOW, encode_member(0x222, 22)) == OKAY
    assert model.axi_write(reg.TABLE_DATA_HIGH, encode_member(0x333, 33)) == OKAY
    assert model.axi_write(reg.TABLE_CONTROL, 1) == OKAY

    model.assert_core_reset()
    assert model.lookup(0, flow(1)) is None
    assert model.axi_read(reg.STATUS) is None
    model.advance(500)
    model.release_core_reset()

    assert model.axi_read(reg.TABLE_CONTROL) == (OKAY, 0)
    assert model.axi_read(reg.PRESCALER) == (OKAY, 999)
    assert model.time_now == 0
    write_descriptor(model, 5, Descriptor.encode(base=2, count=2))
    for pipe in range(4):
        assert model.lookup(pipe, Hit(group=5, hash_a=0)).port == 22
        assert model.lookup(pipe, Hit(group=5, hash_a=0xFFFF)).port == 33


def test_core_reset_writes_held_flowlet_command_after_clear():
    model = dynamic_model()
    model.lookup(0, flow(0x40))
    assert model.axi_write(reg.TABLE_SELECT, 2) == OKAY
    assert model.axi_write(reg.TABLE_ADDRESS, 0x41) == OKAY
    assert model.axi_write(reg.TABLE_DATA_LOW, encode_flowlet(1, 0, 2)) == OKAY
    assert model.axi_write(reg.TABLE_CONTROL, 1) == OKAY
    model.core_reset()
    assert model.axi_write(reg.timeout_address(0), 100) == OKAY
    kept = model.lookup(3, flow(0x41))
    assert not kept.moved and kept.member == 2
    cleared = model.lookup(0, flow(0x40))
    assert cleared.moved


# Settings write and core_rst_n (second review case 4)

def test_settings_write_during_core_reset():
    model = EcmpModel()
    model.assert_core_reset()
    assert model.axi_write(reg.PRESCALER, 100) is None
    model.release_core_reset()
    assert model.axi_read(reg.PRESCALER) == (OKAY, 999)

    model.assert_core_reset()
    assert model.release_core_reset(held_write=(reg.PRESCALER, 100)) == OKAY
    assert model.axi_read(reg.PRESCALER) == (OKAY, 100)


def test_samples_ignored_during_core_reset():
    model = EcmpModel()
    model.advance(256)
    model.assert_core_reset()
    model.sample_cycle(load=(4, 0xFFFF))
    model.sample_cycle(load=(4, 0xFFFF))
    model.release_core_reset()
    assert model.quality.load.averages[4] == 0
    assert model.axi_read(reg.LOAD_DROPPED) == (OKAY, 0)


# Command-line entry

def test_cli_reports_bad_line():
    bad = subprocess.run([sys.executable, "-m", "ecmp_model", "/dev/stdin"], input="hit pipe=0 colour=3\n",
                         cwd=ROOT / "model", capture_output=True, text=True)
    assert bad.returncode == 1
    assert "line 1" in bad.stderr
