"""Tile model checks"""

import os
import random
import sys
import unittest

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from ttd_model import BLOCK, LATENCY, Slot, TileModel, join_word, parse_packets, split_word  # noqa: E402

ZERO_ELEMENTS = ((0, 0, 1),) * 4
UNIT = join_word(16384, 0)

# Largest error of one beam component against floating point, and the RMS
# error over all blocks, in beam LSB.
FLOAT_MAX_ERROR = 6.0
FLOAT_RMS_ERROR = 1.5


def stream(length, start, strobes=True):
    slots = [Slot(ZERO_ELEMENTS, 0, 0, 0, 0) for _ in range(length)]
    if strobes:
        for index in range(start, length, BLOCK):
            slots[index] = slots[index]._replace(blk=1)
    return slots


def put_packet(slots, index, word):
    slots[index] = slots[index]._replace(data=word, valid=1, pkt=1)


def unit_table():
    return [[UNIT] * 256 for _ in range(4)]


class FloatReference(unittest.TestCase):

    def test_random_blocks_against_float_overlap_save(self):
        generator = random.Random(11)
        start = 5
        blocks = 12
        length = start + blocks * BLOCK

        # random coefficients on page 0
        table = [[None] * 256 for _ in range(4)]
        factors = numpy.zeros((4, 64), complex)
        for channel in range(4):
            for bin_number in range(64):
                real = round(16384 * generator.uniform(-0.7, 0.7))
                imag = round(16384 * generator.uniform(-0.7, 0.7))
                table[channel][bin_number] = join_word(real, imag)
                factors[channel, bin_number] = complex(real, imag) / 16384

        # random samples, some invalid
        slots = stream(length, start)
        samples = numpy.zeros((4, length), complex)
        for index in range(length):
            row = []
            for channel in range(4):
                real = max(-32768, min(32767, round(generator.gauss(0.0, 4000.0))))
                imag = max(-32768, min(32767, round(generator.gauss(0.0, 4000.0))))
                valid = int(generator.random() >= 0.05)
                row.append((real, imag, valid))
                if valid:
                    samples[channel, index] = complex(real, imag)
            slots[index] = slots[index]._replace(elements=tuple(row))

        # per-channel delays from block 2
        delays = (0, 1000, 2500, 4096)
        for channel, delay in enumerate(delays):
            put_packet(slots, start + 10 + channel, 0x10020000 | (channel << 21) | delay)

        model = TileModel(slots, table)
        signed_bins = numpy.array([k if k < 32 else k - 64 for k in range(64)])
        errors = []
        for block in range(blocks):
            total = numpy.zeros(64, complex)
            for channel in range(4):
                frame = numpy.zeros(64, complex)
                for position in range(64):
                    sample = BLOCK * block - 16 + position
                    if sample >= 0:
                        frame[position] = samples[channel, start + sample]
                delay = delays[channel] if block >= 2 else 0
                ramp = numpy.exp(-2j * numpy.pi * signed_bins * delay / 16384)
                total += numpy.fft.fft(frame) / 16 * factors[channel] * ramp
            expected = 4 * numpy.fft.ifft(total)[16:]
            beam = model.beams[block]
            self.assertIsNotNone(beam, "block %d unknown" % block)
            got = numpy.array([complex(*value) for value in beam])
            errors += list((got - expected).real) + list((got - expected).imag)
        errors = numpy.abs(numpy.array(errors))
        rms = float(numpy.sqrt(numpy.mean(errors ** 2)))
        print("\n  float check: largest error %.2f LSB, rms %.2f LSB" % (errors.max(), rms), file=sys.stderr)
        self.assertLessEqual(errors.max(), FLOAT_MAX_ERROR)
        self.assertLessEqual(rms, FLOAT_RMS_ERROR)

    def test_integer_delay_moves_an_impulse(self):
        start = 3
        slots = stream(start + 8 * BLOCK, start)
        put_packet(slots, start + 5, 0x10820500)
        impulse = start + 3 * BLOCK + 44
        slots[impulse] = slots[impulse]._replace(elements=((16000, 0, 1),) + ZERO_ELEMENTS[1:])

        # 1280 is five samples, so the beam peak is five slots late
        model = TileModel(slots, unit_table())
        for index in range(start + 3 * BLOCK, start + 5 * BLOCK):
            real, imag = model.beam_sample(index)
            if index == impulse + 5:
                real -= 4000
            self.assertLessEqual(abs(real), 3, "slot %d" % index)
            self.assertLessEqual(abs(imag), 3, "slot %d" % index)


