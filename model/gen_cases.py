#!/usr/bin/env python3
"""Tile test vectors"""

import argparse
import math
import os
import random
import sys

import fft
from ttd_model import (BLOCK, CHANNELS, LATENCY, SIZE, TYPE_COEFFICIENT, TYPE_DELAY, TYPE_PAGE,
                       Slot, TileModel, frame_samples, join_word, split_word)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def header(kind, hop=0, channel=None, ahead=0, low=0):
    word = (kind << 28) | (hop << 24) | (ahead << 16) | low
    if channel is None:
        return word | (1 << 23)
    return word | (channel << 21)


def delay_header(delay, ahead, channel=None, hop=0):
    return header(TYPE_DELAY, hop, channel, ahead, delay)


def page_header(page, ahead, channel=None, hop=0):
    return header(TYPE_PAGE, hop, channel, ahead, page)


def coefficient_words(page, bin_number, value, channel=None, hop=0):
    return [header(TYPE_COEFFICIENT, hop, channel, 0, (page << 6) | bin_number), value]


def unit_circle(generator, low=0.5, high=1.0):
    magnitude = generator.uniform(low, high)
    angle = generator.uniform(0.0, 2.0 * math.pi)
    return join_word(round(16384 * magnitude * math.cos(angle)), round(16384 * magnitude * math.sin(angle)))


class Case:
    def __init__(self, name, seed, lead, blocks):
        self.name = name
        self.seed = seed
        self.random = random.Random(seed)
        self.start = lead
        self.length = lead + blocks * BLOCK
        self.elements = [[(0, 0, 1)] * CHANNELS for _ in range(self.length)]
        self.cascade = [[0, 0, 0, 0] for _ in range(self.length)]
        self.packets = set()
        self.purpose = []
        self.notes = []
        for block in range(blocks):
            self.cascade[self.slot(block)][3] = 1

    def slot(self, block, offset=0):
        return self.start + BLOCK * block + offset

    def place(self, index, words):
        """Put packet words in consecutive slots, clear of other packets."""
        for position in range(index - 1, index + len(words) + 1):
            if position in self.packets:
                raise ValueError("%s: packet at slot %d collides" % (self.name, position))
        for offset, word in enumerate(words):
            self.cascade[index + offset][0] = word
            self.cascade[index + offset][1] = 1
            self.cascade[index + offset][2] = 1
            self.packets.add(index + offset)
        return index + len(words)

    def slots(self):
        return [Slot(tuple(self.elements[index]), *self.cascade[index]) for index in range(self.length)]


