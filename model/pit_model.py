# =====================================================================
# pit_model.py
# Reference model of the Horehound-PIT write translator
# =====================================================================

from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1

# ---------------------------------------------------------------------
# Guard CRC
# ---------------------------------------------------------------------

CRC_POLY = 0x8BB7
CHUNK_BYTES = 512
SECTOR_BYTES = 4096
CHUNKS = 8
FORMATTED_PI = (0xFFFF, 0xFFFF, 0xFFFFFFFF)
ESCAPE_APP_TAG = 0xFFFF


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLY) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc16(data, crc=0):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
    return crc


def crc_shift(crc, bits):
    """CRC value moved past `bits` zero bits: crc * x^bits mod P."""
    for _ in range(bits):
        crc = ((crc << 1) ^ CRC_POLY) if crc & 0x8000 else (crc << 1)
        crc &= 0xFFFF
    return crc


def combine_matrix(position):
    """Columns of the GF(2) matrix that moves a chunk CRC at `position` to the sector end."""
    bits = 8 * CHUNK_BYTES * (CHUNKS - 1 - position)
    return [crc_shift(1 << column, bits) for column in range(16)]


COMBINE_MATRICES = [combine_matrix(position) for position in range(CHUNKS)]


def apply_matrix(matrix, value):
    result = 0
    for column in range(16):
        if (value >> column) & 1:
            result ^= matrix[column]
    return result


def combine(chunk_crcs):
    """4 KB guard from the eight chunk CRCs, chunk 0 first."""
    guard = 0
    for position, crc in enumerate(chunk_crcs):
        guard ^= apply_matrix(COMBINE_MATRICES[position], crc)
    return guard


# ---------------------------------------------------------------------
# Protection information
# ---------------------------------------------------------------------

def pi_bytes(guard, app_tag, ref_tag):
    return (guard.to_bytes(2, "big") + app_tag.to_bytes(2, "big")
            + (ref_tag & MASK32).to_bytes(4, "big"))


def pi_fields(raw):
    return (int.from_bytes(raw[0:2], "big"), int.from_bytes(raw[2:4], "big"),
            int.from_bytes(raw[4:8], "big"))


# ---------------------------------------------------------------------
# Test data, shared with the testbench
# ---------------------------------------------------------------------