class Cascade(unittest.TestCase):

    def test_forwarding_before_framing(self):
        start = 20
        slots = stream(start + 4 * BLOCK, start)
        slots[1] = slots[1]._replace(data=0x12345678, valid=1)
        slots[2] = slots[2]._replace(data=0x12345678, valid=0)
        put_packet(slots, 4, 0x108203E8)
        put_packet(slots, 6, 0x30800045)
        put_packet(slots, 7, 0x10820064)
        put_packet(slots, 9, 0x50800001)
        put_packet(slots, 11, 0x23400002)
        put_packet(slots, 13, 0x30800046)

        outputs = TileModel(slots, unit_table()).outputs
        expected = {
            0: (0, 0, 0, 0),
            1: (0x12345678, 1, 0, 0),
            2: (0, 0, 0, 0),
            4: (0x1F8203E8, 1, 1, 0),
            6: (0x3F800045, 1, 1, 0),
            7: (0x10820064, 1, 1, 0),
            9: (0x50800001, 1, 1, 0),
            11: (0x22400002, 1, 1, 0),
            13: (0x3F800046, 1, 1, 0),
            14: (0, 0, 0, 0),
        }
        for index, value in expected.items():
            self.assertEqual(tuple(outputs[index]), value, "slot %d" % index)

    def test_ignored_before_framing(self):
        start = 20
        slots = stream(start + 6 * BLOCK, start)
        put_packet(slots, 4, 0x10820100)
        put_packet(slots, 6, 0x30800000)
        put_packet(slots, 7, 0x7FFF7FFF)
        model = TileModel(slots)
        self.assertEqual([model.delays[channel][3] for channel in range(4)], [{0}] * 4)
        self.assertEqual(model.writes, [])

    def test_sum_with_zero_beam(self):
        start = 10
        slots = stream(start + 4 * BLOCK, start)
        slots[start + 70] = slots[start + 70]._replace(blk=1)
        slots[start + 1] = slots[start + 1]._replace(data=join_word(-5, 7), valid=1)
        slots[start + 2] = slots[start + 2]._replace(data=join_word(100, 100), valid=0)
        put_packet(slots, start + 3, 0x40000000)

        outputs = TileModel(slots, unit_table()).outputs
        self.assertEqual(tuple(outputs[start - 1]), (0, 0, 0, 0))
        self.assertEqual(tuple(outputs[start]), (0, 1, 0, 1))
        self.assertEqual(tuple(outputs[start + 1]), (join_word(-5, 7), 1, 0, 0))
        self.assertEqual(tuple(outputs[start + 2]), (0, 1, 0, 0))
        self.assertEqual(tuple(outputs[start + 3]), (0x40000000, 1, 1, 0))
        self.assertEqual(outputs[start + 70].blk, 0)
        strobes = [index for index, output in enumerate(outputs) if output.blk]
        self.assertEqual(strobes, [start + BLOCK * block for block in range(4)])

    def test_saturating_add(self):
        start = 4
        slots = stream(start + 4 * BLOCK, start)
        for index in range(len(slots)):
            slots[index] = slots[index]._replace(elements=((8000, -8000, 1),) * 4)
        first = start + 2 * BLOCK + 5
        slots[first] = slots[first]._replace(data=join_word(30000, -30000), valid=1)
        slots[first + 1] = slots[first + 1]._replace(data=join_word(-30000, 30000), valid=1)
        slots[first + 2] = slots[first + 2]._replace(data=join_word(-30000, 30000), valid=0)

        # four channels of 8000 give a beam of about 8000
        model = TileModel(slots, unit_table())
        real, imag = model.beam_sample(first)
        self.assertLessEqual(abs(real - 8000), 2)
        self.assertLessEqual(abs(imag + 8000), 2)
        self.assertEqual(split_word(model.outputs[first].data), (32767, -32768))
        real, imag = split_word(model.outputs[first + 1].data)
        self.assertLessEqual(abs(real + 22000), 2)
        self.assertLessEqual(abs(imag - 22000), 2)
        real, imag = split_word(model.outputs[first + 2].data)
        self.assertLessEqual(abs(real - 8000), 2)
        self.assertLessEqual(abs(imag + 8000), 2)