def workload():
    case = Case("workload", 1, 7, 40)
    generator = case.random
    case.purpose = [
        "Random element data with some invalid samples and random upstream sums, some invalid.",
        "Packets and element data before framing starts, ignored by the tile (packets are still forwarded).",
        "Coefficient pages 1 and 2 loaded with all-channel and per-channel writes.",
        "Page 1 active from block 6, channel 3 on page 2 from block 33, all on page 2 from block 35.",
        "Delay 1000 for all channels from block 10.",
        "Channel 1: delay 0 for block 16 sent after 4096 for block 17, both pending at once.",
        "Same block more than once: all 2000, channel 3 3333 and then all 5000 for block 23, "
        "channel 0 500 then all 777 for block 24.",
        "Delay 5000 for block 23, taken as 4096, and a delay header with ahead 0, ignored.",
        "Channel 2 queue full: 300 for block 31 and 600 for block 32 pending, 900 for block 30 dropped.",
        "Packets for other tiles, unknown types, a coefficient data word shaped like a delay header.",
        "A coefficient header without a data word, dropped.",
        "A rewrite of an active coefficient with its own value, and a change on the active page "
        "(channel 1, page 2, bin 7) that leaves blocks 35 and 36 unknown.",
        "Upstream sums near full scale in blocks 25 to 27, so the cascade add saturates.",
        "Strobes at slots that are not block starts, ignored.",
    ]

    # element samples
    for index in range(case.length):
        row = []
        for _ in range(CHANNELS):
            real = max(-32768, min(32767, round(generator.gauss(0.0, 3000.0))))
            imag = max(-32768, min(32767, round(generator.gauss(0.0, 3000.0))))
            row.append((real, imag, int(generator.random() >= 0.05)))
        case.elements[index] = row

    # upstream sums
    for index in range(case.length):
        if case.slot(25) <= index < case.slot(28):
            real = generator.choice((-1, 1)) * generator.randint(28000, 32767)
            imag = generator.choice((-1, 1)) * generator.randint(28000, 32767)
        else:
            real = max(-32768, min(32767, round(generator.gauss(0.0, 6000.0))))
            imag = max(-32768, min(32767, round(generator.gauss(0.0, 6000.0))))
        case.cascade[index][0] = join_word(real, imag)
        case.cascade[index][1] = int(generator.random() >= 0.1)

    # stray strobes
    for block, offset in ((3, 17), (20, 40), (33, 1)):
        case.cascade[case.slot(block, offset)][3] = 1

    # packets before framing
    case.place(0, [delay_header(2048, 1)])
    case.place(2, coefficient_words(1, 0, 0x7FFF7FFF))
    case.place(5, [delay_header(100, 2, hop=2)])

    # coefficient tables
    page1 = [[unit_circle(generator)] * CHANNELS for _ in range(SIZE)]
    page2 = [[unit_circle(generator)] * CHANNELS for _ in range(SIZE)]
    for bin_number in range(16):
        page1[bin_number][2] = unit_circle(generator)
    overrides = []
    for channel in (0, 1, 3):
        for bin_number in sorted(generator.sample(range(SIZE), 8)):
            page2[bin_number][channel] = unit_circle(generator)
            overrides.append((channel, bin_number))

    # load page 1
    cursor = case.slot(0, 2)
    words = []
    for bin_number in range(32):
        words += coefficient_words(1, bin_number, page1[bin_number][0])
    cursor = case.place(cursor, words) + 3
    lookalike = delay_header(100, 2)
    cursor = case.place(cursor, coefficient_words(0, 9, lookalike, channel=1, hop=1)) + 2
    words = []
    for bin_number in range(32, SIZE):
        words += coefficient_words(1, bin_number, page1[bin_number][0])
    cursor = case.place(cursor, words) + 2
    cursor = case.place(cursor, [header(0, 0, None, 2, 5), header(7, 0, None, 1, 0x1234)]) + 2
    words = []
    for bin_number in range(16):
        words += coefficient_words(1, bin_number, page1[bin_number][2], channel=2)
    cursor = case.place(cursor, words) + 4
    cursor = case.place(cursor, [header(TYPE_COEFFICIENT, 0, None, 0, (1 << 6) | 3)]) + 3

    # switch to page 1
    case.notes.append("Page 1 loaded by slot %d." % cursor)
    assert cursor < case.slot(4, 10)
    case.place(case.slot(4, 10), [page_header(1, 2)])

    # load page 2
    cursor = case.slot(4, 14)
    words = []
    for bin_number in range(SIZE):
        words += coefficient_words(2, bin_number, page2[bin_number][0])
    cursor = case.place(cursor, words) + 3
    cursor = case.place(cursor, [delay_header(512, 1, hop=3), page_header(3, 1, hop=1)]) + 3
    words = []
    for channel, bin_number in overrides:
        words += coefficient_words(2, bin_number, page2[bin_number][channel], channel=channel)
    cursor = case.place(cursor, words)
    case.notes.append("Page 2 loaded by slot %d." % cursor)

    # delay changes
    case.place(case.slot(8, 20), [delay_header(1000, 2)])
    case.place(case.slot(11, 5), coefficient_words(1, 40, page1[40][0]))
    case.place(case.slot(14, 3), [delay_header(4096, 3, channel=1), delay_header(0, 2, channel=1)])
    case.place(case.slot(21, 5), [
        delay_header(2000, 2),
        delay_header(3333, 2, channel=3),
        delay_header(500, 3, channel=0),
        delay_header(777, 3),
        delay_header(5000, 2),
        delay_header(1234, 0),
    ])
    case.place(case.slot(28, 2), [
        delay_header(300, 3, channel=2),
        delay_header(600, 4, channel=2),
        delay_header(900, 2, channel=2),
    ])

    # page changes
    case.place(case.slot(31, 20), [page_header(2, 2, channel=3)])
    case.place(case.slot(32, 20), [page_header(2, 3)])

    # write the active page
    case.place(case.slot(37, 10), coefficient_words(2, 7, unit_circle(generator), channel=1))

    # traffic for other tiles
    for block in range(9, 39, 3):
        index = case.slot(block, generator.randint(24, 44))
        kind = generator.choice(("delay", "page", "coefficient", "unknown"))
        hop = generator.randint(1, 15)
        if kind == "delay":
            words = [delay_header(generator.randint(0, 4096), generator.randint(1, 31), hop=hop)]
        elif kind == "page":
            words = [page_header(generator.randint(0, 3), generator.randint(1, 31), hop=hop)]
        elif kind == "coefficient":
            words = coefficient_words(generator.randint(0, 3), generator.randint(0, 63),
                                      generator.getrandbits(32), hop=hop)
        else:
            words = [header(generator.choice((0, 4, 9, 15)), 0, None, 1, generator.getrandbits(16))]
        case.place(index, words)

    return case


