#!/usr/bin/env python3
# ============================================================================
# test_denc_model.py  Self-test of the DENC reference model
# ============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import denc_model as model

VECTORS = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                       os.pardir, "tests", "cases", "crc32c_check_vectors.txt")

COLUMNS = bytes(range(0xA0, 0xB8))


def read_vectors(path):
    vectors = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 2:
                raise ValueError("%s:%d: expected two fields" % (path, number))
            source, expected = fields
            if source.startswith('"') and source.endswith('"') and len(source) >= 2:
                data = source[1:-1].encode("ascii")
            else:
                data = bytes.fromhex(source)
            vectors.append((number, data, int(expected, 16)))
    return vectors


def key_in_partition(prefix, length, partition):
    return model.force_hash(prefix, length, partition << 28, 0xF0000000)


# ----------------------------------------------------------------------------
# CRC32C and hash fields
# ----------------------------------------------------------------------------

class HashTest(unittest.TestCase):

    def test_check_vectors(self):
        vectors = read_vectors(VECTORS)
        self.assertGreaterEqual(len(vectors), 5, "too few check vectors")
        for number, data, expected in vectors:
            with self.subTest(line=number):
                self.assertEqual(model.crc32c(data), expected)

    def test_zero_key_fields(self):
        # 0x8A9136AA: bucket 10'h2AA, fingerprint 14'h244D, partition 8
        value = model.key_hash(b"zzz", 0)
        self.assertEqual(value, 0x8A9136AA)
        self.assertEqual(model.split_hash(value), (0x2AA, 0x244D, 8))
        self.assertEqual(model.tag_bank(value), 2)
        self.assertEqual(model.tag_word_address(value), 0xAA)

    def test_padding(self):
        self.assertEqual(model.pad_key(b"abcdef", 3), b"abc" + bytes(29))
        self.assertEqual(model.pad_key(b"\xff" * 32, 0), bytes(32))
        self.assertEqual(model.pad_key(b"\xff" * 32, 40), b"\xff" * 32)
        self.assertEqual(model.key_hash(b"\xff" * 32, 40), 0x62A8AB43)
        self.assertEqual(model.key_hash(bytes(range(32)), 32), 0x46DD794E)

    def test_key_store_address(self):
        self.assertEqual(model.key_bank(0x5A5), 5)
        self.assertEqual(model.key_word_address(0x5A5), 0xB4)

    def test_force_hash(self):
        first = b"alpha-key-0001"
        second = model.force_hash(b"bravo-key-0002", 14, model.key_hash(first, 14), 0xFFFFFF)
        self.assertNotEqual(second, first)
        self.assertEqual(model.key_hash(second, 14) & 0xFFFFFF,
                         model.key_hash(first, 14) & 0xFFFFFF)
        for length in (4, 17, 32):
            key = model.force_hash(bytes(32), length, 0xDEADBEEF)
            self.assertEqual(model.key_hash(key, length), 0xDEADBEEF)


# ----------------------------------------------------------------------------
# Bus formats
# ----------------------------------------------------------------------------

class FormatTest(unittest.TestCase):

    def test_row(self):
        tdata = model.pack_row(b"\x01\x02", 2, COLUMNS)
        self.assertEqual(tdata & 0xFFFF, 0x0201)
        self.assertEqual((tdata >> 256) & 0xFF, 0xA0)
        self.assertEqual((tdata >> 440) & 0xFF, 0xB7)
        self.assertEqual((tdata >> 448) & 0x3F, 2)
        self.assertEqual(tdata >> 454, 0)

    def test_ignored_row_bits(self):
        plain = model.DencModel()
        noisy = model.DencModel()
        tdata = model.pack_row(b"key", 3, COLUMNS)
        first = plain.beat(tdata, True)
        second = noisy.beat(tdata | (((1 << 58) - 1) << 454), True)
        self.assertEqual(first, second)

    def test_record(self):
        record = model.pack_record(0x5A5, False, COLUMNS, 0x123456789ABC)
        self.assertEqual(record & 0xFFFF, 0x05A5)
        self.assertEqual((record >> 16) & 0xFF, 0xA0)
        self.assertEqual((record >> 200) & 0xFF, 0xB7)
        self.assertEqual(record >> 208, 0x123456789ABC)
        uncoded = model.pack_record(0, True, bytes(24), 0)
        self.assertEqual(uncoded, 0x800)

    def test_dictionary_entry(self):
        data = model.pack_dict_entry(model.pad_key(b"ab", 2), 3, 2)
        self.assertEqual(data, 0x6261 | (3 << 256) | (1 << 267))
        data = model.pack_dict_entry(model.pad_key(b"\xff" * 32, 32), 2047, 32)
        self.assertEqual(data >> 256, 0xFFFF)


# ----------------------------------------------------------------------------
# Decisions
# ----------------------------------------------------------------------------

