# =====================================================================
# test_pit_model.py
# Unit tests of the reference model
# =====================================================================

import random

import pytest

import pit_model as m


# ---------------------------------------------------------------------
# Guard CRC and combine
# ---------------------------------------------------------------------

def test_crc_check_value():
    assert m.crc16(b"123456789") == 0xD0DB


def test_crc_bitwise_agrees_with_table():
    data = bytes(random.Random(1).randrange(256) for _ in range(64))
    crc = 0
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ m.CRC_POLY) & 0xFFFF if crc & 0x8000 else (crc << 1) & 0xFFFF
    assert m.crc16(data) == crc


def test_crc_of_zero_data_is_zero():
    assert m.crc16(bytes(4096)) == 0


def test_crc_shift_is_zero_padding():
    data = b"horehound"
    assert m.crc_shift(m.crc16(data), 8 * 20) == m.crc16(data + bytes(20))


def test_combine_last_position_is_identity():
    assert m.COMBINE_MATRICES[7] == [1 << column for column in range(16)]


@pytest.mark.parametrize("seed", range(6))
def test_combine_matches_direct_guard(seed):
    rng = random.Random(seed)
    sector = bytes(rng.randrange(256) for _ in range(4096))
    chunks = [m.crc16(sector[512 * c:512 * c + 512]) for c in range(8)]
    assert m.combine(chunks) == m.crc16(sector)


def test_combine_of_merged_sector():
    rng = random.Random(7)
    new = bytes(rng.randrange(256) for _ in range(4096))
    old = bytes(rng.randrange(256) for _ in range(4096))
    take_new = [0, 1, 1, 1, 0, 0, 1, 0]
    merged = b"".join((new if take_new[c] else old)[512 * c:512 * c + 512] for c in range(8))
    chunks = [m.crc16((new if take_new[c] else old)[512 * c:512 * c + 512]) for c in range(8)]
    assert m.combine(chunks) == m.crc16(merged)


def test_combine_is_linear():
    rng = random.Random(3)
    for _ in range(50):
        position, a, b = rng.randrange(8), rng.randrange(1 << 16), rng.randrange(1 << 16)
        matrix = m.COMBINE_MATRICES[position]
        assert m.apply_matrix(matrix, a ^ b) == m.apply_matrix(matrix, a) ^ m.apply_matrix(matrix, b)


# ---------------------------------------------------------------------
# Host stream packing
# ---------------------------------------------------------------------

@pytest.mark.parametrize("count", [1, 2, 3, 7, 8, 9, 16])
def test_pack_and_realign(count):
    command = m.Command(tag=1, vlba=100, count=count, app_tag=0x1234, generation=5)
    sectors = [m.host_sector(command, 100 + i) for i in range(count)]
    beats = m.pack_host_run(sectors)
    assert len(beats) == m.host_beat_count(count)
    assert m.realign_host_run(beats, count) == sectors
    for index, (_, keep, last) in enumerate(beats):
        assert (keep, last) == m.host_framing(count, index)


def test_eight_sectors_take_260_beats():
    assert m.host_beat_count(8) == 260
    assert m.host_beat_count(1) == 33
    assert m.pack_host_run([(bytes(512), bytes(8))])[-1][1] == 0x00FF


def test_odd_sector_starts_at_byte_eight():
    command = m.Command(tag=0, vlba=0, count=2, app_tag=0, generation=0)
    sectors = [m.host_sector(command, i) for i in range(2)]
    beats = m.pack_host_run(sectors)
    raw = beats[32][0].to_bytes(16, "little")
    assert raw[:8] == sectors[0][1]
    assert raw[8:] == sectors[1][0][:8]


def test_pi_byte_order():
    assert m.pi_bytes(0xABCD, 0x1234, 0x01020304) == bytes.fromhex("abcd123401020304")


# ---------------------------------------------------------------------
# Geometry and run split
# ---------------------------------------------------------------------

def random_commands(seed, count):
    rng = random.Random(seed)
    for _ in range(count):
        geometry = m.Geometry(rng.randint(1, 6), rng.randint(3, 7))
        vlba = rng.choice([rng.randrange(1 << 12), rng.randrange(1 << 64) - (1 << 17)])
        sectors = rng.choice([1, 2, 7, 8, 9, rng.randint(1, 1200)])
        yield geometry, vlba, sectors


@pytest.mark.parametrize("seed", range(4))
def test_split_matches_sector_by_sector(seed):
    for geometry, vlba, count in random_commands(seed, 150):
        assert m.split_command(geometry, vlba, count) == m.split_command_by_sector(geometry, vlba, count)


