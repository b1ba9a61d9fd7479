# ============================================================================
# denc_model.py  Row-ordered reference model of DENC
# ============================================================================

import collections

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------

KEY_BYTES       = 32
COLUMN_BYTES    = 24
BUCKETS         = 1024
WAYS            = 4
CODES           = 2048
PARTITIONS      = 16
ROW_INDEX_BITS  = 48
LENGTH_LIMIT    = 64

FLAG_DICT_FULL  = 0x1
FLAG_BUCKET     = 0x2
FLAG_INVALID    = 0x4

KEEP_FULL       = (1 << 64) - 1
KEEP_HALF       = (1 << 32) - 1

BLOCK_ID        = 0x44454E43

HIT             = "hit"
NEW             = "new"
INVALID         = "invalid"
ALIAS           = "alias"
DICT_FULL       = "dict_full"
BUCKET_FULL     = "bucket_full"

DECISION_FLAGS = {
    HIT:         0,
    NEW:         0,
    INVALID:     FLAG_INVALID,
    ALIAS:       FLAG_BUCKET,
    DICT_FULL:   FLAG_DICT_FULL,
    BUCKET_FULL: FLAG_BUCKET,
}

REGISTER_ADDRESSES = {
    "ID":          0x00,
    "CTRL":        0x04,
    "STATUS":      0x08,
    "ROWS":        0x0C,
    "NEW_KEYS":    0x10,
    "UNCODED":     0x14,
    "PAGES":       0x18,
    "FLAGGED":     0x1C,
    "LINES":       0x20,
    "CLEAR_PAGES": 0x24,
    "PARAMS":      0x28,
}

Way       = collections.namedtuple("Way", "fingerprint length code")
DictEntry = collections.namedtuple("DictEntry", "code key length data")
Line      = collections.namedtuple("Line", "partition data keep")
RowResult = collections.namedtuple(
    "RowResult", "decision code uncoded flags hash partition page row_index record")

# ----------------------------------------------------------------------------
# CRC32C
# ----------------------------------------------------------------------------

CASTAGNOLI = 0x82F63B78


def _crc_table():
    table = []
    for value in range(256):
        for _ in range(8):
            value = (value >> 1) ^ CASTAGNOLI if value & 1 else value >> 1
        table.append(value)
    return table


_CRC_TABLE = _crc_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ _CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Keys and hash fields
# ----------------------------------------------------------------------------

def pad_key(key, length):
    """Zero the key bytes at and beyond length. A length above 32 pads nothing."""
    raw = bytes(key[:KEY_BYTES]).ljust(KEY_BYTES, b"\0")
    kept = min(length, KEY_BYTES)
    return raw[:kept] + bytes(KEY_BYTES - kept)


def length_valid(length):
    return 1 <= length <= KEY_BYTES


def key_hash(key, length):
    return crc32c(pad_key(key, length))


def split_hash(value):
    bucket      = value & 0x3FF
    fingerprint = (value >> 10) & 0x3FFF
    partition   = (value >> 28) & 0xF
    return bucket, fingerprint, partition


def tag_bank(value):
    return value & 0x3


def tag_word_address(value):
    return (value >> 2) & 0xFF


def key_bank(code):
    return code & 0x7


def key_word_address(code):
    return (code >> 3) & 0xFF


# ----------------------------------------------------------------------------
# Bus formats
# ----------------------------------------------------------------------------

def pack_row(key, length, columns=bytes(COLUMN_BYTES)):
    """s_row_tdata for a row. Bits 511:454 are left zero."""
    if not 0 <= length < LENGTH_LIMIT:
        raise ValueError("length field is six bits")
    data  = int.from_bytes(bytes(key[:KEY_BYTES]).ljust(KEY_BYTES, b"\0"), "little")
    data |= int.from_bytes(bytes(columns).ljust(COLUMN_BYTES, b"\0")[:COLUMN_BYTES], "little") << 256
    data |= length << 448
    return data


def unpack_row(tdata):
    key     = (tdata & ((1 << 256) - 1)).to_bytes(KEY_BYTES, "little")
    columns = ((tdata >> 256) & ((1 << 192) - 1)).to_bytes(COLUMN_BYTES, "little")
    length  = (tdata >> 448) & 0x3F
    return key, length, columns


def pack_record(code, uncoded, columns, row_index):
    record  = code & 0x7FF
    record |= int(bool(uncoded)) << 11
    record |= int.from_bytes(bytes(columns).ljust(COLUMN_BYTES, b"\0")[:COLUMN_BYTES], "little") << 16
    record |= (row_index % (1 << ROW_INDEX_BITS)) << 208
    return record


