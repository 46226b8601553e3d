LINE_BYTES = 128
SECTOR_BYTES = 32
PAGE_LINES = 32
PAGE_BEATS = 64
BEAT_BYTES = 64
SET_SECTORS_1K = 32
SET_SECTORS_2K = 64

# LINE ENCODINGS
ZERO = 0
REP8 = 1
NARROW1 = 2
NARROW2 = 3
BD8_1 = 4
BD8_2 = 5
BD8_4 = 6
BD4_1 = 7
BD4_2 = 8
BD2_1 = 9
RAW = 15

NAMES = {
    ZERO: "zero",
    REP8: "rep8",
    NARROW1: "narrow1",
    NARROW2: "narrow2",
    BD8_1: "bd8_1",
    BD8_2: "bd8_2",
    BD8_4: "bd8_4",
    BD4_1: "bd4_1",
    BD4_2: "bd4_2",
    BD2_1: "bd2_1",
    RAW: "raw",
}

# base and delta widths in bytes
BASE_DELTA = {
    BD8_1: (8, 1),
    BD8_2: (8, 2),
    BD8_4: (8, 4),
    BD4_1: (4, 1),
    BD4_2: (4, 2),
    BD2_1: (2, 1),
}

# PAGE OUTCOMES
KEPT_1K = 0
KEPT_2K = 1
NOT_KEPT = 2
ABORTED = 3
CAS_FAILED = 4

CTE_UNCOMPRESSED = 0
CTE_1K = 1
CTE_2K = 2