@pytest.mark.parametrize("seed", range(3))
def test_split_covers_command(seed):
    for geometry, vlba, count in random_commands(100 + seed, 100):
        runs = m.split_command(geometry, vlba, count)
        strips = (vlba + count - 1) // geometry.strip - vlba // geometry.strip + 1
        assert len(runs) == min(geometry.drives, strips)
        assert sum(run.hcount for run in runs) == count
        assert [run.drive for run in runs] == [(runs[0].drive + i) % geometry.drives for i in range(len(runs))]
        covered = set()
        for run in runs:
            walk = m.ref_walk(geometry, run.vlba, run.plba, run.offset, run.hcount)
            for position, sector in enumerate(walk):
                assert geometry.locate(sector) == (run.drive, run.h0 + position)
                covered.add(sector)
        assert covered == set(range(vlba, vlba + count))


def test_single_sector_run_flags():
    geometry = m.Geometry(1, 3)
    run, = m.split_command(geometry, 3, 1)
    assert (run.plba, run.dcount, run.offset, run.head, run.tail) == (0, 1, 3, True, False)
    run, = m.split_command(geometry, 0, 7)
    assert (run.head, run.tail) == (True, False)
    run, = m.split_command(geometry, 0, 8)
    assert (run.head, run.tail) == (False, False)
    run, = m.split_command(geometry, 4, 8)
    assert (run.dcount, run.head, run.tail, run.old_sectors()) == (2, True, True, [0, 1])


def test_three_drive_walk_jumps():
    geometry = m.Geometry(3, 3)
    runs = m.split_command(geometry, 5, 40)
    assert [run.drive for run in runs] == [0, 1, 2]
    expected = [[5, 6, 7] + list(range(24, 32)),
                list(range(8, 16)) + list(range(32, 40)),
                list(range(16, 24)) + list(range(40, 45))]
    for run, vlbas in zip(runs, expected):
        assert m.ref_walk(geometry, run.vlba, run.plba, run.offset, run.hcount) == vlbas


@pytest.mark.parametrize("drives", range(1, 7))
def test_divider_against_integer_division(drives):
    rng = random.Random(drives)
    for _ in range(300):
        strip = rng.randrange(1 << 61)
        quotient, remainder, steps = m.divide_by_drives(strip, drives)
        assert (quotient, remainder) == divmod(strip, drives)
        assert steps == 16


def test_divider_edge_values():
    for drives in range(1, 7):
        for strip in [0, 1, drives - 1, drives, (1 << 61) - 1, (1 << 64) - 1]:
            assert m.divide_by_drives(strip, drives)[:2] == divmod(strip, drives)


# ---------------------------------------------------------------------
# Command execution
# ---------------------------------------------------------------------

def test_sequential_writes_merge_earlier_data():
    geometry = m.Geometry(1, 3)
    drives = m.DriveSet(m.DriveSet.FORMATTED)
    first = m.Command(tag=1, vlba=0, count=8, app_tag=0x0A0A, generation=1)
    second = m.Command(tag=2, vlba=3, count=1, app_tag=0x0B0B, generation=2)
    results, status = m.execute_command(geometry, drives, first)
    assert status == 0 and not results[0].run.head
    results, status = m.execute_command(geometry, drives, second)
    assert status == 0 and results[0].run.head
    sector = drives.read(0, 0)
    for chunk in range(8):
        expected = m.host_data(chunk, 2 if chunk == 3 else 1)
        assert sector.data[512 * chunk:512 * chunk + 512] == expected
    assert sector.pi == (m.crc16(sector.data), 0x0B0B, 0)


def test_formatted_old_sector_is_accepted():
    geometry = m.Geometry(2, 3)
    drives = m.DriveSet(m.DriveSet.FORMATTED)
    command = m.Command(tag=1, vlba=2, count=3, app_tag=0x1111, generation=1)
    results, status = m.execute_command(geometry, drives, command)
    assert status == 0 and len(results[0].written) == 1


def test_bad_old_sector_aborts_at_its_sector():
    geometry = m.Geometry(1, 4)
    drives = m.DriveSet(m.DriveSet.VALID)
    bad = drives.read(0, 1)
    drives.write(0, 1, m.Sector(bad.data, (bad.pi[0] ^ 1, 0, 1)))
    command = m.Command(tag=1, vlba=0, count=12, app_tag=0x2222, generation=1)
    results, status = m.execute_command(geometry, drives, command)
    assert status == m.ERR_OLD_GUARD
    assert [plba for plba, _ in results[0].written] == [0]