def impulse():
    case = Case("impulse", 2, 3, 34)
    generator = case.random
    case.purpose = [
        "Unit coefficients written to page 0 for all channels while page 0 is active, "
        "so blocks 0 to 2 are unknown.",
        "Zero element data apart from single impulses, and invalid upstream words, "
        "so every output word after framing is the beam alone.",
        "Delay 0, then 1280 (5 samples) for all channels from block 10, "
        "0, 256, 512 and 4096 per channel from block 15, 896 (3.5 samples) from block 20, "
        "64 (0.25 sample) from block 25 and 4096 from block 30.",
        "A few invalid element samples that carry data, taken as zero.",
    ]

    # invalid samples with data
    for _ in range(20):
        index = generator.randrange(case.length)
        channel = generator.randrange(CHANNELS)
        row = list(case.elements[index])
        row[channel] = (generator.randint(-32768, 32767), generator.randint(-32768, 32767), 0)
        case.elements[index] = row

    # unit coefficients
    words = []
    for bin_number in range(SIZE):
        words += coefficient_words(0, bin_number, join_word(16384, 0))
    case.place(case.slot(0, 2), words)

    # delays
    case.place(case.slot(8, 30), [delay_header(1280, 2)])
    case.place(case.slot(13, 30), [delay_header(delay, 2, channel=channel)
                                   for channel, delay in enumerate((0, 256, 512, 4096))])
    case.place(case.slot(18, 30), [delay_header(896, 2)])
    case.place(case.slot(23, 30), [delay_header(64, 2)])
    case.place(case.slot(28, 30), [delay_header(4096, 2)])

    # impulses
    impulses = [
        (4, 0, (0,), 16000, 0),
        (5, 47, (1,), 0, -16000),
        (6, 20, (0, 1, 2, 3), 8000, 4000),
        (7, 8, (2,), 32767, 0),
        (7, 30, (3,), -32768, 0),
        (11, 0, (0,), 16000, 0),
        (12, 45, (3,), 16000, 0),
        (16, 10, (0, 1, 2, 3), 16000, 0),
        (21, 24, (0,), 16000, 0),
        (26, 30, (1,), 16000, 0),
        (31, 47, (2,), 16000, 0),
    ]
    for block, offset, channels, real, imag in impulses:
        index = case.slot(block, offset)
        row = list(case.elements[index])
        for channel in channels:
            row[channel] = (real, imag, 1)
        case.elements[index] = row
        case.notes.append("Impulse (%d, %d) on channels %s at slot %d (block %d, sample %d)."
                          % (real, imag, ",".join(str(c) for c in channels), index, block, offset))
    return case


