import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
import smb_model as model  # noqa: E402


def dense(count, seed=0):
    rng = random.Random(seed)
    return make_cases.random_lanes(rng, count, False)


class PackingTest(unittest.TestCase):

    def test_zero_rules(self):
        lanes = [0x00, 0x80, 0x01, 0xFF] * 8
        bitmap, packed = model.pack(lanes, fp8=False)
        self.assertEqual(bitmap, 0xEEEEEEEE)
        self.assertEqual(len(packed), 24)
        bitmap, packed = model.pack(lanes, fp8=True)
        self.assertEqual(bitmap, 0xCCCCCCCC)
        self.assertEqual(packed[:2], [0x01, 0xFF])

    def test_known_block(self):
        lanes = [0] * 32
        lanes[3] = 0x11
        lanes[4] = 0x80
        lanes[31] = 0x7E
        bitmap, packed = model.pack(lanes, fp8=True)
        self.assertEqual(bitmap, 0x80000008)
        self.assertEqual(packed, [0x11, 0x7E])
        self.assertEqual(model.descriptor(bitmap, 40), 0x0000_0028_8000_0008)

    def test_expand_inverts_pack(self):
        rng = random.Random(3)
        for _ in range(200):
            fp8 = rng.random() < 0.5
            lanes = [rng.choice([0x00, 0x80, rng.randrange(256)]) for _ in range(32)]
            bitmap, packed = model.pack(lanes, fp8)
            expected = [0 if model.is_zero_lane(value, fp8) else value for value in lanes]
            self.assertEqual(model.expand(bitmap, packed), expected)


class DescriptorTest(unittest.TestCase):

    def test_parity_is_even(self):
        for bitmap, base in [(0, 0), (1, 0), (0xFFFFFFFF, 0x3FFF), (0x5555AAAA, 1234)]:
            word = model.descriptor(bitmap, base)
            self.assertTrue(model.descriptor_good(word))
            self.assertEqual(word >> 47, 0)
            for bit in range(47):
                self.assertFalse(model.descriptor_good(word ^ 1 << bit))

    def test_flipped_bit_gives_zero_block_and_count(self):
        partition = model.Partition()
        lanes = dense(20, 1)
        partition.load(7, lanes, flush=True)
        self.assertEqual(partition.read(7), lanes)
        self.assertEqual(partition.read(7, flip_bit=33), [0] * 32)
        self.assertEqual(partition.parity_errors, 1)
        self.assertEqual(partition.read(7), lanes)
        self.assertEqual(partition.parity_errors, 1)


class StorageTest(unittest.TestCase):

    def test_straddling_blocks(self):
        partition = model.Partition()
        blocks = {i: dense(i % 33, i) for i in range(40)}
        for index, lanes in blocks.items():
            partition.load(index, lanes)
        partition.load(100, [0] * 32, flush=True)
        for index, lanes in blocks.items():
            self.assertEqual(partition.read(index), lanes)
        self.assertEqual(partition.pointer % 32, 0)

    def test_flush_rules(self):
        partition = model.Partition()
        partition.load(0, dense(32), flush=True)
        self.assertEqual(partition.pointer, 32)
        partition.load(1, [0] * 32, flush=True)
        self.assertEqual(partition.pointer, 32)
        partition.load(2, dense(10))
        self.assertTrue(partition.pending_partial_row())
        partition.load(3, [0] * 32, flush=True)
        self.assertEqual(partition.pointer, 64)
        self.assertEqual(partition.read(1), [0] * 32)

    def test_exactly_full_then_one_over(self):
        partition = model.Partition()
        for index in range(model.INDEXES):
            self.assertTrue(partition.load(index, dense(32, index)))
        self.assertEqual(partition.pointer, model.CAPACITY)
        self.assertFalse(partition.overflow)
        self.assertFalse(partition.load(0, dense(1, 9), flush=True))
        self.assertEqual((partition.dropped, partition.overflow), (1, True))
        self.assertEqual(partition.read(0), dense(32, 0))
        self.assertTrue(partition.load(1, [0] * 32))
        self.assertEqual(partition.read(1), [0] * 32)

    def test_dropped_block_flush_writes_partial_row(self):
        partition = model.Partition()
        for index in range(511):
            partition.load(index, dense(32, index))
        partition.load(511, dense(27, 511))
        self.assertEqual(partition.pointer, 16379)
        self.assertFalse(partition.load(5, dense(10, 5), flush=True))
        self.assertEqual(partition.pointer, model.CAPACITY)
        self.assertIn(511, partition.written_rows)
        self.assertEqual(partition.read(511), dense(27, 511))
        self.assertEqual(partition.read(5), dense(32, 5))

    def test_clear_then_smaller_reload(self):
        partition = model.Partition()
        for index in range(model.INDEXES):
            partition.load(index, dense(32, index))
        partition.load(0, dense(3))
        partition.clear()
        self.assertEqual((partition.pointer, partition.dropped, partition.overflow), (0, 0, False))
        for index in range(10):
            partition.load(index, dense(index + 1, 50 + index), flush=index == 9)
        self.assertEqual(partition.read(300), [0] * 32)
        self.assertEqual(partition.read(4), dense(5, 54))

    def test_mbist_empties_but_keeps_counters(self):
        block = model.Block()
        for index in range(model.INDEXES + 1):
            block.load(2, index % model.INDEXES, dense(32, index))
        block.mbist()
        self.assertEqual(block.partitions[2].read(7), [0] * 32)
        self.assertEqual(block.partitions[2].dropped, 1)
        self.assertEqual(block.mbist_status(), 0b11)
        block.mbist(fail_bits=1 << (6 * 3 + 4))
        self.assertEqual(block.mbist_status(), 1 | 1 << (2 + 6 * 3 + 4))