class Configuration(unittest.TestCase):

    def slot(self, block, offset):
        return self.start + BLOCK * block + offset

    def setUp(self):
        self.start = 6
        self.slots = stream(self.start + 28 * BLOCK, self.start)

    def test_pending_queue(self):
        # channel 1 in reverse block order, both pending
        put_packet(self.slots, self.slot(1, 3), 0x10231000)
        put_packet(self.slots, self.slot(1, 4), 0x10220000)

        # ahead 0 ignored, and delay 5000 for all channels set to 4096
        put_packet(self.slots, self.slot(8, 1), 0x108004D2)
        put_packet(self.slots, self.slot(8, 2), 0x10811388)

        # same block twice, in both orders; the 4096 for block 9 holds one entry of every queue, so the
        # changes for block 11 find the queues full and are dropped
        put_packet(self.slots, self.slot(8, 3), 0x108207D0)
        put_packet(self.slots, self.slot(8, 4), 0x10620D05)
        put_packet(self.slots, self.slot(8, 5), 0x100301F4)
        put_packet(self.slots, self.slot(8, 6), 0x10830309)

        # channel 2 full, the third change dropped
        put_packet(self.slots, self.slot(15, 2), 0x1043012C)
        put_packet(self.slots, self.slot(15, 3), 0x10440258)
        put_packet(self.slots, self.slot(15, 4), 0x10420384)

        # channel 0 change that meets the frame of block 21 taking its entry
        put_packet(self.slots, self.slot(20, 0), 0x10010064)
        put_packet(self.slots, self.slot(20, 1), 0x100200C8)
        put_packet(self.slots, self.slot(21, 40), 0x1002012C)

        model = TileModel(self.slots, unit_table())
        delays = [[model.delays[channel][block] for block in range(28)] for channel in range(4)]
        self.assertEqual(delays[1][2:6], [{0}, {0}, {4096}, {4096}])
        self.assertEqual([delays[channel][9] for channel in range(4)], [{4096}] * 4)
        self.assertEqual([delays[channel][10] for channel in range(4)], [{2000}, {2000}, {2000}, {3333}])
        self.assertEqual([delays[channel][11] for channel in range(4)], [{2000}, {2000}, {2000}, {3333}])
        self.assertEqual(delays[2][16:20], [{2000}, {2000}, {300}, {600}])
        self.assertEqual(delays[0][21:24], [{100}, {200}, {200, 300}])
        self.assertIsNotNone(model.beams[22])
        self.assertIsNone(model.beams[23])

    def test_coefficient_write_in_flight(self):
        generator = random.Random(5)
        for index in range(len(self.slots)):
            row = tuple((generator.randint(-9000, 9000), generator.randint(-9000, 9000), 1) for _ in range(4))
            self.slots[index] = self.slots[index]._replace(elements=row)

        # one new value and one rewrite of the old value, both on the active page
        put_packet(self.slots, self.slot(5, 19), 0x30200009)
        put_packet(self.slots, self.slot(5, 20), join_word(-16384, 0))
        put_packet(self.slots, self.slot(9, 39), 0x3080000A)
        put_packet(self.slots, self.slot(9, 40), UNIT)

        model = TileModel(self.slots, unit_table())
        known = [beam is not None for beam in model.beams[:14]]
        self.assertEqual(known, [True, True, True, False, False] + [True] * 9)
        self.assertEqual(model.coefficients(1, 2)[9], UNIT)
        self.assertEqual(model.coefficients(1, 5)[9], join_word(-16384, 0))

    def test_never_written_coefficient(self):
        put_packet(self.slots, self.slot(2, 10), 0x30800041)
        put_packet(self.slots, self.slot(2, 11), UNIT)
        model = TileModel(self.slots)
        self.assertTrue(all(beam is None for beam in model.beams))
        output = model.outputs[self.slot(3, 0)]
        self.assertEqual((output.data, output.valid, output.pkt, output.blk), (None, 1, 0, 1))
        self.assertEqual(tuple(model.outputs[self.slot(2, 11)]), (UNIT, 1, 1, 0))