def sectors_for(byte_count):
    return -(-byte_count // SECTOR_BYTES)


def encoding_sectors(code):
    if code == ZERO:
        return 0
    if code in (REP8, NARROW1):
        return 1
    if code == NARROW2:
        return 2
    if code in BASE_DELTA:
        base, delta = BASE_DELTA[code]
        return sectors_for(base + delta * (LINE_BYTES // base))
    return 4


def words(line, width):
    return [int.from_bytes(line[i:i + width], "little") for i in range(0, LINE_BYTES, width)]


def signed(value, width):
    bits = 8 * width
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_in(value, width, narrow):
    """A signed value of width bytes sign-extends from its low narrow bytes."""
    low = -(1 << (8 * narrow - 1))
    return low <= signed(value, width) < -low


# FIT AND STORED BYTES

def fits(code, line):
    if code == ZERO:
        return not any(line)
    if code == REP8:
        return len(set(words(line, 8))) == 1
    if code == NARROW1:
        return all(fits_in(word, 4, 1) for word in words(line, 4))
    if code == NARROW2:
        return all(fits_in(word, 4, 2) for word in words(line, 4))
    if code in BASE_DELTA:
        base_width, delta_width = BASE_DELTA[code]
        values = words(line, base_width)
        return all(fits_in(value - values[0], base_width, delta_width) for value in values)
    return code == RAW


def stored_bytes(code, line):
    if code == ZERO:
        return b""
    if code == REP8:
        return bytes(line[:8])
    if code in (NARROW1, NARROW2):
        keep = 1 if code == NARROW1 else 2
        return b"".join(bytes(line[i:i + keep]) for i in range(0, LINE_BYTES, 4))
    if code in BASE_DELTA:
        base_width, delta_width = BASE_DELTA[code]
        values = words(line, base_width)
        mask = (1 << (8 * delta_width)) - 1
        deltas = [((value - values[0]) & mask).to_bytes(delta_width, "little") for value in values]
        return bytes(line[:base_width]) + b"".join(deltas)
    return bytes(line)


def pad_sectors(data, count):
    return bytes(data) + bytes(count * SECTOR_BYTES - len(data))


# SIZE SELECTION

def candidates(line):
    """Every code that fits, as (sectors, code), in selection order."""
    codes = [ZERO, REP8, NARROW1, NARROW2] + sorted(BASE_DELTA) + [RAW]
    return sorted((encoding_sectors(code), code) for code in codes if fits(code, line))


def encode_line(line):
    """Encoding of a raw line: (code, sectors, packed bytes)."""
    count, code = candidates(line)[0]
    return code, count, pad_sectors(stored_bytes(code, line), count)


def make_meta(stored_code, stored_count):
    return (stored_code << 3) | stored_count


def split_meta(meta):
    return (meta >> 3) & 0xF, meta & 0x7


def line_result(line, meta):
    """Code, sector count and packed bytes of one line as the slice emits it."""
    stored_code, stored_count = split_meta(meta)
    if stored_code == RAW:
        return encode_line(line)
    return stored_code, stored_count, bytes(line[:stored_count * SECTOR_BYTES])


# REMAP RECORDS AND DIRECTORY

def record(offset, count, code):
    return (code << 10) | (count << 7) | offset


def directory_words(records):
    result = []
    for word in range(len(records) // 4):
        value = 0
        for k in range(4):
            value |= records[4 * word + k] << (16 * k)
        result.append(value)
    return result


def directory_beat(records):
    value = 0
    for index, word in enumerate(directory_words(records)):
        value |= word << (64 * index)
    return value


# PAGE PACKING

class Page:
    """Packing of one page: status, sector count, sectors, records."""

    def __init__(self, kept, total, sectors, records, lines_packed, line_codes):
        self.kept = kept
        self.total = total
        self.sectors = sectors
        self.records = records
        self.lines_packed = lines_packed
        self.line_codes = line_codes

    @property
    def kind(self):
        return CTE_1K if self.total <= SET_SECTORS_1K else CTE_2K

    def ring_words(self):
        return [int.from_bytes(sector[i:i + 8], "little") for sector in self.sectors for i in range(0, SECTOR_BYTES, 8)]

    def sector_beats(self):
        """(beat index, sector enable, 512-bit data) for each beat of packed sectors."""
        beats = []
        for index in range(0, len(self.sectors), 2):
            pair = self.sectors[index:index + 2]
            enable = 1 if len(pair) == 1 else 3
            data = int.from_bytes(b"".join(pair), "little")
            beats.append((index // 2, enable, data))
        return beats

    def directory(self):
        return directory_beat(self.records)


def pack_page(lines, metas, stop_line=PAGE_LINES):
    """Packing up to the cut at 64 sectors, or up to stop_line when an abort stops it first."""
    total = 0
    sectors = []
    records = []
    codes = []
    for index in range(PAGE_LINES):
        if index == stop_line:
            return Page(False, total, sectors, records, index, codes)
        code, count, packed = line_result(lines[index], metas[index])
        codes.append(code)
        if total + count > SET_SECTORS_2K:
            return Page(False, total, sectors, records, index, codes)
        records.append(record(total, count, code))
        sectors.extend(packed[k * SECTOR_BYTES:(k + 1) * SECTOR_BYTES] for k in range(count))
        total += count
    return Page(True, total, sectors, records, PAGE_LINES, codes)


# BEATS AND ADDRESSES

def page_beats(lines):
    beats = []
    for beat in range(PAGE_BEATS):
        half = lines[beat // 2][BEAT_BYTES * (beat % 2):BEAT_BYTES * (beat % 2 + 1)]
        beats.append(int.from_bytes(half, "little"))
    return beats


def lines_from_beats(beats):
    data = b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)
    return [data[i:i + LINE_BYTES] for i in range(0, len(data), LINE_BYTES)]


def sector_address(set_index, beat):
    return (set_index * 16 + beat) & ((1 << 34) - 1)


def directory_address(dir_index):
    return dir_index & ((1 << 34) - 1)


def cte(dir_index, set_index, kind):
    return (dir_index << 32) | (set_index << 2) | kind


# JOB OUTCOME

class Job:
    def __init__(self, page, set_index, dir_index):
        self.page = page
        self.set_index = set_index
        self.dir_index = dir_index


class JobResult:
    """Outcome, completion fields, writes and CAS of one job."""

    def __init__(self, outcome, sectors, writes, cas):
        self.outcome = outcome
        self.sectors = sectors
        self.writes = writes
        self.cas = cas


def run_job(job, old_cte, lines, metas, ack_ok=True, abort_line=None):
    """One job. Writes are (beat address, sector enable, data).

    abort_line is the line before which an abort stopped packing (None for no abort). For a page
    that is not kept or aborted the writes are the longest prefix that may reach the port.
    """
    stop_line = PAGE_LINES if abort_line is None else abort_line
    page = pack_page(lines, metas, stop_line)
    writes = [(sector_address(job.set_index, beat), enable, data) for beat, enable, data in page.sector_beats()]
    if not page.kept:
        cut = model_cut(lines, metas, page)
        return JobResult(NOT_KEPT if cut else ABORTED, page.total, writes, None)
    writes.append((directory_address(job.dir_index), 3, page.directory()))
    new_cte = cte(job.dir_index, job.set_index, page.kind)
    cas = (job.page, old_cte, new_cte)
    if not ack_ok:
        return JobResult(CAS_FAILED, page.total, writes, cas)
    outcome = KEPT_1K if page.kind == CTE_1K else KEPT_2K
    return JobResult(outcome, page.total, writes, cas)


def model_cut(lines, metas, page):
    """The page stopped because its next line did not fit in 64 sectors."""
    if page.lines_packed == PAGE_LINES:
        return False
    count = line_result(lines[page.lines_packed], metas[page.lines_packed])[1]
    return page.total + count > SET_SECTORS_2K


class Memory:
    """Packed storage by 32-byte sector, and the CTE table by page."""

    def __init__(self):
        self.sectors = {}
        self.ctes = {}

    def write(self, address, enable, data):
        for half in range(2):
            if enable >> half & 1:
                self.sectors[2 * address + half] = (data >> (256 * half)) & ((1 << 256) - 1)

    def read_beat(self, address):
        low = self.sectors.get(2 * address, 0)
        high = self.sectors.get(2 * address + 1, 0)
        return low | high << 256

    def swap(self, page, old, new):
        if self.ctes.get(page, 0) != old:
            return False
        self.ctes[page] = new
        return True

    def apply(self, result):
        """Writes then CAS of a finished job; returns the outcome after the CAS."""
        for address, enable, data in result.writes:
            self.write(address, enable, data)
        if result.cas is None:
            return result.outcome
        page, old, new = result.cas
        if not self.swap(page, old, new):
            return CAS_FAILED
        return result.outcome


# DECODE FOR CHECKS

def decode_line(code, packed):
    if code == ZERO:
        return bytes(LINE_BYTES)
    if code == REP8:
        return bytes(packed[:8]) * 16
    if code in (NARROW1, NARROW2):
        keep = 1 if code == NARROW1 else 2
        out = b""
        for i in range(LINE_BYTES // 4):
            value = signed(int.from_bytes(packed[keep * i:keep * i + keep], "little"), keep)
            out += (value & 0xFFFFFFFF).to_bytes(4, "little")
        return out
    if code in BASE_DELTA:
        base_width, delta_width = BASE_DELTA[code]
        base = int.from_bytes(packed[:base_width], "little")
        out = b""
        for i in range(LINE_BYTES // base_width):
            start = base_width + delta_width * i
            delta = signed(int.from_bytes(packed[start:start + delta_width], "little"), delta_width)
            out += ((base + delta) & ((1 << (8 * base_width)) - 1)).to_bytes(base_width, "little")
        return out
    return bytes(packed[:LINE_BYTES])


def self_check(rounds=2000, seed=7):
    import random
    generator = random.Random(seed)
    for _ in range(rounds):
        base_width = generator.choice([2, 4, 8])
        spread = generator.choice([0, 1, 2, 8, 16, 40])
        base = generator.getrandbits(8 * base_width)
        line = b"".join(((base + generator.randint(-(1 << spread), 1 << spread)) % (1 << (8 * base_width))).to_bytes(base_width, "little") for _ in range(LINE_BYTES // base_width))
        code, count, packed = encode_line(line)
        assert decode_line(code, packed) == line, NAMES[code]
        assert len(packed) == count * SECTOR_BYTES
        assert not any(packed[len(stored_bytes(code, line)):])
    return rounds


if __name__ == "__main__":
    print("decode check passed on %d lines" % self_check())