class DecisionTest(unittest.TestCase):

    def test_length_is_part_of_the_key(self):
        block = model.DencModel()
        self.assertEqual(model.key_hash(b"ab", 2), model.key_hash(b"ab", 3))
        results = [block.row(b"ab", 2), block.row(b"ab", 3),
                   block.row(b"ab", 2), block.row(b"ab\0", 3, last=True)]
        self.assertEqual([r.decision for r in results], ["new", "new", "hit", "hit"])
        self.assertEqual([r.code for r in results], [0, 1, 0, 1])
        self.assertEqual([(e.code, e.length) for e in block.dictionary], [(0, 2), (1, 3)])

        bucket, fingerprint, _ = model.split_hash(model.key_hash(b"ab", 2))
        way0 = 1 | (fingerprint << 1) | (2 << 15) | (0 << 21)
        way1 = 1 | (fingerprint << 1) | (3 << 15) | (1 << 21)
        self.assertEqual(block.tag_word(bucket), way0 | (way1 << 32))

    def test_invalid_lengths(self):
        block = model.DencModel()
        for length in (0, 33, 63):
            result = block.row(b"\xff" * 32, length)
            self.assertEqual(result.decision, "invalid")
            self.assertEqual(result.record & 0xFFF, 0x800)
            self.assertEqual(result.flags, 4)
        self.assertEqual(block.row(b"zzz", 0).partition, 8)
        self.assertEqual(block.row(b"\xff" * 32, 40).partition, 6)
        self.assertEqual(block.dictionary, [])
        self.assertEqual(block.codes_issued, 0)

    def test_alias(self):
        first = b"alpha-key-0001"
        second = model.force_hash(b"bravo-key-0002", 14, model.key_hash(first, 14), 0xFFFFFF)

        block = model.DencModel()
        results = [block.row(first, 14), block.row(second, 14),
                   block.row(first, 14), block.row(second, 14, last=True)]
        self.assertEqual([r.decision for r in results], ["new", "alias", "hit", "alias"])
        self.assertEqual([r.flags for r in results], [0, 2, 0, 2])
        self.assertEqual(len(block.dictionary), 1)
        self.assertEqual(block.pages[0].flags, 2)

        block = model.DencModel()
        results = [block.row(second, 14), block.row(first, 14, last=True)]
        self.assertEqual([r.decision for r in results], ["new", "alias"])

    def test_bucket_full(self):
        block = model.DencModel()
        keys = [model.force_hash(b"bucket-%d---" % n, 12, ((n + 1) << 10) | 0x155)
                for n in range(5)]
        results = [block.row(key, 12) for key in keys]
        self.assertEqual([r.decision for r in results], ["new"] * 4 + ["bucket_full"])
        self.assertEqual(results[4].flags, 2)
        self.assertEqual(block.tag_word(0x155) >> 21 & 0x7FF, 0)
        self.assertEqual(block.tag_word(0x155) >> 117, 3)
        self.assertEqual(block.row(keys[2], 12).code, 2)

    def test_dictionary_full(self):
        # Buckets 0 to 511 get four ways each, which issues all 2048 codes.
        block = model.DencModel()
        keys = []
        for index in range(model.CODES):
            target = ((index % 4 + 1) << 10) | (index // 4) | ((index % 16) << 28)
            keys.append(model.force_hash(index.to_bytes(4, "little") + bytes(4), 8, target))
        for index, key in enumerate(keys):
            result = block.row(key, 8, last=(index % 64 == 63))
            self.assertEqual(result.code, index)
        self.assertEqual(block.registers()[0x08], (2048 << 16) | 0x8)

        fresh_bucket = model.force_hash(b"fresh---", 8, 600, 0x3FF)
        full_bucket = model.force_hash(b"crowded-", 8, (9 << 10) | 3, 0xFFFFFF)
        aliased = model.force_hash(b"aliased-", 8, model.key_hash(keys[0], 8), 0xFFFFFF)
        results = [block.row(fresh_bucket, 8), block.row(full_bucket, 8),
                   block.row(aliased, 8), block.row(keys[7], 8),
                   block.row(b"", 0, last=True)]
        self.assertEqual([r.decision for r in results],
                         ["dict_full", "dict_full", "alias", "hit", "invalid"])
        self.assertEqual([r.flags for r in results], [1, 1, 2, 0, 4])
        self.assertEqual(results[3].code, 7)
        self.assertEqual(block.pages[-1].flags, 7)
        self.assertEqual(len(block.dictionary), 2048)


# ----------------------------------------------------------------------------
# Records and lines
# ----------------------------------------------------------------------------

class LineTest(unittest.TestCase):

    def page_of_five(self, block, invalid=False):
        partitions = [3, 3, 7, 3, 7]
        results = []
        for index, partition in enumerate(partitions):
            key = key_in_partition(b"line-key-%d" % index, 11, partition)
            columns = bytes([index]) * 24
            if invalid and index == 2:
                # A length above 32 pads nothing, so the row hashes all 32 bytes.
                key = model.force_hash(b"bad-length-row" * 3, 32, 7 << 28, 0xF0000000)
                results.append(block.row(key, 40, columns, False))
                continue
            results.append(block.row(key, 11, columns, index == 4))
        return results

    def test_pairing(self):
        block = model.DencModel()
        results = self.page_of_five(block)
        page = block.pages[0]
        records = [r.record for r in results]
        for index, result in enumerate(results):
            self.assertEqual(model.unpack_record(result.record)["row_index"], index)
            self.assertEqual(result.code, index)

        self.assertEqual(page.lines(3), [
            model.Line(3, records[0] | (records[1] << 256), model.KEEP_FULL),
            model.Line(3, records[3], 0xFFFFFFFF),
        ])
        self.assertEqual(page.lines(7), [
            model.Line(7, records[2] | (records[4] << 256), model.KEEP_FULL),
        ])
        self.assertEqual(page.line_count(), 3)
        self.assertEqual(block.registers()[0x20], 3)

    def test_port_order(self):
        block = model.DencModel()
        results = self.page_of_five(block)
        page = block.pages[0]
        records = [r.record for r in results]
        full3 = (records[0] | (records[1] << 256), model.KEEP_FULL, 3)
        half3 = (records[3], model.KEEP_HALF, 3)
        full7 = (records[2] | (records[4] << 256), model.KEEP_FULL, 7)

        good = [full7 + (0, 0), full3 + (0, 0), half3 + (0, 1)]
        self.assertEqual(page.check(good), [])
        swapped = [full7 + (0, 0), half3 + (0, 0), full3 + (0, 1)]
        self.assertNotEqual(page.check(swapped), [])
        early_last = [full3 + (0, 1), full7 + (0, 0), half3 + (0, 0)]
        self.assertNotEqual(page.check(early_last), [])
        missing = [full7 + (0, 0), full3 + (0, 1)]
        self.assertNotEqual(page.check(missing), [])

    def test_flags_on_last_line(self):
        block = model.DencModel()
        results = self.page_of_five(block, invalid=True)
        page = block.pages[0]
        self.assertEqual(page.flags, 4)
        self.assertEqual(results[2].partition, 7)
        self.assertEqual(results[3].code, 2)
        records = [r.record for r in results]
        lines = [
            (records[0] | (records[1] << 256), model.KEEP_FULL, 3, 0, 0),
            (records[2] | (records[4] << 256), model.KEEP_FULL, 7, 0, 0),
            (records[3], model.KEEP_HALF, 3, 4, 1),
        ]
        self.assertEqual(page.check(lines), [])
        lines[2] = lines[2][:3] + (0, 1)
        self.assertNotEqual(page.check(lines), [])
        self.assertEqual(block.registers()[0x1C], 1)

    def test_row_index_restarts(self):
        block = model.DencModel()
        block.row(b"one", 3)
        block.row(b"two", 3, last=True)
        self.assertEqual(block.row(b"three", 5).row_index, 0)

    def test_split_pages(self):
        observed = [(1, 0, 0, 0, 0), (2, 0, 0, 0, 1), (3, 0, 0, 0, 1), (4, 0, 0, 0, 0)]
        pages, rest = model.split_pages(observed)
        self.assertEqual([len(page) for page in pages], [2, 1])
        self.assertEqual(rest, [(4, 0, 0, 0, 0)])


# ----------------------------------------------------------------------------
# Clear and registers
# ----------------------------------------------------------------------------

class ClearTest(unittest.TestCase):

    def test_clear_between_pages(self):
        block = model.DencModel()
        block.row(b"k1", 2)
        block.row(b"k2", 2, last=True)
        self.assertEqual(block.row(b"k1", 2).code, 0)

        block.request_clear()
        block.request_clear()
        registers = block.registers()
        self.assertEqual(registers[0x04], 1)
        self.assertEqual(registers[0x08] & 0x2, 0x2)

        self.assertEqual(block.row(b"k3", 2, last=True).code, 2)
        self.assertEqual(block.clears, 1)
        self.assertEqual(block.row(b"k3", 2).code, 0)
        self.assertEqual(block.row(b"k1", 2, last=True).code, 1)

        self.assertEqual([e.code for e in block.dictionary], [0, 1, 2, 0, 1])
        registers = block.registers()
        self.assertEqual(registers[0x24], 2)
        self.assertEqual(registers[0x10], 5)
        self.assertEqual(registers[0x08], 2 << 16)
        self.assertEqual(registers[0x04], 0)

    def test_clear_with_no_page_open(self):
        block = model.DencModel()
        block.row(b"k1", 2, last=True)
        block.request_clear()
        self.assertEqual(block.clears, 1)
        self.assertEqual(block.registers()[0x24], 1)
        self.assertEqual(block.row(b"k9", 2).code, 0)

    def test_counters(self):
        block = model.DencModel(window_depth=4)
        block.row(b"a", 1)
        block.row(b"a", 1)
        block.row(b"", 0, last=True)
        block.row(b"b", 1, last=True)
        registers = block.registers()
        self.assertEqual(registers[0x00], 0x44454E43)
        self.assertEqual(registers[0x0C], 4)
        self.assertEqual(registers[0x10], 2)
        self.assertEqual(registers[0x14], 1)
        self.assertEqual(registers[0x18], 2)
        self.assertEqual(registers[0x1C], 1)
        self.assertEqual(registers[0x28], 4)
        self.assertEqual(registers[0x08], 2 << 16)


if __name__ == "__main__":
    unittest.main()