class RowHeaders(unittest.TestCase):

    def slot(self, block, offset):
        return self.start + BLOCK * block + offset

    def setUp(self):
        self.start = 6
        self.slots = stream(self.start + 16 * BLOCK, self.start)

    def test_acted_on_whatever_the_hop(self):
        # delay with hop 1 for channel 2, page with hop 15 for all channels
        put_packet(self.slots, self.slot(1, 10), 0x11428BB8)
        put_packet(self.slots, self.slot(1, 12), 0x2F828001)
        model = TileModel(self.slots, unit_table())
        self.assertEqual([model.delays[channel][3] for channel in range(4)], [{0}, {0}, {3000}, {0}])
        self.assertEqual([model.pages[channel][3] for channel in range(4)], [{1}] * 4)

        # a tile before release 4.1 acts on hop 0 alone
        older = TileModel(self.slots, unit_table(), row_headers=False)
        self.assertEqual([older.delays[channel][3] for channel in range(4)], [{0}] * 4)
        self.assertEqual([older.pages[channel][3] for channel in range(4)], [{0}] * 4)

    def test_forwarded_with_the_bit(self):
        put_packet(self.slots, self.slot(1, 10), 0x11428BB8)
        put_packet(self.slots, self.slot(1, 12), 0x20828001)
        outputs = TileModel(self.slots, unit_table()).outputs
        self.assertEqual(tuple(outputs[self.slot(1, 10)]), (0x10428BB8, 1, 1, 0))
        self.assertEqual(tuple(outputs[self.slot(1, 12)]), (0x2F828001, 1, 1, 0))

    def test_hop_0_acts_once(self):
        put_packet(self.slots, self.slot(1, 10), 0x108283E8)
        _, delays, pages, _ = parse_packets(self.slots, self.start)
        self.assertEqual(len(delays), 1)
        self.assertEqual((delays[0].channels, delays[0].block, delays[0].value), ((0, 1, 2, 3), 3, 1000))
        self.assertEqual(pages, [])

    def test_bit_15_of_other_types(self):
        # coefficient headers with bit 15: hop 0 writes, hop 2 does not
        put_packet(self.slots, self.slot(1, 10), 0x30008005)
        put_packet(self.slots, self.slot(1, 11), UNIT)
        put_packet(self.slots, self.slot(1, 14), 0x32008006)
        put_packet(self.slots, self.slot(1, 15), UNIT)

        # types 0 and 9 with bit 15 and the fields of a delay change
        put_packet(self.slots, self.slot(1, 20), 0x00828708)
        put_packet(self.slots, self.slot(1, 22), 0x93818003)

        model = TileModel(self.slots, unit_table())
        self.assertEqual([(write.channels, write.address) for write in model.writes], [((0,), 5)])
        self.assertEqual([model.delays[channel][4] for channel in range(4)], [{0}] * 4)
        self.assertEqual([model.pages[channel][4] for channel in range(4)], [{0}] * 4)
        outputs = model.outputs
        self.assertEqual(outputs[self.slot(1, 10)].data, 0x3F008005)
        self.assertEqual(outputs[self.slot(1, 14)].data, 0x31008006)
        self.assertEqual(outputs[self.slot(1, 20)].data, 0x00828708)
        self.assertEqual(outputs[self.slot(1, 22)].data, 0x93818003)

    def test_ignored_with_ahead_0_or_before_framing(self):
        put_packet(self.slots, 1, 0x138183E8)
        put_packet(self.slots, 3, 0x20818002)
        put_packet(self.slots, self.slot(1, 10), 0x138083E8)
        model = TileModel(self.slots, unit_table())
        self.assertEqual([model.delays[channel][block] for channel in range(4) for block in range(6)], [{0}] * 24)
        self.assertEqual([model.pages[channel][block] for channel in range(4) for block in range(6)], [{0}] * 24)
        self.assertEqual(model.outputs[1].data, 0x128183E8)

    def test_later_packet_wins(self):
        # row header first, then a hop 0 header for channel 3
        put_packet(self.slots, self.slot(1, 10), 0x178381F4)
        put_packet(self.slots, self.slot(1, 14), 0x106309C4)

        # hop 0 header first, then a row header for channel 0
        put_packet(self.slots, self.slot(6, 10), 0x108204B0)
        put_packet(self.slots, self.slot(6, 14), 0x19028E10)

        model = TileModel(self.slots, unit_table())
        self.assertEqual([model.delays[channel][4] for channel in range(4)], [{500}, {500}, {500}, {2500}])
        self.assertEqual([model.delays[channel][8] for channel in range(4)], [{3600}, {1200}, {1200}, {1200}])

    def test_dropped_by_a_full_queue(self):
        put_packet(self.slots, self.slot(1, 4), 0x10430320)
        put_packet(self.slots, self.slot(1, 8), 0x10440640)
        put_packet(self.slots, self.slot(1, 12), 0x16428FA0)
        model = TileModel(self.slots, unit_table())
        self.assertEqual([model.delays[2][block] for block in range(2, 6)], [{0}, {0}, {800}, {1600}])

    def test_two_tiles_in_series(self):
        elements = [tuple((random.Random(index).randint(-3000, 3000), 0, 1) for _ in range(4))
                    for index in range(len(self.slots))]
        first = [slot._replace(elements=elements[index]) for index, slot in enumerate(self.slots)]
        put_packet(first, self.slot(1, 10), 0x108283E8)

        # tile B takes tile A's outputs, with its own elements
        upstream = TileModel(first, unit_table())
        second = [Slot(elements[-1 - index], output.data, output.valid, output.pkt, output.blk)
                  for index, output in enumerate(upstream.outputs)]
        downstream = TileModel(second, unit_table())
        self.assertEqual(second[self.slot(1, 10)].data, 0x1F8283E8)
        self.assertEqual(downstream.start, upstream.start)
        for model in (upstream, downstream):
            self.assertEqual([model.delays[channel][2] for channel in range(4)], [{0}] * 4)
            self.assertEqual([model.delays[channel][3] for channel in range(4)], [{1000}] * 4)
        older = TileModel(second, unit_table(), row_headers=False)
        self.assertEqual([older.delays[channel][3] for channel in range(4)], [{0}] * 4)


if __name__ == "__main__":
    unittest.main(verbosity=2)
