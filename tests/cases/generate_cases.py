#!/usr/bin/env python3
# =====================================================================
# generate_cases.py
# Writes the shared test vectors from the reference model
# =====================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import pit_model as m  # noqa: E402


def write(name, lines):
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------
# Guard CRC of whole sectors and of their chunks
# ---------------------------------------------------------------------

def crc_sectors():
    rng = random.Random(20)
    sectors = [
        m.initial_drive_data(0, 0),
        bytes(4095) + b"\x01",
        bytes([0xFF]) * 4096,
        bytes(rng.randrange(256) for _ in range(4096)),
        m.host_data(7, 3) * 8,
    ]
    lines = []
    for sector in sectors:
        for beat in range(256):
            lines.append("%032x" % int.from_bytes(sector[16 * beat:16 * beat + 16], "little"))
        chunks = [m.crc16(sector[512 * c:512 * c + 512]) for c in range(8)]
        lines.append("".join("%04x" % crc for crc in reversed(chunks)))
        lines.append("%032x" % m.crc16(sector))
    return lines


def crc_combine():
    return ["%04x" % column for matrix in m.COMBINE_MATRICES for column in matrix]


# ---------------------------------------------------------------------
# Run split and reference-tag walk
# ---------------------------------------------------------------------

def split_cases():
    rng = random.Random(21)
    cases = [
        (m.Geometry(1, 3), 0, 8), (m.Geometry(1, 3), 3, 1),
        (m.Geometry(6, 3), 0, 48), (m.Geometry(6, 3), 1, 14),
        (m.Geometry(3, 3), 5, 40), (m.Geometry(5, 4), 37, 200),
        (m.Geometry(5, 3), 0, 65536), (m.Geometry(6, 16), (1 << 64) - 70000, 65536),
        (m.Geometry(3, 5), (1 << 63) + 7, 999),
    ]
    for _ in range(120):
        geometry = m.Geometry(rng.randint(1, 6), rng.choice([3, 3, 4, 5, 6, 10, 16]))
        vlba = rng.choice([rng.randrange(4096), rng.randrange(1 << 40),
                           rng.randrange((1 << 64) - 65536)])
        cases.append((geometry, vlba, rng.choice([1, 2, 7, 8, 9, 15, rng.randint(1, 3000)])))
    return cases


def run_split():
    lines = []
    for geometry, vlba, count in split_cases():
        runs = m.split_command(geometry, vlba, count)
        lines.append("C %x %x %016x %04x %x" % (geometry.drives, geometry.strip_log2,
                                                  vlba, count - 1, len(runs)))
        for run in runs:
            lines.append("R %x %016x %04x %016x %04x %x %x %x" % (
                run.drive, run.vlba, run.hcount - 1, run.plba, run.dcount - 1,
                run.offset, int(run.head), int(run.tail)))
    lines.append("X")
    return lines


def ref_walk():
    lines = []
    for geometry, vlba, count in split_cases()[:60]:
        if count > 4096:
            continue
        for run in m.split_command(geometry, vlba, count):
            walk = m.ref_walk(geometry, run.vlba, run.plba, run.offset, run.hcount)
            jumps = [i for i in range(1, len(walk)) if walk[i] != (walk[i - 1] + 1) & m.MASK64]
            lines.append("W %x %x %016x %016x %x %04x %x" % (
                geometry.drives, geometry.strip_log2, run.vlba, run.plba, run.offset,
                run.hcount - 1, len(jumps) + 1))
            for index in jumps + [len(walk) - 1]:
                lines.append("J %04x %016x" % (index, walk[index]))
    lines.append("X")
    return lines


# ---------------------------------------------------------------------
# Divided-stripe scenarios with expected drive contents
# ---------------------------------------------------------------------

def scenario(geometry, policy, commands):
    drives = m.DriveSet(policy)
    lines = ["G %x %x %x %x" % (geometry.drives, geometry.strip_log2, policy, len(commands))]
    statuses = []
    for command in commands:
        lines.append("K %02x %016x %04x %04x %04x" % (command.tag, command.vlba, command.count - 1,
                                                     command.app_tag, command.generation))
        _, status = m.execute_command(geometry, drives, command)
        statuses.append("S %02x %02x" % (command.tag, status))
    lines += statuses
    for (drive, plba), sector in sorted(drives.sectors.items()):
        lines.append("D %x %016x %04x %04x %08x" % ((drive, plba) + sector.pi))
    lines.append("E")
    return lines


def stripes():
    lines = []
    three = m.Geometry(3, 3)
    lines += scenario(three, m.DriveSet.VALID, [
        m.Command(0x10, 5, 40, 0x3301, 11),
        m.Command(0x11, 100, 61, 0x3302, 12),
        m.Command(0x12, 47, 3, 0x3303, 13),
        m.Command(0x13, 0, 9, 0x3304, 14),
    ])
    five = m.Geometry(5, 4)
    lines += scenario(five, m.DriveSet.ALTERNATE, [
        m.Command(0x20, 37, 200, 0x5501, 21),
        m.Command(0x21, 3, 90, 0x5502, 22),
        m.Command(0x22, 250, 17, 0x5503, 23),
        m.Command(0x23, 81, 1, 0x5504, 24),
    ])
    five_wide = m.Geometry(5, 5)
    lines += scenario(five_wide, m.DriveSet.FORMATTED, [
        m.Command(0x30, 29, 300, 0x5511, 31),
        m.Command(0x31, 161, 33, 0x5512, 32),
    ])
    lines.append("X")
    return lines


def main():
    write("crc_sectors.hex", crc_sectors())
    write("crc_combine.hex", crc_combine())
    write("run_split.txt", run_split())
    write("ref_walk.txt", ref_walk())
    write("stripes.txt", stripes())


if __name__ == "__main__":
    main()