def unpack_record(record):
    return {
        "code":      record & 0x7FF,
        "uncoded":   (record >> 11) & 1,
        "zeros":     (record >> 12) & 0xF,
        "columns":   ((record >> 16) & ((1 << 192) - 1)).to_bytes(COLUMN_BYTES, "little"),
        "row_index": record >> 208,
    }


def pack_dict_entry(padded_key, code, length):
    data  = int.from_bytes(padded_key, "little")
    data |= code << 256
    data |= (length - 1) << 267
    return data


def pack_way(way):
    return 1 | (way.fingerprint << 1) | (way.length << 15) | (way.code << 21)


# ----------------------------------------------------------------------------
# Pages and lines
# ----------------------------------------------------------------------------

class Page:
    """Records of one page, kept in acceptance order for each partition."""

    def __init__(self, number):
        self.number  = number
        self.rows    = 0
        self.flags   = 0
        self.records = [[] for _ in range(PARTITIONS)]

    def lines(self, partition):
        records = self.records[partition]
        result = []
        for index in range(0, len(records) - 1, 2):
            data = records[index] | (records[index + 1] << 256)
            result.append(Line(partition, data, KEEP_FULL))
        if len(records) % 2:
            result.append(Line(partition, records[-1], KEEP_HALF))
        return result

    def all_lines(self):
        return [line for partition in range(PARTITIONS) for line in self.lines(partition)]

    def line_count(self):
        return sum((len(records) + 1) // 2 for records in self.records)

    def check(self, observed):
        """Compare the lines that left for this page, in port order.

        Each observed line is (data, keep, dest, user, last). The order
        between partitions is free, so lines are compared per partition.
        Returns a list of mismatches, empty when the page is right.
        """
        errors = []
        if len(observed) != self.line_count():
            errors.append("page %d: %d lines, expected %d"
                          % (self.number, len(observed), self.line_count()))
        seen = [[] for _ in range(PARTITIONS)]
        for position, (data, keep, dest, user, last) in enumerate(observed):
            final = position == len(observed) - 1
            if last != final:
                errors.append("page %d line %d: tlast %d" % (self.number, position, last))
            wanted_user = self.flags if final else 0
            if user != wanted_user:
                errors.append("page %d line %d: tuser %d, expected %d"
                              % (self.number, position, user, wanted_user))
            seen[dest].append(Line(dest, data, keep))
        for partition in range(PARTITIONS):
            if seen[partition] != self.lines(partition):
                errors.append("page %d partition %d: lines differ" % (self.number, partition))
        return errors


def split_pages(observed):
    """Cut a port-order list of (data, keep, dest, user, last) after every tlast."""
    pages = []
    current = []
    for line in observed:
        current.append(line)
        if line[4]:
            pages.append(current)
            current = []
    return pages, current


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class DencModel:
    """Rows are processed strictly in order, so every table write is seen by
    the next row. The block must behave as if that were true."""

    def __init__(self, window_depth=6):
        self.window_depth = window_depth
        self.reset()

    def reset(self):
        self.tags           = [[] for _ in range(BUCKETS)]
        self.keys           = {}
        self.codes_issued   = 0
        self.dictionary     = []
        self.pages          = []
        self.open_page      = None
        self.page_count     = 0
        self.clear_pending  = False
        self.clears         = 0
        self.counters       = {name: 0 for name in
                               ("ROWS", "NEW_KEYS", "UNCODED", "PAGES",
                                "FLAGGED", "LINES", "CLEAR_PAGES")}

    # Rows

    def beat(self, tdata, tlast):
        key, length, columns = unpack_row(tdata)
        return self.row(key, length, columns, tlast)

    def row(self, key, length, columns=bytes(COLUMN_BYTES), last=False):
        if not 0 <= length < LENGTH_LIMIT:
            raise ValueError("length field is six bits")
        if self.open_page is None:
            self.open_page = Page(self.page_count)
            self.page_count += 1
        page = self.open_page

        padded = pad_key(key, length)
        value = crc32c(padded)
        bucket, fingerprint, partition = split_hash(value)
        decision, code = self._decide(padded, length, bucket, fingerprint)
        uncoded = decision not in (HIT, NEW)
        flags = DECISION_FLAGS[decision]

        row_index = page.rows % (1 << ROW_INDEX_BITS)
        record = pack_record(code, uncoded, columns, row_index)
        page.records[partition].append(record)
        page.rows += 1
        page.flags |= flags

        self.counters["ROWS"] = (self.counters["ROWS"] + 1) & 0xFFFFFFFF
        if uncoded:
            self.counters["UNCODED"] = (self.counters["UNCODED"] + 1) & 0xFFFFFFFF
        if last:
            self._end_page(page)

        return RowResult(decision, code, uncoded, flags, value, partition,
                         page.number, row_index, record)

    def _decide(self, padded, length, bucket, fingerprint):
        if not length_valid(length):
            return INVALID, 0

        # Tag candidate, at most one a bucket
        for way in self.tags[bucket]:
            if way.fingerprint == fingerprint and way.length == length:
                if self.keys[way.code] == padded:
                    return HIT, way.code
                return ALIAS, 0

        if self.codes_issued == CODES:
            return DICT_FULL, 0
        if len(self.tags[bucket]) == WAYS:
            return BUCKET_FULL, 0

        # New key takes the lowest free way
        code = self.codes_issued
        self.codes_issued += 1
        self.tags[bucket].append(Way(fingerprint, length, code))
        self.keys[code] = padded
        self.dictionary.append(
            DictEntry(code, padded, length, pack_dict_entry(padded, code, length)))
        self.counters["NEW_KEYS"] = (self.counters["NEW_KEYS"] + 1) & 0xFFFFFFFF
        return NEW, code

    def _end_page(self, page):
        self.pages.append(page)
        self.open_page = None
        self.counters["PAGES"] = (self.counters["PAGES"] + 1) & 0xFFFFFFFF
        self.counters["LINES"] = (self.counters["LINES"] + page.line_count()) & 0xFFFFFFFF
        if page.flags:
            self.counters["FLAGGED"] = (self.counters["FLAGGED"] + 1) & 0xFFFFFFFF
        if self.clear_pending:
            self._clear()

    # Clear

    def request_clear(self):
        """CTRL.CLEAR. It takes effect once the open page has ended, and a
        request made while one is pending joins it."""
        if self.open_page is None:
            self._clear()
        else:
            self.clear_pending = True

    def _clear(self):
        self.tags = [[] for _ in range(BUCKETS)]
        self.keys = {}
        self.codes_issued = 0
        self.clear_pending = False
        self.clears += 1
        self.counters["CLEAR_PAGES"] = self.counters["PAGES"]

    # Tables and registers

    def tag_word(self, bucket):
        word = 0
        for index, way in enumerate(self.tags[bucket]):
            word |= pack_way(way) << (32 * index)
        return word

    def registers(self):
        """Register values with the block idle and every line of the ended
        pages sent. A pending clear reads as pending."""
        pending = int(self.clear_pending)
        dict_full = int(self.codes_issued == CODES)
        values = dict(self.counters)
        values["ID"]     = BLOCK_ID
        values["CTRL"]   = pending
        values["STATUS"] = (pending << 1) | (dict_full << 3) | (self.codes_issued << 16)
        values["PARAMS"] = self.window_depth & 0xF
        return {REGISTER_ADDRESSES[name]: value for name, value in values.items()}


# ----------------------------------------------------------------------------
# Keys with chosen hash bits
# ----------------------------------------------------------------------------

_SOLVERS = {}


def _solver(length):
    # CRC32C is affine in the message for a fixed length, and any 32
    # consecutive message bits map one to one onto the CRC, so the last four
    # key bytes can reach every hash value.
    if length in _SOLVERS:
        return _SOLVERS[length]
    base = crc32c(bytes(KEY_BYTES))
    pivots = {}
    for bit in range(32):
        message = bytearray(KEY_BYTES)
        message[length - 4 + bit // 8] = 1 << (bit % 8)
        vector = crc32c(bytes(message)) ^ base
        combination = 1 << bit
        for top in sorted(pivots, reverse=True):
            if vector >> top & 1:
                vector ^= pivots[top][0]
                combination ^= pivots[top][1]
        if vector == 0:
            raise ArithmeticError("key bits do not span the hash")
        pivots[vector.bit_length() - 1] = (vector, combination)
    _SOLVERS[length] = pivots
    return pivots


def force_hash(key, length, target, mask=0xFFFFFFFF):
    """Change the last four key bytes within length so that the hash of the
    padded key equals target on the bits set in mask. Other hash bits keep
    their values."""
    if not 4 <= length <= KEY_BYTES:
        raise ValueError("length must be 4 to 32")
    padded = bytearray(pad_key(key, length))
    current = crc32c(bytes(padded))
    wanted = (target & mask) | (current & ~mask & 0xFFFFFFFF)
    difference = current ^ wanted

    pivots = _solver(length)
    change = 0
    for top in sorted(pivots, reverse=True):
        if difference >> top & 1:
            difference ^= pivots[top][0]
            change ^= pivots[top][1]
    if difference:
        raise ArithmeticError("hash bits out of reach")
    for index in range(4):
        padded[length - 4 + index] ^= (change >> (8 * index)) & 0xFF
    return bytes(padded[:length])