# Full-scale frames as (I, Q) sign masks, one row per channel. Bit n set gives +32767 at sample n
# of the frame and bit n clear gives -32768. The first four columns were found by a hill-climbing
# search on the FFT model, because a halving butterfly can only exceed 18 bits when the
# difference of its inputs is exactly 2^18 - 1, for the stage 4 real, stage 4 imaginary, stage 6
# real and stage 6 imaginary parts in that order.
SATURATION_FRAMES = [
    [(0x77c6b23c09c7f50c, 0xc4ae7e3ad7f5fd0d), (0x8c89d70d29e62171, 0x9ad706a85e87c9df),
     (0xa2260c9912666891, 0x93b3644d993266f9), (0x4db0db6c90c9349a, 0xe6da69b65b659249)],
    [(0x3c2ab38797d72618, 0xe1e0e563be294978), (0x5e8a2031c2134079, 0xd119644acf7ce156),
     (0x332d9924c913ecd9, 0x9b26c9b36e8b224c), (0x6b692524b796d65a, 0x8da5a4969aca4929)],
    [(0x4c61c25532420943, 0x7c570dffda39e6d2), (0x5b5fb0ba1a5621a5, 0xd3ed24d2943df4b3),
     (0xada4b4b2925b6b69, 0xa796d24a6909a125), (0x4124b4da49349693, 0x2cb45b4925b28a6b)],
    [(0x73c1e8719779878e, 0xb2aa2b830fc7f16b), (0xcd1fc9e0bd294b7a, 0xac615ca72cb8c026),
     (0x65b4b692f25a4a09, 0xb496525a49612d24), (0x5ad094a4a4ad494b, 0x6b4a1a5a34b4ad2d)],
]

FORWARD_STEPS = [
    ("stage1", 32, 0, False, 17),
    ("stage2", 16, 32, False, 18),
    ("twiddle64", fft.FORWARD_TW64, None, None, 18),
    ("stage3", 8, 0, True, 18),
    ("stage4", 4, 8, True, 18),
    ("twiddle16", fft.FORWARD_TW16, None, None, 18),
    ("stage5", 2, 0, True, 18),
    ("stage6", 1, 2, True, 18),
]