def test_host_errors_and_escape():
    geometry = m.Geometry(1, 3)
    drives = m.DriveSet(m.DriveSet.FORMATTED)
    command = m.Command(tag=1, vlba=0, count=24, app_tag=0x3333, generation=1,
                        guard_faults={9, 20}, ref_faults={10}, escapes={20})
    results, status = m.execute_command(geometry, drives, command)
    assert status == m.ERR_HOST_GUARD | m.ERR_HOST_REF
    assert [plba for plba, _ in results[0].written] == [0]
    assert m.count_errors(results) == [1, 1, 0, 0, 0]


def test_framing_fault_counts_once():
    geometry = m.Geometry(2, 3)
    drives = m.DriveSet(m.DriveSet.FORMATTED)
    command = m.Command(tag=1, vlba=0, count=32, app_tag=0, generation=1, framing={(1, 1)})
    results, status = m.execute_command(geometry, drives, command)
    assert status == m.ERR_FRAMING
    assert [len(result.written) for result in results] == [2, 1]


def test_drive_stream_format():
    sector = m.Sector(bytes(range(256)) * 16, (0x1234, 0x5678, 0x9ABCDEF0))
    beats = m.drive_stream(sector)
    assert len(beats) == 257
    assert beats[-1] == (int.from_bytes(bytes.fromhex("123456789abcdef0"), "little"), 0x00FF, True)


# ---------------------------------------------------------------------
# Memory BIST start
# ---------------------------------------------------------------------

RUNNING, DONE, REFUSED, PASSED = 0x02, 0x04, 0x08, 0x10


def test_start_on_idle_block_runs_and_passes():
    bist = m.BistControl()
    bist.start()
    assert bist.status_bits() == RUNNING
    bist.finish()
    assert bist.status_bits() == DONE | PASSED
    assert bist.tap_status() == 0b1010


def test_start_while_running_or_busy_is_refused():
    bist = m.BistControl()
    bist.start()
    bist.start()
    assert bist.status_bits() == RUNNING | REFUSED
    bist.finish(fail=1 << 13)
    assert bist.status_bits() == DONE | REFUSED
    assert bist.tap_status() == 0b0110 | (1 << 13) << 4
    bist.start(idle=False)
    assert bist.status_bits() == DONE | REFUSED


def test_core_reset_clears_status():
    bist = m.BistControl()
    bist.start()
    bist.finish()
    bist.core_reset()
    assert bist.status_bits() == 0 and bist.tap_status() == 0
    bist.core_release()
    assert bist.status_bits() == 0


def test_start_in_core_reset_runs_after_release():
    bist = m.BistControl()
    bist.core_reset()
    bist.start()
    assert bist.tap_status() == 0 and bist.status_bits() == 0
    assert bist.core_release() is None
    assert bist.status_bits() == RUNNING
    bist.finish()
    assert bist.status_bits() == DONE | PASSED


@pytest.mark.parametrize("starts", [2, 3, 5])
def test_second_start_in_core_reset_is_refused(starts):
    bist = m.BistControl()
    bist.core_reset()
    for _ in range(starts):
        bist.start()
    assert bist.held == 2
    bist.core_release()
    assert bist.status_bits() == RUNNING | REFUSED
    bist.finish()
    assert bist.status_bits() == DONE | REFUSED | PASSED


@pytest.mark.parametrize("cycle, taken, status", [
    (1, 1, REFUSED),
    (2, 2, REFUSED),
    (3, 3, RUNNING),
    (4, None, RUNNING),
    (9, None, RUNNING),
])
def test_command_after_reset_meets_held_start(cycle, taken, status):
    bist = m.BistControl()
    bist.core_reset()
    bist.start()
    assert bist.core_release(command_cycle=cycle) == taken
    assert bist.status_bits() == status
    assert bist.command_open == (taken is not None)


def test_start_cut_by_core_reset_is_decided_again():
    bist = m.BistControl()
    bist.start()
    bist.core_reset(start_unacknowledged=True)
    assert bist.status_bits() == 0
    bist.core_release()
    assert bist.status_bits() == RUNNING


def test_command_after_reset_without_start():
    bist = m.BistControl()
    bist.core_reset()
    assert bist.core_release(command_cycle=1) == 1
    bist.start()
    assert bist.status_bits() == REFUSED
    bist.command_done()
    bist.start()
    assert bist.status_bits() == RUNNING