class RingTest(unittest.TestCase):

    def test_forwarding(self):
        block = model.Block()
        request = model.ring_word(1, 1, 1, 0, model.REG_SCRATCH, 0x1234)
        self.assertEqual(model.ring_node(block, request), model.ring_word(1, 0, 1, 0, model.REG_SCRATCH, 0x1234))
        self.assertEqual(block.scratch, 0)
        far = model.ring_word(1, 31, 0, 0, model.REG_IDENT, 0)
        self.assertEqual(model.ring_fields(model.ring_node(block, far))["hop"], 30)
        response = model.ring_word(0, 0, 1, 1, model.REG_CLEAR, 0xFF)
        self.assertEqual(model.ring_node(block, response), response)
        self.assertIsNone(model.ring_node(block, None))

    def test_registers(self):
        block = model.Block()
        reply = model.ring_node(block, model.ring_word(1, 0, 0, 0, model.REG_IDENT, 0))
        self.assertEqual(reply, model.ring_word(0, 0, 0, 0, model.REG_IDENT, model.IDENT))
        reply = model.ring_node(block, model.ring_word(1, 0, 1, 0, model.REG_SCRATCH, 0xCAFE))
        self.assertEqual(model.ring_fields(reply)["error"], 0)
        self.assertEqual(block.register(model.REG_SCRATCH), (0xCAFE, False))
        self.assertEqual(block.register(model.REG_STATUS), (0xFF, False))
        self.assertEqual(block.register(0x18), (0, True))
        self.assertTrue(block.register(0x05)[1])
        self.assertTrue(block.write(model.REG_IDENT, 1))
        self.assertTrue(block.write(model.REG_CLEAR, 1, core_in_reset=True))
        block.load(9, 0, dense(4))
        self.assertEqual(block.register(model.REG_DROPPED_PARTITION), (1, False))

    def test_ring_reset_keeps_core(self):
        block = model.Block()
        block.write(model.REG_SCRATCH, 7)
        block.load(1, 3, dense(8), flush=True)
        block.ring_reset()
        self.assertEqual(block.scratch, 0)
        self.assertEqual(block.partitions[1].pointer, 32)


class TapTest(unittest.TestCase):

    def test_idcode_fields(self):
        self.assertEqual(model.IDCODE >> 28, 1)
        self.assertEqual(model.IDCODE >> 12 & 0xFFFF, 0x5B0D)
        self.assertEqual(model.IDCODE & 1, 1)

    def test_core_access(self):
        block = model.Block()
        block.scan_setup(1)
        self.assertEqual(block.test_mode, 0)
        self.assertFalse(block.mbist_start(1, "run_test_idle"))
        block.tap_reset()
        block.scan_setup(1)
        self.assertEqual(block.test_mode, 1)
        block.core_reset()
        self.assertEqual(block.test_mode, 0)
        self.assertFalse(block.mbist_start(1, "run_test_idle"))
        block.tap_reset()
        self.assertTrue(block.mbist_start(1, "run_test_idle"))
        self.assertTrue(block.mbist_start(1, "capture_ir"))
        self.assertFalse(block.mbist_start(1, "test_logic_reset"))
        self.assertFalse(block.mbist_start(0, "capture_dr"))

    def test_result_hidden_by_core_reset(self):
        block = model.Block()
        block.mbist(fail_bits=1 << 9)
        self.assertEqual(block.mbist_status(), 1 | 1 << 11)
        block.core_reset()
        self.assertEqual(block.mbist_status(), 0)
        self.assertEqual(block.status() >> 26 & 3, 0)
        self.assertEqual(block.mbist_fail, 1 << 9)

    def test_lengths(self):
        self.assertEqual(model.instruction_length(model.IR_MBIST_STATUS), 50)
        self.assertEqual(model.instruction_length(model.IR_BYPASS), 1)
        self.assertEqual(model.instruction_length(0b0110), 1)


class CaseFilesTest(unittest.TestCase):

    def test_committed_cases_match_model(self):
        partition = model.Partition()
        stream = make_cases.load_stream()
        for index, lanes, fp8, flush in stream:
            partition.load(index, lanes, fp8, flush)
        with open(os.path.join(make_cases.CASES, "loads_expect.memh")) as handle:
            lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
        self.assertEqual(len(lines), model.INDEXES)
        for index, line in enumerate(lines):
            self.assertEqual(model.int_to_lanes(int(line, 16)), partition.read(index), "index %d" % index)
        with open(os.path.join(make_cases.CASES, "loads_summary.memh")) as handle:
            summary = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
        self.assertEqual(summary[:2], [len(stream), partition.pointer])


if __name__ == "__main__":
    unittest.main()