def square_wave(period, phase):
    """Sign mask of a full-scale square wave over one frame."""
    return sum(1 << n for n in range(SIZE) if ((n + phase) // (period // 2)) % 2 == 0)


def mask_frame(masks):
    return [tuple(32767 if (mask >> n) & 1 else -32768 for mask in masks) for n in range(SIZE)]


def fft_saturations(samples, counts):
    """Count the saturations of one FFT frame by step, output, part and direction."""
    values = [tuple(sample) for sample in samples]
    totals = fft.Counter()
    for name, first, rotate_bit, halve, width in FORWARD_STEPS:
        # run the step without its limit, then clamp here
        if rotate_bit is None:
            exact = fft._twiddle_stage(values, first, 64, name, None)
        else:
            exact = fft._butterfly_stage(values, first, rotate_bit, False, halve, 64, name, None)
        limited = []
        for position, value in enumerate(exact):
            output = "product"
            if rotate_bit is not None:
                output = "difference" if position & first else "sum"
            for part, number in zip(("re", "im"), value):
                if number != fft.saturate(number, width):
                    key = (name, output, part, "high" if number > 0 else "low")
                    counts[key] = counts.get(key, 0) + 1
                    totals.add(name, 1)
            limited.append((fft.saturate(value[0], width), fft.saturate(value[1], width)))
        values = limited

    # check the replay against the model itself
    reference = fft.Counter()
    bins = fft.fft64(samples, reference)
    assert [values[fft.bit_reverse(k)] for k in range(SIZE)] == bins
    assert totals.events == reference.events


def fft_saturation():
    case = Case("fft_saturation", 3, 3, 17)
    case.purpose = [
        "Unit coefficients written to page 0 for all channels while page 0 is active, "
        "so blocks 0 to 2 are unknown.",
        "Invalid upstream words, so every output word after framing is the beam alone.",
        "Full-scale element frames (each part 32767 or -32768) in blocks 4 to 14, different in every "
        "channel, that saturate the stage 4 and stage 6 butterflies in I and Q and the W16 product "
        "in both directions and parts in every channel.",
        "A halving butterfly of 18 bits can only saturate high, and only where its adder subtracts "
        "(the difference, or the imaginary part of a sum whose operand was turned by -j), so no "
        "stage 3 to 6 saturates low and no sum saturates in its real part.",
    ]

    # unit coefficients
    words = []
    for bin_number in range(SIZE):
        words += coefficient_words(0, bin_number, join_word(16384, 0))
    case.place(case.slot(0, 2), words)

    # saturating frames, then square waves for the W16 product
    squares = [(square_wave(8, 13), square_wave(8, 26)),
               (square_wave(8, 58), ~square_wave(8, 58) & ((1 << SIZE) - 1))]
    first_block = 4
    for channel in range(CHANNELS):
        frames = SATURATION_FRAMES[channel] + squares
        for number, masks in enumerate(frames):
            base = case.slot(first_block + 2 * number) - 16
            for n, (real, imag) in enumerate(mask_frame(masks)):
                row = list(case.elements[base + n])
                row[channel] = (real, imag, 1)
                case.elements[base + n] = row

    # count the saturations of every known frame
    slots = case.slots()
    model = TileModel(slots)
    counts = [{} for _ in range(CHANNELS)]
    for block, beam in enumerate(model.beams):
        if beam is None:
            continue
        for channel in range(CHANNELS):
            fft_saturations(frame_samples(slots, case.start, channel, block), counts[channel])

    # insist on every reachable event in every channel
    wanted = [("stage4", "re"), ("stage4", "im"), ("stage6", "re"), ("stage6", "im")]
    for channel in range(CHANNELS):
        for stage, part in wanted:
            if not any(key[0] == stage and key[2] == part for key in counts[channel]):
                raise ValueError("fft_saturation: channel %d misses %s %s" % (channel, stage, part))
        for part in ("re", "im"):
            for direction in ("high", "low"):
                if not counts[channel].get(("twiddle16", "product", part, direction)):
                    raise ValueError("fft_saturation: channel %d misses twiddle16 %s %s"
                                     % (channel, part, direction))

    case.notes.append("FFT saturations in known blocks, by step, output, part and direction, "
                      "for channels 0 to 3:")
    order = [step[0] for step in FORWARD_STEPS]
    for key in sorted(set().union(*counts), key=lambda key: (order.index(key[0]),) + key[1:]):
        by_channel = ", ".join(str(counts[channel].get(key, 0)) for channel in range(CHANNELS))
        case.notes.append("%s %s %s %s: %s" % (key + (by_channel,)))
    return case


def pack_stimulus(slot):
    value = 0
    for channel, (real, imag, valid) in enumerate(slot.elements):
        base = 33 * channel
        value |= (real & 0xFFFF) << base
        value |= (imag & 0xFFFF) << (base + 16)
        value |= (valid & 1) << (base + 32)
    value |= (slot.data & 0xFFFFFFFF) << 132
    value |= (slot.valid & 1) << 164
    value |= (slot.pkt & 1) << 165
    value |= (slot.blk & 1) << 166
    return "%042x" % value


def unpack_stimulus(text):
    value = int(text, 16)
    elements = []
    for channel in range(CHANNELS):
        base = 33 * channel
        real = (value >> base) & 0xFFFF
        imag = (value >> (base + 16)) & 0xFFFF
        elements.append((real - ((real >> 15) << 16), imag - ((imag >> 15) << 16), (value >> (base + 32)) & 1))
    return Slot(tuple(elements), (value >> 132) & 0xFFFFFFFF,
                (value >> 164) & 1, (value >> 165) & 1, (value >> 166) & 1)


def format_expected(output):
    if None in (output.valid, output.pkt, output.blk):
        flags = "x"
    else:
        flags = "%x" % (output.valid | (output.pkt << 1) | (output.blk << 2))
    if output.data is None:
        return flags + "xxxxxxxx"
    return flags + "%08x" % output.data


def read_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                lines.append(line)
    return lines


def write_case(case, directory):
    slots = case.slots()
    model = TileModel(slots)
    outputs = model.outputs
    stamp = "// generated by model/gen_cases.py, case %s, seed %d" % (case.name, case.seed)

    # stimulus and expected output
    with open(os.path.join(directory, case.name + ".stim.hex"), "w") as handle:
        handle.write(stamp + "\n")
        for slot in slots:
            handle.write(pack_stimulus(slot) + "\n")
    with open(os.path.join(directory, case.name + ".exp.hex"), "w") as handle:
        handle.write(stamp + "\n")
        for output in outputs:
            handle.write(format_expected(output) + "\n")

    # summary for people
    unknown_slots = sum(1 for output in outputs if output.data is None)
    unknown_blocks = [block for block, beam in enumerate(model.beams) if beam is None]
    packets = sum(1 for slot in slots if slot.pkt)
    clipped = 0
    for index, slot in enumerate(slots):
        beam = model.beam_sample(index) if index >= model.start else None
        if slot.valid and not slot.pkt and beam is not None:
            upstream = split_word(slot.data)
            clipped += any(not -32768 <= upstream[part] + beam[part] <= 32767 for part in (0, 1))
    lines = [
        "Generated by model/gen_cases.py (case %s, seed %d). Do not edit." % (case.name, case.seed),
        "",
        "Slots: %d (lines of %s.stim.hex and %s.exp.hex). Run at least %d slots so that the last "
        "output (edge of slot %d plus %d) is seen." % (case.length, case.name, case.name,
                                                       case.length + LATENCY, case.length - 1, LATENCY),
        "Framing starts at slot %d (block 0). Blocks: %d." % (case.start, model.block_count),
        "Packet words: %d. Saturated cascade adds: %d." % (packets, clipped),
        "Unknown beam in blocks %s (%d output slots)." % (",".join(str(b) for b in unknown_blocks) or "none",
                                                          unknown_slots),
        "",
        "Exercises:",
    ]
    lines += ["- " + text for text in case.purpose]
    if case.notes:
        lines += ["", "Notes:"] + ["- " + text for text in case.notes]
    with open(os.path.join(directory, case.name + ".info"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return model, unknown_slots, clipped


BUILDERS = {"workload": workload, "impulse": impulse, "fft_saturation": fft_saturation}


def main():
    parser = argparse.ArgumentParser(description="Write the tile's test vectors.")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--directory", default=CASES, help="output folder")
    parser.add_argument("--expect", metavar="STIM",
                        help="write the expected output of a stimulus file to standard output")
    arguments = parser.parse_args()

    # recompute one expected file
    if arguments.expect:
        slots = [unpack_stimulus(line) for line in read_lines(arguments.expect)]
        for output in TileModel(slots).outputs:
            print(format_expected(output))
        return 0

    names = arguments.cases or sorted(BUILDERS)
    for name in names:
        if name not in BUILDERS:
            print("gen_cases: unknown case %s" % name, file=sys.stderr)
            return 1
    os.makedirs(arguments.directory, exist_ok=True)
    for name in names:
        print("gen_cases: %s ..." % name, flush=True)
        case = BUILDERS[name]()
        model, unknown_slots, clipped = write_case(case, arguments.directory)
        print("gen_cases: %s: %d slots, %d blocks, %d unknown output slots, %d saturated adds"
              % (name, case.length, model.block_count, unknown_slots, clipped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