def mix64(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def _halves_to_bytes(key, count):
    out = bytearray()
    for half in range(count):
        out += mix64(key ^ half).to_bytes(8, "little")
    return bytes(out)


def host_data(vlba, generation):
    """512 data bytes of host sector `vlba` as written by command generation `generation`."""
    key = mix64((vlba + generation * 0x9E3779B97F4A7C15) & MASK64)
    return _halves_to_bytes(key, CHUNK_BYTES // 8)


def initial_drive_data(drive, plba):
    key = mix64((plba ^ (drive << 60) ^ 0xD1B54A32D192ED03) & MASK64)
    return _halves_to_bytes(key, SECTOR_BYTES // 8)


# ---------------------------------------------------------------------
# Host stream packing and ingress realignment
# ---------------------------------------------------------------------

HOST_SECTOR_BYTES = CHUNK_BYTES + 8


def host_beat_count(sectors):
    return (HOST_SECTOR_BYTES * sectors + 15) // 16


def pack_host_run(sectors):
    """Beats (tdata, tkeep, tlast) of a run of (data, pi) host sectors, packed without gaps."""
    stream = b"".join(data + pi for data, pi in sectors)
    beats = []
    count = host_beat_count(len(sectors))
    for index in range(count):
        chunk = stream[16 * index:16 * index + 16]
        keep = 0xFFFF if len(chunk) == 16 else 0x00FF
        chunk = chunk + bytes(16 - len(chunk))
        beats.append((int.from_bytes(chunk, "little"), keep, index == count - 1))
    return beats


def realign_host_run(beats, sectors):
    """Ingress slicer view: split a packed run back into (data, pi) host sectors."""
    stream = bytearray()
    for tdata, tkeep, _ in beats:
        raw = tdata.to_bytes(16, "little")
        stream += raw if tkeep == 0xFFFF else raw[:8]
    result = []
    for index in range(sectors):
        start = index * HOST_SECTOR_BYTES
        # each sector starts at byte 0 or byte 8 of a beat
        assert start % 16 in (0, 8)
        result.append((bytes(stream[start:start + CHUNK_BYTES]),
                       bytes(stream[start + CHUNK_BYTES:start + HOST_SECTOR_BYTES])))
    return result


def host_framing(sectors, beat):
    """Expected (tkeep, tlast) of beat `beat` of a run of `sectors` host sectors."""
    count = host_beat_count(sectors)
    last = beat == count - 1
    keep = 0x00FF if last and sectors % 2 else 0xFFFF
    return keep, last


# ---------------------------------------------------------------------
# Stripe geometry and run split
# ---------------------------------------------------------------------

@dataclass(frozen=True)
class Geometry:
    drives: int
    strip_log2: int

    @property
    def strip(self):
        return 1 << self.strip_log2

    def locate(self, vlba):
        strip, offset = divmod(vlba, self.strip)
        row, drive = divmod(strip, self.drives)
        return drive, row * self.strip + offset


@dataclass
class Run:
    drive: int
    vlba: int
    hcount: int
    plba: int
    dcount: int
    offset: int
    head: bool
    tail: bool

    @property
    def h0(self):
        return 8 * self.plba + self.offset

    @property
    def h1(self):
        return self.h0 + self.hcount - 1

    def old_sectors(self):
        reads = []
        if self.head:
            reads.append(self.plba)
        if self.tail:
            reads.append(self.plba + self.dcount - 1)
        return reads


def make_run(drive, vlba, h0, h1):
    p0, p1 = h0 >> 3, h1 >> 3
    head_cut = (h0 & 7) != 0
    tail_cut = (h1 & 7) != 7
    if p0 == p1:
        head, tail = head_cut or tail_cut, False
    else:
        head, tail = head_cut, tail_cut
    return Run(drive, vlba, h1 - h0 + 1, p0, p1 - p0 + 1, h0 & 7, head, tail)


def split_command(geometry, vlba, count):
    """Runs of a command in issue order, from the closed form per drive."""
    size, drives = geometry.strip, geometry.drives
    last_vlba = vlba + count - 1
    first_strip, last_strip = vlba // size, last_vlba // size
    runs = []
    for step in range(min(drives, last_strip - first_strip + 1)):
        strip = first_strip + step
        end_strip = strip + drives * ((last_strip - strip) // drives)
        start = vlba if step == 0 else strip * size
        stop = last_vlba if end_strip == last_strip else end_strip * size + size - 1
        h0 = (strip // drives) * size + start % size
        h1 = (end_strip // drives) * size + stop % size
        runs.append(make_run(strip % drives, start, h0, h1))
    return runs


def split_command_by_sector(geometry, vlba, count):
    """The same split built sector by sector, for cross-checking."""
    order, members = [], {}
    for sector in range(vlba, vlba + count):
        drive, address = geometry.locate(sector)
        if drive not in members:
            order.append(drive)
            members[drive] = []
        members[drive].append((address, sector))
    runs = []
    for drive in order:
        addresses = sorted(members[drive])
        h0, h1 = addresses[0][0], addresses[-1][0]
        assert h1 - h0 + 1 == len(addresses)
        runs.append(make_run(drive, addresses[0][1], h0, h1))
    return runs


def ref_walk(geometry, vlba, plba, offset, hcount):
    """Virtual LBA of each host sector of a run, walked as a lane does."""
    jump = (geometry.drives - 1) * geometry.strip
    current = vlba
    result = []
    for index in range(hcount):
        address = 8 * plba + offset + index
        if index and address % geometry.strip == 0:
            current += jump
        result.append(current & MASK64)
        current += 1
    return result


def divide_by_drives(strip, drives, width=64):
    """Strip number over drive count, four bits a step by remainder table."""
    table = [[(remainder * 16 + digit) % drives for digit in range(16)]
             for remainder in range(drives)]
    quotient_table = [[(remainder * 16 + digit) // drives for digit in range(16)]
                      for remainder in range(drives)]
    quotient, remainder, steps = 0, 0, 0
    for shift in range(width - 4, -4, -4):
        digit = (strip >> shift) & 0xF
        quotient = (quotient << 4) | quotient_table[remainder][digit]
        remainder = table[remainder][digit]
        steps += 1
    return quotient, remainder, steps


# ---------------------------------------------------------------------
# Drive set and command execution
# ---------------------------------------------------------------------

ERR_HOST_GUARD = 1 << 0
ERR_HOST_REF = 1 << 1
ERR_OLD_GUARD = 1 << 2
ERR_OLD_REF = 1 << 3
ERR_FRAMING = 1 << 4


@dataclass
class Sector:
    data: bytes
    pi: tuple


@dataclass
class Command:
    tag: int
    vlba: int
    count: int
    app_tag: int
    generation: int
    guard_faults: set = field(default_factory=set)
    ref_faults: set = field(default_factory=set)
    escapes: set = field(default_factory=set)
    framing: set = field(default_factory=set)


@dataclass
class RunResult:
    run: Run
    status: int
    written: list
    aborted: bool


class DriveSet:
    """Drive contents; sectors not yet written are formatted or valid by policy."""

    FORMATTED, VALID, ALTERNATE = 0, 1, 2

    def __init__(self, policy=FORMATTED):
        self.policy = policy
        self.sectors = {}

    def initial(self, drive, plba):
        data = initial_drive_data(drive, plba)
        valid = self.policy == self.VALID or (self.policy == self.ALTERNATE and plba & 1)
        pi = (crc16(data), 0x0000, plba & MASK32) if valid else FORMATTED_PI
        return Sector(data, pi)

    def read(self, drive, plba):
        key = (drive, plba)
        return self.sectors[key] if key in self.sectors else self.initial(drive, plba)

    def write(self, drive, plba, sector):
        self.sectors[(drive, plba)] = sector


def host_sector(command, vlba):
    data = host_data(vlba, command.generation)
    guard = crc16(data)
    app_tag = ESCAPE_APP_TAG if vlba in command.escapes else command.app_tag
    if vlba in command.guard_faults:
        guard ^= 0x0001
    ref_tag = vlba & MASK32
    if vlba in command.ref_faults:
        ref_tag ^= 0x80000000
    return data, pi_bytes(guard, app_tag, ref_tag)


def host_status(data, pi, vlba):
    guard, app_tag, ref_tag = pi_fields(pi)
    if app_tag == ESCAPE_APP_TAG:
        return 0
    status = 0
    if crc16(data) != guard:
        status |= ERR_HOST_GUARD
    if ref_tag != vlba & MASK32:
        status |= ERR_HOST_REF
    return status


def old_status(sector, plba):
    guard, app_tag, ref_tag = sector.pi
    if app_tag == ESCAPE_APP_TAG:
        return 0
    status = 0
    if crc16(sector.data) != guard:
        status |= ERR_OLD_GUARD
    if ref_tag != plba & MASK32:
        status |= ERR_OLD_REF
    return status


def execute_run(geometry, drives, command, run, index):
    """Drive sectors that the run writes, its status, and the update of `drives`."""
    vlbas = ref_walk(geometry, run.vlba, run.plba, run.offset, run.hcount)
    by_sector = {}
    for position, vlba in enumerate(vlbas):
        address = run.h0 + position
        by_sector.setdefault(address >> 3, []).append((address & 7, vlba))
    old = set(run.old_sectors())
    written, status, aborted = [], 0, False
    for number, plba in enumerate(range(run.plba, run.plba + run.dcount)):
        failures = ERR_FRAMING if (index, number) in command.framing else 0
        chunks = {}
        for chunk, vlba in by_sector[plba]:
            data, pi = host_sector(command, vlba)
            failures |= host_status(data, pi, vlba)
            chunks[chunk] = data
        base = drives.read(run.drive, plba)
        if plba in old:
            failures |= old_status(base, plba)
        if failures:
            status, aborted = failures, True
            break
        data = b"".join(chunks.get(chunk, base.data[CHUNK_BYTES * chunk:CHUNK_BYTES * (chunk + 1)])
                        for chunk in range(CHUNKS))
        sector = Sector(data, (crc16(data), command.app_tag, plba & MASK32))
        drives.write(run.drive, plba, sector)
        written.append((plba, sector))
    return RunResult(run, status, written, aborted)


def execute_command(geometry, drives, command):
    """Run results of a command, executed in issue order, and its status."""
    runs = split_command(geometry, command.vlba, command.count)
    results = [execute_run(geometry, drives, command, run, index)
               for index, run in enumerate(runs)]
    status = 0
    for result in results:
        status |= result.status
    return results, status


def count_errors(results):
    """Register counters: each set bit of an aborted run's status counts once."""
    counters = [0] * 5
    for result in results:
        for bit in range(5):
            if (result.status >> bit) & 1:
                counters[bit] += 1
    return counters


def drive_stream(sector):
    """Beats of a drive sector on a drive stream: (tdata, tkeep, tlast)."""
    beats = [(int.from_bytes(sector.data[16 * i:16 * i + 16], "little"), 0xFFFF, False)
             for i in range(256)]
    beats.append((int.from_bytes(pi_bytes(*sector.pi), "little"), 0x00FF, True))
    return beats


# ---------------------------------------------------------------------
# Memory BIST start and status
# ---------------------------------------------------------------------

class BistControl:
    """BIST start requests from the TAP and the status that they leave."""

    # The TAP holds the request that the core has not yet acknowledged
    # and one more start behind it; further starts merge with that one.
    HELD_STARTS = 2

    # A held start is decided in the second core cycle after the reset
    # ends, and cmd_req_ready falls one cycle after BIST starts.
    DECISION_CYCLE = 2

    def __init__(self):
        self.core_in_reset = False
        self.held = 0
        self.command_open = False
        self._clear()

    def _clear(self):
        self.running = False
        self.done = False
        self.refused = False
        self.passed = False
        self.fail = 0

    def _decide(self, idle):
        if idle and not self.running:
            self._clear()
            self.running = True
        else:
            self.refused = True

    def start(self, idle=True):
        """BIST_START over the TAP; `idle` says whether the block is idle when it is decided."""
        if self.core_in_reset:
            self.held = min(self.held + 1, self.HELD_STARTS)
        else:
            self._decide(idle and not self.command_open)

    def core_reset(self, start_unacknowledged=False):
        """Core reset; `start_unacknowledged` marks a start whose acknowledgement the TAP has not seen."""
        self.core_in_reset = True
        self.command_open = False
        if start_unacknowledged:
            self.held = max(self.held, 1)
        self._clear()

    def core_release(self, command_cycle=None):
        """End of the core reset, with a command presented from cycle `command_cycle` after it.

        Returns the cycle in which the command is taken, or None when it
        waits for BIST to finish.
        """
        self.core_in_reset = False
        held, self.held = self.held, 0
        taken = command_cycle
        if command_cycle is not None and command_cycle <= self.DECISION_CYCLE:
            self.command_open = True
        if held:
            self._decide(not self.command_open)
        if command_cycle is not None and command_cycle > self.DECISION_CYCLE:
            if self.running and command_cycle > self.DECISION_CYCLE + 1:
                taken = None
            else:
                self.command_open = True
        if held > 1:
            self._decide(not self.command_open)
        return taken

    def command_done(self):
        self.command_open = False

    def finish(self, fail=0):
        """End of a run with the 48 fail bits, lane l macro m at 8l + m."""
        self.running = False
        self.done = True
        self.fail = fail
        self.passed = fail == 0

    def status_bits(self):
        """BIST fields of STATUS, bits 1 to 4."""
        return ((self.running << 1) | (self.done << 2) | (self.refused << 3)
                | (self.passed << 4))

    def tap_status(self):
        """BIST_STATUS data register."""
        if self.core_in_reset:
            return 0
        return (self.running | (self.done << 1) | (self.refused << 2) | (self.passed << 3)
                | ((self.fail if self.done else 0) << 4))
